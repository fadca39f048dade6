package l2dl_pkg;

  // block geometry
  localparam int BEAT_BYTES = 16;
  localparam int BLOCK_BEATS = 512;
  localparam int BLOCK_BYTES = 8192;
  localparam int BEARERS = 8;
  localparam int RINGS = 4;

  // ring numbers
  localparam int RING_PAYLOAD = 0;
  localparam int RING_MAC = 1;
  localparam int RING_RLC = 2;
  localparam int RING_PDCP = 3;

  // cipher algorithms
  localparam logic [1:0] ALG_NEA0 = 2'd0;
  localparam logic [1:0] ALG_NEA1 = 2'd1;
  localparam logic [1:0] ALG_NEA2 = 2'd2;

  // record kinds in the descriptor rings
  localparam logic [7:0] KIND_MAC = 8'd1;
  localparam logic [7:0] KIND_RLC = 8'd2;
  localparam logic [7:0] KIND_PDCP = 8'd3;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h010;
  localparam logic [11:0] REG_KEY_STATUS = 12'h014;
  localparam logic [11:0] REG_RING_BASE = 12'h040;
  localparam logic [11:0] REG_BEARER_BASE = 12'h100;
  localparam logic [11:0] REG_KEY_BASE = 12'h200;

  // status bits
  localparam int ST_BLOCK_DONE = 0;
  localparam int ST_OVERSIZE = 1;
  localparam int ST_AXI_ERROR = 2;
  localparam int ST_RING_FULL = 3;
  localparam int ST_HDR_ERROR = 4;
  localparam int ST_RING_OVERFLOW = 5;
  localparam int STATUS_BITS = 6;

  localparam logic [31:0] ID_VALUE = 32'h4C32_4400;

  typedef struct packed {
    logic [31:0] rx_deliv;
    logic        direction;
    logic [4:0]  bearer_id;
    logic        key_slot;
    logic [1:0]  alg;
    logic        sdap;
    logic        pdcp_sn_long;
    logic        rlc_sn_long;
    logic        rlc_am;
    logic        enable;
    logic [5:0]  lcid;
  } bearer_ctx_t;

  typedef struct packed {
    logic [12:0] zero;
    logic        error;
    logic [2:0]  bearer;
    logic        bearer_match;
    logic        f;
    logic [5:0]  lcid;
    logic [12:0] length;
    logic [12:0] payload_offset;
    logic [12:0] subheader_offset;
  } mac_desc_t;

  typedef struct packed {
    logic [13:0] so;
    logic [17:0] sn;
    logic        dc;
    logic [1:0]  si;
    logic [2:0]  bearer;
    logic [12:0] pdu_length;
    logic [12:0] pdu_offset;
  } rlc_desc_t;

  typedef struct packed {
    logic [31:0] count;
    logic        deciphered;
    logic        sdap;
    logic        dc;
    logic [2:0]  bearer;
    logic [12:0] pdu_length;
    logic [12:0] pdu_offset;
  } pdcp_desc_t;

endpackage
