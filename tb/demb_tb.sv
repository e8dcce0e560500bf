`timescale 1ns/1ps

module demb_tb;

  import demb_ref_pkg::*;
  import demb_stim_pkg::*;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] REVISION = 16'h0001;
  localparam logic [15:0] COMMIT = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] PROFILE_ALL = 16'h0100;
  localparam int BSTATUS = 'h000;
  localparam int CEILING = 'h001;
  localparam int CEILING_LIVE = 'h002;
  localparam int LOADED = 'h003;
  localparam int BAND_COMMIT = 'h00F;
  localparam int PROFILE = 'h100;
  localparam int COEF = 'h400;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_STATES = 400;
  localparam int LATE_ACK_EDGES = 3;
  localparam realtime CLOSE_NS = 0.05;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic [3:0] in_valid = '0;
  logic [3:0] in_sof = '0;
  wire [287:0] out_data;
  wire [3:0] out_valid;
  wire [3:0] out_sof;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [27:0] scan_in = '0;
  wire [27:0] scan_out;

  demb dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.889;
  real low_ns = 0.444;
  real cfg_phase_ns = 3.3;
  real cfg_half_ns = 5.0;

  // clocks

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    void'($value$plusargs("cfg_half_ns=%f", cfg_half_ns));
    if (cfg_half_ns < 5.0)
      fail($sformatf("clk_cfg half period %0.3f ns is faster than 100 MHz", cfg_half_ns));
    #(cfg_phase_ns);
    forever begin
      clk_cfg = 1'b1;
      #(cfg_half_ns);
      clk_cfg = 1'b0;
      #(cfg_half_ns);
    end
  end

  // rising edges of clk_cfg after time from, up to and including time to
  function automatic int cfg_edges(realtime from, realtime to);
    return int'($floor((to - cfg_phase_ns) / (2.0 * cfg_half_ns) + 1.0e-6))
         - int'($floor((from - cfg_phase_ns) / (2.0 * cfg_half_ns) + 1.0e-6));
  endfunction

  // failure

  longint step = 0;
  bit failed = 0;

  function automatic void fail(string msg);
    if (failed)
      return;
    failed = 1;
    $display("BENCH ERROR test %s, %0.3f ns, clk_core cycle %0d: %s", test_name, $realtime, step, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 2.0e6;
    #(limit_ns);
    fail("watchdog expired");
  end

  // reference states and register transfers

  // The core domain performs a register transfer in some clk_core cycle
  // between reg_req and reg_ack. The bench keeps one reference state for
  // each outcome still possible and drops those that the outputs or the
  // read data contradict.

  typedef struct {
    bit we;
    bit raw;
    bit open;
    bit must;
    bit acked;
    realtime raised;
    logic [15:0] addr;
    logic [31:0] data;
  } transfer_t;

  demb_ref states [$];
  int most_states = 1;
  transfer_t transfers [$];
  int acknowledged = 0;
  int flight = -1;
  int late_id = -1;
  int late_count = 0;
  logic [31:0] early_values [$];
  bit early_any = 0;

  realtime fall_time = 0.0;
  realtime rise_time = 0.0;
  realtime fall_edge = 0.0;
  realtime ack_time = 0.0;

  always @(posedge reg_ack)
    ack_time = $realtime;

  function automatic void dedupe();
    demb_ref keep [$];
    bit seen [longint unsigned];
    longint unsigned key;
    foreach (states[i]) begin
      key = states[i].signature();
      if (!seen.exists(key)) begin
        seen[key] = 1;
        keep.push_back(states[i]);
      end
    end
    states = keep;
    if (states.size() > most_states)
      most_states = states.size();
    if (states.size() > MAX_STATES)
      fail($sformatf("%0d reference states are open at once", states.size()));
  endfunction

  function automatic int open_transfer(bit we, logic [15:0] addr, logic [31:0] data, bit raw);
    transfer_t x;
    x.we = we;
    x.raw = raw;
    x.open = 1;
    x.must = 1;
    x.acked = 0;
    x.raised = $realtime;
    x.addr = addr;
    x.data = data;
    transfers.push_back(x);
    return transfers.size() - 1;
  endfunction

  // A transfer that a cfg reset cut off may be performed once or never.
  function automatic void make_optional(int id);
    int count;
    transfers[id].must = 0;
    count = states.size();
    for (int i = 0; i < count; i++)
      if (states[i].next_id == id && states[i].fork_id == id) begin
        demb_ref skip = states[i].copy();
        skip.next_id = id + 1;
        skip.fork_id = -1;
        states.push_back(skip);
      end
  endfunction

  function automatic void fork_transfers();
    for (int i = 0; i < states.size(); i++) begin
      demb_ref s = states[i];
      int id = s.next_id;
      if (id >= transfers.size() || !transfers[id].open)
        continue;
      if (!transfers[id].we) begin
        if (!transfers[id].raw)
          s.collect(transfers[id].addr);
        continue;
      end
      if (s.fork_id == id && s.fork_epoch == s.epoch)
        continue;
      if (s.fork_id != id && !transfers[id].must) begin
        demb_ref skip = s.copy();
        skip.next_id = id + 1;
        skip.fork_id = -1;
        states.push_back(skip);
      end
      s.fork_id = id;
      s.fork_epoch = s.epoch;
      begin
        demb_ref done = s.copy();
        done.write(transfers[id].addr, transfers[id].data);
        done.next_id = id + 1;
        done.fork_id = -1;
        states.push_back(done);
      end
    end
  endfunction

  function automatic bit holds_early(logic [31:0] value);
    foreach (early_values[i])
      if (early_values[i] === value)
        return 1;
    return 0;
  endfunction

  // An acknowledge that rises after the first clk_core edge to sample a
  // core reset, and within LATE_ACK_EDGES clk_cfg edges of it, answers an
  // access completed before the reset. A write is then still owed, because
  // it is performed again as the core leaves reset, so it stays open.
  function automatic bit late_ack(int id);
    return transfers[id].raised < fall_time && ack_time >= fall_edge
           && cfg_edges(fall_time, ack_time) <= LATE_ACK_EDGES;
  endfunction

  function automatic void close_transfer(int id, logic [31:0] rdata);
    demb_ref keep [$];
    string seen_values;
    bit late;
    late = !transfers[id].raw && late_ack(id);
    transfers[id].acked = 1;
    for (int i = acknowledged; i <= id; i++)
      transfers[i].open = 0;
    acknowledged = id + 1;
    if (transfers[id].raw) begin
      foreach (states[i]) begin
        states[i].next_id = id + 1;
        states[i].revision = rdata;
        states[i].profile = rdata[0];
        states[i].segments = int'(rdata[15:8]);
      end
      return;
    end
    if (late) begin
      late_count++;
      if (transfers[id].we) begin
        transfers[id].open = 1;
        late_id = id;
        return;
      end
      if (!early_any && !holds_early(rdata))
        foreach (states[i])
          if (states[i].next_id == id && (states[i].read_any || states[i].holds(rdata)))
            early_any = 1;
      if (!early_any && !holds_early(rdata))
        fail($sformatf("read of 0x%04h acknowledged after the core reset fell returned 0x%08h, which no state before the reset held",
                       transfers[id].addr, rdata));
    end
    foreach (states[i]) begin
      demb_ref s = states[i];
      if (transfers[id].we) begin
        if (s.next_id > id)
          keep.push_back(s);
      end else if (s.next_id == id && (late || s.read_any || s.holds(rdata))) begin
        s.next_id = id + 1;
        s.read_values.delete();
        s.read_any = 0;
        s.fork_id = -1;
        keep.push_back(s);
      end
    end
    if (keep.size() == 0) begin
      if (transfers[id].we)
        fail($sformatf("write of 0x%08h to 0x%04h was acknowledged but never took effect", transfers[id].data, transfers[id].addr));
      seen_values = "";
      foreach (states[i])
        foreach (states[i].read_values[k])
          seen_values = {seen_values, $sformatf(" 0x%08h", states[i].read_values[k])};
      fail($sformatf("read of 0x%04h returned 0x%08h, expected one of:%s", transfers[id].addr, rdata, seen_values));
    end
    states = keep;
    if (late_id >= 0 && late_id < id) begin
      transfers[late_id].open = 0;
      late_id = -1;
    end
    if (states.size() > 1)
      dedupe();
  endfunction

  // A transfer in flight across a core reset is performed again after it.
  // The values that a read in flight could return before the reset are
  // kept for an acknowledge that still rises in the allowance.
  function automatic void model_reset();
    early_values.delete();
    early_any = 0;
    if (flight >= 0 && !transfers[flight].acked && !transfers[flight].we)
      foreach (states[i])
        if (states[i].next_id == flight) begin
          early_any |= states[i].read_any;
          foreach (states[i].read_values[k])
            if (!holds_early(states[i].read_values[k]))
              early_values.push_back(states[i].read_values[k]);
        end
    foreach (states[i]) begin
      states[i].core_reset();
      if (states[i].next_id > acknowledged)
        states[i].next_id = acknowledged;
    end
    if (states.size() > 1)
      dedupe();
  endfunction

  // An acknowledge that rose before the first clk_core edge after the fall
  // closes its transfer before the reset, which then clears its effect.
  function automatic void settle_ack();
    if (flight >= 0 && !transfers[flight].acked && reg_ack === 1'b1 && ack_time < fall_edge
        && ack_time > transfers[flight].raised)
      close_transfer(flight, reg_rdata);
  endfunction

  // stimulus

  demb_stimulus stimulus;
  cycle_t stim [$];
  longint stim_tail = 0;
  longint accept_from = NEVER;
  longint check_from = NEVER;
  longint mask_until = 0;
  longint fall_step = 0;
  bit reset_due = 0;

  // returns the clk_core cycle at which plan cycle 0 is driven
  function automatic longint plan_go();
    longint base;
    if (stim.size() == 0)
      stim_tail = step;
    base = stim_tail + 1;
    foreach (stimulus.plan[i])
      stim.push_back(stimulus.plan[i]);
    stim_tail += stimulus.plan.size();
    stimulus.plan.delete();
    return base;
  endfunction

  task automatic wait_step(longint s);
    while (step < s)
      @(negedge clk_core);
  endtask

  task automatic drain();
    while (stim.size() != 0)
      @(negedge clk_core);
    wait_step(stim_tail + LATENCY + 4);
  endtask

  // port figures

  bit measuring = 0;
  longint latency_queue [4][$];
  longint latency_max = 0;
  longint bins_seen = 0;
  longint first_out = -1;
  longint last_out = -1;

  function automatic void measure_input(cycle_t c);
    int p;
    if (!measuring)
      return;
    for (int b = 0; b < 4; b++)
      if (c.valid[b]) begin
        p = int'(c.pairs[10 * b +: 10]);
        if (b == 0 || p >= 32)
          latency_queue[b].push_back(2 * step + ((b < 3 && p >= 480) ? 1 : 0));
      end
  endfunction

  function automatic void measure_output();
    longint entry;
    if (!measuring)
      return;
    for (int b = 0; b < 4; b++) begin
      if (out_sof[b] && first_out < 0)
        first_out = step;
      if (out_sof[b] && b > 0)
        bins_seen += 64;
      if (out_valid[b]) begin
        bins_seen += 2;
        last_out = step;
        if (latency_queue[b].size() != 0) begin
          entry = latency_queue[b].pop_front();
          if (entry % 2 == 0 && step - entry / 2 > latency_max)
            latency_max = step - entry / 2;
        end
      end
    end
  endfunction

  // output check

  function automatic void report_mismatch(demb_ref s);
    int slot;
    logic [35:0] want, seen;
    slot = int'((step - LATENCY) % RING);
    for (int b = 0; b < 4; b++) begin
      if (out_valid[b] !== s.expected_valid[slot][b])
        fail($sformatf("band %0d pair %0d: out_valid %b, expected %b", b, s.expected_pair[slot][b], out_valid[b], s.expected_valid[slot][b]));
      if (out_sof[b] !== s.expected_sof[slot][b])
        fail($sformatf("band %0d pair %0d: out_sof %b, expected %b", b, s.expected_pair[slot][b], out_sof[b], s.expected_sof[slot][b]));
    end
    for (int l = 0; l < 8; l++) begin
      want = s.expected_data[slot][36 * l +: 36];
      seen = out_data[36 * l +: 36];
      if (seen !== want)
        fail($sformatf("lane %0d (band %0d pair %0d): out_data re %0d im %0d, expected re %0d im %0d",
                       l, l / 2, s.expected_pair[slot][l / 2], $signed(seen[17:0]), $signed(seen[35:18]),
                       $signed(want[17:0]), $signed(want[35:18])));
    end
    fail("output mismatch");
  endfunction

  // Merged words that a test works out apart from the reference states,
  // so that a stitching rule the model shares with the RTL cannot hide.
  typedef struct {
    longint at;
    int lane;
    int pair;
    logic [35:0] value;
  } sum_t;

  sum_t sums [$];

  function automatic void check_sums();
    logic [35:0] seen;
    while (sums.size() != 0 && sums[0].at <= step) begin
      seen = out_data[36 * sums[0].lane +: 36];
      if (sums[0].at == step && seen !== sums[0].value)
        fail($sformatf("lane %0d (band %0d pair %0d): out_data re %0d im %0d, expected the boundary's sum re %0d im %0d",
                       sums[0].lane, sums[0].lane / 2, sums[0].pair, $signed(seen[17:0]), $signed(seen[35:18]),
                       $signed(sums[0].value[17:0]), $signed(sums[0].value[35:18])));
      void'(sums.pop_front());
    end
  endfunction

  function automatic void observe();
    demb_ref keep [$];
    if (step < check_from)
      return;
    measure_output();
    if (step <= mask_until) begin
      for (int l = 0; l < 8; l++)
        if (!out_valid[l / 2] && out_data[36 * l +: 36] !== 36'h0)
          fail($sformatf("lane %0d carries 0x%09h while out_valid[%0d] is low, %0d cycles after core_rst_n fell",
                         l, out_data[36 * l +: 36], l / 2, step - fall_step));
      return;
    end
    check_sums();
    if (states.size() == 1) begin
      if (!states[0].agrees(step, out_data, out_valid, out_sof))
        report_mismatch(states[0]);
      return;
    end
    foreach (states[i])
      if (states[i].agrees(step, out_data, out_valid, out_sof))
        keep.push_back(states[i]);
    if (keep.size() == 0)
      report_mismatch(states[0]);
    states = keep;
  endfunction

  function automatic void model_step(cycle_t c);
    bit accept;
    accept = step >= accept_from;
    if (accept)
      fork_transfers();
    foreach (states[i]) begin
      states[i].step(step, accept, c.valid, c.sof, c.data);
      if (states[i].error != "")
        fail(states[i].error);
    end
    if (states.size() > 2)
      dedupe();
    else if (states.size() > most_states)
      most_states = states.size();
  endfunction

  // Inputs are driven and outputs sampled at the falling edge of clk_core.
  // The idle cycle is assigned first and then replaced, because Verilator
  // folds an if-else on a wide value into one expression that pops in
  // either case.
  initial begin : core_loop
    cycle_t c;
    forever begin
      @(negedge clk_core);
      step++;
      observe();

      // the model resets one cycle late, once the acknowledge that raced
      // the fall is known
      if (reset_due) begin
        settle_ack();
        model_reset();
        reset_due = 0;
      end

      c = stimulus.idle_cycle();
      if (stim.size() != 0)
        c = stim.pop_front();

      // While the reset is entering, pairs already in the pipeline may
      // still leave, so only the zero rule for invalid lanes holds.
      if (c.fall) begin
        core_rst_n = 1'b0;
        fall_step = step;
        fall_time = $realtime;
        fall_edge = $realtime + low_ns;
        accept_from = NEVER;
        mask_until = step + 16;
        reset_due = 1;
      end

      // The pair on in_data at the sixth rising edge is the first accepted,
      // or at the fourth with test_mode high, which bypasses the synchronizer.
      if (c.rise) begin
        core_rst_n = 1'b1;
        rise_time = $realtime;
        accept_from = step + (test_mode ? 3 : 5);
        if (check_from == NEVER)
          check_from = step;
      end

      in_valid = c.valid;
      in_sof = c.sof;
      in_data = c.data;
      measure_input(c);
      model_step(c);
    end
  end

  // register port

  localparam int CMD_TRANSFER = 0;
  localparam int CMD_AFTER = 1;
  localparam int CMD_CUT = 2;
  localparam int CMD_PULSE = 3;
  localparam int CMD_REVISION = 4;
  localparam int CMD_EDGE = 5;

  typedef struct {
    int kind;
    bit we;
    bit raw;
    logic [15:0] addr;
    logic [31:0] data;
    longint at;
  } command_t;

  command_t commands [$];
  int posted = 0;
  int finished = 0;
  bit ack_expected = 0;
  int longest_wait = 0;
  int quiet_shortest = 0;
  int quiet_longest = 0;
  int timed_id = -1;
  realtime timed_ack = 0.0;
  int timed_checks = 0;
  longint last_ack_step = 0;
  logic [31:0] last_rdata = '0;
  bit cfg_check = 0;
  bit ack_before = 0;
  bit profile = 0;
  int segments = 0;

  always @(negedge clk_cfg) begin
    if (cfg_check) begin
      if (!reg_ack && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
      if (reg_ack && !ack_expected)
        fail("reg_ack is high with no transfer in flight");
      if (reg_ack && !ack_before && step < accept_from && cfg_edges(fall_time, ack_time) > LATE_ACK_EDGES)
        fail($sformatf("reg_ack rose at the clk_cfg edge %0d after core_rst_n fell, with the core domain in reset",
                       cfg_edges(fall_time, ack_time)));
    end
    ack_before = reg_ack;
  end

  function automatic void post(int kind, bit we, logic [15:0] addr, logic [31:0] data, longint at);
    command_t c;
    c.kind = kind;
    c.we = we;
    c.raw = 0;
    c.addr = addr;
    c.data = data;
    c.at = at;
    commands.push_back(c);
    posted++;
  endfunction

  function automatic void wr(logic [15:0] addr, logic [31:0] data);
    post(CMD_TRANSFER, 1'b1, addr, data, 0);
  endfunction

  function automatic void rd(logic [15:0] addr);
    post(CMD_TRANSFER, 1'b0, addr, 32'h0, 0);
  endfunction

  // the next command starts at the first clk_cfg cycle after clk_core cycle at
  function automatic void after(longint at);
    post(CMD_AFTER, 1'b0, 16'h0, 32'h0, at);
  endfunction

  task automatic sync_regs();
    while (finished != posted)
      @(negedge clk_cfg);
  endtask

  task automatic transfer(command_t c);
    int id;
    int cycles;
    int total;
    logic [31:0] rdata;
    id = open_transfer(c.we, c.addr, c.data, c.raw);
    reg_we = c.we;
    reg_addr = c.addr;
    reg_wdata = c.data;
    reg_req = 1'b1;
    flight = id;
    ack_expected = 1;
    cycles = 0;
    total = 1;
    // the bound holds once both domains are out of reset
    forever begin
      @(negedge clk_cfg);
      if (reg_ack)
        break;
      total++;
      cycles = (step >= accept_from) ? cycles + 1 : 0;
      if (cycles >= 12)
        fail($sformatf("no reg_ack within 12 clk_cfg cycles for %s of 0x%04h", c.we ? "write" : "read", c.addr));
    end
    if (cycles + 1 > longest_wait)
      longest_wait = cycles + 1;

    // The port sees the core leave reset about three clk_cfg edges after
    // core_rst_n rises, so the figures leave out the first four cycles.
    if (fall_time < transfers[id].raised && rise_time + 8.0 * cfg_half_ns < transfers[id].raised) begin
      if (quiet_shortest == 0 || total < quiet_shortest)
        quiet_shortest = total;
      if (total > quiet_longest)
        quiet_longest = total;
    end

    rdata = reg_rdata;
    if (id == timed_id && timed_ack > 0.0) begin
      timed_checks++;
      if (ack_time < timed_ack - CLOSE_NS || ack_time > timed_ack + CLOSE_NS)
        fail($sformatf("reg_ack for the %s of 0x%04h rose at %0.3f ns, expected at %0.3f ns",
                       c.we ? "write" : "read", c.addr, ack_time, timed_ack));
    end
    if (c.we && rdata !== 32'h0)
      fail($sformatf("reg_rdata is 0x%08h in the acknowledge of a write to 0x%04h", rdata, c.addr));
    last_ack_step = step;
    last_rdata = rdata;
    if (!transfers[id].acked)
      close_transfer(id, rdata);
    reg_req = 1'b0;
    cycles = 0;
    forever begin
      @(negedge clk_cfg);
      cycles++;
      if (!reg_ack)
        break;
      if (cycles >= 2)
        fail($sformatf("reg_ack still high %0d clk_cfg cycles after reg_req fell", cycles));
    end
    ack_expected = 0;
    flight = -1;
  endtask

  // cfg_rst_n falls while the write is in flight, and the next command
  // starts in the first clk_cfg cycle in which the port is out of reset
  task automatic cut_off(command_t c);
    int id;
    id = open_transfer(1'b1, c.addr, c.data, 1'b0);
    reg_we = 1'b1;
    reg_addr = c.addr;
    reg_wdata = c.data;
    reg_req = 1'b1;
    ack_expected = 1;
    repeat (2) @(negedge clk_cfg);
    if (reg_ack)
      fail("the write was acknowledged before the cfg reset, so it was not in flight");
    reg_req = 1'b0;
    ack_expected = 0;
    make_optional(id);
    cfg_pulse();
  endtask

  // reg_ack may still rise in the two cycles the synchronizer takes to assert
  task automatic cfg_pulse();
    cfg_rst_n = 1'b0;
    cfg_check = 0;
    repeat (3) @(negedge clk_cfg);
    cfg_check = 1;
    repeat (4) @(negedge clk_cfg);
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge clk_cfg);
  endtask

  // the next command raises reg_req so that the port launches it at the
  // clk_cfg rising edge at time launch
  task automatic to_edge(realtime launch);
    if (cfg_edge_after($realtime) > launch + CLOSE_NS)
      fail($sformatf("the clk_cfg edge at %0.3f ns has passed", launch));
    while (cfg_edge_after($realtime) < launch - CLOSE_NS)
      @(negedge clk_cfg);
  endtask

  // the reference model takes its revision from the first read
  function automatic void check_revision(logic [31:0] value);
    profile = value[0];
    segments = int'(value[15:8]);
    if (value[31:16] != 0 || value[7:1] != 0)
      fail($sformatf("REVISION reads 0x%08h, with reserved bits set", value));
    if (!profile && segments != 0)
      fail($sformatf("REVISION reads 0x%08h: base revision with SEGMENTS %0d", value, segments));
    if (profile && (segments < 16 || segments > 48))
      fail($sformatf("REVISION reads 0x%08h: SEGMENTS %0d is outside 16 to 48", value, segments));
  endfunction

  initial begin : master
    command_t c;
    repeat (5) @(negedge clk_cfg);
    cfg_rst_n = 1'b1;
    cfg_check = 1;
    forever begin
      @(negedge clk_cfg);
      while (commands.size() != 0) begin
        c = commands.pop_front();
        case (c.kind)
          CMD_AFTER:
            while (step < c.at)
              @(negedge clk_cfg);
          CMD_CUT:
            cut_off(c);
          CMD_PULSE:
            cfg_pulse();
          CMD_EDGE:
            to_edge(real'(c.at) / 1000.0);
          CMD_REVISION: begin
            c.raw = 1;
            transfer(c);
            check_revision(last_rdata);
          end
          default:
            transfer(c);
        endcase
        finished++;
      end
    end
  end

  function automatic logic [15:0] band_addr(int b, int a);
    return 16'(16'h1000 * (b + 1) + a);
  endfunction

  function automatic void read_band(int b);
    rd(band_addr(b, BSTATUS));
    rd(band_addr(b, CEILING));
    rd(band_addr(b, CEILING_LIVE));
    rd(band_addr(b, LOADED));
  endfunction

  function automatic void read_all();
    rd(STATUS);
    for (int b = 0; b < 4; b++)
      read_band(b);
  endfunction

  // coefficient sets

  function automatic void load_words(int b, int first, int last, int kind);
    for (int w = first; w <= last; w++) begin
      wr(band_addr(b, COEF + 2 * w), stimulus.coef_value(kind, b, 2 * w));
      wr(band_addr(b, COEF + 2 * w + 1), stimulus.coef_value(kind, b, 2 * w + 1));
    end
  endfunction

  function automatic void load_all(int kind);
    for (int b = 0; b < 4; b++)
      load_words(b, 0, 511, kind);
  endfunction

  function automatic void set_ceilings(logic [11:0] c0, logic [11:0] c1, logic [11:0] c2, logic [11:0] c3);
    wr(band_addr(0, CEILING), {20'h0, c0});
    wr(band_addr(1, CEILING), {20'h0, c1});
    wr(band_addr(2, CEILING), {20'h0, c2});
    wr(band_addr(3, CEILING), {20'h0, c3});
  endfunction

  function automatic void random_ceilings();
    set_ceilings(stimulus.random_ceiling(), stimulus.random_ceiling(), stimulus.random_ceiling(), stimulus.random_ceiling());
  endfunction

  task automatic core_reset_idle();
    stimulus.plan_reset(4, 28);
    stimulus.plan_reach(40);
    void'(plan_go());
    drain();
  endtask

  // start of every run

  task automatic init_run();
    stimulus.plan_reset(-1, 60);
    void'(plan_go());
    while (step < accept_from)
      @(negedge clk_core);
    post(CMD_REVISION, 1'b0, REVISION, 32'h0, 0);
    rd(ID);
    rd(REVISION);
    sync_regs();
    if (profile)
      $display("profile revision, SEGMENTS %0d", segments);
    else
      $display("base revision");
  endtask

  // workload

  task automatic test_workload();
    realtime frames_start;
    load_all(COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    frames_start = $realtime;
    measuring = 1;
    void'(stimulus.plan_frames(0, 10, BINS_RANDOM));
    void'(plan_go());
    drain();
    measuring = 0;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE bins_per_cycle %0.3f", real'(bins_seen) / real'(last_out - first_out + 1));
    $display("FIGURE frames_start_ns %0.3f", frames_start);
    $display("FIGURE frames_end_ns %0.3f", $realtime);
    if (latency_max != LATENCY)
      fail($sformatf("largest port latency %0d cycles", latency_max));
    read_all();
    sync_regs();
  endtask

  // idle

  task automatic test_idle();
    longint base;
    realtime idle_start, idle_end;
    load_all(COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
    void'(plan_go());
    drain();
    idle_start = $realtime;
    stimulus.plan_reach(2999);
    void'(stimulus.plan_frames(3000, 2, BINS_RANDOM));
    base = plan_go();
    wait_step(base + 3000);
    idle_end = $realtime;
    drain();
    repeat (40) @(negedge clk_core);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    read_all();
    sync_regs();
  endtask

  // commit

  task automatic test_commit();
    longint base;
    int offsets [16] = '{100, 70, 50, 40, 22, 21, 20, 19, 18, 17, 16, 15, 14, 13, 12, 11};

    // first set live, second set loaded
    load_all(COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    read_all();
    load_all(COEF_RANDOM);
    random_ceilings();
    sync_regs();

    // swap close to a frame start
    stimulus.noise = 1;
    void'(stimulus.plan_frames(0, 4, BINS_RANDOM));
    base = plan_go();
    after(base + 512 - 24);
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    drain();
    read_all();
    sync_regs();

    // ceiling-only commits swept across the frame start
    void'(stimulus.plan_frames(0, 2 * 16 + 1, BINS_RANDOM));
    base = plan_go();
    foreach (offsets[i]) begin
      after(base + 1024 * i + 80);
      random_ceilings();
      after(base + 1024 * i + 512 - offsets[i]);
      wr(COMMIT, 32'h1);
    end
    sync_regs();
    drain();
    read_all();
    sync_regs();

    // The same across the end of a frame that a gap follows, so that a
    // commit can come while the last pairs are still in E0 to E2.
    void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
    for (int i = 0; i < 24; i++)
      void'(stimulus.plan_frames(1024 * (i + 1), 1, BINS_RANDOM));
    base = plan_go();
    for (int i = 0; i < 24; i++) begin
      after(base + 1024 * i + 80);
      random_ceilings();
      after(base + 1024 * i + 500 + i);
      wr(COMMIT, 32'h1);
    end
    sync_regs();
    drain();
    read_all();
    sync_regs();

    // End of burst in three bands, staggered, while band 2 is paused.
    // Bands 1 and 2 swap tables, bands 0 and 3 change only their ceilings.
    load_words(1, 0, 511, COEF_RANDOM);
    load_words(2, 0, 511, COEF_RANDOM);
    random_ceilings();
    sync_regs();
    void'(stimulus.plan_run(0, 0, 0, 512, BINS_RANDOM));
    void'(stimulus.plan_run(1, 0, 0, 200, BINS_RANDOM));
    void'(stimulus.plan_run(1, 208, 200, 312, BINS_RANDOM));
    void'(stimulus.plan_run(3, 0, 0, 100, BINS_RANDOM));
    void'(stimulus.plan_run(3, 116, 100, 412, BINS_RANDOM));
    void'(stimulus.plan_run(2, 0, 0, 400, BINS_RANDOM));
    void'(stimulus.plan_run(2, 800, 400, 112, BINS_RANDOM));
    void'(stimulus.plan_frames(1000, 1, BINS_RANDOM));
    base = plan_go();
    after(base + 519 - 20);
    wr(COMMIT, 32'h1);
    rd(band_addr(2, BSTATUS));
    rd(band_addr(0, BSTATUS));
    wr(COMMIT, 32'h1);
    sync_regs();
    drain();
    read_all();

    // only band 2 reloaded
    load_words(2, 0, 511, COEF_RANDOM);
    rd(band_addr(2, LOADED));
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    void'(stimulus.plan_frames(0, 2, BINS_RANDOM));
    void'(plan_go());
    drain();
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    read_all();
    sync_regs();

    // part of the next table after the swap, so the commit must not swap
    for (int b = 0; b < 4; b++)
      load_words(b, 0, 40, COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    void'(stimulus.plan_frames(0, 2, BINS_RANDOM));
    void'(plan_go());
    drain();
    read_all();
    sync_regs();
  endtask

  // limiter

  // Every band meets every ceiling. The small ones limit estimates of
  // only a few LSBs, where the low product bits decide the result.
  logic [11:0] limit_ceilings [17] = '{
    12'h001, 12'h002, 12'h003, 12'h007, 12'h010, 12'h01F, 12'h040, 12'h0A7, 12'h0C3,
    12'h100, 12'h3FF, 12'h555, 12'h6DB, 12'h7FF, 12'hBFF, 12'hFFF, 12'h000
  };

  task automatic test_limiter();
    logic [11:0] steps [4];

    load_all(COEF_LIMIT);
    for (int set = 0; set < 17; set++) begin
      set_ceilings(limit_ceilings[set], limit_ceilings[(set + 4) % 17], limit_ceilings[(set + 8) % 17],
                   limit_ceilings[(set + 12) % 17]);
      wr(COMMIT, 32'h1);
      rd(band_addr(set % 4, CEILING_LIVE));
      rd(band_addr(set % 4, BSTATUS));
      sync_regs();
      void'(stimulus.plan_frames(0, 1, BINS_HALF));
      void'(stimulus.plan_frames(512, 1, (set % 2 == 0) ? BINS_FULL : BINS_RANDOM));
      void'(stimulus.plan_frames(1024, 1, BINS_MIN));
      void'(plan_go());
      drain();
    end
    read_all();

    // ceilings from the whole range on the same table
    for (int set = 0; set < 12; set++) begin
      set_ceilings(stimulus.any_ceiling(), stimulus.any_ceiling(), stimulus.any_ceiling(), stimulus.any_ceiling());
      wr(COMMIT, 32'h1);
      sync_regs();
      void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
      void'(stimulus.plan_frames(512, 1, BINS_FULL));
      void'(plan_go());
      drain();
    end
    read_all();

    // Bands 1 and 2 take tables scaled onto truncation steps of their own
    // ceilings, where an error of a few LSBs in the scaled product changes
    // the result. The other bands keep their tables.
    for (int b = 0; b < 4; b++)
      steps[b] = (b % 2 == 0) ? 12'(64 + stimulus.rand_below(2900)) : 12'(1 + stimulus.rand_below(63));
    for (int b = 1; b < 3; b++)
      for (int k = 0; k < 1024; k++)
        wr(band_addr(b, COEF + k), stimulus.coef_on_step(int'(steps[b]), stimulus.rand_below(2), stimulus.rand_below(3)));
    set_ceilings(steps[0], steps[1], steps[2], steps[3]);
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
    void'(stimulus.plan_frames(512, 1, BINS_FULL));
    void'(plan_go());
    drain();
    read_all();
    sync_regs();
  endtask

  // frames

  task automatic test_frames();
    longint base;
    int at;

    load_all(COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    load_words(0, 480, 511, COEF_RANDOM);
    load_words(1, 0, 31, COEF_RANDOM);
    read_all();
    sync_regs();
    stimulus.noise = 1;

    // aligned, then band 2 three cycles late, then aligned again
    void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, (b == 2) ? 515 : 512, 0, 512, BINS_RANDOM));
    void'(stimulus.plan_frames(1100, 1, BINS_RANDOM));
    void'(plan_go());
    drain();
    rd(STATUS);
    wr(STATUS, 32'h1);
    rd(STATUS);
    sync_regs();

    // upper band 480 cycles late, so edge RAM writes meet reads
    for (int b = 0; b < 3; b++)
      void'(stimulus.plan_run(b, 0, 0, 512, BINS_RANDOM));
    void'(stimulus.plan_run(3, 480, 0, 512, BINS_RANDOM));
    void'(stimulus.plan_frames(992, 1, BINS_RANDOM));
    void'(plan_go());
    drain();
    rd(STATUS);
    wr(STATUS, 32'h8);
    rd(STATUS);
    wr(STATUS, 32'h1);
    rd(STATUS);
    sync_regs();

    // short frames, and an extra one in band 1 that the others later match
    for (int b = 0; b < 4; b++) begin
      void'(stimulus.plan_run(b, 0, 0, 300, BINS_RANDOM));
      void'(stimulus.plan_run(b, 300, 0, 512, BINS_RANDOM));
    end
    void'(stimulus.plan_run(1, 812, 0, 40, BINS_RANDOM));
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, 852, 0, 512, BINS_RANDOM));
    for (int b = 0; b < 4; b++)
      if (b != 1)
        void'(stimulus.plan_run(b, 1364, 0, 40, BINS_RANDOM));
    void'(stimulus.plan_frames(1404, 1, BINS_RANDOM));
    void'(plan_go());
    drain();
    read_all();
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1);
    wr(STATUS, 32'hF);
    sync_regs();

    // stopped frames, band 1 resuming after exactly 511 empty cycles and band 0 one later
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, 0, 0, 250, BINS_RANDOM));
    void'(stimulus.plan_run(1, 249 + 512, 250, 262, BINS_RANDOM));
    for (int i = 0; i < 5; i++)
      stimulus.plan_pair(249 + 513 + i, 0, 250 + i, 1'b0, stimulus.bin_pair(BINS_RANDOM));
    stimulus.plan_reach(1300);
    base = plan_go();
    after(base + 300);
    rd(band_addr(2, BSTATUS));
    rd(band_addr(1, BSTATUS));
    sync_regs();
    drain();
    read_all();
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h3);
    sync_regs();

    // long frames, then pauses inside a frame
    void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 6; i++)
        stimulus.plan_pair(512 + i + 2 * b, b, 512 + i, 1'b0, stimulus.bin_pair(BINS_RANDOM));
    at = 600;
    void'(stimulus.plan_run(0, at, 0, 200, BINS_RANDOM));
    void'(stimulus.plan_run(0, at + 300, 200, 312, BINS_RANDOM));
    void'(stimulus.plan_run(1, at, 0, 20, BINS_RANDOM));
    void'(stimulus.plan_run(1, at + 21, 20, 492, BINS_RANDOM));
    void'(stimulus.plan_run(2, at, 0, 490, BINS_RANDOM));
    void'(stimulus.plan_run(2, at + 495, 490, 22, BINS_RANDOM));
    void'(stimulus.plan_run(3, at, 0, 400, BINS_RANDOM));
    void'(stimulus.plan_run(3, at + 437, 400, 112, BINS_RANDOM));
    void'(stimulus.plan_frames(at + 1000, 1, BINS_RANDOM));
    void'(plan_go());
    drain();
    read_all();
    sync_regs();

    // full frames between runs of one-pair frames
    // Band 1 stops after pair 9 in the last frame, 1,024 frame starts after
    // the full frame before it, so its held pairs 10 to 31 are older than
    // the frame and must not be added.
    at = stimulus.plan_frames(0, 1, BINS_RANDOM);
    for (int frame = 1; frame < 512; frame++) begin
      for (int b = 0; b < 4; b++)
        stimulus.plan_pair(at, b, 0, 1'b1, stimulus.bin_pair(BINS_RANDOM));
      at++;
    end
    at = stimulus.plan_frames(at, 1, BINS_RANDOM);
    for (int frame = 1; frame < 1024; frame++) begin
      for (int b = 0; b < 4; b++)
        stimulus.plan_pair(at, b, 0, 1'b1, stimulus.bin_pair(BINS_RANDOM));
      at++;
    end
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, at, 0, (b == 1) ? 10 : 512, BINS_RANDOM));
    stimulus.plan_reach(at + 512 + 520);
    void'(plan_go());
    drain();
    read_all();
    wr(STATUS, 32'hF);
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    sync_regs();

    // status set before an idle core reset reads 0 after it
    for (int b = 0; b < 3; b++)
      void'(stimulus.plan_run(b, 0, 0, 512, BINS_RANDOM));
    void'(stimulus.plan_run(3, 1, 0, 100, BINS_RANDOM));
    stimulus.plan_reach(1200);
    void'(plan_go());
    drain();
    rd(STATUS);
    rd(band_addr(3, BSTATUS));
    sync_regs();
    core_reset_idle();
    read_all();
    sync_regs();

    // stale edge bins, which the frame after a core reset must not merge
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, 0, 0, 230, BINS_ZERO));
    void'(stimulus.plan_run(1, 0, 0, 32, BINS_RANDOM));
    stimulus.plan_reset(200, 240);
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, 245, 0, 512, BINS_ZERO));
    void'(stimulus.plan_run(0, 245 + 480, 480, 32, BINS_RANDOM));
    void'(stimulus.plan_run(1, 245, 0, 10, BINS_RANDOM));
    for (int p = 10; p < 512; p++)
      stimulus.plan_drop(245 + p, 1);
    stimulus.plan_reach(245 + 512 + 600);
    void'(plan_go());
    drain();
    read_all();
    sync_regs();

    // lone pair 0 in the upper bands while band 0 is idle
    for (int b = 1; b < 4; b++)
      stimulus.plan_pair(0, b, 0, 1'b1, stimulus.bin_pair((b == 1) ? BINS_RANDOM : BINS_ZERO));
    stimulus.plan_pair(600, 2, 0, 1'b1, stimulus.bin_pair(BINS_ZERO));
    stimulus.plan_reach(1200);
    void'(plan_go());
    drain();
    read_all();
    wr(STATUS, 32'hF);
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    sync_regs();
  endtask

  // lone frame start

  // Band 2 starts a one-pair frame on its own between aligned frames. Every
  // boundary must add its held pairs again from the next aligned frame on.
  task automatic test_realign();
    sum_t planned [$];
    sum_t entry;
    longint base;
    int cycle;
    logic [31:0] lower, upper;

    load_all(COEF_RANDOM);
    set_ceilings(12'hFFF, 12'hFFF, 12'hFFF, 12'hFFF);
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();

    void'(stimulus.plan_frames(0, 1, BINS_RANDOM));
    stimulus.plan_pair(520, 2, 0, 1'b1, stimulus.bin_pair(BINS_RANDOM));
    void'(stimulus.plan_frames(530, 2, BINS_RANDOM));

    // sums of both aligned frames from the bins and the live tables
    for (int frame = 530; frame <= 1042; frame += 512)
      for (int j = 0; j < 32; j++) begin
        cycle = frame + 480 + j;
        for (int k = 0; k < 3; k++)
          for (int h = 0; h < 2; h++) begin
            lower = stimulus.plan[cycle].data[64 * k + 32 * h +: 32];
            upper = stimulus.plan[frame + j].data[64 * (k + 1) + 32 * h +: 32];
            entry.at = cycle + LATENCY;
            entry.lane = 2 * k + h;
            entry.pair = 480 + j;
            entry.value = merge(states[0].lane_result(k, 480 + j, h, lower), states[0].lane_result(k + 1, j, h, upper));
            planned.push_back(entry);
          end
      end

    base = plan_go();
    foreach (planned[i]) begin
      planned[i].at += base;
      sums.push_back(planned[i]);
    end
    drain();
    if (sums.size() != 0)
      fail($sformatf("%0d merged words were never checked", sums.size()));

    read_all();
    wr(STATUS, 32'h1);
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    rd(STATUS);
    sync_regs();
  endtask

  // core reset

  task automatic test_core_reset();
    longint base;

    load_all(COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    for (int b = 0; b < 4; b++)
      load_words(b, 0, 63, COEF_RANDOM);
    read_all();
    sync_regs();
    stimulus.noise = 1;

    // reset in mid-traffic with a ceiling write in flight
    void'(stimulus.plan_frames(0, 2, BINS_RANDOM));
    stimulus.plan_reset(900, 940);
    for (int i = 940; i < 945; i++)
      for (int b = 0; b < 4; b++)
        stimulus.plan_pair(i, b, 0, 1'b1, stimulus.bin_pair(BINS_RANDOM));
    for (int f = 0; f < 3; f++)
      for (int b = 0; b < 4; b++)
        void'(stimulus.plan_run(b, 945 + 64 * f, 0, 64, BINS_RANDOM));
    stimulus.plan_reach(945 + 192 + 600);
    base = plan_go();
    after(base + 900 - 24);
    wr(band_addr(1, CEILING), 32'h123);
    sync_regs();
    if (last_ack_step <= base + 900)
      fail("the ceiling write was acknowledged before the core reset, so it was not in flight");
    rd(band_addr(1, CEILING));
    sync_regs();
    drain();
    read_all();
    sync_regs();

    // reset in mid-frame, then an access and a frame start in the first cycles allowed
    for (int b = 0; b < 4; b++) begin
      void'(stimulus.plan_run(b, 0, 0, 64, BINS_RANDOM));
      void'(stimulus.plan_run(b, 64, 64, 448, BINS_ZERO));
    end
    stimulus.plan_reset(300, 340);
    for (int i = 340; i < 345; i++)
      for (int b = 0; b < 4; b++)
        stimulus.plan_pair(i, b, 0, 1'b1, stimulus.bin_pair(BINS_RANDOM));
    for (int b = 0; b < 4; b++) begin
      void'(stimulus.plan_run(b, 345, 0, 64, BINS_RANDOM));
      void'(stimulus.plan_run(b, 345 + 64, 64, 448, BINS_ZERO));
    end
    base = plan_go();
    after(base + 345);
    wr(band_addr(3, CEILING), 32'h0456);
    rd(band_addr(3, CEILING));
    read_all();
    sync_regs();
    drain();
    read_all();

    // with nothing in flight, an idle reset performs no transfer again
    wr(band_addr(2, CEILING), 32'h0345);
    wr(COMMIT, 32'h1);
    sync_regs();
    core_reset_idle();
    read_all();
    wr(band_addr(1, COEF + 30), 32'h1357_2468);
    wr(band_addr(1, COEF + 31), 32'h7531_8642);
    sync_regs();
    core_reset_idle();
    read_all();
    sync_regs();

    sweep_writes(1'b0);

    // with test_mode high the reset pins bypass the synchronizers
    test_mode = 1'b1;
    repeat (8) @(negedge clk_core);
    stimulus.plan_reset(10, 50);
    for (int i = 50; i < 56; i++)
      for (int b = 0; b < 4; b++)
        stimulus.plan_pair(i, b, 0, 1'b1, stimulus.bin_pair(BINS_RANDOM));
    for (int b = 0; b < 4; b++) begin
      void'(stimulus.plan_run(b, 56, 0, 64, BINS_RANDOM));
      void'(stimulus.plan_run(b, 56 + 64, 64, 448, BINS_ZERO));
    end
    base = plan_go();
    wait_step(base + 80);
    post(CMD_PULSE, 1'b0, 16'h0, 32'h0, 0);
    wr(SCRATCH, 32'h7E57_0DE5);
    rd(SCRATCH);
    read_all();
    sync_regs();
    drain();
    test_mode = 1'b0;
    repeat (8) @(negedge clk_core);
    read_all();
    sync_regs();
  endtask

  // register writes across core resets

  // A write is swept across core resets of 4 to 40 cycles, from before its
  // request to after its acknowledge, each time with a new value.
  task automatic sweep_writes(bit band);
    longint base;
    logic [15:0] target;
    int offset, length;
    for (int i = 0; i < 384; i++) begin
      offset = i % 96 - 12;
      length = 4 + ((i + 96 * band) * 13) % 37;
      target = band ? band_addr((i + 3) % 4, CEILING) : SCRATCH;
      stimulus.plan_reset(20 + offset, 20 + offset + length);
      stimulus.plan_reach(20 + offset + length + 20);
      base = plan_go();
      after(base + 20);
      wr(target, band ? 32'(12'h6A0 + 12'(i * 7)) : 32'hC000_0000 + 32'(i));
      rd(target);
      sync_regs();
      drain();
    end
    read_all();
    sync_regs();
    $display("%0d acknowledges rose after a core reset fell", late_count);
  endtask

  task automatic test_replay();
    sweep_writes(1'b1);
  endtask

  // cfg reset

  // Bands 2 and 3 carry the traffic, and bands 0 and 1 zero bins over
  // their unknown reset tables.
  task automatic test_cfg_reset();
    longint base;

    load_words(2, 0, 511, COEF_RANDOM);
    load_words(3, 0, 511, COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    load_words(2, 0, 511, COEF_RANDOM);
    load_words(3, 0, 510, COEF_RANDOM);
    wr(band_addr(3, COEF + 1022), stimulus.coef_value(COEF_RANDOM, 3, 1022));
    read_all();
    sync_regs();
    stimulus.noise = 1;
    plan_traffic(6);
    base = plan_go();

    // the word-completing write is cut off, then a commit in the first cycle
    after(base + 600);
    post(CMD_CUT, 1'b1, band_addr(3, COEF + 1023), stimulus.coef_value(COEF_RANDOM, 3, 1023), 0);
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    drain();
    read_all();

    // an idle pulse, then a read in the first cycle
    post(CMD_PULSE, 1'b0, 16'h0, 32'h0, 0);
    rd(ID);
    wr(SCRATCH, 32'hC0FF_EE11);
    rd(SCRATCH);
    read_all();
    sync_regs();
    plan_traffic(1);
    void'(plan_go());
    drain();
  endtask

  function automatic void plan_traffic(int count);
    for (int b = 0; b < 4; b++)
      for (int f = 0; f < count; f++)
        void'(stimulus.plan_run(b, 512 * f, 0, 512, (b < 2) ? BINS_ZERO : BINS_RANDOM));
  endfunction

  // register corner cases

  task automatic test_regs();
    logic [15:0] targets [15] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h1000, 16'h1001,
                                  16'h1002, 16'h1003, 16'h1100, 16'h1400, 16'h2001, 16'h3001, 16'h4001, 16'h4003};
    logic [15:0] alias_addr;
    longint base;
    longint decision;
    int leads [2] = '{3, 6};

    // identity, scratch and reset values
    rd(ID);
    foreach (targets[i])
      if (targets[i] != SCRATCH)
        rd(targets[i]);
    wr(SCRATCH, 32'hFFFF_FFFF);
    rd(SCRATCH);
    wr(SCRATCH, 32'h0);
    rd(SCRATCH);
    for (int i = 0; i < 32; i++) begin
      wr(SCRATCH, 32'h1 << i);
      rd(SCRATCH);
    end
    wr(SCRATCH, 32'hA5A5_5A5A);
    rd(SCRATCH);
    read_all();
    rd(band_addr(2, COEF + 17));

    // stage across a core reset
    wr(band_addr(1, COEF + 10), 32'h1111_2222);
    sync_regs();
    core_reset_idle();
    wr(band_addr(1, COEF + 11), 32'h3333_4444);
    read_band(1);
    wr(band_addr(1, BSTATUS), 32'h0);
    rd(band_addr(1, BSTATUS));
    wr(band_addr(1, BSTATUS), 32'h4);
    rd(band_addr(1, BSTATUS));
    rd(SCRATCH);

    // lone and mismatched odd writes
    wr(band_addr(0, COEF + 7), 32'h0101_0202);
    rd(band_addr(0, BSTATUS));
    wr(band_addr(0, BSTATUS), 32'h1B);
    rd(band_addr(0, BSTATUS));
    wr(band_addr(0, BSTATUS), 32'h04);
    rd(band_addr(0, BSTATUS));
    wr(band_addr(0, COEF + 4), 32'h0303_0404);
    wr(band_addr(0, COEF + 7), 32'h0505_0606);
    read_band(0);

    // band 0 table, with a replaced stage on words 5 and 6
    for (int w = 0; w < 512; w++) begin
      if (w == 5) begin
        wr(band_addr(0, COEF + 10), stimulus.coef_value(COEF_RANDOM, 0, 10));
        wr(band_addr(0, COEF + 10), stimulus.coef_value(COEF_RANDOM, 0, 10));
        wr(band_addr(0, COEF + 11), stimulus.coef_value(COEF_RANDOM, 0, 11));
      end else if (w == 6) begin
        wr(band_addr(0, COEF + 12), stimulus.coef_value(COEF_RANDOM, 0, 12));
        wr(band_addr(0, COEF + 14), stimulus.coef_value(COEF_RANDOM, 0, 14));
        wr(band_addr(0, COEF + 13), stimulus.coef_value(COEF_RANDOM, 0, 13));
        rd(band_addr(0, LOADED));
        wr(band_addr(0, COEF + 12), stimulus.coef_value(COEF_RANDOM, 0, 12));
        wr(band_addr(0, COEF + 13), stimulus.coef_value(COEF_RANDOM, 0, 13));
      end else begin
        load_words(0, w, w, COEF_RANDOM);
      end
      if (w % 128 == 0)
        rd(band_addr(0, LOADED));
    end
    read_band(0);

    // no commit through band address 0x00F, nor with bit 0 clear
    wr(band_addr(0, CEILING), 32'h0333);
    wr(band_addr(2, CEILING), 32'h0222);
    wr(band_addr(0, BAND_COMMIT), 32'h1);
    wr(band_addr(2, BAND_COMMIT), 32'hFFFF_FFFF);
    wr(COMMIT, 32'hFFFF_FFFE);
    read_all();
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    stimulus.noise = 1;
    void'(stimulus.plan_run(0, 0, 0, 512, BINS_RANDOM));
    for (int b = 1; b < 4; b++)
      void'(stimulus.plan_run(b, 0, 0, 512, BINS_ZERO));
    void'(plan_go());
    drain();

    // every address one bit away from a register
    foreach (targets[i]) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        alias_addr = targets[i] ^ (16'h1 << bit_index);
        wr(alias_addr, 32'h0000_0F00 | 32'(bit_index) | (32'(i) << 16));
        rd(alias_addr);
      end
      rd(targets[i]);
    end
    read_all();

    // status events and write-one-to-clear
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    wr(STATUS, 32'hF);
    sync_regs();
    for (int b = 0; b < 4; b++) begin
      void'(stimulus.plan_run(b, 0, 0, 100, (b == 0) ? BINS_RANDOM : BINS_ZERO));
      void'(stimulus.plan_run(b, 100 + b, 0, 512, (b == 0) ? BINS_RANDOM : BINS_ZERO));
    end
    stimulus.plan_pair(700, 2, 3, 1'b0, stimulus.bin_pair(BINS_RANDOM));
    for (int b = 0; b < 4; b++)
      void'(stimulus.plan_run(b, 800 + 480 * b, 0, 512, (b == 0) ? BINS_RANDOM : BINS_ZERO));
    void'(plan_go());
    drain();
    read_all();
    for (int k = 0; k < 4; k++) begin
      wr(STATUS, 32'h1 << k);
      rd(STATUS);
    end
    for (int k = 0; k < 5; k++) begin
      wr(band_addr(2, BSTATUS), 32'h1 << k);
      rd(band_addr(2, BSTATUS));
    end
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    sync_regs();

    // writes while a commit is pending after a stopped frame
    void'(stimulus.plan_run(0, 0, 0, 100, BINS_RANDOM));
    base = plan_go();
    after(base + 100);
    wr(COMMIT, 32'h1);
    wr(band_addr(0, CEILING), 32'h0444);
    rd(band_addr(0, BSTATUS));
    rd(band_addr(0, CEILING));
    after(base + 99 + 520);
    read_band(0);
    wr(band_addr(0, CEILING), 32'h0444);
    rd(band_addr(0, CEILING));
    sync_regs();

    // the same with a paused frame and every kind of held write
    for (int k = 0; k < 6; k++)
      void'(stimulus.plan_run(0, 300 * k, 60 * k, 60, BINS_RANDOM));
    base = plan_go();
    after(base + 60);
    wr(COMMIT, 32'h1);
    wr(band_addr(0, CEILING), 32'h0555);
    wr(band_addr(0, COEF + 20), 32'h1234_5678);
    wr(band_addr(0, COEF + 21), 32'h9ABC_DEF0);
    wr(band_addr(0, PROFILE + 1), 32'h0321);
    wr(PROFILE_ALL + 16'h2, 32'h0765);
    wr(band_addr(1, CEILING), 32'h0111);
    wr(COMMIT, 32'h1);
    read_all();
    after(base + 300 * 5 + 60 + 520);
    read_all();
    rd(SCRATCH);
    sync_regs();

    // reg_ack of band and top reads at the cycle that the core timing gives
    for (int i = 0; i < 12; i++) begin
      timed_transfer(1'b0, (i % 3 == 0) ? SCRATCH : band_addr(i % 4, CEILING), 32'h0, i % 3 != 0, decision);
      repeat (i) @(negedge clk_core);
    end

    // A ceiling write three cycles after a frame's last pair still finds the
    // commit pending and is discarded, and one six cycles after it is taken.
    // Together they hold the bench's timing of the write to within a cycle.
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    foreach (leads[i]) begin
      pending_at_frame_end(band_addr(0, CEILING), leads[i], decision);
      rd(band_addr(0, BSTATUS));
      sync_regs();
      if (last_rdata[3] !== (leads[i] < 5))
        fail($sformatf("a ceiling write %0d cycles after the last pair of a frame was %s", leads[i],
                       (leads[i] < 5) ? "taken while the commit was pending" : "discarded after the commit"));
      wr(band_addr(0, BSTATUS), 32'h1F);
      read_band(0);
      sync_regs();
    end

    // a commit in the cycle after a swap, while the table clears its loaded
    // flags, finds the bank not loaded and only sets PARTIAL
    for (int lead = 4; lead <= 6; lead++) begin
      load_words(0, 0, 511, COEF_RANDOM);
      rd(band_addr(0, LOADED));
      pending_at_frame_end(COMMIT, lead, decision);
      read_band(0);
      sync_regs();
      void'(stimulus.plan_run(0, 0, 0, 512, BINS_RANDOM));
      void'(plan_go());
      drain();
      wr(band_addr(0, BSTATUS), 32'h1F);
    end
    read_all();
    sync_regs();
  endtask

  // timed transfers

  // The bench places a transfer to the clk_core cycle. With the port idle,
  // the master raises reg_req at the next clk_cfg falling edge, the port
  // raises its request at the rising edge after it, and the core sees the
  // request two clk_core edges later, in cycle 0 of the transfer. The band's
  // request register then holds a band transfer in cycle 4, whose step is
  // returned, and done rises in cycle 7, or in cycle 2 for a top register.
  // reg_ack must rise at the third clk_cfg rising edge after the first one
  // that samples done, unless an edge is too close to call.
  function automatic realtime cfg_edge_after(realtime t);
    return cfg_phase_ns + 2.0 * cfg_half_ns * ($floor((t - cfg_phase_ns) / (2.0 * cfg_half_ns)) + 1.0);
  endfunction

  task automatic timed_transfer(bit we, logic [15:0] addr, logic [31:0] data, bit band, output longint decision);
    realtime rise, since, done_rise, sample;
    longint first;
    sync_regs();
    repeat (4) @(negedge clk_cfg);
    forever begin
      @(posedge clk_cfg);
      rise = $realtime + 2.0 * cfg_half_ns;
      since = rise - low_ns - period_ns * $floor((rise - low_ns) / period_ns);
      if (since > CLOSE_NS && since < period_ns - CLOSE_NS)
        break;
    end
    first = longint'($floor((rise - low_ns) / period_ns)) + 1;
    decision = first + 6;
    done_rise = real'(first + (band ? 8 : 3)) * period_ns + low_ns;
    sample = cfg_edge_after(done_rise);
    timed_id = transfers.size();
    timed_ack = (sample - done_rise > CLOSE_NS && cfg_edge_after(done_rise - CLOSE_NS) == sample)
                ? sample + 6.0 * cfg_half_ns : -1.0;
    post(CMD_TRANSFER, we, addr, data, 0);
  endtask

  // A commit is left pending in band 0's paused frame, and the frame's last
  // pair is then placed lead cycles before a timed write reaches the band.
  // The pair leaves E0 to E2 three cycles after it is accepted, and the
  // commit is applied in the cycle after that, so a write with a lead of 1 to
  // 4 still finds it pending.
  task automatic pending_at_frame_end(logic [15:0] addr, int lead, output longint decision);
    longint now;
    sync_regs();
    void'(stimulus.plan_run(0, 0, 0, 510, BINS_RANDOM));
    void'(plan_go());
    drain();
    wr(COMMIT, 32'h1);
    timed_transfer(1'b1, addr, 32'h1, 1'b1, decision);
    now = step + 1;
    if (decision - lead - 1 <= now + 2)
      fail("the timed write leaves no time to place the frame's last pairs");
    for (int p = 510; p < 512; p++)
      stimulus.plan_pair(int'(decision - lead - 511 + p - now), 0, p, 1'b0, stimulus.bin_pair(BINS_RANDOM));
    if (plan_go() != now)
      fail("the frame's last pairs were not placed where planned");
    sync_regs();
    drain();
  endtask

  // register port against clk_cfg

  // A transfer launched as the core domain enters reset is held until the
  // core leaves it. The port launches it at the first clk_cfg edge after
  // core_ready falls, while ready_seen is still high, so the request reaches
  // the core after core_reset_n has fallen. Its cycle 0 is the cycle that
  // ends at the sixth rising edge after core_rst_n rises, the edge that takes
  // the first pair, and reg_ack follows as for a timed transfer. Shift moves
  // the release against clk_cfg in clk_core cycles.
  task automatic held_transfer(bit we, logic [15:0] addr, logic [31:0] data, bit band, int shift);
    longint now, fall, rise;
    realtime ready_low, launch, done_rise, sample;
    int lead;
    sync_regs();
    drain();
    now = step + 1;

    // two clk_cfg cycles for the master to reach the launch edge
    lead = int'($ceil(4.0 * cfg_half_ns / period_ns)) + 4;
    fall = now + lead;
    ready_low = real'(fall + 2) * period_ns + low_ns;
    launch = cfg_edge_after(ready_low + CLOSE_NS);
    rise = longint'($floor(launch / period_ns)) + 2 + shift;
    stimulus.plan_reset(lead, int'(rise - now));
    stimulus.plan_reach(int'(rise - now) + 20);
    if (plan_go() != now)
      fail("the core reset for a held transfer was not placed where planned");
    post(CMD_EDGE, 1'b0, 16'h0, 32'h0, longint'(launch * 1000.0 + 0.5));
    done_rise = real'(rise + (band ? 11 : 6)) * period_ns + low_ns;
    sample = cfg_edge_after(done_rise);
    timed_id = transfers.size();
    timed_ack = (sample - done_rise > CLOSE_NS && cfg_edge_after(done_rise - CLOSE_NS) == sample)
                ? sample + 6.0 * cfg_half_ns : -1.0;
    post(CMD_TRANSFER, we, addr, data, 0);
    sync_regs();
    drain();
  endtask

  // Bins are zero throughout, so the port test needs no table.
  task automatic test_port();
    longint base;
    int span, stride, band;
    logic [15:0] ceiling;

    span = int'($ceil(2.0 * cfg_half_ns / period_ns));
    stride = (span + 5) / 6;

    // one register, back to back
    for (int i = 0; i < 8; i++) begin
      wr(SCRATCH, 32'h5A00_0000 | 32'(i));
      wr(SCRATCH, ~(32'h5A00_0000 | 32'(i)));
      rd(SCRATCH);
      rd(SCRATCH);
    end
    for (int b = 0; b < 4; b++) begin
      ceiling = band_addr(b, CEILING);
      wr(ceiling, 32'h0100 + 32'(b));
      rd(ceiling);
      wr(ceiling, 32'h0A50 + 32'(b));
      wr(ceiling, 32'h05A0 + 32'(b));
      rd(ceiling);
      rd(ceiling);
      wr(band_addr(b, COEF + 8), 32'h1111_0000 + 32'(b));
      wr(band_addr(b, COEF + 8), 32'h2222_0000 + 32'(b));
      wr(band_addr(b, COEF + 9), 32'h3333_0000 + 32'(b));
      rd(band_addr(b, LOADED));
      wr(band_addr(b, COEF + 9), 32'h4444_0000 + 32'(b));
      rd(band_addr(b, BSTATUS));
      wr(band_addr(b, BSTATUS), 32'h1F);
      rd(band_addr(b, BSTATUS));
    end
    sync_regs();

    // STATUS cleared and read while a misaligned frame start sets MISALIGN
    wr(STATUS, 32'hF);
    sync_regs();
    for (int k = -span; k <= span; k += stride) begin
      for (int b = 0; b < 4; b++)
        void'(stimulus.plan_run(b, (b == 1) ? 41 : 40, 0, 512, BINS_ZERO));
      base = plan_go();
      after(base + 40 + LATENCY + k);
      wr(STATUS, 32'h1);
      rd(STATUS);
      rd(STATUS);
      sync_regs();
      drain();
    end
    wr(STATUS, 32'hF);
    for (int b = 0; b < 4; b++)
      wr(band_addr(b, BSTATUS), 32'h1F);
    sync_regs();

    // band state read back to back while a pending commit is applied
    set_ceilings(12'h111, 12'h222, 12'h333, 12'h444);
    sync_regs();
    void'(stimulus.plan_frames(0, 2, BINS_ZERO));
    base = plan_go();
    after(base + 400);
    wr(COMMIT, 32'h1);
    wr(band_addr(1, CEILING), 32'h0777);
    for (int i = 0; i < 10; i++) begin
      rd(band_addr(i % 4, BSTATUS));
      rd(band_addr(i % 4, CEILING_LIVE));
    end
    read_all();
    sync_regs();
    drain();

    // held across a core reset and started as the core leaves it, then an
    // odd coefficient whose stage the reset cleared
    for (int shift = 0; shift <= span + 1; shift++) begin
      band = (shift + shift / 4) % 4;
      ceiling = band_addr(band, CEILING);
      wr(band_addr(band, COEF + 2 * shift), 32'h0B0B_0000 + 32'(shift));
      held_transfer(1'b1, ceiling, 32'h0300 + 32'(shift), 1'b1, shift);
      wr(band_addr(band, COEF + 2 * shift + 1), 32'h0D0D_0000 + 32'(shift));
      rd(band_addr(band, BSTATUS));
      wr(band_addr(band, BSTATUS), 32'h1F);
      rd(ceiling);
      held_transfer(1'b0, ceiling, 32'h0, 1'b1, shift);
      held_transfer(1'b1, SCRATCH, 32'h0E1D_0000 + 32'(shift), 1'b0, shift);
      rd(SCRATCH);
      sync_regs();
    end

    // cut off by a cfg reset, then the same register at once
    post(CMD_CUT, 1'b1, SCRATCH, 32'hC0DE_0001, 0);
    rd(SCRATCH);
    wr(SCRATCH, 32'hC0DE_0002);
    rd(SCRATCH);
    post(CMD_CUT, 1'b1, band_addr(2, CEILING), 32'h0ABC, 0);
    rd(band_addr(2, CEILING));
    wr(SCRATCH, 32'hC0DE_0003);
    post(CMD_PULSE, 1'b0, 16'h0, 32'h0, 0);
    rd(SCRATCH);
    read_all();
    sync_regs();
  endtask

  // profile entries

  function automatic logic [11:0] profile_value(int b, int j);
    return 12'(12'h040 + ((j * 37 + b * 11) % 64) * 12'h010);
  endfunction

  task automatic test_profile();
    int probe [6] = '{0, 1, 15, 31, 47, 63};
    longint base;

    if (!profile) begin
      for (int b = 0; b < 4; b++)
        foreach (probe[i]) begin
          wr(band_addr(b, PROFILE + probe[i]), 32'h0123 + probe[i]);
          rd(band_addr(b, PROFILE + probe[i]));
        end
      wr(PROFILE_ALL, 32'h0456);
      wr(PROFILE_ALL + 16'd5, 32'h0456);
      wr(PROFILE_ALL + 16'd31, 32'h0456);
      load_words(0, 0, 511, COEF_LARGE);
      set_ceilings(12'h100, 12'h2A0, 12'h333, 12'h7FF);
      wr(COMMIT, 32'h1);
      read_all();
      sync_regs();
      void'(stimulus.plan_run(0, 0, 0, 512, BINS_HALF));
      for (int b = 1; b < 4; b++)
        void'(stimulus.plan_run(b, 0, 0, 512, BINS_ZERO));
      void'(plan_go());
      drain();
      return;
    end

    load_all(COEF_LARGE);
    wr(COMMIT, 32'h1);
    read_all();

    // entries of every segment
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < segments; j++)
        wr(band_addr(b, PROFILE + j), {20'h0, profile_value(b, j)});
    for (int b = 0; b < 4; b++) begin
      rd(band_addr(b, PROFILE));
      rd(band_addr(b, PROFILE + segments - 1));
      rd(band_addr(b, PROFILE + segments));
    end
    wr(COMMIT, 32'h1);
    sync_regs();
    void'(stimulus.plan_frames(0, 1, BINS_HALF));
    void'(stimulus.plan_frames(512, 1, BINS_RANDOM));
    void'(plan_go());
    drain();

    // all bands at once, and entries beyond SEGMENTS
    for (int j = 0; j < segments; j++)
      wr(PROFILE_ALL + 16'(j), {20'h0, profile_value(3, segments - 1 - j)});
    wr(PROFILE_ALL + 16'(segments), 32'h0FFF);
    wr(band_addr(1, PROFILE + segments), 32'h0777);
    rd(band_addr(1, PROFILE + segments));
    rd(band_addr(2, PROFILE + 7));
    wr(COMMIT, 32'h1);
    sync_regs();
    void'(stimulus.plan_frames(0, 1, BINS_HALF));
    void'(plan_go());
    drain();

    // a ceiling write sets every entry
    wr(band_addr(2, CEILING), 32'h0180);
    rd(band_addr(2, PROFILE + 3));
    rd(band_addr(2, PROFILE + segments - 1));
    wr(band_addr(0, PROFILE + 2), 32'h0090);
    wr(COMMIT, 32'h1);
    sync_regs();
    void'(stimulus.plan_frames(0, 1, BINS_HALF));
    void'(plan_go());
    drain();

    // held profile writes while band 0 waits for its next frame
    for (int k = 0; k < 4; k++)
      void'(stimulus.plan_run(0, 300 * k, 80 * k, 80, BINS_HALF));
    base = plan_go();
    after(base + 80);
    wr(COMMIT, 32'h1);
    wr(band_addr(0, PROFILE + 3), 32'h0333);
    wr(PROFILE_ALL + 16'd4, 32'h0444);
    read_all();
    for (int b = 0; b < 4; b++)
      rd(band_addr(b, PROFILE + 4));
    after(base + 900 + 80 + 520);
    sync_regs();
    void'(stimulus.plan_frames(0, 1, BINS_HALF));
    void'(plan_go());
    drain();
    read_all();
    sync_regs();

    // A core reset makes bank 0 active again, and it has been the inactive
    // bank since the first commit, so every eighth word is loaded there.
    // Each entry is set low enough to limit all of these coefficients, which
    // makes an entry that missed the reset visible in its segment.
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 512; p += 8)
        load_words(b, p, p, COEF_LARGE);
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < segments; j++)
        wr(band_addr(b, PROFILE + j), 32'(12'h040 + 12 * j + b));
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();

    // reset values
    core_reset_idle();
    for (int b = 0; b < 4; b++)
      rd(band_addr(b, PROFILE + b));
    read_all();
    sync_regs();

    // live entries after the reset, with no commit
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 512; p++)
        stimulus.plan_pair(p, b, p, p == 0, stimulus.bin_pair((p % 8 == 0) ? BINS_HALF : BINS_ZERO));
    void'(plan_go());
    drain();
    read_all();
    sync_regs();
  endtask

  // random traffic and register activity

  bit traffic_done = 0;

  task automatic random_traffic(int episodes);
    int at, kind, late, cut;
    for (int e = 0; e < episodes; e++) begin
      kind = stimulus.rand_below(20);
      at = stimulus.rand_below(12);
      if (kind < 10) begin
        void'(stimulus.plan_frames(at, 1, BINS_RANDOM));
      end else if (kind < 13) begin
        for (int b = 0; b < 4; b++) begin
          cut = 1 + stimulus.rand_below(510);
          void'(stimulus.plan_run(b, at, 0, cut, BINS_RANDOM));
          void'(stimulus.plan_run(b, at + cut + stimulus.rand_below(40), cut, 512 - cut, BINS_RANDOM));
        end
      end else if (kind < 15) begin
        cut = 1 + stimulus.rand_below(511);
        void'(stimulus.plan_frames(at, 1, BINS_RANDOM));
        for (int b = 0; b < 4; b++)
          stimulus.plan_sof(at + cut, b);
      end else if (kind < 17) begin
        late = 1 + stimulus.rand_below(4);
        cut = stimulus.rand_below(4);
        for (int b = 0; b < 4; b++)
          void'(stimulus.plan_run(b, at + ((b == cut) ? late : 0), 0, 512, BINS_RANDOM));
      end else if (kind < 19) begin
        void'(stimulus.plan_frames(at, 1, BINS_RANDOM));
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < stimulus.rand_below(6); i++)
            stimulus.plan_pair(at + 512 + i, b, 512 + i, 1'b0, stimulus.bin_pair(BINS_RANDOM));
      end else begin
        cut = 1 + stimulus.rand_below(500);
        for (int b = 0; b < 4; b++)
          void'(stimulus.plan_run(b, at, 0, cut, BINS_RANDOM));
        stimulus.plan_reach(at + cut + 520);
      end
      void'(plan_go());
      while (stim.size() >= 200)
        @(negedge clk_core);
    end
    drain();
    traffic_done = 1;
  endtask

  task automatic random_registers();
    int b, op, w;
    while (!traffic_done) begin
      b = stimulus.rand_below(4);
      op = stimulus.rand_below(20);
      if (op < 5) begin
        wr(band_addr(b, CEILING), {20'h0, stimulus.random_ceiling()});
      end else if (op < 7) begin
        wr(COMMIT, 32'h1);
      end else if (op < 13) begin
        rd(band_addr(b, stimulus.rand_below(4)));
      end else if (op < 15) begin
        wr(band_addr(b, BSTATUS), 32'(stimulus.rand_below(32)));
      end else if (op < 17) begin
        rd(STATUS);
        wr(STATUS, 32'(stimulus.rand_below(16)));
      end else if (op < 19) begin
        w = stimulus.rand_below(512);
        wr(band_addr(b, COEF + 2 * w), stimulus.coef_value(COEF_RANDOM, b, 2 * w));
        wr(band_addr(b, COEF + 2 * w + 1 + 2 * stimulus.rand_below(2)), stimulus.coef_value(COEF_RANDOM, b, 2 * w + 1));
      end else begin
        wr(SCRATCH, 32'(stimulus.rand64()));
        rd(SCRATCH);
      end
      sync_regs();
      repeat (stimulus.rand_below(3)) @(negedge clk_cfg);
    end
  endtask

  task automatic test_random();
    load_all(COEF_RANDOM);
    random_ceilings();
    wr(COMMIT, 32'h1);
    read_all();
    sync_regs();
    stimulus.noise = 1;
    fork
      random_traffic(24);
      random_registers();
    join
    read_all();
    sync_regs();
  endtask

  // run

  // +test= takes one test or several, separated by commas
  initial begin : main
    demb_ref first;
    string tests [$];
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    stimulus = new(seed, tests[0]);
    first = new();
    states.push_back(first);
    init_run();
    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "commit": test_commit();
        "limiter": test_limiter();
        "frames": test_frames();
        "realign": test_realign();
        "core_reset": test_core_reset();
        "replay": test_replay();
        "cfg_reset": test_cfg_reset();
        "regs": test_regs();
        "profile": test_profile();
        "random": test_random();
        "port": test_port();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    drain();
    repeat (40) @(negedge clk_core);
    $display("clk_cfg %0.3f ns from %0.3f ns, reg_ack %0d to %0d clk_cfg cycles after reg_req with no core reset in between",
             2.0 * cfg_half_ns, cfg_phase_ns, quiet_shortest, quiet_longest);
    $display("%0d register transfers, reg_ack at most %0d clk_cfg cycles after reg_req, %0d timed, %0d clk_core cycles, at most %0d reference states at once",
             transfers.size(), longest_wait, timed_checks, step, most_states);
    $display("BENCH PASS");
    $finish;
  end

endmodule
