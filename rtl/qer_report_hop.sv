// Report merge hop below a pair of slices

module qer_report_hop
  import qer_pkg::*;
#(
  parameter int FIRST_SLICE = 0,
  parameter bit UPSTREAM = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  output logic                        rst_west_n,

  // merged reports from the hop to the west
  input  logic                        up_valid,
  output logic                        up_ready,
  input  logic [REPORT_BITS-1:0]      up_data,

  // the two slices of this pair
  input  logic                        local_valid [2],
  output logic                        local_ready [2],
  input  logic [1:0]                  local_reason [2],
  input  logic [LOCAL_INDEX_BITS-1:0] local_index [2],
  input  logic [BYTE_COUNT_BITS-1:0]  local_bytes [2],

  // towards the east end
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [REPORT_BITS-1:0]      out_data,

  // transfer notice from the east end: the slice of a report transferred on
  // rpt_data, handed to the slice that sent it
  input  logic                        done_valid,
  input  logic [2:0]                  done_slice,
  output logic                        local_done [2]
);

  // Take the reset one register further west. While this hop is in reset it
  // offers nothing downstream, so a report left from before the reset cannot
  // slip into a hop that has already been released.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_west_n = rst_q;

  // Input buffers: 0 upstream, 1 and 2 the local slices
  localparam int INPUTS = 3;

  logic                   head_valid [INPUTS];
  logic                   head_pop [INPUTS];
  logic [REPORT_BITS-1:0] head_data [INPUTS];

  if (UPSTREAM) begin : g_upstream
    qer_skid_buffer #(
      .WIDTH (REPORT_BITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_q),
      .scan_en   (scan_en),
      .in_valid  (up_valid),
      .in_ready  (up_ready),
      .in_data   (up_data),
      .out_valid (head_valid[0]),
      .out_ready (head_pop[0]),
      .out_data  (head_data[0])
    );
  end else begin : g_end
    assign up_ready = 1'b0;
    assign head_valid[0] = 1'b0;
    assign head_data[0] = '0;
  end

  for (genvar side = 0; side < 2; side++) begin : g_local
    qer_skid_buffer #(
      .WIDTH (REPORT_BITS)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_q),
      .scan_en   (scan_en),
      .in_valid  (local_valid[side]),
      .in_ready  (local_ready[side]),
      .in_data   ({local_reason[side], 3'(FIRST_SLICE + side), local_index[side], local_bytes[side]}),
      .out_valid (head_valid[side+1]),
      .out_ready (head_pop[side+1]),
      .out_data  (head_data[side+1])
    );
  end

  // Round-robin grant: the lowest request above the last input served, else the lowest request
  logic [1:0]         last_q;
  logic [INPUTS-1:0]  request;
  logic [INPUTS-1:0]  after_last;
  logic [INPUTS-1:0]  candidates;
  logic [INPUTS-1:0]  grant;

  always_comb begin
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      request[input_index] = head_valid[input_index] & rst_q;
      after_last[input_index] = input_index > int'(last_q);
    end
  end

  assign candidates = ((request & after_last) != '0) ? (request & after_last) : request;
  assign grant = candidates & ~(candidates - INPUTS'(1));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_q <= 2'd2;
    end else if (out_valid && out_ready) begin
      last_q <= grant[0] ? 2'd0 : (grant[1] ? 2'd1 : 2'd2);
    end
  end

  // Transfer notice, registered once beside the pair
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      local_done[0] <= 1'b0;
      local_done[1] <= 1'b0;
    end else begin
      local_done[0] <= done_valid && done_slice == 3'(FIRST_SLICE);
      local_done[1] <= done_valid && done_slice == 3'(FIRST_SLICE + 1);
    end
  end

  // Offer the granted head
  always_comb begin
    out_data = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      head_pop[input_index] = grant[input_index] & out_ready;
      if (grant[input_index]) begin
        out_data = out_data | head_data[input_index];
      end
    end
  end

  assign out_valid = |grant;

endmodule
