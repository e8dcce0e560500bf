package demb_stim_pkg;

  import demb_ref_pkg::*;

  localparam int BINS_RANDOM = 0;
  localparam int BINS_HALF = 1;
  localparam int BINS_ZERO = 2;
  localparam int BINS_FULL = 3;
  localparam int BINS_MIN = 4;

  localparam int COEF_RANDOM = 0;
  localparam int COEF_LIMIT = 1;
  localparam int COEF_LARGE = 2;

  typedef struct packed {
    logic [3:0] valid;
    logic [3:0] sof;
    logic [255:0] data;
    logic [39:0] pairs;
    logic fall;
    logic rise;
  } cycle_t;

  class demb_stimulus;

    longint unsigned state;
    bit noise;
    cycle_t plan [$];

    int limit_exponents [16] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 13, 14, 15};

    // ceilings whose threshold 16 C the limiter table straddles
    logic [11:0] edge_ceilings [19] = '{
      12'h001, 12'h002, 12'h003, 12'h007, 12'h010, 12'h01F, 12'h040, 12'h0A7, 12'h0C3, 12'h100,
      12'h3FF, 12'h555, 12'h6DB, 12'h7FF, 12'hBFF, 12'h7FD, 12'h020, 12'h200, 12'h800
    };

    function new(int seed, string name);
      state = mix64(64'(seed) ^ 64'h5DEECE66D);
      for (int i = 0; i < name.len(); i++)
        state = mix64(state ^ 64'(name[i]));
      noise = 0;
    endfunction

    // a generator of its own, so runs repeat whatever the simulator seeds

    function longint unsigned rand64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int rand_below(int n);
      return int'((rand64() >> 33) % longint'(n));
    endfunction

    // with noise set, in_sof and in_data toggle on cycles without in_valid
    function cycle_t idle_cycle();
      cycle_t c;
      c = '0;
      if (noise) begin
        c.sof = 4'(rand64());
        c.data = {rand64(), rand64(), rand64(), rand64()};
      end
      return c;
    endfunction

    function logic [15:0] full_part();
      case (rand_below(5))
        0: return 16'h8000;
        1: return 16'h7FFF;
        2: return 16'h8001;
        3: return 16'(rand64());
        default: return rand_below(2) ? 16'h8000 : 16'h7FFF;
      endcase
    endfunction

    function logic [63:0] bin_pair(int kind);
      case (kind)
        BINS_HALF: return {2{32'h0000_4000}};
        BINS_ZERO: return 64'h0;
        BINS_FULL: return {full_part(), full_part(), full_part(), full_part()};
        BINS_MIN: return {4{16'h8000}};
        default: return rand64();
      endcase
    endfunction

    function void plan_reach(int cycle);
      while (plan.size() <= cycle)
        plan.push_back(idle_cycle());
    endfunction

    function void plan_pair(int cycle, int b, int p, bit sof, logic [63:0] d);
      plan_reach(cycle);
      plan[cycle].valid[b] = 1'b1;
      plan[cycle].sof[b] = sof;
      plan[cycle].data[64 * b +: 64] = d;
      plan[cycle].pairs[10 * b +: 10] = 10'(p);
    endfunction

    // pairs first .. first+count-1 of band b at consecutive cycles from at
    function int plan_run(int b, int at, int first, int count, int kind);
      for (int i = 0; i < count; i++)
        plan_pair(at + i, b, first + i, first + i == 0, bin_pair(kind));
      return at + count;
    endfunction

    function int plan_frames(int at, int count, int kind);
      for (int f = 0; f < count; f++)
        for (int b = 0; b < 4; b++)
          void'(plan_run(b, at + 512 * f, 0, 512, kind));
      return at + 512 * count;
    endfunction

    // a fall cycle below 0 releases a reset that is already applied
    function void plan_reset(int fall_cycle, int rise_cycle);
      plan_reach(rise_cycle);
      if (fall_cycle >= 0)
        plan[fall_cycle].fall = 1'b1;
      plan[rise_cycle].rise = 1'b1;
    endfunction

    function void plan_drop(int cycle, int b);
      plan_reach(cycle);
      plan[cycle].valid[b] = 1'b0;
    endfunction

    function void plan_sof(int cycle, int b);
      plan_reach(cycle);
      plan[cycle].sof[b] = 1'b1;
    endfunction

    function logic [15:0] signed_part(int magnitude);
      if (magnitude >= 32768)
        return 16'h8000;
      return rand_below(2) ? 16'(-magnitude) : 16'(magnitude);
    endfunction

    // a coefficient whose limiter estimate is exactly m
    function logic [31:0] coef_for_estimate(int m);
      int a, b, low, high;
      logic [15:0] re, im;
      if (m <= 0)
        return 32'h0;
      low = (m > 32768) ? 2 * (m - 32768) : 0;
      high = (2 * m) / 3;
      if (high > 32768)
        high = 32768;
      if (low > high)
        low = high;
      b = low + rand_below(high - low + 1);
      a = m - b / 2;
      re = signed_part(a);
      im = signed_part(b);
      return rand_below(2) ? {im, re} : {re, im};
    endfunction

    // full-scale parts, single LSBs, then estimates of 16 C and 16 C + 1
    function logic [31:0] limit_special(int index);
      case (index)
        1: return {16'h8000, 16'h8000};
        2: return {16'h0000, 16'h8000};
        3: return {16'h8000, 16'h0000};
        4: return {16'h7FFF, 16'h7FFF};
        5: return {16'h8000, 16'h7FFF};
        6: return {16'h7FFF, 16'h8000};
        7: return {16'h8001, 16'h8001};
        8: return 32'h0000_0001;
        9: return 32'h0001_0000;
        10: return 32'hFFFF_FFFF;
        11: return 32'h0;
        default: begin
          if (index >= 12 && index < 12 + 38)
            return coef_for_estimate(16 * int'(edge_ceilings[(index - 12) / 2]) + (index % 2));
          return 32'(rand64());
        end
      endcase
    endfunction

    // Every band holds one end of each reciprocal interval at every
    // exponent, and the neighbouring band the other end. Ends above the
    // largest estimate (49152) carry the special cases instead.
    function logic [31:0] limit_coef(int b, int k);
      int group, i, e, top, bottom, m;
      group = k / 64;
      i = k % 64;
      e = limit_exponents[group];
      top = (group < 13) ? (b + group) % 2 : 1 - (b + group - 3) % 2;
      bottom = (((64 + i) << e) + 63) >> 6;
      m = top ? ((((65 + i) << e) + 63) >> 6) - 1 : bottom;
      if (m < bottom)
        m = bottom;
      if (m > 49152)
        return limit_special(top ? i : i - 32);
      return coef_for_estimate(m);
    endfunction

    function logic [15:0] random_part();
      case (rand_below(4))
        0: return 16'(rand64());
        1: return 16'(rand_below(8192) - 4096);
        2: return 16'(rand_below(32768) - 16384);
        default: return full_part();
      endcase
    endfunction

    function logic [31:0] coef_value(int kind, int b, int k);
      case (kind)
        COEF_LIMIT: return limit_coef(b, k);
        COEF_LARGE: return coef_for_estimate(12000 + rand_below(37153));
        default: return {random_part(), random_part()};
      endcase
    endfunction

    function logic [11:0] random_ceiling();
      return 12'(12'h180 + rand_below(12'h500));
    endfunction

    function logic [11:0] any_ceiling();
      case (rand_below(6))
        0: return 12'(1 + rand_below(63));
        1: return 12'hFFF;
        2: return 12'(rand_below(3072));
        default: return 12'(rand64());
      endcase
    endfunction

    // A coefficient whose chosen part the limiter scales exactly onto a
    // truncation step (part x s a multiple of 2^k, side 0), onto the last
    // value below the next step (side 1) or one to three units above a step
    // (side 2), where an error of a few LSBs in the scaled product changes
    // the result. Half of the estimates are kept at 2^14 and above, where the
    // limiter shifts the parts by one place or none.
    function logic [31:0] coef_on_step(int ceiling, bit imaginary, int side);
      int m, k, i, s, v, odd, inverse, step, first, count, part, other, low;
      logic [15:0] p, q;
      for (int attempt = 0; attempt < 200; attempt++) begin
        low = 16 * ceiling + 1;
        if (low < 16384 && rand_below(2) == 1)
          low = 16384;
        if (low > 49152)
          return coef_for_estimate(49152);
        m = low + rand_below(49152 - low + 1);
        k = 0;
        while ((m >> (k + 1)) != 0)
          k++;
        i = ((k >= 6) ? (m >> (k - 6)) : (m << (6 - k))) - 64;
        s = ceiling * recip(i) / 4096;
        v = 0;
        while (v < k && ((s >> v) & 1) == 0)
          v++;
        odd = s >> v;
        inverse = odd;
        for (int n = 0; n < 5; n++)
          inverse = inverse * (2 - odd * inverse);
        step = 1 << (k - v);
        case (side)
          1: first = (-inverse) & (step - 1);
          2: first = ((1 + rand_below(3)) * inverse) & (step - 1);
          default: first = 0;
        endcase
        if (first > 32768 || first > m)
          continue;
        count = (((m < 32768) ? m : 32768) - first) / step + 1;
        part = first + step * rand_below(count);
        other = m - part / 2;
        if (other < part || other > 32768) begin
          other = 2 * (m - part) + rand_below(2);
          if (other > part || other < 0)
            continue;
        end
        p = signed_part(part);
        q = signed_part(other);
        return imaginary ? {p, q} : {q, p};
      end
      return coef_for_estimate(low);
    endfunction

  endclass

endpackage
