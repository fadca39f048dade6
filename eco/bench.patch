diff --git a/design.json b/design.json
index 65b51d8..489ddc1 100644
--- a/design.json
+++ b/design.json
@@ -73,9 +73,9 @@
       "+test=rekey",
       "+test=mix1 +stall +seed=1",
       "+test=mix2 +axi_error +seed=2",
-      "+test=core_reset",
-      "+test=hclk_reset",
-      "+test=short_reset"
+      "+test=core_reset +chain=clock_stop",
+      "+test=hclk_reset +chain=bridge_states",
+      "+test=short_reset +chain=pulse_phases +hclk_period_ns=4 +pulse_hclk_ns=6,10 +watchdog_ns=1000000"
     ],
     "seconds": 20
   },
diff --git a/tb/ahb_master.sv b/tb/ahb_master.sv
index bb6c2ae..0007926 100644
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -23,6 +23,8 @@ module ahb_master #(
   localparam int ERROR = 1;
   localparam int TIMED_OUT = 2;
   localparam int ABORTED = 3;
+  localparam int NOT_OFFERED = 4;
+  localparam int MAX_CHAIN = 16;
   localparam real DRIVE_DELAY = 0.2;
 
   logic        sel_q;
@@ -32,6 +34,15 @@ module ahb_master #(
   logic [2:0]  size_q;
   logic [31:0] wdata_q;
 
+  // pipelined transfers
+  logic        chain_write [MAX_CHAIN];
+  logic [11:0] chain_addr [MAX_CHAIN];
+  logic [2:0]  chain_size [MAX_CHAIN];
+  logic [31:0] chain_data [MAX_CHAIN];
+  logic [31:0] chain_rdata [MAX_CHAIN];
+  int          chain_resp [MAX_CHAIN];
+  int          chain_end [MAX_CHAIN];
+
   logic        data_phase;
   logic        data_write;
   logic        error_first;
@@ -133,6 +144,67 @@ module ahb_master #(
     end
   endtask
 
