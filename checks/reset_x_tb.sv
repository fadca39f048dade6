`timescale 1ns/1ps

module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;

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

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  l2dl dut (.*);

  // 850 MHz and 400 MHz, unrelated phases
  always #0.588 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  int unknown = 0;

  task automatic report(input string name, input logic value);
    $display("  %s %b", name, value);
    if (!known(value)) unknown++;
  endtask

  initial begin
    repeat (8) @(posedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // two sync stages, registered copies, pipelines
    repeat (40) @(posedge hclk);
    #0.1;

    $display("control outputs after reset");
    report("s_axis_tready", s_axis_tready);
    report("m_axi_awvalid", m_axi_awvalid);
    report("m_axi_wvalid", m_axi_wvalid);
    report("m_axi_wlast", m_axi_wlast);
    report("m_axi_bready", m_axi_bready);
    report("ahb_hreadyout", ahb_hreadyout);
    report("ahb_hresp", ahb_hresp);
    report("irq", irq);

    if (unknown == 0) $display("RESET_X PASS: 8 control outputs known");
    else $display("RESET_X FAIL: %0d of 8 control outputs X or Z", unknown);
    $finish;
  end

endmodule
