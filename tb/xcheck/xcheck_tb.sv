`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_HALF_PS = 444;
  localparam int CFG_HALF_PS = 5000;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CFG_CYCLES = 300;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire [287:0] out_data;
  wire [3:0] out_valid;
  wire [3:0] out_sof;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [27:0] scan_out;

  always #CORE_HALF_PS clk_core = ~clk_core;
  always #CFG_HALF_PS clk_cfg = ~clk_cfg;

  demb dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .in_data    (256'd0),
    .in_valid   (4'd0),
    .in_sof     (4'd0),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (28'd0),
    .scan_out   (scan_out)
  );

  // control outputs of the top and of every band
  wire [3:0] band_valid = {dut.u_band3.out_valid, dut.u_band2.out_valid,
                           dut.u_band1.out_valid, dut.u_band0.out_valid};
  wire [3:0] band_sof = {dut.u_band3.out_sof, dut.u_band2.out_sof,
                         dut.u_band1.out_sof, dut.u_band0.out_sof};
  wire [3:0] band_ack = {dut.u_band3.cfg_ack, dut.u_band2.cfg_ack,
                         dut.u_band1.cfg_ack, dut.u_band0.cfg_ack};
  wire [127:0] band_rdata = {dut.u_band3.cfg_rdata, dut.u_band2.cfg_rdata,
                             dut.u_band1.cfg_rdata, dut.u_band0.cfg_rdata};
  wire [3:0] stage_req = {dut.u_cfg_stage3.band_req, dut.u_cfg_stage2.band_req,
                          dut.u_cfg_stage1.band_req, dut.u_cfg_stage0.band_req};
  wire [3:0] stage_ack = {dut.u_cfg_stage3.cfg_ack, dut.u_cfg_stage2.cfg_ack,
                          dut.u_cfg_stage1.cfg_ack, dut.u_cfg_stage0.cfg_ack};

  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;
  int core_checks = 0;
  int cfg_checks = 0;
  int errors = 0;

  task automatic report(string signal);
    errors++;
    if (errors <= 20)
      $display("X at %0t ps on %s", $time, signal);
  endtask

  always @(negedge clk_core) if (core_armed) begin
    core_checks++;
    if ($isunknown(out_valid)) report("out_valid");
    if ($isunknown(out_sof)) report("out_sof");
    if ($isunknown(band_valid)) report("u_band*.out_valid");
    if ($isunknown(band_sof)) report("u_band*.out_sof");
    if ($isunknown(band_ack)) report("u_band*.cfg_ack");
    if ($isunknown(band_rdata)) report("u_band*.cfg_rdata");
    if ($isunknown(stage_req)) report("u_cfg_stage*.band_req");
    if ($isunknown(stage_ack)) report("u_cfg_stage*.cfg_ack");
  end

  always @(negedge clk_cfg) if (cfg_armed) begin
    cfg_checks++;
    if ($isunknown(reg_ack)) report("reg_ack");
    if ($isunknown(reg_rdata)) report("reg_rdata");
  end

  initial begin
    $display("checked: out_valid[3:0] out_sof[3:0] reg_ack reg_rdata[31:0]");
    $display("checked: u_band0..3 out_valid out_sof cfg_ack cfg_rdata[31:0]");
    $display("checked: u_cfg_stage0..3 band_req cfg_ack");

    repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
    #1000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_armed = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_cfg);
        cfg_armed = 1'b1;
      end
    join

    repeat (RUN_CFG_CYCLES) @(posedge clk_cfg);
    $display("%0d clk_core and %0d clk_cfg cycles checked after reset release", core_checks, cfg_checks);
    if (errors == 0 && core_checks > 0 && cfg_checks > 0)
      $display("PASS no X or Z on the control outputs");
    else
      $display("FAIL %0d samples with X or Z", errors);
    $finish;
  end

endmodule
