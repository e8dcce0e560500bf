module demb_regport (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        done,
  input  logic        core_ready,
  input  logic [31:0] read_data
);

  logic done_seen;
  logic ready_seen;
  logic launch;
  logic answer;
  logic confirmed;
  logic release_ack;

  sync_2ff u_done_sync (
    .clk (clk_cfg),
    .d   (done),
    .q   (done_seen)
  );

  sync_2ff u_ready_sync (
    .clk (clk_cfg),
    .d   (core_ready),
    .q   (ready_seen)
  );

  // a transfer starts only once the core has dropped done from the last one
  assign launch = reg_req & ~request & ~reg_ack & ~done_seen & ready_seen;
  assign answer = confirmed & ready_seen & done_seen;
  assign release_ack = reg_ack & ~reg_req;

  // handshake
  // the request stays up across a core reset, and the core performs it again
  // once out of reset. Dropping and raising it would repeat an access that
  // the core had already taken after a short reset.
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (launch)
        request <= 1'b1;
      else if (answer)
        request <= 1'b0;

      if (answer) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // done is taken only after two samples with the core out of reset, so a
  // core reset that began just before done was seen can still hold it off
  always_ff @(posedge clk_cfg) begin
    if (!rst_n)
      confirmed <= 1'b0;
    else
      confirmed <= request & ~answer & ready_seen & done_seen;
  end

  // held transfer
  always_ff @(posedge clk_cfg) begin
    if (launch) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

endmodule
