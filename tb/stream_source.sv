`timescale 1ns/1ps

module stream_source #(
  parameter int MAX_BEATS = 32768
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready,

  output logic [31:0]  position
);

  logic [147:0] stream [0:MAX_BEATS-1];
  logic [31:0]  beats = '0;
  logic [31:0]  gap;
  logic [147:0] beat;
  logic [31:0]  noise;
  logic [31:0]  random_state;
  bit           stall;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void load(string file, int count);
    for (int i = 0; i < MAX_BEATS; i++) stream[i] = '0;
    $readmemh(file, stream);
    beats = count;
  endfunction

  initial begin
    int seed;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    stall = $test$plusargs("stall");
    random_state = 32'h2545_F491 ^ (seed * 32'h0001_0003 + 32'h1234);
    position = '0;
    gap = '0;
    noise = 32'h5A3C_96E1;
  end

  // a beat is offered from the first cycle after reset release
  assign tvalid = rst_n && run && position < beats && gap == 0;
  assign beat = stream[position[$clog2(MAX_BEATS)-1:0]];

  // with stall, idle cycles carry inverted data and tlast, keep bits of
  // beats before the last are random, and bytes past tkeep of a last beat
  // are noise, all of which the receiver must ignore
  always_comb begin
    tdata = beat[127:0];
    tkeep = beat[143:128];
    tlast = beat[144];
    if (stall && !tvalid) begin
      tdata = ~beat[127:0];
      tlast = ~beat[144];
    end else if (stall && !beat[144]) begin
      tkeep = noise[15:0];
    end else if (stall) begin
      for (int i = 0; i < 16; i++)
        if (!beat[128 + i]) tdata[8*i +: 8] = noise[8*(i % 4) +: 8];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      gap <= '0;
      noise <= 32'h5A3C_96E1;
    end else if (tvalid && tready === 1'b1) begin
      position <= position + 1;
      gap <= (stall && next_random() % 3 == 0) ? 1 + next_random() % 4 : 0;
      noise <= next_random();
    end else if (gap != 0) begin
      gap <= gap - 1;
    end
  end

endmodule
