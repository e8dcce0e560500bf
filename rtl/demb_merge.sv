module demb_merge (
  input  logic        clk_core,
  input  logic        stitch_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [71:0] upper_data,
  input  logic        upper_sof,
  input  logic [71:0] lower_data,
  input  logic        lower_valid,
  input  logic        lower_sof,
  input  logic [9:0]  lower_count,
  output logic [71:0] merged_data,
  output logic        collide
);

  logic ram_enable;
  logic [4:0] ram_address;
  logic [45:0] even_word;
  logic [45:0] odd_word;
  logic [31:0] write_mask;
  logic [31:0] written;
  logic aligned;
  logic read_lost;
  logic arrival;
  logic hit;

  function automatic logic [17:0] add_saturate(input logic [17:0] a, input logic [17:0] b);
    logic [18:0] sum;
    sum = {a[17], a} + {b[17], b};
    if (sum[18] != sum[17])
      return {sum[18], {17{~sum[18]}}};
    return sum[17:0];
  endfunction

  // edge RAMs
  // a write takes the RAM from a read in the same cycle
  assign ram_enable = read_enable | write_enable;
  assign ram_address = write_enable ? write_address : read_address;

  sram_32x46 u_edge_even (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (write_enable),
    .addr    (ram_address),
    .wdata   ({10'd0, upper_data[35:0]}),
    .rdata   (even_word)
  );

  sram_32x46 u_edge_odd (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (write_enable),
    .addr    (ram_address),
    .wdata   ({10'd0, upper_data[71:36]}),
    .rdata   (odd_word)
  );

  // written flags
  assign write_mask = write_enable ? (32'd1 << write_address) : 32'd0;

  always_ff @(posedge stitch_clk) begin
    if (!rst_n)
      written <= '0;
    else
      written <= (upper_sof ? 32'd0 : written) | write_mask;
  end

  // alignment
  always_ff @(posedge stitch_clk) begin
    if (lower_sof | upper_sof)
      aligned <= lower_sof & upper_sof;
  end

  // lost read
  // clocked freely because the stitcher's gate can be shut on the edge just
  // before a lower pair, and a stale bit there would flag a false collision
  always_ff @(posedge clk_core)
    read_lost <= write_enable;

  // merge
  // the RAM read for pair 480 + j happened on the edge that brought the pair,
  // so the flags are looked up in this cycle. A write on that edge shows up
  // as a lost read instead.
  assign arrival = lower_valid & ~lower_sof & (lower_count[9:5] == 5'b01111);
  assign hit = arrival & ~read_lost & written[lower_count[4:0]] & aligned & ~upper_sof;
  assign collide = arrival & read_lost;

  assign merged_data[17:0] = hit ? add_saturate(lower_data[17:0], even_word[17:0]) : lower_data[17:0];
  assign merged_data[35:18] = hit ? add_saturate(lower_data[35:18], even_word[35:18]) : lower_data[35:18];
  assign merged_data[53:36] = hit ? add_saturate(lower_data[53:36], odd_word[17:0]) : lower_data[53:36];
  assign merged_data[71:54] = hit ? add_saturate(lower_data[71:54], odd_word[35:18]) : lower_data[71:54];

endmodule
