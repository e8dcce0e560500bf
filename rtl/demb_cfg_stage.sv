module demb_cfg_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        band_req,
  output logic        band_we,
  output logic [11:0] band_addr,
  output logic [31:0] band_wdata,
  input  logic        band_ack,
  input  logic [31:0] band_rdata
);

  // request and acknowledge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      band_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      band_req <= cfg_req;
      cfg_ack <= band_ack;
    end
  end

  // forward bus
  // The band reads the bus only in a cycle with band_req high, and band_req
  // follows cfg_req one cycle later, as the bus does. Loaded only with
  // cfg_req, the bus goes behind a clock gate: it was clocked in every cycle
  // at full load, with the register port idle (run power-1).
  always_ff @(posedge clk_core) begin
    if (cfg_req) begin
      band_we <= cfg_we;
      band_addr <= cfg_addr;
      band_wdata <= cfg_wdata;
    end
  end

  // read data
  // masked with the acknowledge so that every flop has a timed input, since
  // the band ties bits 31:12 low and its timing view gives them no clock.
  // Zero but for the cycle after an acknowledge, as the top's OR of the
  // stages needs; loaded only in a reset, with an acknowledge and in the
  // cycle after it, so that it goes behind a clock gate: it was loaded with
  // zero in every cycle at full load (run power-1).
  always_ff @(posedge clk_core) begin
    if (!rst_n || band_ack || cfg_ack)
      cfg_rdata <= (rst_n && band_ack) ? band_rdata : '0;
  end

endmodule
