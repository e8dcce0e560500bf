module demb_band (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_sof,
  output logic [71:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic clk_gated;
  logic gate_enable;
  logic reset_root_n;
  logic reset_n;
  logic start_accepted;
  logic start_bank;
  logic active_bank;
  logic short_event;
  logic long_event;
  logic odd_event;
  logic frame_open;
  logic valid_e0;
  logic sof_e0;
  logic [63:0] data_e0;
  logic [8:0] read_pair;
  logic read_bank;
  logic coef_write;
  logic [9:0] coef_index;
  logic [31:0] coef_data;
  logic loaded_clear;
  logic table_busy;
  logic [9:0] loaded_count;
  logic [11:0] live_ceiling;
  logic [11:0] ceiling_e1;
  logic [11:0] ceiling_e2;
  logic [63:0] coef_e2;
  logic [63:0] coef_e8;
  logic [12:1] valid_pipe;
  logic [12:1] sof_pipe;
  logic [12:0] stage_valid;
  logic [63:0] bin_pipe [1:8];

  // chains are stitched by the flow
  assign scan_out = '0;

  // control and root gate
  band_ctrl u_ctrl (
    .clk            (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .reset_root_n   (reset_root_n),
    .start_accepted (start_accepted),
    .frame_open     (frame_open),
    .stage_valid    (stage_valid),
    .short_event    (short_event),
    .long_event     (long_event),
    .odd_event      (odd_event),
    .table_busy     (table_busy),
    .loaded_count   (loaded_count),
    .coef_write     (coef_write),
    .coef_index     (coef_index),
    .coef_data      (coef_data),
    .loaded_clear   (loaded_clear),
    .active_bank    (active_bank),
    .start_bank     (start_bank),
    .live_ceiling   (live_ceiling),
    .gate_enable    (gate_enable)
  );

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // e0 on the free clock
  band_input u_input (
    .clk            (clk_core),
    .reset_root_n   (reset_root_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .start_bank     (start_bank),
    .start_accepted (start_accepted),
    .short_event    (short_event),
    .long_event     (long_event),
    .frame_open     (frame_open),
    .valid_e0       (valid_e0),
    .sof_e0         (sof_e0),
    .data_e0        (data_e0),
    .read_pair      (read_pair),
    .read_bank      (read_bank)
  );

  // coefficient table
  band_table u_table (
    .clk          (clk_gated),
    .scan_en      (scan_en),
    .reset_n      (reset_root_n),
    .active_bank  (active_bank),
    .valid_e0     (valid_e0),
    .read_pair    (read_pair),
    .read_bank    (read_bank),
    .valid_e1     (valid_pipe[1]),
    .coef_e2      (coef_e2),
    .coef_write   (coef_write),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .loaded_clear (loaded_clear),
    .odd_event    (odd_event),
    .table_busy   (table_busy),
    .loaded_count (loaded_count)
  );

  // valid and frame start of each stage
  always_ff @(posedge clk_gated)
    reset_n <= reset_root_n;

  always_ff @(posedge clk_gated) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      sof_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[11:1], valid_e0};
      sof_pipe <= {sof_pipe[11:1], sof_e0};
    end
  end

  assign stage_valid = {valid_pipe, valid_e0};

  // ceiling travels with the pair from e1
  always_ff @(posedge clk_gated) begin
    if (valid_e0)
      ceiling_e1 <= live_ceiling;
  end

  always_ff @(posedge clk_gated) begin
    if (valid_pipe[1])
      ceiling_e2 <= ceiling_e1;
  end

  // bin delay line
  always_ff @(posedge clk_gated) begin
    if (valid_e0)
      bin_pipe[1] <= data_e0;
    for (int stage = 2; stage <= 8; stage++) begin
      if (valid_pipe[stage - 1])
        bin_pipe[stage] <= bin_pipe[stage - 1];
    end
  end

  // limiter and multipliers
  band_limiter u_limiter (
    .clk        (clk_gated),
    .valid      (valid_pipe[7:2]),
    .coef_e2    (coef_e2),
    .ceiling_e2 ({ceiling_e2, ceiling_e2}),
    .coef_e8    (coef_e8)
  );

  band_cmul u_cmul0 (
    .clk        (clk_gated),
    .valid      (valid_pipe[11:8]),
    .bin_e8     (bin_pipe[8][31:0]),
    .coef_e8    (coef_e8[31:0]),
    .result_e12 (out_data[35:0])
  );

  band_cmul u_cmul1 (
    .clk        (clk_gated),
    .valid      (valid_pipe[11:8]),
    .bin_e8     (bin_pipe[8][63:32]),
    .coef_e8    (coef_e8[63:32]),
    .result_e12 (out_data[71:36])
  );

  assign out_valid = valid_pipe[12];
  assign out_sof = sof_pipe[12];

endmodule
