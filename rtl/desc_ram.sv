module desc_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mac_wvalid,
  output logic        mac_wready,
  input  logic [63:0] mac_wdata,
  input  logic        rlc_wvalid,
  output logic        rlc_wready,
  input  logic [63:0] rlc_wdata,
  input  logic        pdcp_wvalid,
  output logic        pdcp_wready,
  input  logic [63:0] pdcp_wdata,
  output logic        mac_rvalid,
  input  logic        mac_rready,
  output logic [63:0] mac_rdata,
  output logic        rlc_rvalid,
  input  logic        rlc_rready,
  output logic [63:0] rlc_rdata,
  output logic        pdcp_rvalid,
  input  logic        pdcp_rready,
  output logic [63:0] pdcp_rdata
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  descriptor_fifo u_mac (
    .clk     (clk),
    .scan_en (scan_en),
    .rst_q   (rst_q),
    .wvalid  (mac_wvalid),
    .wready  (mac_wready),
    .wdata   (mac_wdata),
    .rvalid  (mac_rvalid),
    .rready  (mac_rready),
    .rdata   (mac_rdata)
  );

  descriptor_fifo u_rlc (
    .clk     (clk),
    .scan_en (scan_en),
    .rst_q   (rst_q),
    .wvalid  (rlc_wvalid),
    .wready  (rlc_wready),
    .wdata   (rlc_wdata),
    .rvalid  (rlc_rvalid),
    .rready  (rlc_rready),
    .rdata   (rlc_rdata)
  );

  descriptor_fifo u_pdcp (
    .clk     (clk),
    .scan_en (scan_en),
    .rst_q   (rst_q),
    .wvalid  (pdcp_wvalid),
    .wready  (pdcp_wready),
    .wdata   (pdcp_wdata),
    .rvalid  (pdcp_rvalid),
    .rready  (pdcp_rready),
    .rdata   (pdcp_rdata)
  );

endmodule
