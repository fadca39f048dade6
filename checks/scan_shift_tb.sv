`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  int max_length = 2048;
  int pattern_bits = 256;
  int max_imbalance = 1;

  // one 100 MHz shift clock on both clock ports
  logic         shift_clk = 1'b0;
  wire          core_clk = shift_clk;
  wire          hclk = shift_clk;
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire          m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [1:0]   m_axi_bresp = 2'b00;
  logic         m_axi_bvalid = 1'b0;
  wire          m_axi_bready;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;

  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  l2dl dut (.*);

  always #5 shift_clk = ~shift_clk;

  // SE of every scan flop and clock gate
  localparam int FLOPS = scan_enable_pins::FLOPS;
  localparam int GATES = scan_enable_pins::GATES;

  wire [FLOPS-1:0]                   flop_se;
  wire [(GATES > 0 ? GATES : 1)-1:0] gate_se;
  logic                              shifting = 1'b0;
  int                                edges = 0;
  bit                                flop_failed [FLOPS];
  bit                                gate_low [GATES > 0 ? GATES : 1];
  bit                                gate_unknown [GATES > 0 ? GATES : 1];
  int                                flops_failed = 0;
  int                                gates_low = 0;
  int                                gates_unknown = 0;

  scan_enable_taps taps (.flop_se, .gate_se);

  always @(posedge shift_clk) begin
    if (shifting) begin
      edges++;
      if (flop_se !== '1) begin
        for (int k = 0; k < FLOPS; k++) begin
          if (flop_se[k] !== 1'b1 && !flop_failed[k]) begin
            flop_failed[k] = 1'b1;
            flops_failed++;
            $display("scan flop %s: SE is %b at shift edge %0d", scan_enable_pins::flop_names[k], flop_se[k], edges);
          end
        end
      end
      if (gate_se !== '1) begin
        for (int k = 0; k < GATES; k++) begin
          if (gate_se[k] === 1'b0 && !gate_low[k]) begin
            gate_low[k] = 1'b1;
            gates_low++;
            $display("clock gate %s: SE is 0 at shift edge %0d", scan_enable_pins::gate_names[k], edges);
          end else if (gate_se[k] !== 1'b0 && gate_se[k] !== 1'b1 && !gate_unknown[k]) begin
            gate_unknown[k] = 1'b1;
            gates_unknown++;
            $display("clock gate %s: SE is %b at shift edge %0d", scan_enable_pins::gate_names[k], gate_se[k], edges);
          end
        end
      end
    end
  end

  // chain state
  int          length [CHAINS];
  logic        parity [CHAINS];
  int          errors [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] applied [int];

  // scan_out is sampled and scan_in driven at the falling edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge shift_clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    int cycle;
    int found;
    int shortest;
    int longest;
    int failed;
    int netlist_flops;
    int netlist_gates;
    string first_failed;
    string first_unknown;
    string problems [$];
    string verdict;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("max_imbalance=%d", max_imbalance));
    if (!$value$plusargs("netlist_flops=%d", netlist_flops)) netlist_flops = -1;
    if (!$value$plusargs("netlist_gates=%d", netlist_gates)) netlist_gates = -1;
    shifting = 1'b1;

    // flush with zeros
    for (cycle = 0; cycle < max_length + 2; cycle++) shift('0, seen);

    // marker, counted out
    shift('1, seen);
    for (int k = 0; k < CHAINS; k++) begin
      parity[k] = seen[k];
      length[k] = 0;
      errors[k] = 0;
    end
    found = 0;
    for (int k = 0; k < CHAINS; k++) if (!(parity[k] === 1'b0 || parity[k] === 1'b1)) found++;
    for (cycle = 1; cycle <= max_length + 1 && found < CHAINS; cycle++) begin
      shift('0, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 && (parity[k] === 1'b0 || parity[k] === 1'b1) && seen[k] === ~parity[k]) begin
          length[k] = cycle;
          found++;
        end
      end
    end

    // pseudo-random pattern
    for (int k = 0; k < CHAINS; k++) lfsr[k] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (k + 1));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) if (length[k] > longest) longest = length[k];
    for (cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int k = 0; k < CHAINS; k++) begin
        bits[k] = lfsr[k][0];
        lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'hA300_0000 : 32'h0);
      end
      applied[cycle] = bits;
      shift(bits, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && cycle >= length[k]) begin
          if (seen[k] !== (applied[cycle - length[k]][k] ^ parity[k])) errors[k]++;
        end
      end
    end

    // one more rising edge takes the last bits in
    @(negedge shift_clk);
    shifting = 1'b0;

    // report
    failed = 0;
    shortest = max_length + 1;
    $display("chain length parity  errors");
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("%5d   lost      %b       -   after flush scan_out is %b", k, parity[k], parity[k]);
        failed++;
      end else begin
        $display("%5d %6d %6s %7d", k, length[k], parity[k] ? "odd" : "even", errors[k]);
        if (errors[k] > 0) failed++;
        if (length[k] < shortest) shortest = length[k];
      end
    end
    $display("parity is measured after the flush, and every pattern bit is compared with the inversion it implies");
    if (failed > 0) begin
      problems.push_back($sformatf("%0d of %0d chains lost or corrupted", failed, CHAINS));
    end else if (longest - shortest > max_imbalance) begin
      problems.push_back($sformatf("chains from %0d to %0d flops, more than %0d apart", shortest, longest, max_imbalance));
    end

    // SE pins
    $display("scan flops:  %0d SE pins seen (%0d spare), %0d SDFH instances in the netlist, %0d not 1 at some of %0d edges",
             FLOPS, scan_enable_pins::SPARES, netlist_flops, flops_failed, edges);
    $display("clock gates: %0d SE pins seen, %0d ICG instances in the netlist, %0d at 0 and %0d at X or Z at some edge",
             GATES, netlist_gates, gates_low, gates_unknown);
    if (netlist_flops < 0 || netlist_gates < 0) begin
      problems.push_back("no instance counts of the netlist (+netlist_flops, +netlist_gates)");
    end else if (FLOPS != netlist_flops || GATES != netlist_gates) begin
      problems.push_back($sformatf("SE taps on %0d scan flops and %0d clock gates, the netlist has %0d and %0d",
                                   FLOPS, GATES, netlist_flops, netlist_gates));
    end
    if (edges == 0) problems.push_back("no shift edge checked");
    if (flops_failed > 0) begin
      for (int k = FLOPS - 1; k >= 0; k--) if (flop_failed[k]) first_failed = scan_enable_pins::flop_names[k];
      problems.push_back($sformatf("SE not 1 at %0d of %0d scan flops (%s%s)", flops_failed, FLOPS, first_failed,
                                   flops_failed > 1 ? " and others" : ""));
    end
    if (gates_unknown > 0) begin
      for (int k = GATES - 1; k >= 0; k--) if (gate_unknown[k]) first_unknown = scan_enable_pins::gate_names[k];
      problems.push_back($sformatf("SE at X or Z at %0d of %0d clock gates (%s%s)", gates_unknown, GATES, first_unknown,
                                   gates_unknown > 1 ? " and others" : ""));
    end

    if (problems.size() > 0) begin
      verdict = problems[0];
      for (int k = 1; k < problems.size(); k++) verdict = {verdict, ", and ", problems[k]};
      $display("SCAN_SHIFT FAIL: %s", verdict);
    end else begin
      $display("SCAN_SHIFT PASS: %0d chains of %0d to %0d flops shifted %0d bits each, SE at 1 on %0d scan flops at %0d edges",
               CHAINS, shortest, longest, longest + pattern_bits, FLOPS, edges);
    end
    $finish;
  end

endmodule
