module cipher_ctl #(
  parameter int AES_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0][127:0] keys,
  output logic [3:0]   key_busy,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_alg,
  input  logic [1:0]   job_key,
  input  logic [31:0]  job_count,
  input  logic [4:0]   job_bearer_id,
  input  logic         job_direction,
  input  logic [13:0]  job_length,
  output logic [AES_ENGINES-1:0] aes_in_valid,
  input  logic [AES_ENGINES-1:0] aes_in_ready,
  output logic [127:0] aes_in_key,
  output logic [AES_ENGINES-1:0][127:0] aes_in_block,
  input  logic [AES_ENGINES-1:0] aes_out_valid,
  output logic [AES_ENGINES-1:0] aes_out_ready,
  input  logic [AES_ENGINES-1:0][127:0] aes_out_block,
  output logic         snow_init_valid,
  input  logic         snow_init_ready,
  output logic [127:0] snow_key,
  output logic [127:0] snow_iv,
  output logic [11:0]  snow_words,
  input  logic         snow_ks_valid,
  output logic         snow_ks_ready,
  input  logic [31:0]  snow_ks_word,
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [127:0] ks_data
);

  import l2dl_pkg::*;

  localparam int JOB_DEPTH = 4;
  localparam int KS_DEPTH = 4;
  localparam int ENGINE_BITS = (AES_ENGINES > 1) ? $clog2(AES_ENGINES) : 1;
  localparam logic [ENGINE_BITS-1:0] LAST_ENGINE = ENGINE_BITS'(AES_ENGINES - 1);
  localparam int ENGINE_SLOTS = 1 << ENGINE_BITS;

  // engine ports widened to every value of an engine index; the slots past
  // the last engine read 0, so no read of an engine port passes its end
  logic [ENGINE_SLOTS-1:0]        engine_in_ready;
  logic [ENGINE_SLOTS-1:0]        engine_out_valid;
  logic [ENGINE_SLOTS-1:0][127:0] engine_out_block;

  assign engine_in_ready = ENGINE_SLOTS'(aes_in_ready);
  assign engine_out_valid = ENGINE_SLOTS'(aes_out_valid);
  assign engine_out_block = (ENGINE_SLOTS * 128)'(aes_out_block);

  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    for (int n = 0; n < 16; n++) begin
      reverse_bytes[8*n +: 8] = value[127-8*n -: 8];
    end
  endfunction

  logic rst_q;

  always_ff @(posedge clk) rst_q <= ~rst_n;

  // job queue, entries stay until their last keystream word is written
  logic [JOB_DEPTH-1:0][1:0]  queue_alg;
  logic [JOB_DEPTH-1:0][1:0]  queue_key;
  logic [JOB_DEPTH-1:0][31:0] queue_count;
  logic [JOB_DEPTH-1:0][4:0]  queue_bearer_id;
  logic [JOB_DEPTH-1:0]       queue_direction;
  logic [JOB_DEPTH-1:0][13:0] queue_length;
  logic [2:0]                 write_ptr;
  logic [2:0]                 issue_ptr;
  logic [2:0]                 out_ptr;
  logic                       job_push;

  assign job_ready = ~((write_ptr[2] != out_ptr[2]) & (write_ptr[1:0] == out_ptr[1:0])) & ~rst_q;
  assign job_push = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (job_push) begin
      queue_alg[write_ptr[1:0]] <= job_alg;
      queue_key[write_ptr[1:0]] <= job_key;
      queue_count[write_ptr[1:0]] <= job_count;
      queue_bearer_id[write_ptr[1:0]] <= job_bearer_id;
      queue_direction[write_ptr[1:0]] <= job_direction;
      queue_length[write_ptr[1:0]] <= job_length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr <= '0;
    end else if (job_push) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  // keys taken by jobs that have not started
  logic [2:0] waiting;

  assign waiting = write_ptr - issue_ptr;

  // The distance from the issue pointer to each entry is formed unsigned, in
  // the queue's two index bits, so that every waiting entry counts.
  logic [JOB_DEPTH-1:0][1:0] distance;

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_distance
    assign distance[i] = 2'(i) - issue_ptr[1:0];
  end

  always_comb begin
    key_busy = '0;
    for (int i = 0; i < JOB_DEPTH; i++) begin
      if ({1'b0, distance[i]} < waiting) begin
        key_busy[queue_key[i]] = 1'b1;
      end
    end
  end

  // issue side, counter blocks to the engines or one snow 3g init per job
  logic                   issue_busy;
  logic                   issue_snow;
  logic [127:0]           issue_key;
  logic [31:0]            issue_count;
  logic [4:0]             issue_bearer_id;
  logic                   issue_direction;
  logic [8:0]             issue_index;
  logic [8:0]             issue_last_index;
  logic [11:0]            issue_words;
  logic                   issue_start;
  logic                   next_snow;
  logic [13:0]            next_length;
  logic [13:0]            next_length_less;
  logic [8:0]             next_last_index;
  logic [11:0]            next_words;
  logic [2:0]             snow_jobs;
  logic [2:0]             ks_used;
  logic                   ks_room;
  logic [ENGINE_BITS-1:0] dispatch_engine;
  logic                   dispatch;
  logic                   dispatch_valid;
  logic [63:0]            iv_word;

  assign next_snow = (queue_alg[issue_ptr[1:0]] == ALG_NEA1);
  assign next_length = queue_length[issue_ptr[1:0]];
  assign next_length_less = next_length - 14'd1;
  assign next_last_index = 9'(next_length_less >> 4);
  assign next_words = 12'(next_length_less >> 2) + 12'd1;
  assign ks_room = (ks_used < 3'(KS_DEPTH));

  // an aes job waits for earlier snow 3g jobs, because its blocks would hold
  // keystream space that the snow 3g words ahead of it need
  assign issue_start = ~issue_busy & (issue_ptr != write_ptr) & (next_snow | (snow_jobs == 3'd0));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      issue_ptr <= '0;
      issue_busy <= 1'b0;
    end else if (issue_start) begin
      issue_ptr <= issue_ptr + 3'd1;
      issue_busy <= 1'b1;
    end else if (issue_snow ? snow_init_ready : (dispatch & (issue_index == issue_last_index))) begin
      issue_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_snow <= next_snow;
      issue_key <= keys[queue_key[issue_ptr[1:0]]];
      issue_count <= queue_count[issue_ptr[1:0]];
      issue_bearer_id <= queue_bearer_id[issue_ptr[1:0]];
      issue_direction <= queue_direction[issue_ptr[1:0]];
      issue_index <= '0;
      issue_last_index <= next_last_index;
      issue_words <= next_words;
    end else if (dispatch) begin
      issue_index <= issue_index + 9'd1;
    end
  end

  // counter blocks, round robin over the engines
  assign dispatch_valid = issue_busy & ~issue_snow & ks_room & ~rst_q;
  assign dispatch = dispatch_valid & engine_in_ready[dispatch_engine];
  assign aes_in_key = issue_key;
  assign iv_word = {issue_count, issue_bearer_id, issue_direction, 26'h0000000};

  for (genvar engine = 0; engine < AES_ENGINES; engine++) begin : g_engine
    assign aes_in_valid[engine] = dispatch_valid & (dispatch_engine == ENGINE_BITS'(engine));
    assign aes_in_block[engine] = {iv_word, 55'h0, issue_index};
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dispatch_engine <= '0;
    end else if (dispatch) begin
      dispatch_engine <= (dispatch_engine == LAST_ENGINE) ? '0 : dispatch_engine + 1'b1;
    end
  end

  // snow 3g init
  assign snow_init_valid = issue_busy & issue_snow & ~rst_q;
  assign snow_key = issue_key;
  assign snow_iv = {iv_word, iv_word};
  assign snow_words = issue_words;

  // output side, in job order
  logic                   head_valid;
  logic                   head_snow;
  logic [13:0]            head_length_less;
  logic [10:0]            head_last_word;
  logic [10:0]            head_last_block;
  logic [10:0]            out_index;
  logic                   head_last;
  logic [ENGINE_BITS-1:0] collect_engine;
  logic                   collect;
  logic                   snow_take;
  logic                   snow_push;
  logic [127:0]           pack;
  logic [127:0]           pack_next;
  logic                   ks_push;
  logic [127:0]           ks_push_data;
  logic                   ks_pop;

  assign head_valid = (out_ptr != issue_ptr);
  assign head_snow = (queue_alg[out_ptr[1:0]] == ALG_NEA1);
  assign head_length_less = queue_length[out_ptr[1:0]] - 14'd1;
  assign head_last_word = 11'(head_length_less >> 2);
  assign head_last_block = 11'(head_length_less >> 4);
  assign head_last = (out_index == (head_snow ? head_last_word : head_last_block));

  for (genvar engine = 0; engine < AES_ENGINES; engine++) begin : g_collect
    assign aes_out_ready[engine] = head_valid & ~head_snow & (collect_engine == ENGINE_BITS'(engine));
  end

  assign collect = head_valid & ~head_snow & engine_out_valid[collect_engine];
  assign snow_ks_ready = head_valid & head_snow & ks_room;
  assign snow_take = snow_ks_valid & snow_ks_ready;
  assign snow_push = snow_take & ((out_index[1:0] == 2'd3) | head_last);

  // word z1 of a group goes to the most significant lane
  always_comb begin
    pack_next = pack;
    case (out_index[1:0])
      2'd0: pack_next[127:96] = snow_ks_word;
      2'd1: pack_next[95:64] = snow_ks_word;
      2'd2: pack_next[63:32] = snow_ks_word;
      default: pack_next[31:0] = snow_ks_word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (snow_take) begin
      pack <= pack_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_ptr <= '0;
      out_index <= '0;
      collect_engine <= '0;
      snow_jobs <= '0;
    end else begin
      if (collect | snow_take) begin
        if (head_last) begin
          out_ptr <= out_ptr + 3'd1;
          out_index <= '0;
        end else begin
          out_index <= out_index + 11'd1;
        end
      end
      if (collect) begin
        collect_engine <= (collect_engine == LAST_ENGINE) ? '0 : collect_engine + 1'b1;
      end
      snow_jobs <= snow_jobs + 3'(issue_start & next_snow) - 3'(snow_take & head_last);
    end
  end

  // keystream fifo, aes blocks hold their entry from dispatch on
  logic [KS_DEPTH-1:0][127:0] ks_mem;
  logic [2:0]                 ks_write_ptr;
  logic [2:0]                 ks_read_ptr;

  assign ks_push = collect | snow_push;
  assign ks_push_data = reverse_bytes(head_snow ? pack_next : engine_out_block[collect_engine]);
  assign ks_pop = ks_valid & ks_ready;
  assign ks_valid = (ks_write_ptr != ks_read_ptr) & ~rst_q;
  assign ks_data = ks_mem[ks_read_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (ks_push) begin
      ks_mem[ks_write_ptr[1:0]] <= ks_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ks_write_ptr <= '0;
      ks_read_ptr <= '0;
      ks_used <= '0;
    end else begin
      if (ks_push) begin
        ks_write_ptr <= ks_write_ptr + 3'd1;
      end
      if (ks_pop) begin
        ks_read_ptr <= ks_read_ptr + 3'd1;
      end
      ks_used <= ks_used + 3'(dispatch | snow_push) - 3'(ks_pop);
    end
  end

endmodule
