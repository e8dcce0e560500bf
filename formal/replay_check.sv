module replay_check (
  input logic         clk_core,
  input logic         core_rst_n,
  input logic         cfg_edge,
  input logic         cfg_reset_next,
  input logic         request_next,
  input logic         next_we,
  input logic [15:0]  next_addr,
  input logic [31:0]  next_wdata,
  input logic [3:0]   late,
  input logic [3:0]   status,
  input logic [3:0]   cfg_ack,
  input logic [127:0] cfg_rdata
);

  logic rst_n;
  logic early_rst_n;
  logic cfg_reset_n;
  logic request;
  logic held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic done;
  logic core_ready;
  logic [31:0] read_data;
  logic [3:0] status_clear;
  logic [3:0] cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;

  demb_regs u_regs (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .early_rst_n  (early_rst_n),
    .cfg_reset_n  (cfg_reset_n),
    .request      (request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .done         (done),
    .core_ready   (core_ready),
    .read_data    (read_data),
    .status       (status),
    .status_clear (status_clear),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // core reset
  // Interface, Resets: two clk_core flops, and at least 4 cycles low.
  // Malachite-DEMB specification, Clocks, resets and test: the top's core
  // logic takes the reset three stages after the synchronizer.
  // the flops start at 0, so both domains start in reset with the minimum
  // pulse already served
  logic [3:0] pin_history = 4'b0000;
  logic [1:0] core_sync = 2'b00;
  logic [2:0] core_delay = 3'b000;

  always_ff @(posedge clk_core) begin
    pin_history <= {pin_history[2:0], core_rst_n};
    core_sync <= {core_sync[0], core_rst_n};
    core_delay <= {core_delay[1:0], core_sync[1]};
  end

  assign early_rst_n = core_sync[1];
  assign rst_n = core_delay[2];

  always_comb
    if (core_rst_n && !pin_history[0])
      assume (pin_history == 4'b0000);

  // clk_cfg edges
  // demb_regs runs on clk_core alone, so the port is modelled in clk_core
  // cycles, and a cycle with cfg_edge high holds one clk_cfg rising edge.
  // Interface, Clock ratio: clk_cfg runs at 100 MHz or less at any phase, so
  // at least 11 clk_core edges lie between two clk_cfg edges.
  logic [3:0] edge_gap = 4'd11;

  always_ff @(posedge clk_core)
    edge_gap <= cfg_edge ? 4'd1 : (edge_gap == 4'd11 ? edge_gap : edge_gap + 4'd1);

  always_comb
    if (cfg_edge)
      assume (edge_gap == 4'd11);

  // crossings
  // Malachite-DEMB specification, Top: request, done and the out-of-reset
  // flag pass two-flop synchronizers, and address, data and direction are
  // held in clk_cfg registers. The first flop can settle either way, so
  // every crossing may show a change one clk_core cycle late.
  logic port_request = 1'b0;
  logic port_reset_n = 1'b0;
  logic request_last = 1'b0;
  logic port_reset_last = 1'b0;
  logic done_last = 1'b0;
  logic ready_last = 1'b0;
  logic done_sample;
  logic ready_sample;

  always_ff @(posedge clk_core) begin
    request_last <= port_request;
    port_reset_last <= port_reset_n;
    done_last <= done;
    ready_last <= core_ready;
  end

  assign request = late[0] ? request_last : port_request;
  assign cfg_reset_n = late[1] ? port_reset_last : port_reset_n;
  assign done_sample = late[2] ? done_last : done;
  assign ready_sample = late[3] ? ready_last : core_ready;

  // register port
  logic [1:0] done_view = 2'b00;
  logic [1:0] ready_view = 2'b00;
  logic confirmed = 1'b0;
  logic [1:0] reset_edges = 2'd3;

  always_ff @(posedge clk_core) begin
    if (cfg_edge) begin
      done_view <= {done_view[0], done_sample};
      ready_view <= {ready_view[0], ready_sample};
      confirmed <= port_reset_n & port_request & request_next & done_view[1] & ready_view[1];
      port_request <= port_reset_n & request_next;
      port_reset_n <= cfg_reset_next;
      reset_edges <= port_reset_n ? 2'd0 : (reset_edges == 2'd3 ? reset_edges : reset_edges + 2'd1);
      if (!port_request) begin
        held_we <= next_we;
        held_addr <= next_addr;
        held_wdata <= next_wdata;
      end
    end
  end

  // Interface, Resets: the clk_cfg reset also lasts at least 4 of its cycles
  always_comb
    if (cfg_edge && cfg_reset_next && !port_reset_n)
      assume (reset_edges == 2'd3);

  // Interface, Clock ratio: a transfer is launched only with done seen low
  always_comb
    if (cfg_edge && port_reset_n && !port_request && request_next)
      assume (!done_view[1]);

  // Interface, Register port: done passes two flops and is confirmed at the
  // next edge before the request drops. Interface, Resets: the port sees the
  // core's reset state through a synchronizer and answers only while that
  // shows the core out of reset.
`ifndef DROP_HOLD
  always_comb
    if (cfg_edge && port_reset_n && port_request && !request_next)
      assume (confirmed && done_view[1] && ready_view[1]);
`endif

  // band bus
  // Interface, Ports of demb_band and Register port: one register stage each
  // way around the band's two-cycle answer, so cfg_ack follows cfg_req by
  // four cycles. A reset within those cycles may cut it.
  logic [3:0] req_history [4];
  logic [3:0] quiet_history = 4'b0000;

  always_ff @(posedge clk_core) begin
    req_history[0] <= cfg_req;
    for (int i = 1; i < 4; i++)
      req_history[i] <= req_history[i - 1];
    quiet_history <= {quiet_history[2:0], rst_n & early_rst_n};
  end

  always_comb begin
    assume ((cfg_ack & ~req_history[3]) == 4'b0000);
    if (&quiet_history)
      assume (cfg_ack == req_history[3]);
  end

  // replay start
  always_comb
    replay_apart: assert (!(rst_n && early_rst_n && u_regs.replay && u_regs.captured && !u_regs.waiting));

  // induction lemmas
  // done and replay hold junk until the power-up reset clears them by
  // cycle 3, so the done lemma waits for it
  logic [1:0] power_up = 2'd0;

  always_ff @(posedge clk_core)
    if (power_up != 2'd3)
      power_up <= power_up + 2'd1;

`ifndef DROP_HOLD
  always_comb
    if (u_regs.replay) begin
      assert (!(confirmed && done_view[1]));
      assert (!(port_request && done_view[0]));
      if (power_up == 2'd3)
        assert (!done);
    end
`endif

`ifdef REACH
  always_comb
    if (power_up == 2'd3) begin
      cover (u_regs.stale_done && u_regs.request_before && !u_regs.request_seen && u_regs.cfg_alive && !rst_n);
      cover (u_regs.replay && u_regs.waiting);
      cover (u_regs.start && !early_rst_n);
      cover (u_regs.replay_start);
      cover (u_regs.replay_start && u_regs.request_seen);
    end
`endif

`ifdef MITER
  logic mutant_done;
  logic mutant_ready;
  logic [31:0] mutant_read_data;
  logic [3:0] mutant_status_clear;
  logic [3:0] mutant_cfg_req;
  logic mutant_cfg_we;
  logic [11:0] mutant_cfg_addr;
  logic [31:0] mutant_cfg_wdata;
  logic paired;

  demb_regs_mutant u_mutant (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .early_rst_n  (early_rst_n),
    .cfg_reset_n  (cfg_reset_n),
    .request      (request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .done         (mutant_done),
    .core_ready   (mutant_ready),
    .read_data    (mutant_read_data),
    .status       (status),
    .status_clear (mutant_status_clear),
    .cfg_req      (mutant_cfg_req),
    .cfg_we       (mutant_cfg_we),
    .cfg_addr     (mutant_cfg_addr),
    .cfg_wdata    (mutant_cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // outputs
  always_comb begin
    assert (mutant_done == done);
    assert (mutant_ready == core_ready);
    assert (mutant_read_data == read_data);
    assert (mutant_status_clear == status_clear);
    assert (mutant_cfg_req == cfg_req);
    assert (mutant_cfg_we == cfg_we);
    assert (mutant_cfg_addr == cfg_addr);
    assert (mutant_cfg_wdata == cfg_wdata);
  end

  // registers paired by name
  assign paired =
      u_mutant.u_request_sync.meta == u_regs.u_request_sync.meta
      && u_mutant.u_request_sync.stable == u_regs.u_request_sync.stable
      && u_mutant.u_cfg_reset_sync.meta == u_regs.u_cfg_reset_sync.meta
      && u_mutant.u_cfg_reset_sync.stable == u_regs.u_cfg_reset_sync.stable
      && u_mutant.request_before == u_regs.request_before
      && u_mutant.stale_done == u_regs.stale_done
      && u_mutant.replay == u_regs.replay
      && u_mutant.replaying == u_regs.replaying
      && u_mutant.captured == u_regs.captured
      && u_mutant.waiting == u_regs.waiting
      && u_mutant.done == u_regs.done
      && u_mutant.core_ready == u_regs.core_ready
      && u_mutant.cfg_req == u_regs.cfg_req
      && u_mutant.access_we == u_regs.access_we
      && u_mutant.access_addr == u_regs.access_addr
      && u_mutant.access_wdata == u_regs.access_wdata
      && u_mutant.cfg_addr == u_regs.cfg_addr
      && u_mutant.scratch == u_regs.scratch
      && u_mutant.read_data == u_regs.read_data;

  // both start from the same state
  logic started = 1'b0;

  always_ff @(posedge clk_core)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (paired);
    assert (paired);
  end
`endif

endmodule
