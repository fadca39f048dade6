module ahb_bridge (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         xreq,
  output logic [11:0]  xaddr,
  output logic         xwrite,
  output logic [31:0]  xwdata,
  input  logic         xack,
  input  logic         xerr,
  input  logic [31:0]  xrdata,
  input  logic         core_active,
  input  logic         irq_level,
  output logic         irq
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ERROR,
    RESPOND
  } state_t;

  logic rst_q;
  logic core_reset_q;

  always_ff @(posedge hclk) begin
    rst_q <= ~rst_n;
    core_reset_q <= ~core_rst_n;
  end

  // core state seen from hclk
  logic ack_sync;
  logic active_sync;
  logic irq_sync;

  sync_2ff #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (hclk),
    .d   ({xack, core_active, irq_level}),
    .q   ({ack_sync, active_sync, irq_sync})
  );

  // The bridge's own view of the core reset needs no core clock edge, so a
  // transfer is ended even while core_clk is stopped.
  logic core_ready;

  assign core_ready = active_sync && !core_reset_q;

  // address phase, kept through reset so that a transfer accepted before
  // the bridge leaves reset is still performed
  logic transfer;
  logic [11:0] transfer_address;
  logic transfer_write;
  logic [2:0] transfer_size;
  logic transfer_started;
  logic fresh;
  logic start;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      transfer <= ahb_hsel & ahb_htrans[1];
      transfer_address <= ahb_haddr;
      transfer_write <= ahb_hwrite;
      transfer_size <= ahb_hsize;
    end
  end

  // Remembering that a transfer's request was raised keeps it from being
  // performed twice.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      transfer_started <= 1'b0;
    end else if (start) begin
      transfer_started <= 1'b1;
    end
  end

  // A core reset can drop xreq after the core has taken the request. Requests
  // wait four cycles after either reset so that the core's answer to it is
  // seen before a new request is raised.
  logic [1:0] settle_count;
  logic settled;

  always_ff @(posedge hclk) begin
    if (rst_q || !core_ready) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
      settled <= &settle_count;
    end
  end

  // The bridge is in reset from the fall of hresetn, which clears the reset
  // synchronizer at once, to the edge after its output rises. The registered
  // copy rst_q shows it from the first hclk edge after the fall, and the
  // response state is cleared from the edge after that, so until the copy
  // rises the reset is read from the synchronizer alone (reset_unseen). While
  // the bridge is in reset the response state is not driven: a transfer taken
  // before the fall is abandoned, and one whose address phase falls after it
  // waits.
  logic in_reset;
  logic reset_unseen;

  assign in_reset = !rst_n || rst_q;
  assign reset_unseen = !rst_n && !rst_q;

  // response state
  state_t state;
  logic response_error;
  logic [31:0] read_data;
  logic word_size;

  assign fresh = transfer && !transfer_started;
  assign word_size = transfer_size == 3'd2;
  assign start = !in_reset && state == IDLE && fresh && word_size && core_ready && settled && !xreq && !ack_sync;

  always_ff @(posedge hclk) begin
    if (rst_q) begin
      state <= IDLE;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fresh && (!word_size || !core_ready)) begin
            state <= ERROR;
            response_error <= 1'b1;
          end else if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (ack_sync) begin
            state <= xerr ? ERROR : RESPOND;
            response_error <= xerr;
          end else if (!core_ready) begin
            state <= ERROR;
            response_error <= 1'b1;
          end
        end
        ERROR: begin
          state <= RESPOND;
        end
        default: begin
          state <= IDLE;
          response_error <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == ACCESS && ack_sync) begin
      read_data <= xrdata;
    end
  end

  // Request to the core. A request stays up through a reset of the bridge
  // until the core answers it, so that the core completes it once and its
  // answer is seen, and dropped, before a new request is raised; only a core
  // that is not ready drops it, since its reset clears the request's
  // answer in the register file. At the first edge after hclk has been
  // stopped, the synchronized flags and the registered copy may predate a
  // core reset that came meanwhile, so a request is raised only while the
  // synchronizer output is high, and the transfer waits in ACCESS until the
  // copy ends it with ERROR. No other register reads that output, so an edge
  // close to the fall cannot split the response state from its error flag.
  always_ff @(posedge hclk) begin
    if (start && core_rst_n) begin
      xreq <= 1'b1;
    end else if (ack_sync || !core_ready) begin
      xreq <= 1'b0;
    end
  end

  // The words follow the captured transfer while no request is up, so a
  // request raised at any edge carries its own transfer's words.
  always_ff @(posedge hclk) begin
    if (transfer && !xreq && !ack_sync) begin
      xaddr <= transfer_address;
      xwrite <= transfer_write;
      xwdata <= ahb_hwdata;
    end
  end

  // Outputs. In reset the bridge shows a transfer taken after the fall as
  // waiting and is otherwise ready; until rst_q shows the reset, the
  // transfer flag still holds the abandoned one.
  assign ahb_hreadyout = !hresetn || (in_reset ? (reset_unseen || !fresh) : (state == RESPOND || (state == IDLE && !fresh)));
  assign ahb_hresp = hresetn && !in_reset && response_error;
  assign ahb_hrdata = read_data;
  assign irq = irq_sync && !rst_q && hresetn;

  // protocol checks
  // A reset of the bridge abandons a response, also by a pulse between two
  // edges, since the synchronizer's output stays low at the next two edges.
  error_two_cycles: assert property (
    @(posedge hclk) disable iff (!hresetn || !rst_n)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout
  );

  request_after_ack_low: assert property (
    @(posedge hclk) disable iff (!hresetn || rst_q)
    $rose(xreq) |-> $past(!ack_sync)
  );

endmodule
