module mac_step (
  input  logic [33:0][7:0] window,
  input  logic [4:0]       position,
  input  logic [12:0]      offset,
  output logic [5:0]       lcid,
  output logic             f,
  output logic [1:0]       header_length,
  output logic [15:0]      length_field,
  output logic             fixed,
  output logic [2:0]       fixed_size,
  output logic             padding,
  output logic             reserved,
  output logic [13:0]      next_offset
);

  // parallel byte select
  logic [31:0][6:0] lane_first;
  logic [31:0][7:0] lane_second;
  logic [31:0][7:0] lane_third;
  logic [6:0]       first;
  logic [7:0]       second;
  logic [7:0]       third;

  for (genvar i = 0; i < 32; i++) begin : g_lane
    assign lane_first[i] = window[i][6:0];
    assign lane_second[i] = window[i + 1];
    assign lane_third[i] = window[i + 2];
  end

  assign first = lane_first[position];
  assign second = lane_second[position];
  assign third = lane_third[position];

  assign lcid = first[5:0];
  assign f = first[6];

  // lcid classes
  logic length_coded;

  always_comb begin
    length_coded = 1'b0;
    fixed = 1'b0;
    fixed_size = 3'd0;
    padding = 1'b0;
    reserved = 1'b0;
    case (lcid)
      6'd47, 6'd48, 6'd51, 6'd52: begin
        fixed = 1'b1;
        fixed_size = 3'd2;
      end
      6'd49: begin
        fixed = 1'b1;
        fixed_size = 3'd3;
      end
      6'd56, 6'd58, 6'd61: begin
        fixed = 1'b1;
        fixed_size = 3'd1;
      end
      6'd57: begin
        fixed = 1'b1;
        fixed_size = 3'd4;
      end
      6'd59, 6'd60: begin
        fixed = 1'b1;
      end
      6'd62: begin
        fixed = 1'b1;
        fixed_size = 3'd6;
      end
      6'd63: begin
        padding = 1'b1;
      end
      6'd50, 6'd53, 6'd54, 6'd55: begin
        length_coded = 1'b1;
      end
      default: begin
        length_coded = lcid <= 6'd32;
        reserved = lcid > 6'd32;
      end
    endcase
  end

  assign header_length = fixed ? 2'd1 : {1'b1, f};
  assign length_field = f ? {second, third} : {8'd0, second};

  // next offset per subheader form, with the offset sums formed ahead of the
  // late bytes and a carry select at bit 8 to keep them off a long carry chain
  logic [13:0] base_fixed;
  logic [13:0] base_short;
  logic [13:0] base_long;
  logic [5:0]  base_fixed_carry;
  logic [5:0]  base_short_carry;

  assign base_fixed = {1'b0, offset} + 14'd1;
  assign base_short = {1'b0, offset} + 14'd2;
  assign base_long = {1'b0, offset} + 14'd3;
  assign base_fixed_carry = base_fixed[13:8] + 6'd1;
  assign base_short_carry = base_short[13:8] + 6'd1;

  logic [8:0]  low_fixed;
  logic [8:0]  low_short;
  logic [8:0]  low_long;
  logic [8:0]  high_long;
  logic [8:0]  high_long_carry;
  logic [16:0] next_fixed;
  logic [16:0] next_short;
  logic [16:0] next_long;
  logic [16:0] next_sum;

  assign low_fixed = {1'b0, base_fixed[7:0]} + {6'd0, fixed_size};
  assign low_short = {1'b0, base_short[7:0]} + {1'b0, second};
  assign low_long = {1'b0, base_long[7:0]} + {1'b0, third};
  assign high_long = {3'd0, base_long[13:8]} + {1'b0, second};
  assign high_long_carry = {3'd0, base_long[13:8]} + {1'b0, second} + 9'd1;

  assign next_fixed = {3'd0, low_fixed[8] ? base_fixed_carry : base_fixed[13:8], low_fixed[7:0]};
  assign next_short = {3'd0, low_short[8] ? base_short_carry : base_short[13:8], low_short[7:0]};
  assign next_long = {low_long[8] ? high_long_carry : high_long, low_long[7:0]};

  always_comb begin
    if (!length_coded) begin
      next_sum = next_fixed;
    end else if (f) begin
      next_sum = next_long;
    end else begin
      next_sum = next_short;
    end
  end

  // offsets past 8191 saturate, which is past every block
  assign next_offset = {|next_sum[16:13], next_sum[12:0]};

endmodule
