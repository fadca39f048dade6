`timescale 1ns/1ps

module axi_memory #(
  parameter int LINES = 16384,
  parameter int MAX_OUTSTANDING = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,

  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  // one line per applied beat
  output logic         applied,
  output logic [31:0]  applied_addr,
  output logic [127:0] applied_data,
  output logic [15:0]  applied_strb,
  output logic [127:0] applied_old,
  output logic [7:0]   applied_len,
  output logic [31:0]  applied_cycle
);

  typedef struct {
    logic [31:0] addr;
    logic [7:0]  len;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
    logic [31:0]  cycle;
  } beat_t;

  logic [127:0] mem [0:LINES-1];

  request_t    requests[$];
  beat_t       beats[$];
  logic [1:0]  responses[$];

  // burst being written
  logic        burst_active;
  logic [31:0] burst_addr;
  logic [7:0]  burst_len;
  logic [7:0]  burst_beat;

  // previous cycle, for stability checks
  logic         aw_waiting;
  logic [31:0]  aw_last_addr;
  logic [7:0]   aw_last_len;
  logic         w_waiting;
  logic [127:0] w_last_data;
  logic [15:0]  w_last_strb;
  logic         w_last_last;

  int          errors;
  int          outstanding;
  int          bursts_done;
  int          beats_written;
  int          error_sent;
  int          b_delay;
  int          error_burst;
  bit          stall;
  bit          inject_error;
  bit          hold;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL axi memory, cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  initial begin
    int seed;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    stall = $test$plusargs("stall");
    inject_error = $test$plusargs("axi_error");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0111 + 32'h55);
    error_burst = 24 + (seed * 7) % 40;
    hold = 1'b0;
    errors = 0;
    error_sent = 0;
    bursts_done = 0;
    beats_written = 0;
    for (int i = 0; i < LINES; i++) mem[i] = '0;
    burst_active = 1'b0;
    burst_addr = '0;
    burst_len = '0;
    burst_beat = '0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    applied = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    outstanding = 0;
    b_delay = 0;
  end

  // write channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests.delete();
      beats.delete();
      responses.delete();
      burst_active <= 1'b0;
      burst_addr <= '0;
      burst_len <= '0;
      burst_beat <= '0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      applied <= 1'b0;
      applied_addr <= '0;
      applied_data <= '0;
      applied_strb <= '0;
      applied_old <= '0;
      applied_len <= '0;
      applied_cycle <= '0;
      aw_waiting <= 1'b0;
      aw_last_addr <= '0;
      aw_last_len <= '0;
      w_waiting <= 1'b0;
      w_last_data <= '0;
      w_last_strb <= '0;
      w_last_last <= 1'b0;
      outstanding = 0;
      b_delay = 0;
    end else begin
      logic        active;
      logic [31:0] addr;
      logic [7:0]  len;
      logic [7:0]  beat;

      // valid held until ready, payload stable
      if (aw_waiting && !awvalid)
        fail("awvalid fell before awready");
      else if (aw_waiting && (awaddr !== aw_last_addr || awlen !== aw_last_len))
        fail($sformatf("AW changed while waiting: 0x%08x/%0d to 0x%08x/%0d", aw_last_addr, aw_last_len, awaddr, awlen));
      if (w_waiting && !wvalid)
        fail("wvalid fell before wready");
      else if (w_waiting && (wdata !== w_last_data || wstrb !== w_last_strb || wlast !== w_last_last))
        fail("W changed while waiting");
      aw_waiting <= awvalid && !awready;
      aw_last_addr <= awaddr;
      aw_last_len <= awlen;
      w_waiting <= wvalid && !wready;
      w_last_data <= wdata;
      w_last_strb <= wstrb;
      w_last_last <= wlast;

      // address channel
      if ($isunknown(awvalid) || $isunknown(wvalid))
        fail("awvalid or wvalid unknown");
      if (awvalid === 1'b1 && awready) begin
        if (awsize !== 3'd4) fail($sformatf("awsize %0d at 0x%08x", awsize, awaddr));
        if (awburst !== 2'b01) fail($sformatf("awburst %0d at 0x%08x", awburst, awaddr));
        if (awcache !== 4'b0011) fail($sformatf("awcache %b at 0x%08x", awcache, awaddr));
        if (awprot !== 3'b000) fail($sformatf("awprot %b at 0x%08x", awprot, awaddr));
        if ($isunknown(awaddr) || $isunknown(awlen)) fail("awaddr or awlen unknown");
        if (awlen > 8'd15) fail($sformatf("burst of %0d beats at 0x%08x", awlen + 1, awaddr));
        if (int'(awaddr[7:4]) + int'(awlen) > 15)
          fail($sformatf("burst of %0d beats at 0x%08x crosses 256 bytes", awlen + 1, awaddr));
        if (int'(awaddr[31:4]) + int'(awlen) >= LINES)
          fail($sformatf("write of %0d beats at 0x%08x is outside memory", awlen + 1, awaddr));
        requests.push_back('{addr: awaddr, len: awlen});
        outstanding++;
        if (outstanding > MAX_OUTSTANDING)
          fail($sformatf("%0d requests outstanding", outstanding));
      end

      // data channel
      if (wvalid === 1'b1 && wready)
        beats.push_back('{data: wdata, strb: wstrb, last: wlast, cycle: cycle});

      // apply one beat
      active = burst_active;
      addr = burst_addr;
      len = burst_len;
      beat = burst_beat;
      if (!active && requests.size() > 0) begin
        addr = requests[0].addr;
        len = requests[0].len;
        beat = '0;
        active = 1'b1;
        requests.pop_front();
      end
      applied <= 1'b0;
      if (active && beats.size() > 0) begin
        beat_t       w;
        logic [31:0] line;
        logic [127:0] old;
        w = beats.pop_front();
        line = {4'h0, addr[31:4]} + {24'h0, beat};
        if (w.last !== (beat == len))
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at 0x%08x", w.last, beat, len + 1, addr));
        if (beat == 0 && (w.strb & ((16'd1 << addr[3:0]) - 16'd1)) != 0)
          fail($sformatf("strobes below the start address 0x%08x", addr));
        if ($isunknown(w.strb)) fail($sformatf("wstrb unknown at 0x%08x", {line, 4'h0}));
        if (line < LINES) begin
          old = mem[line];
          for (int i = 0; i < 16; i++)
            if (w.strb[i]) mem[line][8*i +: 8] = w.data[8*i +: 8];
          applied <= 1'b1;
          applied_addr <= {line[27:0], 4'h0};
          applied_data <= w.data;
          applied_strb <= w.strb;
          applied_old <= old;
          applied_len <= len;
          applied_cycle <= w.cycle;
        end
        beats_written++;
        if (beat == len) begin
          bursts_done++;
          if (inject_error && bursts_done == error_burst) begin
            responses.push_back(2'b10);
            error_sent++;
          end else begin
            responses.push_back(2'b00);
          end
          active = 1'b0;
        end
        beat++;
      end
      burst_active <= active;
      burst_addr <= addr;
      burst_len <= len;
      burst_beat <= beat;

      // response channel
      if (bvalid && bready) begin
        void'(responses.pop_front());
        outstanding--;
      end
      if (bvalid && !bready) begin
        bvalid <= 1'b1;
      end else if (responses.size() > 0 && b_delay == 0) begin
        bvalid <= 1'b1;
        bresp <= responses[0];
        if (stall && next_random() % 4 == 0) b_delay = 1 + next_random() % 6;
      end else begin
        bvalid <= 1'b0;
        if (b_delay > 0) b_delay--;
      end

      // ready delays, both channels closed while the bench holds them
      awready <= !hold && (stall ? (next_random() % 4 != 0) : 1'b1);
      wready <= !hold && (stall ? (next_random() % 3 != 0) : 1'b1);
    end
  end

  function automatic void clear();
    for (int i = 0; i < LINES; i++) mem[i] = '0;
  endfunction

  function automatic int pending();
    return requests.size() + beats.size() + responses.size() + (burst_active ? 1 : 0);
  endfunction

endmodule
