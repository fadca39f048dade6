module tb_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  output logic         wr_avail,
  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         commit_valid,
  input  logic [13:0]  commit_length,
  input  logic         commit_oversize,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic [8:0]   rd_index,
  output logic         rd_last,
  output logic [13:0]  rd_length
);

  localparam int PAIRS = 4;

  // five cycles from issue to returned credit, so eight entries keep the
  // read pass at one beat per cycle
  localparam int SKID_DEPTH = 8;
  localparam int SKID_BITS = $clog2(SKID_DEPTH);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // write bus, west end
  logic         write_half;
  logic         west_valid;
  logic [8:0]   west_addr;
  logic [127:0] west_data;
  logic         west_half;
  logic         west_commit;
  logic [13:0]  west_length;
  logic [8:0]   west_last_beat;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_half <= 1'b0;
      west_valid <= 1'b0;
      west_commit <= 1'b0;
    end else begin
      if (commit_valid) begin
        write_half <= ~write_half;
      end
      west_valid <= wr_valid;
      west_commit <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_addr <= wr_addr;
    west_data <= wr_data;
    west_half <= write_half;
    west_length <= commit_length;
  end

  // an empty block still takes one beat
  assign west_last_beat = (west_length == '0) ? '0 : 9'((west_length - 14'd1) >> 4);

  // half state
  logic [1:0]       half_full;
  logic [1:0]       half_issued;
  logic [1:0][13:0] half_length;
  logic [1:0][8:0]  half_last_beat;

  // read issue
  logic                 issue_half;
  logic [8:0]           issue_beat;
  logic [SKID_BITS:0]   outstanding;
  logic                 issue;
  logic                 issue_end;

  assign issue = half_full[issue_half] & ~half_issued[issue_half] & (outstanding < (SKID_BITS+1)'(SKID_DEPTH));
  assign issue_end = issue_beat == half_last_beat[issue_half];

  // read pass output side
  logic       out_half;
  logic [8:0] out_beat;
  logic       pop;
  logic       out_end;

  assign pop = rd_valid & rd_ready;
  assign out_end = pop & rd_last;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      half_full <= '0;
      half_issued <= '0;
      issue_half <= 1'b0;
      issue_beat <= '0;
      out_half <= 1'b0;
      out_beat <= '0;
      outstanding <= '0;
    end else begin
      if (west_commit) begin
        half_full[west_half] <= 1'b1;
      end
      if (issue && issue_end) begin
        half_issued[issue_half] <= 1'b1;
        issue_half <= ~issue_half;
        issue_beat <= '0;
      end else if (issue) begin
        issue_beat <= issue_beat + 9'd1;
      end
      if (out_end) begin
        half_full[out_half] <= 1'b0;
        half_issued[out_half] <= 1'b0;
        out_half <= ~out_half;
        out_beat <= '0;
      end else if (pop) begin
        out_beat <= out_beat + 9'd1;
      end
      outstanding <= outstanding + (SKID_BITS+1)'(issue) - (SKID_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (west_commit) begin
      half_length[west_half] <= west_length;
      half_last_beat[west_half] <= west_last_beat;
    end
  end

  assign wr_avail = ~half_full[write_half] & ~rst_q;

  // macro pairs along the north edge, pair k holds bank k of both halves
  logic [PAIRS-1:0][63:0] channel_data;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int ROW = pair / 2;
    localparam int LANE = pair % 2;

    logic             write_here;
    logic             read_here;
    logic [1:0]       macro_ce;
    logic [1:0]       macro_we;
    logic [1:0][7:0]  macro_addr;
    logic [63:0]      macro_wdata;
    logic [1:0][63:0] macro_rdata;
    logic             read_select;

    assign write_here = west_valid & (west_addr[8] == 1'(ROW));
    assign read_here = issue & (issue_beat[8] == 1'(ROW));

    // pair stage of both buses
    always_ff @(posedge clk) begin
      for (int half = 0; half < 2; half++) begin
        if (rst_q) begin
          macro_ce[half] <= 1'b0;
          macro_we[half] <= 1'b0;
        end else begin
          macro_ce[half] <= (write_here & (west_half == 1'(half))) | (read_here & (issue_half == 1'(half)));
          macro_we[half] <= write_here & (west_half == 1'(half));
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int half = 0; half < 2; half++) begin
        if (write_here && west_half == 1'(half)) begin
          macro_addr[half] <= west_addr[7:0];
        end else begin
          macro_addr[half] <= issue_beat[7:0];
        end
      end
      macro_wdata <= west_data[LANE*64 +: 64];
    end

    sram_sp_256x64 u_half0 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[0]),
      .we      (macro_we[0]),
      .addr    (macro_addr[0]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[0])
    );

    sram_sp_256x64 u_half1 (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[1]),
      .we      (macro_we[1]),
      .addr    (macro_addr[1]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[1])
    );

    // read channel register
    always_ff @(posedge clk) begin
      read_select <= macro_ce[1] & ~macro_we[1];
      channel_data[pair] <= read_select ? macro_rdata[1] : macro_rdata[0];
    end
  end

  // fetch tracking, issue to channel register
  logic [2:0] fetch_valid;
  logic [2:0] fetch_row;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], issue};
    end
    fetch_row <= {fetch_row[1:0], issue_beat[8]};
  end

  // skid buffer, where the read bus leaves the buffer
  logic [SKID_DEPTH-1:0][127:0] skid_data;
  logic [SKID_BITS:0]           skid_write;
  logic [SKID_BITS:0]           skid_read;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      if (fetch_valid[2]) begin
        skid_write <= skid_write + 1'b1;
      end
      if (pop) begin
        skid_read <= skid_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[2]) begin
      if (fetch_row[2]) begin
        skid_data[skid_write[SKID_BITS-1:0]] <= {channel_data[3], channel_data[2]};
      end else begin
        skid_data[skid_write[SKID_BITS-1:0]] <= {channel_data[1], channel_data[0]};
      end
    end
  end

  assign rd_valid = (skid_write != skid_read) & ~rst_q;
  assign rd_data = skid_data[skid_read[SKID_BITS-1:0]];
  assign rd_index = out_beat;
  assign rd_last = out_beat == half_last_beat[out_half];
  assign rd_length = half_length[out_half];

endmodule
