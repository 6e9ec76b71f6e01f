// Session slice testbench

`timescale 1ns/1ps

module qer_slice_tb;
  import qer_slice_tb_pkg::*;

  localparam int LATENCY = 9;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_LIMIT = 320;
  localparam int RING = 16;
  localparam int RESULT_LIMIT = 40;
  localparam int DRAIN_LIMIT = 4000;

  // clock and reset
  real period_ns;
  logic clk = 0;
  logic rst_n = 0;

  // stage-3 word
  logic        in_valid = 0;
  logic        in_cmd = 0;
  logic [31:0] in_key = '0;
  logic [7:0]  in_row0 = '0;
  logic [7:0]  in_row1 = '0;
  logic [15:0] in_len = '0;
  logic [17:0] in_stamp = '0;
  logic        in_half_clear = 0;
  logic        in_half = 0;

  // control spine
  logic        ctl_valid = 0;
  logic [2:0]  ctl_kind = '0;
  logic [31:0] ctl_data = '0;

  // outputs
  logic        out_valid;
  logic [1:0]  out_code;
  logic        out_nosess;
  logic [8:0]  out_index;
  logic [5:0]  out_agg;
  logic        rpt_valid;
  logic        rpt_ready = 1;
  logic        rpt_done = 0;
  logic [1:0]  rpt_reason;
  logic [8:0]  rpt_index;
  logic [39:0] rpt_bytes;
  logic        res_valid;
  logic [63:0] res_data;
  logic        clear_done;
  logic [1:0]  scan_out;

  qer_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_cmd        (in_cmd),
    .in_key        (in_key),
    .in_row0       (in_row0),
    .in_row1       (in_row1),
    .in_len        (in_len),
    .in_stamp      (in_stamp),
    .in_half_clear (in_half_clear),
    .in_half       (in_half),
    .ctl_valid     (ctl_valid),
    .ctl_kind      (ctl_kind),
    .ctl_data      (ctl_data),
    .out_valid     (out_valid),
    .out_code      (out_code),
    .out_nosess    (out_nosess),
    .out_index     (out_index),
    .out_agg       (out_agg),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_done      (rpt_done),
    .rpt_reason    (rpt_reason),
    .rpt_index     (rpt_index),
    .rpt_bytes     (rpt_bytes),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .clear_done    (clear_done)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run options
  string test_name;
  int unsigned seed;
  int watchdog_us;

  // random numbers
  int unsigned rng_state = 32'h1F12_3BB5;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (unsigned'(high - low) + 1));
  endfunction

  // a value of random width, so that small and large values both occur
  function automatic int random_width(int bits);
    int width;
    width = random_range(1, bits);
    return int'(random32() & ((32'd1 << width) - 1));
  endfunction

  // errors and the end of a run
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("qer_slice_tb: ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("qer_slice_tb: %s", text);
  endfunction

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 150;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // reference
  slice_model model;

  // keys whose candidate row in each way is the row they are listed under
  bit [31:0] key_at [2][ROWS];

  // expected outputs, by the cycle in which they appear
  int        expect_kind [RING];
  verdict_t  expect_verdict [RING];
  bit [63:0] expect_result [RING];
  bit [63:0] expect_mask [RING];
  bit        expect_lookup [RING];
  bit        expect_named [RING][2];
  int        expect_send [RING][2];
  int        expect_cycle [RING];
  int        results_seen = 0;
  int        verdicts_seen = 0;
  int        verdicts_by_code [3] = '{0, 0, 0};
  bit [63:0] last_result;

  // cycles in which words went in, for the measured latency
  int word_cycles [$];
  int latency_min = -1;
  int latency_max = -1;

  localparam int NONE = 0;
  localparam int VERDICT = 1;
  localparam int RESULT = 2;

  // report handshake history
  bit        report_held = 0;
  bit        reports_interleaved = 0;
  bit [50:0] held_word;
  int        reports_seen = 0;

  // report acknowledgements as the top gives them: one rpt_done pulse per
  // send, in order, each after a random delay, or none while acks_held
  localparam int SEND_LIMIT = 8;
  localparam int ACK_SEEN_FROM = 3;
  localparam int ACK_SEEN_TO = 8;
  int ack_due [$];
  int ack_shortest = 1;
  int ack_longest = 12;
  bit acks_held = 0;
  int acks_given = 0;
  int ack_cycle [int];

  // sends not yet acknowledged, counted at the slice's own report port
  int unacknowledged = 0;
  int unacknowledged_peak = 0;

  always @(posedge clk) begin
    if (!rst_n) unacknowledged <= 0;
    else unacknowledged <= unacknowledged + int'(rpt_valid === 1'b1 && rpt_ready) - int'(rpt_done);
  end

  always @(negedge clk) if (unacknowledged > unacknowledged_peak) unacknowledged_peak = unacknowledged;

  acknowledged_send: assert property (@(posedge clk) disable iff (!rst_n) rpt_done |-> unacknowledged > 0)
    else $error("rpt_done pulsed with no report sent and unacknowledged");

  send_limit: assert property (@(posedge clk) disable iff (!rst_n)
                               (rpt_valid && rpt_ready) |-> unacknowledged < SEND_LIMIT)
    else $error("report sent with %0d sends unacknowledged", unacknowledged);

  // time base as the top would send it
  int now_stamp = 0;
  bit boundary_due = 0;

  function automatic void clear_expectations();
    for (int slot = 0; slot < RING; slot++) begin
      expect_kind[slot] = NONE;
      expect_lookup[slot] = 0;
    end
    word_cycles.delete();
  endfunction

  // Judge a named bit of a lookup that went in at cycle `when` (2 allows either value).
  // A lookup reads the named state some cycles after it goes in, and a pulse of
  // rpt_done takes effect a few cycles after it comes, in a cycle that the design
  // chooses. A row that only sent reports name is therefore judged free when the
  // last of them was acknowledged less than ACK_SEEN_FROM cycles after the lookup
  // went in, named when that came more than ACK_SEEN_TO cycles after it or not yet,
  // and either way in between.
  function automatic int named_window(bit in_slice, int send, int when);
    if (in_slice) return 1;
    if (send < 0) return 0;
    if (!ack_cycle.exists(send) || ack_cycle[send] > when + ACK_SEEN_TO) return 1;
    if (ack_cycle[send] < when + ACK_SEEN_FROM) return 0;
    return 2;
  endfunction

  // Schedule the rpt_done pulse of a send
  function automatic void schedule_ack();
    int due;
    due = cycle + random_range(ack_shortest, ack_longest);
    if (ack_due.size() > 0 && due <= ack_due[ack_due.size() - 1]) due = ack_due[ack_due.size() - 1] + 1;
    ack_due.push_back(due);
  endfunction

  function automatic void forget_acks();
    ack_due.delete();
    ack_cycle.delete();
    rpt_done = 0;
  endfunction

  // Measure the latency of the word that an answer belongs to
  function automatic void measure_latency();
    int latency;
    if (word_cycles.size() == 0) begin
      fail("answer with no word in flight");
      return;
    end
    latency = cycle - word_cycles.pop_front();
    if (latency_min < 0 || latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
  endfunction

  // Check what the slice shows in the current cycle
  function automatic void check_outputs();
    int slot;
    int kind;
    slot = cycle % RING;
    kind = expect_kind[slot];
    expect_kind[slot] = NONE;
    if (out_valid === 1'b1 || res_valid === 1'b1) measure_latency();

    if (out_valid !== (kind == VERDICT)) fail($sformatf("out_valid %b, expected %0d", out_valid, kind == VERDICT));
    if (kind == VERDICT && out_valid === 1'b1) begin
      verdict_t verdict;
      verdict = expect_verdict[slot];
      verdicts_seen++;
      if (verdict.code >= PASS && verdict.code <= DROP) verdicts_by_code[verdict.code]++;
      if (int'(out_code) != verdict.code || out_nosess !== verdict.nosession
          || (!verdict.nosession && int'(out_index) != verdict.index)
          || (verdict.code == DROP && int'(out_agg) != AGG_NONE)
          || (verdict.code != DROP && int'(out_agg) != verdict.agg))
        fail($sformatf("verdict code %0d nosess %b index %03x agg %0d, expected code %0d nosess %b index %03x agg %0d",
                       out_code, out_nosess, out_index, out_agg,
                       verdict.code, verdict.nosession, verdict.index, verdict.code == DROP ? AGG_NONE : verdict.agg));
    end

    if (res_valid !== (kind == RESULT)) fail($sformatf("res_valid %b, expected %0d", res_valid, kind == RESULT));
    if (kind == RESULT && res_valid === 1'b1) begin
      if (expect_lookup[slot]) begin
        for (int way = 0; way < 2; way++) begin
          int judged;
          judged = named_window(expect_named[slot][way], expect_send[slot][way], expect_cycle[slot]);
          expect_result[slot][2 + 3 * way] = judged == 1;
          expect_mask[slot][2 + 3 * way] = judged != 2;
        end
      end
      if ((res_data & expect_mask[slot]) !== (expect_result[slot] & expect_mask[slot]))
        fail($sformatf("result %016x, expected %016x under mask %016x", res_data, expect_result[slot], expect_mask[slot]));
      last_result = res_data;
      results_seen++;
    end
    expect_lookup[slot] = 0;

    // an offered report stays until it is taken
    if (report_held && (rpt_valid !== 1'b1 || {rpt_reason, rpt_index, rpt_bytes} !== held_word))
      fail("report withdrawn or changed before rpt_ready took it");
  endfunction

  // A report moves at the edge that ends this cycle
  function automatic void take_report();
    report_t seen;
    report_t wanted;
    seen.reason = int'(rpt_reason);
    seen.index = int'(rpt_index);
    seen.bytes = longint'(rpt_bytes);
    reports_seen++;
    if (reports_interleaved) begin
      if (!model.take_interleaved(seen)) begin
        if (model.next_report(wanted)) fail($sformatf("report %s, expected a crossing in order or %s", report_text(seen),
                                                      report_text(wanted)));
        else fail($sformatf("report %s, none expected", report_text(seen)));
      end
      return;
    end
    if (!model.next_report(wanted)) begin
      fail($sformatf("report %s, none expected", report_text(seen)));
      return;
    end
    if (seen != wanted) fail($sformatf("report %s, expected %s", report_text(seen), report_text(wanted)));
    model.take_report(wanted);
  endfunction

  // End the current cycle and check the next one
  // One process does the work of every cycle, because the simulator inlines
  // a task at each of its call sites and tick() has thousands of them.
  int ticks_asked = 0;
  int ticks_done = 0;

  task automatic tick();
    ticks_asked++;
    wait (ticks_done == ticks_asked);
  endtask

  initial forever begin
    wait (ticks_done < ticks_asked);

    // take a report and an acknowledgement at the edge that ends this cycle
    if (rpt_valid === 1'b1 && rpt_ready) begin
      take_report();
      model.sent(int'(rpt_index));
      schedule_ack();
    end
    if (rpt_done) begin
      int send;
      send = model.acknowledge();
      ack_cycle[send] = cycle;
      if (ack_cycle.exists(send - 64)) ack_cycle.delete(send - 64);
      acks_given++;
    end
    report_held = rpt_valid === 1'b1 && !rpt_ready;
    held_word = {rpt_reason, rpt_index, rpt_bytes};

    // check the next cycle and clear the word inputs
    @(negedge clk);
    cycle++;
    check_outputs();
    in_valid = 0;
    in_cmd = 0;
    in_half_clear = 0;
    ctl_valid = 0;

    // pulse rpt_done for the oldest send that is due
    rpt_done = 0;
    if (!acks_held && ack_due.size() > 0 && ack_due[0] <= cycle) begin
      void'(ack_due.pop_front());
      rpt_done = 1;
    end
    ticks_done++;
  end

  // Every cycle carries the stamp and half, and a pending half boundary
  function automatic void apply_time();
    in_stamp = 18'(now_stamp);
    in_half = now_stamp[17];
    in_half_clear = boundary_due;
    if (boundary_due) model.half_boundary((now_stamp >> 17) & 1);
    boundary_due = 0;
  endfunction

  // Move the time base; a change of half raises a boundary in the next cycle
  function automatic void set_time(int stamp);
    stamp = stamp & STAMP_MASK;
    if (((stamp ^ now_stamp) >> 17) & 1) boundary_due = 1;
    now_stamp = stamp;
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) begin
      apply_time();
      tick();
    end
  endtask

  // Descriptor words
  function automatic void put_descriptor(bit [31:0] key, int length);
    int slice_number;
    int row0;
    int row1;
    int slot;
    key_hash(key, slice_number, row0, row1);
    in_valid = 1;
    in_cmd = 0;
    in_key = key;
    in_row0 = 8'(row0);
    in_row1 = 8'(row1);
    in_len = 16'(length);
    word_cycles.push_back(cycle);
    slot = (cycle + LATENCY) % RING;
    expect_kind[slot] = VERDICT;
    expect_verdict[slot] = model.descriptor(key, row0, row1, length, now_stamp);
  endfunction

  task automatic send(bit [31:0] key, int length);
    apply_time();
    put_descriptor(key, length);
    tick();
  endtask

  // Optional traffic in the free cycles around a command
  bit [31:0] traffic_keys [$];
  int traffic_percent = 0;
  int traffic_longest = 1500;

  function automatic void maybe_traffic();
    if (traffic_keys.size() == 0 || random_range(1, 100) > traffic_percent) return;
    put_descriptor(traffic_keys[random_range(0, traffic_keys.size() - 1)], random_range(0, traffic_longest));
  endfunction

  // Stage a slot's words on the control spine, send the slot, and wait for its result
  function automatic bit [22:0] control_word(slot_t command);
    return {command.th_changed, 2'(command.word), 8'(command.row_b), 8'(command.row_a), 1'(command.way),
            3'(command.op)};
  endfunction

  function automatic void expect_slot(int slot, slot_t command, bit [63:0] expected, bit [63:0] mask);
    expect_kind[slot] = RESULT;
    expect_result[slot] = expected;
    expect_mask[slot] = mask;
    expect_lookup[slot] = command.op == OP_LOOKUP;
    expect_named[slot][0] = model.named_in_slice(command.row_a);
    expect_named[slot][1] = model.named_in_slice(256 + command.row_b);
    expect_send[slot][0] = model.last_send_naming(command.row_a);
    expect_send[slot][1] = model.last_send_naming(256 + command.row_b);
    expect_cycle[slot] = cycle;
  endfunction

  task automatic run_slot(slot_t command, int row0, int row1, output bit [63:0] result);
    int slot;
    int target;
    int waited;
    bit [63:0] expected;
    bit [63:0] mask;

    // stage the policy and control words
    for (int kind = 0; kind < 5; kind++) begin
      apply_time();
      maybe_traffic();
      ctl_valid = 1;
      ctl_kind = 3'(kind);
      ctl_data = kind < 4 ? command.policy[32*kind +: 32] : 32'(control_word(command));
      tick();
    end

    // the slot takes one word position
    apply_time();
    in_valid = 1;
    in_cmd = 1;
    in_key = {13'd0, 3'd0, 8'(row1), 8'(row0)};
    in_row0 = 8'(row0);
    in_row1 = 8'(row1);
    in_len = '0;
    word_cycles.push_back(cycle);
    model.slot(command, now_stamp, expected, mask);
    slot = (cycle + LATENCY) % RING;
    expect_slot(slot, command, expected, mask);
    target = results_seen + 1;
    tick();

    waited = 0;
    while (results_seen < target && waited < RESULT_LIMIT) begin
      apply_time();
      maybe_traffic();
      tick();
      waited++;
    end
    if (results_seen < target) fail($sformatf("no result for slot op %0d", command.op));
    result = last_result;
  endtask

  function automatic slot_t make_slot(int op, int way, int row_a, int row_b, int word, bit th_changed,
                                      bit [127:0] policy);
    slot_t command;
    command.op = op;
    command.way = way;
    command.row_a = row_a;
    command.row_b = row_b;
    command.word = word;
    command.th_changed = th_changed;
    command.policy = policy;
    return command;
  endfunction

  // Command data as the register port would hold it, bit 127 left random
  function automatic bit [127:0] command_data(policy_t policy);
    bit [127:0] data;
    data = policy_word(policy);
    data[127] = random32() & 1;
    return data;
  endfunction

  // Commands built from slots, deciding as the command engine does
  localparam int ST_OK = 0;
  localparam int ST_FULL = 1;
  localparam int ST_ABSENT = 2;
  localparam int ST_BUSY = 3;
  localparam int ST_TAKEN = 5;

  task automatic init_row(int way, int row, policy_t policy);
    bit [63:0] result;
    int row0;
    int row1;
    row0 = key_row(policy.key, 0);
    row1 = key_row(policy.key, 1);
    run_slot(make_slot(OP_INIT, way, row, 0, 0, 0, command_data(policy)), row0, row1, result);
  endtask

  task automatic lookup(bit [127:0] data, output bit [63:0] result);
    int row0;
    int row1;
    row0 = key_row(data[126:95], 0);
    row1 = key_row(data[126:95], 1);
    run_slot(make_slot(OP_LOOKUP, 0, row0, row1, 0, 0, data), row0, row1, result);
  endtask

  task automatic install(policy_t policy, output int status);
    bit [127:0] data;
    bit [63:0] found;
    bit [1:0] valid;
    bit [1:0] match;
    bit [1:0] owed;
    int rows [2];
    bit [63:0] result;
    data = command_data(policy);
    rows[0] = key_row(policy.key, 0);
    rows[1] = key_row(policy.key, 1);
    lookup(data, found);
    valid = {found[3], found[0]};
    match = {found[4], found[1]};
    owed = {found[5], found[2]};
    status = ST_OK;
    if (match != 0) begin
      int way;
      int threshold;
      way = match[0] ? 0 : 1;
      threshold = way == 0 ? int'(found[23:6]) : int'(found[41:24]);
      run_slot(make_slot(OP_UPDATE, way, rows[way], 0, 0, policy.th != threshold, data), rows[0], rows[1], result);
    end else if ((!valid[0] && !owed[0]) || (!valid[1] && !owed[1])) begin
      int way;
      way = (!valid[0] && !owed[0]) ? 0 : 1;
      run_slot(make_slot(OP_INIT, way, rows[way], 0, 0, 0, data), rows[0], rows[1], result);
    end else if (!valid[0] || !valid[1]) begin
      status = ST_BUSY;
    end else begin
      status = ST_FULL;
    end
  endtask

  task automatic remove(bit [31:0] key, output int status);
    policy_t policy;
    bit [127:0] data;
    bit [63:0] found;
    bit [63:0] result;
    int rows [2];
    policy = random_policy(key);
    data = command_data(policy);
    rows[0] = key_row(key, 0);
    rows[1] = key_row(key, 1);
    lookup(data, found);
    status = ST_ABSENT;
    if (found[1] || found[4]) begin
      int way;
      way = found[1] ? 0 : 1;
      run_slot(make_slot(OP_REMOVE, way, rows[way], 0, 0, 0, data), rows[0], rows[1], result);
      status = ST_OK;
    end
  endtask

  task automatic read_word(int index, int word, output bit [63:0] result);
    run_slot(make_slot(OP_READ, index >> 8, index & 255, index & 255, word, 0, command_data(random_policy(random32()))),
             index & 255, index & 255, result);
  endtask

  task automatic move(bit [31:0] key, int way, output int status);
    bit [127:0] data;
    bit [63:0] found;
    bit [63:0] low;
    bit [63:0] high;
    bit [63:0] result;
    bit [1:0] valid;
    bit [1:0] match;
    bit [1:0] owed;
    int rows [2];
    data = command_data(random_policy(key));
    rows[0] = key_row(key, 0);
    rows[1] = key_row(key, 1);
    lookup(data, found);
    valid = {found[3], found[0]};
    match = {found[4], found[1]};
    owed = {found[5], found[2]};
    if (match[way]) begin
      status = ST_OK;
    end else if (!match[1 - way]) begin
      status = ST_ABSENT;
    end else if (valid[way]) begin
      status = ST_TAKEN;
    end else if (owed[way]) begin
      status = ST_BUSY;
    end else begin
      run_slot(make_slot(OP_READ, 1 - way, rows[1 - way], 0, 0, 0, data), rows[0], rows[1], low);
      run_slot(make_slot(OP_READ, 1 - way, rows[1 - way], 0, 1, 0, data), rows[0], rows[1], high);
      run_slot(make_slot(OP_MOVE, way, rows[1 - way], rows[way], 0, 0, {high, low}), rows[0], rows[1], result);
      status = ST_OK;
    end
  endtask

  // Policies
  function automatic policy_t random_policy(bit [31:0] key);
    policy_t policy;
    policy.key = key;
    policy.gate = random_range(0, 7) != 0;
    policy.agg = random_range(0, 63);
    policy.cir = random_width(22);
    if (policy.cir == 0) policy.cir = 1;
    policy.pir = policy.cir + random_width(22);
    if (policy.pir > 32'h3F_FFFF) policy.pir = 32'h3F_FFFF;
    policy.cbs = random_range(0, 128 * policy.cir < 8191 ? 128 * policy.cir : 8191);
    policy.pbs = random_range(0, 128 * policy.pir < 8191 ? 128 * policy.pir : 8191);
    policy.th = random_width(18);
    return policy;
  endfunction

  // Small rates and bursts, so that one packet empties the peak bucket and one tick refills little
  function automatic policy_t idle_policy(bit [31:0] key);
    policy_t policy;
    policy.key = key;
    policy.gate = 1;
    policy.agg = random_range(0, 63);
    policy.pir = random_range(1, 1023);
    policy.cir = random_range(1, policy.pir);
    policy.cbs = random_range(1, 128 * policy.cir < 1023 ? 128 * policy.cir : 1023);
    policy.pbs = random_range(1, 128 * policy.pir < 1023 ? 128 * policy.pir : 1023);
    policy.th = random_range(8, 32'h3FFFF);
    return policy;
  endfunction

  // Bursts that take 2^17 bytes without a drop, and a threshold of one unit
  function automatic policy_t report_policy(bit [31:0] key);
    policy_t policy;
    policy.key = key;
    policy.gate = 1;
    policy.agg = random_range(0, 63);
    policy.cir = random_range(64, 32'h3F_FFFF);
    policy.pir = random_range(policy.cir, 32'h3F_FFFF);
    policy.cbs = random_range(2048, 8191);
    policy.pbs = random_range(2048, 8191);
    policy.th = 1;
    return policy;
  endfunction

  function automatic bit [31:0] key_of(int index);
    return key_at[index >> 8][index & 255];
  endfunction

  // One key for every row of both ways, all of slice 0
  function automatic void make_keys();
    bit used [2][ROWS];
    int left;
    left = 2 * ROWS;
    foreach (used[way, row]) used[way][row] = 0;
    while (left > 0) begin
      bit [31:0] key;
      int slice_number;
      int row0;
      int row1;
      key = random32();
      key_hash(key, slice_number, row0, row1);
      if (slice_number != 0) continue;
      if (!used[0][row0]) begin
        used[0][row0] = 1;
        key_at[0][row0] = key;
        left--;
      end else if (!used[1][row1]) begin
        used[1][row1] = 1;
        key_at[1][row1] = key;
        left--;
      end
    end
  endfunction

  // Core reset, in mid-traffic or not: outputs fall, then the table clear runs
  task automatic core_reset(int cycles_low);
    int waited;
    rst_n = 0;
    in_valid = 0;
    in_cmd = 0;
    in_half_clear = 0;
    ctl_valid = 0;
    report_held = 0;
    forget_acks();
    for (int count = 0; count < cycles_low; count++) begin
      @(negedge clk);
      cycle++;
      if (count >= 1 && (out_valid !== 1'b0 || res_valid !== 1'b0 || rpt_valid !== 1'b0))
        fail($sformatf("valid output high in reset: out %b res %b rpt %b", out_valid, res_valid, rpt_valid));
    end
    if (clear_done !== 1'b0) fail("clear_done high at the end of the reset");
    model.reset();
    clear_expectations();
    now_stamp = 0;
    boundary_due = 0;
    in_stamp = '0;
    in_half = 0;
    rst_n = 1;

    waited = 0;
    while (clear_done !== 1'b1 && waited <= CLEAR_LIMIT) begin
      @(negedge clk);
      cycle++;
      waited++;
      if (out_valid !== 1'b0 || res_valid !== 1'b0 || rpt_valid !== 1'b0)
        fail("valid output high during the table clear");
    end
    if (waited < CLEAR_CYCLES || waited > CLEAR_LIMIT)
      fail($sformatf("clear_done rose %0d cycles after the reset, expected %0d to %0d", waited, CLEAR_CYCLES,
                     CLEAR_LIMIT));
    note($sformatf("reset released, table clear done after %0d cycles", waited));
  endtask

  // Wait until every expected report has left, then check that nothing else comes
  task automatic drain_reports(string label);
    report_t next;
    int waited;
    int taken_before;
    taken_before = reports_seen;
    rpt_ready = 1;
    waited = 0;
    while ((model.next_report(next) || ack_due.size() > 0) && waited < DRAIN_LIMIT) begin
      idle_cycles(1);
      waited++;
    end
    idle_cycles(16);
    if (model.next_report(next)) fail($sformatf("%s: report %s never came", label, report_text(next)));
    if (ack_due.size() > 0) fail($sformatf("%s: %0d sends never acknowledged", label, ack_due.size()));
    model.held = 0;
    note($sformatf("%s: %0d reports taken", label, reports_seen - taken_before));
  endtask

  task automatic finish_run();
    idle_cycles(LATENCY + 4);
    drain_reports("end of run");
    if (model.errors != 0) fail($sformatf("reference: %s (%0d in all)", model.message, model.errors));
    note($sformatf("checked %0d verdicts (%0d pass, %0d mark, %0d drop), %0d slot results and %0d reports", verdicts_seen,
                   verdicts_by_code[PASS], verdicts_by_code[MARK], verdicts_by_code[DROP], results_seen, reports_seen));
    if (latency_max < 0) fail("no answer seen");
    else if (latency_min != latency_max) fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
    else $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("run %s ended at cycle %0d with %0d errors", test_name, cycle, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic start_run();
    model = new();
    clear_expectations();
    make_keys();
    core_reset(20);
  endtask

  task automatic install_all(string style);
    for (int index = 0; index < SESSIONS; index++) begin
      policy_t policy;
      bit [31:0] key;
      key = key_of(index);
      if (style == "idle") policy = idle_policy(key);
      else if (style == "report") policy = report_policy(key);
      else policy = random_policy(key);
      init_row(index >> 8, index & 255, policy);
    end
    note($sformatf("installed %0d sessions by %s policy at cycle %0d", SESSIONS, style, cycle));
  endtask

  // Sessions at every row send their packets in one pass, one per cycle.
  // A full-burst pass empties each peak bucket, a random pass checks it.
  task automatic idle_pass(string label, bit full_burst);
    for (int index = 0; index < SESSIONS; index++) begin
      policy_t policy;
      int most;
      policy = policy_fields(model.policy[index]);
      most = policy.pbs * 64;
      send(key_of(index), full_burst ? most : random_range(1, most));
    end
    note($sformatf("idle pass at stamp %05x: %s", now_stamp, label));
  endtask

  // Jump the time base into the other half and back again, one half boundary each
  task automatic round_trip(int next_stamp);
    set_time(next_stamp + HALF_WRAP);
    idle_cycles(2);
    set_time(next_stamp);
    idle_cycles(2);
  endtask

  task automatic run_idle();
    bit [31:0] pool [8];

    // installs in half 0 set idle[0], and the same stamp refills nothing
    set_time(100);
    idle_cycles(1);
    install_all("idle");
    idle_pass("empty the peak buckets", 1);
    idle_pass("half 0 flag set by the install and the last packet", 0);

    // both boundaries clear both flags, so every bucket is full one tick later
    round_trip(101);
    idle_pass("full after both boundaries", 1);
    idle_pass("half 0 flag set again by a packet", 0);

    // half 1 written with half 0 clear
    set_time(HALF_WRAP + 102);
    idle_cycles(2);
    set_time(103);
    idle_cycles(2);
    set_time(HALF_WRAP + 104);
    idle_cycles(2);
    idle_pass("full in half 1", 1);
    idle_pass("half 1 flag set by a packet", 0);

    // half 1 flag cleared one tick after its write
    round_trip(HALF_WRAP + 105);
    idle_pass("full after the half 1 boundary", 1);
    idle_pass("half 1 flag set again", 0);

    // traffic straight through boundaries, with sessions in every state macro
    for (int entry = 0; entry < 8; entry++) pool[entry] = key_of(entry * 64 + random_range(0, 63));
    for (int step = 0; step < 1200; step++) begin
      if (step % 300 == 150) set_time(now_stamp + HALF_WRAP - random_range(0, 3));
      else if (step % 40 == 0) set_time(now_stamp + 1);
      apply_time();
      if (random_range(0, 3) != 0) put_descriptor(pool[random_range(0, 7)], random_range(0, 900));
      tick();
    end
    note("traffic across half boundaries done");
  endtask

  // Bytes for a session, in packets of at most 65535
  task automatic send_bytes(int index, longint amount);
    while (amount > 0) begin
      int length;
      length = amount > 65535 ? 65535 : int'(amount);
      send(key_of(index), length);
      amount -= length;
    end
  endtask

  task automatic lookup_all_rows(string label);
    for (int row = 0; row < ROWS; row++) begin
      bit [63:0] result;
      lookup(command_data(random_policy(key_at[0][row])), result);
    end
    note($sformatf("looked up both ways of every row: %s", label));
  endtask

  task automatic set_threshold(int index, int threshold, output int status);
    policy_t policy;
    policy = report_policy(key_of(index));
    policy.th = threshold;
    install(policy, status);
  endtask

  // A key of slice 0 with the given candidate row in one way
  function automatic bit [31:0] key_for_row(int way, int row);
    forever begin
      bit [31:0] key;
      int slice_number;
      int row0;
      int row1;
      key = random32();
      key_hash(key, slice_number, row0, row1);
      if (slice_number == 0 && (way == 0 ? row0 : row1) == row) return key;
    end
  endfunction

  task automatic expect_status(string label, int status, int wanted);
    if (status != wanted) fail($sformatf("%s: status %0d, expected %0d", label, status, wanted));
  endtask

  // A key of the given row whose row in the other way holds a session
  function automatic bit [31:0] blocked_key(int index);
    bit [31:0] key;
    int way;
    way = index >> 8;
    do begin
      key = key_for_row(way, index & 255);
    end while (!model.valid_at((1 - way) * 256 + key_row(key, 1 - way)));
    return key;
  endfunction

  localparam int LATE_CROSSINGS = 12;

  task automatic run_reports();
    int order [SESSIONS];
    int waited;
    int moved_from;
    int freed;
    int held_back;
    int queued_row;
    int raised;
    int merged;
    int removed;
    int status;
    bit [63:0] result;
    int fillers [4];

    set_time(10);
    idle_cycles(1);
    install_all("report");

    // crossing order, with the row that one move needs clear of reports and the row that another needs queued
    foreach (order[position]) order[position] = position;
    for (int position = SESSIONS - 1; position > 0; position--) begin
      int other;
      int swap;
      other = random_range(0, position);
      swap = order[position];
      order[position] = order[other];
      order[other] = swap;
    end
    moved_from = -1;
    held_back = -1;
    for (int position = 24; position < SESSIONS - LATE_CROSSINGS && held_back < 0; position++) begin
      if (order[position] >= 256) continue;
      if (moved_from < 0) moved_from = order[position];
      else if (key_row(key_of(order[position]), 1) != key_row(key_of(moved_from), 1)) held_back = order[position];
    end
    freed = 256 + key_row(key_of(moved_from), 1);
    queued_row = 256 + key_row(key_of(held_back), 1);
    for (int position = 0; position < SESSIONS; position++) begin
      if (order[position] == freed) begin
        order[position] = order[SESSIONS - 1];
        order[SESSIONS - 1] = freed;
      end
    end
    for (int position = 0; position < SESSIONS; position++) begin
      if (order[position] == queued_row) begin
        order[position] = order[0];
        order[0] = queued_row;
      end
    end
    raised = order[1];
    merged = order[10];
    removed = order[11];

    // every session but the last few of the order crosses with rpt_ready low: four are queued, the rest owe
    rpt_ready = 0;
    model.held = 1;
    for (int index = 0; index < SESSIONS; index++) send(key_of(index), 65535);
    for (int position = 0; position < SESSIONS - LATE_CROSSINGS; position++) send(key_of(order[position]), 1);
    idle_cycles(LATENCY + 4);
    note($sformatf("sessions crossed with the queue held, %0d owe a report", model.owed_count()));
    lookup_all_rows("owed flags while the queue is full");

    // a raised threshold at or below the count defers a reason-3 report, or merges into an owed one
    send_bytes(raised, 65536);
    send_bytes(merged, 65536);
    set_threshold(raised, 2, status);
    expect_status("threshold lowered to the count", status, ST_OK);
    set_threshold(merged, 2, status);
    expect_status("threshold lowered on an owing session", status, ST_OK);

    // a removed row keeps its owed flag, and a move carries its own
    remove(key_of(removed), status);
    expect_status("remove of an owing session", status, ST_OK);
    install(report_policy(blocked_key(removed)), status);
    expect_status("install onto a removed row that owes", status, ST_BUSY);
    remove(key_of(freed), status);
    expect_status("remove of a session that owes nothing", status, ST_OK);
    move(key_of(moved_from), 1, status);
    expect_status("move of an owing session", status, ST_OK);
    move(key_of(moved_from), 1, status);
    expect_status("repeated move", status, ST_OK);

    // refuse a move into a removed row that a queued report still names
    remove(key_of(queued_row), status);
    expect_status("remove of a session whose report is queued", status, ST_OK);
    move(key_of(held_back), 1, status);
    expect_status("move into a row named by a queued report", status, ST_BUSY);
    for (int way = 0; way < 2; way++) begin
      lookup(command_data(random_policy(key_at[way][removed & 255])), result);
      lookup(command_data(random_policy(key_at[way][freed & 255])), result);
      lookup(command_data(random_policy(key_at[way][queued_row & 255])), result);
    end
    note($sformatf("deferred reason 3, removed and moved owing sessions %03x and %03x, move held back by %03x",
                   removed, freed, queued_row));

    // release: the four queued reports first
    waited = 0;
    rpt_ready = 1;
    while (model.queued.size() != 0 && waited < DRAIN_LIMIT) begin
      idle_cycles(1);
      waited++;
    end

    // then every owed flag from the lowest index, while the last sessions cross and enter the queue between them
    reports_interleaved = 1;
    for (int position = SESSIONS - LATE_CROSSINGS; position < SESSIONS; position++) begin
      idle_cycles(random_range(20, 120));
      send(key_of(order[position]), 1);
    end
    drain_reports("queue and owed flags, with late crossings");
    reports_interleaved = 0;
    lookup_all_rows("no flag left after the drain");
    move(key_of(held_back), 1, status);
    expect_status("move once the queued report has left", status, ST_OK);

    // the first four of the order owe in a second pass
    for (int entry = 0; entry < 4; entry++) fillers[entry] = order[20 + entry];
    for (int entry = 0; entry < 4; entry++) begin
      set_threshold(fillers[entry], 2, status);
      expect_status("threshold raised above the count", status, ST_OK);
    end
    for (int position = 2; position < 4; position++) begin
      set_threshold(order[position], 2, status);
      expect_status("threshold raised above the count", status, ST_OK);
    end
    rpt_ready = 0;
    model.held = 1;
    for (int entry = 0; entry < 4; entry++) send_bytes(fillers[entry], 65536);
    for (int position = 2; position < 4; position++) send_bytes(order[position], 65536);
    idle_cycles(LATENCY + 4);
    lookup(command_data(random_policy(key_at[0][order[2] & 255])), result);
    lookup(command_data(random_policy(key_at[0][order[3] & 255])), result);
    drain_reports("second pass");

    run_send_limit();
  endtask

  // Withhold rpt_done with rpt_ready high: 16 reports leave, then the slice holds the rest
  task automatic run_send_limit();
    int chosen [$];
    int removed [3];
    int status;
    int start;
    int given;
    bit [63:0] result;

    // arm sessions one unit below their next crossing, and refill their buckets
    start = random_range(0, SESSIONS - 1);
    for (int step = 0; step < SESSIONS && chosen.size() < 40; step++) begin
      int index;
      index = (start + step) % SESSIONS;
      if (model.valid_at(index) && model.policy[index][126:95] == key_of(index) && !model.named(index))
        chosen.push_back(index);
    end
    foreach (chosen[entry]) begin
      set_threshold(chosen[entry], int'(model.bytes[chosen[entry]] >> 16) + 1, status);
      expect_status("threshold raised above the count", status, ST_OK);
    end
    set_time(now_stamp + 20000);
    idle_cycles(2);

    // send the first 16 one at a time, so that each leaves before the next crossing
    acks_held = 1;
    model.held = 1;
    rpt_ready = 1;
    for (int entry = 0; entry < SEND_LIMIT; entry++) begin
      send_bytes(chosen[entry], 65536);
      idle_cycles(LATENCY + 8);
    end
    if (unacknowledged != SEND_LIMIT || model.unacknowledged.size() != SEND_LIMIT)
      fail($sformatf("%0d sends unacknowledged (reference %0d), expected %0d", unacknowledged,
                     model.unacknowledged.size(), SEND_LIMIT));

    // cross with the limit reached: four reports fill the queue, the rest owe, and rpt_valid stays low
    for (int entry = SEND_LIMIT; entry < chosen.size(); entry++) send_bytes(chosen[entry], 65536);
    for (int count = 0; count < LATENCY + 40; count++) begin
      if (rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid %b with %0d sends unacknowledged", rpt_valid, unacknowledged));
      idle_cycles(1);
    end
    if (model.queued.size() != 4 || model.owed_count() != chosen.size() - SEND_LIMIT - 4)
      fail($sformatf("%0d reports queued and %0d owed with the limit reached", model.queued.size(),
                     model.owed_count()));
    note($sformatf("send limit: %0d sends unacknowledged, %0d queued, %0d owed", unacknowledged, model.queued.size(),
                   model.owed_count()));

    // look up rows named by sent, queued and owed reports
    for (int entry = 0; entry < chosen.size(); entry += 2)
      lookup(command_data(random_policy(key_of(chosen[entry]))), result);

    // remove a session of each kind, and install over its row
    removed = '{chosen[0], chosen[SEND_LIMIT], chosen[chosen.size() - 1]};
    foreach (removed[entry]) begin
      remove(key_of(removed[entry]), status);
      expect_status("remove of a session with a report in the slice", status, ST_OK);
      install(report_policy(blocked_key(removed[entry])), status);
      expect_status("install onto a removed row that a report names", status, ST_BUSY);
    end

    // release the acknowledgements and give the rest long delays, so that the limit is reached again
    ack_shortest = 20;
    ack_longest = 200;
    given = acks_given;
    acks_held = 0;
    while (acks_given == given) idle_cycles(1);
    idle_cycles(ACK_SEEN_TO);
    install(report_policy(blocked_key(removed[0])), status);
    expect_status("install onto a row whose report was acknowledged", status, ST_OK);
    unacknowledged_peak = 0;

    // look up the rows again while the reports drain
    for (int entry = 1; entry < chosen.size(); entry += 2)
      lookup(command_data(random_policy(key_of(chosen[entry]))), result);
    drain_reports("send limit");
    if (unacknowledged_peak != SEND_LIMIT)
      fail($sformatf("at most %0d sends unacknowledged under long delays, expected %0d", unacknowledged_peak,
                     SEND_LIMIT));
    note($sformatf("send limit: %0d sends unacknowledged at most under long delays", unacknowledged_peak));
    for (int entry = 1; entry < 3; entry++) begin
      install(report_policy(blocked_key(removed[entry])), status);
      expect_status("install onto a row whose report was acknowledged", status, ST_OK);
    end
    ack_shortest = 1;
    ack_longest = 12;
  endtask

  task automatic run_commands();
    bit [63:0] result;
    int status;
    int removed [$];
    bit [31:0] absent;

    // every row of both ways holds random key and policy bits
    set_time(1000);
    idle_cycles(1);
    install_all("random");
    for (int index = 0; index < SESSIONS; index++) begin
      read_word(index, 0, result);
      read_word(index, 1, result);
    end
    note("read back the key and policy words of every row");

    // traffic on every session, and keys that match nothing
    for (int index = 0; index < SESSIONS; index++) traffic_keys.push_back(key_of(index));
    for (int count = 0; count < 8; count++) traffic_keys.push_back(random32());
    traffic_percent = 100;
    for (int step = 0; step < 2500; step++) begin
      if (step % 50 == 0) set_time(now_stamp + random_range(0, 3));
      apply_time();
      maybe_traffic();
      tick();
    end
    traffic_percent = 50;
    for (int count = 0; count < 48; count++) read_word(random_range(0, SESSIONS - 1), random_range(2, 3), result);
    note("bucket and counter words read under traffic");

    // updates in place, and reason 3 when a new threshold is already reached
    for (int count = 0; count < 6; count++) begin
      int index;
      policy_t policy;
      index = random_range(0, SESSIONS - 1);
      policy = report_policy(key_of(index));
      policy.th = 0;
      install(policy, status);
      expect_status("update in place", status, ST_OK);
      send_bytes(index, 70000);
      policy.th = 1;
      install(policy, status);
      expect_status("threshold lowered below the count", status, ST_OK);
      install(policy, status);
      expect_status("same install repeated", status, ST_OK);
      read_word(index, 3, result);
    end
    for (int count = 0; count < 24; count++) begin
      install(random_policy(key_of(random_range(0, SESSIONS - 1))), status);
      expect_status("update with a new policy", status, ST_OK);
    end
    install(random_policy(key_for_row(0, 17)), status);
    expect_status("install with both rows taken", status, ST_FULL);
    note("updates done");

    // removes: the word clears, counters stay, and the key finds nothing
    for (int count = 0; count < 24; count++) begin
      int index;
      index = 256 + random_range(0, 255);
      if (!model.valid_at(index)) continue;
      remove(key_of(index), status);
      expect_status("remove", status, ST_OK);
      removed.push_back(index);
      read_word(index, 0, result);
      read_word(index, 1, result);
      read_word(index, 3, result);
      send(key_of(index), 64);
    end
    remove(key_of(removed[0]), status);
    expect_status("remove of an absent key", status, ST_ABSENT);
    note($sformatf("removed %0d sessions", removed.size()));

    // moves into the freed rows of way 1
    foreach (removed[entry]) begin
      int row;
      row = removed[entry] & 255;
      for (int source = 0; source < 256; source++) begin
        if (key_row(key_at[0][source], 1) == row && model.valid_at(source)) begin
          move(key_at[0][source], 1, status);
          expect_status("move into a free row", status, ST_OK);
          send(key_at[0][source], random_range(0, 900));
          for (int word = 0; word < 4; word++) read_word(256 + row, word, result);
          read_word(source, 0, result);
          read_word(source, 1, result);
          move(key_at[0][source], 1, status);
          expect_status("repeated move", status, ST_OK);
          break;
        end
      end
    end
    begin
      int found;
      int wanted;
      found = model.find(key_of(3), 3, key_row(key_of(3), 1));
      wanted = ST_OK;
      if (found < 0) wanted = ST_ABSENT;
      else if (found < 256 && model.valid_at(256 + key_row(key_of(3), 1))) wanted = ST_TAKEN;
      move(key_of(3), 1, status);
      expect_status("move into a taken row", status, wanted);
    end
    absent = key_for_row(0, 40);
    move(absent, 1, status);
    expect_status("move of an absent key", status, ST_ABSENT);

    // new keys into rows left free
    for (int count = 0; count < 16; count++) begin
      int index;
      index = random_range(0, SESSIONS - 1);
      if (model.valid_at(index)) continue;
      install(random_policy(key_for_row(index >> 8, index & 255)), status);
      read_word(index, 0, result);
      read_word(index, 1, result);
      read_word(index, 2, result);
    end
    traffic_percent = 0;
    note("moves and new installs done");
  endtask

  // Stage a slot and send it without waiting, to meet a reset in flight
  task automatic launch_slot(slot_t command, int row0, int row1);
    bit [63:0] expected;
    bit [63:0] mask;
    int slot;
    for (int kind = 0; kind < 5; kind++) begin
      apply_time();
      maybe_traffic();
      ctl_valid = 1;
      ctl_kind = 3'(kind);
      ctl_data = kind < 4 ? command.policy[32*kind +: 32] : 32'(control_word(command));
      tick();
    end
    apply_time();
    in_valid = 1;
    in_cmd = 1;
    in_key = {13'd0, 3'd0, 8'(row1), 8'(row0)};
    in_row0 = 8'(row0);
    in_row1 = 8'(row1);
    in_len = '0;
    word_cycles.push_back(cycle);
    model.slot(command, now_stamp, expected, mask);
    slot = (cycle + LATENCY) % RING;
    expect_slot(slot, command, expected, mask);
    tick();
  endtask

  task automatic run_reset();
    bit [63:0] result;
    int status;

    // owed flags, a full queue and set idle flags when the reset comes
    set_time(500);
    idle_cycles(1);
    install_all("report");
    rpt_ready = 0;
    model.held = 1;
    for (int index = 0; index < 40; index++) send(key_of(index * 12), 65535);
    for (int index = 0; index < 40; index++) send(key_of(index * 12), 1);
    for (int index = 0; index < SESSIONS; index += 3) send(key_of(index), 500);
    for (int index = 0; index < SESSIONS; index++) traffic_keys.push_back(key_of(index));
    traffic_percent = 100;
    launch_slot(make_slot(OP_READ, 1, 9, 9, 3, 0, command_data(random_policy(1))), 9, 9);
    idle_cycles(3);
    traffic_percent = 0;
    note($sformatf("reset with %0d owed flags and the queue full", model.owed_count()));
    core_reset(20);

    // a word in the first cycle after the clear finds no session
    send(key_of(5), 100);
    rpt_ready = 1;
    lookup_all_rows("every row clear after the reset");
    for (int index = 0; index < SESSIONS; index += 37) begin
      read_word(index, 0, result);
      read_word(index, 1, result);
    end

    // the slice works again, and reports cross from a zero count
    for (int index = 0; index < 16; index++) begin
      install(report_policy(key_of(index * 31)), status);
      expect_status("install after the reset", status, ST_OK);
    end
    for (int index = 0; index < 16; index++) send_bytes(index * 31, 65536);
    idle_cycles(LATENCY + 4);
    drain_reports("after the first reset");

    // a short reset with the queue full again
    rpt_ready = 0;
    model.held = 1;
    for (int index = 0; index < 16; index++) begin
      policy_t policy;
      policy = report_policy(key_of(index * 31));
      policy.th = 2;
      install(policy, status);
    end
    for (int index = 0; index < 16; index++) send_bytes(index * 31, 65536);
    core_reset(16);
    rpt_ready = 1;
    idle_cycles(64);
    for (int index = 0; index < 16; index++)
      lookup(command_data(random_policy(key_of(index * 31))), result);
    note("second reset done");
  endtask

  // Sustained workload: a word in every cycle on a mixed set of sessions, as the top sends them when
  // every packet falls to this slice
  localparam int WORKLOAD_WARMUP = 400;
  localparam int WORKLOAD_CYCLES = 3500;
  localparam int SHARE_CYCLES = 6000;

  task automatic run_workload();
    int chosen [$];
    bit taken [SESSIONS];
    int verdicts_before;
    int status;
    real start_ns;
    real rate;
    bit [63:0] result;

    // sessions in both ways and every state macro, with policies that pass, mark, drop and report
    set_time('h200);
    idle_cycles(1);
    foreach (taken[index]) taken[index] = 0;
    while (chosen.size() < 32) begin
      int index;
      index = (chosen.size() % 8) * 64 + random_range(0, 63);
      if (taken[index]) continue;
      taken[index] = 1;
      chosen.push_back(index);
    end
    foreach (chosen[entry]) begin
      policy_t policy;
      bit [31:0] key;
      key = key_of(chosen[entry]);
      case (entry % 4)
        0: policy = report_policy(key);
        1: policy = idle_policy(key);
        default: policy = random_policy(key);
      endcase
      if (entry % 16 == 7) policy.gate = 0;
      init_row(chosen[entry] >> 8, chosen[entry] & 255, policy);
      traffic_keys.push_back(key);
    end
    for (int count = 0; count < 4; count++) traffic_keys.push_back(random32());
    note($sformatf("workload: %0d sessions installed by cycle %0d", chosen.size(), cycle));

    // warm up, then measure with a descriptor word in every cycle and the time base counting
    traffic_percent = 100;
    for (int step = 0; step < WORKLOAD_WARMUP + WORKLOAD_CYCLES; step++) begin
      if (step == WORKLOAD_WARMUP) begin
        start_ns = $realtime;
        verdicts_before = verdicts_seen;
      end
      if (step % 64 == 63) set_time(now_stamp + 1);
      apply_time();
      maybe_traffic();
      if (in_valid !== 1'b1) fail("workload: a cycle without a descriptor word");
      tick();
    end
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    rate = real'(verdicts_seen - verdicts_before) / real'(WORKLOAD_CYCLES);
    $display("FIGURE accepted_per_cycle %0.4f", rate);
    if (verdicts_seen - verdicts_before != WORKLOAD_CYCLES)
      fail($sformatf("workload: %0d verdicts in %0d cycles", verdicts_seen - verdicts_before, WORKLOAD_CYCLES));

    // commands under full traffic, and a half boundary
    for (int count = 0; count < 8; count++) begin
      int index;
      index = chosen[random_range(0, chosen.size() - 1)];
      read_word(index, count % 4, result);
    end
    install(random_policy(key_of(chosen[1])), status);
    expect_status("update under traffic", status, ST_OK);
    set_time(now_stamp + HALF_WRAP);
    for (int step = 0; step < 600; step++) begin
      if (step % 64 == 63) set_time(now_stamp + 1);
      apply_time();
      maybe_traffic();
      tick();
    end
    note("workload: traffic across a half boundary done");

    // one slice's share of the top's stream, a word in eight cycles on average, which the power window takes
    traffic_percent = 12;
    $display("FIGURE share_start_ns %0d", longint'($realtime));
    for (int step = 0; step < SHARE_CYCLES; step++) begin
      if (step % 64 == 63) set_time(now_stamp + 1);
      apply_time();
      maybe_traffic();
      tick();
    end
    $display("FIGURE share_end_ns %0d", longint'($realtime));
    traffic_percent = 0;
    note("workload: a slice's share of the stream done");
  endtask

  // Random traffic on sessions that share rows, with commands and boundaries between
  task automatic run_random();
    bit [31:0] pool [$];
    bit [63:0] result;
    int status;
    int hot;
    int hot_due;

    set_time(random_range(0, STAMP_MASK));
    idle_cycles(1);
    for (int entry = 0; entry < 12; entry++) begin
      int row;
      policy_t policy;
      row = random_range(0, 255);
      pool.push_back(key_at[0][row]);
      pool.push_back(key_for_row(1, key_row(key_at[0][row], 1)));
    end
    foreach (pool[entry]) begin
      policy_t policy;
      policy = random_policy(pool[entry]);
      policy.th = random_range(0, 3);
      install(policy, status);
    end
    note($sformatf("installed a pool of %0d keys", pool.size()));

    traffic_keys = pool;
    traffic_longest = 1500;
    hot = 0;
    hot_due = 0;
    for (int step = 0; step < 5000; step++) begin
      int action;
      action = random_range(0, 999);
      if (action < 8) set_time(now_stamp + random_range(1, 3));
      else if (action < 10) set_time(now_stamp + HALF_WRAP + random_range(-2, 2));
      if (action >= 990) begin
        int which;
        traffic_percent = 60;
        which = random_range(0, pool.size() - 1);
        case (random_range(0, 4))
          0: begin
            policy_t policy;
            policy = random_policy(pool[which]);
            policy.th = random_range(0, 3);
            install(policy, status);
          end
          1: remove(pool[which], status);
          2: move(pool[which], random_range(0, 1), status);
          default: read_word(model.find(pool[which], key_row(pool[which], 0), key_row(pool[which], 1)) & 511,
                             random_range(0, 3), result);
        endcase
        traffic_percent = 0;
        continue;
      end
      apply_time();
      if (step >= hot_due) begin
        put_descriptor(pool[hot], random_range(0, 1500));
        hot_due = step + random_range(1, 8);
        if (random_range(0, 19) == 0) hot = random_range(0, pool.size() - 1);
      end else if (random_range(0, 3) != 0) begin
        put_descriptor(pool[random_range(0, pool.size() - 1)], random_range(0, 1500));
      end
      tick();
    end
    note("random traffic done");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = rng_state ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    note($sformatf("run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
    start_run();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "reports": run_reports();
      "commands": run_commands();
      "reset": run_reset();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
