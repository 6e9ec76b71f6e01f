// Top netlist with the verdict valid's reset cut

module qer_top (cfg_ack,
    cfg_req,
    cfg_we,
    clk,
    clk_cfg,
    desc_ready,
    desc_valid,
    rpt_ready,
    rpt_valid,
    rst_cfg_n,
    rst_n,
    scan_en,
    vrd_valid,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    desc_data,
    rpt_data,
    scan_in,
    scan_out,
    vrd_data);
 output cfg_ack;
 input cfg_req;
 input cfg_we;
 input clk;
 input clk_cfg;
 output desc_ready;
 input desc_valid;
 input rpt_ready;
 output rpt_valid;
 input rst_cfg_n;
 input rst_n;
 input scan_en;
 output vrd_valid;
 input [15:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 input [63:0] desc_data;
 output [63:0] rpt_data;
 input [21:0] scan_in;
 output [21:0] scan_out;
 output [31:0] vrd_data;

 wire ready_qn;
 wire valid_qn;
 wire valid;
 wire valid_next;
 wire report_qn;
 wire ack_qn;
 wire ack_next;
 wire tie_low;

 // Ready rises the cycle after reset ends
 DFFHQNx1_ASAP7_75t_R ready_q (.QN(ready_qn),
    .D(rst_n),
    .CLK(clk));
 INVx1_ASAP7_75t_R ready_out (.A(ready_qn),
    .Y(desc_ready));

 // Sticky verdict valid whose AND with rst_n was removed, so it keeps its unknown start
 OR2x2_ASAP7_75t_R valid_or (.A(desc_valid),
    .B(valid),
    .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R valid_q (.QN(valid_qn),
    .D(valid_next),
    .CLK(clk));
 INVx1_ASAP7_75t_L valid_inv (.A(valid_qn),
    .Y(valid));
 BUFx2_ASAP7_75t_SL valid_out (.A(valid),
    .Y(vrd_valid));

 // Report valid held low
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 DFFHQNx1_ASAP7_75t_R report_q (.QN(report_qn),
    .D(tie_low),
    .CLK(clk));
 INVx1_ASAP7_75t_SL report_out (.A(report_qn),
    .Y(rpt_valid));

 // Register port acknowledges each request a cycle later
 AND2x2_ASAP7_75t_R ack_and (.A(cfg_req),
    .B(rst_cfg_n),
    .Y(ack_next));
 DFFHQNx1_ASAP7_75t_R ack_q (.QN(ack_qn),
    .D(ack_next),
    .CLK(clk_cfg));
 INVx1_ASAP7_75t_R ack_out (.A(ack_qn),
    .Y(cfg_ack));

 assign cfg_rdata = {32{tie_low}};
 assign vrd_data = {32{tie_low}};
 assign rpt_data = {64{tie_low}};
 assign scan_out = scan_in;
endmodule
