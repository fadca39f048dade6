`timescale 1ns / 1ps

module snow3g_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         init_valid = 1'b0;
  logic         init_ready;
  logic [127:0] key = '0;
  logic [127:0] iv = '0;
  logic [11:0]  words = '0;
  logic         ks_valid;
  logic         ks_ready = 1'b0;
  logic [31:0]  ks_word;

  snow3g u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .init_valid (init_valid),
    .init_ready (init_ready),
    .key        (key),
    .iv         (iv),
    .words      (words),
    .ks_valid   (ks_valid),
    .ks_ready   (ks_ready),
    .ks_word    (ks_word)
  );

  always #5 clk = ~clk;

  // SNOW 3G design conformance test data, test sets 1 to 4, given as
  // {k3, k2, k1, k0} and {iv3, iv2, iv1, iv0}
  localparam int SETS = 4;
  logic [SETS-1:0][127:0] set_key = {
    128'h140e0f76_3352255a_109cf92e_0ded7263,
    128'hb1714013_a8ff8667_0af8c6d1_4035c668,
    128'hdc66b1f3_1f3de8a6_c3c0b5fc_8ce33e2c,
    128'h4881ff48_952c4910_82c5b300_2bd6459f
  };
  logic [SETS-1:0][127:0] set_iv = {
    128'h7fdcc233_1befd79f_41a7c4c9_6b68079a,
    128'h8690f71b_4592b0e7_1ba6f9b7_62a54098,
    128'hceb2f9b7_de551988_327fb11c_d3c5d592,
    128'h1c0bf45f_df1f9b25_ad5c4d84_ea024714
  };
  logic [SETS-1:0][63:0] set_z12 = {
    64'hd712c05c_a937c2a6,
    64'ha8c874a9_7ae7c4f8,
    64'heff8a342_f751480f,
    64'habee9704_7ac31373
  };
  logic [SETS-1:0][11:0] set_words = {12'd2500, 12'd2, 12'd2, 12'd2};
  localparam logic [31:0] SET4_Z2500 = 32'h9c0db3aa;

  int errors = 0;
  int set_index = 0;
  int word_index = 0;
  int sent = 0;

  // source, one init per test set
  always @(posedge clk) begin
    if (rst_n && (!init_valid || init_ready)) begin
      if (sent < SETS) begin
        init_valid <= 1'b1;
        key <= set_key[sent];
        iv <= set_iv[sent];
        words <= set_words[sent];
        sent <= sent + 1;
      end else begin
        init_valid <= 1'b0;
      end
    end
  end

  logic [63:0] z12;
  logic [31:0] expected;

  assign z12 = set_z12[set_index];
  assign expected = (word_index == 0) ? z12[63:32] : z12[31:0];

  // sink, stalls on the long set
  always @(posedge clk) begin
    ks_ready <= (set_index == 3) ? ($urandom_range(0, 3) != 0) : 1'b1;
    if (ks_valid && ks_ready) begin
      if (word_index < 2 && ks_word !== expected) begin
        $display("FAIL set %0d z%0d: got %08x expected %08x", set_index + 1, word_index + 1, ks_word, expected);
        errors++;
      end
      if (set_index == 3 && word_index == 2499 && ks_word !== SET4_Z2500) begin
        $display("FAIL set 4 z2500: got %08x expected %08x", ks_word, SET4_Z2500);
        errors++;
      end
      if (word_index == int'(set_words[set_index]) - 1) begin
        set_index <= set_index + 1;
        word_index <= 0;
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (set_index == SETS);
    repeat (4) @(posedge clk);
    if (ks_valid) begin
      $display("FAIL snow3g: words beyond the requested count");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS snow3g: %0d test sets", SETS);
    end else begin
      $display("FAIL snow3g: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL snow3g: timeout");
    $finish;
  end

endmodule
