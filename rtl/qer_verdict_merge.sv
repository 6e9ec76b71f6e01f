// Verdict merge, stage 14

module qer_verdict_merge
  import qer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        reset_pin_n,
  input  logic                        scan_en,

  // stage-13 taps
  input  logic                        tap_valid [SLICES],
  input  logic [1:0]                  tap_code [SLICES],
  input  logic                        tap_nosess [SLICES],
  input  logic [LOCAL_INDEX_BITS-1:0] tap_index [SLICES],
  input  logic [AGG_SEL_BITS-1:0]     tap_agg [SLICES],

  // stage-13 end of the delay line
  input  logic                        line_desc,
  input  logic                        line_agg_write,
  input  logic                        line_agg_read,
  input  logic                        line_tick,
  input  logic [15:0]                 line_len,
  input  logic [15:0]                 line_tag,

  // stage-14 word, broadcast to the meters
  output logic                        merge_desc,
  output logic                        merge_agg_write,
  output logic                        merge_agg_read,
  // one copy for each half of the meters, west then east, because one register's broadcast to all
  // the token loops took over 300 ps across the band
  output logic [1:0]                  merge_tick,
  output logic [1:0]                  merge_code,
  output logic                        merge_nosess,
  output logic [INDEX_BITS-1:0]       merge_index,
  output logic [AGG_SEL_BITS-1:0]     merge_agg,
  output logic [15:0]                 merge_len,
  output logic [15:0]                 merge_tag
);

  // OR the taps together, at most one is valid in a cycle
  logic [1:0]              code;
  logic                    nosess;
  logic [INDEX_BITS-1:0]   index;
  logic [AGG_SEL_BITS-1:0] agg;
  logic [SLICES-1:0]       valid;

  always_comb begin
    code = '0;
    nosess = 1'b0;
    index = '0;
    agg = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      valid[slice] = tap_valid[slice];
      if (tap_valid[slice]) begin
        code = code | tap_code[slice];
        nosess = nosess | tap_nosess[slice];
        agg = agg | tap_agg[slice];
        if (!tap_nosess[slice]) begin
          index = index | {3'(slice), tap_index[slice]};
        end
      end
    end
  end

  // An aggregate slot carries {field, meter, data} in its length and tag
  logic load;
  logic data_clk;
  logic slot;

  assign slot = line_agg_write | line_agg_read;
  assign load = line_desc | slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_desc <= 1'b0;
      merge_agg_write <= 1'b0;
      merge_agg_read <= 1'b0;
      merge_tick <= '0;
    end else begin
      merge_desc <= line_desc;
      merge_agg_write <= line_agg_write;
      merge_agg_read <= line_agg_read;
      merge_tick <= {2{line_tick}};
    end
  end

  qer_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // The meters reload from the length and tag while their reset copy is low,
  // one edge after this one, so these are cleared by the reset.
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      merge_len <= '0;
      merge_tag <= '0;
    end else begin
      merge_len <= line_len;
      merge_tag <= line_tag;
    end
  end

  always_ff @(posedge data_clk) begin
    merge_code <= code;
    merge_nosess <= nosess;
    merge_index <= index;
    merge_agg <= slot ? line_len[13:8] : agg;
  end

  // Every descriptor in the delay line meets exactly one slice verdict.
  // The check also waits for the reset pin, because before the first reset
  // has reached the synchronizers every register may hold anything.
  always_ff @(posedge clk) begin
    if (reset_pin_n && rst_n && line_desc) begin
      assert (valid != '0 && (valid & (valid - SLICES'(1))) == '0)
        else $error("verdict merge: %b slice verdicts for one descriptor", valid);
    end
  end

endmodule
