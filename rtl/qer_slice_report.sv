// Report-owed flags, report queue and the record of reports sent but not yet transferred

module qer_slice_report
  import qer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // index written by the stage-11 word
  input  logic [LOCAL_INDEX_BITS-1:0] write_index,

  // crossing or updated threshold from the stage-11 word
  input  logic                        cross_valid,
  input  logic [1:0]                  cross_reason,
  input  logic [BYTE_COUNT_BITS-1:0]  cross_bytes,

  // move from the stage-11 word, which carries the owed flag along
  input  logic                        move_valid,
  input  logic [LOCAL_INDEX_BITS-1:0] move_source,

  // owed flags of two rows of the stage-11 word, one in each way
  input  logic [7:0]                  query_row0,
  input  logic [7:0]                  query_row1,
  output logic                        query_owed0,
  output logic                        query_owed1,

  // the same two rows are named by a report still inside the block: owed,
  // queued, or sent and not yet transferred on rpt_data
  output logic                        query_named0,
  output logic                        query_named1,

  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  // one report of this slice was transferred on rpt_data, oldest first
  input  logic                        rpt_done,
  output logic [1:0]                  rpt_reason,
  output logic [LOCAL_INDEX_BITS-1:0] rpt_index,
  output logic [BYTE_COUNT_BITS-1:0]  rpt_bytes
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = SLICE_SESSIONS / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUP_SIZE);
  localparam int ENTRY_BITS = 2 + LOCAL_INDEX_BITS + BYTE_COUNT_BITS;
  localparam int SENT_BITS = $clog2(REPORT_SENT_DEPTH);

  logic [SLICE_SESSIONS-1:0] owed;

  assign query_owed0 = owed[{1'b0, query_row0}];
  assign query_owed1 = owed[{1'b1, query_row1}];

  // Find the lowest owed flag in two register stages: first within groups
  // of 32, then across the groups.
  logic [GROUPS-1:0]     group_any;
  logic [GROUP_BITS-1:0] group_first [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_SIZE-1:0] flags;
    logic [GROUP_BITS-1:0] first;

    assign flags = owed[group*GROUP_SIZE +: GROUP_SIZE];

    always_comb begin
      first = '0;
      for (int bit_index = GROUP_SIZE - 1; bit_index >= 0; bit_index--) begin
        if (flags[bit_index]) begin
          first = GROUP_BITS'(bit_index);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_any[group] <= 1'b0;
      end else begin
        group_any[group] <= |flags;
      end
      group_first[group] <= first;
    end
  end

  logic                        candidate_found;
  logic [LOCAL_INDEX_BITS-1:0] candidate_next;
  logic                        candidate_valid;
  logic [LOCAL_INDEX_BITS-1:0] candidate;

  always_comb begin
    candidate_found = 1'b0;
    candidate_next = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        candidate_found = 1'b1;
        candidate_next = {4'(group), group_first[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_found;
    end
    candidate <= candidate_next;
  end

  // Refill from the flags when the queue has room, no crossing enters and
  // no move runs. The candidate is two cycles old, so refill waits two
  // cycles after any flag was cleared.
  logic [REPORT_QUEUE_DEPTH-1:0] entry_valid;
  logic                          room;
  logic                          refill;
  logic                          defer;
  logic [1:0]                    recent_clear;

  assign room = !entry_valid[REPORT_QUEUE_DEPTH-1];
  assign refill = !cross_valid && !move_valid && room && candidate_valid && recent_clear == '0;
  assign defer = cross_valid && !room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_clear <= '0;
    end else begin
      recent_clear <= {recent_clear[0], refill || move_valid};
    end
  end

  // Clear the refilled or moved flag, and set the deferred or moved-to one
  logic [LOCAL_INDEX_BITS-1:0] clear_index;
  logic                        clear_en;
  logic                        set_en;
  logic                        set_value;
  logic                        source_owed;

  assign source_owed = move_source[LOCAL_INDEX_BITS-1] ? query_owed1 : query_owed0;
  assign clear_index = move_valid ? move_source : candidate;
  assign clear_en = move_valid || refill;
  assign set_en = move_valid || defer;
  assign set_value = !move_valid || source_owed;

  for (genvar session = 0; session < SLICE_SESSIONS; session++) begin : g_owed
    logic cleared;
    logic set;

    assign cleared = clear_en && clear_index == LOCAL_INDEX_BITS'(session);
    assign set = set_en && write_index == LOCAL_INDEX_BITS'(session);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[session] <= 1'b0;
      end else if (set) begin
        owed[session] <= set_value;
      end else if (cleared) begin
        owed[session] <= 1'b0;
      end
    end
  end

  // Shift the queue so that its head drives the outputs
  logic [ENTRY_BITS-1:0] entry [REPORT_QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] pushed;
  logic                  push;
  logic                  pop;

  assign push = (cross_valid && room) || refill;
  assign pushed = cross_valid ? {cross_reason, write_index, cross_bytes}
                              : {REASON_DEFERRED, candidate, BYTE_COUNT_BITS'(0)};
  assign pop = rpt_valid && rpt_ready;

  logic [ENTRY_BITS-1:0]         shifted [REPORT_QUEUE_DEPTH];
  logic [REPORT_QUEUE_DEPTH-1:0] shifted_valid;

  always_comb begin
    for (int position = 0; position < REPORT_QUEUE_DEPTH; position++) begin
      if (pop) begin
        shifted[position] = (position == REPORT_QUEUE_DEPTH - 1) ? entry[position] : entry[position + 1];
        shifted_valid[position] = (position == REPORT_QUEUE_DEPTH - 1) ? 1'b0 : entry_valid[position + 1];
      end else begin
        shifted[position] = entry[position];
        shifted_valid[position] = entry_valid[position];
      end
    end
  end

  // Push into the first free position after the shift
  for (genvar position = 0; position < REPORT_QUEUE_DEPTH; position++) begin : g_entry
    logic load;

    if (position == 0) begin : g_head
      assign load = push && !shifted_valid[0];
    end else begin : g_tail
      assign load = push && !shifted_valid[position] && shifted_valid[position - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[position] <= 1'b0;
        entry[position] <= '0;
      end else begin
        entry_valid[position] <= shifted_valid[position] || load;
        entry[position] <= load ? pushed : shifted[position];
      end
    end
  end

  // Reports sent and not yet transferred, in the order sent. The head is
  // offered only while the record has room, so once raised it stays up
  // until taken: the record only gains room before the transfer.
  logic [LOCAL_INDEX_BITS-1:0] sent_index [REPORT_SENT_DEPTH];
  logic [REPORT_SENT_DEPTH-1:0] sent_valid;
  logic [SENT_BITS-1:0]         sent_write;
  logic [SENT_BITS-1:0]         sent_read;

  assign rpt_valid = entry_valid[0] && !sent_valid[sent_write];
  assign {rpt_reason, rpt_index, rpt_bytes} = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write <= '0;
      sent_read <= '0;
    end else begin
      if (pop) begin
        sent_write <= sent_write + SENT_BITS'(1);
      end
      if (rpt_done) begin
        sent_read <= sent_read + SENT_BITS'(1);
      end
    end
  end

  for (genvar position = 0; position < REPORT_SENT_DEPTH; position++) begin : g_sent
    logic load;
    logic index_clk;

    assign load = pop && sent_write == SENT_BITS'(position);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_valid[position] <= 1'b0;
      end else if (load) begin
        sent_valid[position] <= 1'b1;
      end else if (rpt_done && sent_read == SENT_BITS'(position)) begin
        sent_valid[position] <= 1'b0;
      end
    end

    qer_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk) begin
      sent_index[position] <= rpt_index;
    end
  end

  // A row is named while its owed flag is set, a queued report names it or
  // a sent report not yet transferred names it
  function automatic logic named(logic [LOCAL_INDEX_BITS-1:0] local_index, logic owed_flag,
                                 logic [REPORT_QUEUE_DEPTH-1:0] queued_valid,
                                 logic [ENTRY_BITS-1:0] queued [REPORT_QUEUE_DEPTH],
                                 logic [REPORT_SENT_DEPTH-1:0] record_valid,
                                 logic [LOCAL_INDEX_BITS-1:0] record [REPORT_SENT_DEPTH]);
    logic found;
    found = owed_flag;
    for (int position = 0; position < REPORT_QUEUE_DEPTH; position++) begin
      if (queued_valid[position] && queued[position][BYTE_COUNT_BITS +: LOCAL_INDEX_BITS] == local_index) begin
        found = 1'b1;
      end
    end
    for (int position = 0; position < REPORT_SENT_DEPTH; position++) begin
      if (record_valid[position] && record[position] == local_index) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  assign query_named0 = named({1'b0, query_row0}, query_owed0, entry_valid, entry, sent_valid, sent_index);
  assign query_named1 = named({1'b1, query_row1}, query_owed1, entry_valid, entry, sent_valid, sent_index);

endmodule
