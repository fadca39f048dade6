module descriptor_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_q,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata
);

  // entries held in the macro, not yet read from it
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       stored;
  logic       full;
  logic       push;

  assign stored = write_pointer != read_pointer;
  assign full = (write_pointer[6:0] == read_pointer[6:0]) & (write_pointer[7] != read_pointer[7]);
  assign wready = ~full & ~rst_q;
  assign push = wvalid & wready;

  // output buffer of two entries, head first
  logic [1:0]  held;
  logic        fetching;
  logic        pop;
  logic        fetch;
  logic [63:0] head;
  logic [63:0] second;
  logic [63:0] ram_data;

  assign rvalid = (held != 2'd0) & ~rst_q;
  assign rdata = head;
  assign pop = rvalid & rready;

  // the read and write addresses never meet, since a word is read only after
  // the cycle it was written in
  assign fetch = stored & ~rst_q & ((2'(held) + 2'(fetching) < 2'd2) | pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetching <= 1'b0;
      held <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      fetching <= fetch;
      held <= held + 2'(fetching) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fetching && (held == 2'd0 || (held == 2'd1 && pop))) begin
      head <= ram_data;
    end else if (pop) begin
      head <= second;
    end
    if (fetching) begin
      second <= ram_data;
    end
  end

  sram_2p_128x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (push),
    .waddr   (write_pointer[6:0]),
    .wdata   (wdata),
    .ren     (fetch),
    .raddr   (read_pointer[6:0]),
    .rdata   (ram_data)
  );

endmodule
