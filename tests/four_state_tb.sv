// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam int NUM_AGG = 24;
  localparam int SCAN_CHAINS = 22;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int CFG_TIMEOUT = 2000;
  localparam int DESCRIPTORS = 16;
  localparam int DRAIN_CYCLES = 40;

  logic clk = 0;
  logic clk_cfg = 0;
  logic rst_n = 0;
  logic rst_cfg_n = 0;

  // Control inputs are driven, data inputs stay unknown until used
  logic desc_valid = 0;
  logic desc_ready;
  logic [63:0] desc_data = 'x;
  logic vrd_valid;
  logic [31:0] vrd_data;
  logic rpt_valid;
  logic rpt_ready = 1;
  logic [63:0] rpt_data;
  logic cfg_req = 0;
  logic cfg_ack;
  logic cfg_we = 'x;
  logic [15:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic [31:0] cfg_rdata;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // A netlist has its parameters fixed and its hierarchy flattened
`ifdef NETLIST
  qer_top dut (
`else
  qer_top #(
    .NUM_AGG (NUM_AGG)
  ) dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, the register port's out of phase with the core's
  always #0.4715 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  // Errors
  int errors = 0;
  int cycle = 0;
  bit checking = 0;
  bit checking_cfg = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("four_state: cycle %0d: %s", cycle, text);
    end
  endfunction

  // Check the control outputs at every edge of their clock, from the second edge in reset on
  // The register port's outputs are reset synchronously, so they are known only after an edge of clk_cfg.
  int verdicts = 0;

  always @(posedge clk) begin
    cycle++;
    if (vrd_valid === 1'b1) verdicts++;
    if (checking) begin
      if ($isunknown(desc_ready)) fail("desc_ready is unknown");
      if ($isunknown(vrd_valid)) fail("vrd_valid is unknown");
      if ($isunknown(rpt_valid)) fail("rpt_valid is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown (%b)", scan_out));
      if (vrd_valid === 1'b1 && $isunknown(vrd_data)) fail($sformatf("vrd_data is unknown with vrd_valid (%h)", vrd_data));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) fail($sformatf("rpt_data is unknown with rpt_valid (%h)", rpt_data));
    end
  end

  always @(posedge clk_cfg) begin
    if (checking_cfg) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is unknown with cfg_ack (%h)", cfg_rdata));
    end
  end

  // Aggregate meter state, by hierarchy
  // A netlist keeps no meter hierarchy, so there only the outputs are checked.
`ifdef NETLIST
  task automatic check_meters(string when);
    $display("four_state: aggregate meters not probed in a netlist %s", when);
  endtask
`else
  logic [NUM_AGG-1:0] meter_unknown;

  for (genvar meter = 0; meter < NUM_AGG; meter++) begin : g_meter
    assign meter_unknown[meter] = $isunknown({dut.u_agg_bank.g_meter[meter].u_meter.rate,
                                              dut.u_agg_bank.g_meter[meter].u_meter.burst,
                                              dut.u_agg_bank.g_meter[meter].u_meter.tokens,
                                              dut.u_agg_bank.g_meter[meter].u_meter.packets,
                                              dut.u_agg_bank.g_meter[meter].u_meter.bytes});
  end

  task automatic check_meters(string when);
    if (meter_unknown !== '0) begin
      fail($sformatf("aggregate meters with unknown state %s: %b", when, meter_unknown));
    end else begin
      $display("four_state: all %0d aggregate meters known %s", NUM_AGG, when);
    end
  endtask
`endif

  // Read one register over the four-phase handshake
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) fail($sformatf("no acknowledge for a read of %h", address));
    data = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    cfg_we = 'x;
    cfg_addr = 'x;
  endtask

  initial begin
    logic [31:0] id;
    int waited;

    // Assert both resets from an unknown start
    $display("four_state: both resets asserted from an unknown start");
    fork
      begin
        repeat (2) @(posedge clk);
        checking = 1;
      end
      begin
        repeat (2) @(posedge clk_cfg);
        checking_cfg = 1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    if (desc_ready !== 1'b0 || vrd_valid !== 1'b0 || rpt_valid !== 1'b0) begin
      fail($sformatf("handshake outputs not low in reset: desc_ready %b vrd_valid %b rpt_valid %b",
                     desc_ready, vrd_valid, rpt_valid));
    end

    // Release both resets
    @(negedge clk);
    rst_n = 1;
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    $display("four_state: resets released at cycle %0d", cycle);

    // Wait for the table clear
    waited = 0;
    while (desc_ready !== 1'b1 && waited < CLEAR_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (desc_ready !== 1'b1) begin
      fail($sformatf("desc_ready still %b after %0d cycles", desc_ready, CLEAR_TIMEOUT));
    end else begin
      $display("four_state: table clear done at cycle %0d", cycle);
    end
    check_meters("after the table clear");

    // Send descriptors for sessions that are not installed
    for (int index = 0; index < DESCRIPTORS; index++) begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_data = {32'h1000_0000 + 32'(index), 16'd64, 16'(index)};
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (verdicts != DESCRIPTORS) begin
      fail($sformatf("%0d verdicts for %0d descriptors", verdicts, DESCRIPTORS));
    end
    $display("four_state: %0d descriptors sent, %0d verdicts", DESCRIPTORS, verdicts);

    // Read the identification register
    read_register(16'h0000, id);
    $display("four_state: ID register read as %h", id);
    check_meters("after traffic");

    repeat (8) @(posedge clk);
    if (errors == 0) begin
      $display("four_state: PASS, every control output known from reset to cycle %0d", cycle);
    end else begin
      $display("four_state: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    fail("time-out");
    $finish;
  end

endmodule
