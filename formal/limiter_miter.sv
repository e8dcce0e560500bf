module limiter_miter (
  input logic        clk_core,
  input logic        core_rst_n,
  input logic [63:0] in_data,
  input logic        in_valid,
  input logic        in_sof,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        scan_en,
  input logic        test_mode,
  input logic [5:0]  scan_in
);

  localparam int SEGMENTS = `SEGMENTS;

  logic [71:0] base_data;
  logic [71:0] profile_data;
  logic [5:0] base_scan;
  logic [5:0] profile_scan;
  logic [31:0] base_rdata;
  logic [31:0] profile_rdata;
  logic base_valid;
  logic profile_valid;
  logic base_sof;
  logic profile_sof;
  logic base_ack;
  logic profile_ack;
  logic started = 1'b0;
  logic paired;

  demb_band u_base (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .out_data  (base_data),
    .out_valid (base_valid),
    .out_sof   (base_sof),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (base_ack),
    .cfg_rdata (base_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (base_scan)
  );

  demb_band_profile #(
    .SEGMENTS (SEGMENTS)
  ) u_profile (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .out_data  (profile_data),
    .out_valid (profile_valid),
    .out_sof   (profile_sof),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (profile_ack),
    .cfg_rdata (profile_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (profile_scan)
  );

  // functional mode, profile entries only ever written by CEILING
  function automatic logic profile_address(input logic [11:0] address);
    return address[11:8] == 4'h1 && address[7:0] < 8'(SEGMENTS);
  endfunction

  always_comb begin
    assume (!scan_en && !test_mode);
    assume (!(cfg_req && profile_address(cfg_addr)));
  end

  // outputs
  always_comb begin
    assert (profile_data == base_data);
    assert (profile_valid == base_valid);
    assert (profile_sof == base_sof);
    assert (profile_ack == base_ack);
    assert (profile_rdata == base_rdata);
    assert (profile_scan == base_scan);
  end

  // registers of the units the patch changes, paired by name
  assign paired =
      u_profile.reset_n == u_base.reset_n
      && u_profile.valid_pipe == u_base.valid_pipe
      && u_profile.sof_pipe == u_base.sof_pipe
      && u_profile.bin_pipe == u_base.bin_pipe
      && u_profile.ceiling_e2 == {2{u_base.ceiling_e2}}
      && u_profile.ceiling_e1 == {2{u_base.ceiling_e1}}
      && u_profile.u_ctrl.reset_root_n == u_base.u_ctrl.reset_root_n
      && u_profile.u_ctrl.reset_leaf_n == u_base.u_ctrl.reset_leaf_n
      && u_profile.u_ctrl.request == u_base.u_ctrl.request
      && u_profile.u_ctrl.request_we == u_base.u_ctrl.request_we
      && u_profile.u_ctrl.request_addr == u_base.u_ctrl.request_addr
      && !(u_base.u_ctrl.request && profile_address(u_base.u_ctrl.request_addr))
      && u_profile.u_ctrl.request_data == u_base.u_ctrl.request_data
      && u_profile.u_ctrl.pending == u_base.u_ctrl.pending
      && u_profile.u_ctrl.active_bank == u_base.u_ctrl.active_bank
      && u_profile.u_ctrl.loaded_clear == u_base.u_ctrl.loaded_clear
      && u_profile.u_ctrl.pending_ceiling == u_base.u_ctrl.pending_ceiling
      && u_profile.u_ctrl.live_ceiling == u_base.u_ctrl.live_ceiling
      && u_profile.u_ctrl.status == u_base.u_ctrl.status
      && u_profile.u_ctrl.cfg_ack == u_base.u_ctrl.cfg_ack
      && u_profile.u_ctrl.cfg_rdata == u_base.u_ctrl.cfg_rdata;

  // the profile entries follow the ceiling
  for (genvar entry = 0; entry < SEGMENTS; entry++) begin : g_entry
    logic [11:0] offset;

`ifdef UNTIE_ENTRY
    // entry 5 starts with bit 0 inverted, so the miter must fail
    assign offset = entry == 5 ? 12'h001 : 12'h000;
`else
    assign offset = 12'h000;
`endif

    always_comb begin
      if (!started)
        assume (u_profile.u_ctrl.pending_profile[entry] == (u_profile.u_ctrl.pending_ceiling ^ offset)
                && u_profile.u_ctrl.live_profile[entry] == (u_profile.u_ctrl.live_ceiling ^ offset));
`ifndef UNTIE_ENTRY
      assert (u_profile.u_ctrl.pending_profile[entry] == u_profile.u_ctrl.pending_ceiling);
      assert (u_profile.u_ctrl.live_profile[entry] == u_profile.u_ctrl.live_ceiling);
`endif
    end
  end

  // instance numbers of the shared units
  `include "shared_units.svh"

  // both revisions start from the same state
  always_ff @(posedge clk_core)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (paired);
`ifndef UNTIE_ENTRY
    assert (paired);
`endif
  end

endmodule
