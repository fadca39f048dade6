module l2dl
  import l2dl_pkg::*;
#(
  parameter int AES_ENGINES = l2dl_config::AES_ENGINES,
  parameter int QUIET_CYCLES = l2dl_config::QUIET_CYCLES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // transport blocks from the HARQ buffer
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // system memory writes
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic hclk_rst_sync_n;
  logic core_rst_hclk_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (hclk_rst_sync_n)
  );

  // the core reset as the bridge sees it, with or without core_clk
  reset_sync u_core_reset_hclk_sync (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_hclk_sync_n)
  );

  // configuration and events
  logic                              ctrl_enable;
  bearer_ctx_t [BEARERS-1:0]         bearer_ctx;
  logic [3:0][127:0]                 keys;
  logic [1:0]                        key_bank;
  logic [3:0]                        walker_key_busy;
  logic [3:0]                        cipher_key_busy;
  logic [RINGS-1:0][31:0]            ring_base;
  logic [RINGS-1:0][3:0]             ring_size_log2;
  logic [RINGS-1:0][15:0]            ring_read_index;
  logic                              ev_oversize;
  logic                              ev_hdr_error;
  logic                              ev_axi_error;
  logic                              ev_pay_ring_full;
  logic                              ev_desc_ring_full;
  logic                              ev_ring_overflow;
  logic                              pub_valid;
  logic [RINGS-1:0][15:0]            pub_write_index;

  // register crossing
  logic        xreq;
  logic [11:0] xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic        xack;
  logic        xerr;
  logic [31:0] xrdata;
  logic        core_active;
  logic        irq_level;

  // write side of the transport-block buffer
  logic         buf_wr_avail;
  logic         buf_wr_valid;
  logic [8:0]   buf_wr_addr;
  logic [127:0] buf_wr_data;
  logic         buf_commit_valid;
  logic [13:0]  buf_commit_length;
  logic         buf_commit_oversize;

  // read pass
  logic         rd_valid;
  logic         rd_ready;
  logic [127:0] rd_data;
  logic [8:0]   rd_index;
  logic         rd_last;
  logic [13:0]  rd_length;

  // payload beats to the deciphering path
  logic         pb_valid;
  logic         pb_ready;
  logic [127:0] pb_data;
  logic [15:0]  pb_keep;
  logic         pb_last;

  // ciphered ranges and jobs
  logic         rng_valid;
  logic         rng_ready;
  logic [12:0]  rng_start;
  logic [13:0]  rng_length;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_alg;
  logic [1:0]   job_key;
  logic [31:0]  job_count;
  logic [4:0]   job_bearer_id;
  logic         job_direction;
  logic [13:0]  job_length;

  // keystream
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;

  // processed beats
  logic         eb_valid;
  logic         eb_ready;
  logic [127:0] eb_data;
  logic [15:0]  eb_keep;
  logic         eb_last;

  // descriptors
  logic        mac_wvalid;
  logic        mac_wready;
  logic [63:0] mac_wdata;
  logic        rlc_wvalid;
  logic        rlc_wready;
  logic [63:0] rlc_wdata;
  logic        pdcp_wvalid;
  logic        pdcp_wready;
  logic [63:0] pdcp_wdata;
  logic        mac_rvalid;
  logic        mac_rready;
  logic [63:0] mac_rdata;
  logic        rlc_rvalid;
  logic        rlc_rready;
  logic [63:0] rlc_rdata;
  logic        pdcp_rvalid;
  logic        pdcp_rready;
  logic [63:0] pdcp_rdata;
  logic        blk_valid;
  logic        blk_ready;
  logic [13:0] blk_mac_count;
  logic [13:0] blk_rlc_count;
  logic [13:0] blk_pdcp_count;

  // record writes
  logic         rw_valid;
  logic         rw_ready;
  logic [31:0]  rw_addr;
  logic [127:0] rw_data;
  logic [15:0]  rw_strb;
  logic         pay_blk_acked;
  logic         rec_acked;

  // AES engines
  logic [AES_ENGINES-1:0]        aes_in_valid;
  logic [AES_ENGINES-1:0]        aes_in_ready;
  logic [127:0]                  aes_in_key;
  logic [AES_ENGINES-1:0][127:0] aes_in_block;
  logic [AES_ENGINES-1:0]        aes_out_valid;
  logic [AES_ENGINES-1:0]        aes_out_ready;
  logic [AES_ENGINES-1:0][127:0] aes_out_block;

  // SNOW 3G
  logic         snow_init_valid;
  logic         snow_init_ready;
  logic [127:0] snow_key;
  logic [127:0] snow_iv;
  logic [11:0]  snow_words;
  logic         snow_ks_valid;
  logic         snow_ks_ready;
  logic [31:0]  snow_ks_word;

  ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .enable          (ctrl_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .wr_avail        (buf_wr_avail),
    .wr_valid        (buf_wr_valid),
    .wr_addr         (buf_wr_addr),
    .wr_data         (buf_wr_data),
    .commit_valid    (buf_commit_valid),
    .commit_length   (buf_commit_length),
    .commit_oversize (buf_commit_oversize),
    .ev_oversize     (ev_oversize)
  );

  tb_buffer u_tb_buffer (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .rst_n           (core_rst_sync_n),
    .wr_avail        (buf_wr_avail),
    .wr_valid        (buf_wr_valid),
    .wr_addr         (buf_wr_addr),
    .wr_data         (buf_wr_data),
    .commit_valid    (buf_commit_valid),
    .commit_length   (buf_commit_length),
    .commit_oversize (buf_commit_oversize),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_index        (rd_index),
    .rd_last         (rd_last),
    .rd_length       (rd_length)
  );

  hdr_walker u_hdr_walker (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .ctx            (bearer_ctx),
    .key_bank       (key_bank),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_index       (rd_index),
    .rd_last        (rd_last),
    .rd_length      (rd_length),
    .pb_valid       (pb_valid),
    .pb_ready       (pb_ready),
    .pb_data        (pb_data),
    .pb_keep        (pb_keep),
    .pb_last        (pb_last),
    .rng_valid      (rng_valid),
    .rng_ready      (rng_ready),
    .rng_start      (rng_start),
    .rng_length     (rng_length),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_alg        (job_alg),
    .job_key        (job_key),
    .job_count      (job_count),
    .job_bearer_id  (job_bearer_id),
    .job_direction  (job_direction),
    .job_length     (job_length),
    .mac_valid      (mac_wvalid),
    .mac_ready      (mac_wready),
    .mac_data       (mac_wdata),
    .rlc_valid      (rlc_wvalid),
    .rlc_ready      (rlc_wready),
    .rlc_data       (rlc_wdata),
    .pdcp_valid     (pdcp_wvalid),
    .pdcp_ready     (pdcp_wready),
    .pdcp_data      (pdcp_wdata),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_mac_count  (blk_mac_count),
    .blk_rlc_count  (blk_rlc_count),
    .blk_pdcp_count (blk_pdcp_count),
    .ev_hdr_error   (ev_hdr_error),
    .key_busy       (walker_key_busy)
  );

  desc_ram u_desc_ram (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .rst_n       (core_rst_sync_n),
    .mac_wvalid  (mac_wvalid),
    .mac_wready  (mac_wready),
    .mac_wdata   (mac_wdata),
    .rlc_wvalid  (rlc_wvalid),
    .rlc_wready  (rlc_wready),
    .rlc_wdata   (rlc_wdata),
    .pdcp_wvalid (pdcp_wvalid),
    .pdcp_wready (pdcp_wready),
    .pdcp_wdata  (pdcp_wdata),
    .mac_rvalid  (mac_rvalid),
    .mac_rready  (mac_rready),
    .mac_rdata   (mac_rdata),
    .rlc_rvalid  (rlc_rvalid),
    .rlc_rready  (rlc_rready),
    .rlc_rdata   (rlc_rdata),
    .pdcp_rvalid (pdcp_rvalid),
    .pdcp_rready (pdcp_rready),
    .pdcp_rdata  (pdcp_rdata)
  );

  cipher_ctl #(
    .AES_ENGINES (AES_ENGINES)
  ) u_cipher_ctl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .keys            (keys),
    .key_busy        (cipher_key_busy),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_alg         (job_alg),
    .job_key         (job_key),
    .job_count       (job_count),
    .job_bearer_id   (job_bearer_id),
    .job_direction   (job_direction),
    .job_length      (job_length),
    .aes_in_valid    (aes_in_valid),
    .aes_in_ready    (aes_in_ready),
    .aes_in_key      (aes_in_key),
    .aes_in_block    (aes_in_block),
    .aes_out_valid   (aes_out_valid),
    .aes_out_ready   (aes_out_ready),
    .aes_out_block   (aes_out_block),
    .snow_init_valid (snow_init_valid),
    .snow_init_ready (snow_init_ready),
    .snow_key        (snow_key),
    .snow_iv         (snow_iv),
    .snow_words      (snow_words),
    .snow_ks_valid   (snow_ks_valid),
    .snow_ks_ready   (snow_ks_ready),
    .snow_ks_word    (snow_ks_word),
    .ks_valid        (ks_valid),
    .ks_ready        (ks_ready),
    .ks_data         (ks_data)
  );

  for (genvar engine = 0; engine < AES_ENGINES; engine++) begin : g_aes
    aes_ctr u_aes_ctr (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (aes_in_valid[engine]),
      .in_ready  (aes_in_ready[engine]),
      .in_key    (aes_in_key),
      .in_block  (aes_in_block[engine]),
      .out_valid (aes_out_valid[engine]),
      .out_ready (aes_out_ready[engine]),
      .out_block (aes_out_block[engine])
    );
  end

  snow3g u_snow3g (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .init_valid (snow_init_valid),
    .init_ready (snow_init_ready),
    .key        (snow_key),
    .iv         (snow_iv),
    .words      (snow_words),
    .ks_valid   (snow_ks_valid),
    .ks_ready   (snow_ks_ready),
    .ks_word    (snow_ks_word)
  );

  xor_align u_xor_align (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .pb_valid   (pb_valid),
    .pb_ready   (pb_ready),
    .pb_data    (pb_data),
    .pb_keep    (pb_keep),
    .pb_last    (pb_last),
    .rng_valid  (rng_valid),
    .rng_ready  (rng_ready),
    .rng_start  (rng_start),
    .rng_length (rng_length),
    .ks_valid   (ks_valid),
    .ks_ready   (ks_ready),
    .ks_data    (ks_data),
    .eb_valid   (eb_valid),
    .eb_ready   (eb_ready),
    .eb_data    (eb_data),
    .eb_keep    (eb_keep),
    .eb_last    (eb_last)
  );

  desc_writer u_desc_writer (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .mac_rvalid          (mac_rvalid),
    .mac_rready          (mac_rready),
    .mac_rdata           (mac_rdata),
    .rlc_rvalid          (rlc_rvalid),
    .rlc_rready          (rlc_rready),
    .rlc_rdata           (rlc_rdata),
    .pdcp_rvalid         (pdcp_rvalid),
    .pdcp_rready         (pdcp_rready),
    .pdcp_rdata          (pdcp_rdata),
    .blk_valid           (blk_valid),
    .blk_ready           (blk_ready),
    .blk_mac_count       (blk_mac_count),
    .blk_rlc_count       (blk_rlc_count),
    .blk_pdcp_count      (blk_pdcp_count),
    .ring_base           (ring_base[RINGS-1:1]),
    .ring_size_log2      (ring_size_log2[RINGS-1:1]),
    .ring_read_index     (ring_read_index[RINGS-1:1]),
    .rw_valid            (rw_valid),
    .rw_ready            (rw_ready),
    .rw_addr             (rw_addr),
    .rw_data             (rw_data),
    .rw_strb             (rw_strb),
    .pay_blk_acked       (pay_blk_acked),
    .rec_acked           (rec_acked),
    .pub_valid           (pub_valid),
    .pub_write_index     (pub_write_index),
    .ev_ring_full        (ev_desc_ring_full),
    .ev_ring_overflow    (ev_ring_overflow)
  );

  egress u_egress (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .rst_n          (core_rst_sync_n),
    .eb_valid       (eb_valid),
    .eb_ready       (eb_ready),
    .eb_data        (eb_data),
    .eb_keep        (eb_keep),
    .eb_last        (eb_last),
    .rw_valid       (rw_valid),
    .rw_ready       (rw_ready),
    .rw_addr        (rw_addr),
    .rw_data        (rw_data),
    .rw_strb        (rw_strb),
    .pay_base       (ring_base[RING_PAYLOAD]),
    .pay_size_log2  (ring_size_log2[RING_PAYLOAD]),
    .pay_read_index (ring_read_index[RING_PAYLOAD]),
    .pay_blk_acked  (pay_blk_acked),
    .rec_acked      (rec_acked),
    .ev_axi_error   (ev_axi_error),
    .ev_ring_full   (ev_pay_ring_full),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  regs #(
    .AES_ENGINES  (AES_ENGINES),
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .xreq             (xreq),
    .xaddr            (xaddr),
    .xwrite           (xwrite),
    .xwdata           (xwdata),
    .xack             (xack),
    .xerr             (xerr),
    .xrdata           (xrdata),
    .core_active      (core_active),
    .irq_level        (irq_level),
    .ctrl_enable      (ctrl_enable),
    .bearer_ctx       (bearer_ctx),
    .keys             (keys),
    .key_bank         (key_bank),
    .key_busy         (walker_key_busy | cipher_key_busy),
    .ring_base        (ring_base),
    .ring_size_log2   (ring_size_log2),
    .ring_read_index  (ring_read_index),
    .ev_oversize      (ev_oversize),
    .ev_hdr_error     (ev_hdr_error),
    .ev_axi_error     (ev_axi_error),
    .ev_ring_full     (ev_pay_ring_full | ev_desc_ring_full),
    .ev_ring_overflow (ev_ring_overflow),
    .pub_valid        (pub_valid),
    .pub_write_index  (pub_write_index)
  );

  ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (hclk_rst_sync_n),
    .core_rst_n    (core_rst_hclk_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xreq          (xreq),
    .xaddr         (xaddr),
    .xwrite        (xwrite),
    .xwdata        (xwdata),
    .xack          (xack),
    .xerr          (xerr),
    .xrdata        (xrdata),
    .core_active   (core_active),
    .irq_level     (irq_level),
    .irq           (irq)
  );

endmodule
