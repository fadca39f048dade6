module desc_writer
  import l2dl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mac_rvalid,
  output logic         mac_rready,
  input  logic [63:0]  mac_rdata,
  input  logic         rlc_rvalid,
  output logic         rlc_rready,
  input  logic [63:0]  rlc_rdata,
  input  logic         pdcp_rvalid,
  output logic         pdcp_rready,
  input  logic [63:0]  pdcp_rdata,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [13:0]  blk_mac_count,
  input  logic [13:0]  blk_rlc_count,
  input  logic [13:0]  blk_pdcp_count,
  input  logic [RINGS-1:1][31:0] ring_base,
  input  logic [RINGS-1:1][3:0]  ring_size_log2,
  input  logic [RINGS-1:1][15:0] ring_read_index,
  output logic         rw_valid,
  input  logic         rw_ready,
  output logic [31:0]  rw_addr,
  output logic [127:0] rw_data,
  output logic [15:0]  rw_strb,
  input  logic         pay_blk_acked,
  input  logic         rec_acked,
  output logic         pub_valid,
  output logic [RINGS-1:0][15:0] pub_write_index,
  output logic         ev_ring_full,
  output logic         ev_ring_overflow
);

  localparam int LISTS = 1 + 2 * BEARERS;

  typedef enum logic [2:0] {
    IDLE,
    ALLOC,
    RECORD,
    LINK,
    PUBLISH
  } state_t;

  logic rst_q;
  logic gclk;
  logic gate_enable;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  state_t state;

  logic [RINGS-1:1][15:0] alloc;
  logic [RINGS-1:1][15:0] published;
  logic [15:0] sequence_number;
  logic [RINGS-1:1][13:0] popped;
  logic [LISTS-1:0]       prev_valid;
  logic [LISTS-1:0][11:0] prev_slot;
  logic [1:0]  ring_turn;
  logic [1:0]  cur_ring;
  logic [4:0]  cur_list;
  logic [63:0] cur_desc;
  logic [11:0] cur_slot;
  logic [31:4] cur_addr;
  logic        link_needed;
  logic        full_wait;
  logic        rw_valid_q;
  logic [31:4] rw_addr_q;
  logic [7:0]  rec_outstanding;
  logic [8:0]  pay_pending;
  logic        pub_valid_q;
  logic        full_pulse;
  logic        overflow_pulse;

  // fifo selection, index 1 mac, 2 rlc, 3 pdcp
  logic [RINGS-1:1]       fifo_valid;
  logic [RINGS-1:1][63:0] fifo_data;
  logic [RINGS-1:1][13:0] blk_count;
  logic [RINGS-1:1]       eligible;
  logic [RINGS-1:1]       drained;
  logic [RINGS-1:1]       pop;
  logic        rw_fire;
  logic        can_pop;
  logic        pick_valid;
  logic [1:0]  pick_ring;
  logic [2:0]  candidate;
  logic        block_end;
  logic        publish;

  // Reads by a ring number or a list number go through these copies, which
  // have an entry for every value of the index (0 for ring 0 and for lists
  // past the last), so that no read passes the end of an array.
  logic [3:0]        eligible_all;
  logic [3:0][63:0]  fifo_data_all;
  logic [3:0][31:0]  ring_base_all;
  logic [3:0][3:0]   ring_size_log2_all;
  logic [3:0][15:0]  ring_read_index_all;
  logic [3:0][15:0]  alloc_all;
  logic [3:0][15:0]  published_all;
  logic [31:0]       prev_valid_all;
  logic [31:0][11:0] prev_slot_all;

  assign eligible_all = {eligible, 1'b0};
  assign fifo_data_all = {fifo_data, 64'h0};
  assign ring_base_all = {ring_base, 32'h0};
  assign ring_size_log2_all = {ring_size_log2, 4'h0};
  assign ring_read_index_all = {ring_read_index, 16'h0};
  assign alloc_all = {alloc, 16'h0};
  assign published_all = {published, 16'h0};
  assign prev_valid_all = 32'(prev_valid);
  assign prev_slot_all = (32 * 12)'(prev_slot);

  assign fifo_valid = {pdcp_rvalid, rlc_rvalid, mac_rvalid};
  assign fifo_data = {pdcp_rdata, rlc_rdata, mac_rdata};
  assign blk_count = {blk_pdcp_count, blk_rlc_count, blk_mac_count};

  // descriptors of the next block only appear once blk_valid is up, so until then every entry belongs to this block
  always_comb begin
    for (int ring = 1; ring < RINGS; ring++) begin
      drained[ring] = popped[ring] >= blk_count[ring];
      eligible[ring] = fifo_valid[ring] & ~(blk_valid & drained[ring]);
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_ring = 2'd1;
    for (int step = 0; step < 3; step++) begin
      candidate = {1'b0, ring_turn} + 3'(step);
      if (candidate > 3'd3) begin
        candidate = candidate - 3'd3;
      end
      if (!pick_valid && eligible_all[candidate[1:0]]) begin
        pick_valid = 1'b1;
        pick_ring = candidate[1:0];
      end
    end
  end

  assign rw_fire = rw_valid & rw_ready;
  assign can_pop = (state == IDLE) | (rw_fire & (state == LINK | (state == RECORD & ~link_needed)));

  always_comb begin
    for (int ring = 1; ring < RINGS; ring++) begin
      pop[ring] = can_pop & pick_valid & (pick_ring == 2'(ring)) & ~rst_q;
    end
  end

  assign mac_rready = pop[RING_MAC];
  assign rlc_rready = pop[RING_RLC];
  assign pdcp_rready = pop[RING_PDCP];
  assign block_end = (state == IDLE) & blk_valid & (&drained) & ~rst_q;
  assign blk_ready = block_end;
  assign publish = (state == PUBLISH) & (rec_outstanding == 8'd0) & (pay_pending != 9'd0);

  // ring arithmetic for the current record
  logic [31:0] base;
  logic [3:0]  size;
  logic [16:0] capacity;
  logic [11:0] slot_mask;
  logic [15:0] used;
  logic [15:0] unpublished;
  logic        ring_full;
  logic        overflow;
  logic [11:0] slot;
  logic [11:0] address_slot;
  logic [31:4] slot_addr;

  assign base = ring_base_all[cur_ring];
  assign size = (ring_size_log2_all[cur_ring] > 4'd12) ? 4'd12 : ring_size_log2_all[cur_ring];
  assign capacity = 17'd1 << size;
  assign slot_mask = 12'(capacity - 17'd1);
  assign used = alloc_all[cur_ring] - ring_read_index_all[cur_ring];
  assign unpublished = alloc_all[cur_ring] - published_all[cur_ring];
  assign ring_full = {1'b0, used} >= capacity;
  assign overflow = {1'b0, unpublished} >= capacity;
  assign slot = alloc_all[cur_ring][11:0] & slot_mask;
  assign address_slot = (state == ALLOC) ? slot : prev_slot_all[cur_list];
  assign slot_addr = base[31:4] + {16'b0, address_slot};

  // record sequencing
  always_ff @(posedge gclk) begin
    if (rst_q) begin
      state <= IDLE;
      ring_turn <= 2'd1;
      alloc <= '0;
      published <= '0;
      sequence_number <= '0;
      popped <= '0;
      prev_valid <= '0;
      full_wait <= 1'b0;
      rw_valid_q <= 1'b0;
      full_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      pub_valid_q <= 1'b0;
      rec_outstanding <= '0;
      pay_pending <= '0;
    end else begin
      full_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      pub_valid_q <= publish;
      rec_outstanding <= rec_outstanding + 8'(rw_fire) - 8'(rec_acked);
      pay_pending <= pay_pending + 9'(pay_blk_acked) - 9'(publish);

      if (|pop) begin
        ring_turn <= (pick_ring == 2'd3) ? 2'd1 : pick_ring + 2'd1;
      end

      // each ring counts its own pops, which keeps the ring pick out of the adders
      for (int ring = 1; ring < RINGS; ring++) begin
        if (pop[ring]) begin
          popped[ring] <= popped[ring] + 14'd1;
        end
      end

      case (state)
        IDLE: begin
          if (|pop) begin
            state <= ALLOC;
          end else if (block_end) begin
            state <= PUBLISH;
            popped <= '0;
            prev_valid <= '0;
          end
        end
        ALLOC: begin
          if (!ring_full) begin
            alloc[cur_ring] <= alloc_all[cur_ring] + 16'd1;
            full_wait <= 1'b0;
            rw_valid_q <= 1'b1;
            state <= RECORD;
          end else if (overflow) begin
            full_wait <= 1'b0;
            overflow_pulse <= 1'b1;
            state <= IDLE;
          end else begin
            full_wait <= 1'b1;
            full_pulse <= ~full_wait;
          end
        end
        RECORD: begin
          if (rw_fire) begin
            prev_valid[cur_list] <= 1'b1;
            if (link_needed) begin
              state <= LINK;
            end else begin
              rw_valid_q <= 1'b0;
              state <= (|pop) ? ALLOC : IDLE;
            end
          end
        end
        LINK: begin
          if (rw_fire) begin
            rw_valid_q <= 1'b0;
            state <= (|pop) ? ALLOC : IDLE;
          end
        end
        PUBLISH: begin
          if (publish) begin
            published <= alloc;
            sequence_number <= sequence_number + 16'd1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // record contents and addresses
  always_ff @(posedge gclk) begin
    if (|pop) begin
      cur_ring <= pick_ring;
      cur_desc <= fifo_data_all[pick_ring];
      if (pick_ring == 2'(RING_RLC)) begin
        cur_list <= 5'd1 + {2'b0, fifo_data_all[pick_ring][28:26]};
      end else if (pick_ring == 2'(RING_PDCP)) begin
        cur_list <= 5'd1 + 5'(BEARERS) + {2'b0, fifo_data_all[pick_ring][28:26]};
      end else begin
        cur_list <= 5'd0;
      end
    end
    if (state == ALLOC && !ring_full) begin
      cur_slot <= slot;
      cur_addr <= slot_addr;
      rw_addr_q <= slot_addr;
      link_needed <= prev_valid_all[cur_list];
    end
    if (state == RECORD && rw_fire) begin
      prev_slot[cur_list] <= cur_slot;
      rw_addr_q <= slot_addr;
    end
    if (publish) begin
      pub_write_index <= {alloc, sequence_number + 16'd1};
    end
  end

  logic [7:0] kind;

  always_comb begin
    case (cur_ring)
      2'(RING_RLC): kind = KIND_RLC;
      2'(RING_PDCP): kind = KIND_PDCP;
      default: kind = KIND_MAC;
    endcase
  end

  assign rw_valid = rw_valid_q & ~rst_q;
  assign rw_addr = {rw_addr_q, 4'b0};
  assign rw_data = {8'h00, kind, sequence_number, (state == LINK) ? {cur_addr, 4'b0} : 32'h0, cur_desc};
  assign rw_strb = (state == LINK) ? 16'h0F00 : 16'hFFFF;

  assign pub_valid = pub_valid_q & ~rst_q;
  assign ev_ring_full = full_pulse & ~rst_q;
  assign ev_ring_overflow = overflow_pulse & ~rst_q;

  // keep the clock running while a pulse is high, or the pulse would never clear
  assign gate_enable = (state != IDLE) | rw_valid_q | pub_valid_q | full_pulse | overflow_pulse
                     | mac_rvalid | rlc_rvalid | pdcp_rvalid | blk_valid | pay_blk_acked | rec_acked | rst_q;

endmodule
