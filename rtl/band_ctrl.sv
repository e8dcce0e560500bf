module band_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        reset_root_n,
  input  logic        start_accepted,
  input  logic        frame_open,
  input  logic [12:0] stage_valid,
  input  logic        short_event,
  input  logic        long_event,
  input  logic        odd_event,
  input  logic        table_busy,
  input  logic [9:0]  loaded_count,
  output logic        coef_write,
  output logic [9:0]  coef_index,
  output logic [31:0] coef_data,
  output logic        loaded_clear,
  output logic        active_bank,
  output logic        start_bank,
  output logic [11:0] live_ceiling,
  output logic        gate_enable
);

  localparam logic [11:0] ADDR_BSTATUS = 12'h000;
  localparam logic [11:0] ADDR_CEILING = 12'h001;
  localparam logic [11:0] ADDR_CEILING_LIVE = 12'h002;
  localparam logic [11:0] ADDR_LOADED = 12'h003;
  localparam logic [11:0] ADDR_COMMIT = 12'h00F;

  logic reset_leaf_n;
  logic request;
  logic request_we;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic write;
  logic select_ceiling;
  logic select_coef;
  logic commit_request;
  logic pending;
  logic pending_now;
  logic quiet;
  logic apply;
  logic loaded_full;
  logic swap;
  logic discard;
  logic [4:0] status;
  logic [4:0] status_clear;
  logic [4:0] status_set;
  logic [11:0] pending_ceiling;
  logic [31:0] read_value;

  // reset root and leaf
  // the request and acknowledge registers follow core_rst_n and the register
  // state follows the root, so that a request sampled on the first edge after
  // core_rst_n rises is performed and acknowledged. the leaf only holds the
  // root gate open until the datapath leaves are out of reset
  always_ff @(posedge clk) begin
    reset_root_n <= core_rst_n;
    reset_leaf_n <= reset_root_n;
  end

  // request register
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // decode
  assign write = request & request_we;
  assign select_ceiling = request_addr == ADDR_CEILING;
  assign select_coef = request_addr[11:10] == 2'b01;
  assign commit_request = write & (request_addr == ADDR_COMMIT);

  assign discard = write & pending & (select_ceiling | select_coef);
  assign coef_write = write & ~pending & select_coef;
  assign coef_index = request_addr[9:0];
  assign coef_data = request_data;

  // commit
  assign pending_now = pending | commit_request;
  assign quiet = ~frame_open & ~(|stage_valid[2:0]);
  assign apply = pending_now & (start_accepted | quiet);
  assign swap = apply & loaded_full;

  // bank of a frame that opens in this cycle, kept free of in_sof for timing
  assign start_bank = active_bank ^ (pending_now & loaded_full);

  // the count is stale in the cycle after a swap, while the table clears its flags
  assign loaded_full = (loaded_count == 10'd512) & ~loaded_clear;

  always_ff @(posedge clk) begin
    if (!reset_root_n) begin
      pending <= 1'b0;
      active_bank <= 1'b0;
      loaded_clear <= 1'b0;
      pending_ceiling <= 12'hFFF;
      live_ceiling <= 12'hFFF;
    end else begin
      pending <= pending_now & ~apply;
      active_bank <= active_bank ^ swap;
      loaded_clear <= swap;
      if (write && !pending && select_ceiling)
        pending_ceiling <= request_data[11:0];
      if (apply)
        live_ceiling <= pending_ceiling;
    end
  end

  // status
  assign status_clear = (write && request_addr == ADDR_BSTATUS) ? request_data[4:0] : 5'd0;
  assign status_set = {apply & ~loaded_full, discard, odd_event, long_event, short_event};

  always_ff @(posedge clk) begin
    if (!reset_root_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // read data
  always_comb begin
    case (request_addr)
      ADDR_BSTATUS:      read_value = {21'd0, frame_open, active_bank, pending, 3'd0, status};
      ADDR_CEILING:      read_value = {20'd0, pending_ceiling};
      ADDR_CEILING_LIVE: read_value = {20'd0, live_ceiling};
      ADDR_LOADED:       read_value = {22'd0, loaded_count};
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request && !request_we) ? read_value : '0;
    end
  end

  // root gate enable
  assign gate_enable = ~reset_root_n | ~reset_leaf_n | (|stage_valid) | coef_write | table_busy | loaded_clear;

endmodule
