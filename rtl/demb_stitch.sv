module demb_stitch (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [287:0] band_data,
  input  logic [3:0]   band_valid,
  input  logic [3:0]   band_sof,
  input  logic [3:0]   status_clear,
  output logic [3:0]   status,
  output logic [287:0] out_data,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_sof
);

  logic stitch_clk;
  logic gate_enable;
  logic [3:0] frame_start;
  logic [3:0][9:0] pair_count;
  logic [3:0][9:0] next_count;
  // kept, so that synthesis cannot fold the late select into the carry chain
  (* keep *) logic [3:0][9:0] count_plus_one;
  logic [3:1][4:0] pair_index;
  logic [3:1] edge_pair;
  logic [3:0] lane_valid;
  logic [3:0][71:0] lane_data;
  logic [2:0] read_enable;
  logic [2:0] write_enable;
  logic [2:0] collide;
  logic misalign;

  assign frame_start = band_sof;

  // root gate
  // out_sof is included because pair 0 of an upper band leaves with its
  // valid bit low and must still be cleared the cycle after
  assign gate_enable = ~rst_n | (|band_valid) | (|out_valid) | (|out_sof);

  clock_gate u_stitch_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (stitch_clk)
  );

  // pair counts
  // The increment comes from the register alone, and the band's late valid
  // and start bits only select, because as carry inputs they missed setup by
  // 194 ps at the slow corner behind the band's clock-to-output.
  for (genvar b = 0; b < 4; b++) begin : band
    assign count_plus_one[b] = pair_count[b] + 10'd1;
    assign next_count[b] = frame_start[b] ? 10'd1 : (band_valid[b] ? count_plus_one[b] : pair_count[b]);
  end

  // upper bands' pairs 0 to 31
  for (genvar b = 1; b < 4; b++) begin : upper
    assign pair_index[b] = frame_start[b] ? 5'd0 : pair_count[b][4:0];
    assign edge_pair[b] = frame_start[b] | (pair_count[b][9:5] == 5'd0);
  end

  always_ff @(posedge stitch_clk) begin
    if (!rst_n)
      pair_count <= '0;
    else
      pair_count <= next_count;
  end

  // boundaries
  // the read address comes from the count that the lower band will have
  // after this cycle, so the RAM samples it on the edge that brings the pair
  for (genvar k = 0; k < 3; k++) begin : boundary
    assign read_enable[k] = next_count[k][9:5] == 5'b01111;
    assign write_enable[k] = band_valid[k + 1] & edge_pair[k + 1];
  end

  demb_merge u_merge0 (
    .clk_core      (clk_core),
    .stitch_clk    (stitch_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (next_count[0][4:0]),
    .write_enable  (write_enable[0]),
    .write_address (pair_index[1]),
    .upper_data    (band_data[143:72]),
    .upper_sof     (frame_start[1]),
    .lower_data    (band_data[71:0]),
    .lower_valid   (band_valid[0]),
    .lower_sof     (frame_start[0]),
    .lower_count   (pair_count[0]),
    .merged_data   (lane_data[0]),
    .collide       (collide[0])
  );

  demb_merge u_merge1 (
    .clk_core      (clk_core),
    .stitch_clk    (stitch_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (next_count[1][4:0]),
    .write_enable  (write_enable[1]),
    .write_address (pair_index[2]),
    .upper_data    (band_data[215:144]),
    .upper_sof     (frame_start[2]),
    .lower_data    (band_data[143:72]),
    .lower_valid   (band_valid[1]),
    .lower_sof     (frame_start[1]),
    .lower_count   (pair_count[1]),
    .merged_data   (lane_data[1]),
    .collide       (collide[1])
  );

  demb_merge u_merge2 (
    .clk_core      (clk_core),
    .stitch_clk    (stitch_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (next_count[2][4:0]),
    .write_enable  (write_enable[2]),
    .write_address (pair_index[3]),
    .upper_data    (band_data[287:216]),
    .upper_sof     (frame_start[3]),
    .lower_data    (band_data[215:144]),
    .lower_valid   (band_valid[2]),
    .lower_sof     (frame_start[2]),
    .lower_count   (pair_count[2]),
    .merged_data   (lane_data[2]),
    .collide       (collide[2])
  );

  assign lane_data[3] = band_data[287:216];

  // lanes
  // pairs 0 to 31 of bands 1 to 3 leave merged in the band below
  assign lane_valid[0] = band_valid[0];
  assign lane_valid[3:1] = band_valid[3:1] & ~edge_pair[3:1];

  // E13 output register
  always_ff @(posedge stitch_clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_sof <= '0;
    end else begin
      out_valid <= lane_valid;
      out_sof <= frame_start;
    end
  end

  // lanes are cleared in reset too, because a band's last pair can still
  // arrive on the edge at which the reset takes hold
  always_ff @(posedge stitch_clk) begin
    for (int b = 0; b < 4; b++)
      out_data[72 * b +: 72] <= (rst_n & lane_valid[b]) ? lane_data[b] : 72'd0;
  end

  // status
  assign misalign = (|frame_start) & ~(&frame_start);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | {collide, misalign};
  end

endmodule
