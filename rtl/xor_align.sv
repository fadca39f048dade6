module xor_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pb_valid,
  output logic         pb_ready,
  input  logic [127:0] pb_data,
  input  logic [15:0]  pb_keep,
  input  logic         pb_last,
  input  logic         rng_valid,
  output logic         rng_ready,
  input  logic [12:0]  rng_start,
  input  logic [13:0]  rng_length,
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,
  output logic         eb_valid,
  input  logic         eb_ready,
  output logic [127:0] eb_data,
  output logic [15:0]  eb_keep,
  output logic         eb_last
);

  localparam int RANGE_DEPTH = 4;

  logic rst_q;

  always_ff @(posedge clk) rst_q <= ~rst_n;

  // range fifo, holding first and last byte of each range
  logic [RANGE_DEPTH-1:0][12:0] range_first;
  logic [RANGE_DEPTH-1:0][13:0] range_last;
  logic [2:0]                   range_write_ptr;
  logic [2:0]                   range_read_ptr;
  logic [2:0]                   range_count;
  logic                         range_push;
  logic                         range_pop;

  assign range_count = range_write_ptr - range_read_ptr;
  assign rng_ready = (range_count != 3'(RANGE_DEPTH)) & ~rst_q;
  assign range_push = rng_valid & rng_ready;

  always_ff @(posedge clk) begin
    if (range_push) begin
      range_first[range_write_ptr[1:0]] <= rng_start;
      range_last[range_write_ptr[1:0]] <= {1'b0, rng_start} + rng_length - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      range_write_ptr <= '0;
      range_read_ptr <= '0;
    end else begin
      if (range_push) begin
        range_write_ptr <= range_write_ptr + 3'd1;
      end
      if (range_pop) begin
        range_read_ptr <= range_read_ptr + 3'd1;
      end
    end
  end

  // head range against the current beat
  logic [8:0]   beat_index;
  logic         head_present;
  logic         head_started;
  logic [12:0]  head_first;
  logic [13:0]  head_last;
  logic [3:0]   shift;
  logic         head_overlap;
  logic         head_done;
  logic [3:0]   low;
  logic [3:0]   high;
  logic         need_ks;
  logic         next_here;
  logic [15:0]  byte_mask;
  logic [255:0] ks_pair;
  logic [127:0] rotated;
  logic [127:0] contribution;
  logic [127:0] previous_ks;
  logic [127:0] held_ks;
  logic [127:0] held_ks_next;

  assign head_present = (range_count != 3'd0);
  assign head_first = range_first[range_read_ptr[1:0]];
  assign head_last = range_last[range_read_ptr[1:0]];
  assign shift = head_first[3:0];
  assign head_overlap = head_present & (head_started | (head_first[12:4] == beat_index));
  assign head_done = head_overlap & (head_last[13:4] == {1'b0, beat_index});
  assign low = head_started ? 4'd0 : shift;
  assign high = head_done ? head_last[3:0] : 4'd15;
  assign need_ks = head_overlap & (high >= shift);

  // the next range is the second fifo entry, or the one being offered
  always_comb begin
    if (range_count >= 3'd2) begin
      next_here = (range_first[range_read_ptr[1:0] + 2'd1][12:4] == beat_index);
    end else begin
      next_here = rng_valid & (rng_start[12:4] == beat_index);
    end
  end

  assign byte_mask = head_overlap ? ((16'hffff << low) & (16'hffff >> (4'd15 - high))) : 16'h0000;

  for (genvar n = 0; n < 16; n++) begin : g_mask
    assign contribution[8*n +: 8] = byte_mask[n] ? rotated[8*n +: 8] : 8'h00;
  end

  // bytes below the range offset take the tail of the previous word
  assign ks_pair = {ks_data, previous_ks};
  // a shift, not a part-select, so that no index can pass the end of ks_pair
  assign rotated = 128'(ks_pair >> {5'd16 - {1'b0, shift}, 3'b000});
  assign held_ks_next = held_ks ^ contribution;

  // one range per cycle, the beat is held while further ranges start in it
  logic out_free;
  logic advance;
  logic complete;

  assign out_free = ~eb_valid | eb_ready;

  always_comb begin
    advance = 1'b0;
    complete = 1'b0;
    if (pb_valid && out_free && !rst_q) begin
      if (!head_present) begin
        complete = ~next_here;
      end else if (!head_overlap) begin
        complete = 1'b1;
      end else if (!need_ks || ks_valid) begin
        advance = 1'b1;
        complete = ~head_done | ~next_here;
      end
    end
  end

  assign range_pop = advance & head_done;
  assign ks_ready = advance & need_ks;
  assign pb_ready = complete;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_index <= '0;
      head_started <= 1'b0;
      held_ks <= '0;
    end else begin
      if (complete) begin
        beat_index <= pb_last ? 9'd0 : beat_index + 9'd1;
        held_ks <= '0;
      end else if (advance) begin
        held_ks <= held_ks_next;
      end
      if (advance) begin
        head_started <= ~head_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ks_ready) begin
      previous_ks <= ks_data;
    end
  end

  // registered output
  logic eb_valid_q;

  assign eb_valid = eb_valid_q & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      eb_valid_q <= 1'b0;
    end else if (complete) begin
      eb_valid_q <= 1'b1;
    end else if (eb_ready) begin
      eb_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      eb_data <= pb_data ^ held_ks_next;
      eb_keep <= pb_keep;
      eb_last <= pb_last;
    end
  end

endmodule
