module hdr_walker
  import l2dl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  bearer_ctx_t [BEARERS-1:0] ctx,
  input  logic [1:0]   key_bank,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic [8:0]   rd_index,
  input  logic         rd_last,
  input  logic [13:0]  rd_length,
  output logic         pb_valid,
  input  logic         pb_ready,
  output logic [127:0] pb_data,
  output logic [15:0]  pb_keep,
  output logic         pb_last,
  output logic         rng_valid,
  input  logic         rng_ready,
  output logic [12:0]  rng_start,
  output logic [13:0]  rng_length,
  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_alg,
  output logic [1:0]   job_key,
  output logic [31:0]  job_count,
  output logic [4:0]   job_bearer_id,
  output logic         job_direction,
  output logic [13:0]  job_length,
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [63:0]  mac_data,
  output logic         rlc_valid,
  input  logic         rlc_ready,
  output logic [63:0]  rlc_data,
  output logic         pdcp_valid,
  input  logic         pdcp_ready,
  output logic [63:0]  pdcp_data,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [13:0]  blk_mac_count,
  output logic [13:0]  blk_rlc_count,
  output logic [13:0]  blk_pdcp_count,
  output logic         ev_hdr_error,
  output logic [3:0]   key_busy
);

  localparam int BEAT_SLOTS = 6;
  localparam int ENTRY_SLOTS = 6;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // three-beat window, slot 0 oldest
  logic         slot_valid [3];
  logic [127:0] slot_data [3];
  logic [8:0]   slot_index [3];
  logic         slot_last [3];
  logic [13:0]  slot_length [3];
  logic         kept_valid [3];
  logic         rd_load [3];
  logic         leave;
  logic         rd_fire;

  // subheader loop
  logic [13:0] offset;
  logic        stopped;
  logic [2:0]  walk_sequence;
  logic        walk_open;
  logic        here_first;
  logic        here_second;
  logic        step;
  logic        issue;
  logic [4:0]  position;
  logic [$clog2(ENTRY_SLOTS):0] credits;
  logic        entry_pop;

  // beat queue fill
  logic [$clog2(BEAT_SLOTS):0] beat_count;

  assign rd_fire = rd_valid && rd_ready;
  assign rd_ready = (!slot_valid[2] || leave) && !rst_q;

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic         above_valid;
    logic         below_valid;
    logic [127:0] above_data;
    logic [8:0]   above_index;
    logic         above_last;
    logic [13:0]  above_length;

    if (i < 2) begin : g_shift
      assign above_valid = slot_valid[i + 1];
      assign above_data = slot_data[i + 1];
      assign above_index = slot_index[i + 1];
      assign above_last = slot_last[i + 1];
      assign above_length = slot_length[i + 1];
    end else begin : g_top
      assign above_valid = 1'b0;
      assign above_data = rd_data;
      assign above_index = rd_index;
      assign above_last = rd_last;
      assign above_length = rd_length;
    end

    if (i > 0) begin : g_above
      assign below_valid = kept_valid[i - 1];
    end else begin : g_bottom
      assign below_valid = 1'b1;
    end

    assign kept_valid[i] = leave ? above_valid : slot_valid[i];
    assign rd_load[i] = rd_fire && below_valid && !kept_valid[i];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        slot_valid[i] <= 1'b0;
      end else begin
        slot_valid[i] <= kept_valid[i] || rd_load[i];
      end
    end

    always_ff @(posedge clk) begin
      if (rd_load[i]) begin
        slot_data[i] <= rd_data;
        slot_index[i] <= rd_index;
        slot_last[i] <= rd_last;
        slot_length[i] <= rd_length;
      end else if (leave) begin
        slot_data[i] <= above_data;
        slot_index[i] <= above_index;
        slot_last[i] <= above_last;
        slot_length[i] <= above_length;
      end
    end
  end

  // one subheader per cycle, in the oldest or the middle beat
  logic [39:0][7:0] window;
  logic [5:0]       step_lcid;
  logic             step_f;
  logic [1:0]       step_header_length;
  logic [15:0]      step_length_field;
  logic             step_fixed;
  logic [2:0]       step_fixed_size;
  logic             step_padding;
  logic             step_reserved;
  logic [13:0]      next_offset;

  assign window = {slot_data[2][63:0], slot_data[1], slot_data[0]};
  assign position = {offset[4] ^ slot_index[0][0], offset[3:0]};

  mac_step u_mac_step (
    .window        (window[33:0]),
    .position      (position),
    .offset        (offset[12:0]),
    .lcid          (step_lcid),
    .f             (step_f),
    .header_length (step_header_length),
    .length_field  (step_length_field),
    .fixed         (step_fixed),
    .fixed_size    (step_fixed_size),
    .padding       (step_padding),
    .reserved      (step_reserved),
    .next_offset   (next_offset)
  );

  assign walk_open = slot_valid[0] && !stopped && (offset < slot_length[0]);
  assign here_first = offset[13:4] == {1'b0, slot_index[0]};
  assign here_second = (offset[13:4] == {1'b0, slot_index[1]}) && slot_valid[1] && !slot_last[0];
  assign step = walk_open
             && ((here_first && (slot_valid[1] || slot_last[0])) || (here_second && (slot_valid[2] || slot_last[1])))
             && (credits != '0);
  assign issue = step && !step_padding && !step_reserved;
  assign leave = slot_valid[0] && !(walk_open && here_first) && (beat_count != ($clog2(BEAT_SLOTS) + 1)'(BEAT_SLOTS));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      offset <= 14'd0;
      stopped <= 1'b0;
      walk_sequence <= 3'd0;
    end else if (leave && slot_last[0]) begin
      offset <= 14'd0;
      stopped <= 1'b0;
      walk_sequence <= walk_sequence + 3'd1;
    end else if (step) begin
      offset <= next_offset;
      stopped <= step_padding || step_reserved;
    end
  end

  // every step takes a credit, and a step that ends the walk without a record
  // gives it back a cycle later to keep the lcid decode off the counter
  logic refund;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credits <= ($clog2(ENTRY_SLOTS) + 1)'(ENTRY_SLOTS);
      refund <= 1'b0;
    end else begin
      credits <= credits - {{$clog2(ENTRY_SLOTS){1'b0}}, step} + {{$clog2(ENTRY_SLOTS){1'b0}}, entry_pop} + {{$clog2(ENTRY_SLOTS){1'b0}}, refund};
      refund <= step && (step_padding || step_reserved);
    end
  end

  // rlc and pdcp decode
  logic        decode_valid;
  logic [2:0]  decode_sequence;
  logic [63:0] decode_mac;
  logic        decode_rlc_valid;
  logic [63:0] decode_rlc;
  logic        decode_pdcp_valid;
  logic [63:0] decode_pdcp;
  logic        decode_range_valid;
  logic [12:0] decode_range_start;
  logic [13:0] decode_range_length;
  logic [1:0]  decode_alg;
  logic [1:0]  decode_key;
  logic [3:0]  decode_key_busy;
  logic [4:0]  decode_bearer_id;
  logic        decode_direction;
  logic        decode_error;

  sdu_decode u_sdu_decode (
    .clk              (clk),
    .rst_q            (rst_q),
    .ctx              (ctx),
    .key_bank         (key_bank),
    .in_valid         (issue),
    .in_sequence      (walk_sequence),
    .in_offset        (offset[12:0]),
    .in_position      ({position[4] && !leave, position[3:0]}),
    .in_header_length (step_header_length),
    .in_length_field  (step_length_field),
    .in_fixed         (step_fixed),
    .in_fixed_size    (step_fixed_size),
    .in_lcid          (step_lcid),
    .in_f             (step_f),
    .in_window        (window[39:2]),
    .in_block_length  (slot_length[0]),
    .out_valid        (decode_valid),
    .out_sequence     (decode_sequence),
    .out_mac          (decode_mac),
    .out_rlc_valid    (decode_rlc_valid),
    .out_rlc          (decode_rlc),
    .out_pdcp_valid   (decode_pdcp_valid),
    .out_pdcp         (decode_pdcp),
    .out_range_valid  (decode_range_valid),
    .out_range_start  (decode_range_start),
    .out_range_length (decode_range_length),
    .out_alg          (decode_alg),
    .out_key          (decode_key),
    .out_bearer_id    (decode_bearer_id),
    .out_direction    (decode_direction),
    .out_error        (decode_error),
    .out_key_busy     (decode_key_busy)
  );

  // two walks can end with an error in the same cycle, so one pulse may wait
  logic [1:0] error_backlog;
  logic       error_pulse;

  assign error_pulse = error_backlog != 2'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      error_backlog <= 2'd0;
    end else begin
      error_backlog <= error_backlog + {1'b0, step && step_reserved} + {1'b0, decode_error} - {1'b0, error_pulse};
    end
  end

  assign ev_hdr_error = error_pulse && !rst_q;

  // entry queue, sized by the credits of the loop
  typedef struct packed {
    logic [2:0]  sequence_number;
    logic [63:0] mac;
    logic        rlc_valid;
    logic [63:0] rlc;
    logic        pdcp_valid;
    logic [63:0] pdcp;
    logic        range_valid;
    logic [12:0] range_start;
    logic [13:0] range_length;
    logic [1:0]  alg;
    logic [1:0]  key;
    logic [4:0]  bearer_id;
    logic        direction;
  } entry_t;

  entry_t                       entry [ENTRY_SLOTS];
  entry_t                       decoded;
  entry_t                       head;
  logic [ENTRY_SLOTS-1:0]       entry_write;
  logic [ENTRY_SLOTS-1:0]       entry_read;
  logic [$clog2(ENTRY_SLOTS):0] entry_count;

  always_comb begin
    decoded.sequence_number = decode_sequence;
    decoded.mac = decode_mac;
    decoded.rlc_valid = decode_rlc_valid;
    decoded.rlc = decode_rlc;
    decoded.pdcp_valid = decode_pdcp_valid;
    decoded.pdcp = decode_pdcp;
    decoded.range_valid = decode_range_valid;
    decoded.range_start = decode_range_start;
    decoded.range_length = decode_range_length;
    decoded.alg = decode_alg;
    decoded.key = decode_key;
    decoded.bearer_id = decode_bearer_id;
    decoded.direction = decode_direction;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRY_SLOTS; i++) begin
      if (decode_valid && entry_write[i]) begin
        entry[i] <= decoded;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRY_SLOTS; i++) begin
      head = head | (entry_read[i] ? entry[i] : '0);
    end
  end

  // record pushes from the queue head
  logic [2:0] output_sequence;
  logic head_valid;
  logic mac_done;
  logic rlc_done;
  logic pdcp_done;
  logic range_done;
  logic range_pending;
  logic mac_fire;
  logic rlc_fire;
  logic pdcp_fire;
  logic range_fire;

  // records of a later block wait for the last beat of the current one, so no
  // range reaches the xor stage ahead of the beats of an earlier block
  assign head_valid = (entry_count != '0) && (head.sequence_number == output_sequence) && !rst_q;

  assign mac_valid = head_valid && !mac_done;
  assign rlc_valid = head_valid && head.rlc_valid && !rlc_done;
  assign pdcp_valid = head_valid && head.pdcp_valid && !pdcp_done;
  assign range_pending = head_valid && head.range_valid && !range_done;

  // job and range leave together
  assign job_valid = range_pending && rng_ready;
  assign rng_valid = range_pending && job_ready;

  assign mac_fire = mac_valid && mac_ready;
  assign rlc_fire = rlc_valid && rlc_ready;
  assign pdcp_fire = pdcp_valid && pdcp_ready;
  assign range_fire = range_pending && rng_ready && job_ready;

  assign entry_pop = head_valid
                  && (mac_done || mac_ready)
                  && (!head.rlc_valid || rlc_done || rlc_ready)
                  && (!head.pdcp_valid || pdcp_done || pdcp_ready)
                  && (!head.range_valid || range_done || (rng_ready && job_ready));

  assign mac_data = head.mac;
  assign rlc_data = head.rlc;
  assign pdcp_data = head.pdcp;
  assign rng_start = head.range_start;
  assign rng_length = head.range_length;
  assign job_alg = head.alg;
  assign job_key = head.key;
  assign job_count = head.pdcp[63:32];
  assign job_bearer_id = head.bearer_id;
  assign job_direction = head.direction;
  assign job_length = head.range_length;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      entry_write <= ENTRY_SLOTS'(1);
      entry_read <= ENTRY_SLOTS'(1);
      entry_count <= '0;
      mac_done <= 1'b0;
      rlc_done <= 1'b0;
      pdcp_done <= 1'b0;
      range_done <= 1'b0;
    end else begin
      if (decode_valid) begin
        entry_write <= {entry_write[ENTRY_SLOTS-2:0], entry_write[ENTRY_SLOTS-1]};
      end
      if (entry_pop) begin
        entry_read <= {entry_read[ENTRY_SLOTS-2:0], entry_read[ENTRY_SLOTS-1]};
      end
      entry_count <= entry_count + {{$clog2(ENTRY_SLOTS){1'b0}}, decode_valid} - {{$clog2(ENTRY_SLOTS){1'b0}}, entry_pop};
      if (entry_pop) begin
        mac_done <= 1'b0;
        rlc_done <= 1'b0;
        pdcp_done <= 1'b0;
        range_done <= 1'b0;
      end else begin
        mac_done <= mac_done || mac_fire;
        rlc_done <= rlc_done || rlc_fire;
        pdcp_done <= pdcp_done || pdcp_fire;
        range_done <= range_done || range_fire;
      end
    end
  end

  // keys taken by queued entries whose job has not left
  logic [ENTRY_SLOTS-1:0] entry_held;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      entry_held <= '0;
    end else begin
      for (int i = 0; i < ENTRY_SLOTS; i++) begin
        if (decode_valid && entry_write[i]) begin
          entry_held[i] <= 1'b1;
        end else if (entry_pop && entry_read[i]) begin
          entry_held[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    key_busy = decode_key_busy;
    for (int i = 0; i < ENTRY_SLOTS; i++) begin
      if (entry_held[i] && entry[i].range_valid && !(entry_read[i] && range_done)) begin
        key_busy[entry[i].key] = 1'b1;
      end
    end
  end

  // subheaders issued and retired, for beat release
  logic [8:0] issued;
  logic [8:0] retired;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      issued <= 9'd0;
      retired <= 9'd0;
    end else begin
      if (issue) begin
        issued <= issued + 9'd1;
      end
      if (entry_pop) begin
        retired <= retired + 9'd1;
      end
    end
  end

  // beat queue, a beat waits for every subheader issued before it left the window
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [8:0]   tag;
  } beat_t;

  beat_t                  beat [BEAT_SLOTS];
  beat_t                  leaving;
  beat_t                  outgoing;
  logic [BEAT_SLOTS-1:0]  beat_write;
  logic [BEAT_SLOTS-1:0]  beat_read;
  logic [13:0]            beat_remaining;
  logic [15:0]            leave_keep;
  logic [8:0]             tag_distance;
  logic                   tag_reached;
  logic                   blk_pending;
  logic                   block_closing;
  logic                   pb_fire;

  // A beat that cannot leave for want of queue room keeps the count from when
  // the walk moved past it. Subheaders stepped in the next beat meanwhile must
  // not join its tag, or it would wait for ranges that need it to finish.
  logic       tag_held;
  logic [8:0] held_tag;

  always_ff @(posedge clk) begin
    if (rst_q || leave) begin
      tag_held <= 1'b0;
    end else if (slot_valid[0] && !(walk_open && here_first)) begin
      tag_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tag_held) begin
      held_tag <= issued;
    end
  end

  assign beat_remaining = slot_length[0] - {1'b0, slot_index[0], 4'd0};

  for (genvar i = 0; i < 16; i++) begin : g_keep
    assign leave_keep[i] = !slot_last[0] || (beat_remaining > 14'(i));
  end

  assign leaving.data = slot_data[0];
  assign leaving.keep = leave_keep;
  assign leaving.last = slot_last[0];
  assign leaving.tag = tag_held ? held_tag : issued;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BEAT_SLOTS; i++) begin
      if (leave && beat_write[i]) begin
        beat[i] <= leaving;
      end
    end
  end

  always_comb begin
    outgoing = '0;
    for (int i = 0; i < BEAT_SLOTS; i++) begin
      outgoing = outgoing | (beat_read[i] ? beat[i] : '0);
    end
  end

  assign tag_distance = retired - outgoing.tag;
  assign tag_reached = tag_distance < 9'd256;
  assign pb_valid = (beat_count != '0) && tag_reached && !(outgoing.last && (blk_pending || block_closing)) && !rst_q;
  assign pb_data = outgoing.data;
  assign pb_keep = outgoing.keep;
  assign pb_last = outgoing.last;
  assign pb_fire = pb_valid && pb_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_write <= BEAT_SLOTS'(1);
      beat_read <= BEAT_SLOTS'(1);
      beat_count <= '0;
    end else begin
      if (leave) begin
        beat_write <= {beat_write[BEAT_SLOTS-2:0], beat_write[BEAT_SLOTS-1]};
      end
      if (pb_fire) begin
        beat_read <= {beat_read[BEAT_SLOTS-2:0], beat_read[BEAT_SLOTS-1]};
      end
      beat_count <= beat_count + {{$clog2(BEAT_SLOTS){1'b0}}, leave} - {{$clog2(BEAT_SLOTS){1'b0}}, pb_fire};
    end
  end

  // block counts, closed a cycle after the last beat to keep the counters
  // off the push handshakes
  logic [13:0] mac_count;
  logic [13:0] rlc_count;
  logic [13:0] pdcp_count;
  logic        mac_pushed;
  logic        rlc_pushed;
  logic        pdcp_pushed;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      output_sequence <= 3'd0;
      mac_pushed <= 1'b0;
      rlc_pushed <= 1'b0;
      pdcp_pushed <= 1'b0;
      block_closing <= 1'b0;
      mac_count <= 14'd0;
      rlc_count <= 14'd0;
      pdcp_count <= 14'd0;
      blk_pending <= 1'b0;
    end else begin
      if (pb_fire && pb_last) begin
        output_sequence <= output_sequence + 3'd1;
      end
      mac_pushed <= mac_fire;
      rlc_pushed <= rlc_fire;
      pdcp_pushed <= pdcp_fire;
      block_closing <= pb_fire && pb_last;
      if (block_closing) begin
        mac_count <= 14'd0;
        rlc_count <= 14'd0;
        pdcp_count <= 14'd0;
      end else begin
        mac_count <= mac_count + {13'd0, mac_pushed};
        rlc_count <= rlc_count + {13'd0, rlc_pushed};
        pdcp_count <= pdcp_count + {13'd0, pdcp_pushed};
      end
      if (block_closing) begin
        blk_pending <= 1'b1;
      end else if (blk_ready) begin
        blk_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_closing) begin
      blk_mac_count <= mac_count;
      blk_rlc_count <= rlc_count;
      blk_pdcp_count <= pdcp_count;
    end
  end

  assign blk_valid = blk_pending && !rst_q;

endmodule
