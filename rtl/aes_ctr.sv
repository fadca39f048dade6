module aes_ctr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_key,
  input  logic [127:0] in_block,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_block
);

  logic         rst_q;
  logic         gclk;
  logic         busy;
  logic         done;
  logic         load;
  logic [3:0]   round;
  logic         final_round;
  logic [7:0]   rcon;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] next_key;
  logic [127:0] round_result;

  always_ff @(posedge clk) rst_q <= ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy | in_valid | rst_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // handshakes
  assign in_ready = ~busy & (~done | out_ready) & ~rst_q;
  assign load = in_valid & in_ready;
  assign out_valid = done & ~rst_q;
  assign out_block = state;

  // round control
  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
      done <= 1'b0;
      final_round <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      done <= 1'b0;
      final_round <= 1'b0;
    end else if (busy) begin
      busy <= ~final_round;
      done <= final_round;
      final_round <= (round == 4'd9);
    end else if (out_ready) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      round <= 4'd1;
      rcon <= 8'h01;
    end else if (busy) begin
      round <= round + 4'd1;
      rcon <= {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
    end
  end

  // one round per cycle, round keys derived on the fly
  aes_key_round u_key_round (
    .key      (round_key),
    .rcon     (rcon),
    .next_key (next_key)
  );

  aes_round u_round (
    .state     (state),
    .round_key (next_key),
    .last      (final_round),
    .result    (round_result)
  );

  always_ff @(posedge gclk) begin
    if (load) begin
      state <= in_block ^ in_key;
      round_key <= in_key;
    end else if (busy) begin
      state <= round_result;
      round_key <= next_key;
    end
  end

endmodule
