// Session slice

module qer_slice
  import qer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,

  // stage-3 word
  input  logic                        in_valid,
  input  logic                        in_cmd,
  input  logic [31:0]                 in_key,
  input  logic [7:0]                  in_row0,
  input  logic [7:0]                  in_row1,
  input  logic [15:0]                 in_len,
  input  logic [STAMP_BITS-1:0]       in_stamp,
  input  logic                        in_half_clear,
  input  logic                        in_half,

  // control spine
  input  logic                        ctl_valid,
  input  logic [2:0]                  ctl_kind,
  input  logic [31:0]                 ctl_data,

  // stage-12 verdict
  output logic                        out_valid,
  output logic [1:0]                  out_code,
  output logic                        out_nosess,
  output logic [LOCAL_INDEX_BITS-1:0] out_index,
  output logic [AGG_SEL_BITS-1:0]     out_agg,

  // reports
  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  input  logic                        rpt_done,
  output logic [1:0]                  rpt_reason,
  output logic [LOCAL_INDEX_BITS-1:0] rpt_index,
  output logic [BYTE_COUNT_BITS-1:0]  rpt_bytes,

  // command slot result
  output logic                        res_valid,
  output logic [63:0]                 res_data,

  output logic                        clear_done
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  localparam int FIRST = 4;
  localparam int LAST = 11;

  // Stage valid, slot and half-clear bits, ungated and reset. The half
  // clear travels in every word, valid or not.
  logic [LAST:FIRST] valid;
  logic [LAST:FIRST] slot;
  logic [LAST:FIRST] half_clear;
  logic [LAST:FIRST] half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      slot <= '0;
      half_clear <= '0;
      half <= '0;
    end else begin
      valid <= {valid[LAST-1:FIRST], in_valid};
      slot <= {slot[LAST-1:FIRST], in_valid && in_cmd};
      half_clear <= {half_clear[LAST-1:FIRST], in_half_clear};
      half <= {half[LAST-1:FIRST], in_half};
    end
  end

  // Gate each stage's data registers by the valid of the word they load,
  // and the slot results by the slot bit
  logic [LAST+1:FIRST] stage_clk;
  logic [LAST:FIRST+1] slot_clk;
  logic [LAST+1:FIRST] stage_load;
  logic [LAST:FIRST+1] slot_load;

  assign stage_load = {valid, in_valid} | {(LAST - FIRST + 2){!rst_n}};
  assign slot_load = (valid[LAST-1:FIRST] & slot[LAST-1:FIRST]) | {(LAST - FIRST){!rst_n}};

  for (genvar stage = FIRST; stage <= LAST + 1; stage++) begin : g_stage_gate
    qer_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  for (genvar stage = FIRST + 1; stage <= LAST; stage++) begin : g_slot_gate
    qer_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[stage])
    );
  end

  // Command staging and key table
  logic [POLICY_BITS-1:0]       staged_policy;
  logic [CONTROL_WORD_BITS-1:0] staged_control;
  logic [POLICY_BITS-1:0]       table_data0;
  logic [POLICY_BITS-1:0]       table_data1;

  qer_slice_command u_command (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctl_valid      (ctl_valid),
    .ctl_kind       (ctl_kind),
    .ctl_data       (ctl_data),
    .in_valid       (in_valid),
    .in_cmd         (in_cmd),
    .in_row0        (in_row0),
    .in_row1        (in_row1),
    .staged_policy  (staged_policy),
    .staged_control (staged_control),
    .table_data0    (table_data0),
    .table_data1    (table_data1),
    .clear_done     (clear_done)
  );

  // Stages 4 and 5: key compare and policy register
  logic                        s5_hit;
  logic                        s5_reader;
  logic                        s5_init;
  logic                        s5_move;
  logic                        s5_update;
  logic                        s5_read;
  logic                        s5_lookup;
  logic                        s5_th_changed;
  logic [1:0]                  s5_word;
  logic [LOCAL_INDEX_BITS-1:0] s5_read_index;
  logic [LOCAL_INDEX_BITS-1:0] s5_write_index;
  logic                        s5_gate;
  logic [AGG_SEL_BITS-1:0]     s5_agg;
  logic [RATE_BITS-1:0]        s5_cir;
  logic [RATE_BITS-1:0]        s5_pir;
  logic [BURST_BITS-1:0]       s5_cbs;
  logic [BURST_BITS-1:0]       s5_pbs;
  logic [TH_BITS-1:0]          s5_th;
  logic [15:0]                 s5_len;
  logic [STAMP_BITS-1:0]       s5_stamp;
  logic [63:0]                 s5_aux;

  qer_slice_lookup u_lookup (
    .stage4_clk      (stage_clk[4]),
    .stage5_clk      (stage_clk[5]),
    .stage5_slot_clk (slot_clk[5]),
    .in_cmd          (in_cmd),
    .in_key          (in_key),
    .in_row0         (in_row0),
    .in_row1         (in_row1),
    .in_len          (in_len),
    .in_stamp        (in_stamp),
    .staged_policy   (staged_policy),
    .staged_control  (staged_control),
    .table_data0     (table_data0),
    .table_data1     (table_data1),
    .s5_hit          (s5_hit),
    .s5_reader       (s5_reader),
    .s5_init         (s5_init),
    .s5_move         (s5_move),
    .s5_update       (s5_update),
    .s5_read         (s5_read),
    .s5_lookup       (s5_lookup),
    .s5_th_changed   (s5_th_changed),
    .s5_word         (s5_word),
    .s5_read_index   (s5_read_index),
    .s5_write_index  (s5_write_index),
    .s5_gate         (s5_gate),
    .s5_agg          (s5_agg),
    .s5_cir          (s5_cir),
    .s5_pir          (s5_pir),
    .s5_cbs          (s5_cbs),
    .s5_pbs          (s5_pbs),
    .s5_th           (s5_th),
    .s5_len          (s5_len),
    .s5_stamp        (s5_stamp),
    .s5_aux          (s5_aux)
  );

  // Words carried from stage 6 to stage 11
  logic [FORWARD_DEPTH-1:0]         s6_match;
  logic                             s6_forward_loop;
  logic [FORWARD_DEPTH-2:0]         s6_forward_select;
  logic                             s6_forwarded;
  logic [STAMP_BITS-1:0]            s6_base_stamp;

  for (genvar stage = 6; stage <= LAST; stage++) begin : g_word
    logic                        hit;
    logic                        init;
    logic                        move;
    logic                        update;
    logic                        read;
    logic                        lookup;
    logic                        th_changed;
    logic [1:0]                  word;
    logic [LOCAL_INDEX_BITS-1:0] read_index;
    logic [LOCAL_INDEX_BITS-1:0] write_index;
    logic [AGG_SEL_BITS-1:0]     agg;
    logic [TH_BITS-1:0]          th;
    logic [15:0]                 len;
    logic [STAMP_BITS-1:0]       stamp;
    logic [63:0]                 aux;
    logic                        forward_loop;
    logic [FORWARD_DEPTH-2:0]    forward_select;

    if (stage == 6) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        hit <= s5_hit;
        init <= s5_init;
        move <= s5_move;
        update <= s5_update;
        read <= s5_read;
        lookup <= s5_lookup;
        th_changed <= s5_th_changed;
        word <= s5_word;
        read_index <= s5_read_index;
        write_index <= s5_write_index;
        agg <= s5_agg;
        th <= s5_th;
        len <= s5_len;
        stamp <= s5_stamp;
      end

      always_ff @(posedge slot_clk[stage]) begin
        aux <= s5_aux;
      end

      assign forward_loop = s6_forward_loop;
      assign forward_select = s6_forward_select;
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        hit <= g_word[stage-1].hit;
        init <= g_word[stage-1].init;
        move <= g_word[stage-1].move;
        update <= g_word[stage-1].update;
        read <= g_word[stage-1].read;
        lookup <= g_word[stage-1].lookup;
        th_changed <= g_word[stage-1].th_changed;
        word <= g_word[stage-1].word;
        read_index <= g_word[stage-1].read_index;
        write_index <= g_word[stage-1].write_index;
        agg <= g_word[stage-1].agg;
        th <= g_word[stage-1].th;
        len <= g_word[stage-1].len;
        stamp <= g_word[stage-1].stamp;
        forward_loop <= g_word[stage-1].forward_loop;
        forward_select <= g_word[stage-1].forward_select;
      end

      always_ff @(posedge slot_clk[stage]) begin
        aux <= g_word[stage-1].aux;
      end
    end
  end

  // Policy rates, carried one stage to the meter
  logic                  s6_gate;
  logic [RATE_BITS-1:0]  s6_cir;
  logic [RATE_BITS-1:0]  s6_pir;
  logic [BURST_BITS-1:0] s6_cbs;
  logic [BURST_BITS-1:0] s6_pbs;

  always_ff @(posedge stage_clk[6]) begin
    s6_gate <= s5_gate;
    s6_cir <= s5_cir;
    s6_pir <= s5_pir;
    s6_cbs <= s5_cbs;
    s6_pbs <= s5_pbs;
  end

  // Stage 6: forwarding match against the older writers in stages 6 to 11
  logic [FORWARD_DEPTH-1:0]                  older_writer;
  logic [FORWARD_DEPTH*LOCAL_INDEX_BITS-1:0] older_index;
  logic [FORWARD_DEPTH*STAMP_BITS-1:0]       older_stamp;

  for (genvar distance = 1; distance <= FORWARD_DEPTH; distance++) begin : g_older
    assign older_writer[distance-1] = valid[5+distance] && g_word[5+distance].hit;
    assign older_index[(distance-1)*LOCAL_INDEX_BITS +: LOCAL_INDEX_BITS] = g_word[5+distance].write_index;
    assign older_stamp[(distance-1)*STAMP_BITS +: STAMP_BITS] = g_word[5+distance].stamp;
  end

  logic [3:0]                       state_read_en;
  logic [STATE_ROW_BITS-1:0]        state_read_row;
  qer_slice_forward u_forward (
    .stage6_clk        (stage_clk[6]),
    .s5_valid          (valid[5]),
    .s5_reader         (s5_reader),
    .s5_read_index     (s5_read_index),
    .older_writer      (older_writer),
    .older_index       (older_index),
    .older_stamp       (older_stamp),
    .state_read_en     (state_read_en),
    .state_read_row    (state_read_row),
    .s6_match          (s6_match),
    .s6_forward_loop   (s6_forward_loop),
    .s6_forward_select (s6_forward_select),
    .s6_forwarded      (s6_forwarded),
    .s6_base_stamp     (s6_base_stamp)
  );

  // Bucket and counter macros
  logic [63:0]              bucket_read_data;
  logic [63:0]              count_read_data;
  logic [3:0]               state_write_en;
  logic [2*TOKEN_BITS-1:0]  tokens11;
  logic [63:0]              s11_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write_en <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        state_write_en[macro] <= valid[10] && g_word[10].hit
                                 && g_word[10].write_index[LOCAL_INDEX_BITS-1 -: 2] == 2'(macro);
      end
    end
  end

  qer_slice_state u_state (
    .clk               (clk),
    .read_en           (state_read_en),
    .read_row          (state_read_row),
    .read_macro        (g_word[6].read_index[LOCAL_INDEX_BITS-1 -: 2]),
    .bucket_read_data  (bucket_read_data),
    .count_read_data   (count_read_data),
    .write_en          (state_write_en),
    .write_row         (g_word[11].write_index[STATE_ROW_BITS-1:0]),
    .bucket_write_data ({tokens11, g_word[11].stamp}),
    .count_write_data  (s11_counts)
  );

  // Idle flags: the view of the stage-6 word and the stage-11 write-back.
  // The word leaving stage 11 is kept one more cycle, because its write-back
  // lands after the stage-5 word has read the flags.
  logic       s12_half_clear;
  logic       s12_half;
  logic       s12_stamp_half;
  logic       s12_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s12_half_clear <= 1'b0;
      s12_half <= 1'b0;
    end else begin
      s12_half_clear <= half_clear[11];
      s12_half <= half[11];
    end
  end

  always_ff @(posedge stage_clk[12]) begin
    s12_stamp_half <= g_word[11].stamp[STAMP_BITS-1];
    s12_fresh <= g_word[11].init || g_word[11].move;
  end

  logic                     view_full;
  logic [FORWARD_DEPTH-1:0] pending_stamp_half;
  logic [FORWARD_DEPTH-1:0] pending_fresh;

  for (genvar distance = 1; distance < FORWARD_DEPTH; distance++) begin : g_pending
    assign pending_stamp_half[distance-1] = g_word[6+distance].stamp[STAMP_BITS-1];
    assign pending_fresh[distance-1] = g_word[6+distance].init || g_word[6+distance].move;
  end

  assign pending_stamp_half[FORWARD_DEPTH-1] = s12_stamp_half;
  assign pending_fresh[FORWARD_DEPTH-1] = s12_fresh;

  qer_slice_idle u_idle (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage6_clk         (stage_clk[6]),
    .read_index         (s5_read_index),
    .view_half_clear    (half_clear[6]),
    .view_half          (half[6]),
    .pending_match      (s6_match),
    .pending_stamp_half (pending_stamp_half),
    .pending_fresh      (pending_fresh),
    .pending_half_clear ({s12_half_clear, half_clear[11:7]}),
    .pending_half       ({s12_half, half[11:7]}),
    .view_full          (view_full),
    .wb_write           (valid[11] && g_word[11].hit),
    .wb_index           (g_word[11].write_index),
    .wb_stamp_half      (g_word[11].stamp[STAMP_BITS-1]),
    .wb_fresh           (g_word[11].init || g_word[11].move),
    .wb_half_clear      (half_clear[11]),
    .wb_half            (half[11])
  );

  // Stages 7 to 10: meter
  logic [2*TOKEN_BITS-1:0] s10_tokens;
  logic [1:0]              s10_code;
  logic [2*TOKEN_BITS-1:0] tokens12;
  logic [2*TOKEN_BITS-1:0] tokens13;
  logic [2*TOKEN_BITS-1:0] tokens14;

  qer_slice_meter u_meter (
    .stage7_clk        (stage_clk[7]),
    .stage8_clk        (stage_clk[8]),
    .stage9_clk        (stage_clk[9]),
    .stage10_clk       (stage_clk[10]),
    .s6_stamp          (g_word[6].stamp),
    .s6_forwarded      (s6_forwarded),
    .s6_base_stamp     (s6_base_stamp),
    .s6_init           (g_word[6].init),
    .s6_gate           (s6_gate),
    .s6_cir            (s6_cir),
    .s6_pir            (s6_pir),
    .s6_cbs            (s6_cbs),
    .s6_pbs            (s6_pbs),
    .s6_len            (g_word[6].len),
    .bucket_read_data  (bucket_read_data),
    .view_full         (view_full),
    .s8_forward_select (g_word[8].forward_select),
    .s8_forward_loop   (g_word[8].forward_loop),
    .tokens11          (tokens11),
    .tokens12          (tokens12),
    .tokens13          (tokens13),
    .tokens14          (tokens14),
    .s10_tokens        (s10_tokens),
    .s10_code          (s10_code)
  );

  // Stages 7 to 11: counters
  logic [63:0] counts12;
  logic [63:0] counts13;
  logic [63:0] counts14;
  logic [63:0] counts15;
  logic        s11_report;
  logic [1:0]  s11_reason;

  qer_slice_counter u_counter (
    .stage7_clk        (stage_clk[7]),
    .stage8_clk        (stage_clk[8]),
    .stage9_clk        (stage_clk[9]),
    .stage10_clk       (stage_clk[10]),
    .stage11_clk       (stage_clk[11]),
    .count_read_data   (count_read_data),
    .s9_init           (g_word[9].init),
    .s9_th             (g_word[9].th),
    .s9_forward_select (g_word[9].forward_select),
    .s10_packet        (!slot[10]),
    .s10_hit           (g_word[10].hit),
    .s10_code          (s10_code),
    .s10_len           (g_word[10].len),
    .s10_update        (g_word[10].update),
    .s10_th_changed    (g_word[10].th_changed),
    .s10_forward_loop  (g_word[10].forward_loop),
    .counts12          (counts12),
    .counts13          (counts13),
    .counts14          (counts14),
    .counts15          (counts15),
    .s11_counts        (s11_counts),
    .s11_report        (s11_report),
    .s11_reason        (s11_reason)
  );

  // Stage 11 onwards: write registers and the writer history
  qer_slice_history u_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage11_clk (stage_clk[11]),
    .s10_tokens  (s10_tokens),
    .s11_write   (valid[11] && g_word[11].hit),
    .s11_counts  (s11_counts),
    .tokens11    (tokens11),
    .tokens12    (tokens12),
    .tokens13    (tokens13),
    .tokens14    (tokens14),
    .counts12    (counts12),
    .counts13    (counts13),
    .counts14    (counts14),
    .counts15    (counts15)
  );

  logic [1:0] s11_code;

  always_ff @(posedge stage_clk[11]) begin
    s11_code <= s10_code;
  end

  // Reports
  logic owed0;
  logic owed1;
  logic named0;
  logic named1;

  // Query the owed flags of a lookup's two rows, or of a move's source
  logic [7:0] query_row0;
  logic [7:0] query_row1;

  assign query_row0 = g_word[11].read_index[8] ? g_word[11].write_index[7:0] : g_word[11].read_index[7:0];
  assign query_row1 = g_word[11].read_index[8] ? g_word[11].read_index[7:0] : g_word[11].write_index[7:0];

  qer_slice_report u_report (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_index  (g_word[11].write_index),
    .cross_valid  (valid[11] && s11_report),
    .cross_reason (s11_reason),
    .cross_bytes  (s11_counts[63:PACKET_COUNT_BITS]),
    .move_valid   (valid[11] && g_word[11].move),
    .move_source  (g_word[11].read_index),
    .query_row0   (query_row0),
    .query_row1   (query_row1),
    .query_owed0  (owed0),
    .query_owed1  (owed1),
    .query_named0 (named0),
    .query_named1 (named1),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_done     (rpt_done),
    .rpt_reason   (rpt_reason),
    .rpt_index    (rpt_index),
    .rpt_bytes    (rpt_bytes)
  );

  // Stage 12: verdict and slot result
  logic [63:0] result;

  always_comb begin
    result = '0;
    if (g_word[11].lookup) begin
      result = g_word[11].aux;
      result[2] = named0;
      result[5] = named1;
    end else if (g_word[11].read) begin
      case (g_word[11].word)
        2'd2: result = {tokens11, g_word[11].stamp};
        2'd3: result = s11_counts;
        default: result = g_word[11].aux;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      out_valid <= valid[11] && !slot[11];
      res_valid <= valid[11] && slot[11];
    end
  end

  always_ff @(posedge stage_clk[12]) begin
    if (!rst_n) begin
      out_code <= CODE_DROP;
      out_nosess <= 1'b0;
      out_index <= '0;
      out_agg <= AGG_NONE;
      res_data <= '0;
    end else begin
      out_code <= g_word[11].hit ? s11_code : CODE_DROP;
      out_nosess <= !g_word[11].hit;
      out_index <= g_word[11].hit ? g_word[11].write_index : '0;
      out_agg <= (g_word[11].hit && s11_code != CODE_DROP) ? g_word[11].agg : AGG_NONE;
      res_data <= result;
    end
  end

  logic unused;

  assign unused = ^{scan_in, g_word[11].th_changed, g_word[11].update, g_word[11].th, g_word[10].th, g_word[11].len,
                    g_word[11].forward_loop, g_word[11].forward_select, g_word[10].forward_select};

endmodule
