module band_limiter (
  input  logic             clk,
  input  logic [7:2]       valid,
  input  logic [63:0]      coef_e2,
  input  logic [1:0][11:0] ceiling_e2,
  output logic [63:0]      coef_e8
);

  function automatic logic [15:0] reciprocal(input int index);
    return 16'((1 << 22) / (65 + index));
  endfunction

  function automatic logic [3:0] leading_one(input logic [15:0] value);
    leading_one = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (value[position])
        leading_one = 4'(position);
    end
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

  logic [15:0] reciprocal_table [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_reciprocal
    assign reciprocal_table[entry] = reciprocal(entry);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [15:0] re;
    logic [15:0] im;
    logic [15:0] a;
    logic [15:0] b;
    logic [16:0] sum;
    logic [16:0] difference;
    logic a_larger;
    logic [1:0] sign_e3;
    logic [1:0] sign_e4;
    logic [1:0] sign_e5;
    logic [1:0] sign_e6;
    logic [1:0] sign_e7;
    logic [15:0] a_e3;
    logic [15:0] a_e4;
    logic [15:0] a_e5;
    logic [15:0] a_e6;
    logic [15:0] b_e3;
    logic [15:0] b_e4;
    logic [15:0] b_e5;
    logic [15:0] b_e6;
    logic [15:0] m_e3;
    logic [11:0] ceiling_e3;
    logic [11:0] ceiling_e4;
    logic limit;
    logic [3:0] k;
    logic [3:0] shift;
    logic [15:0] normalized;
    logic [5:0] index;
    logic [15:0] reciprocal_e4;
    logic [16:0][31:0] scale_rows;
    logic [1:0][31:0] scale_e5;
    logic [27:0] scale_sum;
    logic [15:0] scale_e6;
    logic [31:0] offset_a;
    logic [31:0] offset_b;
    logic [16:0][31:0] rows_a;
    logic [16:0][31:0] rows_b;
    logic [1:0][31:0] product_a_e7;
    logic [1:0][31:0] product_b_e7;
    logic [31:0] signed_a;
    logic [31:0] signed_b;
    logic [15:0] re_e8;
    logic [15:0] im_e8;

    assign re = coef_e2[32 * lane +: 16];
    assign im = coef_e2[32 * lane + 16 +: 16];

    // e3 magnitude estimate
    // |re| >= |im| exactly when re + im and re - im have the same sign (ties
    // give the same m either way), which keeps the compare off the abs path
    assign a = re[15] ? -re : re;
    assign b = im[15] ? -im : im;
    assign sum = {re[15], re} + {im[15], im};
    assign difference = {re[15], re} - {im[15], im};
    assign a_larger = sum[16] == difference[16];

    always_ff @(posedge clk) begin
      if (valid[2]) begin
        sign_e3 <= {im[15], re[15]};
        a_e3 <= a;
        b_e3 <= b;
        ceiling_e3 <= ceiling_e2[lane];
        m_e3 <= a_larger ? a + (b >> 1) : b + (a >> 1);
      end
    end

    // e4 compare, interval and reciprocal
    // the parts are shifted up by 15 - k here, and e8 takes a fixed slice of
    // the product instead of a right shift by k. an unlimited coefficient takes
    // the same path with no shift and a scale of exactly 32768 (4095 x 32777 / 4096)
    assign limit = m_e3 > {ceiling_e3, 4'd0};
    assign k = leading_one(m_e3);
    assign shift = limit ? 4'd15 - k : 4'd0;
    assign normalized = m_e3 << (4'd15 - k);
    assign index = normalized[14:9];

    always_ff @(posedge clk) begin
      if (valid[3]) begin
        sign_e4 <= sign_e3;
        a_e4 <= a_e3 << shift;
        b_e4 <= b_e3 << shift;
        ceiling_e4 <= limit ? ceiling_e3 : 12'd4095;
        reciprocal_e4 <= limit ? reciprocal_table[index] : 16'd32777;
      end
    end

    // e5 and e6 scale, carries resolved in e6
    always_comb begin
      scale_rows = '0;
      for (int j = 0; j < 12; j++)
        scale_rows[j] = 32'(reciprocal_e4 & {16{ceiling_e4[j]}}) << j;
    end

    always_ff @(posedge clk) begin
      if (valid[4]) begin
        sign_e5 <= sign_e4;
        a_e5 <= a_e4;
        b_e5 <= b_e4;
        scale_e5 <= reduce_rows(scale_rows, 12);
      end
    end

    assign scale_sum = 28'(scale_e5[0] + scale_e5[1]);

    always_ff @(posedge clk) begin
      if (valid[5]) begin
        sign_e6 <= sign_e5;
        a_e6 <= a_e5;
        b_e6 <= b_e5;
        scale_e6 <= scale_sum[27:12];
      end
    end

    // e7 and e8 scaled parts, carries resolved in e8
    // a negative part is built as the complement of its magnitude less one,
    // so its rows carry an extra -2^15
    assign offset_a = sign_e6[0] ? 32'hFFFF_8000 : 32'd0;
    assign offset_b = sign_e6[1] ? 32'hFFFF_8000 : 32'd0;

    always_comb begin
      rows_a = '0;
      rows_b = '0;
      for (int j = 0; j < 16; j++) begin
        rows_a[j] = 32'(a_e6 & {16{scale_e6[j]}}) << j;
        rows_b[j] = 32'(b_e6 & {16{scale_e6[j]}}) << j;
      end
      rows_a[16] = offset_a;
      rows_b[16] = offset_b;
    end

    always_ff @(posedge clk) begin
      if (valid[6]) begin
        sign_e7 <= sign_e6;
        product_a_e7 <= reduce_rows(rows_a, 17);
        product_b_e7 <= reduce_rows(rows_b, 17);
      end
    end

    assign signed_a = product_a_e7[0] + product_a_e7[1];
    assign signed_b = product_b_e7[0] + product_b_e7[1];

    always_ff @(posedge clk) begin
      if (valid[7]) begin
        re_e8 <= signed_a[30:15] ^ {16{sign_e7[0]}};
        im_e8 <= signed_b[30:15] ^ {16{sign_e7[1]}};
      end
    end

    assign coef_e8[32 * lane +: 32] = {im_e8, re_e8};
  end

endmodule
