module egress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         eb_valid,
  output logic         eb_ready,
  input  logic [127:0] eb_data,
  input  logic [15:0]  eb_keep,
  input  logic         eb_last,
  input  logic         rw_valid,
  output logic         rw_ready,
  input  logic [31:0]  rw_addr,
  input  logic [127:0] rw_data,
  input  logic [15:0]  rw_strb,
  input  logic [31:0]  pay_base,
  input  logic [3:0]   pay_size_log2,
  input  logic [15:0]  pay_read_index,
  output logic         pay_blk_acked,
  output logic         rec_acked,
  output logic         ev_axi_error,
  output logic         ev_ring_full,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  localparam int STAGE_DEPTH = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_OUTSTANDING = 8;
  localparam int W_CAPACITY = 3;

  localparam logic [1:0] ACK_BURST = 2'd0;
  localparam logic [1:0] ACK_BLOCK = 2'd1;
  localparam logic [1:0] ACK_RECORD = 2'd2;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // payload slot allocation
  logic        slot_open;
  logic        slot_wait;
  logic        full_pulse;
  logic [15:0] pay_alloc;
  logic [31:12] slot_base;
  logic [8:0]  beat_index;
  logic [3:0]  pay_size;
  logic [15:0] pay_used;
  logic        pay_full;
  logic [7:0]  slot_mask;
  logic [7:0]  slot;
  logic        alloc_now;

  assign pay_size = (pay_size_log2 > 4'd8) ? 4'd8 : pay_size_log2;
  assign pay_used = pay_alloc - pay_read_index;
  assign pay_full = {1'b0, pay_used} >= (17'd1 << pay_size);
  assign slot_mask = 8'((9'd1 << pay_size) - 9'd1);
  assign slot = pay_alloc[7:0] & slot_mask;
  assign alloc_now = eb_valid & ~slot_open & ~pay_full & ~rst_q;

  // staging fifo and burst queue state
  logic [6:0]  stage_count;
  logic [5:0]  stage_wptr;
  logic [5:0]  stage_rptr;
  logic        stage_write;
  logic        stage_read;
  logic [63:0] stage_low_rdata;
  logic [63:0] stage_high_rdata;

  logic [QUEUE_DEPTH-1:0][31:8] queue_addr;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_len;
  logic [QUEUE_DEPTH-1:0]       queue_end;
  logic [QUEUE_DEPTH-1:0][15:0] queue_keep;
  logic [1:0]  queue_wptr;
  logic [1:0]  queue_rptr;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [31:8] head_addr;
  logic [3:0]  head_len;
  logic        head_end;
  logic [15:0] head_keep;

  assign eb_ready = slot_open & (stage_count != 7'(STAGE_DEPTH)) & (queue_count != 3'(QUEUE_DEPTH)) & ~rst_q;
  assign stage_write = eb_valid & eb_ready;
  assign queue_push = stage_write & (eb_last | (beat_index[3:0] == 4'hF));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_open <= 1'b0;
      slot_wait <= 1'b0;
      full_pulse <= 1'b0;
      pay_alloc <= '0;
      beat_index <= '0;
    end else begin
      full_pulse <= eb_valid & ~slot_open & pay_full & ~slot_wait;
      if (alloc_now) begin
        slot_open <= 1'b1;
        slot_wait <= 1'b0;
        pay_alloc <= pay_alloc + 16'd1;
        beat_index <= '0;
      end else if (eb_valid & ~slot_open) begin
        slot_wait <= 1'b1;
      end
      if (stage_write) begin
        beat_index <= beat_index + 9'd1;
        if (eb_last) begin
          slot_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_now) begin
      slot_base <= pay_base[31:12] + {11'b0, slot, 1'b0};
    end
  end

  assign ev_ring_full = full_pulse & ~rst_q;

  // staging fifo
  sram_2p_64x64 u_stage_low (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (stage_write),
    .waddr   (stage_wptr),
    .wdata   (eb_data[63:0]),
    .ren     (stage_read),
    .raddr   (stage_rptr),
    .rdata   (stage_low_rdata)
  );

  sram_2p_64x64 u_stage_high (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (stage_write),
    .waddr   (stage_wptr),
    .wdata   (eb_data[127:64]),
    .ren     (stage_read),
    .raddr   (stage_rptr),
    .rdata   (stage_high_rdata)
  );

  // a slot is counted free only from the cycle after its read, so the write side never hits the address being read
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_wptr <= '0;
      stage_rptr <= '0;
      stage_count <= '0;
    end else begin
      if (stage_write) begin
        stage_wptr <= stage_wptr + 6'd1;
      end
      if (stage_read) begin
        stage_rptr <= stage_rptr + 6'd1;
      end
      stage_count <= stage_count + 7'(stage_write) - 7'(stage_read);
    end
  end

  // burst queue
  assign head_addr = queue_addr[queue_rptr];
  assign head_len = queue_len[queue_rptr];
  assign head_end = queue_end[queue_rptr];
  assign head_keep = queue_keep[queue_rptr];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_wptr <= queue_wptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rptr <= queue_rptr + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr[queue_wptr] <= {slot_base + {19'b0, beat_index[8]}, beat_index[7:4]};
      queue_len[queue_wptr] <= beat_index[3:0];
      queue_end[queue_wptr] <= eb_last;
      queue_keep[queue_wptr] <= eb_keep;
    end
  end

  // request scheduling
  logic        burst_active;
  logic [3:0]  burst_left;
  logic        burst_end;
  logic [15:0] burst_keep;
  logic        prefer_record;
  logic        w_room;
  logic        aw_room;
  logic        start_ok;
  logic        record_can;
  logic        payload_can;
  logic        pick_record;
  logic        pick_payload;
  logic        pick;
  logic        burst_step;
  logic [1:0]  w_pending;
  logic [3:0]  ack_count;

  logic        s1_valid;
  logic        s1_record;
  logic        s1_last;
  logic [15:0] s1_strb;

  logic        aw_valid_q;
  logic        aw_skid_valid;

  assign w_room = ({1'b0, w_pending} + 3'(s1_valid)) < 3'(W_CAPACITY);
  assign aw_room = ~(aw_valid_q & aw_skid_valid);
  assign start_ok = ~burst_active & w_room & aw_room & (ack_count != 4'(MAX_OUTSTANDING)) & ~rst_q;

  // a record is handshaken one cycle after it is picked, so it is not picked twice
  assign record_can = rw_valid & ~(s1_valid & s1_record);
  assign payload_can = queue_count != 3'd0;
  assign pick_record = start_ok & record_can & (~payload_can | prefer_record);
  assign pick_payload = start_ok & payload_can & (~record_can | ~prefer_record);
  assign pick = pick_record | pick_payload;
  assign burst_step = burst_active & w_room & ~rst_q;
  assign queue_pop = pick_payload;
  assign stage_read = pick_payload | burst_step;
  assign rw_ready = s1_valid & s1_record & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      burst_active <= 1'b0;
      burst_left <= '0;
      prefer_record <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= stage_read | pick_record;
      if (pick_payload) begin
        burst_active <= head_len != 4'd0;
        burst_left <= head_len;
        prefer_record <= 1'b1;
      end else if (burst_step) begin
        burst_active <= burst_left != 4'd1;
        burst_left <= burst_left - 4'd1;
      end
      if (pick_record) begin
        prefer_record <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_payload) begin
      burst_end <= head_end;
      burst_keep <= head_keep;
    end
    s1_record <= pick_record;
    if (pick_record) begin
      s1_last <= 1'b1;
      s1_strb <= 16'hFFFF;
    end else if (pick_payload) begin
      s1_last <= head_len == 4'd0;
      s1_strb <= (head_len == 4'd0 && head_end) ? head_keep : 16'hFFFF;
    end else begin
      s1_last <= burst_left == 4'd1;
      s1_strb <= (burst_left == 4'd1 && burst_end) ? burst_keep : 16'hFFFF;
    end
  end

  // write address channel
  logic [31:4] aw_addr_q;
  logic [3:0]  aw_len_q;
  logic [31:4] aw_skid_addr;
  logic [3:0]  aw_skid_len;
  logic [31:4] pick_addr;
  logic [3:0]  pick_len;
  logic        aw_take;

  assign pick_addr = pick_record ? rw_addr[31:4] : {head_addr, 4'b0};
  assign pick_len = pick_record ? 4'd0 : head_len;
  assign aw_take = ~aw_valid_q | m_axi_awready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      aw_valid_q <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_take) begin
      aw_valid_q <= aw_skid_valid | pick;
      aw_skid_valid <= aw_skid_valid & pick;
    end else if (pick) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      if (aw_skid_valid) begin
        aw_addr_q <= aw_skid_addr;
        aw_len_q <= aw_skid_len;
      end else begin
        aw_addr_q <= pick_addr;
        aw_len_q <= pick_len;
      end
    end
    if (pick & (aw_skid_valid | ~aw_take)) begin
      aw_skid_addr <= pick_addr;
      aw_skid_len <= pick_len;
    end
  end

  assign m_axi_awaddr = {aw_addr_q, 4'b0};
  assign m_axi_awlen = {4'b0, aw_len_q};
  assign m_axi_awvalid = aw_valid_q & ~rst_q & rst_n;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // write data channel
  logic         w_valid_q;
  logic [1:0]   skid_count;
  logic [1:0][127:0] skid_data;
  logic [1:0][15:0]  skid_strb;
  logic [1:0]   skid_last;
  logic [127:0] in_data;
  logic [15:0]  in_strb;
  logic         w_take;
  logic         skid_shift;
  logic         skid_push;
  logic         skid_slot;

  assign in_data = s1_record ? rw_data : {stage_high_rdata, stage_low_rdata};
  assign in_strb = s1_record ? rw_strb : s1_strb;
  assign w_take = ~w_valid_q | m_axi_wready;
  assign skid_shift = w_take & (skid_count != 2'd0);
  assign skid_push = s1_valid & ~(w_take & (skid_count == 2'd0));
  assign skid_slot = skid_count[1] | (skid_count[0] & ~skid_shift);
  assign w_pending = 2'(w_valid_q) + skid_count;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      w_valid_q <= 1'b0;
      skid_count <= '0;
    end else begin
      if (w_take) begin
        w_valid_q <= (skid_count != 2'd0) | s1_valid;
      end
      skid_count <= skid_count - 2'(skid_shift) + 2'(skid_push);
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      if (skid_count != 2'd0) begin
        m_axi_wdata <= skid_data[0];
        m_axi_wstrb <= skid_strb[0];
        m_axi_wlast <= skid_last[0];
      end else begin
        m_axi_wdata <= in_data;
        m_axi_wstrb <= in_strb;
        m_axi_wlast <= s1_last;
      end
    end
    if (skid_push & ~skid_slot) begin
      skid_data[0] <= in_data;
      skid_strb[0] <= in_strb;
      skid_last[0] <= s1_last;
    end else if (skid_shift) begin
      skid_data[0] <= skid_data[1];
      skid_strb[0] <= skid_strb[1];
      skid_last[0] <= skid_last[1];
    end
    if (skid_push & skid_slot) begin
      skid_data[1] <= in_data;
      skid_strb[1] <= in_strb;
      skid_last[1] <= s1_last;
    end
  end

  assign m_axi_wvalid = w_valid_q & ~rst_q & rst_n;

  // write responses
  logic [MAX_OUTSTANDING-1:0][1:0] ack_kind;
  logic [2:0] ack_wptr;
  logic [2:0] ack_rptr;
  logic       b_seen;
  logic       b_error;
  logic [1:0] pick_kind;

  assign m_axi_bready = ~rst_q & rst_n;
  assign pick_kind = pick_record ? ACK_RECORD : (head_end ? ACK_BLOCK : ACK_BURST);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ack_wptr <= '0;
      ack_rptr <= '0;
      ack_count <= '0;
      b_seen <= 1'b0;
    end else begin
      b_seen <= m_axi_bvalid & m_axi_bready & (ack_count != 4'd0);
      if (pick) begin
        ack_wptr <= ack_wptr + 3'd1;
      end
      if (b_seen) begin
        ack_rptr <= ack_rptr + 3'd1;
      end
      ack_count <= ack_count + 4'(pick) - 4'(b_seen);
    end
  end

  always_ff @(posedge clk) begin
    b_error <= m_axi_bresp[1];
    if (pick) begin
      ack_kind[ack_wptr] <= pick_kind;
    end
  end

  assign pay_blk_acked = b_seen & (ack_kind[ack_rptr] == ACK_BLOCK) & ~rst_q;
  assign rec_acked = b_seen & (ack_kind[ack_rptr] == ACK_RECORD) & ~rst_q;
  assign ev_axi_error = b_seen & b_error & ~rst_q;

endmodule
