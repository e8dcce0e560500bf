module band_cmul (
  input  logic        clk,
  input  logic [11:8] valid,
  input  logic [31:0] bin_e8,
  input  logic [31:0] coef_e8,
  output logic [35:0] result_e12
);

  // products stay as two rows (carry-save) until e11, because a 16 x 16
  // product and its carry-propagate adder do not fit one cycle at the slow corner

  // signed 16 x 16 partial products, Baugh-Wooley form
  function automatic logic [16:0][31:0] product_rows(input logic [15:0] x, input logic [15:0] y);
    logic [16:0][31:0] rows;
    for (int j = 0; j < 16; j++) begin
      logic [15:0] term;
      term = (x & {16{y[j]}}) ^ ((j == 15) ? 16'h7FFF : 16'h8000);
      rows[j] = 32'(term) << j;
    end
    rows[16] = 32'h8001_0000;
    return rows;
  endfunction

  // three rows into two until two remain
  function automatic logic [1:0][31:0] reduce_rows(input logic [16:0][31:0] rows, input int count);
    logic [16:0][31:0] level;
    int remaining;
    level = rows;
    remaining = count;
    while (remaining > 2) begin
      for (int group = 0; group < remaining / 3; group++) begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        a = level[3 * group];
        b = level[3 * group + 1];
        c = level[3 * group + 2];
        level[2 * group] = a ^ b ^ c;
        level[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 0; rest < remaining % 3; rest++)
        level[2 * (remaining / 3) + rest] = level[3 * (remaining / 3) + rest];
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return {level[1], level[0]};
  endfunction

  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic [15:0] coef_re;
  logic [15:0] coef_im;
  logic [1:0][31:0] re_re_e9;
  logic [1:0][31:0] im_im_e9;
  logic [1:0][31:0] re_im_e9;
  logic [1:0][31:0] im_re_e9;
  logic [16:0][31:0] real_rows;
  logic [16:0][31:0] imag_rows;
  logic [1:0][31:0] real_e10;
  logic [1:0][31:0] imag_e10;
  logic [31:0] rounded_re;
  logic [31:0] rounded_im;
  logic [17:0] part_re_e11;
  logic [17:0] part_im_e11;

  assign bin_re = bin_e8[15:0];
  assign bin_im = bin_e8[31:16];
  assign coef_re = coef_e8[15:0];
  assign coef_im = coef_e8[31:16];

  // e9 partial products
  always_ff @(posedge clk) begin
    if (valid[8]) begin
      re_re_e9 <= reduce_rows(product_rows(bin_re, coef_re), 17);
      im_im_e9 <= reduce_rows(product_rows(bin_im, coef_im), 17);
      re_im_e9 <= reduce_rows(product_rows(bin_re, coef_im), 17);
      im_re_e9 <= reduce_rows(product_rows(bin_im, coef_re), 17);
    end
  end

  // e10 sums with the rounding constant
  // the subtracted product enters as two inverted rows plus 2
  assign real_rows = {384'd0, 32'd8194, ~im_im_e9[1], ~im_im_e9[0], re_re_e9[1], re_re_e9[0]};
  assign imag_rows = {384'd0, 32'd8192, im_re_e9[1], im_re_e9[0], re_im_e9[1], re_im_e9[0]};

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      real_e10 <= reduce_rows(real_rows, 5);
      imag_e10 <= reduce_rows(imag_rows, 5);
    end
  end

  // e11 carry-propagate, round and saturate
  // both sums are exact modulo 2^32. the real part always fits 18 bits and the
  // imaginary part overflows only at +2^31 (all four parts -32768), which reads
  // as 0x20000 here and is clamped
  assign rounded_re = real_e10[0] + real_e10[1];
  assign rounded_im = imag_e10[0] + imag_e10[1];

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      part_re_e11 <= rounded_re[31:14];
      part_im_e11 <= (rounded_im[31:14] == 18'h20000) ? 18'h1FFFF : rounded_im[31:14];
    end
  end

  // e12 output register
  always_ff @(posedge clk) begin
    if (valid[11])
      result_e12 <= {part_im_e11, part_re_e11};
  end

endmodule
