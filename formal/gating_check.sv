// The configuration stage's clock-gated registers against the registers as
// release 1.1 wrote them, loaded in every cycle.
//
// Forward bus: loaded only with cfg_req, it may differ from the 1.1 bus in
// cycles with band_req low; the band reads the bus only under its cfg_req
// (band_ctrl's request registers), which is the stage's band_req. Asserted:
// in every cycle with band_req high the bus equals the 1.1 bus.
//
// Read data: asserted equal to the 1.1 read data in every cycle, but for the
// cycle after one in which band_ack was high during a reset, where 1.1 took
// the band's data and the stage now takes zero; and zero whenever cfg_ack is
// low, which the top's OR of the four stages needs.
//
// Both from the cycle after the first, which is a reset cycle, as at
// power-up.
module gating_check (
  input logic        clk_core,
  input logic        rst_n,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        band_ack,
  input logic [31:0] band_rdata
);

  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic band_req;
  logic band_we;
  logic [11:0] band_addr;
  logic [31:0] band_wdata;

  demb_cfg_stage dut (.*);

  // the 1.1 registers
  logic ref_we;
  logic [11:0] ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_rdata;
  logic ack_in_reset;
  always_ff @(posedge clk_core) begin
    ref_we <= cfg_we;
    ref_addr <= cfg_addr;
    ref_wdata <= cfg_wdata;
    ref_rdata <= band_ack ? band_rdata : '0;
    ack_in_reset <= !rst_n && band_ack;
  end

  logic started = 1'b0;
  always_ff @(posedge clk_core)
    started <= 1'b1;

  always_comb begin
    if (!started)
      first_reset: assume (!rst_n);
  end

  always_comb begin
    if (started && band_req) begin
      bus_we: assert (band_we == ref_we);
      bus_addr: assert (band_addr == ref_addr);
      bus_wdata: assert (band_wdata == ref_wdata);
    end
    if (started && !ack_in_reset)
      rdata_1_1: assert (cfg_rdata == ref_rdata);
    if (started && !cfg_ack)
      rdata_zero: assert (cfg_rdata == '0);
  end

endmodule
