module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         wr_avail,
  output logic         wr_valid,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         commit_valid,
  output logic [13:0]  commit_length,
  output logic         commit_oversize,
  output logic         ev_oversize
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // acceptance at the port
  logic in_block;
  logic commit_pending;
  logic ready;
  logic accept;

  // a new block waits one cycle after a commit so that wr_avail already
  // reflects the next half
  assign ready = enable & (in_block | (wr_avail & ~commit_pending));
  assign s_axis_tready = ready & ~rst_q & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_block <= 1'b0;
    end else if (accept) begin
      in_block <= ~s_axis_tlast;
    end
  end

  // port registers
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
  end

  // beat count and oversize drop
  logic [8:0] beat_count;
  logic       dropping;
  logic       store;
  logic       block_full;
  logic [4:0] keep_bytes;

  assign store = beat_valid & ~dropping;
  assign block_full = beat_count == 9'd511;
  assign commit_pending = store & (beat_last | block_full);

  always_comb begin
    keep_bytes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      keep_bytes = keep_bytes + 5'(beat_keep[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_count <= '0;
      dropping <= 1'b0;
    end else if (beat_valid) begin
      if (dropping) begin
        dropping <= ~beat_last;
      end else if (beat_last) begin
        beat_count <= '0;
      end else if (block_full) begin
        beat_count <= '0;
        dropping <= 1'b1;
      end else begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // write and commit
  assign wr_valid = store & ~rst_q;
  assign wr_addr = beat_count;
  assign wr_data = beat_data;
  assign commit_valid = commit_pending & ~rst_q;
  assign commit_oversize = ~beat_last;
  assign commit_length = beat_last ? {1'b0, beat_count, 4'b0} + 14'(keep_bytes) : 14'd8192;
  assign ev_oversize = commit_pending & ~beat_last & ~rst_q;

endmodule
