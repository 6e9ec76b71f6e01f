// Aggregate meters and verdict output, stages 15 and 16

module qer_agg_bank
  import qer_pkg::*;
#(
  parameter int NUM_AGG = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // stage-14 word
  input  logic                    merge_desc,
  input  logic                    merge_agg_write,
  input  logic                    merge_agg_read,
  input  logic [1:0]              merge_tick,
  input  logic [1:0]              merge_code,
  input  logic                    merge_nosess,
  input  logic [INDEX_BITS-1:0]   merge_index,
  input  logic [AGG_SEL_BITS-1:0] merge_agg,
  input  logic [15:0]             merge_len,
  input  logic [15:0]             merge_tag,

  // verdict port
  output logic                    vrd_valid,
  output logic [31:0]             vrd_data,

  // aggregate slot results towards the engine
  output logic                    result_valid,
  output logic [63:0]             result_data
);

  // Meters take a registered copy of the reset, since they are the widest load.
  // While it is low every meter loads its fields from the write bus and the
  // counter sum register, which then carry 0 because both are cleared by the
  // reset one edge ahead of this copy. No reset gate sits in front of each meter
  // register.
  logic meter_rst_n;

  always_ff @(posedge clk) begin
    meter_rst_n <= rst_n;
  end

  // Stage-15 word
  logic                    desc_q;
  logic                    agg_write_q;
  logic                    agg_read_q;
  logic                    clear_q;
  logic                    agg_drop;
  logic [1:0]              code_q;
  logic                    nosess_q;
  logic [INDEX_BITS-1:0]   index_q;
  logic [15:0]             len_q;
  logic [15:0]             tag_q;
  logic [1:0]              field_q;
  logic [AGG_SEL_BITS-1:0] select_q;

  // Meters
  logic [1:0]                 field;
  logic [AGG_TOKEN_BITS-1:0]  write_data;
  logic [NUM_AGG-1:0]         dropped;
  logic [NUM_AGG-1:0]         hit;
  logic [AGG_PACKET_BITS-1:0] packets_next;
  logic [AGG_BYTE_BITS-1:0]   bytes_next;
  logic [AGG_RATE_BITS-1:0]   rate [NUM_AGG];
  logic [AGG_TOKEN_BITS-1:0]  burst [NUM_AGG];
  logic [AGG_TOKEN_BITS-1:0]  tokens [NUM_AGG];
  logic [AGG_PACKET_BITS-1:0] packets [NUM_AGG];
  logic [AGG_BYTE_BITS-1:0]   bytes [NUM_AGG];

  // Declare the counter update ahead of the meters that take it. Named before
  // its declaration, it reads as an undriven implicit net of each generate
  // block in some tools, which then never load the dropped counters.
  logic                       sum_valid_q;

  assign field = merge_len[15:14];
  assign write_data = {merge_len[7:0], merge_tag};

  for (genvar meter = 0; meter < NUM_AGG; meter++) begin : g_meter
    qer_agg_meter #(
      .INDEX (meter)
    ) u_meter (
      .clk          (clk),
      .rst_n        (meter_rst_n),
      .scan_en      (scan_en),
      .select       (merge_agg),
      .charge_valid (merge_desc),
      .write_valid  (merge_agg_write),
      .field        (field),
      .write_data   (write_data),
      .length       (merge_len),
      .tick         (merge_tick[meter >= NUM_AGG / 2]),
      .dropped      (dropped[meter]),
      .hit          (hit[meter]),
      .update       (sum_valid_q),
      .packets_next (packets_next),
      .bytes_next   (bytes_next),
      .rate         (rate[meter]),
      .burst        (burst[meter]),
      .tokens       (tokens[meter]),
      .packets      (packets[meter]),
      .bytes        (bytes[meter])
    );
  end

  // Stage 15: aggregate decision, registered in the meters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_q <= 1'b0;
      agg_write_q <= 1'b0;
      agg_read_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      desc_q <= merge_desc;
      agg_write_q <= merge_agg_write;
      agg_read_q <= merge_agg_read;
      clear_q <= merge_agg_write & (field == AGG_FIELD_CLEAR);
    end
  end

  logic stage15_clk;

  qer_clock_gate u_stage15_gate (
    .clk       (clk),
    .enable    (merge_desc | merge_agg_write | merge_agg_read),
    .scan_en   (scan_en),
    .gated_clk (stage15_clk)
  );

  always_ff @(posedge stage15_clk) begin
    code_q <= merge_code;
    nosess_q <= merge_nosess;
    index_q <= merge_index;
    len_q <= merge_len;
    tag_q <= merge_tag;
    field_q <= field;
    select_q <= merge_agg;
  end

  // Pick the meter of the stage-15 word, for a dropped-counter update or a read.
  // At most one meter is hit, so the pick is an AND-OR over the meters. It
  // gathers from the whole band, so it lands in a register of its own and the
  // add follows in the next cycle.
  logic [AGG_RATE_BITS-1:0]   picked_rate;
  logic [AGG_TOKEN_BITS-1:0]  picked_burst;
  logic [AGG_TOKEN_BITS-1:0]  picked_tokens;
  logic [AGG_PACKET_BITS-1:0] picked_packets;
  logic [AGG_BYTE_BITS-1:0]   picked_bytes;

  always_comb begin
    picked_rate = '0;
    picked_burst = '0;
    picked_tokens = '0;
    picked_packets = '0;
    picked_bytes = '0;
    for (int meter = 0; meter < NUM_AGG; meter++) begin
      picked_rate = picked_rate | ({AGG_RATE_BITS{hit[meter]}} & rate[meter]);
      picked_burst = picked_burst | ({AGG_TOKEN_BITS{hit[meter]}} & burst[meter]);
      picked_tokens = picked_tokens | ({AGG_TOKEN_BITS{hit[meter]}} & tokens[meter]);
      picked_packets = picked_packets | ({AGG_PACKET_BITS{hit[meter]}} & packets[meter]);
      picked_bytes = picked_bytes | ({AGG_BYTE_BITS{hit[meter]}} & bytes[meter]);
    end
  end

  // Stage 16: pick register and the word that follows it
  logic                       update;
  logic                       update_q;
  logic                       agg_write_late_q;
  logic                       agg_read_late_q;
  logic                       clear_late_q;
  logic [1:0]                 field_late_q;
  logic [AGG_SEL_BITS-1:0]    select_late_q;
  logic [15:0]                len_late_q;
  logic                       forward_near;
  logic                       forward_far;
  logic                       take_sum_q;
  logic                       take_far_q;
  logic                       take_pick_q;
  logic [AGG_SEL_BITS-1:0]    sum_select_q;
  logic                       pick_load;
  logic                       late_clk;
  logic                       pick_clk;
  logic [AGG_RATE_BITS-1:0]   pick_rate_q;
  logic [AGG_TOKEN_BITS-1:0]  pick_burst_q;
  logic [AGG_TOKEN_BITS-1:0]  pick_tokens_q;
  logic [AGG_PACKET_BITS-1:0] pick_packets_q;
  logic [AGG_BYTE_BITS-1:0]   pick_bytes_q;

  assign agg_drop = |dropped;
  assign update = (desc_q & agg_drop) | clear_q;
  assign pick_load = (desc_q & agg_drop) | agg_read_q;
  assign forward_near = update_q & (select_late_q == select_q);
  assign forward_far = sum_valid_q & (sum_select_q == select_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      agg_write_late_q <= 1'b0;
      agg_read_late_q <= 1'b0;
      clear_late_q <= 1'b0;
    end else begin
      update_q <= update;
      agg_write_late_q <= agg_write_q;
      agg_read_late_q <= agg_read_q;
      clear_late_q <= clear_q;
    end
  end

  qer_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (desc_q | agg_write_q | agg_read_q),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    field_late_q <= field_q;
    select_late_q <= select_q;
    len_late_q <= len_q;
    take_sum_q <= forward_near;
    take_far_q <= forward_far & ~forward_near;
    take_pick_q <= ~forward_far & ~forward_near;
  end

  qer_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (pick_load),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_rate_q <= picked_rate;
    pick_burst_q <= picked_burst;
    pick_tokens_q <= picked_tokens;
    pick_packets_q <= picked_packets;
    pick_bytes_q <= picked_bytes;
  end

  // Dropped counters: add at stage 17 into a sum register, which the meter
  // takes at edge 18. The sum register keeps the wide broadcast out of the
  // add. The pick misses the sums of the two words ahead, which the meter
  // does not yet hold, so a word on the meter of either takes the younger one.
  // Both matches are decided beside the pick and registered one-hot, so the
  // add starts from registers behind a single AND-OR.
  logic                       sum_clk;
  logic                       sum_far_clk;
  logic [AGG_PACKET_BITS-1:0] packets_sum_q;
  logic [AGG_BYTE_BITS-1:0]   bytes_sum_q;
  logic [AGG_PACKET_BITS-1:0] packets_far_q;
  logic [AGG_BYTE_BITS-1:0]   bytes_far_q;
  logic [AGG_PACKET_BITS-1:0] base_packets;
  logic [AGG_BYTE_BITS-1:0]   base_bytes;

  assign base_packets = ({AGG_PACKET_BITS{take_sum_q}} & packets_sum_q)
                      | ({AGG_PACKET_BITS{take_far_q}} & packets_far_q)
                      | ({AGG_PACKET_BITS{take_pick_q}} & pick_packets_q);
  assign base_bytes = ({AGG_BYTE_BITS{take_sum_q}} & bytes_sum_q)
                    | ({AGG_BYTE_BITS{take_far_q}} & bytes_far_q)
                    | ({AGG_BYTE_BITS{take_pick_q}} & pick_bytes_q);

  assign packets_next = packets_sum_q;
  assign bytes_next = bytes_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= update_q;
    end
  end

  qer_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (update_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n || clear_late_q) begin
      packets_sum_q <= '0;
      bytes_sum_q <= '0;
    end else begin
      packets_sum_q <= base_packets + AGG_PACKET_BITS'(1);
      bytes_sum_q <= base_bytes + {(AGG_BYTE_BITS - 16)'(0), len_late_q};
    end
    sum_select_q <= select_late_q;
  end

  qer_clock_gate u_sum_far_gate (
    .clk       (clk),
    .enable    (sum_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sum_far_clk)
  );

  always_ff @(posedge sum_far_clk) begin
    packets_far_q <= packets_sum_q;
    bytes_far_q <= bytes_sum_q;
  end

  // Stage 16: verdict output register
  logic       vrd_valid_q;
  logic       output_clk;
  logic [1:0] final_code;

  assign final_code = agg_drop ? CODE_DROP : code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid_q <= 1'b0;
    end else begin
      vrd_valid_q <= desc_q;
    end
  end

  qer_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (desc_q),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vrd_data <= {final_code, nosess_q, agg_drop, index_q, tag_q};
  end

  assign vrd_valid = vrd_valid_q & port_rst_n;

  // Stage 17: aggregate slot result, from the pick register. A write returns
  // an empty result to mark its completion.
  logic        result_clk;
  logic [63:0] read_word;

  always_comb begin
    case (field_late_q)
      2'd0: read_word = {8'd0, pick_burst_q, 12'd0, pick_rate_q};
      2'd1: read_word = {40'd0, pick_tokens_q};
      2'd2: read_word = {32'd0, base_packets};
      default: read_word = {24'd0, base_bytes};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= agg_write_late_q | agg_read_late_q;
    end
  end

  qer_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (agg_write_late_q | agg_read_late_q),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= agg_read_late_q ? read_word : '0;
  end

endmodule
