// Tag and length delay line, stages 2 to 13

module qer_delay_line #(
  parameter int FIRST = 2,
  parameter int LAST = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // stage-1 word
  input  logic        in_desc,
  input  logic        in_agg_write,
  input  logic        in_agg_read,
  input  logic        in_tick,
  input  logic [15:0] in_len,
  input  logic [15:0] in_tag,

  // stage-13 word
  output logic        out_desc,
  output logic        out_agg_write,
  output logic        out_agg_read,
  output logic        out_tick,
  output logic [15:0] out_len,
  output logic [15:0] out_tag
);

  // The flags hold the verdict valid. They are reset in every stage at once,
  // so no descriptor in flight at a reset reaches the verdict port.
  // Each stage's registers are declared in its own generate block, and the
  // arrays below are wires only, so every reader names a register after its
  // stage (g_stage[5].len_q is stage 5).
  logic        desc [FIRST-1:LAST];
  logic        agg_write [FIRST-1:LAST];
  logic        agg_read [FIRST-1:LAST];
  logic        tick [FIRST-1:LAST];
  logic [15:0] len [FIRST-1:LAST];
  logic [15:0] tag [FIRST-1:LAST];

  assign desc[FIRST-1] = in_desc;
  assign agg_write[FIRST-1] = in_agg_write;
  assign agg_read[FIRST-1] = in_agg_read;
  assign tick[FIRST-1] = in_tick;
  assign len[FIRST-1] = in_len;
  assign tag[FIRST-1] = in_tag;

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
    logic desc_q;
    logic agg_write_q;
    logic agg_read_q;
    logic tick_q;
    logic load;
    logic data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_q <= 1'b0;
        agg_write_q <= 1'b0;
        agg_read_q <= 1'b0;
        tick_q <= 1'b0;
      end else begin
        desc_q <= desc[stage-1];
        agg_write_q <= agg_write[stage-1];
        agg_read_q <= agg_read[stage-1];
        tick_q <= tick[stage-1];
      end
    end

    assign load = desc[stage-1] | agg_write[stage-1] | agg_read[stage-1];

    qer_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    logic [15:0] len_q;
    logic [15:0] tag_q;

    always_ff @(posedge data_clk) begin
      len_q <= len[stage-1];
      tag_q <= tag[stage-1];
    end

    assign desc[stage] = desc_q;
    assign agg_write[stage] = agg_write_q;
    assign agg_read[stage] = agg_read_q;
    assign tick[stage] = tick_q;
    assign len[stage] = len_q;
    assign tag[stage] = tag_q;
  end

  assign out_desc = desc[LAST];
  assign out_agg_write = agg_write[LAST];
  assign out_agg_read = agg_read[LAST];
  assign out_tick = tick[LAST];
  assign out_len = len[LAST];
  assign out_tag = tag[LAST];

endmodule
