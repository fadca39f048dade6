module sdu_decode
  import l2dl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_q,
  input  bearer_ctx_t [BEARERS-1:0] ctx,
  input  logic [1:0]                key_bank,
  input  logic                      in_valid,
  input  logic [2:0]                in_sequence,
  input  logic [12:0]               in_offset,
  input  logic [1:0]                in_header_length,
  input  logic [15:0]               in_length_field,
  input  logic                      in_fixed,
  input  logic [2:0]                in_fixed_size,
  input  logic [5:0]                in_lcid,
  input  logic                      in_f,
  input  logic [4:0]                in_position,
  input  logic [37:0][7:0]          in_window,
  input  logic [13:0]               in_block_length,
  output logic                      out_valid,
  output logic [2:0]                out_sequence,
  output logic [63:0]               out_mac,
  output logic                      out_rlc_valid,
  output logic [63:0]               out_rlc,
  output logic                      out_pdcp_valid,
  output logic [63:0]               out_pdcp,
  output logic                      out_range_valid,
  output logic [12:0]               out_range_start,
  output logic [13:0]               out_range_length,
  output logic [1:0]                out_alg,
  output logic [1:0]                out_key,
  output logic [4:0]                out_bearer_id,
  output logic                      out_direction,
  output logic                      out_error,
  output logic [3:0]                out_key_busy
);

  typedef struct packed {
    logic        direction;
    logic [4:0]  bearer_id;
    logic [1:0]  key;
    logic [1:0]  alg;
    logic        sdap;
    logic        pdcp_sn_long;
  } pdcp_ctx_t;

  // subheader stage
  logic             sub_valid;
  logic [2:0]       sub_sequence;
  logic [12:0]      sub_offset;
  logic [4:0]       sub_position;
  logic [1:0]       sub_header_length;
  logic [15:0]      sub_length_field;
  logic             sub_fixed;
  logic [2:0]       sub_fixed_size;
  logic [5:0]       sub_lcid;
  logic             sub_f;
  logic [14:0]      sub_room_fixed;
  logic [14:0]      sub_room_short;
  logic [14:0]      sub_room_long;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sub_sequence <= in_sequence;
    sub_offset <= in_offset;
    sub_position <= in_position;
    sub_header_length <= in_header_length;
    sub_length_field <= in_length_field;
    sub_fixed <= in_fixed;
    sub_fixed_size <= in_fixed_size;
    sub_lcid <= in_lcid;
    sub_f <= in_f;
  end

  // bytes left after each subheader length, signed, formed before the stage
  always_ff @(posedge clk) begin
    sub_room_fixed <= {1'b0, in_block_length} - {2'd0, in_offset} - 15'd1;
    sub_room_short <= {1'b0, in_block_length} - {2'd0, in_offset} - 15'd2;
    sub_room_long <= {1'b0, in_block_length} - {2'd0, in_offset} - 15'd3;
  end

  // the window shifts at most one beat after a step, and the bytes behind
  // the subheader are read from it here to keep the select off the loop
  logic [6:0][7:0] sub_bytes;

  for (genvar i = 0; i < 7; i++) begin : g_sub_bytes
    logic [31:0][7:0] lane;
    for (genvar j = 0; j < 32; j++) begin : g_lane
      assign lane[j] = in_window[i + j];
    end
    assign sub_bytes[i] = lane[sub_position];
  end

  // payload bounds
  logic [12:0] payload_offset;
  logic [15:0] payload_length;
  logic [14:0] room;
  logic        header_fits;
  logic        payload_fits;
  logic        error;
  logic [12:0] mac_length;

  assign payload_offset = sub_offset + {11'd0, sub_header_length};
  assign payload_length = sub_fixed ? {13'd0, sub_fixed_size} : sub_length_field;
  always_comb begin
    case (sub_header_length)
      2'd1: room = sub_room_fixed;
      2'd2: room = sub_room_short;
      default: room = sub_room_long;
    endcase
  end

  assign header_fits = !room[14];
  assign payload_fits = {2'd0, room[13:0]} >= payload_length;
  assign error = !(header_fits && payload_fits);

  always_comb begin
    if (!error) begin
      mac_length = payload_length[12:0];
    end else if (header_fits) begin
      mac_length = room[12:0];
    end else begin
      mac_length = 13'd0;
    end
  end

  // bearer match, lowest context first
  logic              match;
  logic [2:0]        bearer;
  logic              sdu;
  logic [BEARERS-1:0] hit;

  assign sdu = (sub_lcid != 6'd0) && (sub_lcid <= 6'd32) && !error;

  for (genvar b = 0; b < BEARERS; b++) begin : g_hit
    assign hit[b] = ctx[b].enable && (ctx[b].lcid == sub_lcid);
  end

  always_comb begin
    bearer = 3'd0;
    for (int b = BEARERS - 1; b >= 0; b--) begin
      if (hit[b]) begin
        bearer = 3'(b);
      end
    end
  end

  assign match = sdu && (hit != '0);

  mac_desc_t mac;

  always_comb begin
    mac = '0;
    mac.error = error;
    mac.bearer = match ? bearer : 3'd0;
    mac.bearer_match = match;
    mac.f = sub_f;
    mac.lcid = sub_lcid;
    mac.length = mac_length;
    mac.payload_offset = payload_offset;
    mac.subheader_offset = sub_offset;
  end

  // rlc stage
  logic             rlc_valid;
  logic [2:0]       rlc_sequence;
  logic [63:0]      rlc_mac;
  logic             rlc_match;
  logic             rlc_error;
  logic [2:0]       rlc_bearer;
  logic             rlc_am;
  logic             rlc_sn_long;
  pdcp_ctx_t        rlc_ctx;
  logic [31:0]      rlc_rx_deliv;
  logic [12:0]      rlc_offset;
  logic [12:0]      rlc_length;
  logic [5:0][7:0]  rlc_bytes;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rlc_valid <= 1'b0;
    end else begin
      rlc_valid <= sub_valid;
    end
  end

  always_ff @(posedge clk) begin
    rlc_sequence <= sub_sequence;
    rlc_mac <= mac;
    rlc_match <= match;
    rlc_error <= error;
    rlc_bearer <= bearer;
    rlc_am <= ctx[bearer].rlc_am;
    rlc_sn_long <= ctx[bearer].rlc_sn_long;
    rlc_rx_deliv <= ctx[bearer].rx_deliv;
    rlc_ctx.direction <= ctx[bearer].direction;
    rlc_ctx.bearer_id <= ctx[bearer].bearer_id;
    rlc_ctx.key <= {ctx[bearer].key_slot, key_bank[ctx[bearer].key_slot]};
    rlc_ctx.alg <= ctx[bearer].alg;
    rlc_ctx.sdap <= ctx[bearer].sdap;
    rlc_ctx.pdcp_sn_long <= ctx[bearer].pdcp_sn_long;
    rlc_offset <= payload_offset;
    rlc_length <= sub_length_field[12:0];
    rlc_bytes <= sub_f ? sub_bytes[6:1] : sub_bytes[5:0];
  end

  assign out_error = rlc_valid && rlc_error;

  // bytes past the rlc pdu read as zero
  logic [5:0][7:0] rlc_field;

  for (genvar i = 0; i < 6; i++) begin : g_rlc_field
    assign rlc_field[i] = (rlc_length > 13'(i)) ? rlc_bytes[i] : 8'd0;
  end

  logic        rlc_dc;
  logic [1:0]  rlc_si;
  logic [17:0] rlc_sn;
  logic [13:0] rlc_so;
  logic [2:0]  rlc_sn_bytes;
  logic [2:0]  rlc_header_length;

  always_comb begin
    rlc_dc = 1'b1;
    rlc_si = 2'd0;
    rlc_sn = 18'd0;
    rlc_sn_bytes = 3'd1;
    if (rlc_am) begin
      rlc_dc = rlc_field[0][7];
      if (rlc_dc) begin
        rlc_si = rlc_field[0][5:4];
        if (rlc_sn_long) begin
          rlc_sn = {rlc_field[0][1:0], rlc_field[1], rlc_field[2]};
          rlc_sn_bytes = 3'd3;
        end else begin
          rlc_sn = {6'd0, rlc_field[0][3:0], rlc_field[1]};
          rlc_sn_bytes = 3'd2;
        end
      end
    end else begin
      rlc_si = rlc_field[0][7:6];
      if (rlc_si != 2'd0) begin
        if (rlc_sn_long) begin
          rlc_sn = {6'd0, rlc_field[0][3:0], rlc_field[1]};
          rlc_sn_bytes = 3'd2;
        end else begin
          rlc_sn = {12'd0, rlc_field[0][5:0]};
        end
      end
    end
  end

  always_comb begin
    rlc_so = 14'd0;
    if (rlc_si[1]) begin
      case (rlc_sn_bytes)
        3'd1: rlc_so = {rlc_field[1][5:0], rlc_field[2]};
        3'd2: rlc_so = {rlc_field[2][5:0], rlc_field[3]};
        default: rlc_so = {rlc_field[3][5:0], rlc_field[4]};
      endcase
    end
  end

  assign rlc_header_length = rlc_sn_bytes + {rlc_si[1], 1'b0};

  rlc_desc_t rlc;

  always_comb begin
    rlc.so = rlc_so;
    rlc.sn = rlc_sn;
    rlc.dc = rlc_dc;
    rlc.si = rlc_si;
    rlc.bearer = rlc_bearer;
    rlc.pdu_length = rlc_length;
    rlc.pdu_offset = rlc_offset;
  end

  // complete data pdu carries a pdcp pdu
  logic       pdcp_carried;
  logic [2:0][7:0] pdcp_head;

  assign pdcp_carried = rlc_match && rlc_dc && (rlc_si == 2'd0) && (rlc_length >= 13'(rlc_header_length));

  always_comb begin
    case (rlc_sn_bytes)
      3'd1: pdcp_head = rlc_field[3:1];
      3'd2: pdcp_head = rlc_field[4:2];
      default: pdcp_head = rlc_field[5:3];
    endcase
  end

  // pdcp stage
  logic            pdcp_valid;
  logic [2:0]      pdcp_sequence;
  logic [63:0]     pdcp_mac;
  logic            pdcp_rlc_valid;
  logic [63:0]     pdcp_rlc;
  logic            pdcp_present;
  logic [2:0]      pdcp_bearer;
  pdcp_ctx_t       pdcp_ctx;
  logic [12:0]     pdcp_rlc_offset;
  logic [12:0]     pdcp_rlc_length;
  logic [2:0]      pdcp_rlc_header_length;
  logic [2:0][7:0] pdcp_bytes;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pdcp_valid <= 1'b0;
    end else begin
      pdcp_valid <= rlc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pdcp_sequence <= rlc_sequence;
    pdcp_mac <= rlc_mac;
    pdcp_rlc_valid <= rlc_match;
    pdcp_rlc <= rlc;
    pdcp_present <= pdcp_carried;
    pdcp_bearer <= rlc_bearer;
    pdcp_ctx <= rlc_ctx;
    pdcp_rlc_offset <= rlc_offset;
    pdcp_rlc_length <= rlc_length;
    pdcp_rlc_header_length <= rlc_header_length;
    pdcp_bytes <= pdcp_head;
  end

  // pdcp header
  logic [12:0] pdcp_offset;
  logic [12:0] pdcp_length;
  logic        pdcp_dc;
  logic [17:0] pdcp_sn;
  logic        sdap_present;
  logic [2:0]  clear_length;
  logic [3:0]  clear_end;
  logic        ciphered;

  assign pdcp_offset = pdcp_rlc_offset + 13'(pdcp_rlc_header_length);
  assign pdcp_length = pdcp_rlc_length - 13'(pdcp_rlc_header_length);
  assign pdcp_dc = pdcp_bytes[0][7];
  assign pdcp_sn = pdcp_ctx.pdcp_sn_long ? {pdcp_bytes[0][1:0], pdcp_bytes[1], pdcp_bytes[2]} : {6'd0, pdcp_bytes[0][3:0], pdcp_bytes[1]};
  assign sdap_present = pdcp_ctx.sdap && pdcp_dc;
  assign clear_length = (pdcp_ctx.pdcp_sn_long ? 3'd3 : 3'd2) + {2'd0, sdap_present};
  assign clear_end = {1'b0, pdcp_rlc_header_length} + {1'b0, clear_length};
  assign ciphered = pdcp_dc && (pdcp_ctx.alg == ALG_NEA1 || pdcp_ctx.alg == ALG_NEA2) && (pdcp_rlc_length > 13'(clear_end));

  // count stage
  logic        count_valid;
  logic [2:0]  count_sequence;
  logic [63:0] count_mac;
  logic        count_rlc_valid;
  logic [63:0] count_rlc;
  logic        count_present;
  logic [2:0]  count_bearer;
  logic [12:0] count_offset;
  logic [12:0] count_length;
  logic        count_dc;
  logic        count_header;
  logic        count_sdap;
  logic [2:0]  count_clear_length;
  logic        count_ciphered;
  logic [1:0]  count_alg;
  logic [1:0]  count_key;
  logic [4:0]  count_bearer_id;
  logic        count_direction;
  logic [31:0] count;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= pdcp_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_sequence <= pdcp_sequence;
    count_mac <= pdcp_mac;
    count_rlc_valid <= pdcp_rlc_valid;
    count_rlc <= pdcp_rlc;
    count_present <= pdcp_present;
    count_bearer <= pdcp_bearer;
    count_offset <= pdcp_offset;
    count_length <= pdcp_length;
    count_dc <= pdcp_dc;
    count_header <= pdcp_length >= (pdcp_ctx.pdcp_sn_long ? 13'd3 : 13'd2);
    count_sdap <= sdap_present;
    count_clear_length <= clear_length;
    count_ciphered <= ciphered;
    count_alg <= pdcp_ctx.alg;
    count_key <= pdcp_ctx.key;
    count_bearer_id <= pdcp_ctx.bearer_id;
    count_direction <= pdcp_ctx.direction;
  end

  // the context reaches the count one stage ahead of the sn
  count_window u_count_window (
    .clk      (clk),
    .rx_deliv (rlc_rx_deliv),
    .sn_long  (rlc_ctx.pdcp_sn_long),
    .sn       (pdcp_sn),
    .count    (count)
  );

  pdcp_desc_t pdcp;

  always_comb begin
    pdcp.count = (count_dc && count_header) ? count : 32'd0;
    pdcp.deciphered = count_ciphered;
    pdcp.sdap = count_sdap;
    pdcp.dc = count_dc;
    pdcp.bearer = count_bearer;
    pdcp.pdu_length = count_length;
    pdcp.pdu_offset = count_offset;
  end

  assign out_valid = count_valid;
  assign out_sequence = count_sequence;
  assign out_mac = count_mac;
  assign out_rlc_valid = count_rlc_valid;
  assign out_rlc = count_rlc;
  assign out_pdcp_valid = count_present;
  assign out_pdcp = pdcp;
  assign out_range_valid = count_present && count_ciphered;
  assign out_range_start = count_offset + 13'(count_clear_length);
  assign out_range_length = {1'b0, count_length - 13'(count_clear_length)};
  assign out_alg = count_alg;
  assign out_key = count_key;
  assign out_bearer_id = count_bearer_id;
  assign out_direction = count_direction;

  // keys taken by the pdus in the stages
  always_comb begin
    out_key_busy = '0;
    if (rlc_valid && rlc_match) begin
      out_key_busy[rlc_ctx.key] = 1'b1;
    end
    if (pdcp_valid && pdcp_rlc_valid) begin
      out_key_busy[pdcp_ctx.key] = 1'b1;
    end
    if (count_valid && count_present && count_ciphered) begin
      out_key_busy[count_key] = 1'b1;
    end
  end

endmodule
