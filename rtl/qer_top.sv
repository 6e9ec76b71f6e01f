// Enforcer top level

module qer_top
  import qer_pkg::*;
#(
  parameter int NUM_AGG = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,

  // descriptors, north edge
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [63:0]            desc_data,

  // verdicts, south edge
  output logic                   vrd_valid,
  output logic [31:0]            vrd_data,

  // usage reports, east end
  output logic                   rpt_valid,
  input  logic                   rpt_ready,
  output logic [63:0]            rpt_data,

  // register port, east end
  input  logic                   cfg_req,
  output logic                   cfg_ack,
  input  logic                   cfg_we,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers, one beside each port
  logic north_rst_n;
  logic south_rst_n;
  logic east_rst_n;
  logic cfg_rst_n;

  qer_reset_sync u_desc_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (north_rst_n)
  );

  qer_reset_sync u_vrd_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (south_rst_n)
  );

  qer_reset_sync u_east_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (east_rst_n)
  );

  qer_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  // Port reset synchronizers. Each gates only its valid or ready output, so
  // that it can sit at the pin beside the output register while the band
  // synchronizers above drive the wide distribution.
  logic ready_port_rst_n;
  logic verdict_port_rst_n;
  logic report_port_rst_n;

  qer_reset_sync u_ready_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (ready_port_rst_n)
  );

  qer_reset_sync u_verdict_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (verdict_port_rst_n)
  );

  qer_reset_sync u_report_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (report_port_rst_n)
  );

  // Engine messages to the middle of the north band
  logic        hub_valid;
  logic        hub_time;
  logic [1:0]  hub_kind;
  logic [2:0]  hub_slice;
  logic [7:0]  hub_row0;
  logic [7:0]  hub_row1;
  logic [31:0] hub_payload;

  // Stage-1 word
  logic                  stage1_valid;
  logic                  stage1_cmd;
  logic                  stage1_desc;
  logic                  stage1_agg_write;
  logic                  stage1_agg_read;
  logic [2:0]            stage1_slice;
  logic [31:0]           stage1_key;
  logic [7:0]            stage1_row0;
  logic [7:0]            stage1_row1;
  logic [15:0]           stage1_len;
  logic [15:0]           stage1_tag;
  logic [STAMP_BITS-1:0] stage1_stamp;
  logic                  stage1_tick;
  logic                  stage1_half_event;
  logic                  stage1_half;
  logic                  all_clear;
  logic                  clear_seen;
  logic [TIME_BITS-1:0]  time_value;

  // Ingress at the middle of the north band, stages 0 and 1
  qer_ingress u_ingress (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .port_rst_n        (ready_port_rst_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .hub_valid         (hub_valid),
    .hub_time          (hub_time),
    .hub_kind          (hub_kind),
    .hub_slice         (hub_slice),
    .hub_row0          (hub_row0),
    .hub_row1          (hub_row1),
    .hub_payload       (hub_payload),
    .all_clear         (all_clear),
    .clear_seen        (clear_seen),
    .time_value        (time_value),
    .stage1_valid      (stage1_valid),
    .stage1_cmd        (stage1_cmd),
    .stage1_desc       (stage1_desc),
    .stage1_agg_write  (stage1_agg_write),
    .stage1_agg_read   (stage1_agg_read),
    .stage1_slice      (stage1_slice),
    .stage1_key        (stage1_key),
    .stage1_row0       (stage1_row0),
    .stage1_row1       (stage1_row1),
    .stage1_len        (stage1_len),
    .stage1_tag        (stage1_tag),
    .stage1_stamp      (stage1_stamp),
    .stage1_tick       (stage1_tick),
    .stage1_half_event (stage1_half_event),
    .stage1_half       (stage1_half)
  );

  // North spine, stages 2 and 3
  logic                  in_valid [SLICES];
  logic                  in_cmd [SLICES];
  logic [31:0]           in_key [SLICES];
  logic [7:0]            in_row0 [SLICES];
  logic [7:0]            in_row1 [SLICES];
  logic [15:0]           in_len [SLICES];
  logic [STAMP_BITS-1:0] in_stamp [SLICES];
  logic                  in_half_clear [SLICES];
  logic                  in_half [SLICES];
  logic                  slice_rst_n [SLICES];
  logic                  clear_done [SLICES];

  qer_north_spine u_north_spine (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .scan_en           (scan_en),
    .stage1_valid      (stage1_valid),
    .stage1_cmd        (stage1_cmd),
    .stage1_slice      (stage1_slice),
    .stage1_key        (stage1_key),
    .stage1_row0       (stage1_row0),
    .stage1_row1       (stage1_row1),
    .stage1_len        (stage1_len),
    .stage1_stamp      (stage1_stamp),
    .stage1_half_event (stage1_half_event),
    .stage1_half       (stage1_half),
    .tap_valid         (in_valid),
    .tap_cmd           (in_cmd),
    .tap_key           (in_key),
    .tap_row0          (in_row0),
    .tap_row1          (in_row1),
    .tap_len           (in_len),
    .tap_stamp         (in_stamp),
    .tap_half_clear    (in_half_clear),
    .tap_half          (in_half),
    .tap_rst_n         (slice_rst_n),
    .clear_done        (clear_done),
    .all_clear         (all_clear)
  );

  // Control spine from the east end
  logic                 beat_valid;
  logic [2:0]           beat_slice;
  logic [2:0]           beat_kind;
  logic [31:0]          beat_data;
  logic                 ctl_valid [SLICES];
  logic [2:0]           ctl_kind [SLICES];
  logic [31:0]          ctl_data [SLICES];
  logic                 engine_hub_valid;
  logic                 engine_hub_time;
  logic [1:0]           engine_hub_kind;
  logic [2:0]           engine_hub_slice;
  logic [7:0]           engine_hub_row0;
  logic [7:0]           engine_hub_row1;
  logic [31:0]          engine_hub_payload;
  logic [TIME_BITS-1:0] time_back;
  logic                 clear_back;

  qer_control_spine u_control_spine (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_slice     (beat_slice),
    .beat_kind      (beat_kind),
    .beat_data      (beat_data),
    .ctl_valid      (ctl_valid),
    .ctl_kind       (ctl_kind),
    .ctl_data       (ctl_data),
    .hub_in_valid   (engine_hub_valid),
    .hub_in_time    (engine_hub_time),
    .hub_in_kind    (engine_hub_kind),
    .hub_in_slice   (engine_hub_slice),
    .hub_in_row0    (engine_hub_row0),
    .hub_in_row1    (engine_hub_row1),
    .hub_in_payload (engine_hub_payload),
    .hub_valid      (hub_valid),
    .hub_time       (hub_time),
    .hub_kind       (hub_kind),
    .hub_slice      (hub_slice),
    .hub_row0       (hub_row0),
    .hub_row1       (hub_row1),
    .hub_payload    (hub_payload),
    .time_value     (time_value),
    .clear_seen     (clear_seen),
    .time_back      (time_back),
    .clear_back     (clear_back)
  );

  // Session slices
  logic                        out_valid [SLICES];
  logic [1:0]                  out_code [SLICES];
  logic                        out_nosess [SLICES];
  logic [LOCAL_INDEX_BITS-1:0] out_index [SLICES];
  logic [AGG_SEL_BITS-1:0]     out_agg [SLICES];
  logic                        slice_rpt_valid [SLICES];
  logic                        slice_rpt_ready [SLICES];
  logic                        slice_rpt_done [SLICES];
  logic [1:0]                  slice_rpt_reason [SLICES];
  logic [LOCAL_INDEX_BITS-1:0] slice_rpt_index [SLICES];
  logic [BYTE_COUNT_BITS-1:0]  slice_rpt_bytes [SLICES];
  logic                        res_valid [SLICES];
  logic [63:0]                 res_data [SLICES];

  qer_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (),
    .in_valid      (in_valid[0]),
    .in_cmd        (in_cmd[0]),
    .in_key        (in_key[0]),
    .in_row0       (in_row0[0]),
    .in_row1       (in_row1[0]),
    .in_len        (in_len[0]),
    .in_stamp      (in_stamp[0]),
    .in_half_clear (in_half_clear[0]),
    .in_half       (in_half[0]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_kind      (ctl_kind[0]),
    .ctl_data      (ctl_data[0]),
    .out_valid     (out_valid[0]),
    .out_code      (out_code[0]),
    .out_nosess    (out_nosess[0]),
    .out_index     (out_index[0]),
    .out_agg       (out_agg[0]),
    .rpt_valid     (slice_rpt_valid[0]),
    .rpt_ready     (slice_rpt_ready[0]),
    .rpt_done      (slice_rpt_done[0]),
    .rpt_reason    (slice_rpt_reason[0]),
    .rpt_index     (slice_rpt_index[0]),
    .rpt_bytes     (slice_rpt_bytes[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .clear_done    (clear_done[0])
  );

  qer_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (),
    .in_valid      (in_valid[1]),
    .in_cmd        (in_cmd[1]),
    .in_key        (in_key[1]),
    .in_row0       (in_row0[1]),
    .in_row1       (in_row1[1]),
    .in_len        (in_len[1]),
    .in_stamp      (in_stamp[1]),
    .in_half_clear (in_half_clear[1]),
    .in_half       (in_half[1]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_kind      (ctl_kind[1]),
    .ctl_data      (ctl_data[1]),
    .out_valid     (out_valid[1]),
    .out_code      (out_code[1]),
    .out_nosess    (out_nosess[1]),
    .out_index     (out_index[1]),
    .out_agg       (out_agg[1]),
    .rpt_valid     (slice_rpt_valid[1]),
    .rpt_ready     (slice_rpt_ready[1]),
    .rpt_done      (slice_rpt_done[1]),
    .rpt_reason    (slice_rpt_reason[1]),
    .rpt_index     (slice_rpt_index[1]),
    .rpt_bytes     (slice_rpt_bytes[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .clear_done    (clear_done[1])
  );

  qer_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (),
    .in_valid      (in_valid[2]),
    .in_cmd        (in_cmd[2]),
    .in_key        (in_key[2]),
    .in_row0       (in_row0[2]),
    .in_row1       (in_row1[2]),
    .in_len        (in_len[2]),
    .in_stamp      (in_stamp[2]),
    .in_half_clear (in_half_clear[2]),
    .in_half       (in_half[2]),
    .ctl_valid     (ctl_valid[2]),
    .ctl_kind      (ctl_kind[2]),
    .ctl_data      (ctl_data[2]),
    .out_valid     (out_valid[2]),
    .out_code      (out_code[2]),
    .out_nosess    (out_nosess[2]),
    .out_index     (out_index[2]),
    .out_agg       (out_agg[2]),
    .rpt_valid     (slice_rpt_valid[2]),
    .rpt_ready     (slice_rpt_ready[2]),
    .rpt_done      (slice_rpt_done[2]),
    .rpt_reason    (slice_rpt_reason[2]),
    .rpt_index     (slice_rpt_index[2]),
    .rpt_bytes     (slice_rpt_bytes[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .clear_done    (clear_done[2])
  );

  qer_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (),
    .in_valid      (in_valid[3]),
    .in_cmd        (in_cmd[3]),
    .in_key        (in_key[3]),
    .in_row0       (in_row0[3]),
    .in_row1       (in_row1[3]),
    .in_len        (in_len[3]),
    .in_stamp      (in_stamp[3]),
    .in_half_clear (in_half_clear[3]),
    .in_half       (in_half[3]),
    .ctl_valid     (ctl_valid[3]),
    .ctl_kind      (ctl_kind[3]),
    .ctl_data      (ctl_data[3]),
    .out_valid     (out_valid[3]),
    .out_code      (out_code[3]),
    .out_nosess    (out_nosess[3]),
    .out_index     (out_index[3]),
    .out_agg       (out_agg[3]),
    .rpt_valid     (slice_rpt_valid[3]),
    .rpt_ready     (slice_rpt_ready[3]),
    .rpt_done      (slice_rpt_done[3]),
    .rpt_reason    (slice_rpt_reason[3]),
    .rpt_index     (slice_rpt_index[3]),
    .rpt_bytes     (slice_rpt_bytes[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .clear_done    (clear_done[3])
  );

  qer_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (),
    .in_valid      (in_valid[4]),
    .in_cmd        (in_cmd[4]),
    .in_key        (in_key[4]),
    .in_row0       (in_row0[4]),
    .in_row1       (in_row1[4]),
    .in_len        (in_len[4]),
    .in_stamp      (in_stamp[4]),
    .in_half_clear (in_half_clear[4]),
    .in_half       (in_half[4]),
    .ctl_valid     (ctl_valid[4]),
    .ctl_kind      (ctl_kind[4]),
    .ctl_data      (ctl_data[4]),
    .out_valid     (out_valid[4]),
    .out_code      (out_code[4]),
    .out_nosess    (out_nosess[4]),
    .out_index     (out_index[4]),
    .out_agg       (out_agg[4]),
    .rpt_valid     (slice_rpt_valid[4]),
    .rpt_ready     (slice_rpt_ready[4]),
    .rpt_done      (slice_rpt_done[4]),
    .rpt_reason    (slice_rpt_reason[4]),
    .rpt_index     (slice_rpt_index[4]),
    .rpt_bytes     (slice_rpt_bytes[4]),
    .res_valid     (res_valid[4]),
    .res_data      (res_data[4]),
    .clear_done    (clear_done[4])
  );

  qer_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (),
    .in_valid      (in_valid[5]),
    .in_cmd        (in_cmd[5]),
    .in_key        (in_key[5]),
    .in_row0       (in_row0[5]),
    .in_row1       (in_row1[5]),
    .in_len        (in_len[5]),
    .in_stamp      (in_stamp[5]),
    .in_half_clear (in_half_clear[5]),
    .in_half       (in_half[5]),
    .ctl_valid     (ctl_valid[5]),
    .ctl_kind      (ctl_kind[5]),
    .ctl_data      (ctl_data[5]),
    .out_valid     (out_valid[5]),
    .out_code      (out_code[5]),
    .out_nosess    (out_nosess[5]),
    .out_index     (out_index[5]),
    .out_agg       (out_agg[5]),
    .rpt_valid     (slice_rpt_valid[5]),
    .rpt_ready     (slice_rpt_ready[5]),
    .rpt_done      (slice_rpt_done[5]),
    .rpt_reason    (slice_rpt_reason[5]),
    .rpt_index     (slice_rpt_index[5]),
    .rpt_bytes     (slice_rpt_bytes[5]),
    .res_valid     (res_valid[5]),
    .res_data      (res_data[5]),
    .clear_done    (clear_done[5])
  );

  qer_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (),
    .in_valid      (in_valid[6]),
    .in_cmd        (in_cmd[6]),
    .in_key        (in_key[6]),
    .in_row0       (in_row0[6]),
    .in_row1       (in_row1[6]),
    .in_len        (in_len[6]),
    .in_stamp      (in_stamp[6]),
    .in_half_clear (in_half_clear[6]),
    .in_half       (in_half[6]),
    .ctl_valid     (ctl_valid[6]),
    .ctl_kind      (ctl_kind[6]),
    .ctl_data      (ctl_data[6]),
    .out_valid     (out_valid[6]),
    .out_code      (out_code[6]),
    .out_nosess    (out_nosess[6]),
    .out_index     (out_index[6]),
    .out_agg       (out_agg[6]),
    .rpt_valid     (slice_rpt_valid[6]),
    .rpt_ready     (slice_rpt_ready[6]),
    .rpt_done      (slice_rpt_done[6]),
    .rpt_reason    (slice_rpt_reason[6]),
    .rpt_index     (slice_rpt_index[6]),
    .rpt_bytes     (slice_rpt_bytes[6]),
    .res_valid     (res_valid[6]),
    .res_data      (res_data[6]),
    .clear_done    (clear_done[6])
  );

  qer_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (),
    .in_valid      (in_valid[7]),
    .in_cmd        (in_cmd[7]),
    .in_key        (in_key[7]),
    .in_row0       (in_row0[7]),
    .in_row1       (in_row1[7]),
    .in_len        (in_len[7]),
    .in_stamp      (in_stamp[7]),
    .in_half_clear (in_half_clear[7]),
    .in_half       (in_half[7]),
    .ctl_valid     (ctl_valid[7]),
    .ctl_kind      (ctl_kind[7]),
    .ctl_data      (ctl_data[7]),
    .out_valid     (out_valid[7]),
    .out_code      (out_code[7]),
    .out_nosess    (out_nosess[7]),
    .out_index     (out_index[7]),
    .out_agg       (out_agg[7]),
    .rpt_valid     (slice_rpt_valid[7]),
    .rpt_ready     (slice_rpt_ready[7]),
    .rpt_done      (slice_rpt_done[7]),
    .rpt_reason    (slice_rpt_reason[7]),
    .rpt_index     (slice_rpt_index[7]),
    .rpt_bytes     (slice_rpt_bytes[7]),
    .res_valid     (res_valid[7]),
    .res_data      (res_data[7]),
    .clear_done    (clear_done[7])
  );

  // Tag and length through the middle channel, stages 2 to 13
  logic        line_desc;
  logic        line_agg_write;
  logic        line_agg_read;
  logic        line_tick;
  logic [15:0] line_len;
  logic [15:0] line_tag;

  qer_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .in_desc       (stage1_desc),
    .in_agg_write  (stage1_agg_write),
    .in_agg_read   (stage1_agg_read),
    .in_tick       (stage1_tick),
    .in_len        (stage1_len),
    .in_tag        (stage1_tag),
    .out_desc      (line_desc),
    .out_agg_write (line_agg_write),
    .out_agg_read  (line_agg_read),
    .out_tick      (line_tick),
    .out_len       (line_len),
    .out_tag       (line_tag)
  );

  // South taps, stage 13
  logic                        tap_valid [SLICES];
  logic [1:0]                  tap_code [SLICES];
  logic                        tap_nosess [SLICES];
  logic [LOCAL_INDEX_BITS-1:0] tap_index [SLICES];
  logic [AGG_SEL_BITS-1:0]     tap_agg [SLICES];

  qer_south_taps u_south_taps (
    .clk        (clk),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_code   (out_code),
    .out_nosess (out_nosess),
    .out_index  (out_index),
    .out_agg    (out_agg),
    .tap_valid  (tap_valid),
    .tap_code   (tap_code),
    .tap_nosess (tap_nosess),
    .tap_index  (tap_index),
    .tap_agg    (tap_agg)
  );

  // Merge at the middle of the south band, stage 14
  logic                    merge_desc;
  logic                    merge_agg_write;
  logic                    merge_agg_read;
  logic [1:0]              merge_tick;
  logic [1:0]              merge_code;
  logic                    merge_nosess;
  logic [INDEX_BITS-1:0]   merge_index;
  logic [AGG_SEL_BITS-1:0] merge_agg;
  logic [15:0]             merge_len;
  logic [15:0]             merge_tag;

  qer_verdict_merge u_verdict_merge (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .reset_pin_n     (rst_n),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_code        (tap_code),
    .tap_nosess      (tap_nosess),
    .tap_index       (tap_index),
    .tap_agg         (tap_agg),
    .line_desc       (line_desc),
    .line_agg_write  (line_agg_write),
    .line_agg_read   (line_agg_read),
    .line_tick       (line_tick),
    .line_len        (line_len),
    .line_tag        (line_tag),
    .merge_desc      (merge_desc),
    .merge_agg_write (merge_agg_write),
    .merge_agg_read  (merge_agg_read),
    .merge_tick      (merge_tick),
    .merge_code      (merge_code),
    .merge_nosess    (merge_nosess),
    .merge_index     (merge_index),
    .merge_agg       (merge_agg),
    .merge_len       (merge_len),
    .merge_tag       (merge_tag)
  );

  // Aggregate meters and verdict output, stages 15 and 16
  logic        agg_result_valid;
  logic [63:0] agg_result_data;

  qer_agg_bank #(
    .NUM_AGG (NUM_AGG)
  ) u_agg_bank (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .port_rst_n      (verdict_port_rst_n),
    .scan_en         (scan_en),
    .merge_desc      (merge_desc),
    .merge_agg_write (merge_agg_write),
    .merge_agg_read  (merge_agg_read),
    .merge_tick      (merge_tick),
    .merge_code      (merge_code),
    .merge_nosess    (merge_nosess),
    .merge_index     (merge_index),
    .merge_agg       (merge_agg),
    .merge_len       (merge_len),
    .merge_tag       (merge_tag),
    .vrd_valid       (vrd_valid),
    .vrd_data        (vrd_data),
    .result_valid    (agg_result_valid),
    .result_data     (agg_result_data)
  );

  // Slot results to the east end
  logic        result_valid;
  logic [63:0] result_data;

  qer_result_chain u_result_chain (
    .clk       (clk),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_data  (res_data),
    .agg_valid (agg_result_valid),
    .agg_data  (agg_result_data),
    .out_valid (result_valid),
    .out_data  (result_data)
  );

  // Report merge chain towards the east end. Each hop takes the reset one
  // register further west than its eastern neighbour.
  localparam int REPORT_HOPS = SLICES / 2;

  logic                   report_rst_n [REPORT_HOPS+1];
  logic                   report_valid [REPORT_HOPS];
  logic                   report_ready [REPORT_HOPS];
  logic [REPORT_BITS-1:0] report_data [REPORT_HOPS];
  logic                   done_valid;
  logic [2:0]             done_slice;

  assign report_rst_n[REPORT_HOPS] = east_rst_n;

  for (genvar hop = 0; hop < REPORT_HOPS; hop++) begin : g_report
    logic                   up_valid;
    logic                   up_ready;
    logic [REPORT_BITS-1:0] up_data;

    if (hop == 0) begin : g_west_end
      assign up_valid = 1'b0;
      assign up_data = '0;
    end else begin : g_chain
      assign up_valid = report_valid[hop-1];
      assign up_data = report_data[hop-1];
      assign report_ready[hop-1] = up_ready;
    end

    qer_report_hop #(
      .FIRST_SLICE (2 * hop),
      .UPSTREAM    (hop != 0)
    ) u_hop (
      .clk          (clk),
      .rst_n        (report_rst_n[hop+1]),
      .scan_en      (scan_en),
      .rst_west_n   (report_rst_n[hop]),
      .up_valid     (up_valid),
      .up_ready     (up_ready),
      .up_data      (up_data),
      .local_valid  ('{slice_rpt_valid[2*hop], slice_rpt_valid[2*hop+1]}),
      .local_ready  ('{slice_rpt_ready[2*hop], slice_rpt_ready[2*hop+1]}),
      .local_reason ('{slice_rpt_reason[2*hop], slice_rpt_reason[2*hop+1]}),
      .local_index  ('{slice_rpt_index[2*hop], slice_rpt_index[2*hop+1]}),
      .local_bytes  ('{slice_rpt_bytes[2*hop], slice_rpt_bytes[2*hop+1]}),
      .out_valid    (report_valid[hop]),
      .out_ready    (report_ready[hop]),
      .out_data     (report_data[hop]),
      .done_valid   (done_valid),
      .done_slice   (done_slice),
      .local_done   ('{slice_rpt_done[2*hop], slice_rpt_done[2*hop+1]})
    );
  end

  // Report output register at the east edge
  logic                   report_out_valid;
  logic [REPORT_BITS-1:0] report_out_data;

  qer_skid_buffer #(
    .WIDTH (REPORT_BITS)
  ) u_report_out (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .in_valid  (report_valid[REPORT_HOPS-1]),
    .in_ready  (report_ready[REPORT_HOPS-1]),
    .in_data   (report_data[REPORT_HOPS-1]),
    .out_valid (report_out_valid),
    .out_ready (rpt_ready),
    .out_data  (report_out_data)
  );

  assign rpt_valid = report_out_valid & report_port_rst_n;
  assign rpt_data = {report_out_data[53:52], 2'd0, report_out_data[51:40], 8'd0, report_out_data[39:0]};

  // Each transfer on rpt_data goes back west as a notice to the slice that
  // sent the report, which then frees the report's row. The notice reaches
  // every hop in the cycle after this register, so that the round trip of a
  // report and its notice fits the slice's record for every slice.
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= rpt_valid && rpt_ready;
    end
    done_slice <= report_out_data[51:49];
  end

  // Register port: command engine on clk, handshake on clk_cfg
  logic        request;
  logic        held_we;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  qer_cmd_engine #(
    .NUM_AGG (NUM_AGG)
  ) u_cmd_engine (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .request      (request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .core_ack     (core_ack),
    .core_busy    (core_busy),
    .core_rdata   (core_rdata),
    .time_back    (time_back),
    .clear_back   (clear_back),
    .beat_valid   (beat_valid),
    .beat_slice   (beat_slice),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .hub_valid    (engine_hub_valid),
    .hub_time     (engine_hub_time),
    .hub_kind     (engine_hub_kind),
    .hub_slice    (engine_hub_slice),
    .hub_row0     (engine_hub_row0),
    .hub_row1     (engine_hub_row1),
    .hub_payload  (engine_hub_payload),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  qer_cfg_port u_cfg_port (
    .clk_cfg    (clk_cfg),
    .rst_n      (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .request    (request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

endmodule