+  task automatic chain_address(input int t);
+    sel_q = 1'b1;
+    addr_q = chain_addr[t];
+    trans_q = 2'b10;
+    write_q = chain_write[t];
+    size_q = chain_size[t];
+  endtask
+
+  // transfers back to back as an AHB-Lite master issues them. the address
+  // phase of each is driven during the data phase of the one before and is
+  // sampled with its last cycle, and an ERROR response does not cancel the
+  // next transfer. chain_end counts rising edges from the launch edge to the
+  // one that samples the last cycle of each response.
+  task automatic chain(input int count, input bit now);
+    int edge_number;
+    int count_wait;
+    for (int t = 0; t < count; t++) begin
+      chain_rdata[t] = '0;
+      chain_resp[t] = NOT_OFFERED;
+      chain_end[t] = -1;
+    end
+    edge_number = 0;
+    if (!now) begin
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+    end
+    chain_address(0);
+
+    for (int t = 0; t <= count; t++) begin
+      count_wait = 0;
+      forever begin
+        @(posedge hclk);
+        edge_number++;
+        if (!hresetn) begin
+          if (t > 0) chain_resp[t - 1] = ABORTED;
+          #(DRIVE_DELAY);
+          go_idle();
+          return;
+        end
+        if (hreadyout === 1'b1) break;
+        count_wait++;
+        if (count_wait >= TIMEOUT) begin
+          if (t > 0) chain_resp[t - 1] = TIMED_OUT;
+          #(DRIVE_DELAY);
+          go_idle();
+          return;
+        end
+      end
+      if (t > 0) begin
+        chain_rdata[t - 1] = hrdata;
+        chain_resp[t - 1] = hresp === 1'b1 ? ERROR : OKAY;
+        chain_end[t - 1] = edge_number;
+      end
+      if (t == count) break;
+      #(DRIVE_DELAY);
+      wdata_q = chain_data[t];
+      if (t + 1 < count) chain_address(t + 1);
+      else go_idle();
+    end
+  endtask
+
   // selected IDLE or BUSY cycle
   task automatic idle_cycle(input logic [1:0] trans, input logic [11:0] addr, input logic [31:0] data);
     @(posedge hclk);
diff --git a/tb/l2dl_tb.sv b/tb/l2dl_tb.sv
index 350d750..f6a2489 100644
--- a/tb/l2dl_tb.sv
+++ b/tb/l2dl_tb.sv
@@ -43,7 +43,11 @@ module l2dl_tb;
   logic hclk;
   logic hresetn;
   real  period_ns;
+  real  hclk_period_ns;
   real  hclk_offset_ns;
+  bit   core_clk_run;
+  real  core_rise_ns;
+  real  hclk_rise_ns;
 
   // dut ports
   logic [127:0] s_axis_tdata;
@@ -117,6 +121,8 @@ module l2dl_tb;
   logic [31:0]  record_base [1:3];
   logic [31:0]  record_bytes [1:3];
   bit           ring_full_mode;
+  int           ring_full_least;
+  int           ring_full_most;
 
   // ring overwrite check
   logic [31:0]  ring_base [0:3];
@@ -283,7 +289,12 @@ module l2dl_tb;
     period_ns = 1.176;
     void'($value$plusargs("period_ns=%f", period_ns));
     core_clk = 1'b0;
-    forever #(period_ns / 2.0) core_clk = ~core_clk;
+    core_clk_run = 1'b1;
+    // a stopped clock stays low and restarts on its own grid
+    forever begin
+      #(period_ns / 2.0);
+      if (core_clk_run || core_clk) core_clk = ~core_clk;
+    end
   end
 
   initial begin
@@ -291,11 +302,16 @@ module l2dl_tb;
     hclk_seed = 0;
     void'($value$plusargs("seed=%d", hclk_seed));
     hclk_offset_ns = ((hclk_seed * 733 + 311) % 2500) / 1000.0;
+    hclk_period_ns = 2.5;
+    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
     hclk = 1'b0;
     #(hclk_offset_ns);
-    forever #1.25 hclk = ~hclk;
+    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
   end
 
+  always @(posedge core_clk) core_rise_ns = $realtime;
+  always @(posedge hclk) hclk_rise_ns = $realtime;
+
   initial cycle = '0;
   always @(posedge core_clk) cycle <= cycle + 1;
 
@@ -462,7 +478,8 @@ module l2dl_tb;
       0: return "OKAY";
       1: return "ERROR";
       2: return "no response within 64 hclk cycles";
-      default: return "hresetn";
+      3: return "hresetn";
+      default: return "not offered";
     endcase
   endfunction
 
@@ -529,6 +546,8 @@ module l2dl_tb;
     stream_end = beats;
 
     ring_full_mode = meta[5][0];
+    ring_full_least = int'(meta[5][15:8]);
+    ring_full_most = int'(meta[5][23:16]);
     for (int r = 0; r < 4; r++) begin
       ring_base[r] = '0;
       ring_size[r] = 0;
@@ -778,8 +797,11 @@ module l2dl_tb;
       end
     end
     if (ring_full_mode) begin
-      $display("%s: software consumed after %0d RING_FULL reports", case_name, ring_full_waits);
-      if (ring_full_waits == 0) fail("the engine never reported RING_FULL");
+      $display("%s: software consumed after %0d RING_FULL reports, %0d to %0d allowed", case_name, ring_full_waits,
+               ring_full_least, ring_full_most);
+      if (ring_full_waits < ring_full_least || ring_full_waits > ring_full_most)
+        fail($sformatf("%0d RING_FULL reports, where the case allows %0d to %0d", ring_full_waits, ring_full_least,
+                       ring_full_most));
     end
   endtask
 
@@ -1211,6 +1233,24 @@ module l2dl_tb;
     test_status_race();
   endtask
 
+  task automatic wait_core_ready();
+    logic [31:0] data;
+    int          resp;
+    int          cycles;
+    for (int tries = 0; tries < 40; tries++) begin
+      u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd2, 1'b0, data, resp, cycles);
+      if (resp == u_ahb.OKAY) begin
+        if (data[31:8] !== 24'h4C3244) fail($sformatf("ID reads 0x%08x after the reset", data));
+        return;
+      end
+      if (resp != u_ahb.ERROR) begin
+        fail($sformatf("read of ID after the reset ended with %s", response_name(resp)));
+        return;
+      end
+    end
+    fail("40 reads of ID after the reset in a row ended with ERROR");
+  endtask
+
   task automatic short_pulse_during(input bit write, input int addr, input logic [31:0] value);
     logic [31:0] data;
     int          resp;
@@ -1241,14 +1281,17 @@ module l2dl_tb;
     logic [31:0] data;
     configure();
 
-    // DR-8, read of a core register
+    // DR-8, read of a core register. transfers end with ERROR until the
+    // bridge sees the core ready again
     short_pulse_during(1'b0, STATUS, 32'h0);
+    wait_core_ready();
     reg_read(ID, data);
     if (data[31:8] !== 24'h4C3244) fail($sformatf("ID reads 0x%08x after the reset pulse", data));
     expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "after a one-cycle core reset");
 
     // write not taken, or cleared by the reset
     short_pulse_during(1'b1, IRQ_ENABLE, 32'h3F);
+    wait_core_ready();
     expect_reg(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "write across a one-cycle core reset");
 
     configure();
@@ -1376,6 +1419,677 @@ module l2dl_tb;
     finish_case();
   endtask
 
+  // register transfers across core resets
+  localparam int SCRATCH [12] = '{'h040, 'h050, 'h060, 'h070, 'h104, 'h114, 'h124, 'h134, 'h144, 'h154, 'h164, 'h174};
+  localparam int LATER = 12;
+
+  logic [31:0] scratch [12];
+  int          scratch_serial;
+  int          later_index [LATER];
+  logic        fall_resp [1:8];
+  real         fall_hclk_phase;
+  real         fall_core_phase;
+
+  // a ternary of two literals pads the shorter one with spaces
+  function automatic string pick(input bit choice, input string chosen, input string other);
+    return choice ? chosen : other;
+  endfunction
+
+  // the core reset clears every register
+  always @(negedge core_rst_n) foreach (scratch[i]) scratch[i] = '0;
+
+  // register number in bits 23:20, a serial number below
+  function automatic logic [31:0] scratch_value(int i);
+    scratch_serial++;
+    return {8'hA5, 4'(i), 20'(scratch_serial)};
+  endfunction
+
+  // a value of its own before a reset
+  task automatic scratch_renew(input int i, output logic [31:0] value);
+    value = scratch_value(i);
+    reg_write(SCRATCH[i], value);
+    scratch[i] = value;
+  endtask
+
+  task automatic scratch_fill();
+    logic [31:0] value;
+    foreach (SCRATCH[i]) scratch_renew(i, value);
+  endtask
+
+  task automatic scratch_expect();
+    foreach (SCRATCH[i]) expect_reg(SCRATCH[i], scratch[i], 32'hFFFF_FFFF, "read back after the reset");
+  endtask
+
+  task automatic chain_set(input int t, input bit write, input int addr, input logic [31:0] data);
+    u_ahb.chain_write[t] = write;
+    u_ahb.chain_addr[t] = 12'(addr);
+    u_ahb.chain_size[t] = 3'd2;
+    u_ahb.chain_data[t] = data;
+  endtask
+
+  // new values written twice to a and b and read back in turn, with ID read
+  // between, so that a write performed but answered ERROR, a write performed
+  // twice and a read answered with another transfer's data all show
+  task automatic plan_later(input int first, input int a, input int b, input int c);
+    int pattern [LATER];
+    bit writes [LATER];
+    pattern = '{a, b, a, b, a, -1, b, a, b, c, c, a};
+    writes = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
+    for (int j = 0; j < LATER; j++) begin
+      later_index[j] = pattern[j];
+      if (writes[j]) chain_set(first + j, 1'b1, SCRATCH[pattern[j]], scratch_value(pattern[j]));
+      else chain_set(first + j, 1'b0, pattern[j] < 0 ? ID : SCRATCH[pattern[j]], 32'h0);
+    end
+  endtask
+
+  // once one transfer is performed the rest must be too
+  task automatic judge_later(input int first, input int count, output int performed, output int refused);
+    performed = 0;
+    refused = 0;
+    for (int j = 0; j < count; j++) begin
+      int          t;
+      int          index;
+      int          resp;
+      logic [31:0] data;
+      string       what;
+      t = first + j;
+      index = later_index[j];
+      resp = u_ahb.chain_resp[t];
+      data = u_ahb.chain_rdata[t];
+      what = $sformatf("later transfer %0d (%s 0x%03x)", j + 1, pick(u_ahb.chain_write[t], "write", "read"),
+                       u_ahb.chain_addr[t]);
+      if (resp == u_ahb.ERROR) begin
+        refused++;
+        if (performed > 0) fail($sformatf("%s ended with ERROR after an earlier one was performed", what));
+      end else if (resp != u_ahb.OKAY) begin
+        fail($sformatf("%s ended with %s", what, response_name(resp)));
+        return;
+      end else begin
+        performed++;
+        if (u_ahb.chain_write[t]) scratch[index] = u_ahb.chain_data[t];
+        else if (index < 0 && data[31:8] !== 24'h4C3244)
+          fail($sformatf("%s returned 0x%08x instead of the ID", what, data));
+        else if (index >= 0 && data !== scratch[index])
+          fail($sformatf("%s returned 0x%08x, the register holds 0x%08x", what, data, scratch[index]));
+      end
+    end
+  endtask
+
+  // a width of 0 leaves core_rst_n low
+  task automatic fall(input real width, input bit with_hresetn);
+    real since;
+    // A fall 10 ps after a core_clk edge meets the port check of that edge
+    // in the same time step, before the ports follow it, so it moves 5 ps.
+    since = $realtime - core_rise_ns;
+    since = since - period_ns / 2.0 * $floor(since / (period_ns / 2.0));
+    if (core_clk_run && since > 0.008 && since < 0.012) #0.005;
+    fall_hclk_phase = $realtime - hclk_rise_ns;
+    fall_core_phase = $realtime - core_rise_ns;
+    core_rst_n = 1'b0;
+    if (with_hresetn) hresetn = 1'b0;
+    enable_issued = 1'b0;
+    fork
+      if (width > 0.0) begin
+        #(width);
+        core_rst_n = 1'b1;
+      end
+      for (int k = 1; k <= 8; k++) begin
+        @(posedge hclk);
+        fall_resp[k] = ahb_hresp;
+      end
+    join
+  endtask
+
+  // forked with a chain, whose launch edge is edge 0
+  task automatic fall_after(input int after, input real delay, input real width, input bit with_hresetn);
+    @(posedge hclk);
+    repeat (after) @(posedge hclk);
+    #(delay);
+    fall(width, with_hresetn);
+  endtask
+
+  // the first or second cycle of an ERROR response, looked for from the
+  // launch edge of a chain. start is the edge after which hresp rose.
+  task automatic wait_error_cycle(input bit second, output bit found, output int start);
+    found = 1'b0;
+    start = 0;
+    @(posedge hclk);
+    for (int k = 1; k <= 16; k++) begin
+      @(posedge hclk);
+      #0.3;
+      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
+        found = 1'b1;
+        start = k;
+        if (second) begin
+          @(posedge hclk);
+          #0.3;
+          found = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
+        end
+        return;
+      end
+    end
+  endtask
+
+  task automatic release_core();
+    core_clk_run = 1'b1;
+    @(posedge core_clk);
+    #(period_ns * 0.4);
+    core_rst_n = 1'b1;
+  endtask
+
+  // hreadyout high and OKAY while hresetn is low
+  task automatic check_idle_in_hresetn(input int edges);
+    for (int k = 0; k < edges; k++) begin
+      @(posedge hclk);
+      #0.3;
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+        fail($sformatf("hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
+    end
+  endtask
+
+  // E number of the first edge that sampled hresp high, 0 for none
+  function automatic int hresp_rose();
+    for (int k = 1; k <= 8; k++) if (fall_resp[k] === 1'b1) return k;
+    return 0;
+  endfunction
+
+  // element 0 of a chain was in flight when core_rst_n fell after edge
+  // after. last is the E number of the edge that sampled its last response
+  // cycle, below 1 when it ended before the fall.
+  task automatic judge_in_flight(input int after, input logic [31:0] held, output int last);
+    int    resp;
+    int    rose;
+    string what;
+    resp = u_ahb.chain_resp[0];
+    what = $sformatf("%s 0x%03x", pick(u_ahb.chain_write[0], "write", "read"), u_ahb.chain_addr[0]);
+    last = u_ahb.chain_end[0] - after;
+    if (resp != u_ahb.OKAY && resp != u_ahb.ERROR) begin
+      fail($sformatf("%s in flight at the fall of core_rst_n ended with %s", what, response_name(resp)));
+      return;
+    end
+    if (last > 5)
+      fail($sformatf("%s in flight at the fall of core_rst_n ended with %s sampled at E%0d, after E5",
+                     what, response_name(resp), last));
+    if (last >= 1 && resp == u_ahb.ERROR) begin
+      rose = hresp_rose();
+      if (rose == 0 || rose > 4)
+        fail($sformatf("%s in flight at the fall of core_rst_n: ahb_hresp still low after E3", what));
+    end
+    if (resp == u_ahb.OKAY && !u_ahb.chain_write[0] && u_ahb.chain_rdata[0] !== held)
+      fail($sformatf("%s ended with OKAY at E%0d and returned 0x%08x, the register held 0x%08x before the reset",
+                     what, last, u_ahb.chain_rdata[0], held));
+  endtask
+
+  task automatic later_after_release(input int a, input int b, input int c);
+    int performed;
+    int refused;
+    plan_later(0, a, b, c);
+    u_ahb.chain(LATER, 1'b0);
+    judge_later(0, LATER, performed, refused);
+    if (performed < 4)
+      fail($sformatf("%0d of %0d transfers after the release were performed", performed, LATER));
+  endtask
+
+  // first cycle after the response, then the release
+  task automatic long_reset_tail(input int extra, input int hold, input int a, input int b, input int c);
+    logic [31:0] data;
+    int          resp;
+    int          cycles;
+    #0.2;
+    u_ahb.transfer(1'b1, 12'(SCRATCH[extra]), scratch_value(extra), 3'd2, 1'b1, data, resp, cycles);
+    if (resp != u_ahb.ERROR)
+      fail($sformatf("write 0x%03x in the first cycle after the response ended with %s, the core is in reset",
+                     SCRATCH[extra], response_name(resp)));
+    repeat (hold) @(posedge hclk);
+    release_core();
+    later_after_release(a, b, c);
+    scratch_expect();
+  endtask
+
+  task automatic test_clock_stop();
+    logic [31:0] data;
+    int          resp;
+    int          cycles;
+    int          last;
+
+    source_run = 1'b0;
+    case_name = "clock stop";
+    scratch_fill();
+    for (int n = 0; n < 4; n++) begin
+      bit          write;
+      bit          at_once;
+      logic [31:0] held;
+      write = n % 2 == 1;
+      at_once = n >= 2;
+      case_name = $sformatf("clock stop, %s, core_clk stopped %s", pick(write, "write", "read"),
+                            pick(at_once, "in the first cycle after the transfer before", "with the bus quiet"));
+      scratch_renew(n, held);
+
+      // Stopped at once, core_clk leaves the crossing of the write before
+      // open and the bridge waits on it. 24 cycles let the crossing close.
+      if (!at_once) repeat (24) @(posedge hclk);
+      core_clk_run = 1'b0;
+      repeat (4) @(posedge hclk);
+      chain_set(0, write, SCRATCH[n], scratch_value(n));
+      chain_set(1, 1'b1, SCRATCH[4 + n], scratch_value(4 + n));
+      fork
+        u_ahb.chain(2, 1'b0);
+        fall_after(4, 0.9, 0.0, 1'b0);
+      join
+      judge_in_flight(4, held, last);
+      if (u_ahb.chain_resp[0] == u_ahb.OKAY)
+        fail("transfer in flight with core_clk stopped ended with OKAY");
+      else if (u_ahb.chain_resp[0] == u_ahb.ERROR && last < 1)
+        fail("transfer ended before the fall of core_rst_n, with core_clk stopped");
+      if (u_ahb.chain_resp[1] != u_ahb.ERROR)
+        fail($sformatf("write offered at once after the response ended with %s, the core is in reset",
+                       response_name(u_ahb.chain_resp[1])));
+      $display("%s: %s sampled at E%0d, hresp high from E%0d, next transfer %s", case_name,
+               response_name(u_ahb.chain_resp[0]), last, hresp_rose(), response_name(u_ahb.chain_resp[1]));
+
+      // 10,000 cycles in reset with the bus answering
+      #0.2;
+      u_ahb.transfer(1'b1, 12'(SCRATCH[8 + n]), scratch_value(8 + n), 3'd2, 1'b1, data, resp, cycles);
+      if (resp != u_ahb.ERROR)
+        fail($sformatf("write in the first cycle after the response ended with %s, the core is in reset",
+                       response_name(resp)));
+      for (int slice = 1; slice <= 4; slice++) begin
+        repeat (2500) @(posedge hclk);
+        u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd2, 1'b0, data, resp, cycles);
+        if (resp != u_ahb.ERROR)
+          fail($sformatf("read of ID %0d hclk cycles into the reset ended with %s, the core is in reset",
+                         2500 * slice, response_name(resp)));
+      end
+
+      // clock first, then the reset
+      core_clk_run = 1'b1;
+      repeat (8) @(posedge core_clk);
+      release_core();
+      later_after_release((n + 1) % 4, 4 + (n + 1) % 4, 8 + (n + 1) % 4);
+      scratch_expect();
+    end
+  endtask
+
+  // Waits for the hclk edge before a launch that puts the fall, ahead of the
+  // launch edge, in the given quarter of the core cycle. The fall keeps 20 ps
+  // from the ends of the quarter, clear of the 5 ps move in fall.
+  task automatic align_core_quarter(input real ahead, input int quarter);
+    real phase;
+    real start;
+    for (int k = 0; k < 200; k++) begin
+      @(posedge hclk);
+      phase = $realtime + hclk_period_ns + ahead - core_rise_ns;
+      phase = phase - period_ns * $floor(phase / period_ns);
+      start = quarter * period_ns / 4.0;
+      if (phase > start + 0.02 && phase < start + period_ns / 4.0 - 0.02) return;
+    end
+    fail($sformatf("no launch edge in 200 hclk cycles puts the fall in quarter %0d of the core cycle", quarter));
+  endtask
+
+  // With shift at 0 or above, pulse m falls in quarter m + shift of the core
+  // cycle. Otherwise the core phase is wherever the clocks put it.
+  task automatic test_pulse_phases(input int shift);
+    string sweep;
+    int    in_flight;
+    int    refused_in_flight;
+    int    most_refused;
+    int    latest;
+    bit    hclk_quarter [4];
+    bit    core_quarter [4];
+    bit    spans_core [2];
+    bit    spans_hclk [2];
+
+    source_run = 1'b0;
+    case_name = "pulse phases";
+    in_flight = 0;
+    refused_in_flight = 0;
+    most_refused = 0;
+    latest = 0;
+    hclk_quarter = '{4{1'b0}};
+    core_quarter = '{4{1'b0}};
+    spans_core = '{2{1'b0}};
+    spans_hclk = '{2{1'b0}};
+    scratch_fill();
+    for (int n = 0; n < 48; n++) begin
+      bit          write;
+      int          m;
+      int          after;
+      int          target;
+      int          last;
+      int          performed;
+      int          refused;
+      real         delay;
+      real         width;
+      int          quarter;
+      logic [31:0] held;
+      m = n / 2;
+      write = n % 2 == 1;
+      after = 1 + m % 3;
+      delay = hclk_period_ns * ((((m / 3) * 5) % 8) + 0.5) / 8.0;
+      width = 0.2 + 0.3 * (m % 4);
+      target = n % 12;
+      quarter = (m + shift) % 4;
+      case_name = $sformatf("pulse %0d, %s, hclk %0.1f ns", n, pick(write, "write", "read"), hclk_period_ns);
+      if (shift >= 0) case_name = $sformatf("%s, core quarter %0d", case_name, quarter);
+
+      scratch_renew(target, held);
+      chain_set(0, write, SCRATCH[target], scratch_value(target));
+      plan_later(1, (target + 1) % 12, (target + 5) % 12, (target + 9) % 12);
+      if (shift >= 0) align_core_quarter(after * hclk_period_ns + delay, quarter);
+      fork
+        u_ahb.chain(1 + LATER, 1'b0);
+        fall_after(after, delay, width, 1'b0);
+      join
+      if (shift >= 0 && int'($floor(4.0 * fall_core_phase / period_ns)) != quarter)
+        fail($sformatf("the pulse fell %0.3f ns after a core edge, outside quarter %0d", fall_core_phase, quarter));
+      judge_in_flight(after, held, last);
+      if (last < 1) fail($sformatf("%s ended before the pulse", pick(write, "write", "read")));
+      judge_later(1, LATER, performed, refused);
+      if (performed < 4) fail($sformatf("%0d of %0d later transfers were performed", performed, LATER));
+      scratch_expect();
+
+      $display("%s: %0.2f ns pulse %0.2f ns after an hclk edge and %0.2f ns after a core edge, %s at E%0d, later %0d ERROR and %0d OKAY",
+               case_name, width, fall_hclk_phase, fall_core_phase, response_name(u_ahb.chain_resp[0]), last,
+               refused, performed);
+      if (refused > most_refused) most_refused = refused;
+      if (last >= 1) begin
+        in_flight++;
+        if (u_ahb.chain_resp[0] == u_ahb.ERROR) refused_in_flight++;
+        if (last > latest) latest = last;
+        hclk_quarter[int'($floor(4.0 * fall_hclk_phase / hclk_period_ns)) % 4] = 1'b1;
+        core_quarter[int'($floor(4.0 * fall_core_phase / period_ns)) % 4] = 1'b1;
+        spans_core[fall_core_phase + width >= period_ns] = 1'b1;
+        spans_hclk[fall_hclk_phase + width >= hclk_period_ns] = 1'b1;
+      end
+    end
+
+    sweep = $sformatf("hclk %0.1f ns", hclk_period_ns);
+    if (shift >= 0) sweep = $sformatf("%s, core quarters shifted by %0d", sweep, shift);
+    case_name = {"pulse phases, ", sweep};
+    $display("pulses under 48 transfers at %s: %0d in flight, %0d of them ended with ERROR, responses ended by E%0d, at most %0d later ERROR",
+             sweep, in_flight, refused_in_flight, latest, most_refused);
+    if (refused_in_flight == 0) fail("no transfer in flight at a pulse ended with ERROR");
+    for (int q = 0; q < 4; q++) begin
+      if (!hclk_quarter[q]) fail($sformatf("no pulse under a transfer in quarter %0d of the hclk cycle", q));
+      if (!core_quarter[q]) fail($sformatf("no pulse under a transfer in quarter %0d of the core cycle", q));
+    end
+    if (!spans_core[0] || !spans_core[1] || !spans_hclk[0] || !spans_hclk[1])
+      fail("pulses do not both span and miss a rising edge of each clock");
+  endtask
+
+  task automatic test_bridge_states();
+    logic [31:0] data;
+    int          resp;
+    int          cycles;
+    int          last;
+    int          performed;
+    int          refused;
+    int          outcomes [2][3];
+    bit          found;
+    int          start;
+    int          first_okay;
+    int          errors_seen;
+    int          latest;
+
+    source_run = 1'b0;
+    case_name = "bridge states";
+    scratch_fill();
+
+    // idle, with the address phase in the cycle of the fall
+    for (int n = 0; n < 6; n++) begin
+      real delay;
+      real width;
+      int  target;
+      logic [31:0] held;
+      delay = 0.4 + 0.8 * (n % 3);
+      width = n < 3 ? 0.0 : 0.7;
+      target = n % 12;
+      scratch_renew(target, held);
+      case_name = $sformatf("idle, write with core_rst_n %s %0.1f ns into its address phase",
+                            pick(width > 0.0, "pulsed", "falling"), delay);
+      chain_set(0, 1'b1, SCRATCH[target], scratch_value(target));
+      plan_later(1, (target + 1) % 12, (target + 2) % 12, (target + 3) % 12);
+      fork
+        u_ahb.chain(1 + LATER, 1'b0);
+        fall_after(0, delay, width, 1'b0);
+      join
+      judge_in_flight(0, held, last);
+      if (u_ahb.chain_resp[0] == u_ahb.OKAY) fail("write ended with OKAY, expected ERROR");
+      judge_later(1, LATER, performed, refused);
+      if (width > 0.0) begin
+        if (performed < 4) fail($sformatf("%0d of %0d later transfers were performed", performed, LATER));
+        scratch_expect();
+      end else begin
+        if (performed != 0) fail($sformatf("%0d later transfers were performed with the core in reset", performed));
+        long_reset_tail((target + 4) % 12, 8, (target + 5) % 12, (target + 6) % 12, (target + 7) % 12);
+      end
+    end
+
+    // each cycle of the data phase, so before the answer, after it and in RESPOND
+    for (int kind = 0; kind < 2; kind++) outcomes[kind] = '{0, 0, 0};
+    latest = 0;
+    for (int n = 0; n < 48; n++) begin
+      bit          write;
+      int          after;
+      int          target;
+      real         delay;
+      logic [31:0] held;
+      write = n % 2 == 1;
+      after = 1 + (n / 2) % 12;
+      delay = n < 24 ? 0.4 : 1.6;
+      target = n % 12;
+      case_name = $sformatf("data phase, %s with core_rst_n falling %0.1f ns after edge %0d", pick(write, "write", "read"),
+                            delay, after);
+      scratch_renew(target, held);
+      // a read of ID next, so that a fall after the end leaves no write in flight
+      chain_set(0, write, SCRATCH[target], scratch_value(target));
+      chain_set(1, 1'b0, ID, 32'h0);
+      plan_later(2, (target + 1) % 12, (target + 2) % 12, (target + 3) % 12);
+      fork
+        u_ahb.chain(2 + LATER, 1'b0);
+        fall_after(after, delay, 0.0, 1'b0);
+      join
+      judge_in_flight(after, held, last);
+      if (last >= 1 && u_ahb.chain_resp[1] != u_ahb.ERROR)
+        fail($sformatf("read of ID offered at once ended with %s, the core is in reset",
+                       response_name(u_ahb.chain_resp[1])));
+      else if (u_ahb.chain_resp[1] != u_ahb.OKAY && u_ahb.chain_resp[1] != u_ahb.ERROR)
+        fail($sformatf("read of ID in flight at the fall of core_rst_n ended with %s",
+                       response_name(u_ahb.chain_resp[1])));
+      else if (last < 1 && u_ahb.chain_end[1] - after > 5)
+        fail($sformatf("read of ID in flight at the fall of core_rst_n ended with %s sampled at E%0d, after E5",
+                       response_name(u_ahb.chain_resp[1]), u_ahb.chain_end[1] - after));
+      else if (u_ahb.chain_resp[1] == u_ahb.OKAY && u_ahb.chain_rdata[1][31:8] !== 24'h4C3244)
+        fail($sformatf("read of ID offered at once returned 0x%08x", u_ahb.chain_rdata[1]));
+      judge_later(2, LATER, performed, refused);
+      if (performed != 0) fail($sformatf("%0d later transfers were performed with the core in reset", performed));
+      if (last >= 1) begin
+        if (last > latest) latest = last;
+        if (u_ahb.chain_resp[0] == u_ahb.ERROR) outcomes[write][0]++;
+        else if (u_ahb.chain_resp[0] == u_ahb.OKAY && last >= 2) outcomes[write][1]++;
+        else if (u_ahb.chain_resp[0] == u_ahb.OKAY) outcomes[write][2]++;
+      end
+      long_reset_tail((target + 4) % 12, 8, (target + 5) % 12, (target + 6) % 12, (target + 7) % 12);
+    end
+    case_name = "data phase";
+    $display("responses in flight at a core reset ended by E%0d", latest);
+    for (int kind = 0; kind < 2; kind++) begin
+      $display("%s in flight at a core reset: %0d ERROR, %0d OKAY with the fall in the wait states, %0d OKAY with it in the response cycle",
+               pick(kind, "writes", "reads"), outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
+      if (outcomes[kind][0] == 0 || outcomes[kind][1] == 0 || outcomes[kind][2] == 0)
+        fail($sformatf("%s: the falls did not meet a wait state before the answer, one after it and the response cycle",
+                       pick(kind, "writes", "reads")));
+    end
+
+    // in the first and in the second cycle of an ERROR response
+    for (int second = 0; second < 2; second++) begin
+      int target;
+      target = 6 + second;
+      case_name = $sformatf("ERROR response, core_rst_n falling in its %s cycle", pick(second, "second", "first"));
+      chain_set(0, 1'b1, SCRATCH[target], scratch_value(target));
+      u_ahb.chain_size[0] = 3'd1;
+      plan_later(1, (target + 1) % 12, (target + 2) % 12, (target + 3) % 12);
+      fork
+        u_ahb.chain(1 + LATER, 1'b0);
+        begin
+          wait_error_cycle(second, found, start);
+          if (!found) fail("no ERROR response to a write of hsize 1");
+          #0.2;
+          fall(0.0, 1'b0);
+        end
+      join
+      if (u_ahb.chain_resp[0] != u_ahb.ERROR)
+        fail($sformatf("write of hsize 1 ended with %s", response_name(u_ahb.chain_resp[0])));
+      judge_later(1, LATER, performed, refused);
+      if (performed != 0) fail($sformatf("%0d later transfers were performed with the core in reset", performed));
+      long_reset_tail((target + 4) % 12, 8, (target + 5) % 12, (target + 6) % 12, (target + 7) % 12);
+    end
+
+    // hresetn with core_rst_n, core_clk running and stopped
+    for (int stopped = 0; stopped < 2; stopped++) begin
+      int target;
+      target = 8 + stopped;
+      case_name = $sformatf("core_rst_n with hresetn in the wait states, core_clk %s", pick(stopped, "stopped", "running"));
+      repeat (24) @(posedge hclk);
+      if (stopped) core_clk_run = 1'b0;
+      repeat (4) @(posedge hclk);
+      chain_set(0, 1'b1, SCRATCH[target], scratch_value(target));
+      fork
+        u_ahb.chain(1, 1'b0);
+        fall_after(3, 0.7, 0.0, 1'b1);
+      join
+      if (u_ahb.chain_resp[0] != u_ahb.ABORTED)
+        fail($sformatf("write ended with %s, expected the master to drop it at hresetn",
+                       response_name(u_ahb.chain_resp[0])));
+      check_idle_in_hresetn(12);
+      @(posedge hclk);
+      #0.1;
+      hresetn = 1'b1;
+      if (stopped) begin
+        // the first transfer after hresetn rises, the core still in reset
+        u_ahb.transfer(1'b1, 12'(SCRATCH[target + 2]), scratch_value(target + 2), 3'd2, 1'b1, data, resp, cycles);
+        if (resp != u_ahb.ERROR)
+          fail($sformatf("write in the first cycle after hresetn rose ended with %s, the core is in reset",
+                         response_name(resp)));
+        u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd2, 1'b0, data, resp, cycles);
+        if (resp != u_ahb.ERROR)
+          fail($sformatf("read of ID with the core in reset ended with %s", response_name(resp)));
+        core_clk_run = 1'b1;
+        repeat (8) @(posedge core_clk);
+        release_core();
+      end else begin
+        core_rst_n = 1'b1;
+      end
+      later_after_release(0, 1, 2);
+      scratch_expect();
+    end
+
+    // hresetn alone, in the first and in the second cycle of the ERROR
+    // response to a core reset pulse
+    for (int second = 0; second < 2; second++) begin
+      int target;
+      target = 3 + second;
+      case_name = $sformatf("hresetn in the %s cycle of the ERROR response", pick(second, "second", "first"));
+      chain_set(0, 1'b0, SCRATCH[target], 32'h0);
+      fork
+        u_ahb.chain(1, 1'b0);
+        fall_after(2, 0.6, 0.8, 1'b0);
+        begin
+          wait_error_cycle(second, found, start);
+          if (!found) begin
+            fail("no ERROR response to the read in flight at a core reset pulse");
+          end else begin
+            #0.2;
+            hresetn = 1'b0;
+            check_idle_in_hresetn(6);
+            @(posedge hclk);
+            #0.1;
+            hresetn = 1'b1;
+          end
+        end
+      join
+      if (found && u_ahb.chain_resp[0] != u_ahb.ABORTED)
+        fail($sformatf("read ended with %s, expected the master to drop it at hresetn",
+                       response_name(u_ahb.chain_resp[0])));
+      if (found && start - 2 > 3)
+        fail($sformatf("read in flight at the fall of core_rst_n: ahb_hresp rose after E%0d, not by E3", start - 2));
+      later_after_release(5, 6, 7);
+      scratch_expect();
+    end
+
+    // the first cycles after the core is ready again
+    first_okay = -1;
+    errors_seen = 0;
+    for (int d = 0; d < 32; d++) begin
+      int target;
+      target = d % 12;
+      case_name = $sformatf("two writes and reads %0d hclk cycles after the release", d);
+      @(posedge hclk);
+      #0.9;
+      fall(0.0, 1'b0);
+      repeat (12) @(posedge hclk);
+      release_core();
+      repeat (d) @(posedge hclk);
+      // a second write shows the first performed again
+      for (int t = 0; t < 4; t++) begin
+        chain_set(t, t % 2 == 0, SCRATCH[target], t % 2 == 0 ? scratch_value(target) : 32'h0);
+        later_index[t] = target;
+      end
+      u_ahb.chain(4, 1'b0);
+      judge_later(0, 4, performed, refused);
+      if (performed == 4 && first_okay < 0) first_okay = d;
+      if (refused > 0) errors_seen++;
+      wait_core_ready();
+      scratch_expect();
+    end
+    case_name = "ready again";
+    $display("writes and reads after the release: ERROR at %0d of 32 offsets, all four performed from %0d cycles",
+             errors_seen, first_okay);
+    if (first_okay < 0 || errors_seen == 0)
+      fail("the transfers after the release were never both refused and performed");
+
+    // short pulses at this hclk
+    test_pulse_phases(-1);
+  endtask
+
+  // between sweeps, with the bus idle
+  task automatic set_hclk_period(input real ns);
+    @(negedge hclk);
+    hclk_period_ns = ns;
+  endtask
+
+  // pulse_phases at the run's hclk, then at each period of +pulse_hclk_ns
+  // with the falls moved through the four quarters of the core cycle
+  task automatic pulse_sweeps();
+    string list;
+    int    start;
+    real   ns;
+    test_pulse_phases(-1);
+    if (!$value$plusargs("pulse_hclk_ns=%s", list)) return;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        ns = list.substr(start, i - 1).atoreal();
+        if (ns < 1.0) begin
+          fail($sformatf("+pulse_hclk_ns=%s: \"%s\" is no hclk period", list, list.substr(start, i - 1)));
+          return;
+        end
+        set_hclk_period(ns);
+        for (int shift = 0; shift < 4; shift++) test_pulse_phases(shift);
+        start = i + 1;
+      end
+    end
+  endtask
+
+  task automatic run_reset_test(string name);
+    case (name)
+      "clock_stop": test_clock_stop();
+      "pulse_phases": pulse_sweeps();
+      "bridge_states": test_bridge_states();
+      default: fail($sformatf("no test %s", name));
+    endcase
+  endtask
+
   // watchdog
   initial begin
     real limit_ns;
@@ -1389,6 +2103,7 @@ module l2dl_tb;
   // main
   initial begin
     string next_case;
+    string chained;
     core_rst_n = 1'b0;
     hresetn = 1'b0;
     scan_mode = 1'b0;
@@ -1422,11 +2137,12 @@ module l2dl_tb;
       "core_reset": case_name = "mix2";
       "hclk_reset": case_name = "mix1";
       "short_reset": case_name = "sdap";
+      "clock_stop", "pulse_phases", "bridge_states": case_name = "tiny";
       default: case_name = test_name;
     endcase
     void'($value$plusargs("case=%s", case_name));
-    $display("test %s, case %s, seed %0d, core period %0.3f ns, hclk offset %0.3f ns, stall %0d, axi error %0d",
-             test_name, case_name, seed, period_ns, hclk_offset_ns, stall, axi_error);
+    $display("test %s, case %s, seed %0d, core period %0.3f ns, hclk period %0.3f ns, hclk offset %0.3f ns, stall %0d, axi error %0d",
+             test_name, case_name, seed, period_ns, hclk_period_ns, hclk_offset_ns, stall, axi_error);
 
     load_case();
 
@@ -1439,6 +2155,8 @@ module l2dl_tb;
     #0.3;
     hresetn = 1'b1;
     repeat (4) @(posedge hclk);
+    // transfers end with ERROR until the bridge sees the core ready
+    wait_core_ready();
 
     case (test_name)
       "core_reset": test_core_reset();
@@ -1446,6 +2164,7 @@ module l2dl_tb;
       "short_reset": test_short_reset();
       "ringfull": test_ring_waits();
       "rekey": test_rekey();
+      "clock_stop", "pulse_phases", "bridge_states": run_reset_test(test_name);
       default: run_case();
     endcase
     // second case
@@ -1453,6 +2172,7 @@ module l2dl_tb;
       restart(next_case, 1'b0);
       run_case();
     end
+    if ($value$plusargs("chain=%s", chained)) run_reset_test(chained);
     finish_run();
   end
 
