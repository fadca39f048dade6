module count_window (
  input  logic        clk,
  input  logic [31:0] rx_deliv,
  input  logic        sn_long,
  input  logic [17:0] sn,
  output logic [31:0] count
);

  // hfn candidates, formed while the sn is still being decoded
  logic        deliv_long;
  logic [17:0] deliv_sn;
  logic [19:0] hfn_same;
  logic [13:0] long_up;
  logic [13:0] long_down;
  logic [19:0] short_up;
  logic [19:0] short_down;

  always_ff @(posedge clk) begin
    deliv_long <= sn_long;
    deliv_sn <= rx_deliv[17:0];
    hfn_same <= rx_deliv[31:12];
    long_up <= rx_deliv[31:18] + 14'd1;
    long_down <= rx_deliv[31:18] - 14'd1;
    short_up <= rx_deliv[31:12] + 20'd1;
    short_down <= rx_deliv[31:12] - 20'd1;
  end

  // window edges without an adder, SN(RX_DELIV) -/+ 2^(n-1) flips its top bit
  logic long_next;
  logic long_previous;
  logic short_next;
  logic short_previous;

  assign long_next = deliv_sn[17] && (sn < {1'b0, deliv_sn[16:0]});
  assign long_previous = !deliv_sn[17] && (sn >= {1'b1, deliv_sn[16:0]});
  assign short_next = deliv_sn[11] && (sn[11:0] < {1'b0, deliv_sn[10:0]});
  assign short_previous = !deliv_sn[11] && (sn[11:0] >= {1'b1, deliv_sn[10:0]});

  logic [13:0] hfn_long;
  logic [19:0] hfn_short;

  always_comb begin
    if (long_next) begin
      hfn_long = long_up;
    end else if (long_previous) begin
      hfn_long = long_down;
    end else begin
      hfn_long = hfn_same[19:6];
    end
    if (short_next) begin
      hfn_short = short_up;
    end else if (short_previous) begin
      hfn_short = short_down;
    end else begin
      hfn_short = hfn_same;
    end
  end

  always_ff @(posedge clk) begin
    count <= deliv_long ? {hfn_long, sn} : {hfn_short, sn[11:0]};
  end

endmodule
