module demb_rst (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       test_mode,
  output logic [3:0] band_rst_n,
  output logic       core_reset_n,
  output logic       core_early_n,
  output logic       cfg_reset_n
);

  logic core_synced;
  logic core_source;
  logic cfg_synced;
  logic [3:0] band_reset;
  logic [2:0] core_delay;

  // synchronizers
  sync_2ff u_core_sync (
    .clk (clk_core),
    .d   (core_rst_n),
    .q   (core_synced)
  );

  sync_2ff u_cfg_sync (
    .clk (clk_cfg),
    .d   (cfg_rst_n),
    .q   (cfg_synced)
  );

  assign core_source = test_mode ? core_rst_n : core_synced;
  assign core_early_n = core_source;
  assign cfg_reset_n = test_mode ? cfg_rst_n : cfg_synced;

  // band reset registers
  // one flop per band so that each can sit at its band's pins, marked keep
  // because synthesis would otherwise merge the four into one
  for (genvar b = 0; b < 4; b++) begin : band_stage
    (* keep *)
    always_ff @(posedge clk_core)
      band_reset[b] <= core_source;
  end

  assign band_rst_n = band_reset;

  // top core reset
  // three stages to match the band reset register and the band's own
  // two-stage tree, so the top and the bands leave reset on the same edge
  always_ff @(posedge clk_core)
    core_delay <= {core_delay[1:0], core_source};

  assign core_reset_n = core_delay[2];

endmodule
