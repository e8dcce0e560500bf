module band_input (
  input  logic        clk,
  input  logic        reset_root_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        start_bank,
  output logic        start_accepted,
  output logic        short_event,
  output logic        long_event,
  output logic        frame_open,
  output logic        valid_e0,
  output logic        sof_e0,
  output logic [63:0] data_e0,
  output logic [8:0]  read_pair,
  output logic        read_bank
);

  logic reset_n;
  logic accepted;
  logic in_frame;
  logic last_pair;
  logic timeout;
  logic frame_bank;
  logic [8:0] next_pair;
  logic [8:0] idle_cycles;

  // reset leaf
  always_ff @(posedge clk)
    reset_n <= reset_root_n;

  // acceptance
  assign accepted = in_valid & reset_n;
  assign start_accepted = accepted & in_sof;
  assign in_frame = accepted & (in_sof | frame_open);
  assign last_pair = next_pair == 9'd511;
  assign timeout = frame_open & ~accepted & (idle_cycles == 9'd511);

  assign short_event = (start_accepted & frame_open) | timeout;
  assign long_event = accepted & ~in_sof & ~frame_open;

  // frame state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      next_pair <= '0;
      idle_cycles <= '0;
    end else begin
      if (start_accepted) begin
        frame_open <= 1'b1;
        next_pair <= 9'd1;
      end else if (in_frame) begin
        frame_open <= ~last_pair;
        next_pair <= next_pair + 9'd1;
      end else if (timeout) begin
        frame_open <= 1'b0;
      end
      if (accepted || !frame_open)
        idle_cycles <= '0;
      else
        idle_cycles <= idle_cycles + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accepted)
      frame_bank <= start_bank;
  end

  // e0 registers
  always_ff @(posedge clk) begin
    if (in_valid)
      data_e0 <= in_data;
  end

  always_ff @(posedge clk) begin
    if (in_frame) begin
      read_pair <= in_sof ? 9'd0 : next_pair;
      read_bank <= in_sof ? start_bank : frame_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_e0 <= 1'b0;
      sof_e0 <= 1'b0;
    end else begin
      valid_e0 <= in_frame;
      sof_e0 <= start_accepted;
    end
  end

endmodule
