package demb_ref_pkg;

  localparam int RING = 16;
  localparam int LATENCY = 14;
  localparam int STATUS_DELAY = 13;
  localparam int TIMEOUT = 512;
  localparam logic [31:0] ID_VALUE = 32'h44454D42;

  // arithmetic

  function automatic int recip(input int i);
    return (1 << 22) / (65 + i);
  endfunction

  function automatic logic [31:0] limit(input logic [31:0] coef, input int ceiling);
    int re, im, a, b, m, k, i, s;
    longint ra, rb;
    re = int'($signed(coef[15:0]));
    im = int'($signed(coef[31:16]));
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    m = (a > b) ? a + b / 2 : b + a / 2;
    if (m <= 16 * ceiling)
      return coef;
    k = 0;
    while ((m >> (k + 1)) != 0)
      k++;
    i = (k >= 6) ? (m >> (k - 6)) - 64 : (m << (6 - k)) - 64;
    s = ceiling * recip(i) / 4096;
    ra = (longint'(a) * s) >> k;
    rb = (longint'(b) * s) >> k;
    if (re < 0)
      ra = -ra;
    if (im < 0)
      rb = -rb;
    return {rb[15:0], ra[15:0]};
  endfunction

  function automatic logic [17:0] round_sat(input longint x);
    longint y;
    y = (x + 8192) >>> 14;
    if (y > 131071)
      y = 131071;
    if (y < -131072)
      y = -131072;
    return y[17:0];
  endfunction

  function automatic logic [35:0] cmul(input logic [31:0] bin, input logic [31:0] coef);
    longint xr, xi, cr, ci;
    xr = longint'($signed(bin[15:0]));
    xi = longint'($signed(bin[31:16]));
    cr = longint'($signed(coef[15:0]));
    ci = longint'($signed(coef[31:16]));
    return {round_sat(xr * ci + xi * cr), round_sat(xr * cr - xi * ci)};
  endfunction

  function automatic logic [17:0] add_sat(input logic [17:0] x, input logic [17:0] y);
    int sum;
    sum = int'($signed(x)) + int'($signed(y));
    if (sum > 131071)
      sum = 131071;
    if (sum < -131072)
      sum = -131072;
    return sum[17:0];
  endfunction

  function automatic logic [35:0] merge(input logic [35:0] lower, input logic [35:0] upper);
    return {add_sat(lower[35:18], upper[35:18]), add_sat(lower[17:0], upper[17:0])};
  endfunction

  function automatic longint unsigned mix64(input longint unsigned x);
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // One possible state of the design. The bench keeps several of these
  // while the clk_core cycle of a register transfer is still open.
  class demb_ref;

    bit profile;
    int segments;
    logic [31:0] revision;

    logic [63:0] bank [4][2][512];
    bit known [4][2][512];
    bit loaded_flag [4][512];
    int loaded [4];
    bit active [4];
    bit pending [4];
    logic [11:0] ceiling_pending [4];
    logic [11:0] ceiling_live [4];
    logic [11:0] profile_pending [4][64];
    logic [11:0] profile_live [4][64];
    bit stage_valid [4];
    int stage_index [4];
    logic [31:0] stage_value [4];
    logic [4:0] band_status [4];
    bit open [4];
    int pair [4];
    int gap [4];
    int quiet [4];
    longint start [4];
    longint unsigned table_sum [4];
    longint unsigned flag_sum [4];

    logic [35:0] edge_even [3][32];
    logic [35:0] edge_odd [3][32];
    bit edge_flag [3][32];
    logic [3:0] status;
    logic [3:0] status_event [RING];
    logic [31:0] scratch;
    int scratch_mode;

    logic [287:0] expected_data [RING];
    logic [3:0] expected_valid [RING];
    logic [3:0] expected_sof [RING];
    int expected_pair [RING][4];

    int next_id;
    int fork_id;
    int fork_epoch;
    int epoch;
    logic [31:0] read_values [$];
    bit read_any;
    string error;

    function new();
      profile = 0;
      segments = 0;
      revision = 0;
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 2; k++)
          for (int w = 0; w < 512; w++) begin
            bank[b][k][w] = '0;
            known[b][k][w] = 0;
          end
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < 32; j++) begin
          edge_even[k][j] = '0;
          edge_odd[k][j] = '0;
        end
      for (int b = 0; b < 4; b++)
        table_sum[b] = 0;
      scratch = '0;
      scratch_mode = 1;
      next_id = 0;
      fork_id = -1;
      fork_epoch = 0;
      epoch = 0;
      read_any = 0;
      error = "";
      core_reset();
    endfunction

    function demb_ref copy();
      demb_ref c = new this;
      return c;
    endfunction

    function void core_reset();
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 512; w++)
          loaded_flag[b][w] = 0;
        loaded[b] = 0;
        flag_sum[b] = 0;
        active[b] = 0;
        pending[b] = 0;
        ceiling_pending[b] = 12'hFFF;
        ceiling_live[b] = 12'hFFF;
        for (int j = 0; j < 64; j++) begin
          profile_pending[b][j] = 12'hFFF;
          profile_live[b][j] = 12'hFFF;
        end
        stage_valid[b] = 0;
        stage_index[b] = 0;
        stage_value[b] = '0;
        band_status[b] = '0;
        open[b] = 0;
        pair[b] = 0;
        gap[b] = 0;
        quiet[b] = 3;
        start[b] = -1;
      end
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < 32; j++)
          edge_flag[k][j] = 0;
      status = '0;
      for (int r = 0; r < RING; r++) begin
        status_event[r] = '0;
        expected_data[r] = '0;
        expected_valid[r] = '0;
        expected_sof[r] = '0;
        for (int b = 0; b < 4; b++)
          expected_pair[r][b] = -1;
      end
      if (scratch_mode == 0)
        scratch_mode = 2;
      read_values.delete();
      read_any = 0;
      fork_id = -1;
      epoch++;
    endfunction

    // registers

    function void set_status(int b, int bit_index);
      band_status[b][bit_index] = 1'b1;
      epoch++;
    endfunction

    function void apply_commit(int b);
      ceiling_live[b] = ceiling_pending[b];
      for (int j = 0; j < 64; j++)
        profile_live[b][j] = profile_pending[b][j];
      if (loaded[b] == 512) begin
        active[b] = !active[b];
        for (int w = 0; w < 512; w++)
          loaded_flag[b][w] = 0;
        loaded[b] = 0;
        flag_sum[b] = 0;
      end else begin
        band_status[b][4] = 1'b1;
      end
      pending[b] = 0;
      epoch++;
    endfunction

    function void write_coef(int b, int k, logic [31:0] d);
      int w, side;
      logic [63:0] word;
      if (k % 2 == 0) begin
        stage_valid[b] = 1;
        stage_index[b] = k;
        stage_value[b] = d;
        return;
      end
      if (!stage_valid[b] || stage_index[b] != k - 1) begin
        set_status(b, 2);
        return;
      end
      w = k / 2;
      side = active[b] ? 0 : 1;
      word = {d, stage_value[b]};
      table_sum[b] ^= mix64({32'(side), 32'(w)} ^ bank[b][side][w] ^ (known[b][side][w] ? 64'h5555 : 64'h0));
      bank[b][side][w] = word;
      known[b][side][w] = 1;
      table_sum[b] ^= mix64({32'(side), 32'(w)} ^ word ^ 64'h5555);
      if (!loaded_flag[b][w]) begin
        loaded_flag[b][w] = 1;
        loaded[b]++;
        flag_sum[b] ^= mix64(64'(w) + 64'h1000);
      end
      stage_valid[b] = 0;
      stage_index[b] = 0;
      stage_value[b] = '0;
    endfunction

    function void write_band(int b, int a, logic [31:0] d);
      if (a == 12'h000) begin
        band_status[b] = band_status[b] & ~d[4:0];
      end else if (a == 12'h001) begin
        if (pending[b]) begin
          set_status(b, 3);
        end else begin
          ceiling_pending[b] = d[11:0];
          if (profile)
            for (int j = 0; j < segments; j++)
              profile_pending[b][j] = d[11:0];
        end
      end else if (profile && a >= 12'h100 && a < 12'h100 + segments) begin
        if (pending[b])
          set_status(b, 3);
        else
          profile_pending[b][a - 12'h100] = d[11:0];
      end else if (a >= 12'h400 && a < 12'h800) begin
        if (pending[b])
          set_status(b, 3);
        else
          write_coef(b, a - 12'h400, d);
      end
    endfunction

    function void write(logic [15:0] addr, logic [31:0] d);
      if (addr == 16'h0002) begin
        if (d[0])
          for (int b = 0; b < 4; b++)
            if (!pending[b]) begin
              pending[b] = 1;
              epoch++;
            end
      end else if (addr == 16'h0003) begin
        status = status & ~d[3:0];
      end else if (addr == 16'h0004) begin
        scratch = d;
        scratch_mode = 0;
      end else if (profile && addr >= 16'h0100 && addr < 16'h0100 + segments) begin
        for (int b = 0; b < 4; b++)
          write_band(b, 12'h100 + int'(addr) - 16'h0100, d);
      end else if (addr >= 16'h1000 && addr < 16'h5000) begin
        write_band(int'(addr[15:12]) - 1, int'(addr[11:0]), d);
      end
    endfunction

    // The values a read may return in this cycle. The any flag marks the
    // few addresses whose read data the interface leaves open.
    function void read(logic [15:0] addr, output logic [31:0] value, output logic [31:0] other, output bit two, output bit any);
      int b, a;
      value = '0;
      other = '0;
      two = 0;
      any = 0;
      if (addr == 16'h0000) begin
        value = ID_VALUE;
      end else if (addr == 16'h0001) begin
        value = revision;
      end else if (addr == 16'h0003) begin
        value = {28'b0, status};
      end else if (addr == 16'h0004) begin
        value = scratch;
        if (scratch_mode == 1)
          any = 1;
        if (scratch_mode == 2)
          two = 1;
      end else if (addr >= 16'h0100 && addr < 16'h0200) begin
        any = profile;
      end else if (addr >= 16'h1000 && addr < 16'h5000) begin
        b = int'(addr[15:12]) - 1;
        a = int'(addr[11:0]);
        if (a == 12'h000)
          value = {21'b0, open[b], active[b], pending[b], 3'b0, band_status[b]};
        else if (a == 12'h001)
          value = {20'b0, ceiling_pending[b]};
        else if (a == 12'h002)
          value = {20'b0, ceiling_live[b]};
        else if (a == 12'h003)
          value = 32'(loaded[b]);
        else if (a == 12'h00F)
          any = 1;
        else if (profile && a >= 12'h100 && a < 12'h100 + segments)
          value = {20'b0, profile_pending[b][a - 12'h100]};
      end
    endfunction

    function void collect(logic [15:0] addr);
      logic [31:0] value, other;
      bit two, any;
      read(addr, value, other, two, any);
      if (any)
        read_any = 1;
      if (!holds(value))
        read_values.push_back(value);
      if (two && !holds(other))
        read_values.push_back(other);
    endfunction

    function bit holds(logic [31:0] value);
      foreach (read_values[i])
        if (read_values[i] === value)
          return 1;
      return 0;
    endfunction

    // datapath

    function logic [35:0] lane_result(int b, int p, int lane, logic [31:0] bin);
      logic [63:0] word;
      logic [31:0] coef;
      int ceiling, n;
      word = bank[b][active[b]][p];
      coef = lane ? word[63:32] : word[31:0];
      n = 2 * p + lane;
      ceiling = profile ? int'(profile_live[b][n * segments / 1024]) : int'(ceiling_live[b]);
      if (!known[b][active[b]][p]) begin
        if (bin != 0 && error == "")
          error = $sformatf("band %0d pair %0d uses table word %0d of bank %0d, which the bench never wrote", b, p, p, active[b]);
        return '0;
      end
      return cmul(bin, limit(coef, ceiling));
    endfunction

    function void step(longint t, bit accept, logic [3:0] valid, logic [3:0] sof, logic [255:0] data);
      int slot, p [4], j, up;
      bit got [4], began [4], wrote;
      logic [35:0] lane [4][2];
      logic [3:0] event_bits;
      logic [3:0] began_bits;

      slot = int'(t % RING);

      // A STATUS clear before this cycle and one after it end differently,
      // so a pending write forks again here.
      event_bits = status_event[int'((t + RING - STATUS_DELAY) % RING)];
      if (event_bits != 0) begin
        status = status | event_bits;
        epoch++;
      end
      status_event[slot] = '0;
      expected_data[slot] = '0;
      expected_valid[slot] = '0;
      expected_sof[slot] = '0;
      began_bits = '0;
      for (int b = 0; b < 4; b++)
        expected_pair[slot][b] = -1;

      for (int b = 0; b < 4; b++) begin
        got[b] = 0;
        began[b] = 0;
        p[b] = 0;
        lane[b][0] = '0;
        lane[b][1] = '0;
        if (pending[b] && !open[b] && quiet[b] >= 3)
          apply_commit(b);
        if (accept && valid[b]) begin
          if (sof[b]) begin
            if (open[b])
              set_status(b, 0);
            if (pending[b])
              apply_commit(b);
            open[b] = 1;
            pair[b] = 0;
            start[b] = t;
            began[b] = 1;
            began_bits[b] = 1'b1;
            epoch++;
          end
          if (open[b]) begin
            p[b] = pair[b];
            got[b] = 1;
            lane[b][0] = lane_result(b, p[b], 0, data[64 * b +: 32]);
            lane[b][1] = lane_result(b, p[b], 1, data[64 * b + 32 +: 32]);
            gap[b] = 0;
            quiet[b] = 0;
            if (p[b] == 511) begin
              open[b] = 0;
              pair[b] = 0;
              epoch++;
            end else begin
              pair[b] = p[b] + 1;
            end
          end else begin
            set_status(b, 1);
            if (quiet[b] < 3)
              quiet[b]++;
          end
        end else begin
          if (open[b]) begin
            gap[b]++;
            if (gap[b] == TIMEOUT) begin
              open[b] = 0;
              pair[b] = 0;
              gap[b] = 0;
              set_status(b, 0);
            end
          end
          if (quiet[b] < 3)
            quiet[b]++;
        end
      end

      // stitching
      event_bits = '0;
      if (began_bits != 4'b0000 && began_bits != 4'b1111)
        event_bits[0] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        up = k + 1;
        if (began[up])
          for (int i = 0; i < 32; i++)
            edge_flag[k][i] = 0;
        wrote = got[up] && p[up] < 32;
        if (wrote) begin
          edge_even[k][p[up]] = lane[up][0];
          edge_odd[k][p[up]] = lane[up][1];
          edge_flag[k][p[up]] = 1;
        end
        if (got[k] && p[k] >= 480) begin
          j = p[k] - 480;
          if (wrote) begin
            event_bits[1 + k] = 1'b1;
          end else if (start[k] == start[up] && edge_flag[k][j]) begin
            lane[k][0] = merge(lane[k][0], edge_even[k][j]);
            lane[k][1] = merge(lane[k][1], edge_odd[k][j]);
          end
        end
      end
      status_event[slot] = event_bits;
      if (event_bits != 0)
        epoch++;

      for (int b = 0; b < 4; b++)
        if (got[b]) begin
          expected_pair[slot][b] = p[b];
          expected_sof[slot][b] = (p[b] == 0);
          if (b == 0 || p[b] >= 32) begin
            expected_valid[slot][b] = 1'b1;
            expected_data[slot][72 * b +: 72] = {lane[b][1], lane[b][0]};
          end
        end
    endfunction

    function bit agrees(longint t, logic [287:0] data, logic [3:0] valid, logic [3:0] sof);
      int slot;
      slot = int'((t - LATENCY) % RING);
      return data === expected_data[slot] && valid === expected_valid[slot] && sof === expected_sof[slot];
    endfunction

    function longint unsigned signature();
      longint unsigned h;
      h = mix64(64'(next_id));
      for (int b = 0; b < 4; b++) begin
        h = mix64(h ^ {32'(loaded[b]), 20'(active[b]), 12'(pending[b])});
        h = mix64(h ^ {ceiling_pending[b], ceiling_live[b], 8'(stage_valid[b]), 32'(stage_index[b])});
        h = mix64(h ^ {stage_value[b], 27'(band_status[b]), 5'(open[b])});
        h = mix64(h ^ {16'(pair[b]), 16'(gap[b]), 32'(quiet[b])});
        h = mix64(h ^ 64'(start[b]));
        h = mix64(h ^ table_sum[b]);
        h = mix64(h ^ flag_sum[b]);
        if (profile)
          for (int j = 0; j < segments; j++)
            h = mix64(h ^ {40'(j), profile_pending[b][j], profile_live[b][j]});
      end
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < 32; j++) begin
          h = mix64(h ^ {63'(edge_even[k][j][27:0]), edge_flag[k][j]});
          h = mix64(h ^ 64'(edge_odd[k][j]) ^ 64'(edge_even[k][j] >> 28));
        end
      h = mix64(h ^ {scratch, 28'(scratch_mode), status});
      for (int r = 0; r < RING; r++) begin
        h = mix64(h ^ {52'(status_event[r]), expected_valid[r], expected_sof[r], 4'(r)});
        for (int w = 0; w < 5; w++)
          h = mix64(h ^ 64'(expected_data[r] >> (64 * w)));
      end
      h = mix64(h ^ 64'(read_any));
      foreach (read_values[i])
        h = mix64(h ^ 64'(read_values[i]));
      return h;
    endfunction

  endclass

endpackage
