// Enforcer testbench reference

package qer_tb_pkg;

  localparam int LATENCY = 17;
  localparam int SESSIONS = 4096;
  localparam int MAX_METERS = 64;
  localparam longint BYTE_MASK = 64'hFF_FFFF_FFFF;
  localparam longint PACKET_MASK = 64'hFF_FFFF;

  // verdict codes
  localparam int PASS = 0;
  localparam int MARK = 1;
  localparam int DROP = 2;

  // command status codes
  localparam int ST_OK = 0;
  localparam int ST_FULL = 1;
  localparam int ST_ABSENT = 2;
  localparam int ST_BUSY = 3;
  localparam int ST_POLICY = 4;
  localparam int ST_TAKEN = 5;
  localparam int ST_ILLEGAL = 6;

  // register-port commands
  localparam int OP_INSTALL = 1;
  localparam int OP_REMOVE = 2;
  localparam int OP_READ = 3;
  localparam int OP_MOVE = 4;
  localparam int OP_AGG_WRITE = 5;
  localparam int OP_AGG_READ = 6;

  // register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_TIME = 16'h0008;
  localparam bit [15:0] REG_CMD_DATA0 = 16'h0010;
  localparam bit [15:0] REG_CMD = 16'h0020;
  localparam bit [15:0] REG_CMD_STATUS = 16'h0024;
  localparam bit [15:0] REG_RESULT_LO = 16'h0028;
  localparam bit [15:0] REG_RESULT_HI = 16'h002C;
  localparam bit [31:0] ID_BASE = 32'h5145_0100;

  // report reasons
  localparam int REASON_CROSSED = 1;
  localparam int REASON_DEFERRED = 2;
  localparam int REASON_INSTALLED = 3;

  // command actions
  localparam int ACT_NONE = 0;
  localparam int ACT_INIT = 1;
  localparam int ACT_UPDATE = 2;
  localparam int ACT_REMOVE = 3;
  localparam int ACT_READ = 4;
  localparam int ACT_MOVE = 5;
  localparam int ACT_AGG_WRITE = 6;
  localparam int ACT_AGG_READ = 7;

  // how a row stands for a command's lookup
  localparam int ROW_FREE = 0;
  localparam int ROW_EITHER = 1;
  localparam int ROW_NAMED = 2;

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
    int serial;
    int index;
    bit [31:0] key;
    int reason;
    longint byte_count;
    int alternates[4];
    int alternate_count;
    int transfer_edge;
  } crossing_t;

  typedef struct {
    int op;
    int status;
    int effect_slot;
    int max_slots;
    bit exact;
    int action;
    int target;
    int source;
  } plan_t;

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

  function automatic int candidate(bit [31:0] key, int way);
    int slice_number;
    int row0;
    int row1;
    key_hash(key, slice_number, row0, row1);
    return (slice_number << 9) | (way << 8) | (way == 0 ? row0 : row1);
  endfunction

  function automatic bit [127:0] policy_word(policy_t policy, bit valid);
    bit [127:0] word;
    word = '0;
    word[127] = valid;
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

  function automatic bit policy_rejected(policy_t policy);
    return longint'(policy.cbs) > 128 * longint'(policy.cir)
        || longint'(policy.pbs) > 128 * longint'(policy.pir)
        || policy.cir > policy.pir;
  endfunction

  function automatic bit [31:0] verdict_word(int code, bit nosession, bit aggregate_drop, int index, int tag);
    return {2'(code), nosession, aggregate_drop, 12'(index), 16'(tag)};
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_FULL: return "FULL";
      ST_ABSENT: return "ABSENT";
      ST_BUSY: return "BUSY";
      ST_POLICY: return "POLICY";
      ST_TAKEN: return "TAKEN";
      ST_ILLEGAL: return "ILLEGAL";
      default: return $sformatf("?%0d", status);
    endcase
  endfunction

  class qer_reference;
    int num_agg;
    bit [127:0] policy [SESSIONS];
    longint tc [SESSIONS];
    longint tp [SESSIONS];
    int bucket_stamp [SESSIONS];
    bit bucket_known [SESSIONS];
    longint byte_count [SESSIONS];
    longint packet_count [SESSIONS];
    bit counter_known [SESSIONS];
    bit idle [SESSIONS][2];
    longint meter_rate [MAX_METERS];
    longint meter_burst [MAX_METERS];
    longint meter_tokens [MAX_METERS];
    longint meter_dropped_packets [MAX_METERS];
    longint meter_dropped_bytes [MAX_METERS];
    crossing_t crossings [$];
    crossing_t retired [$];
    crossing_t charged [$];
    int crossing_sequence;
    int last_direct [8];
    bit failed;
    string message;

    function new(int meters);
      num_agg = meters;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < SESSIONS; i++) begin
        policy[i] = '0;
        bucket_known[i] = 0;
        counter_known[i] = 0;
        idle[i][0] = 0;
        idle[i][1] = 0;
      end
      for (int i = 0; i < MAX_METERS; i++) begin
        meter_rate[i] = 0;
        meter_burst[i] = 0;
        meter_tokens[i] = 0;
        meter_dropped_packets[i] = 0;
        meter_dropped_bytes[i] = 0;
      end
      crossings.delete();
      retired.delete();
      charged.delete();
      crossing_sequence = 0;
      for (int i = 0; i < 8; i++) last_direct[i] = -1;
      failed = 0;
    endfunction

    function void error(string text);
      if (!failed) message = text;
      failed = 1;
    endfunction

    // time base events
    function void tick();
      for (int i = 0; i < num_agg; i++) begin
        meter_tokens[i] = meter_tokens[i] + meter_rate[i];
        if (meter_tokens[i] > meter_burst[i]) meter_tokens[i] = meter_burst[i];
      end
    endfunction

    function void half(int which);
      for (int i = 0; i < SESSIONS; i++) idle[i][which] = 0;
    endfunction

    // lookup
    function bit valid_at(int index);
      return policy[index][127];
    endfunction

    function int find(bit [31:0] key);
      for (int way = 0; way < 2; way++) begin
        int index;
        index = candidate(key, way);
        if (policy[index][127] && policy[index][126:95] == key) return index;
      end
      return -1;
    endfunction

    function void refill(int index, policy_t rates, int stamp, output longint c, output longint p);
      longint full_c;
      longint full_p;
      longint elapsed;
      full_c = longint'(rates.cbs) * 1024;
      full_p = longint'(rates.pbs) * 1024;
      if (!idle[index][0] && !idle[index][1]) begin
        c = full_c;
        p = full_p;
        return;
      end
      if (!bucket_known[index]) begin
        error($sformatf("bucket of index %03x read before any write", index));
        c = 0;
        p = 0;
        return;
      end
      elapsed = longint'((stamp - bucket_stamp[index]) & 32'h3FFFF);
      c = tc[index] + longint'(rates.cir) * elapsed;
      p = tp[index] + longint'(rates.pir) * elapsed;
      if (c > full_c) c = full_c;
      if (p > full_p) p = full_p;
    endfunction

    function void write_back(int index, longint c, longint p, int stamp);
      tc[index] = c;
      tp[index] = p;
      bucket_stamp[index] = stamp;
      bucket_known[index] = 1;
      idle[index][(stamp >> 17) & 1] = 1;
    endfunction

    function void raise_report(int index, int reason, longint count);
      crossing_t crossing;
      crossing.serial = crossing_sequence;
      crossing.index = index;
      crossing.key = policy[index][126:95];
      crossing.reason = reason;
      crossing.byte_count = count;
      crossing.alternates[0] = index;
      crossing.alternate_count = 1;
      crossing.transfer_edge = -1;
      crossings.push_back(crossing);
      crossing_sequence++;
    endfunction

    // per-packet processing
    function bit [31:0] descriptor(bit [31:0] key, int length, int tag, int stamp);
      int index;
      policy_t rates;
      longint c;
      longint p;
      longint need;
      int code;
      bit aggregate_drop;
      index = find(key);
      if (index < 0) return verdict_word(DROP, 1, 0, 0, tag);
      rates = policy_fields(policy[index]);
      refill(index, rates, stamp, c, p);
      need = longint'(length) * 16;
      if (!rates.gate) begin
        code = DROP;
      end else if (p < need) begin
        code = DROP;
      end else if (c < need) begin
        code = MARK;
        p = p - need;
      end else begin
        code = PASS;
        p = p - need;
        c = c - need;
      end
      write_back(index, c, p, stamp);
      aggregate_drop = 0;
      if (code != DROP) begin
        longint old_count;
        longint new_count;
        if (!counter_known[index]) error($sformatf("counters of index %03x read before any write", index));
        old_count = byte_count[index];
        new_count = (old_count + length) & BYTE_MASK;
        byte_count[index] = new_count;
        packet_count[index] = (packet_count[index] + 1) & PACKET_MASK;
        if (rates.th != 0 && (old_count >> 16) < rates.th && (new_count >> 16) >= rates.th)
          raise_report(index, REASON_CROSSED, new_count);
        if (rates.agg < num_agg) begin
          if (meter_tokens[rates.agg] >= length) begin
            meter_tokens[rates.agg] = meter_tokens[rates.agg] - length;
          end else begin
            code = DROP;
            aggregate_drop = 1;
            meter_dropped_packets[rates.agg] = (meter_dropped_packets[rates.agg] + 1) & 64'hFFFF_FFFF;
            meter_dropped_bytes[rates.agg] = (meter_dropped_bytes[rates.agg] + length) & BYTE_MASK;
          end
        end
      end
      return verdict_word(code, 0, aggregate_drop, index, tag);
    endfunction

    // reports
    function bit names(crossing_t crossing, int index);
      for (int a = 0; a < crossing.alternate_count; a++)
        if (crossing.alternates[a] == index) return 1;
      return 0;
    endfunction

    // A report still owed with one possible index blocks its row, unless one
    // of the reports transferred between the lookup and the acknowledge
    // (later) can be it. One whose index a MOVE left in doubt, or one
    // transferred after cfg_req rose, may block the row or not.
    function int row_naming(int index, int request_edge, int later[$]);
      int definite;
      int doubtful;
      int transferred;
      definite = 0;
      doubtful = 0;
      transferred = 0;
      foreach (crossings[i]) begin
        if (!names(crossings[i], index)) continue;
        if (crossings[i].alternate_count == 1) definite++;
        else doubtful++;
      end
      foreach (retired[i])
        if (retired[i].transfer_edge >= request_edge && names(retired[i], index)) doubtful++;
      foreach (later[i])
        if (later[i] == index) transferred++;
      if (definite > transferred) return ROW_NAMED;
      if (definite + doubtful > 0) return ROW_EITHER;
      return ROW_FREE;
    endfunction

    function void retire(int position, int edge_number);
      crossing_t crossing;
      crossing = crossings[position];
      crossing.transfer_edge = edge_number;
      retired.push_back(crossing);
      charged.push_back(crossing);
      crossings.delete(position);
    endfunction

    function bit report(bit [63:0] word, int edge_number);
      int reason;
      int index;
      longint count;
      int slice_number;
      reason = int'(word[63:62]);
      index = int'(word[59:48]);
      count = longint'(word[39:0]);
      slice_number = index >> 9;
      if (word[61:60] != 0 || word[47:40] != 0) begin
        error($sformatf("report %016x has nonzero reserved bits", word));
        return 0;
      end
      if (reason == REASON_CROSSED || reason == REASON_INSTALLED) begin
        foreach (crossings[i]) begin
          if (crossings[i].reason == reason && crossings[i].index == index && crossings[i].byte_count == count) begin
            if (crossings[i].serial < last_direct[slice_number]) begin
              error($sformatf("report %016x left its slice out of order", word));
              return 0;
            end
            last_direct[slice_number] = crossings[i].serial;
            retire(i, edge_number);
            return 1;
          end
        end
      end else if (reason == REASON_DEFERRED) begin
        if (count != 0) begin
          error($sformatf("deferred report %016x carries a byte count", word));
          return 0;
        end
        foreach (crossings[i]) begin
          for (int a = 0; a < crossings[i].alternate_count; a++) begin
            if (crossings[i].alternates[a] == index) begin
              retire(i, edge_number);
              return 1;
            end
          end
        end
      end
      error($sformatf("report %016x matches no crossing", word));
      return 0;
    endfunction

    // table commands
    function plan_t make_plan(int op, int status, int action, int effect_slot, int max_slots, bit exact, int target);
      plan_t plan;
      plan.op = op;
      plan.status = status;
      plan.action = action;
      plan.effect_slot = effect_slot;
      plan.max_slots = max_slots;
      plan.exact = exact;
      plan.target = target;
      plan.source = 0;
      return plan;
    endfunction

    function bit expect_status(int op, bit [31:0] word, int status, int index, int updated);
      if (int'(word[3:0]) != status
          || (index >= 0 && int'(word[27:16]) != index)
          || (updated >= 0 && int'(word[4]) != updated)) begin
        error($sformatf("command %0d status %s updated=%0d index=%03x, expected %s updated=%0d index=%03x",
                        op, status_name(int'(word[3:0])), word[4], word[27:16], status_name(status), updated, index));
        return 0;
      end
      return 1;
    endfunction

    // Plan a command from its status. Reports transferred before request_edge
    // no longer name their rows, and later lists the indices of the reports
    // transferred after the lookup slot and no later than the acknowledge.
    function plan_t plan(int op, bit [31:0] cmd, bit [127:0] data, bit [31:0] word, int request_edge, int later[$]);
      int status;
      int index;
      bit [31:0] key;
      int found;
      status = int'(word[3:0]);
      index = int'(word[27:16]);
      key = data[126:95];

      // drop reports that no later command can count
      while (retired.size() > 0 && retired[0].transfer_edge < request_edge) void'(retired.pop_front());
      case (op)
        OP_INSTALL: begin
          policy_t fields;
          int candidates[2];
          bit taken[2];
          int naming[2];
          bit allow_ok[2];
          bit allow_busy[2];
          bit allow_full;
          fields = policy_fields(data);
          if (policy_rejected(fields)) begin
            void'(expect_status(op, word, ST_POLICY, -1, 0));
            return make_plan(op, ST_POLICY, ACT_NONE, 0, 0, 1, 0);
          end
          found = find(key);
          if (found >= 0) begin
            void'(expect_status(op, word, ST_OK, found, 1));
            return make_plan(op, ST_OK, ACT_UPDATE, 2, 2, 1, found);
          end
          for (int way = 0; way < 2; way++) begin
            candidates[way] = candidate(key, way);
            taken[way] = valid_at(candidates[way]);
            naming[way] = taken[way] ? ROW_FREE : row_naming(candidates[way], request_edge, later);
            allow_ok[way] = 0;
            allow_busy[way] = 0;
          end
          allow_full = 0;

          // try every naming that the window leaves open
          for (int mask = 0; mask < 4; mask++) begin
            bit named[2];
            bit consistent;
            int free_way;
            consistent = 1;
            for (int way = 0; way < 2; way++) begin
              named[way] = mask[way];
              if (named[way] && naming[way] == ROW_FREE) consistent = 0;
              if (!named[way] && naming[way] == ROW_NAMED) consistent = 0;
            end
            if (!consistent) continue;
            free_way = -1;
            for (int way = 1; way >= 0; way--) if (!taken[way] && !named[way]) free_way = way;
            if (free_way >= 0) allow_ok[free_way] = 1;
            else if (named[0]) allow_busy[0] = 1;
            else if (named[1]) allow_busy[1] = 1;
            else allow_full = 1;
          end

          for (int way = 0; way < 2; way++) begin
            if (allow_ok[way] && status == ST_OK && index == candidates[way]) begin
              void'(expect_status(op, word, ST_OK, candidates[way], 0));
              return make_plan(op, ST_OK, ACT_INIT, 2, 2, 1, candidates[way]);
            end
            if (allow_busy[way] && status == ST_BUSY && index == candidates[way]) begin
              void'(expect_status(op, word, ST_BUSY, candidates[way], 0));
              return make_plan(op, ST_BUSY, ACT_NONE, 0, 1, 1, 0);
            end
          end
          if (allow_full && status == ST_FULL) begin
            void'(expect_status(op, word, ST_FULL, -1, 0));
            return make_plan(op, ST_FULL, ACT_NONE, 0, 1, 1, 0);
          end
          error({$sformatf("install status %s index=%03x, allowed OK@%03x:%0d OK@%03x:%0d", status_name(status), index,
                           candidates[0], allow_ok[0], candidates[1], allow_ok[1]),
                 $sformatf(" BUSY@%03x:%0d BUSY@%03x:%0d FULL:%0d", candidates[0], allow_busy[0], candidates[1],
                           allow_busy[1], allow_full)});
          return make_plan(op, status, ACT_NONE, 0, 2, 0, 0);
        end
        OP_REMOVE: begin
          found = find(key);
          if (found < 0) begin
            void'(expect_status(op, word, ST_ABSENT, -1, 0));
            return make_plan(op, ST_ABSENT, ACT_NONE, 0, 1, 1, 0);
          end
          void'(expect_status(op, word, ST_OK, found, 0));
          return make_plan(op, ST_OK, ACT_REMOVE, 2, 2, 1, found);
        end
        OP_READ: begin
          void'(expect_status(op, word, ST_OK, -1, 0));
          return make_plan(op, ST_OK, ACT_READ, 1, 1, 1, int'(cmd[15:4]));
        end
        OP_MOVE: begin
          int way;
          int destination;
          int naming;
          plan_t move_plan;
          way = int'(cmd[3]);
          found = find(key);
          if (found < 0) begin
            void'(expect_status(op, word, ST_ABSENT, -1, 0));
            return make_plan(op, ST_ABSENT, ACT_NONE, 0, 1, 1, 0);
          end
          if (((found >> 8) & 1) == way) begin
            void'(expect_status(op, word, ST_OK, -1, 0));
            return make_plan(op, ST_OK, ACT_NONE, 0, 1, 1, 0);
          end
          destination = candidate(key, way);
          if (valid_at(destination)) begin
            void'(expect_status(op, word, ST_TAKEN, -1, 0));
            return make_plan(op, ST_TAKEN, ACT_NONE, 0, 1, 1, 0);
          end
          naming = row_naming(destination, request_edge, later);
          if (naming == ROW_NAMED || (naming == ROW_EITHER && status == ST_BUSY)) begin
            void'(expect_status(op, word, ST_BUSY, destination, 0));
            return make_plan(op, ST_BUSY, ACT_NONE, 0, 1, 1, 0);
          end
          void'(expect_status(op, word, ST_OK, destination, 0));
          move_plan = make_plan(op, ST_OK, ACT_MOVE, 4, 4, 1, destination);
          move_plan.source = found;
          return move_plan;
        end
        OP_AGG_WRITE, OP_AGG_READ: begin
          if (int'(cmd[23:18]) >= num_agg) begin
            if (status == ST_ILLEGAL) return make_plan(op, ST_ILLEGAL, ACT_NONE, 0, 0, 1, 0);
            void'(expect_status(op, word, ST_OK, -1, 0));
            return make_plan(op, ST_OK, ACT_NONE, 0, 1, 1, 0);
          end
          void'(expect_status(op, word, ST_OK, -1, 0));
          return make_plan(op, ST_OK, op == OP_AGG_WRITE ? ACT_AGG_WRITE : ACT_AGG_READ, 1, 1, 1, 0);
        end
        default: begin
          void'(expect_status(op, word, ST_ILLEGAL, -1, 0));
          return make_plan(op, ST_ILLEGAL, ACT_NONE, 0, 0, 1, 0);
        end
      endcase
    endfunction

    // carry out a planned command at its slot, giving the expected result when it is defined
    function bit apply(plan_t plan, bit [31:0] cmd, bit [127:0] data, int stamp, output bit [63:0] result);
      int target;
      policy_t fields;
      longint c;
      longint p;
      target = plan.target;
      result = '0;
      case (plan.action)
        ACT_UPDATE: begin
          int old_th;
          old_th = int'(policy[target][17:0]);
          fields = policy_fields(data);
          refill(target, fields, stamp, c, p);
          write_back(target, c, p, stamp);
          policy[target] = policy_word(fields, 1);
          if (fields.th != old_th && fields.th != 0 && (byte_count[target] >> 16) >= fields.th)
            raise_report(target, REASON_INSTALLED, byte_count[target]);
          return 0;
        end
        ACT_INIT: begin
          fields = policy_fields(data);
          policy[target] = policy_word(fields, 1);
          tc[target] = longint'(fields.cbs) * 1024;
          tp[target] = longint'(fields.pbs) * 1024;
          bucket_stamp[target] = stamp;
          bucket_known[target] = 1;
          byte_count[target] = 0;
          packet_count[target] = 0;
          counter_known[target] = 1;
          idle[target][(stamp >> 17) & 1] = 1;
          idle[target][1 - ((stamp >> 17) & 1)] = 0;
          return 0;
        end
        ACT_REMOVE: begin
          policy[target] = '0;
          write_back(target, 0, 0, stamp);
          return 0;
        end
        ACT_READ: begin
          int select;
          bit valid;
          select = int'(cmd[17:16]);
          valid = valid_at(target);
          if (valid) begin
            refill(target, policy_fields(policy[target]), stamp, c, p);
            write_back(target, c, p, stamp);
          end else begin
            bucket_known[target] = 0;
          end
          case (select)
            0: result = policy[target][63:0];
            1: result = policy[target][127:64];
            2: begin
              if (!valid) return 0;
              result = {23'(tc[target]), 23'(tp[target]), 18'(bucket_stamp[target])};
            end
            default: begin
              if (!counter_known[target]) return 0;
              result = {40'(byte_count[target]), 24'(packet_count[target])};
            end
          endcase
          return 1;
        end
        ACT_MOVE: begin
          int source;
          source = plan.source;
          refill(source, policy_fields(policy[source]), stamp, c, p);
          policy[target] = policy[source];
          tc[target] = c;
          tp[target] = p;
          bucket_stamp[target] = stamp;
          bucket_known[target] = 1;
          byte_count[target] = byte_count[source];
          packet_count[target] = packet_count[source];
          counter_known[target] = counter_known[source];
          idle[target][(stamp >> 17) & 1] = 1;
          idle[target][1 - ((stamp >> 17) & 1)] = 0;
          policy[source] = '0;
          bucket_known[source] = 0;
          counter_known[source] = 0;
          foreach (crossings[i]) begin
            bit listed;
            listed = 0;
            for (int a = 0; a < crossings[i].alternate_count; a++)
              if (crossings[i].alternates[a] == source) listed = 1;
            if (listed && crossings[i].alternate_count < 4) begin
              crossings[i].alternates[crossings[i].alternate_count] = target;
              crossings[i].alternate_count++;
            end
          end
          return 0;
        end
        ACT_AGG_WRITE: begin
          int number;
          number = int'(cmd[23:18]);
          if (number >= num_agg) return 0;
          case (int'(cmd[25:24]))
            0: meter_rate[number] = longint'(data[19:0]);
            1: meter_burst[number] = longint'(data[23:0]);
            2: meter_tokens[number] = longint'(data[23:0]);
            default: begin
              meter_dropped_packets[number] = 0;
              meter_dropped_bytes[number] = 0;
            end
          endcase
          return 0;
        end
        ACT_AGG_READ: begin
          int number;
          number = int'(cmd[23:18]);
          if (number >= num_agg) return 0;
          case (int'(cmd[25:24]))
            0: result = {32'(meter_burst[number]), 32'(meter_rate[number])};
            1: result = 64'(meter_tokens[number]);
            2: result = 64'(meter_dropped_packets[number]);
            default: result = 64'(meter_dropped_bytes[number]);
          endcase
          return 1;
        end
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
