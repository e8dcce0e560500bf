module band_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        active_bank,
  input  logic        valid_e0,
  input  logic [8:0]  read_pair,
  input  logic        read_bank,
  input  logic        valid_e1,
  output logic [63:0] coef_e2,
  input  logic        coef_write,
  input  logic [9:0]  coef_index,
  input  logic [31:0] coef_data,
  input  logic        loaded_clear,
  output logic        odd_event,
  output logic        table_busy,
  output logic [9:0]  loaded_count
);

  logic odd_match;
  logic stage_valid;
  logic [8:0] stage_word;
  logic [31:0] stage_data;
  logic write_valid;
  logic write_bank;
  logic [8:0] write_word;
  logic [63:0] write_data;
  logic [15:0] loaded_group;
  logic [511:0] loaded;
  logic bank_e1;
  logic half_e1;
  logic [3:0] ram_ce;
  logic [3:0] ram_we;
  logic [7:0] ram_addr [4];
  logic [63:0] ram_rdata [4];
  logic [3:0] ram_read;

  // coefficient staging
  assign odd_match = stage_valid & (stage_word == coef_index[9:1]);
  assign odd_event = coef_write & coef_index[0] & ~odd_match;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else if (coef_write && !coef_index[0])
      stage_valid <= 1'b1;
    else if (coef_write && odd_match)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (coef_write && !coef_index[0]) begin
      stage_word <= coef_index[9:1];
      stage_data <= coef_data;
    end
  end

  // word write into the inactive bank
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= coef_write & coef_index[0] & odd_match;
  end

  // the old flag of the word is selected in two steps, 16 candidates here and
  // the last with the count, to keep a 512-way select out of one cycle
  always_ff @(posedge clk) begin
    if (coef_write && coef_index[0] && odd_match) begin
      write_bank <= ~active_bank;
      write_word <= coef_index[9:1];
      write_data <= {coef_data, stage_data};
      for (int group = 0; group < 16; group++)
        loaded_group[group] <= loaded[32 * group + int'(coef_index[5:1])] & ~loaded_clear;
    end
  end

  assign table_busy = write_valid;

  // loaded flags
  // The flags change only while the table is written or cleared. Written as
  // one register with one enable, the clear inside it, synthesis puts all
  // 512 behind one clock gate; flag by flag, each had an enable of its own
  // and all were clocked in every cycle at full load (run power-1).
  always_ff @(posedge clk) begin
    if (!reset_n || loaded_clear || write_valid) begin
      if (!reset_n || loaded_clear)
        loaded <= '0;
      else
        loaded <= loaded | (512'd1 << write_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || loaded_clear)
      loaded_count <= '0;
    else if (write_valid && !loaded_group[write_word[8:5]])
      loaded_count <= loaded_count + 10'd1;
  end

  // macro pins, numbered 2 x bank + half
  for (genvar ram = 0; ram < 4; ram++) begin : g_pins
    assign ram_read[ram] = valid_e0 & ({read_bank, read_pair[8]} == 2'(ram));
    assign ram_we[ram] = write_valid & ({write_bank, write_word[8]} == 2'(ram));
    assign ram_ce[ram] = ram_we[ram] | ram_read[ram];
    assign ram_addr[ram] = ram_we[ram] ? write_word[7:0] : read_pair[7:0];
  end

  sram_256x64 u_bank0_lo (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data),
    .rdata (ram_rdata[0])
  );

  sram_256x64 u_bank0_hi (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data),
    .rdata (ram_rdata[1])
  );

  sram_256x64 u_bank1_lo (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data),
    .rdata (ram_rdata[2])
  );

  sram_256x64 u_bank1_hi (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (write_data),
    .rdata (ram_rdata[3])
  );

  // e1 select bits and e2 word
  always_ff @(posedge clk) begin
    if (valid_e0) begin
      bank_e1 <= read_bank;
      half_e1 <= read_pair[8];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e1)
      coef_e2 <= ram_rdata[{bank_e1, half_e1}];
  end

endmodule
