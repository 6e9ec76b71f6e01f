// Slice testbench reference

package qer_slice_tb_pkg;

  localparam int SESSIONS = 512;
  localparam int ROWS = 256;
  localparam int STAMP_MASK = 32'h3FFFF;
  localparam int HALF_WRAP = 1 << 17;
  localparam longint BYTE_MASK = 64'hFF_FFFF_FFFF;
  localparam longint PACKET_MASK = 64'hFF_FFFF;
  localparam int AGG_NONE = 63;

  // verdict codes
  localparam int PASS = 0;
  localparam int MARK = 1;
  localparam int DROP = 2;

  // report reasons
  localparam int CROSSED = 1;
  localparam int DEFERRED = 2;
  localparam int INSTALLED = 3;

  // slot operations on the control spine
  localparam int OP_LOOKUP = 1;
  localparam int OP_INIT = 2;
  localparam int OP_UPDATE = 3;
  localparam int OP_REMOVE = 4;
  localparam int OP_READ = 5;
  localparam int OP_MOVE = 6;

  typedef struct {
    bit [31:0] key;
    bit gate;
    int agg;
    int cir;
    int pir;
    int cbs;
    int pbs;
    int th;
  } policy_t;

  typedef struct {
    int code;
    bit nosession;
    int index;
    int agg;
  } verdict_t;

  typedef struct {
    int reason;
    int index;
    longint bytes;
  } report_t;

  typedef struct {
    int op;
    int way;
    int row_a;
    int row_b;
    int word;
    bit th_changed;
    bit [127:0] policy;
  } slot_t;

  function automatic bit [31:0] rotl32(bit [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic void key_hash(input bit [31:0] key, output int slice_number, output int row0, output int row1);
    bit [31:0] h1;
    bit [31:0] h2;
    h1 = key ^ rotl32(key, 7) ^ rotl32(key, 19);
    h2 = key ^ rotl32(key, 3) ^ rotl32(key, 13) ^ rotl32(key, 24);
    slice_number = int'(h1[2:0] ^ h1[31:29]);
    row0 = int'(h1[10:3] ^ h1[28:21]);
    row1 = int'(h2[7:0] ^ h2[23:16]);
  endfunction

  function automatic int key_row(bit [31:0] key, int way);
    int slice_number;
    int row0;
    int row1;
    key_hash(key, slice_number, row0, row1);
    return way == 0 ? row0 : row1;
  endfunction

  function automatic bit [127:0] policy_word(policy_t policy);
    bit [127:0] word;
    word = '0;
    word[127] = 1'b1;
    word[126:95] = policy.key;
    word[94] = policy.gate;
    word[93:88] = 6'(policy.agg);
    word[87:66] = 22'(policy.cir);
    word[65:44] = 22'(policy.pir);
    word[43:31] = 13'(policy.cbs);
    word[30:18] = 13'(policy.pbs);
    word[17:0] = 18'(policy.th);
    return word;
  endfunction

  function automatic policy_t policy_fields(bit [127:0] word);
    policy_t policy;
    policy.key = word[126:95];
    policy.gate = word[94];
    policy.agg = int'(word[93:88]);
    policy.cir = int'(word[87:66]);
    policy.pir = int'(word[65:44]);
    policy.cbs = int'(word[43:31]);
    policy.pbs = int'(word[30:18]);
    policy.th = int'(word[17:0]);
    return policy;
  endfunction

  function automatic bit policy_allowed(policy_t policy);
    return longint'(policy.cbs) <= 128 * longint'(policy.cir)
        && longint'(policy.pbs) <= 128 * longint'(policy.pir)
        && policy.cir <= policy.pir;
  endfunction

  function automatic string report_text(report_t report);
    return $sformatf("reason %0d index %03x bytes %0d", report.reason, report.index, report.bytes);
  endfunction

  // One slice as the specification describes it, in presentation order.
  // Reports are held exactly only while the bench keeps rpt_ready low, or
  // withholds rpt_done with 16 reports sent, through a burst of crossings
  // (held = 1). Otherwise every crossing is queued at once, since a queue
  // that is popped every cycle never fills.
  class slice_model;
    bit [127:0] policy [SESSIONS];
    longint tc [SESSIONS];
    longint tp [SESSIONS];
    int stamp [SESSIONS];
    bit bucket_known [SESSIONS];
    longint bytes [SESSIONS];
    longint packets [SESSIONS];
    bit counter_known [SESSIONS];
    bit idle [SESSIONS][2];
    bit owed [SESSIONS];

    report_t queued [$];
    int unacknowledged [$];
    int acknowledged;
    int queue_depth;
    bit held;
    string message;
    int errors;

    function new();
      queue_depth = 4;
      reset();
      for (int index = 0; index < SESSIONS; index++) begin
        bucket_known[index] = 0;
        counter_known[index] = 0;
      end
    endfunction

    // Core reset: rows cleared, flags and queue empty, buckets and counters kept
    function void reset();
      for (int index = 0; index < SESSIONS; index++) begin
        policy[index] = '0;
        idle[index][0] = 0;
        idle[index][1] = 0;
        owed[index] = 0;
        counter_known[index] = 0;
        bucket_known[index] = 0;
      end
      queued.delete();
      unacknowledged.delete();
      acknowledged = 0;
      held = 0;
    endfunction

    function void half_boundary(int half);
      for (int index = 0; index < SESSIONS; index++) idle[index][half] = 0;
    endfunction

    function bit valid_at(int index);
      return policy[index][127];
    endfunction

    function int find(bit [31:0] key, int row0, int row1);
      if (policy[row0][127] && policy[row0][126:95] == key) return row0;
      if (policy[256 + row1][127] && policy[256 + row1][126:95] == key) return 256 + row1;
      return -1;
    endfunction

    // A row is named while its owed flag is set or a report that names it is
    // queued, or sent and not yet acknowledged by rpt_done
    function bit named_in_slice(int index);
      if (owed[index]) return 1;
      foreach (queued[i]) if (queued[i].index == index) return 1;
      return 0;
    endfunction

    // Number of the last send, counted from reset, that names the row and waits for rpt_done, or -1
    function int last_send_naming(int index);
      for (int i = unacknowledged.size() - 1; i >= 0; i--)
        if (unacknowledged[i] == index) return acknowledged + i;
      return -1;
    endfunction

    function bit named(int index);
      return named_in_slice(index) || last_send_naming(index) >= 0;
    endfunction

    function void sent(int index);
      unacknowledged.push_back(index);
    endfunction

    // Acknowledge the oldest send and return its number
    function int acknowledge();
      if (unacknowledged.size() == 0) begin
        note_error("rpt_done with no report sent");
        return -1;
      end
      void'(unacknowledged.pop_front());
      acknowledged++;
      return acknowledged - 1;
    endfunction

    function int owed_count();
      int count;
      count = 0;
      foreach (owed[index]) count += owed[index];
      return count;
    endfunction

    function void refill(int index, policy_t rates, int now, output longint committed, output longint peak);
      longint full_committed;
      longint full_peak;
      longint elapsed;
      full_committed = longint'(rates.cbs) * 1024;
      full_peak = longint'(rates.pbs) * 1024;
      if (!idle[index][0] && !idle[index][1]) begin
        committed = full_committed;
        peak = full_peak;
        return;
      end
      if (!bucket_known[index]) begin
        note_error($sformatf("bucket of index %03x refilled before any write", index));
        committed = 0;
        peak = 0;
        return;
      end
      elapsed = longint'((now - stamp[index]) & STAMP_MASK);
      committed = tc[index] + longint'(rates.cir) * elapsed;
      peak = tp[index] + longint'(rates.pir) * elapsed;
      if (committed > full_committed) committed = full_committed;
      if (peak > full_peak) peak = full_peak;
    endfunction

    function void write_back(int index, longint committed, longint peak, int now);
      tc[index] = committed;
      tp[index] = peak;
      stamp[index] = now;
      bucket_known[index] = 1;
      idle[index][(now >> 17) & 1] = 1;
    endfunction

    function void fresh_flags(int index, int now);
      idle[index][(now >> 17) & 1] = 1;
      idle[index][1 - ((now >> 17) & 1)] = 0;
    endfunction

    function void note_error(string text);
      if (errors == 0) message = text;
      errors++;
    endfunction

    // A crossing enters the queue, or sets the owed flag, or merges into it
    function void raise_report(int index, int reason, longint count);
      report_t report;
      report.reason = reason;
      report.index = index;
      report.bytes = count;
      if (held && queued.size() >= queue_depth) begin
        owed[index] = 1;
      end else begin
        queued.push_back(report);
      end
    endfunction

    // Next report the slice must send: the queue in order, then the owed flags from the lowest index
    function bit next_report(output report_t report);
      if (queued.size() != 0) begin
        report = queued[0];
        return 1;
      end
      foreach (owed[index]) begin
        if (owed[index]) begin
          report.reason = DEFERRED;
          report.index = index;
          report.bytes = 0;
          return 1;
        end
      end
      return 0;
    endfunction

    function void take_report(report_t report);
      if (queued.size() != 0) void'(queued.pop_front());
      else owed[report.index] = 0;
    endfunction

    // While owed flags drain and crossings still enter the queue, the two kinds may interleave:
    // crossings leave in their own order, and deferred reports from the lowest owed index
    function bit take_interleaved(report_t report);
      if (report.reason == DEFERRED) begin
        foreach (owed[index]) begin
          if (owed[index]) begin
            if (index != report.index || report.bytes != 0) return 0;
            owed[index] = 0;
            return 1;
          end
        end
        return 0;
      end
      if (queued.size() == 0 || queued[0] != report) return 0;
      void'(queued.pop_front());
      return 1;
    endfunction

    function verdict_t descriptor(bit [31:0] key, int row0, int row1, int length, int now);
      verdict_t verdict;
      int index;
      policy_t rates;
      longint committed;
      longint peak;
      longint need;
      verdict.nosession = 0;
      verdict.agg = AGG_NONE;
      index = find(key, row0, row1);
      verdict.index = index;
      if (index < 0) begin
        verdict.code = DROP;
        verdict.nosession = 1;
        verdict.index = 0;
        return verdict;
      end
      rates = policy_fields(policy[index]);
      refill(index, rates, now, committed, peak);
      need = longint'(length) * 16;
      if (!rates.gate) begin
        verdict.code = DROP;
      end else if (peak < need) begin
        verdict.code = DROP;
      end else if (committed < need) begin
        verdict.code = MARK;
        peak -= need;
      end else begin
        verdict.code = PASS;
        peak -= need;
        committed -= need;
      end
      write_back(index, committed, peak, now);
      if (verdict.code != DROP) begin
        longint earlier;
        longint later;
        verdict.agg = rates.agg;
        if (!counter_known[index]) note_error($sformatf("counters of index %03x used before any write", index));
        earlier = bytes[index];
        later = (earlier + length) & BYTE_MASK;
        bytes[index] = later;
        packets[index] = (packets[index] + 1) & PACKET_MASK;
        if (rates.th != 0 && (earlier >> 16) < rates.th && (later >> 16) >= rates.th)
          raise_report(index, CROSSED, later);
      end
      return verdict;
    endfunction

    // A slot: its state change, and its result with the mask of the bits that the slot defines
    function void slot(slot_t command, int now, output bit [63:0] result, output bit [63:0] mask);
      int index;
      policy_t fields;
      longint committed;
      longint peak;
      result = '0;
      mask = '0;
      index = command.way * 256 + command.row_a;
      case (command.op)
        OP_LOOKUP: begin
          int other;
          other = 256 + command.row_b;
          index = command.row_a;
          result[0] = policy[index][127];
          result[1] = policy[index][127] && policy[index][126:95] == command.policy[126:95];
          result[2] = named(index);
          result[3] = policy[other][127];
          result[4] = policy[other][127] && policy[other][126:95] == command.policy[126:95];
          result[5] = named(other);
          result[23:6] = policy[index][17:0];
          result[41:24] = policy[other][17:0];
          mask[41:0] = '1;
        end
        OP_INIT: begin
          fields = policy_fields(command.policy);
          policy[index] = policy_word(fields);
          tc[index] = longint'(fields.cbs) * 1024;
          tp[index] = longint'(fields.pbs) * 1024;
          stamp[index] = now;
          bucket_known[index] = 1;
          bytes[index] = 0;
          packets[index] = 0;
          counter_known[index] = 1;
          fresh_flags(index, now);
        end
        OP_UPDATE: begin
          fields = policy_fields(command.policy);
          refill(index, fields, now, committed, peak);
          write_back(index, committed, peak, now);
          policy[index] = policy_word(fields);
          if (command.th_changed && fields.th != 0 && (bytes[index] >> 16) >= fields.th)
            raise_report(index, INSTALLED, bytes[index]);
        end
        OP_REMOVE: begin
          policy[index] = '0;
          write_back(index, 0, 0, now);
        end
        OP_READ: begin
          bit valid;
          valid = valid_at(index);
          if (valid) begin
            refill(index, policy_fields(policy[index]), now, committed, peak);
            write_back(index, committed, peak, now);
          end else begin
            idle[index][(now >> 17) & 1] = 1;
            bucket_known[index] = 0;
          end
          case (command.word)
            0: begin
              result = policy[index][63:0];
              mask = '1;
            end
            1: begin
              result = policy[index][127:64];
              mask = '1;
            end
            2: begin
              result = {23'(tc[index]), 23'(tp[index]), 18'(stamp[index])};
              if (valid) mask = '1;
            end
            default: begin
              result = {40'(bytes[index]), 24'(packets[index])};
              if (counter_known[index]) mask = '1;
            end
          endcase
        end
        OP_MOVE: begin
          int source;
          int target;
          source = (1 - command.way) * 256 + command.row_a;
          target = command.way * 256 + command.row_b;
          refill(source, policy_fields(policy[source]), now, committed, peak);
          policy[target] = policy[source];
          tc[target] = committed;
          tp[target] = peak;
          stamp[target] = now;
          bucket_known[target] = 1;
          bytes[target] = bytes[source];
          packets[target] = packets[source];
          counter_known[target] = counter_known[source];
          fresh_flags(target, now);
          owed[target] = owed[source];
          owed[source] = 0;
          policy[source] = '0;
          bucket_known[source] = 0;
          counter_known[source] = 0;
        end
        default: begin
          note_error($sformatf("slot operation %0d is not one the bench sends", command.op));
        end
      endcase
    endfunction
  endclass

endpackage
