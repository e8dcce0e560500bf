module demb (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   in_sof,
  output logic [287:0] out_data,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_sof,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  logic [3:0] band_rst_n;
  logic core_reset_n;
  logic core_early_n;
  logic cfg_reset_n;
  logic [287:0] band_data;
  logic [3:0] band_valid;
  logic [3:0] band_sof;
  logic [3:0] cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0] band_req;
  logic [3:0] band_we;
  logic [47:0] band_addr;
  logic [127:0] band_wdata;
  logic [3:0] band_ack;
  logic [127:0] band_rdata;
  logic request;
  logic held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic done;
  logic core_ready;
  logic [31:0] read_data;
  logic [3:0] status;
  logic [3:0] status_clear;

  // resets
  demb_rst u_rst (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .band_rst_n   (band_rst_n),
    .core_reset_n (core_reset_n),
    .core_early_n (core_early_n),
    .cfg_reset_n  (cfg_reset_n)
  );

  // configuration stages
  // one register each way for every band, placed up the east column, since
  // the north band's return cannot reach u_regs within one cycle
  demb_cfg_stage u_cfg_stage0 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .band_req   (band_req[0]),
    .band_we    (band_we[0]),
    .band_addr  (band_addr[11:0]),
    .band_wdata (band_wdata[31:0]),
    .band_ack   (band_ack[0]),
    .band_rdata (band_rdata[31:0])
  );

  demb_cfg_stage u_cfg_stage1 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .band_req   (band_req[1]),
    .band_we    (band_we[1]),
    .band_addr  (band_addr[23:12]),
    .band_wdata (band_wdata[63:32]),
    .band_ack   (band_ack[1]),
    .band_rdata (band_rdata[63:32])
  );

  demb_cfg_stage u_cfg_stage2 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .band_req   (band_req[2]),
    .band_we    (band_we[2]),
    .band_addr  (band_addr[35:24]),
    .band_wdata (band_wdata[95:64]),
    .band_ack   (band_ack[2]),
    .band_rdata (band_rdata[95:64])
  );

  demb_cfg_stage u_cfg_stage3 (
    .clk_core   (clk_core),
    .rst_n      (core_reset_n),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .band_req   (band_req[3]),
    .band_we    (band_we[3]),
    .band_addr  (band_addr[47:36]),
    .band_wdata (band_wdata[127:96]),
    .band_ack   (band_ack[3]),
    .band_rdata (band_rdata[127:96])
  );

  // bands
  demb_band u_band0 (
    .clk_core   (clk_core),
    .core_rst_n (band_rst_n[0]),
    .in_data    (in_data[63:0]),
    .in_valid   (in_valid[0]),
    .in_sof     (in_sof[0]),
    .out_data   (band_data[71:0]),
    .out_valid  (band_valid[0]),
    .out_sof    (band_sof[0]),
    .cfg_req    (band_req[0]),
    .cfg_we     (band_we[0]),
    .cfg_addr   (band_addr[11:0]),
    .cfg_wdata  (band_wdata[31:0]),
    .cfg_ack    (band_ack[0]),
    .cfg_rdata  (band_rdata[31:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:4]),
    .scan_out   (scan_out[9:4])
  );

  demb_band u_band1 (
    .clk_core   (clk_core),
    .core_rst_n (band_rst_n[1]),
    .in_data    (in_data[127:64]),
    .in_valid   (in_valid[1]),
    .in_sof     (in_sof[1]),
    .out_data   (band_data[143:72]),
    .out_valid  (band_valid[1]),
    .out_sof    (band_sof[1]),
    .cfg_req    (band_req[1]),
    .cfg_we     (band_we[1]),
    .cfg_addr   (band_addr[23:12]),
    .cfg_wdata  (band_wdata[63:32]),
    .cfg_ack    (band_ack[1]),
    .cfg_rdata  (band_rdata[63:32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:10]),
    .scan_out   (scan_out[15:10])
  );

  demb_band u_band2 (
    .clk_core   (clk_core),
    .core_rst_n (band_rst_n[2]),
    .in_data    (in_data[191:128]),
    .in_valid   (in_valid[2]),
    .in_sof     (in_sof[2]),
    .out_data   (band_data[215:144]),
    .out_valid  (band_valid[2]),
    .out_sof    (band_sof[2]),
    .cfg_req    (band_req[2]),
    .cfg_we     (band_we[2]),
    .cfg_addr   (band_addr[35:24]),
    .cfg_wdata  (band_wdata[95:64]),
    .cfg_ack    (band_ack[2]),
    .cfg_rdata  (band_rdata[95:64]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[21:16]),
    .scan_out   (scan_out[21:16])
  );

  demb_band u_band3 (
    .clk_core   (clk_core),
    .core_rst_n (band_rst_n[3]),
    .in_data    (in_data[255:192]),
    .in_valid   (in_valid[3]),
    .in_sof     (in_sof[3]),
    .out_data   (band_data[287:216]),
    .out_valid  (band_valid[3]),
    .out_sof    (band_sof[3]),
    .cfg_req    (band_req[3]),
    .cfg_we     (band_we[3]),
    .cfg_addr   (band_addr[47:36]),
    .cfg_wdata  (band_wdata[127:96]),
    .cfg_ack    (band_ack[3]),
    .cfg_rdata  (band_rdata[127:96]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:22]),
    .scan_out   (scan_out[27:22])
  );

  // chains 0 to 3 are stitched by the flow
  assign scan_out[3:0] = 4'd0;

  // stitcher
  demb_stitch u_stitch (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .band_data    (band_data),
    .band_valid   (band_valid),
    .band_sof     (band_sof),
    .status_clear (status_clear),
    .status       (status),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_sof      (out_sof)
  );

  // register port
  demb_regport u_regport (
    .clk_cfg    (clk_cfg),
    .rst_n      (cfg_reset_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .done       (done),
    .core_ready (core_ready),
    .read_data  (read_data)
  );

  demb_regs u_regs (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .early_rst_n  (core_early_n),
    .cfg_reset_n  (cfg_reset_n),
    .request      (request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .done         (done),
    .core_ready   (core_ready),
    .read_data    (read_data),
    .status       (status),
    .status_clear (status_clear),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

endmodule
