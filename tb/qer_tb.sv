// Enforcer top-level testbench

`timescale 1ns/1ps

module qer_tb;
  import qer_tb_pkg::*;

  localparam int TIME_MARGIN = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int CFG_TIMEOUT = 2000;
  localparam int LOOKAHEAD = 16;
  localparam int COMMAND_SPAN = 1200;
  localparam longint TICK = 16384;
  localparam int SLICES = 8;

  // clocks and resets
  real period_ns;
  real clk_period_ns;
  logic clk = 0;
  logic clk_cfg = 0;
  logic rst_n = 0;
  logic rst_cfg_n = 0;

  // ports
  logic desc_valid = 0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic vrd_valid;
  logic [31:0] vrd_data;
  logic rpt_valid;
  logic rpt_ready = 1;
  logic [63:0] rpt_data;
  logic cfg_req = 0;
  logic cfg_ack;
  logic cfg_we = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic scan_en = 0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  qer_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  bit trace_on;
  int unsigned seed;
  int watchdog_us;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk_period_ns = period_ns;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  // random numbers
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // errors and the end of a run
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("qer_tb: ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("qer_tb: %s", text);
  endfunction

  task automatic abort(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 1500;
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog: run still going after %0d us", watchdog_us));
  end

  // reference and trace
  qer_reference reference;

  // event stream in acceptance order
  typedef enum int {EV_DESC, EV_SLOT, EV_END, EV_TICK, EV_HALF, EV_REPORT, EV_RESET} kind_t;

  typedef struct {
    kind_t kind;
    int edge_number;
    int serial;
    bit [31:0] key;
    int length;
    int tag;
    int stamp;
    int zone;
    int command;
    int half;
    bit [63:0] report;
  } event_t;

  event_t stream [$];

  function automatic event_t blank_event(kind_t kind);
    event_t item;
    item.kind = kind;
    item.edge_number = cycle;
    item.serial = -1;
    item.key = 0;
    item.length = 0;
    item.tag = 0;
    item.stamp = 0;
    item.zone = -1;
    item.command = -1;
    item.half = 0;
    item.report = 0;
    return item;
  endfunction

  // commands
  typedef struct {
    int op;
    bit [31:0] cmd;
    bit [127:0] data;
    bit [31:0] status;
    bit [63:0] result;
    bit done;
    int slots;
    int consumed;
    bit planned;
    bit effect_done;
    int last_slot_edge;
    int request_edge;
    int acknowledge_edge;
  } command_t;

  command_t commands [$];
  plan_t plans [int];
  int command_open = -1;

  // time base as the testbench knows it
  // A TIME preset lands at some core edge between the request and its
  // acknowledge, so the time of a cycle is known only within a window. The
  // driver keeps descriptors and command slots out of windows that straddle a
  // tick boundary; probe runs let traffic cross one and settle the boundary
  // from the verdicts afterwards.
  bit time_valid = 0;
  longint time_base = 0;
  int edge_low = 0;
  int edge_high = 0;
  int tick_now = 0;
  bit zone_active = 0;
  int zone_count = 0;
  bit zone_traffic = 0;
  int zone_old_tick [int];
  int zone_first [int];
  int zone_end [int];

  function automatic longint time_low(int edge_number);
    longint value;
    value = time_base + edge_number - edge_high - TIME_MARGIN;
    if (value < time_base) value = time_base;
    return value;
  endfunction

  function automatic longint time_high(int edge_number);
    return time_base + edge_number - edge_low + TIME_MARGIN;
  endfunction

  function automatic int tick_of(longint value);
    return int'((value >> 14) & 'h3FFFF);
  endfunction

  function automatic bit stamps_settled(int first_edge, int span);
    return time_valid && !zone_active
        && tick_of(time_low(first_edge)) == tick_now
        && tick_of(time_high(first_edge + span)) == tick_now;
  endfunction

  function automatic void follow_time();
    int low_tick;
    int high_tick;
    if (!time_valid) return;
    low_tick = tick_of(time_low(cycle));
    high_tick = tick_of(time_high(cycle));
    if (!zone_active && high_tick != tick_now) begin
      event_t tick_event;
      int next_tick;
      zone_active = 1;
      zone_old_tick[zone_count] = tick_now;
      zone_first[zone_count] = desc_count;
      next_tick = (tick_now + 1) & 'h3FFFF;
      tick_event = blank_event(EV_TICK);
      tick_event.zone = zone_traffic ? zone_count : -1;
      stream.push_back(tick_event);
      if ((next_tick & 'h1FFFF) == 0) begin
        event_t half_event;
        half_event = blank_event(EV_HALF);
        half_event.half = next_tick >> 17;
        half_event.zone = tick_event.zone;
        stream.push_back(half_event);
      end
      zone_count++;
    end
    if (zone_active && low_tick != tick_now) begin
      zone_active = 0;
      zone_end[zone_count - 1] = desc_count;
      tick_now = (tick_now + 1) & 'h3FFFF;
    end
  endfunction

  function automatic void stamp_for(output int stamp, output int zone, input string what);
    zone = -1;
    stamp = tick_now;
    if (!time_valid) begin
      fail($sformatf("%s while the time base is unknown", what));
    end else if (zone_active) begin
      if (zone_traffic) begin
        zone = zone_count - 1;
        stamp = -1;
      end else begin
        fail($sformatf("%s inside a tick boundary window", what));
      end
    end
  endfunction

  // descriptor driver
  typedef struct {
    bit [31:0] key;
    int length;
  } packet_t;

  packet_t send_q [$];
  packet_t inject_q [$];
  bit traffic_on = 0;
  bit presented = 0;
  bit withdraw = 0;
  int desc_count = 0;
  int inject_command = -1;
  int inject_slot = 0;
  int inject_edge = -1;
  int injected_sequence = -1;
  int rpt_mode = 0;

  always @(negedge clk) begin
    if (withdraw) begin
      desc_valid = 0;
      presented = 0;
      send_q.delete();
    end else if (send_q.size() > 0 && traffic_on
        && (presented || (time_valid && (zone_traffic || stamps_settled(cycle + 1, LOOKAHEAD))))) begin
      desc_valid = 1;
      desc_data = {send_q[0].key, 16'(send_q[0].length), 16'(desc_count)};
      presented = 1;
    end else begin
      desc_valid = 0;
      desc_data = {random32(), random32()};
      presented = 0;
    end
    case (rpt_mode)
      0: rpt_ready = 1;
      1: rpt_ready = 0;
      default: rpt_ready = random32() [4];
    endcase
  end

  // core-side monitor
  typedef struct {
    int serial;
    int edge_number;
  } flight_t;

  flight_t inflight [$];
  bit [31:0] observed [int];
  bit lost [int];
  int latency_min = 1000;
  int latency_max = -1;
  bit clearing = 0;
  int clear_start_edge = 0;
  int clear_done_edge = -1;
  int first_accept_after_clear = -1;
  bit report_waiting = 0;
  bit [63:0] report_held;
  int report_transfers = 0;
  int transfers_naming [int];
  bit [63:0] last_report_naming [int];
  int reports_by_reason [4];
  bit deferred_order = 0;
  int deferred_last [8];
  bit measure_on = 0;
  int measure_cycles = 0;
  int measure_accepts = 0;
  bit measure_broken = 0;
  bit started = 0;
  int reset_low_edges = 0;
  int accept_edges [$];

  // transfers seen by the rate run
  bit rate_on = 0;
  int rate_accepts [$];
  int rate_edges [$];
  bit [63:0] rate_reports [$];

  // core reset, driven only through these tasks
  // The bookkeeping is done here rather than on an edge event of rst_n,
  // because an edge-triggered block of the testbench was seen to miss a fall
  // of rst_n that a forked process was also waiting on.
  event core_reset_released;

  task automatic assert_core_reset();
    rst_n = 0;
    foreach (inflight[i]) lost[inflight[i].serial] = 1;
    inflight.delete();
    stream.push_back(blank_event(EV_RESET));
    clearing = 0;
    time_valid = 0;
    zone_active = 0;
    report_waiting = 0;
    forget_data_cache();
    #0.02;
    if (desc_ready !== 1'b0 || vrd_valid !== 1'b0 || rpt_valid !== 1'b0)
      fail($sformatf("core reset: desc_ready=%b vrd_valid=%b rpt_valid=%b right after rst_n fell",
                     desc_ready, vrd_valid, rpt_valid));
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    clearing = 1;
    clear_start_edge = cycle;
    clear_done_edge = -1;
    first_accept_after_clear = -1;
    time_valid = 1;
    time_base = 0;
    edge_low = cycle;
    edge_high = cycle + CLEAR_CYCLES + 64;
    tick_now = 0;
    zone_active = 0;
    -> core_reset_released;
  endtask

  always @(posedge clk) begin
    bit sampled_valid;
    bit sampled_ready;
    bit [63:0] sampled_data;
    bit sampled_vrd_valid;
    bit [31:0] sampled_vrd;
    bit sampled_rpt_valid;
    bit sampled_rpt_ready;
    bit [63:0] sampled_rpt;
    sampled_valid = desc_valid;
    sampled_ready = desc_ready;
    sampled_data = desc_data;
    sampled_vrd_valid = vrd_valid;
    sampled_vrd = vrd_data;
    sampled_rpt_valid = rpt_valid;
    sampled_rpt_ready = rpt_ready;
    sampled_rpt = rpt_data;
    cycle++;

    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (!rst_n) begin
      if ((started || reset_low_edges > 2) && (sampled_ready || sampled_vrd_valid || sampled_rpt_valid))
        fail("an output handshake is active while rst_n is low");
    end else begin
      if (clearing && sampled_ready) begin
        clearing = 0;
        clear_done_edge = cycle;
        if (cycle - clear_start_edge < CLEAR_CYCLES)
          fail($sformatf("desc_ready rose %0d cycles after reset, before the table clear", cycle - clear_start_edge));
      end
      follow_time();

      // descriptors and slots
      if (sampled_valid && sampled_ready) begin
        event_t item;
        if (!presented || send_q.size() == 0 || send_q[0].key != sampled_data[63:32])
          fail("accepted a descriptor the driver did not present");
        item = blank_event(EV_DESC);
        item.serial = desc_count;
        item.key = sampled_data[63:32];
        item.length = int'(sampled_data[31:16]);
        item.tag = int'(sampled_data[15:0]);
        stamp_for(item.stamp, item.zone, "descriptor accepted");
        if (injected_sequence == -2) begin
          injected_sequence = desc_count;
          if (cycle != inject_edge + 1)
            fail($sformatf("packet meant to follow the slot directly was accepted %0d cycles after it",
                           cycle - inject_edge));
        end
        if (first_accept_after_clear < 0) first_accept_after_clear = cycle;
        accept_edges.push_back(cycle);
        if (accept_edges.size() > 8) void'(accept_edges.pop_front());
        if (rate_on) rate_accepts.push_back(cycle);
        stream.push_back(item);
        inflight.push_back('{desc_count, cycle});
        desc_count++;
        if (send_q.size() > 0) void'(send_q.pop_front());
        presented = 0;
      end
      if (!sampled_ready && !clearing) begin
        if (command_open < 0) begin
          fail("desc_ready low with no command in progress");
        end else begin
          event_t item;
          item = blank_event(EV_SLOT);
          item.command = command_open;
          stamp_for(item.stamp, item.zone, "command slot");
          if (item.zone >= 0) begin
            fail("command slot inside a tick boundary window");
            item.zone = -1;
            item.stamp = tick_now;
          end
          commands[command_open].slots++;
          commands[command_open].last_slot_edge = cycle;
          stream.push_back(item);
          if (command_open == inject_command && commands[command_open].slots == inject_slot) begin
            inject_edge = cycle;
            injected_sequence = -2;
            while (inject_q.size() > 0) send_q.push_front(inject_q.pop_back());
            traffic_on = 1;
            inject_command = -1;
          end
        end
      end
      if (measure_on) begin
        measure_cycles++;
        if (sampled_valid && sampled_ready) measure_accepts++;
        if (!sampled_valid) measure_broken = 1;
      end

      // verdicts
      if (sampled_vrd_valid) begin
        if (inflight.size() == 0) begin
          fail($sformatf("verdict %08x with no descriptor in flight", sampled_vrd));
        end else begin
          int latency;
          latency = cycle - inflight[0].edge_number;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("descriptor %0d verdict after %0d cycles", inflight[0].serial, latency));
          observed[inflight[0].serial] = sampled_vrd;
          void'(inflight.pop_front());
        end
      end
      if (inflight.size() > 0 && cycle - inflight[0].edge_number > LATENCY + 4) begin
        fail($sformatf("descriptor %0d got no verdict", inflight[0].serial));
        lost[inflight[0].serial] = 1;
        void'(inflight.pop_front());
      end

      // reports
      if (report_waiting && (!sampled_rpt_valid || sampled_rpt != report_held))
        fail($sformatf("report %016x withdrawn or changed before it was accepted", report_held));
      report_waiting = sampled_rpt_valid && !sampled_rpt_ready;
      report_held = sampled_rpt;
      if (sampled_rpt_valid && sampled_rpt_ready) begin
        event_t item;
        if (deferred_order && sampled_rpt[63:62] == REASON_DEFERRED) begin
          int local_index;
          local_index = int'(sampled_rpt[56:48]);
          if (local_index <= deferred_last[sampled_rpt[59:57]])
            fail($sformatf("deferred report of index %03x left after local index %03x of its slice",
                           sampled_rpt[59:48], deferred_last[sampled_rpt[59:57]]));
          deferred_last[sampled_rpt[59:57]] = local_index;
        end
        item = blank_event(EV_REPORT);
        item.report = sampled_rpt;
        reports_by_reason[sampled_rpt[63:62]]++;
        report_transfers++;
        if (!transfers_naming.exists(int'(sampled_rpt[59:48]))) transfers_naming[int'(sampled_rpt[59:48])] = 0;
        transfers_naming[int'(sampled_rpt[59:48])]++;
        last_report_naming[int'(sampled_rpt[59:48])] = sampled_rpt;
        stream.push_back(item);
        if (rate_on) begin
          rate_edges.push_back(cycle);
          rate_reports.push_back(sampled_rpt);
        end
      end
    end
    consume();
    if (errors > 200) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // consumer: replays the stream through the reference in order
  function automatic void check_reference(string where);
    if (reference.failed) begin
      fail($sformatf("%s: %s", where, reference.message));
      reference.failed = 0;
    end
  endfunction

  // Reports still in the stream were transferred after the lookup slot. Those
  // up to the acknowledge may or may not have freed their rows for the command.
  function automatic void open_command(int id, int edge_number);
    int later [$];
    if (commands[id].planned) return;
    foreach (stream[i])
      if (stream[i].kind == EV_REPORT && stream[i].edge_number <= commands[id].acknowledge_edge)
        later.push_back(int'(stream[i].report[59:48]));
    plans[id] = reference.plan(commands[id].op, commands[id].cmd, commands[id].data, commands[id].status,
                               commands[id].request_edge, later);
    commands[id].planned = 1;
    check_reference($sformatf("command %0d", id));
    if (trace_on) $display("T %0d C %0d %0d %08x %032x %08x %016x %0d %0d", edge_number, id, commands[id].op,
                    commands[id].cmd, commands[id].data, commands[id].status, commands[id].result,
                    commands[id].request_edge, commands[id].acknowledge_edge);
  endfunction

  function automatic void consume();
    if (reference == null) return;
    while (stream.size() > 0) begin
      event_t item;
      item = stream[0];
      case (item.kind)
        EV_DESC: begin
          bit [31:0] expected;
          if (item.zone >= 0) return;
          if (!observed.exists(item.serial) && !lost.exists(item.serial)) return;
          expected = reference.descriptor(item.key, item.length, item.tag, item.stamp);
          check_reference($sformatf("descriptor %0d", item.serial));
          if (trace_on) $display("T %0d D %0d %08x %0d %04x %05x", item.edge_number, item.serial, item.key, item.length,
                          item.tag, item.stamp);
          if (lost.exists(item.serial)) begin
            if (trace_on) $display("T %0d L %0d", item.edge_number + LATENCY, item.serial);
            lost.delete(item.serial);
          end else begin
            if (trace_on) $display("T %0d V %0d %08x", item.edge_number + LATENCY, item.serial, observed[item.serial]);
            if (observed[item.serial] != expected)
              fail($sformatf("descriptor %0d key %08x len %0d stamp %05x: verdict %08x, expected %08x",
                             item.serial, item.key, item.length, item.stamp, observed[item.serial], expected));
            observed.delete(item.serial);
          end
        end
        EV_SLOT: begin
          int id;
          id = item.command;
          if (!commands[id].done) return;
          open_command(id, item.edge_number);
          commands[id].consumed++;
          if (trace_on) $display("T %0d S %0d %0d %05x", item.edge_number, id, commands[id].consumed, item.stamp);
          if (commands[id].consumed == plans[id].effect_slot) begin
            bit [63:0] expected;
            bit known;
            known = reference.apply(plans[id], commands[id].cmd, commands[id].data, item.stamp, expected);
            commands[id].effect_done = 1;
            check_reference($sformatf("command %0d", id));
            if (known && expected != commands[id].result)
              fail($sformatf("command %0d (op %0d cmd %08x) result %016x, expected %016x", id, commands[id].op,
                             commands[id].cmd, commands[id].result, expected));
          end
        end
        EV_END: begin
          int id;
          id = item.command;
          open_command(id, item.edge_number);
          if (trace_on) $display("T %0d E %0d %0d", item.edge_number, id, commands[id].slots);
          if (plans[id].exact && commands[id].slots != plans[id].max_slots)
            fail($sformatf("command %0d (op %0d, %s) took %0d slots, expected %0d", id, commands[id].op,
                           status_name(plans[id].status), commands[id].slots, plans[id].max_slots));
          if (!plans[id].exact && commands[id].slots > plans[id].max_slots)
            fail($sformatf("command %0d (op %0d, %s) took %0d slots, at most %0d", id, commands[id].op,
                           status_name(plans[id].status), commands[id].slots, plans[id].max_slots));
          if (plans[id].effect_slot > 0 && !commands[id].effect_done)
            fail($sformatf("command %0d completed without the slot that carries its effect", id));
        end
        EV_TICK: begin
          if (item.zone >= 0) return;
          reference.tick();
          if (trace_on) $display("T %0d K", item.edge_number);
        end
        EV_HALF: begin
          if (item.zone >= 0) return;
          reference.half(item.half);
          if (trace_on) $display("T %0d H %0d", item.edge_number, item.half);
        end
        EV_REPORT: begin
          if (trace_on) $display("T %0d R %016x", item.edge_number, item.report);
          if (!reference.report(item.report, item.edge_number)) check_reference("report");
        end
        EV_RESET: begin
          reference.reset();
          if (trace_on) $display("T %0d X", item.edge_number);
        end
      endcase
      void'(stream.pop_front());
    end
  endfunction

  // settle a tick boundary that traffic crossed, once the verdicts show where it fell
  function automatic void resolve_zone(int zone, int boundary);
    int place;
    event_t moved [$];
    for (int i = 0; i < stream.size(); i++) begin
      if (stream[i].kind == EV_DESC && stream[i].zone == zone) begin
        stream[i].stamp = stream[i].serial < boundary ? zone_old_tick[zone] : (zone_old_tick[zone] + 1) & 'h3FFFF;
        stream[i].zone = -1;
      end
    end
    for (int i = stream.size() - 1; i >= 0; i--) begin
      if ((stream[i].kind == EV_TICK || stream[i].kind == EV_HALF) && stream[i].zone == zone) begin
        event_t item;
        item = stream[i];
        item.zone = -1;
        moved.push_front(item);
        stream.delete(i);
      end
    end
    place = stream.size();
    for (int i = 0; i < stream.size(); i++) begin
      if (stream[i].kind == EV_DESC && stream[i].serial >= boundary) begin
        place = i;
        break;
      end
    end
    for (int i = moved.size() - 1; i >= 0; i--) stream.insert(place, moved[i]);
  endfunction

  // register port
  int access_req_edge;
  int access_ack_edge;
  bit [31:0] data_cache [4];
  bit data_cached [4];
  bit cfg_req_last = 0;
  bit cfg_ack_last = 0;
  bit [31:0] cfg_rdata_last = 0;
  int cfg_reset_age = 0;
  int cfg_reset_low = 0;

  function automatic void forget_data_cache();
    for (int i = 0; i < 4; i++) data_cached[i] = 0;
  endfunction

  always @(posedge clk_cfg) begin
    cfg_reset_age = rst_cfg_n ? cfg_reset_age + 1 : 0;
    cfg_reset_low = rst_cfg_n ? 0 : cfg_reset_low + 1;
    if (started) begin
      if (cfg_reset_low >= 2 && cfg_ack)
        fail("cfg_ack high while rst_cfg_n is low");
      if (cfg_ack && !cfg_ack_last && !cfg_req_last)
        fail("cfg_ack rose without a request");
      if (cfg_ack && cfg_ack_last && cfg_rdata != cfg_rdata_last)
        fail("cfg_rdata changed while cfg_ack is high");
      if (!cfg_ack && cfg_ack_last && cfg_req_last && cfg_req && cfg_reset_age > 2)
        fail("cfg_ack fell while cfg_req is still high");
    end
    cfg_req_last = cfg_req;
    cfg_ack_last = cfg_ack;
    cfg_rdata_last = cfg_rdata;
  end

  task automatic cfg_raise(bit we, bit [15:0] addr, bit [31:0] wdata);
    @(negedge clk_cfg);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    access_req_edge = cycle;
  endtask

  task automatic cfg_wait_ack(output bit [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT) abort($sformatf("register request at %04x not acknowledged", cfg_addr));
    end while (!cfg_ack);
    rdata = cfg_rdata;
    access_ack_edge = cycle;
  endtask

  task automatic cfg_release();
    int waited;
    @(negedge clk_cfg);
    cfg_req = 0;
    cfg_we = random32() [0];
    cfg_addr = 16'(random32());
    cfg_wdata = random32();
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT) abort("cfg_ack did not fall after the request fell");
    end while (cfg_ack);
  endtask

  int cfg_hold = 0;

  task automatic cfg_access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    cfg_raise(we, addr, wdata);
    cfg_wait_ack(rdata);
    repeat (cfg_hold) @(posedge clk_cfg);
    cfg_release();
    if (we && rdata != 0) fail($sformatf("write to %04x returned read data %08x", addr, rdata));
  endtask

  // one process serves every register access
  // The simulator inlines every task call, and the access code inlined at
  // each of several hundred call sites made the build take many minutes.
  localparam int REQ_ACCESS = 0;
  localparam int REQ_COMMAND = 1;
  localparam int REQ_TIME = 2;

  typedef struct {
    int kind;
    bit we;
    bit [15:0] addr;
    bit [31:0] wdata;
    int op;
    bit [31:0] cmd;
    bit [127:0] data;
    int inject_at;
    longint time_value;
  } request_t;

  request_t requests [$];
  event request_posted;
  event request_served;
  bit [31:0] low_unused;
  int requests_served = 0;
  int requests_issued = 0;
  bit [31:0] reply_data;
  bit [31:0] reply_status;
  bit [63:0] reply_result;

  task automatic serve(request_t request);
    int ticket;
    requests.push_back(request);
    requests_issued++;
    -> request_posted;
    ticket = requests_issued;
    while (requests_served < ticket) @(request_served);
  endtask

  function automatic request_t access_request(bit we, bit [15:0] addr, bit [31:0] wdata);
    request_t request;
    request.kind = REQ_ACCESS;
    request.we = we;
    request.addr = addr;
    request.wdata = wdata;
    request.op = 0;
    request.cmd = 0;
    request.data = 0;
    request.inject_at = 0;
    request.time_value = 0;
    return request;
  endfunction

  task automatic cfg_write(bit [15:0] addr, bit [31:0] wdata);
    serve(access_request(1, addr, wdata));
  endtask

  task automatic cfg_read(bit [15:0] addr, output bit [31:0] rdata);
    serve(access_request(0, addr, 0));
    rdata = reply_data;
  endtask

  task automatic cfg_expect(bit [15:0] addr, bit [31:0] value, string what);
    bit [31:0] rdata;
    cfg_read(addr, rdata);
    if (rdata != value) fail($sformatf("%s: register %04x reads %08x, expected %08x", what, addr, rdata, value));
  endtask

  // table commands
  function automatic int new_command(int op, bit [31:0] cmd, bit [127:0] data);
    command_t entry;
    entry.op = op;
    entry.cmd = cmd;
    entry.data = data;
    entry.status = 0;
    entry.result = 0;
    entry.done = 0;
    entry.slots = 0;
    entry.consumed = 0;
    entry.planned = 0;
    entry.effect_done = 0;
    entry.last_slot_edge = -1;
    entry.request_edge = -1;
    entry.acknowledge_edge = -1;
    commands.push_back(entry);
    return commands.size() - 1;
  endfunction

  function automatic void close_command(int id, bit [31:0] status, bit [63:0] result);
    event_t item;
    commands[id].status = status;
    commands[id].result = result;
    commands[id].done = 1;
    item = blank_event(EV_END);
    item.command = id;
    stream.push_back(item);
  endfunction

  task automatic load_data(bit [127:0] data);
    for (int i = 0; i < 4; i++) begin
      if (!data_cached[i] || data_cache[i] != data[32 * i +: 32]) begin
        cfg_write(REG_CMD_DATA0 + 16'(4 * i), data[32 * i +: 32]);
        data_cache[i] = data[32 * i +: 32];
        data_cached[i] = 1;
      end
    end
  endtask

  task automatic wait_command_window();
    int waited;
    waited = 0;
    while (!stamps_settled(cycle + 1, COMMAND_SPAN)) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) abort("no tick-safe window for a command");
    end
  endtask

  task automatic run_command(int op, bit [31:0] cmd, bit [127:0] data, output bit [31:0] status,
                             output bit [63:0] result, input int inject_at = 0);
    request_t request;
    request = access_request(0, 0, 0);
    request.kind = REQ_COMMAND;
    request.op = op;
    request.cmd = cmd;
    request.data = data;
    request.inject_at = inject_at;
    serve(request);
    status = reply_status;
    result = reply_result;
  endtask

  // testbench view of the tables, used to choose keys
  int installed [bit [31:0]];
  bit unknown_keys [bit [31:0]];
  bit row_used [SESSIONS];
  int last_status;

  function automatic bit [31:0] pick_key(int want_slice, bit both_free);
    for (int attempt = 0; attempt < 200000; attempt++) begin
      bit [31:0] key;
      int slice_number;
      int row0;
      int row1;
      key = random32();
      key_hash(key, slice_number, row0, row1);
      if (key == 0 || installed.exists(key) || unknown_keys.exists(key)) continue;
      if (want_slice >= 0 && slice_number != want_slice) continue;
      if (row_used[candidate(key, 0)]) continue;
      if (both_free && row_used[candidate(key, 1)]) continue;
      return key;
    end
    $display("qer_tb: ERROR no free key for slice %0d", want_slice);
    return 0;
  endfunction

  function automatic bit [31:0] pick_unknown(int want_slice);
    bit [31:0] key;
    key = pick_key(want_slice, 0);
    unknown_keys[key] = 1;
    return key;
  endfunction

  // a key that lands on the given way-1 row of a slice, with a free way-0 row
  function automatic bit [31:0] pick_key_for_row1(int index);
    for (int attempt = 0; attempt < 4000000; attempt++) begin
      bit [31:0] key;
      key = random32();
      if (key == 0 || installed.exists(key) || unknown_keys.exists(key)) continue;
      if (candidate(key, 1) != index) continue;
      if (row_used[candidate(key, 0)]) continue;
      return key;
    end
    $display("qer_tb: ERROR no key for row %03x", index);
    return 0;
  endfunction

  function automatic bit [31:0] pick_key_for_row0(int index);
    for (int attempt = 0; attempt < 4000000; attempt++) begin
      bit [31:0] key;
      key = random32();
      if (key == 0 || installed.exists(key) || unknown_keys.exists(key)) continue;
      if (candidate(key, 0) != index) continue;
      return key;
    end
    $display("qer_tb: ERROR no key for row %03x", index);
    return 0;
  endfunction

  function automatic policy_t make_policy(bit [31:0] key, int cir, int pir, int cbs, int pbs, int th = 0,
                                          int agg = 63, bit gate = 1);
    policy_t policy;
    policy.key = key;
    policy.gate = gate;
    policy.agg = agg;
    policy.cir = cir;
    policy.pir = pir;
    policy.cbs = cbs;
    policy.pbs = pbs;
    policy.th = th;
    return policy;
  endfunction

  task automatic install(policy_t policy, output int index, input int inject_at = 0);
    bit [31:0] status;
    bit [63:0] result;
    bit [127:0] word;
    word = policy_word(policy, random32() [0]);
    run_command(OP_INSTALL, OP_INSTALL, word, status, result, inject_at);
    last_status = int'(status[3:0]);
    index = int'(status[27:16]);
    if (last_status == ST_OK) begin
      installed[policy.key] = index;
      row_used[index] = 1;
    end else begin
      index = -1;
    end
  endtask

  task automatic install_ok(policy_t policy, output int index, input int inject_at = 0);
    install(policy, index, inject_at);
    if (last_status != ST_OK) fail($sformatf("install of key %08x answered %s", policy.key, status_name(last_status)));
  endtask

  task automatic remove(bit [31:0] key, output int status);
    bit [31:0] word;
    bit [63:0] result;
    policy_t policy;
    policy = make_policy(key, 0, 0, 0, 0);
    run_command(OP_REMOVE, OP_REMOVE, policy_word(policy, 0), word, result);
    status = int'(word[3:0]);
    if (status == ST_OK) installed.delete(key);
  endtask

  task automatic move(policy_t policy, int way, output int status, output int index, input int inject_at = 0);
    bit [31:0] word;
    bit [63:0] result;
    run_command(OP_MOVE, OP_MOVE | (way << 3), policy_word(policy, 1), word, result, inject_at);
    status = int'(word[3:0]);
    index = int'(word[27:16]);
    if (status == ST_OK) begin
      installed[policy.key] = index;
      row_used[index] = 1;
    end
  endtask

  task automatic read_word(int index, int select, output bit [63:0] value);
    bit [31:0] word;
    run_command(OP_READ, OP_READ | (index << 4) | (select << 16), 0, word, value);
  endtask

  task automatic agg_write(int number, int field, int value);
    bit [31:0] word;
    bit [63:0] result;
    run_command(OP_AGG_WRITE, OP_AGG_WRITE | (number << 18) | (field << 24), 128'(value), word, result);
  endtask

  task automatic agg_read(int number, int field, output bit [63:0] value);
    bit [31:0] word;
    run_command(OP_AGG_READ, OP_AGG_READ | (number << 18) | (field << 24), 0, word, value);
  endtask

  // traffic helpers
  task automatic send(bit [31:0] key, int length);
    send_q.push_back('{key, length});
  endtask

  task automatic cancel_traffic();
    withdraw = 1;
    @(negedge clk);
    #0.01;
    withdraw = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (send_q.size() > 0 || presented || inflight.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) abort("traffic did not drain");
    end
  endtask

  task automatic settle();
    int waited;
    drain();
    waited = 0;
    while (stream.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) abort($sformatf("reference stalled with %0d events left", stream.size()));
    end
  endtask

  task automatic set_time(longint value);
    request_t request;
    request = access_request(1, REG_TIME, 32'(value));
    request.kind = REQ_TIME;
    request.time_value = value;
    serve(request);
  endtask

  initial begin
    forever begin
      request_t request;
      while (requests.size() == 0) @(request_posted);
      request = requests[0];
      case (request.kind)
        REQ_ACCESS: cfg_access(request.we, request.addr, request.wdata, reply_data);

        // table command: data words, CMD write acknowledged at completion, then its outcome
        REQ_COMMAND: begin
          int id;
          bit [31:0] low;
          bit [31:0] high;
          for (int i = 0; i < 4; i++) begin
            if (!data_cached[i] || data_cache[i] != request.data[32 * i +: 32]) begin
              cfg_access(1, REG_CMD_DATA0 + 16'(4 * i), request.data[32 * i +: 32], low);
              data_cache[i] = request.data[32 * i +: 32];
              data_cached[i] = 1;
            end
          end
          wait_command_window();
          id = new_command(request.op, request.cmd, request.data);
          if (request.inject_at > 0) begin
            inject_command = id;
            inject_slot = request.inject_at;
          end
          command_open = id;
          cfg_access(1, REG_CMD, request.cmd, low);
          commands[id].request_edge = access_req_edge;
          commands[id].acknowledge_edge = access_ack_edge;
          command_open = -1;
          cfg_access(0, REG_CMD_STATUS, 0, reply_status);
          reply_result = 0;
          if (request.op == OP_READ || request.op == OP_AGG_READ) begin
            cfg_access(0, REG_RESULT_LO, 0, low);
            cfg_access(0, REG_RESULT_HI, 0, high);
            reply_result = {high, low};
          end
          close_command(id, reply_status, reply_result);
        end

        // time preset, with traffic stopped so that no stamp is in doubt
        default: begin
          int old_half;
          int new_tick;
          bit resume;
          resume = traffic_on;
          traffic_on = 0;
          while (presented) @(posedge clk);
          repeat (2) @(posedge clk);
          time_valid = 0;
          cfg_access(1, REG_TIME, 32'(request.time_value), low_unused);
          old_half = tick_now >> 17;
          new_tick = tick_of(request.time_value);
          time_base = request.time_value;
          edge_low = access_req_edge;
          edge_high = access_ack_edge;
          tick_now = new_tick;
          zone_active = 0;
          time_valid = 1;
          if ((new_tick >> 17) != old_half) begin
            event_t item;
            item = blank_event(EV_HALF);
            item.half = new_tick >> 17;
            stream.push_back(item);
          end
          traffic_on = resume;
        end
      endcase
      void'(requests.pop_front());
      requests_served++;
      -> request_served;
    end
  end

  function automatic longint at_tick(longint tick_value, longint offset);
    return tick_value * TICK + offset;
  endfunction

  // bring-up after both resets
  task automatic start_up();
    bit [31:0] id;
    bit [31:0] status;
    int waited;
    repeat (12) @(posedge clk_cfg);
    #0.31;
    rst_cfg_n = 1;
    @(posedge clk);
    #0.2;
    started = 1;
    release_core_reset();
    waited = 0;
    while (clearing || clear_done_edge < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * CLEAR_CYCLES + 200) abort("table clear did not finish after reset");
    end
    cfg_read(REG_ID, id);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 24 || id[7:0] > 36) abort($sformatf("ID reads %08x", id));
    reference = new(int'(id[7:0]));
    if (trace_on) $display("T %0d A %0d", cycle, id[7:0]);
    note($sformatf("ID %08x, %0d aggregate meters", id, id[7:0]));
    cfg_read(REG_STATUS, status);
    if (status != 1) fail($sformatf("STATUS reads %08x after the table clear", status));
  endtask

  task automatic finish_run();
    int waited;
    traffic_on = 1;
    drain();
    rpt_mode = 0;
    waited = 0;
    while (stream.size() > 0 || reference.crossings.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) break;
    end
    foreach (reference.crossings[i])
      fail($sformatf("crossing of index %03x (reason %0d, %0d bytes) never reported", reference.crossings[i].index,
                     reference.crossings[i].reason, reference.crossings[i].byte_count));
    if (stream.size() > 0) fail($sformatf("%0d events never checked", stream.size()));
    if (trace_on) $display("T %0d Z", cycle);
    if (latency_max >= 0) begin
      if (latency_min != latency_max) fail($sformatf("latency varied from %0d to %0d", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      fail("no verdict seen");
    end
    note($sformatf("%s: %0d descriptors, %0d commands, reports %0d/%0d/%0d by reason, %0d cycles", test_name,
                   desc_count, commands.size(), reports_by_reason[1], reports_by_reason[2], reports_by_reason[3],
                   cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("qer_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sessions for traffic
  bit [31:0] session_keys [$];
  bit [31:0] stray_keys [$];

  task automatic random_traffic(int count, int stray_percent, int min_length, int max_length);
    for (int i = 0; i < count; i++) begin
      bit [31:0] key;
      if (session_keys.size() == 0 || random_range(0, 99) < stray_percent)
        key = stray_keys[random_range(0, stray_keys.size() - 1)];
      else
        key = session_keys[random_range(0, session_keys.size() - 1)];
      send(key, random_range(min_length, max_length));
    end
  endtask

  // keep a little traffic going while commands run
  bit background_on = 0;
  int background_stray = 20;

  always @(posedge clk) begin
    if (background_on && send_q.size() < 2 && random32() [7]) random_traffic(1, background_stray, 40, 1500);
  end

  //----------------------------------------------------------------------------
  // run: sustained workload
  task automatic test_workload();
    int index;
    real rate;
    real start_ns;
    set_time(at_tick(100, 'h200));
    for (int i = 0; i < 8; i++) stray_keys.push_back(pick_unknown(i));
    for (int a = 0; a < 8; a++) begin
      agg_write(a, 0, 20000 + 5000 * a);
      agg_write(a, 1, 150000);
      agg_write(a, 2, 100000 + 10000 * a);
    end
    note("workload: installing 24 sessions under traffic");
    traffic_on = 1;
    background_on = 1;
    for (int i = 0; i < 24; i++) begin
      policy_t policy;
      bit [31:0] key;
      key = pick_key(i % 8, 0);
      case (i % 4)
        0: policy = make_policy(key, (1 << 22) - 1 - i, (1 << 22) - 1, 8191, 8191);
        1: policy = make_policy(key, 16 * 2000, 16 * 6000, 1024, 2048);
        2: policy = make_policy(key, 16 * 100, 16 * 300, 256, 1024);
        default: policy = make_policy(key, 16 * 4000, 16 * 8000, 2048, 4096);
      endcase
      if (i % 3 == 0) policy.agg = i % 8;
      if (i % 5 == 0) policy.th = 1;
      if (i % 16 == 7) policy.gate = 0;
      install_ok(policy, index);
      session_keys.push_back(key);
    end
    background_on = 0;
    drain();

    note("workload: 4500 descriptors with desc_valid held high");
    set_time(at_tick(101, TICK - 4200));
    random_traffic(4500, 10, 0, 1500);
    traffic_on = 1;
    wait_cycles(400);
    start_ns = $realtime;
    measure_cycles = 0;
    measure_accepts = 0;
    measure_broken = 0;
    measure_on = 1;
    wait_cycles(3500);
    measure_on = 0;
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (measure_broken) fail("desc_valid fell inside the measurement window");
    rate = real'(measure_accepts) / real'(measure_cycles);
    $display("FIGURE accepted_per_cycle %0.4f", rate);
    if (measure_accepts != measure_cycles)
      fail($sformatf("%0d descriptors accepted in %0d cycles", measure_accepts, measure_cycles));

    note("workload: traffic across a tick boundary");
    random_traffic(1000, 10, 0, 1500);
    drain();
    for (int i = 0; i < 2; i++) begin
      bit [63:0] value;
      read_word(installed[session_keys[i]], 3, value);
      read_word(installed[session_keys[i]], 2, value);
      agg_read(i, 1, value);
      agg_read(i, 2, value);
    end
  endtask

  //----------------------------------------------------------------------------
  // run: one session in every k-th slot
  task automatic test_forward();
    bit [31:0] subject [9];
    int subject_index [9];
    bit [31:0] fillers [$];
    int index;
    bit [63:0] value;
    set_time(at_tick(200, 'h100));
    stray_keys.push_back(pick_unknown(0));
    stray_keys.push_back(pick_unknown(0));
    stray_keys.push_back(pick_unknown(5));
    fillers = stray_keys;
    for (int k = 1; k <= 8; k++) begin
      subject[k] = pick_key(0, 0);
      install_ok(make_policy(subject[k], 16 * 100, 16 * 200, 1280, 2560, 1), subject_index[k]);
    end
    for (int i = 0; i < 4; i++) begin
      bit [31:0] key;
      key = pick_key(i < 2 ? 0 : i + 2, 0);
      install_ok(make_policy(key, 1 << 20, 1 << 20, 8191, 8191), index);
      fillers.push_back(key);
    end

    for (int k = 1; k <= 8; k++) begin
      note($sformatf("forward: session in every slot %0d", k));
      for (int n = 0; n < 120; n++) begin
        send(subject[k], random_range(64, 1500));
        for (int j = 1; j < k; j++) send(fillers[random_range(0, fillers.size() - 1)], random_range(40, 1500));
      end
      traffic_on = 1;
      if (k % 3 == 1) begin
        wait_cycles(100 * k);
        read_word(subject_index[k], 2, value);
      end
      drain();
      read_word(subject_index[k], 2, value);
      read_word(subject_index[k], 3, value);
    end

    note("forward: sessions of one slice in turn, seven and eight apart, on every memory");
    begin
      bit [31:0] turn [8];
      int turn_index [8];
      int status;
      for (int j = 0; j < 8; j++) begin
        int way;
        bit upper;
        way = (j >> 1) & 1;
        upper = j & 1;
        turn[j] = 0;
        for (int attempt = 0; attempt < 20000 && turn[j] == 0; attempt++) begin
          bit [31:0] key;
          key = pick_key(0, 1);
          if (((candidate(key, way) >> 7) & 1) == upper) turn[j] = key;
        end
        install_ok(make_policy(turn[j], 16 * 100, 16 * 300, 64, 256), turn_index[j]);
        if (way == 1) begin
          move(make_policy(turn[j], 0, 0, 0, 0), 1, status, turn_index[j]);
          if (status != ST_OK) fail($sformatf("move to way 1 answered %s", status_name(status)));
        end
      end
      for (int period = 8; period >= 7; period--) begin
        for (int n = 0; n < 60; n++)
          for (int j = 0; j < period; j++) send(turn[j], random_range(64, 1500));
        traffic_on = 1;
        drain();
      end
      for (int j = 0; j < 8; j += 3) read_word(turn_index[j], 3, value);
    end

    // tick boundary inside the forwarding window
    for (int k = 1; k <= 6; k += (k < 3 ? 1 : 3)) begin
      bit [31:0] probe;
      int probe_index;
      int zone;
      int boundary;
      int first_after;
      note($sformatf("forward: tick boundary crossed by a session in every slot %0d", k));
      probe = pick_key(0, 0);
      install_ok(make_policy(probe, 1024, 1024, 1, 1), probe_index);
      drain();
      set_time(at_tick(210 + k, TICK - 400));
      zone = zone_count;
      zone_traffic = 1;
      for (int n = 0; n < 600 / k; n++) begin
        send(probe, 64);
        for (int j = 1; j < k; j++) send(stray_keys[random_range(0, stray_keys.size() - 1)], random_range(40, 1500));
      end
      traffic_on = 1;
      drain();
      zone_traffic = 0;
      if (zone_count != zone + 1) begin
        fail("probe traffic did not cross one tick boundary");
        continue;
      end
      boundary = -1;
      first_after = -1;
      foreach (stream[i]) begin
        if (stream[i].kind == EV_DESC && stream[i].key == probe && stream[i].serial >= zone_first[zone]) begin
          if (boundary < 0 && observed.exists(stream[i].serial) && observed[stream[i].serial][31:30] != DROP)
            boundary = stream[i].serial;
          if (first_after < 0 && stream[i].serial >= zone_end[zone]) first_after = stream[i].serial;
        end
      end
      if (boundary < 0 || (first_after >= 0 && boundary > first_after)) begin
        fail($sformatf("no refill seen on the session when the tick changed (window %0d..%0d)", zone_first[zone],
                       zone_end[zone]));
        boundary = zone_end[zone];
      end
      resolve_zone(zone, boundary);
      settle();
      read_word(probe_index, 2, value);
    end
  endtask

  //----------------------------------------------------------------------------
  // run: every packet on one aggregate
  task automatic test_aggregate();
    int meter;
    int index;
    bit [63:0] value;
    bit [31:0] none_key;
    bit [31:0] beyond_key;
    meter = 5;
    set_time(at_tick(300, 'h100));
    stray_keys.push_back(pick_unknown(1));
    agg_write(meter, 0, 30000);
    agg_write(meter, 1, 200000);
    agg_write(meter, 2, 150000);
    for (int i = 0; i < 16; i++) begin
      bit [31:0] key;
      key = pick_key(i % 8, 0);
      if (i % 4 == 3)
        install_ok(make_policy(key, 1 << 10, 1 << 21, 8, 8191, 0, meter), index);
      else
        install_ok(make_policy(key, 1 << 21, 1 << 21, 8191, 8191, 0, meter), index);
      session_keys.push_back(key);
    end
    none_key = pick_key(2, 0);
    install_ok(make_policy(none_key, 1 << 21, 1 << 21, 8191, 8191, 0, 63), index);
    beyond_key = pick_key(3, 0);
    install_ok(make_policy(beyond_key, 1 << 21, 1 << 21, 8191, 8191, 0, reference.num_agg), index);

    note("aggregate: every packet on one meter");
    random_traffic(1200, 0, 64, 1500);
    for (int i = 0; i < 50; i++) begin
      send(none_key, 1500);
      send(beyond_key, 1500);
    end
    random_traffic(1200, 0, 64, 1500);
    traffic_on = 1;
    wait_cycles(600);
    agg_write(meter, 2, 50000);
    agg_read(meter, 1, value);
    agg_read(meter, 2, value);
    agg_read(meter, 3, value);
    drain();
    for (int field = 0; field < 4; field++) agg_read(meter, field, value);

    note("aggregate: burst applies at the next tick");
    agg_write(meter, 1, 20000);
    agg_write(meter, 2, 90000);
    agg_read(meter, 1, value);
    if (value != 90000) fail($sformatf("meter tokens %0d after the write, expected 90000", value));
    set_time(at_tick(301, TICK - 300));
    wait_cycles(800);
    agg_read(meter, 1, value);
    if (value != 20000) fail($sformatf("meter tokens %0d after the tick, expected 20000", value));
    random_traffic(400, 0, 64, 1500);
    drain();
    agg_write(meter, 3, 0);
    agg_read(meter, 2, value);
    agg_read(meter, 3, value);

    note("aggregate: tick boundary under every-cycle traffic");
    agg_write(meter, 0, 1000);
    agg_write(meter, 1, 1000);
    agg_write(meter, 2, 0);
    begin
      int zone;
      int boundary;
      set_time(at_tick(305, TICK - 400));
      zone = zone_count;
      zone_traffic = 1;
      for (int n = 0; n < 700; n++) send(session_keys[random_range(0, 11)] , 1000);
      traffic_on = 1;
      drain();
      zone_traffic = 0;
      boundary = -1;
      if (zone_count != zone + 1) begin
        fail("aggregate traffic did not cross one tick boundary");
      end else begin
        foreach (stream[i])
          if (boundary < 0 && stream[i].kind == EV_DESC && stream[i].serial >= zone_first[zone]
              && observed.exists(stream[i].serial) && observed[stream[i].serial][28] == 0
              && observed[stream[i].serial][31:30] != DROP)
            boundary = stream[i].serial;
        if (boundary < 0 || boundary > zone_end[zone] + 1) begin
          fail("no meter refill seen when the tick changed");
          boundary = zone_end[zone];
        end
        resolve_zone(zone, boundary);
      end
      settle();
    end
    for (int field = 0; field < 4; field++) agg_read(meter, field, value);
    agg_write(meter, 3, 0);
    for (int field = 0; field < 4; field++) agg_read(meter, field, value);
  endtask

  //----------------------------------------------------------------------------
  // run: table commands under traffic
  task automatic test_commands();
    int index;
    int status;
    bit [63:0] value;
    bit [31:0] rdata;
    policy_t policy;
    bit [31:0] updated_key;
    int updated_index;
    bit [31:0] moved_key;
    int moved_index;
    policy_t moved_policy;

    set_time(at_tick(400, 'h100));
    note("commands: registers");
    cfg_expect(REG_STATUS, 1, "STATUS");
    cfg_expect(REG_CMD, 0, "CMD");
    cfg_write(16'h0040, 32'hFFFF_FFFF);
    cfg_expect(16'h0040, 0, "unused address");
    cfg_expect(16'hFFFC, 0, "unused address");
    cfg_write(REG_ID, 32'h0);
    cfg_expect(REG_ID, ID_BASE + reference.num_agg, "ID after a write");
    for (int i = 0; i < 4; i++) begin
      cfg_write(REG_CMD_DATA0 + 16'(4 * i), 32'hA5A5_0000 + i);
      data_cache[i] = 32'hA5A5_0000 + i;
      data_cached[i] = 1;
    end
    for (int i = 0; i < 4; i++) cfg_expect(REG_CMD_DATA0 + 16'(4 * i), 32'hA5A5_0000 + i, "CMD_DATA");
    cfg_expect(REG_CMD_DATA0 + 16'h3, 32'hA5A5_0000, "CMD_DATA0 by a byte address");
    cfg_read(REG_TIME, rdata);
    if (longint'(rdata) < time_low(cycle) - 400 || longint'(rdata) > time_high(cycle))
      fail($sformatf("TIME reads %08x, expected about %08x", rdata, time_low(cycle)));

    note("commands: illegal opcodes");
    begin
      bit [31:0] word;
      run_command(0, 32'h0, 0, word, value);
      run_command(7, 32'h7, 0, word, value);
    end

    note("commands: installs under traffic");
    for (int i = 0; i < 8; i++) stray_keys.push_back(pick_unknown(i));
    traffic_on = 1;
    background_on = 1;
    for (int i = 0; i < 10; i++) begin
      bit [31:0] key;
      key = pick_key(i % 8, 1);
      install_ok(make_policy(key, 16 * 3000, 16 * 6000, 1024, 2048, (i % 4 == 0) ? 1 : 0), index);
      session_keys.push_back(key);
    end

    note("commands: reads of every word");
    for (int i = 0; i < 2; i++)
      for (int select = 0; select < 4; select++) read_word(installed[session_keys[i]], select, value);

    note("commands: re-install changing rates and threshold");
    updated_key = session_keys[3];
    updated_index = installed[updated_key];
    background_on = 0;
    drain();
    for (int i = 0; i < 300; i++) send(updated_key, random_range(500, 1500));
    traffic_on = 1;
    wait_cycles(100);
    policy = make_policy(updated_key, 16 * 1000, 16 * 2000, 16, 48, 2);
    install_ok(policy, index);
    if (index != updated_index) fail("re-install moved the session");
    install_ok(policy, index);
    drain();
    read_word(updated_index, 2, value);
    read_word(updated_index, 3, value);
    read_word(updated_index, 1, value);

    note("commands: re-install clipping full buckets");
    begin
      bit [31:0] key;
      key = pick_key(0, 1);
      policy = make_policy(key, 1 << 20, 1 << 20, 8191, 8191);
      install_ok(policy, index);
      for (int i = 0; i < 4; i++) send(key, 1000);
      traffic_on = 1;
      wait_cycles(40);
      for (int i = 0; i < 30; i++) send(key, 500);
      policy = make_policy(key, 16 * 100, 16 * 300, 16, 48);
      install_ok(policy, index);
      drain();
      read_word(index, 2, value);
      read_word(index, 3, value);
    end

    note("commands: threshold lowered below the count");
    policy = make_policy(pick_key(0, 1), 1 << 20, 1 << 20, 8191, 8191, 0);
    install_ok(policy, index);
    for (int i = 0; i < 60; i++) send(policy.key, 1500);
    drain();
    policy.th = 1;
    begin
      int prior;
      prior = reports_by_reason[3];
      install_ok(policy, index);
      wait_cycles(200);
      settle();
      if (reports_by_reason[3] != prior + 1) fail("lowering the threshold gave no reason-3 report at once");
      install_ok(policy, index);
      wait_cycles(200);
      settle();
      if (reports_by_reason[3] != prior + 1) fail("repeating the install reported again");
    end

    note("commands: remove and read back");
    background_on = 1;
    remove(session_keys[6], status);
    if (status != ST_OK) fail($sformatf("remove answered %s", status_name(status)));
    remove(session_keys[6], status);
    if (status != ST_ABSENT) fail($sformatf("second remove answered %s", status_name(status)));
    read_word(candidate(session_keys[6], 0), 1, value);
    read_word(candidate(session_keys[6], 0), 3, value);
    for (int i = 0; i < 20; i++) send(session_keys[6], 100);

    note("commands: move under traffic");
    background_on = 0;
    drain();
    moved_key = session_keys[7];
    moved_policy = make_policy(moved_key, 16 * 3000, 16 * 6000, 128, 512, 0);
    for (int i = 0; i < 400; i++) begin
      send(moved_key, random_range(64, 600));
      if (i % 3 == 0) send(session_keys[random_range(0, 9)], 200);
    end
    traffic_on = 1;
    wait_cycles(60);
    move(moved_policy, 1, status, moved_index);
    if (status != ST_OK || moved_index != candidate(moved_key, 1))
      fail($sformatf("move answered %s index %03x", status_name(status), moved_index));
    move(moved_policy, 1, status, index);
    if (status != ST_OK) fail($sformatf("repeated move answered %s", status_name(status)));
    wait_cycles(50);
    move(moved_policy, 0, status, index);
    if (status != ST_OK) fail($sformatf("move back answered %s", status_name(status)));
    drain();
    read_word(installed[moved_key], 2, value);
    read_word(installed[moved_key], 3, value);

    note("commands: destination taken and both rows taken");
    begin
      bit [31:0] owner;
      bit [31:0] blocked;
      bit [31:0] third;
      int owner_index;
      owner = pick_key(0, 1);
      install_ok(make_policy(owner, 1600, 1600, 10, 10), owner_index);
      blocked = pick_key_for_row1(candidate(owner, 1));
      install_ok(make_policy(blocked, 1600, 1600, 10, 10), index);
      move(make_policy(blocked, 0, 0, 0, 0), 1, status, index);
      if (status != ST_OK) fail($sformatf("move into a free row answered %s", status_name(status)));
      move(make_policy(owner, 0, 0, 0, 0), 1, status, index);
      if (status != ST_TAKEN) fail($sformatf("move onto a taken row answered %s", status_name(status)));
      third = pick_key_for_row0(owner_index);
      if (candidate(third, 1) != candidate(owner, 1)) begin
        bit [31:0] filler;
        filler = pick_key_for_row1(candidate(third, 1));
        install_ok(make_policy(filler, 1600, 1600, 10, 10), index);
        move(make_policy(filler, 0, 0, 0, 0), 1, status, index);
      end
      install(make_policy(third, 1600, 1600, 10, 10), index);
      if (last_status != ST_FULL) fail($sformatf("install with both rows taken answered %s", status_name(last_status)));
      for (int i = 0; i < 10; i++) send(third, 100);
      move(make_policy(pick_unknown(4), 0, 0, 0, 0), 1, status, index);
      if (status != ST_ABSENT) fail($sformatf("move of an absent key answered %s", status_name(status)));
    end

    note("commands: policy rejects");
    begin
      bit [31:0] key;
      key = pick_key(1, 1);
      install(make_policy(key, 10, 10, 1281, 1280), index);
      if (last_status != ST_POLICY) fail($sformatf("CBS beyond half the wrap answered %s", status_name(last_status)));
      install(make_policy(key, 10, 10, 1280, 1281), index);
      if (last_status != ST_POLICY) fail($sformatf("PBS beyond half the wrap answered %s", status_name(last_status)));
      install(make_policy(key, 11, 10, 1, 1), index);
      if (last_status != ST_POLICY) fail($sformatf("CIR above PIR answered %s", status_name(last_status)));
      for (int i = 0; i < 10; i++) send(key, 100);
      traffic_on = 1;
      install_ok(make_policy(key, 10, 10, 1280, 1280), index);
      for (int i = 0; i < 10; i++) send(key, 100);
      drain();
    end

    note("commands: packet right behind a re-install and a move after an idle spell");
    begin
      bit [31:0] key;
      int slot_index;
      key = pick_key(0, 1);
      policy = make_policy(key, 16 * 5, 16 * 10, 100, 100);
      install_ok(policy, slot_index);
      send(key, 6400);
      traffic_on = 1;
      drain();
      set_time(at_tick(700, 'h100));
      traffic_on = 0;
      inject_q.push_back('{key, 5000});
      policy = make_policy(key, 16 * 20, 16 * 40, 100, 100);
      install_ok(policy, index, 2);
      drain();
      read_word(slot_index, 2, value);
      set_time(at_tick(900, 'h100));
      traffic_on = 0;
      inject_q.push_back('{key, 6000});
      move(policy, 1, status, index, 4);
      drain();
      read_word(index, 2, value);
      read_word(index, 3, value);
    end

    note("commands: aggregate fields");
    agg_write(reference.num_agg, 2, 5);
    agg_read(reference.num_agg, 1, value);
    agg_write(2, 0, 32'hFFFFF);
    agg_write(2, 1, 32'hFFFFFF);
    agg_write(2, 2, 32'h123456);
    for (int field = 0; field < 4; field++) agg_read(2, field, value);
    background_on = 1;
    wait_cycles(500);
    background_on = 0;
  endtask

  //----------------------------------------------------------------------------
  // run: report backpressure
  task automatic test_reports();
    bit [31:0] crossers [$];
    bit [31:0] last_key;
    int last_index;
    int index;
    int status;
    policy_t policy;
    set_time(at_tick(500, 'h100));
    note("reports: 24 crossings in one slice with rpt_ready low");
    for (int i = 0; i < 23; i++) begin
      bit [31:0] key;
      key = pick_key(0, 0);
      install_ok(make_policy(key, 1 << 20, 1 << 20, 8191, 8191, 1), index);
      crossers.push_back(key);
    end
    last_key = pick_key(0, 1);
    begin
      bit [31:0] blocker;
      blocker = pick_key_for_row1(candidate(last_key, 1));
      install_ok(make_policy(blocker, 1600, 1600, 10, 10), index);
      move(make_policy(blocker, 0, 0, 0, 0), 1, status, index);
      if (status != ST_OK) fail($sformatf("move into a free row answered %s", status_name(status)));
    end
    policy = make_policy(last_key, 1 << 20, 1 << 20, 8191, 8191, 1);
    install_ok(policy, last_index);
    crossers.push_back(last_key);
    for (int i = 0; i < 6; i++) begin
      bit [31:0] key;
      key = pick_key(6, 0);
      install_ok(make_policy(key, 1 << 20, 1 << 20, 8191, 8191, 1), index);
      crossers.push_back(key);
    end

    rpt_mode = 1;
    for (int round = 0; round < 2; round++)
      foreach (crossers[i]) send(crossers[i], 65535);
    traffic_on = 1;
    drain();
    wait_cycles(300);
    if (!rpt_valid) fail("no report offered while rpt_ready is low");
    if (reports_by_reason[1] + reports_by_reason[2] != 0) fail("report accepted while rpt_ready is low");

    note("reports: removing and re-installing a row whose report is owed");
    remove(last_key, status);
    if (status != ST_OK) fail($sformatf("remove answered %s", status_name(status)));
    install(policy, index);
    if (last_status != ST_BUSY) fail($sformatf("re-install over an owed row answered %s", status_name(last_status)));

    note("reports: releasing rpt_ready, deferred reports lowest index first");
    for (int i = 0; i < 8; i++) deferred_last[i] = -1;
    deferred_order = 1;
    rpt_mode = 2;
    begin
      int waited;
      waited = 0;
      while (reference.crossings.size() > 0 || stream.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail("owed reports never came out");
          break;
        end
      end
    end
    deferred_order = 0;
    if (reports_by_reason[2] == 0) fail("no deferred report after 24 crossings in one slice");

    note("reports: crossings while owed reports drain");
    rpt_mode = 1;
    for (int i = 0; i < 23; i++) install_ok(make_policy(crossers[i], 1 << 20, 1 << 20, 8191, 8191, 2), index);
    for (int i = 0; i < 16; i++) send(crossers[i], 65535);
    drain();
    rpt_mode = 2;
    for (int i = 16; i < 23; i++) send(crossers[i], 65535);
    drain();
    install_ok(policy, index);

    note("reports: crossings in every slice with rpt_ready low");
    crossers.delete();
    rpt_mode = 1;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] key;
      key = pick_key(i % 8, 0);
      install_ok(make_policy(key, 1 << 20, 1 << 20, 8191, 8191, 1 + (i % 3)), index);
      crossers.push_back(key);
    end
    for (int round = 0; round < 4; round++)
      foreach (crossers[i]) send(crossers[i], 65535 - random_range(0, 20));
    traffic_on = 1;
    drain();
    wait_cycles(100);
    for (int i = 0; i < 8; i++) deferred_last[i] = -1;
    deferred_order = 1;
    rpt_mode = 2;
    begin
      int waited;
      waited = 0;
      while (reference.crossings.size() > 0 || stream.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail("owed reports never came out");
          break;
        end
      end
    end
    deferred_order = 0;

    note("reports: threshold lowered while rpt_ready is low");
    rpt_mode = 1;
    for (int i = 0; i < 4; i++) begin
      policy = make_policy(crossers[i * 3], 1 << 20, 1 << 20, 8191, 8191, 1);
      install_ok(policy, index);
    end
    wait_cycles(200);
    rpt_mode = 2;
  endtask

  //----------------------------------------------------------------------------
  // run: long idle across the half and full wrap
  task automatic test_idle();
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] e;
    bit [31:0] f;
    int a_index;
    int b_index;
    int c_index;
    int e_index;
    int f_index;
    int index;
    int status;
    bit [63:0] value;
    policy_t e_policy;
    policy_t f_policy;

    set_time(at_tick('h1FFF0, 'h400));
    a = pick_key(0, 1);
    b = pick_key(0, 1);
    c = pick_key(0, 1);
    e = pick_key(4, 1);
    f = pick_key(5, 1);
    install_ok(make_policy(a, 1, 1, 128, 128), a_index);
    install_ok(make_policy(b, 1, 1, 128, 128), b_index);
    install_ok(make_policy(c, 1, 1, 128, 128), c_index);
    e_policy = make_policy(e, 16, 32, 128, 256);
    install_ok(e_policy, e_index);
    f_policy = make_policy(f, 16, 32, 128, 256);
    install_ok(f_policy, f_index);
    traffic_on = 1;
    send(a, 8192);
    send(b, 8192);
    send(c, 8192);
    send(e, 8192);
    send(e, 8192);
    send(f, 8192);
    send(f, 8192);
    drain();

    note("idle: natural half crossing");
    set_time(at_tick('h1FFFF, TICK - 500));
    wait_cycles(900);
    send(a, 1);
    send(a, 1);
    drain();
    read_word(a_index, 2, value);

    note("idle: preset into the same half");
    set_time(at_tick('h20010, 'h400));
    send(b, 2);
    send(b, 1);
    drain();
    read_word(b_index, 2, value);

    note("idle: longest refill inside one half");
    set_time(at_tick('h3FFF0, 'h400));
    send(a, 1);
    drain();
    read_word(a_index, 2, value);
    send(a, 8190);
    send(a, 1);
    drain();

    note("idle: natural full wrap");
    set_time(at_tick('h3FFFF, TICK - 500));
    wait_cycles(900);
    send(a, 1);
    drain();
    read_word(a_index, 2, value);

    note("idle: both idle flags clear");
    read_word(c_index, 2, value);
    set_time(at_tick('h20005, 'h400));
    send(c, 8192);
    send(c, 1);
    drain();
    read_word(c_index, 2, value);

    note("idle: re-install and move after a full idle, with a packet right behind");
    traffic_on = 0;
    inject_q.push_back('{e, 16384});
    e_policy.cbs = 100;
    install_ok(e_policy, index, 2);
    drain();
    traffic_on = 0;
    inject_q.push_back('{f, 16384});
    move(f_policy, 1, status, f_index, 4);
    if (status != ST_OK) fail($sformatf("move answered %s", status_name(status)));
    drain();
    read_word(e_index, 2, value);
    read_word(f_index, 2, value);

    spread_sessions();
  endtask

  // Sessions in every state macro of every slice, refilled one tick at a time
  // across a half boundary. Their byte counts pass 2^21 and their crossings
  // come with rpt_ready low, just behind four early crossings per slice, so
  // every report queue fills and the last crossing of each slice is owed.
  task automatic place_session(int index, policy_t policy);
    int placed;
    int status;
    if (index[8]) begin
      policy.key = pick_key_for_row1(index);
      install_ok(policy, placed);
      move(policy, 1, status, placed);
      if (status != ST_OK || placed != index)
        fail($sformatf("move to %03x answered %s at %03x", index, status_name(status), placed));
    end else begin
      policy.key = pick_key_for_row0(index);
      install_ok(policy, placed);
      if (placed != index) fail($sformatf("install meant for %03x went to %03x", index, placed));
    end
    session_keys.push_back(policy.key);
  endtask

  function automatic int free_row(int slice_number, int way, int row);
    int index;
    index = (slice_number << 9) | (way << 8) | row;
    while (row_used[index]) index = (index & ~'h7F) | ((index + 1) & 'h7F);
    return index;
  endfunction

  bit [31:0] early_keys [$];

  task automatic spread_sessions();
    int rows [5];
    int ways [5];
    int deferred;
    int waited;
    policy_t policy;
    note("idle: five sessions in every slice, partial refills across a half boundary, reports held");
    session_keys.delete();
    policy = make_policy(0, (1 << 22) - 1, (1 << 22) - 1, 8191, 8191, 33);

    // Place one per macro, rows stepping by 23 from slice to slice, and the
    // owed one at the top of report group 15 - slice, where the search for
    // the lowest owed flag ends
    for (int slice_number = 0; slice_number < SLICES; slice_number++) begin
      ways = '{1, 1, 0, 0, 1};
      rows = '{(23 * slice_number) % 128, 128 + (23 * slice_number) % 128, (23 * slice_number + 64) % 128,
               128 + (23 * slice_number) % 128, (7 - slice_number) * 32 + 31 - slice_number % 2};
      for (int i = 0; i < 5; i++) place_session(free_row(slice_number, ways[i], rows[i]), policy);
    end
    for (int i = 0; i < 4 * SLICES; i++) begin
      int index;
      bit [31:0] key;
      key = pick_key(i % SLICES, 0);
      install_ok(make_policy(key, 1 << 20, 1 << 20, 8191, 8191, 1), index);
      early_keys.push_back(key);
    end

    // Drain the buckets, then refill one tick at a time
    rpt_mode = 1;
    set_time(at_tick('h1FFFC, 'h400));
    for (int round = 0; round <= 8; round++) begin
      if (round > 0) set_time(at_tick('h1FFFC + round, 'h400));
      if (round == 7) begin
        for (int n = 0; n < 2; n++)
          foreach (early_keys[i]) send(early_keys[i], 65535);
      end
      for (int n = 0; n < (round == 0 ? 8 : 5); n++)
        foreach (session_keys[i]) send(session_keys[i], 65535);
      traffic_on = 1;
      drain();
    end
    for (int i = 0; i < SLICES * 5; i += 7) begin
      bit [63:0] value;
      read_word(installed[session_keys[i]], 3, value);
    end

    // Release the reports and expect an owed one from every slice
    deferred = reports_by_reason[2];
    rpt_mode = 0;
    waited = 0;
    while (reference.crossings.size() > 0 || stream.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) break;
    end
    if (reports_by_reason[2] - deferred < SLICES)
      fail($sformatf("%0d deferred reports with every report queue full", reports_by_reason[2] - deferred));
  endtask

  //----------------------------------------------------------------------------
  // run: core reset alone
  int side_ack_edge;
  bit [31:0] side_data;
  bit side_done;

  task automatic reset_core_once(bit request_during);
    side_done = 0;
    side_ack_edge = -1;
    @(posedge clk);
    #(period_ns * 0.37);
    assert_core_reset();
    fork
      begin
        if (request_during) begin
          repeat (3) @(posedge clk_cfg);
          cfg_read(REG_STATUS, side_data);
        end else begin
          @(core_reset_released);
          cfg_read(REG_TIME, side_data);
        end
        side_ack_edge = access_ack_edge;
        side_done = 1;
      end
    join_none
    wait_cycles(40);
    #(period_ns * 0.61);
    release_core_reset();
    while (!side_done) @(posedge clk);
  endtask

  task automatic test_reset_core();
    int index;
    int ack_edge;
    bit [31:0] rdata;
    bit [31:0] old_keys [$];
    bit [63:0] value;
    set_time(at_tick(600, 'h100));
    for (int i = 0; i < 4; i++) stray_keys.push_back(pick_unknown(i));
    for (int i = 0; i < 12; i++) begin
      bit [31:0] key;
      key = pick_key(i % 8, 1);
      install_ok(make_policy(key, 1 << 20, 1 << 20, 8191, 8191, 1, i % 4), index);
      session_keys.push_back(key);
    end
    for (int a = 0; a < 4; a++) begin
      agg_write(a, 0, 1000);
      agg_write(a, 1, 1000000);
      agg_write(a, 2, 1000000);
    end

    note("reset_core: rst_n in mid-traffic with a register request during reset");
    rpt_mode = 1;
    random_traffic(3000, 5, 30000, 65535);
    traffic_on = 1;
    wait_cycles(700);
    reset_core_once(1);
    ack_edge = side_ack_edge;
    rdata = side_data;
    if (ack_edge <= clear_done_edge || clear_done_edge < 0)
      fail("register request made during reset was acknowledged before the table clear ended");
    if (rdata != 1) fail($sformatf("STATUS read across the reset returned %08x", rdata));
    if (first_accept_after_clear != clear_done_edge)
      fail("descriptor held through reset was not accepted in the first cycle after the clear");
    rpt_mode = 0;
    cancel_traffic();
    drain();
    for (int a = 0; a < 4; a++) agg_read(a, 1, value);
    agg_read(0, 0, value);

    note("reset_core: tables are empty after the reset");
    old_keys = session_keys;
    session_keys.delete();
    installed.delete();
    for (int i = 0; i < SESSIONS; i++) row_used[i] = 0;
    foreach (old_keys[i]) send(old_keys[i], 100);
    drain();
    set_time(at_tick(610, 'h100));
    for (int i = 0; i < 4; i++) begin
      install_ok(make_policy(old_keys[i], 1 << 20, 1 << 20, 8191, 8191, 1), index);
      session_keys.push_back(old_keys[i]);
    end
    read_word(installed[old_keys[0]], 3, value);
    random_traffic(800, 5, 64, 1500);
    drain();

    note("reset_core: register access and command in the first cycle after reset");
    random_traffic(2000, 5, 64, 1500);
    wait_cycles(200);
    reset_core_once(0);
    ack_edge = side_ack_edge;
    rdata = side_data;
    if (ack_edge <= clear_done_edge) fail("register access after reset was acknowledged before the table clear ended");
    if (rdata > 32'd4000) fail($sformatf("TIME reads %0d just after the reset", rdata));
    cancel_traffic();
    drain();
    session_keys.delete();
    installed.delete();
    for (int i = 0; i < SESSIONS; i++) row_used[i] = 0;
    set_time(at_tick(620, 'h100));
    install_ok(make_policy(old_keys[9], 1 << 20, 1 << 20, 8191, 8191, 1), index);
    session_keys.push_back(old_keys[9]);
    random_traffic(300, 5, 64, 1500);
    drain();

    note("reset_core: command issued as the clear ends");
    @(posedge clk);
    #(period_ns * 0.4);
    assert_core_reset();
    wait_cycles(20);
    #(period_ns * 0.4);
    release_core_reset();
    cancel_traffic();
    session_keys.delete();
    installed.delete();
    for (int i = 0; i < SESSIONS; i++) row_used[i] = 0;
    while (clear_done_edge < 0) @(posedge clk);
    install_ok(make_policy(old_keys[10], 1 << 20, 1 << 20, 8191, 8191, 1), index);
    session_keys.push_back(old_keys[10]);
    random_traffic(300, 5, 64, 1500);
    traffic_on = 1;
    drain();
  endtask

  //----------------------------------------------------------------------------
  // run: register-port reset alone
  task automatic port_reset(int hold_cycles);
    #(0.7 + 3.0 * real'(random_range(0, 100)) / 100.0);
    rst_cfg_n = 0;
    cfg_req = 0;
    forget_data_cache();
    repeat (hold_cycles) @(posedge clk_cfg);
    #(0.4 + 3.0 * real'(random_range(0, 100)) / 100.0);
    rst_cfg_n = 1;
  endtask

  task automatic test_reset_cfg();
    int index;
    int status;
    bit [31:0] rdata;
    bit [63:0] value;
    bit [31:0] time_before;
    set_time(at_tick(800, 'h100));
    for (int i = 0; i < 4; i++) stray_keys.push_back(pick_unknown(i));
    for (int i = 0; i < 8; i++) begin
      bit [31:0] key;
      key = pick_key(i % 8, 1);
      install_ok(make_policy(key, 16 * 3000, 16 * 6000, 1024, 2048, 1), index);
      session_keys.push_back(key);
    end
    traffic_on = 1;
    background_on = 1;
    background_stray = 10;
    for (int i = 0; i < 4; i++) cfg_write(REG_CMD_DATA0 + 16'(4 * i), 32'h1111_0000 * (i + 1));
    cfg_read(REG_TIME, time_before);

    note("reset_cfg: reset while a write waits for its acknowledge");
    cfg_raise(1, REG_CMD_DATA0 + 16'h4, 32'hBEEF_0001);
    repeat (random_range(0, 2)) @(posedge clk_cfg);
    if (cfg_ack) note("reset_cfg: acknowledge came early; reset lands after it");
    port_reset(4);
    @(posedge clk_cfg);
    cfg_read(REG_CMD_DATA0 + 16'h4, rdata);
    if (rdata != 32'h2222_0000 && rdata != 32'hBEEF_0001)
      fail($sformatf("write cut by rst_cfg_n left CMD_DATA1 = %08x", rdata));
    cfg_expect(REG_ID, ID_BASE + reference.num_agg, "first read after rst_cfg_n");

    note("reset_cfg: reset while a command waits for its acknowledge");
    begin
      int id;
      bit [31:0] key;
      bit [31:0] previous;
      policy_t policy;
      cfg_read(REG_CMD_STATUS, previous);
      key = pick_key(6, 1);
      policy = make_policy(key, 1600, 1600, 10, 10);
      load_data(policy_word(policy, 0));
      wait_command_window();
      id = new_command(OP_INSTALL, OP_INSTALL, policy_word(policy, 0));
      command_open = id;
      cfg_raise(1, REG_CMD, OP_INSTALL);
      repeat (random_range(0, 3)) @(posedge clk_cfg);
      port_reset(4);
      wait_cycles(600);
      command_open = -1;
      cfg_read(REG_CMD_STATUS, rdata);
      if (commands[id].slots == 0) begin
        note("reset_cfg: the cut command never started");
        commands[id].done = 1;
        commands[id].planned = 1;
        if (rdata != previous) fail($sformatf("command that never started changed CMD_STATUS to %08x", rdata));
      end else begin
        note($sformatf("reset_cfg: the cut command completed with %0d slots", commands[id].slots));
        commands[id].request_edge = access_req_edge;
        commands[id].acknowledge_edge = cycle;
        close_command(id, rdata, 0);
        if (rdata[3:0] == ST_OK) begin
          installed[key] = int'(rdata[27:16]);
          row_used[int'(rdata[27:16])] = 1;
        end
      end
      for (int i = 0; i < 20; i++) send(key, 200);
    end

    note("reset_cfg: reset while the acknowledge is high");
    cfg_write(REG_CMD_DATA0 + 16'h8, 32'h3333_0003);
    cfg_raise(0, REG_CMD_DATA0, 0);
    cfg_wait_ack(rdata);
    port_reset(4);
    @(posedge clk_cfg);
    cfg_expect(REG_CMD_DATA0 + 16'h8, 32'h3333_0003, "first read after a reset during the acknowledge");

    note("reset_cfg: reset after the request fell, before the acknowledge fell");
    cfg_write(REG_CMD_DATA0 + 16'hC, 32'h4444_0004);
    cfg_raise(0, REG_ID, 0);
    cfg_wait_ack(rdata);
    @(negedge clk_cfg);
    cfg_req = 0;
    @(posedge clk_cfg);
    port_reset(4);
    cfg_expect(REG_CMD_DATA0 + 16'hC, 32'h4444_0004, "first read after a reset as the acknowledge fell");

    note("reset_cfg: reset just after the acknowledge fell");
    cfg_read(REG_CMD_DATA0, rdata);
    port_reset(4);
    cfg_expect(REG_CMD_DATA0 + 16'h8, 32'h3333_0003, "first read after a reset behind a completed access");

    note("reset_cfg: request raised while rst_cfg_n is low");
    @(negedge clk_cfg);
    rst_cfg_n = 0;
    forget_data_cache();
    repeat (2) @(posedge clk_cfg);
    cfg_raise(0, REG_CMD_DATA0 + 16'hC, 0);
    repeat (6) begin
      @(posedge clk_cfg);
      if (cfg_ack) fail("acknowledge while rst_cfg_n is low");
    end
    #1.1;
    rst_cfg_n = 1;
    cfg_wait_ack(rdata);
    cfg_release();
    if (rdata != 32'h4444_0004) fail($sformatf("request raised in reset read %08x", rdata));

    note("reset_cfg: resets at random points of writes");
    for (int i = 0; i < 16; i++) begin
      bit [31:0] prior;
      cfg_read(REG_CMD_DATA0, prior);
      cfg_raise(1, REG_CMD_DATA0, 32'h5500_0000 + i);
      repeat (random_range(0, 12)) @(posedge clk_cfg);
      port_reset(random_range(4, 7));
      @(posedge clk_cfg);
      cfg_read(REG_CMD_DATA0, rdata);
      if (rdata != prior && rdata != 32'h5500_0000 + i)
        fail($sformatf("write %0d cut by rst_cfg_n left CMD_DATA0 = %08x", i, rdata));
    end

    note("reset_cfg: requester holding cfg_req long after the acknowledge");
    cfg_hold = 24;
    read_word(installed[session_keys[0]], 3, value);
    cfg_write(REG_CMD_DATA0, 32'h6600_0066);
    cfg_expect(REG_CMD_DATA0, 32'h6600_0066, "read behind a held request");
    agg_write(1, 2, 777);
    agg_read(1, 1, value);
    cfg_hold = 0;

    note("reset_cfg: tables, meters and time kept");
    forget_data_cache();
    cfg_read(REG_TIME, rdata);
    if (rdata <= time_before) fail("time base did not run on through the register-port resets");
    for (int i = 0; i < 4; i++) begin
      read_word(installed[session_keys[i]], 1, value);
      read_word(installed[session_keys[i]], 3, value);
    end
    background_on = 0;

    note("reset_cfg: back-to-back accesses from a requester that answers at once");
    quick_accesses(0);

    // The clocks are asynchronous, so the handshake must not rely on the core
    // dropping its acknowledge within a port cycle. Slow the core clock below
    // the port clock for a while to check that.
    note("reset_cfg: back-to-back accesses with the core clock at 4 ns");
    drain();
    clk_period_ns = 4.0;
    quick_accesses(1);
    clk_period_ns = period_ns;
  endtask

  // A requester that drops cfg_req as soon as cfg_ack rises and raises the
  // next request as soon as cfg_ack falls
  task automatic quick_access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT) abort($sformatf("quick request at %04x not acknowledged", addr));
    end while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req = 0;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT) abort("cfg_ack did not fall after a quick request");
    end while (cfg_ack);
  endtask

  task automatic quick_accesses(int round);
    bit [31:0] rdata;
    bit [31:0] value;
    int word;
    @(negedge clk_cfg);
    for (int i = 0; i < 8; i++) begin
      word = i % 4;
      value = 32'h7100_0000 + (round << 20) + i * 32'h0001_0203;
      quick_access(1, REG_CMD_DATA0 + 16'(4 * word), value, rdata);
      if (rdata != 0) fail($sformatf("quick write to CMD_DATA%0d returned %08x", word, rdata));
      quick_access(0, REG_CMD_DATA0 + 16'(4 * word), 0, rdata);
      if (rdata != value) fail($sformatf("quick read of CMD_DATA%0d returned %08x, expected %08x", word, rdata, value));
      quick_access(0, REG_ID, 0, rdata);
      if (rdata != ID_BASE + reference.num_agg) fail($sformatf("quick read of ID returned %08x", rdata));
    end
    forget_data_cache();
  endtask

  //----------------------------------------------------------------------------
  // run: every aggregate meter, counted and then cleared by rst_n
  task automatic test_meters();
    bit [31:0] keys [$];
    int index;
    bit [63:0] value;
    int meters;
    meters = reference.num_agg;
    set_time(at_tick(1200, 'h100));
    note($sformatf("meters: rate and burst of all %0d meters", meters));
    for (int m = 0; m < meters; m++) agg_write(m, 0, 700);
    for (int m = 0; m < meters; m++) agg_write(m, 1, 2500);
    for (int m = 0; m < meters; m++) begin
      bit [31:0] key;
      key = pick_key(m % 8, 0);
      install_ok(make_policy(key, 1 << 21, 1 << 21, 8191, 8191, 0, m), index);
      keys.push_back(key);
    end

    note("meters: every meter drains and drops, then refills at a tick");
    for (int n = 0; n < 12; n++)
      foreach (keys[m]) send(keys[m], random_range(64, 400) + 7 * m);
    traffic_on = 1;
    drain();
    set_time(at_tick(1201, TICK - 300));
    wait_cycles(600);
    for (int n = 0; n < 6; n++)
      foreach (keys[m]) send(keys[m], random_range(64, 400) + 7 * m);
    drain();
    for (int m = 0; m < meters; m++) agg_write(m, 3, 0);
    foreach (keys[m]) send(keys[m], 5000 + m);
    drain();
    set_time(at_tick(1202, TICK - 300));
    wait_cycles(600);
    for (int n = 0; n < 4; n++)
      foreach (keys[m]) send(keys[m], random_range(64, 400) + 7 * m);
    drain();

    // Read back every rate and burst after the traffic
    for (int m = 0; m < meters; m++) agg_read(m, 0, value);
    for (int m = 0; m < meters; m++) agg_read(m, 2 + m % 2, value);

    note("meters: rst_n clears every meter");
    @(posedge clk);
    #(period_ns * 0.3);
    assert_core_reset();
    wait_cycles(20);
    #(period_ns * 0.5);
    release_core_reset();
    cancel_traffic();
    installed.delete();
    for (int i = 0; i < SESSIONS; i++) row_used[i] = 0;
    while (clear_done_edge < 0) @(posedge clk);
    for (int field = 0; field < 3; field += 2)
      for (int m = 0; m < meters; m++) agg_read(m, field, value);
  endtask

  //----------------------------------------------------------------------------
  // run: rows named by reports that are still inside the block
  task automatic command_expect(string what, int op, bit [31:0] cmd, bit [127:0] data, bit [31:0] wanted);
    bit [31:0] word;
    bit [63:0] result;
    run_command(op, cmd, data, word, result);
    if (word != wanted) fail($sformatf("%s: CMD_STATUS %08x, expected %08x", what, word, wanted));
    else note($sformatf("reuse: %s answered %08x", what, word));
  endtask

  function automatic bit [31:0] status_of(int code, int index);
    return (32'(index) << 16) | 32'(code);
  endfunction

  task automatic install_expect(string what, policy_t policy, bit [31:0] wanted);
    command_expect(what, OP_INSTALL, OP_INSTALL, policy_word(policy, random32() [0]), wanted);
    if (wanted[3:0] == ST_OK) begin
      installed[policy.key] = int'(wanted[27:16]);
      row_used[int'(wanted[27:16])] = 1;
    end
  endtask

  task automatic remove_expect(string what, bit [31:0] key, int index);
    command_expect(what, OP_REMOVE, OP_REMOVE, policy_word(make_policy(key, 0, 0, 0, 0), 0), status_of(ST_OK, index));
    installed.delete(key);
  endtask

  // Raise rpt_ready for exactly one clk edge
  task automatic pulse_report_ready(output int taken);
    int earlier;
    @(posedge clk);
    #(clk_period_ns * 0.2);
    earlier = report_transfers;
    rpt_mode = 0;
    @(posedge clk);
    #(clk_period_ns * 0.2);
    rpt_mode = 1;
    repeat (2) @(posedge clk);
    #(clk_period_ns * 0.2);
    taken = report_transfers - earlier;
  endtask

  // Wait for one more report that names the index, with rpt_ready high
  task automatic await_report_naming(int index, int seen_before);
    int waited;
    waited = 0;
    rpt_mode = 0;
    while (!transfers_naming.exists(index) || transfers_naming[index] <= seen_before) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no report naming %03x transferred", index));
        return;
      end
    end
    note($sformatf("reuse: report %016x transferred", last_report_naming[index]));
  endtask

  function automatic int transfers_so_far(int index);
    return transfers_naming.exists(index) ? transfers_naming[index] : 0;
  endfunction

  // The report must come from the session that was installed at the index when it crossed
  task automatic expect_charged(int index, bit [31:0] key, bit [63:0] wanted);
    int found;
    settle();
    found = 0;
    foreach (reference.charged[i]) begin
      if (!reference.names(reference.charged[i], index)) continue;
      found++;
      if (reference.charged[i].key != key)
        fail($sformatf("report naming %03x charged key %08x, expected %08x", index, reference.charged[i].key, key));
    end
    if (found != 1) fail($sformatf("%0d reports matched crossings at %03x, expected 1", found, index));
    if (last_report_naming[index] != wanted)
      fail($sformatf("report naming %03x was %016x, expected %016x", index, last_report_naming[index], wanted));
  endtask

  // A key of the given way-0 row whose way-1 row holds another session
  task automatic blocked_key(int index, int avoid, output bit [31:0] key);
    policy_t blocker;
    do begin
      key = pick_key_for_row0(index);
    end while (candidate(key, 1) == avoid || row_used[candidate(key, 1)]);
    blocker = make_policy(0, 1600, 1600, 10, 10);
    place_session(candidate(key, 1), blocker);
    unknown_keys[key] = 1;
  endtask

  // Two packets of 65,535 bytes take a session with TH = 1 across it
  task automatic cross_once(bit [31:0] key);
    int first;
    send(key, 65535);
    send(key, 65535);
    traffic_on = 1;
    drain();
    first = accept_edges[accept_edges.size() - 2];
    if (accept_edges[accept_edges.size() - 1] != first + 1)
      fail($sformatf("packets of %08x accepted at edges %0d and %0d, not consecutive", key, first,
                     accept_edges[accept_edges.size() - 1]));
  endtask

  task automatic drain_reports();
    int waited;
    rpt_mode = 0;
    settle();
    waited = 0;
    while (reference.crossings.size() > 0 || stream.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("reports never came out");
        break;
      end
    end
  endtask

  localparam int REUSE_INDEX = 'h615;
  localparam int OWED_INDEX = 'h603;
  localparam bit [63:0] CROSSING_WORD = {2'd1, 2'd0, 12'd0, 8'd0, 40'd131070};

  task automatic test_reuse();
    policy_t crossing;
    policy_t other;
    bit [31:0] crosser;
    bit [31:0] newcomer;
    bit [63:0] value;
    int index;
    int seen;
    int taken;
    int row;

    crossing = make_policy(0, (1 << 22) - 1, (1 << 22) - 1, 8191, 8191, 1);
    other = make_policy(0, 1600, 1600, 10, 10);
    set_time(at_tick(1300, 'h100));

    // install the crossing session and a key for its row whose way-1 row is taken
    note("reuse: queued report of a removed session, rpt_ready low since the clear");
    if (rpt_ready !== 1'b0) fail("rpt_ready is not low after the table clear");
    crossing.key = pick_key_for_row0(REUSE_INDEX);
    crosser = crossing.key;
    install_ok(crossing, index);
    if (index != REUSE_INDEX) fail($sformatf("session meant for %03x went to %03x", REUSE_INDEX, index));
    blocked_key(REUSE_INDEX, -1, newcomer);
    other.key = newcomer;

    // cross into the queue, remove, and install over the waiting report
    seen = transfers_so_far(REUSE_INDEX);
    cross_once(crosser);
    wait_cycles(40);
    if (rpt_valid !== 1'b1) fail("no report offered after the crossing");
    remove_expect("REMOVE of the crossed session", crosser, REUSE_INDEX);
    install_expect("INSTALL over the queued report", other, status_of(ST_BUSY, REUSE_INDEX));
    wait_cycles(300);
    install_expect("INSTALL repeated while the report waits", other, status_of(ST_BUSY, REUSE_INDEX));

    // take the report, then install again
    await_report_naming(REUSE_INDEX, seen);
    install_expect("INSTALL after the report left", other, status_of(ST_OK, REUSE_INDEX));
    read_word(REUSE_INDEX, 3, value);
    expect_charged(REUSE_INDEX, crosser, CROSSING_WORD | (64'(REUSE_INDEX) << 48));

    // install the owing session and a key for its row
    note("reuse: owed report behind a full queue and merge");
    rpt_mode = 1;
    crossing.key = pick_key_for_row0(OWED_INDEX);
    crosser = crossing.key;
    install_ok(crossing, index);
    if (index != OWED_INDEX) fail($sformatf("session meant for %03x went to %03x", OWED_INDEX, index));
    blocked_key(OWED_INDEX, -1, newcomer);
    other.key = newcomer;

    // Cross more sessions of slice 3 than its queue and the merge can hold (at
    // most 16 sent and 4 queued). Their rows lie above the owing session's, so
    // its flag is the lowest and the queue takes it first.
    for (int i = 0; i < 24; i++) begin
      bit [31:0] key;
      do begin
        key = pick_key(3, 0);
      end while ((candidate(key, 0) & 'hFF) <= (OWED_INDEX & 'hFF));
      crossing.key = key;
      install_ok(crossing, index);
      send(key, 65535);
      send(key, 65535);
    end
    traffic_on = 1;
    drain();

    // cross with the queue full, remove, and install over the owed flag
    seen = transfers_so_far(OWED_INDEX);
    cross_once(crosser);
    wait_cycles(100);
    remove_expect("REMOVE of the owing session", crosser, OWED_INDEX);
    install_expect("INSTALL over the owed flag", other, status_of(ST_BUSY, OWED_INDEX));

    // free one place, so that the flag becomes a queued reason-2 report
    pulse_report_ready(taken);
    if (taken != 1) fail($sformatf("%0d reports taken in one cycle of rpt_ready", taken));
    wait_cycles(100);
    install_expect("INSTALL with the deferred report queued", other, status_of(ST_BUSY, OWED_INDEX));

    // take the reports, then install again
    await_report_naming(OWED_INDEX, seen);
    install_expect("INSTALL after the deferred report left", other, status_of(ST_OK, OWED_INDEX));
    expect_charged(OWED_INDEX, crosser, {2'd2, 2'd0, 12'(OWED_INDEX), 48'd0});
    drain_reports();

    // install a session with both rows free, and a key for its way-0 row
    note("reuse: queued report of a session moved to way 1");
    rpt_mode = 1;
    crossing.key = pick_key(3, 1);
    crosser = crossing.key;
    install_ok(crossing, row);
    blocked_key(row, candidate(crosser, 1), newcomer);
    other.key = newcomer;

    // cross into the queue, move to way 1, and install into the row left behind
    seen = transfers_so_far(row);
    cross_once(crosser);
    wait_cycles(40);
    command_expect("MOVE of the crossed session", OP_MOVE, OP_MOVE | (1 << 3), policy_word(crossing, 1),
                   status_of(ST_OK, candidate(crosser, 1)));
    installed[crosser] = candidate(crosser, 1);
    row_used[candidate(crosser, 1)] = 1;
    install_expect("INSTALL into the row left behind", other, status_of(ST_BUSY, row));
    wait_cycles(300);
    install_expect("INSTALL repeated while the report waits", other, status_of(ST_BUSY, row));

    // take the report, then install again
    await_report_naming(row, seen);
    install_expect("INSTALL after the report left", other, status_of(ST_OK, row));
    expect_charged(row, crosser, CROSSING_WORD | (64'(row) << 48));
    read_word(candidate(crosser, 1), 3, value);
    read_word(row, 3, value);
  endtask

  //----------------------------------------------------------------------------
  // run: report rate from a lone slice
  localparam int RATE_SESSIONS = 40;
  localparam int RATE_IDLE = 60;
  localparam int RATE_LENGTH = 65535;
  localparam longint RATE_BYTES = 2 * RATE_LENGTH;
  localparam int RATE_WAIT = 2000;

  task automatic wait_accepts(int count);
    int waited;
    waited = 0;
    while (rate_accepts.size() < count) begin
      @(posedge clk);
      #(clk_period_ns * 0.2);
      waited++;
      if (waited > 4000) abort($sformatf("rate: %0d of %0d descriptors accepted", rate_accepts.size(), count));
    end
  endtask

  task automatic rate_phase(int slice_number, int tick_value);
    bit [31:0] keys [$];
    int reports_of [int];
    int idle;
    int first;
    int last;
    int low;
    int wrong_reason;
    int wrong_bytes;
    int unknown_index;
    int missing;
    int repeated;
    bit [63:0] example;
    int waited;

    // sessions in way 0 of the slice
    note($sformatf("rate: slice %0d, %0d sessions in way 0", slice_number, RATE_SESSIONS));
    rpt_mode = 0;
    for (int i = 0; i < RATE_SESSIONS; i++) begin
      bit [31:0] key;
      int index;
      key = pick_key(slice_number, 0);
      install_ok(make_policy(key, (1 << 22) - 1, (1 << 22) - 1, 8191, 8191, 1), index);
      if (index != candidate(key, 0))
        fail($sformatf("rate: key %08x installed at %03x, not in way 0 at %03x", key, index, candidate(key, 0)));
      keys.push_back(key);
      reports_of[candidate(key, 0)] = 0;
    end
    settle();

    // Start the traffic early in a tick, so that every descriptor can be
    // presented at once and the spacing below is exact.
    set_time(at_tick(tick_value, 'h100));
    rate_accepts.delete();
    rate_edges.delete();
    rate_reports.delete();
    rate_on = 1;

    // first packets, below the threshold
    note($sformatf("rate: slice %0d, %0d packets of %0d bytes back to back", slice_number, RATE_SESSIONS,
                   RATE_LENGTH));
    foreach (keys[i]) send(keys[i], RATE_LENGTH);
    traffic_on = 1;
    wait_accepts(RATE_SESSIONS);
    if (rate_accepts[RATE_SESSIONS - 1] - rate_accepts[0] != RATE_SESSIONS - 1)
      fail($sformatf("rate: first packets accepted from edge %0d to %0d, not back to back", rate_accepts[0],
                     rate_accepts[RATE_SESSIONS - 1]));
    wait_cycles(RATE_IDLE);
    #(clk_period_ns * 0.2);
    if (rate_reports.size() != 0)
      fail($sformatf("rate: %0d reports before any session of slice %0d crossed, first %016x", rate_reports.size(),
                     slice_number, rate_reports[0]));

    // second packets, one crossing per cycle
    note($sformatf("rate: slice %0d, %0d crossing packets at consecutive edges", slice_number, RATE_SESSIONS));
    foreach (keys[i]) send(keys[i], RATE_LENGTH);
    wait_accepts(2 * RATE_SESSIONS);
    idle = rate_accepts[RATE_SESSIONS] - rate_accepts[RATE_SESSIONS - 1] - 1;
    if (idle != RATE_IDLE) fail($sformatf("rate: %0d idle cycles between the rounds, expected %0d", idle, RATE_IDLE));
    if (rate_accepts[2 * RATE_SESSIONS - 1] - rate_accepts[RATE_SESSIONS] != RATE_SESSIONS - 1)
      fail($sformatf("rate: crossing packets accepted from edge %0d to %0d, not at consecutive edges",
                     rate_accepts[RATE_SESSIONS], rate_accepts[2 * RATE_SESSIONS - 1]));

    // wait for the reports, then a while longer for any extra one
    waited = 0;
    while (rate_reports.size() < RATE_SESSIONS && waited < RATE_WAIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(RATE_SESSIONS);
    #(clk_period_ns * 0.2);
    rate_on = 0;
    if (rate_reports.size() == 0) begin
      fail($sformatf("rate: no report from slice %0d within %0d cycles", slice_number, RATE_WAIT));
      drain_reports();
      return;
    end

    // With rpt_ready held high, every cycle with rpt_valid high is a transfer.
    first = rate_edges[0];
    if (rate_reports.size() >= RATE_SESSIONS) begin
      last = rate_edges[RATE_SESSIONS - 1];
      low = last - first + 1 - RATE_SESSIONS;
    end else begin
      last = rate_edges[rate_edges.size() - 1];
      low = cycle - first + 1 - rate_reports.size();
    end
    note($sformatf("rate: slice %0d, %0d reports from cycle %0d to %0d, rpt_valid low in %0d cycles",
                   slice_number, rate_reports.size(), first, last, low));
    if (rate_reports.size() != RATE_SESSIONS)
      fail($sformatf("rate: slice %0d sent %0d reports for %0d crossings", slice_number, rate_reports.size(),
                     RATE_SESSIONS));
    if (low != 0)
      fail($sformatf("rate: slice %0d, rpt_valid low in %0d of the %0d cycles from the first report to the last",
                     slice_number, low, last - first + 1));

    // reason, byte count and index of every report
    wrong_reason = 0;
    wrong_bytes = 0;
    unknown_index = 0;
    example = 0;
    foreach (rate_reports[i]) begin
      bit [63:0] word;
      int index;
      word = rate_reports[i];
      index = int'(word[59:48]);
      if (example == 0 && (word[63:62] != REASON_CROSSED || word[39:0] != RATE_BYTES || !reports_of.exists(index)))
        example = word;
      if (word[63:62] != REASON_CROSSED) wrong_reason++;
      if (word[39:0] != RATE_BYTES) wrong_bytes++;
      if (reports_of.exists(index))
        reports_of[index]++;
      else
        unknown_index++;
    end
    missing = 0;
    repeated = 0;
    foreach (reports_of[index]) begin
      if (reports_of[index] == 0) missing++;
      if (reports_of[index] > 1) repeated++;
    end
    if (wrong_reason != 0)
      fail($sformatf("rate: slice %0d, %0d reports without reason 1, first wrong report %016x", slice_number,
                     wrong_reason, example));
    if (wrong_bytes != 0)
      fail($sformatf("rate: slice %0d, %0d reports without a byte count of %0d, first wrong report %016x",
                     slice_number, wrong_bytes, RATE_BYTES, example));
    if (unknown_index != 0)
      fail($sformatf("rate: slice %0d, %0d reports name no session of the run", slice_number, unknown_index));
    if (missing != 0 || repeated != 0)
      fail($sformatf("rate: slice %0d, %0d sessions without a report, %0d with more than one", slice_number,
                     missing, repeated));
    drain_reports();
  endtask

  // westernmost and easternmost slice
  task automatic test_rate();
    rate_phase(0, 1700);
    rate_phase(SLICES - 1, 1702);
  endtask

  //----------------------------------------------------------------------------
  // run: random commands under random traffic
  function automatic policy_t random_policy(bit [31:0] key);
    policy_t policy;
    int pir;
    pir = random_range(0, 3) == 0 ? random_range(1, (1 << 22) - 1) : random_range(16, 16 * 20000);
    policy = make_policy(key, random_range(1, pir), pir, 0, 0, 0);
    case (random_range(0, 3))
      0: policy.th = random_range(1, 3);
      1: policy.th = random_range(1, 'h3FFFF);
      default: policy.th = 0;
    endcase
    policy.cbs = random_range(1, 128 * policy.cir < 8191 ? 128 * policy.cir : 8191);
    policy.pbs = random_range(1, 128 * policy.pir < 8191 ? 128 * policy.pir : 8191);
    policy.agg = random_range(0, 2) == 0 ? random_range(0, 3) : 63;
    policy.gate = random_range(0, 15) != 0;
    if (random_range(0, 15) == 0) begin
      policy.cir = random_range(1, 60);
      policy.cbs = 128 * policy.cir + 1;
    end
    return policy;
  endfunction

  task automatic test_random();
    int index;
    int status;
    bit [63:0] value;
    policy_t policy;
    set_time(at_tick(random_range(1000, 'h1F000), 'h100));
    for (int i = 0; i < 6; i++) stray_keys.push_back(pick_unknown(random_range(0, 7)));
    for (int a = 0; a < 4; a++) begin
      agg_write(a, 0, random_range(0, 200000));
      agg_write(a, 1, random_range(0, 400000));
      agg_write(a, 2, random_range(0, 400000));
    end
    traffic_on = 1;
    background_on = 1;
    for (int i = 0; i < 20; i++) begin
      policy = random_policy(pick_key(random_range(0, 1) == 0 ? 0 : random_range(1, 7), 0));
      install(policy, index);
      if (last_status == ST_OK) session_keys.push_back(policy.key);
    end
    for (int step = 0; step < 18; step++) begin
      int choice;
      choice = random_range(0, 9);
      if (session_keys.size() == 0) choice = 1;
      case (choice)
        0: begin
          background_on = 0;
          random_traffic(random_range(100, 600), 10, 0, random_range(0, 3) == 0 ? 65535 : 1500);
          drain();
          background_on = 1;
        end
        1: begin
          policy = random_policy(pick_key(random_range(0, 7), 0));
          install(policy, index);
          if (last_status == ST_OK) session_keys.push_back(policy.key);
        end
        2: begin
          policy = random_policy(session_keys[random_range(0, session_keys.size() - 1)]);
          install(policy, index);
        end
        3: begin
          int pick;
          pick = random_range(0, session_keys.size() - 1);
          remove(session_keys[pick], status);
          session_keys.delete(pick);
        end
        4: begin
          bit [31:0] key;
          key = session_keys[random_range(0, session_keys.size() - 1)];
          move(make_policy(key, 0, 0, 0, 0), random_range(0, 1), status, index);
        end
        5: begin
          bit [31:0] key;
          key = session_keys[random_range(0, session_keys.size() - 1)];
          read_word(installed[key], random_range(0, 3), value);
        end
        6: agg_write(random_range(0, 3), random_range(0, 3), random_range(0, 300000));
        7: agg_read(random_range(0, 3), random_range(0, 3), value);
        8: set_time(at_tick((tick_now + random_range(1, 3000)) & 'h3FFFF, 'h100));
        default: rpt_mode = random_range(0, 2);
      endcase
    end
    background_on = 0;
  endtask

  //----------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_on = $test$plusargs("trace");
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    for (int i = 0; i < 4; i++) reports_by_reason[i] = 0;
    forget_data_cache();
    for (int i = 0; i < SESSIONS; i++) row_used[i] = 0;
    note($sformatf("run %s, clock %0.3f ns", test_name, period_ns));

    // hold reports from the end of the table clear on
    if (test_name == "reuse") rpt_mode = 1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "aggregate": test_aggregate();
      "commands": test_commands();
      "reports": test_reports();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "random": test_random();
      "meters": test_meters();
      "reuse": test_reuse();
      "rate": test_rate();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
