module regs
  import l2dl_pkg::*;
#(
  parameter int AES_ENGINES = 2,
  parameter int QUIET_CYCLES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         xreq,
  input  logic [11:0]  xaddr,
  input  logic         xwrite,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic         xerr,
  output logic [31:0]  xrdata,
  output logic         core_active,
  output logic         irq_level,
  output logic         ctrl_enable,
  output bearer_ctx_t [BEARERS-1:0] bearer_ctx,
  output logic [3:0][127:0] keys,
  output logic [1:0]   key_bank,
  input  logic [3:0]   key_busy,
  output logic [RINGS-1:0][31:0] ring_base,
  output logic [RINGS-1:0][3:0]  ring_size_log2,
  output logic [RINGS-1:0][15:0] ring_read_index,
  input  logic         ev_oversize,
  input  logic         ev_hdr_error,
  input  logic         ev_axi_error,
  input  logic         ev_ring_full,
  input  logic         ev_ring_overflow,
  input  logic         pub_valid,
  input  logic [RINGS-1:0][15:0] pub_write_index
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // The handshake and quiet count take the reset from the synchronizer's
  // output as well, which falls with the port, so that at the first edge
  // after a reset with core_clk stopped no answer or core_active from before
  // it survives. An access at that edge is cleared by the reset at the next.
  logic crossing_reset;

  assign crossing_reset = rst_q || !rst_n;

  // request from the bridge
  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (xreq),
    .q   (request_sync)
  );

  // The crossing stays quiet for QUIET_CYCLES cycles after reset. An answer
  // given just before the reset may still be in the bridge's synchronizer,
  // and the held answer words must not change until the bridge has taken it.
  // The bridge can also raise a request in the hclk cycle in which it sees
  // the reset and withdraw it up to three hclk cycles after the fall, and
  // such a request must be gone before the core answers again, down to
  // 100 MHz of hclk, so a shorter core period needs more cycles. The count
  // ends when every bit is set, and starts above zero where QUIET_CYCLES is
  // no power of two.
  localparam int SETTLE_BITS = $clog2(QUIET_CYCLES);
  localparam logic [SETTLE_BITS-1:0] SETTLE_START = SETTLE_BITS'(2 ** SETTLE_BITS - QUIET_CYCLES);

  logic [SETTLE_BITS-1:0] settle_count;
  logic core_active_q;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      settle_count <= SETTLE_START;
      core_active_q <= 1'b0;
    end else if (!core_active_q) begin
      settle_count <= settle_count + 1'b1;
      core_active_q <= &settle_count;
    end
  end

  // The flag falls with the synchronizer's output, which the port clears at
  // once, so the bridge sees a core reset through it also while core_clk is
  // stopped, and a high flag always means a core that has left its last reset.
  assign core_active = core_active_q & rst_n;

  // four-phase handshake, answered the cycle after the access
  logic armed;
  logic answer;
  logic answer_pending;
  logic access;
  logic write;
  logic [31:0] read_data;

  assign answer = request_sync & ~xack & ~answer_pending & core_active_q & ~rst_q;
  assign access = answer & armed;
  assign write = access & xwrite;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      answer_pending <= 1'b0;
      xack <= 1'b0;
      armed <= 1'b0;
    end else begin
      answer_pending <= answer;
      if (answer_pending) begin
        xack <= 1'b1;
      end else if (!request_sync) begin
        xack <= 1'b0;
      end
      if (!request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // a request seen before the core is armed was raised before the reset
  always_ff @(posedge clk) begin
    if (answer_pending) begin
      xerr <= ~armed;
      xrdata <= read_data;
    end
  end

  // address decode
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_irq_enable;
  logic select_block_count;
  logic select_key_status;
  logic select_ring;
  logic select_bearer;
  logic select_key;
  logic [1:0] ring_number;
  logic [2:0] bearer_number;
  logic key_slot;
  logic [1:0] field;

  assign select_id = xaddr[11:2] == REG_ID[11:2];
  assign select_ctrl = xaddr[11:2] == REG_CTRL[11:2];
  assign select_status = xaddr[11:2] == REG_STATUS[11:2];
  assign select_irq_enable = xaddr[11:2] == REG_IRQ_ENABLE[11:2];
  assign select_block_count = xaddr[11:2] == REG_BLOCK_COUNT[11:2];
  assign select_key_status = xaddr[11:2] == REG_KEY_STATUS[11:2];
  assign select_ring = xaddr[11:6] == REG_RING_BASE[11:6];
  assign select_bearer = xaddr[11:7] == REG_BEARER_BASE[11:7];
  assign select_key = xaddr[11:5] == REG_KEY_BASE[11:5];
  assign ring_number = xaddr[5:4];
  assign bearer_number = xaddr[6:4];
  assign key_slot = xaddr[4];
  assign field = xaddr[3:2];

  // control and status
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] irq_enable;
  logic [STATUS_BITS-1:0] events;
  logic [STATUS_BITS-1:0] clear;
  logic [15:0] block_count;

  always_comb begin
    events = '0;
    events[ST_BLOCK_DONE] = pub_valid;
    events[ST_OVERSIZE] = ev_oversize;
    events[ST_AXI_ERROR] = ev_axi_error;
    events[ST_RING_FULL] = ev_ring_full;
    events[ST_HDR_ERROR] = ev_hdr_error;
    events[ST_RING_OVERFLOW] = ev_ring_overflow;
  end

  assign clear = (write && select_status) ? xwdata[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctrl_enable <= 1'b0;
      irq_enable <= '0;
      status <= '0;
      block_count <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write && select_ctrl) begin
        ctrl_enable <= xwdata[0];
      end
      if (write && select_irq_enable) begin
        irq_enable <= xwdata[STATUS_BITS-1:0];
      end
      status <= (status & ~clear) | events;
      if (pub_valid) begin
        block_count <= block_count + 16'd1;
      end
      irq_level <= |(status & irq_enable);
    end
  end

  // rings
  logic ring_write;
  logic ring_clock;
  logic [RINGS-1:0][15:0] ring_write_index;

  assign ring_write = write & select_ring;

  clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_write | pub_valid | rst_q),
    .scan_en (scan_en),
    .gclk    (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (rst_q) begin
      ring_base <= '0;
      ring_size_log2 <= '0;
      ring_read_index <= '0;
      ring_write_index <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (ring_write && ring_number == 2'(r)) begin
          case (field)
            2'd0: ring_base[r] <= xwdata;
            2'd1: ring_size_log2[r] <= xwdata[3:0];
            2'd3: ring_read_index[r] <= xwdata[15:0];
            default: ;
          endcase
        end
      end
      if (pub_valid) begin
        ring_write_index <= pub_write_index;
      end
    end
  end

  // bearer contexts
  for (genvar b = 0; b < BEARERS; b++) begin : g_bearer
    logic bearer_write;
    logic bearer_clock;
    bearer_ctx_t settings;

    assign bearer_write = write && select_bearer && bearer_number == b;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (bearer_write | rst_q),
      .scan_en (scan_en),
      .gclk    (bearer_clock)
    );

    always_ff @(posedge bearer_clock) begin
      if (rst_q) begin
        settings <= '0;
      end else if (bearer_write && field == 2'd0) begin
        settings.lcid <= xwdata[5:0];
        settings.enable <= xwdata[6];
        settings.rlc_am <= xwdata[8];
        settings.rlc_sn_long <= xwdata[9];
        settings.pdcp_sn_long <= xwdata[10];
        settings.sdap <= xwdata[11];
        settings.alg <= xwdata[13:12];
        settings.key_slot <= xwdata[14];
        settings.bearer_id <= xwdata[20:16];
        settings.direction <= xwdata[21];
      end else if (bearer_write && field == 2'd1) begin
        settings.rx_deliv <= xwdata;
      end
    end

    assign bearer_ctx[b] = settings;
  end

  // key slots, word 0 in the most significant bits
  // Each slot keeps the loaded key and the one before it. A PDU takes the
  // loaded bank when it is parsed, so a load must not overwrite a bank that a
  // PDU parsed earlier has not yet read. The busy flags come one cycle late,
  // and a load waits a cycle after the previous one, so a PDU that took the
  // bank at the previous load is already among them.
  logic [3:0] key_busy_q;
  logic [1:0] key_waiting;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      key_busy_q <= '0;
    end else begin
      key_busy_q <= key_busy;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_key
    logic key_write;
    logic stage_clock;
    logic [127:0] stage;
    logic load_request;
    logic load;
    logic load_q;
    logic bank;

    assign key_write = write && select_key && key_slot == s;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (key_write | rst_q),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (rst_q) begin
        stage <= '0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (key_write && field == 2'(w)) begin
            stage[32*(3-w) +: 32] <= xwdata;
          end
        end
      end
    end

    // load at word 3, into the bank that is not loaded
    assign load = load_request & ~load_q & ~key_busy_q[{1'(s), ~bank}];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        load_request <= 1'b0;
        load_q <= 1'b0;
        bank <= 1'b0;
      end else begin
        load_request <= (key_write && field == 2'd3) | (load_request & ~load);
        load_q <= load;
        if (load) begin
          bank <= ~bank;
        end
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic bank_clock;
      logic [127:0] key;

      clock_gate u_gate (
        .clk     (clk),
        .enable  ((load & (bank != 1'(b))) | rst_q),
        .scan_en (scan_en),
        .gclk    (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        if (rst_q) begin
          key <= '0;
        end else begin
          key <= stage;
        end
      end

      assign keys[2*s + b] = key;
    end

    assign key_bank[s] = bank;
    assign key_waiting[s] = load_request;
  end

  // read data, keys read as zero
  bearer_ctx_t read_context;

  assign read_context = bearer_ctx[bearer_number];

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = ID_VALUE | 32'(AES_ENGINES);
    end
    if (select_ctrl) begin
      read_data[0] = ctrl_enable;
    end
    if (select_status) begin
      read_data[STATUS_BITS-1:0] = status;
    end
    if (select_irq_enable) begin
      read_data[STATUS_BITS-1:0] = irq_enable;
    end
    if (select_block_count) begin
      read_data[15:0] = block_count;
    end
    if (select_key_status) begin
      read_data[1:0] = key_waiting;
    end
    if (select_ring) begin
      case (field)
        2'd0: read_data = ring_base[ring_number];
        2'd1: read_data[3:0] = ring_size_log2[ring_number];
        2'd2: read_data[15:0] = ring_write_index[ring_number];
        default: read_data[15:0] = ring_read_index[ring_number];
      endcase
    end
    if (select_bearer && field == 2'd0) begin
      read_data[5:0] = read_context.lcid;
      read_data[6] = read_context.enable;
      read_data[8] = read_context.rlc_am;
      read_data[9] = read_context.rlc_sn_long;
      read_data[10] = read_context.pdcp_sn_long;
      read_data[11] = read_context.sdap;
      read_data[13:12] = read_context.alg;
      read_data[14] = read_context.key_slot;
      read_data[20:16] = read_context.bearer_id;
      read_data[21] = read_context.direction;
    end
    if (select_bearer && field == 2'd1) begin
      read_data = read_context.rx_deliv;
    end
  end

endmodule
