`timescale 1ns / 1ps

module aes_ctr_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_key = '0;
  logic [127:0] in_block = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_block;

  aes_ctr u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_key    (in_key),
    .in_block  (in_block),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_block (out_block)
  );

  always #5 clk = ~clk;

  // FIPS-197 Appendix C.1 and Appendix B
  localparam int CASES = 2;
  logic [CASES-1:0][127:0] keys = {
    128'h2b7e151628aed2a6abf7158809cf4f3c,
    128'h000102030405060708090a0b0c0d0e0f
  };
  logic [CASES-1:0][127:0] plain = {
    128'h3243f6a8885a308d313198a2e0370734,
    128'h00112233445566778899aabbccddeeff
  };
  logic [CASES-1:0][127:0] cipher = {
    128'h3925841d02dc09fbdc118597196a0b32,
    128'h69c4e0d86a7b0430d8cdb78070b4c55a
  };

  localparam int BLOCKS = 8;
  localparam int BLOCK_CYCLES = 11;

  int errors = 0;
  int received = 0;
  int cycle = 0;
  int last_cycle = 0;

  // sink, always ready for the first half, then stalling
  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_ready <= (received >= BLOCKS / 2) ? ($urandom_range(0, 2) == 0) : 1'b1;
    if (out_valid && out_ready) begin
      if (out_block !== cipher[received % CASES]) begin
        $display("FAIL block %0d: got %032x expected %032x", received, out_block, cipher[received % CASES]);
        errors++;
      end
      if (received > 0 && received < BLOCKS / 2 && cycle - last_cycle != BLOCK_CYCLES) begin
        $display("FAIL block %0d: %0d cycles after the previous one", received, cycle - last_cycle);
        errors++;
      end
      last_cycle <= cycle;
      received <= received + 1;
    end
  end

  // source, one request after the other
  int sent = 0;

  always @(posedge clk) begin
    if (rst_n && (!in_valid || in_ready)) begin
      if (sent < BLOCKS) begin
        in_valid <= 1'b1;
        in_key <= keys[sent % CASES];
        in_block <= plain[sent % CASES];
        sent <= sent + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (received == BLOCKS);
    if (errors == 0) begin
      $display("PASS aes_ctr: %0d blocks", received);
    end else begin
      $display("FAIL aes_ctr: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL aes_ctr: timeout");
    $finish;
  end

endmodule
