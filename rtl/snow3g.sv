module snow3g (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_valid,
  output logic         init_ready,
  input  logic [127:0] key,
  input  logic [127:0] iv,
  input  logic [11:0]  words,
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [31:0]  ks_word
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_INIT,
    PHASE_DISCARD,
    PHASE_STREAM
  } phase_t;

  // alpha multiply and divide are linear in the byte, so each is the xor of the
  // images of the set bits (bit 0 first)
  localparam logic [255:0] MUL_ALPHA = {
    32'h50358897, 32'h28ce449f, 32'h1467229b, 32'h0ae71199,
    32'h05a7dc98, 32'hd6876e4c, 32'h6b973726, 32'he19fcf13
  };
  localparam logic [255:0] DIV_ALPHA = {
    32'he18d0321, 32'ha492d5c4, 32'h5249be62, 32'h29f05f31,
    32'hc078fbcc, 32'h603ca966, 32'h301e8033, 32'h180f40cd
  };

  function automatic logic [31:0] linear_map(input logic [7:0] value, input logic [255:0] image);
    linear_map = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        linear_map = linear_map ^ image[32*bit_index +: 32];
      end
    end
  endfunction

  logic              rst_q;
  logic              gclk;
  phase_t            phase;
  logic [4:0]        init_count;
  logic [11:0]       words_left;
  logic              load;
  logic              step;
  logic [15:0][31:0] lfsr;
  logic [31:0]       r1;
  logic [31:0]       r2;
  logic [31:0]       r3;
  logic [31:0]       f;
  logic [31:0]       r1_next;
  logic [31:0]       r2_next;
  logic [31:0]       r3_next;
  logic [31:0]       feedback;
  logic [31:0]       k0;
  logic [31:0]       k1;
  logic [31:0]       k2;
  logic [31:0]       k3;
  logic [31:0]       ones;

  always_ff @(posedge clk) rst_q <= ~rst_n;

  // handshakes
  assign init_ready = (phase == PHASE_IDLE) & ~rst_q;
  assign load = init_valid & init_ready;
  assign step = (phase == PHASE_INIT) | (phase == PHASE_DISCARD) | ((phase == PHASE_STREAM) & ks_ready);
  assign ks_valid = (phase == PHASE_STREAM) & ~rst_q;
  assign ks_word = f ^ lfsr[0];

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (load | step | rst_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // phase control
  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (init_valid) begin
            phase <= PHASE_INIT;
          end
        end
        PHASE_INIT: begin
          if (init_count == 5'd31) begin
            phase <= PHASE_DISCARD;
          end
        end
        PHASE_DISCARD: begin
          phase <= PHASE_STREAM;
        end
        PHASE_STREAM: begin
          if (ks_ready && words_left == 12'd1) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      init_count <= '0;
      words_left <= words;
    end else begin
      if (phase == PHASE_INIT) begin
        init_count <= init_count + 5'd1;
      end
      if (phase == PHASE_STREAM && ks_ready) begin
        words_left <= words_left - 12'd1;
      end
    end
  end

  // fsm and lfsr, one step per cycle each
  snow3g_fsm u_fsm (
    .r1      (r1),
    .r2      (r2),
    .r3      (r3),
    .s5      (lfsr[5]),
    .s15     (lfsr[15]),
    .f       (f),
    .r1_next (r1_next),
    .r2_next (r2_next),
    .r3_next (r3_next)
  );

  assign feedback = {lfsr[0][23:0], 8'h00}
                  ^ linear_map(lfsr[0][31:24], MUL_ALPHA)
                  ^ lfsr[2]
                  ^ {8'h00, lfsr[11][31:8]}
                  ^ linear_map(lfsr[11][7:0], DIV_ALPHA)
                  ^ ((phase == PHASE_INIT) ? f : 32'h00000000);

  // key words k3..k0 and iv words 3..0 arrive most significant first
  assign k3 = key[127:96];
  assign k2 = key[95:64];
  assign k1 = key[63:32];
  assign k0 = key[31:0];
  assign ones = 32'hffffffff;

  always_ff @(posedge gclk) begin
    if (load) begin
      lfsr[0] <= k0 ^ ones;
      lfsr[1] <= k1 ^ ones;
      lfsr[2] <= k2 ^ ones;
      lfsr[3] <= k3 ^ ones;
      lfsr[4] <= k0;
      lfsr[5] <= k1;
      lfsr[6] <= k2;
      lfsr[7] <= k3;
      lfsr[8] <= k0 ^ ones;
      lfsr[9] <= k1 ^ ones ^ iv[127:96];
      lfsr[10] <= k2 ^ ones ^ iv[95:64];
      lfsr[11] <= k3 ^ ones;
      lfsr[12] <= k0 ^ iv[63:32];
      lfsr[13] <= k1;
      lfsr[14] <= k2;
      lfsr[15] <= k3 ^ iv[31:0];
      r1 <= '0;
      r2 <= '0;
      r3 <= '0;
    end else if (step) begin
      lfsr <= {feedback, lfsr[15:1]};
      r1 <= r1_next;
      r2 <= r2_next;
      r3 <= r3_next;
    end
  end

endmodule
