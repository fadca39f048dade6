`timescale 1ns/1ps

module l2dl_tb;

  localparam int MEM_LINES = 16384;
  localparam int MAX_SETUP = 1024;
  localparam int MAX_CHECKS = 1024;
  localparam int MAX_REFERENCE = 64;
  localparam int MAX_ERRORS = 30;
  localparam int MAX_REKEY = 32;
  localparam int MAX_PDUS = 512;
  localparam int REKEY_WAIT = 3000;
  localparam int MAX_STEPS = 64;
  localparam int HOLD_SETTLE = 1000;

  localparam int STEP_WRITE = 0;
  localparam int STEP_READ = 1;
  localparam int STEP_POLL = 2;
  localparam int STEP_HOLD = 3;
  localparam int STEP_RELEASE = 4;

  localparam int ID = 'h000;
  localparam int CTRL = 'h004;
  localparam int STATUS = 'h008;
  localparam int IRQ_ENABLE = 'h00C;
  localparam int BLOCK_COUNT = 'h010;
  localparam int KEY_STATUS = 'h014;
  localparam int RING = 'h040;
  localparam int BEARER = 'h100;
  localparam int KEY = 'h200;

  localparam int UNMAPPED [5] = '{'h018, 'h03C, 'h0FC, 'h180, 'h220};
  localparam int FIELD_ADDR [4] = '{'h00C, 'h074, 'h07C, 'h170};
  localparam int FIELD_MASK [4] = '{'h3F, 'hF, 'hFFFF, 'h3F_7F7F};

  localparam int BLOCK_DONE = 0;
  localparam int AXI_ERROR = 2;
  localparam int RING_FULL = 3;

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  real  period_ns;
  real  hclk_period_ns;
  real  hclk_offset_ns;
  bit   core_clk_run;
  bit   hclk_run;
  real  hclk_start_ns;
  real  core_rise_ns;
  real  hclk_rise_ns;

  // dut ports
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;

  // bench state
  logic [31:0]  cycle;
  logic         checking;
  logic         source_run;
  logic [31:0]  source_position;
  logic         mem_applied;
  logic [31:0]  mem_applied_addr;
  logic [127:0] mem_applied_data;
  logic [15:0]  mem_applied_strb;
  logic [127:0] mem_applied_old;
  logic [7:0]   mem_applied_len;
  logic [31:0]  mem_applied_cycle;

  string        test_name;
  string        case_name;
  int           seed;
  bit           stall;
  bit           axi_error;
  int           errors;
  bit           enable_issued;
  logic [31:0]  irq_mask;
  bit           all_published;
  int           late_requests;
  int           release_edges;

  logic [31:0]  meta [0:8];
  logic [63:0]  setup [0:MAX_SETUP-1];
  logic [95:0]  checks [0:MAX_CHECKS-1];
  logic [127:0] expected [0:MEM_LINES-1];
  int           beats;
  int           setup_count;
  int           blocks;
  int           check_count;
  int           reference_blocks;

  logic [31:0]  record_base [1:3];
  logic [31:0]  record_bytes [1:3];
  bit           ring_full_mode;
  int           ring_full_least;
  int           ring_full_most;

  // ring overwrite check
  logic [31:0]  ring_base [0:3];
  int           ring_size [0:3];
  logic [15:0]  ring_allocated [0:3];
  logic [15:0]  software_read_index [0:3];
  int           ring_most_held [0:3];
  int           ring_shrink;

  // rekey steps, PDU ranges and image B
  logic [95:0]  rekey_steps [0:MAX_REKEY-1];
  logic [95:0]  pdus [0:MAX_PDUS-1];
  logic [127:0] expected_b [0:MEM_LINES-1];
  logic [15:0]  pdu_bytes [0:MEM_LINES-1];
  int           rekey_count;
  int           pdu_count;
  bit           rekey_pending;
  logic         scan_mode;

  // steps between blocks
  logic [127:0] steps [0:MAX_STEPS-1];
  int           step_count;
  int           stream_end;

  // throughput bookkeeping
  int           stream_block;
  bit           stream_first;
  int           block_beats;
  logic [31:0]  first_beat_cycle [0:MAX_REFERENCE-1];
  logic [31:0]  last_write_cycle [0:MAX_REFERENCE-1];
  bit           block_written [0:MAX_REFERENCE-1];

  l2dl dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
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
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  axi_memory #(.LINES(MEM_LINES)) u_memory (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cycle         (cycle),
    .awaddr        (m_axi_awaddr),
    .awlen         (m_axi_awlen),
    .awsize        (m_axi_awsize),
    .awburst       (m_axi_awburst),
    .awcache       (m_axi_awcache),
    .awprot        (m_axi_awprot),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .wdata         (m_axi_wdata),
    .wstrb         (m_axi_wstrb),
    .wlast         (m_axi_wlast),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .bresp         (m_axi_bresp),
    .bvalid        (m_axi_bvalid),
    .bready        (m_axi_bready),
    .applied       (mem_applied),
    .applied_addr  (mem_applied_addr),
    .applied_data  (mem_applied_data),
    .applied_strb  (mem_applied_strb),
    .applied_old   (mem_applied_old),
    .applied_len   (mem_applied_len),
    .applied_cycle (mem_applied_cycle)
  );

  stream_source u_source (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .run      (source_run),
    .tdata    (s_axis_tdata),
    .tkeep    (s_axis_tkeep),
    .tlast    (s_axis_tlast),
    .tvalid   (s_axis_tvalid),
    .tready   (s_axis_tready),
    .position (source_position)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .checking  (checking),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hready),
    .hresp     (ahb_hresp),
    .irq       (irq)
  );

  // reporting
  function automatic int total_errors();
    return errors + u_memory.errors + u_ahb.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total != 0) begin
      $display("BENCH FAIL test %s: %0d errors", test_name, total);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void fail(string message);
    if (case_name == test_name) $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
    else $display("BENCH FAIL %s, case %s, cycle %0d: %s", test_name, case_name, cycle, message);
    errors++;
  endfunction

  always @(posedge core_clk) begin
    if (total_errors() > MAX_ERRORS) begin
      $display("BENCH FAIL test %s: stopped after %0d errors", test_name, total_errors());
      $fatal(1, "BENCH FAIL");
    end
  end

  // clocks
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    core_clk_run = 1'b1;
    // a stopped clock stays low and restarts on its own grid
    forever begin
      #(period_ns / 2.0);
      if (core_clk_run || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    int hclk_seed;
    hclk_seed = 0;
    void'($value$plusargs("seed=%d", hclk_seed));
    hclk_offset_ns = ((hclk_seed * 733 + 311) % 2500) / 1000.0;
    hclk_period_ns = 2.5;
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    // with +hclk_start_ns hclk is stopped from time 0
    hclk_start_ns = -1.0;
    void'($value$plusargs("hclk_start_ns=%f", hclk_start_ns));
    hclk_run = hclk_start_ns < 0.0;
    hclk = 1'b0;
    #(hclk_offset_ns);
    // A stopped clock stays low and restarts with a rising edge at once, so
    // that a restart can be placed at any time and not only on the old grid.
    forever begin
      if (!hclk_run) begin
        wait (hclk_run);
        hclk = 1'b1;
      end
      #(hclk_period_ns / 2.0);
      if (hclk_run || hclk) hclk = ~hclk;
    end
  end

  // called while hclk is high, it stops low after the next fall
  task automatic hclk_stop();
    hclk_run = 1'b0;
    @(negedge hclk);
  endtask

  // returns at the first rising edge, which comes at once
  task automatic hclk_restart();
    hclk_run = 1'b1;
    wait (hclk === 1'b1);
  endtask

  always @(posedge core_clk) core_rise_ns = $realtime;
  always @(posedge hclk) hclk_rise_ns = $realtime;

  initial cycle = '0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // ports of a unit in reset stay idle
  task automatic check_reset_ports(string when);
    if (s_axis_tready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
      fail($sformatf("%s: tready %b awvalid %b wvalid %b bready %b while core_rst_n is low",
                     when, s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
  endtask

  always @(posedge core_clk or negedge core_clk or negedge core_rst_n) begin
    #0.01;
    if (checking && !core_rst_n) check_reset_ports("in reset");
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges <= 0;
    end else begin
      if (release_edges < 100) release_edges <= release_edges + 1;
      if (checking && release_edges >= 8 && m_axi_bready !== 1'b1)
        fail($sformatf("bready %b with the core out of reset", m_axi_bready));
      if (checking && !enable_issued && s_axis_tready !== 1'b0)
        fail($sformatf("tready %b before CTRL.ENABLE was written", s_axis_tready));
      if (checking && s_axis_tvalid && $isunknown(s_axis_tready))
        fail("tready unknown");
      if (checking && ($isunknown(m_axi_awvalid) || $isunknown(m_axi_wvalid)))
        fail("awvalid or wvalid unknown");
      if (all_published && (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1))
        late_requests <= late_requests + 1;
    end
  end

  // stream blocks and their first beats
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_block = 0;
      stream_first = 1'b1;
      block_beats = 0;
    end else begin
      // beats of a block are accepted back to back up to 512
      if (checking && block_beats > 0 && block_beats < 512 && s_axis_tready !== 1'b1)
        fail($sformatf("tready low after beat %0d of block %0d", block_beats, stream_block));
    end
    if (core_rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (stream_first && stream_block < MAX_REFERENCE)
        first_beat_cycle[stream_block] = cycle;
      stream_first = s_axis_tlast;
      block_beats = s_axis_tlast ? 0 : block_beats + 1;
      if (s_axis_tlast) stream_block++;
    end
  end

  function automatic bit in_record_ring(logic [31:0] addr);
    for (int r = 1; r < 4; r++)
      if (addr >= record_base[r] && addr - record_base[r] < record_bytes[r]) return 1'b1;
    return 1'b0;
  endfunction

  // write shapes and last record write of each block
  always @(posedge core_clk) begin
    if (checking && core_rst_n && mem_applied) begin
      if (!in_record_ring(mem_applied_addr)) begin
        if (!(mem_applied_strb inside {16'h0001, 16'h0003, 16'h0007, 16'h000F, 16'h001F, 16'h003F, 16'h007F, 16'h00FF,
                                       16'h01FF, 16'h03FF, 16'h07FF, 16'h0FFF, 16'h1FFF, 16'h3FFF, 16'h7FFF, 16'hFFFF}))
          fail($sformatf("payload write at 0x%05x with strobes 0x%04x", mem_applied_addr, mem_applied_strb));
      end else begin
        int block;
        if (mem_applied_len != 0)
          fail($sformatf("record write at 0x%05x in a burst of %0d beats", mem_applied_addr, mem_applied_len + 1));
        if (mem_applied_strb != 16'hFFFF && mem_applied_strb != 16'h0F00)
          fail($sformatf("record write at 0x%05x with strobes 0x%04x", mem_applied_addr, mem_applied_strb));
        block = int'(mem_applied_strb == 16'hFFFF ? mem_applied_data[111:96] : mem_applied_old[111:96]);
        if (block < MAX_REFERENCE) begin
          last_write_cycle[block] = mem_applied_cycle;
          block_written[block] = 1'b1;
        end
      end
    end
  end

  // ring of a written address, -1 for none
  function automatic int ring_of(logic [31:0] addr);
    for (int r = 1; r < 4; r++)
      if (addr >= ring_base[r] && addr - ring_base[r] < (32'd16 << ring_size[r])) return r;
    if (addr >= ring_base[0] && addr - ring_base[0] < (32'd8192 << ring_size[0])) return 0;
    return -1;
  endfunction

  // allocation k of a ring needs k - READ_INDEX below 2^SIZE. +ring_check_shrink
  // takes every ring one SIZE smaller so that the check can be seen to fail.
  task automatic ring_allocation(input int r, input logic [31:0] addr);
    logic [15:0] held;
    int          limit;
    logic [31:0] slot_addr;
    held = ring_allocated[r] - software_read_index[r];
    limit = 1 << (ring_size[r] > ring_shrink ? ring_size[r] - ring_shrink : 0);
    if (int'(held) >= limit)
      fail($sformatf("ring %0d: allocation %0d at 0x%05x with READ_INDEX %0d, %0d slots not released, ring of %0d",
                     r, ring_allocated[r], addr, software_read_index[r], held, limit));
    // consecutive slots
    slot_addr = ring_base[r] + (32'(ring_allocated[r] % (1 << ring_size[r])) << (r == 0 ? 13 : 4));
    if (addr !== slot_addr)
      fail($sformatf("ring %0d: allocation %0d written at 0x%05x, its slot is at 0x%05x", r, ring_allocated[r], addr,
                     slot_addr));
    if (int'(held) + 1 > ring_most_held[r]) ring_most_held[r] = int'(held) + 1;
    ring_allocated[r] = ring_allocated[r] + 16'd1;
  endtask

  task automatic clear_ring_counts();
    for (int r = 0; r < 4; r++) begin
      ring_allocated[r] = '0;
      software_read_index[r] = '0;
      ring_most_held[r] = 0;
    end
  endtask

  // indexes return to 0 with the core
  always @(negedge core_rst_n) clear_ring_counts();

  always @(posedge core_clk) begin
    if (checking && core_rst_n && mem_applied) begin
      int r;
      r = ring_of(mem_applied_addr);
      if (r > 0 && mem_applied_len == 0 && mem_applied_strb == 16'hFFFF)
        ring_allocation(r, mem_applied_addr);
      else if (r == 0 && mem_applied_addr[12:0] == ring_base[0][12:0])
        ring_allocation(0, mem_applied_addr);
    end
  end

  // register access
  task automatic reg_write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    int          resp;
    int          cycles;
    int          r;
    logic [15:0] old_index;
    // take READ_INDEX from the start of the write, because the core may act
    // on it before the transfer ends
    r = -1;
    if (addr >= RING && addr < RING + 64 && (addr & 'hF) == 'hC) begin
      r = (addr - RING) >> 4;
      old_index = software_read_index[r];
      software_read_index[r] = data[15:0];
    end
    u_ahb.transfer(1'b1, 12'(addr), data, 3'd2, 1'b0, unused, resp, cycles);
    if (resp != u_ahb.OKAY) begin
      fail($sformatf("write 0x%03x = 0x%08x ended with %s", addr, data, response_name(resp)));
      if (r >= 0) software_read_index[r] = old_index;
    end
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    int resp;
    int cycles;
    u_ahb.transfer(1'b0, 12'(addr), 32'h0, 3'd2, 1'b0, data, resp, cycles);
    if (resp != u_ahb.OKAY)
      fail($sformatf("read 0x%03x ended with %s", addr, response_name(resp)));
  endtask

  function automatic string response_name(int resp);
    case (resp)
      0: return "OKAY";
      1: return "ERROR";
      2: return "no response within 64 hclk cycles";
      3: return "hresetn";
      default: return "not offered";
    endcase
  endfunction

  task automatic expect_reg(input int addr, input logic [31:0] value, input logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ($isunknown(data & mask) || ((data ^ value) & mask) != 0)
      fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x mask 0x%08x", what, addr, data, value, mask));
  endtask

  // case files
  task automatic load_case();
    string folder;
    string root;
    root = "tests/cases";
    void'($value$plusargs("case_root=%s", root));
    folder = {root, "/", case_name, "/"};
    for (int i = 0; i < 9; i++) meta[i] = '0;
    for (int i = 0; i < MAX_SETUP; i++) setup[i] = '0;
    for (int i = 0; i < MAX_CHECKS; i++) checks[i] = '0;
    for (int i = 0; i < MEM_LINES; i++) expected[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    beats = meta[0];
    setup_count = meta[1];
    blocks = meta[2];
    check_count = meta[3];
    reference_blocks = meta[4];
    if (beats == 0 || blocks == 0) begin
      fail($sformatf("case %s has no stream or no block (meta.hex missing?)", case_name));
      finish_run();
    end
    if (beats > u_source.MAX_BEATS || setup_count > MAX_SETUP || check_count > MAX_CHECKS || reference_blocks > MAX_REFERENCE) begin
      fail($sformatf("case %s is larger than the bench holds", case_name));
      finish_run();
    end
    $readmemh({folder, "setup.hex"}, setup);
    $readmemh({folder, "checks.hex"}, checks);
    $readmemh({folder, "mem.hex"}, expected);
    u_source.load({folder, "stream.hex"}, beats);

    // rekey steps and image B
    rekey_count = meta[6];
    pdu_count = meta[7];
    if (rekey_count > MAX_REKEY || pdu_count > MAX_PDUS) begin
      fail($sformatf("case %s is larger than the bench holds", case_name));
      finish_run();
    end
    for (int i = 0; i < MAX_REKEY; i++) rekey_steps[i] = '0;
    for (int i = 0; i < MAX_PDUS; i++) pdus[i] = '0;
    if (rekey_count > 0) $readmemh({folder, "rekey.hex"}, rekey_steps);
    if (pdu_count > 0) begin
      for (int i = 0; i < MEM_LINES; i++) expected_b[i] = '0;
      $readmemh({folder, "pdus.hex"}, pdus);
      $readmemh({folder, "mem_b.hex"}, expected_b);
    end

    step_count = meta[8];
    if (step_count > MAX_STEPS) begin
      fail($sformatf("case %s is larger than the bench holds", case_name));
      finish_run();
    end
    for (int i = 0; i < MAX_STEPS; i++) steps[i] = '0;
    if (step_count > 0) $readmemh({folder, "steps.hex"}, steps);
    stream_end = beats;

    ring_full_mode = meta[5][0];
    ring_full_least = int'(meta[5][15:8]);
    ring_full_most = int'(meta[5][23:16]);
    for (int r = 0; r < 4; r++) begin
      ring_base[r] = '0;
      ring_size[r] = 0;
      for (int i = 0; i < setup_count; i++) begin
        if (setup[i][63:32] == 32'(RING + 16 * r)) ring_base[r] = setup[i][31:0] & (r == 0 ? 32'hFFFF_F000 : 32'hFFFF_FFF0);
        if (setup[i][63:32] == 32'(RING + 16 * r + 4)) ring_size[r] = int'(setup[i][3:0]);
      end
      // clip SIZE
      if (ring_size[r] > (r == 0 ? 8 : 12)) ring_size[r] = r == 0 ? 8 : 12;
    end
    for (int r = 1; r < 4; r++) begin
      record_base[r] = '0;
      record_bytes[r] = '0;
      for (int i = 0; i < setup_count; i++) begin
        if (setup[i][63:32] == 32'(RING + 16 * r)) record_base[r] = {setup[i][31:4], 4'h0};
        if (setup[i][63:32] == 32'(RING + 16 * r + 4)) record_bytes[r] = 32'd16 << (setup[i][3:0] > 12 ? 12 : setup[i][3:0]);
      end
    end
    $display("case %s: %0d beats, %0d blocks, %0d setup writes, %0d checks, %0d reference blocks",
             case_name, beats, blocks, setup_count, check_count, reference_blocks);
  endtask

  // software
  task automatic configure();
    logic [31:0] id;
    reg_read(ID, id);
    if (id[31:8] !== 24'h4C3244 || id[7:0] == 0)
      fail($sformatf("ID reads 0x%08x", id));
    if (irq !== 1'b0) fail("irq high before IRQ_ENABLE is written");
    for (int i = 0; i < setup_count; i++) reg_write(int'(setup[i][43:32]), setup[i][31:0]);
    irq_mask = 32'h1 << BLOCK_DONE;
    reg_write(IRQ_ENABLE, irq_mask);
    enable_issued = 1'b1;
    reg_write(CTRL, 32'h1);
    expect_reg(IRQ_ENABLE, 32'h1 << BLOCK_DONE, 32'hFFFF_FFFF, "IRQ_ENABLE read back");
    expect_reg(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL read back");
  endtask

  // ring and bearer registers
  function automatic logic [31:0] register_mask(int addr);
    if (addr >= BEARER) return (addr & 'hF) == 0 ? 32'h003F_7F7F : 32'hFFFF_FFFF;
    case (addr & 'hF)
      'h4: return 32'h0000_000F;
      'hC: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_value(int addr, bit second);
    logic [31:0] value;
    value = (32'(addr) * 32'h9E37_79B1) ^ (second ? 32'hC3A5_5A3C : 32'h1D2B_4E87);
    if ((addr & 'hF) == 'h4 && addr < BEARER) value = 32'(((addr - RING) >> 4) + (second ? 9 : 1));
    return value & register_mask(addr);
  endfunction

  task automatic fill_registers(input bit second);
    for (int i = 0; i < 4; i++) begin
      int r;
      r = second ? 3 - i : i;
      if (second) begin
        reg_write(RING + 16 * r + 12, register_value(RING + 16 * r + 12, second));
        reg_write(RING + 16 * r + 8, 32'hFFFF_FFFF);
        reg_write(RING + 16 * r + 4, register_value(RING + 16 * r + 4, second));
        reg_write(RING + 16 * r, register_value(RING + 16 * r, second));
      end else begin
        reg_write(RING + 16 * r, register_value(RING + 16 * r, second));
        reg_write(RING + 16 * r + 4, register_value(RING + 16 * r + 4, second));
        reg_write(RING + 16 * r + 12, register_value(RING + 16 * r + 12, second));
        reg_write(RING + 16 * r + 8, 32'hFFFF_FFFF);
      end
    end
    for (int i = 0; i < 8; i++) begin
      int b;
      b = second ? 7 - i : i;
      if (second) begin
        reg_write(BEARER + 16 * b + 12, 32'h6C5A_3B19);
        reg_write(BEARER + 16 * b + 4, register_value(BEARER + 16 * b + 4, second));
        reg_write(BEARER + 16 * b + 8, 32'h93A5_C4E6);
        reg_write(BEARER + 16 * b, register_value(BEARER + 16 * b, second));
      end else begin
        reg_write(BEARER + 16 * b, register_value(BEARER + 16 * b, second));
        reg_write(BEARER + 16 * b + 4, register_value(BEARER + 16 * b + 4, second));
        reg_write(BEARER + 16 * b + 8, 32'h93A5_C4E6);
        reg_write(BEARER + 16 * b + 12, 32'h6C5A_3B19);
      end
    end
  endtask

  task automatic expect_registers(input bit second, string what);
    for (int r = 0; r < 4; r++) begin
      expect_reg(RING + 16 * r, register_value(RING + 16 * r, second), 32'hFFFF_FFFF, what);
      expect_reg(RING + 16 * r + 4, register_value(RING + 16 * r + 4, second), 32'hFFFF_FFFF, what);
      expect_reg(RING + 16 * r + 8, 32'h0, 32'hFFFF_FFFF, what);
      expect_reg(RING + 16 * r + 12, register_value(RING + 16 * r + 12, second), 32'hFFFF_FFFF, what);
    end
    for (int b = 0; b < 8; b++) begin
      expect_reg(BEARER + 16 * b, register_value(BEARER + 16 * b, second), 32'hFFFF_FFFF, what);
      expect_reg(BEARER + 16 * b + 4, register_value(BEARER + 16 * b + 4, second), 32'hFFFF_FFFF, what);
      expect_reg(BEARER + 16 * b + 8, 32'h0, 32'hFFFF_FFFF, what);
      expect_reg(BEARER + 16 * b + 12, 32'h0, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic check_register_file();
    fill_registers(1'b0);
    expect_registers(1'b0, "ring and bearer registers in address order");
    fill_registers(1'b1);
    expect_registers(1'b1, "ring and bearer registers in reverse order");
    for (int r = 0; r < 4; r++)
      for (int w = 0; w < 4; w++) reg_write(RING + 16 * r + 4 * w, 32'h0);
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 2; w++) reg_write(BEARER + 16 * b + 4 * w, 32'h0);
  endtask

  // access rules on a freshly reset core
  task automatic check_access_rules();
    logic [31:0] data;
    int          resp;
    int          cycles;

    // unmapped, reserved and read-only
    foreach (UNMAPPED[i]) begin
      reg_write(UNMAPPED[i], 32'hFFFF_FFFF);
      expect_reg(UNMAPPED[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_write(CTRL, 32'hFFFF_FFFE);
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits");
    reg_write(BLOCK_COUNT, 32'hFFFF_FFFF);
    expect_reg(BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT is read-only");
    reg_write(RING + 8, 32'hFFFF_FFFF);
    expect_reg(RING + 8, 32'h0, 32'hFFFF_FFFF, "WRITE_INDEX is read-only");
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write of ones");
    expect_reg(KEY_STATUS, 32'h0, 32'hFFFF_FFFF, "KEY_STATUS at rest");
    reg_write(KEY_STATUS, 32'hFFFF_FFFF);
    expect_reg(KEY_STATUS, 32'h0, 32'hFFFF_FFFF, "KEY_STATUS is read-only");
    reg_write(KEY + 16 + 12, 32'hDEAD_BEEF);
    expect_reg(KEY + 16 + 12, 32'h0, 32'hFFFF_FFFF, "key words read 0");
    expect_reg(KEY_STATUS, 32'h0, 32'hFFFF_FFFF, "KEY_STATUS after a load");
    foreach (FIELD_ADDR[i]) begin
      reg_write(FIELD_ADDR[i], 32'hFFFF_FFFF);
      expect_reg(FIELD_ADDR[i], FIELD_MASK[i], 32'hFFFF_FFFF, "reserved bits");
      reg_write(FIELD_ADDR[i], 32'h0);
    end
    reg_write(BEARER + 16 * 7 + 4, 32'hA5C3_0F96);
    expect_reg(BEARER + 16 * 7 + 4, 32'hA5C3_0F96, 32'hFFFF_FFFF, "RX_DELIV read back");
    reg_write(BEARER + 16 * 7 + 4, 32'h0);
    check_register_file();

    // other sizes end with ERROR and change nothing
    for (int size = 0; size < 3; size++) begin
      u_ahb.transfer(1'b1, 12'(IRQ_ENABLE), 32'h0000_0015, 3'(size == 2 ? 3 : size), 1'b0, data, resp, cycles);
      if (resp != u_ahb.ERROR)
        fail($sformatf("write with hsize %0d ended with %s", size == 2 ? 3 : size, response_name(resp)));
    end
    u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd1, 1'b0, data, resp, cycles);
    if (resp != u_ahb.ERROR) fail($sformatf("read with hsize 1 ended with %s", response_name(resp)));
    expect_reg(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "writes of other sizes");

    // selected IDLE and BUSY cycles do nothing
    u_ahb.idle_cycle(2'b00, 12'(CTRL), 32'h1);
    u_ahb.idle_cycle(2'b01, 12'(CTRL), 32'h1);
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "IDLE and BUSY cycles");
  endtask

  task automatic consume();
    logic [15:0] index [0:3];
    logic [31:0] data;
    for (int r = 0; r < 4; r++) begin
      reg_read(RING + 16 * r + 8, data);
      index[r] = data[15:0];
    end
    for (int r = 0; r < 4; r++) reg_write(RING + 16 * r + 12, {16'h0, index[r]});
  endtask

  // a wait sets RING_FULL once. with nothing freed, at most one payload wait
  // and one descriptor wait can begin after the first clear, so the third
  // clear must stick
  task automatic clear_ring_full();
    logic [31:0] data;
    for (int round = 0; round < 3; round++) begin
      reg_write(STATUS, 32'h1 << RING_FULL);
      repeat (16) @(posedge hclk);
      reg_read(STATUS, data);
      if (!data[RING_FULL]) return;
    end
    fail("STATUS.RING_FULL set again after three clears with no slot freed");
  endtask

  // interrupt service until every block is published
  task automatic serve(input int target);
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] last_count;
    logic [31:0] last_progress;
    int          last_position;
    int          last_beats;
    bit          irq_seen;
    int          ring_full_waits;
    ring_full_waits = 0;
    last_count = '0;
    last_progress = cycle;
    last_position = -1;
    last_beats = -1;
    forever begin
      for (int i = 0; i < 100 && irq !== 1'b1; i++) @(posedge hclk);
      irq_seen = irq === 1'b1;
      reg_read(BLOCK_COUNT, count);
      reg_read(STATUS, status);
      if (irq_seen && (status & irq_mask) == 0)
        fail($sformatf("irq high with STATUS 0x%02x and IRQ_ENABLE 0x%02x", status, irq_mask));
      if (count[15:0] < last_count[15:0])
        fail($sformatf("BLOCK_COUNT went from %0d to %0d", last_count[15:0], count[15:0]));
      if (status[BLOCK_DONE]) begin
        for (int i = 0; i < 8 && irq !== 1'b1; i++) @(posedge hclk);
        if (irq !== 1'b1) fail("irq low while STATUS.BLOCK_DONE and its enable are set");
        reg_write(STATUS, 32'h1 << BLOCK_DONE);
        // irq falls a few cycles after the write completes
        repeat (8) @(posedge hclk);
      end

      // clear before consuming, so a wait that begins meanwhile is seen again
      if (ring_full_mode && status[RING_FULL]) begin
        ring_full_waits++;
        if (rekey_pending) rekey();
        clear_ring_full();
        consume();
      end else if (!ring_full_mode && count != last_count) begin
        consume();
      end

      if (count != last_count || source_position != last_position || u_memory.beats_written != last_beats) begin
        last_progress = cycle;
        last_count = count;
        last_position = source_position;
        last_beats = u_memory.beats_written;
      end
      if (count[15:0] == target[15:0] && source_position == stream_end) break;
      if (count[15:0] > target[15:0]) begin
        fail($sformatf("BLOCK_COUNT %0d, but the case has %0d blocks", count[15:0], target));
        break;
      end
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no progress for 20000 cycles: BLOCK_COUNT %0d of %0d, %0d of %0d beats sent, tready %b, STATUS 0x%02x",
                       count[15:0], target, source_position, beats, s_axis_tready, status));
        break;
      end
    end
    if (ring_full_mode) begin
      $display("%s: software consumed after %0d RING_FULL reports, %0d to %0d allowed", case_name, ring_full_waits,
               ring_full_least, ring_full_most);
      if (ring_full_waits < ring_full_least || ring_full_waits > ring_full_most)
        fail($sformatf("%0d RING_FULL reports, where the case allows %0d to %0d", ring_full_waits, ring_full_least,
                       ring_full_most));
    end
  endtask

  // rekey writes and reads while the walk is held by the full MAC ring, a
  // write where the mask is 0
  task automatic rekey();
    logic [31:0] start;
    int          bursts;
    int          addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    start = cycle;
    bursts = u_memory.bursts_done;
    repeat (REKEY_WAIT) @(posedge core_clk);
    for (int i = 0; i < rekey_count; i++) begin
      addr = int'(rekey_steps[i][75:64]);
      value = rekey_steps[i][63:32];
      mask = rekey_steps[i][31:0];
      if (mask == 0) begin
        reg_write(addr, value);
      end else begin
        reg_read(addr, data);
        $display("rekey: step %0d at cycle %0d reads 0x%03x = 0x%08x", i, cycle, addr, data);
        if ($isunknown(data & mask) || ((data ^ value) & mask) != 0)
          fail($sformatf("rekey step %0d: 0x%03x read 0x%08x, expected 0x%08x mask 0x%08x", i, addr, data, value, mask));
      end
    end
    rekey_pending = 1'b0;
    $display("rekey: RING_FULL seen at cycle %0d, %0d steps from cycle %0d to %0d, %0d bursts during the wait",
             start, rekey_count, start + REKEY_WAIT, cycle, u_memory.bursts_done - bursts);
  endtask

  function automatic logic [7:0] byte_of(input logic [127:0] line, input logic [31:0] addr);
    return line[8 * addr[3:0] +: 8];
  endfunction

  task automatic mark_pdu_bytes();
    for (int i = 0; i < MEM_LINES; i++) pdu_bytes[i] = '0;
    for (int p = 0; p < pdu_count; p++) begin
      for (logic [31:0] a = pdus[p][95:64]; a < pdus[p][63:32]; a++) pdu_bytes[a[31:4]][a[3:0]] = 1'b1;
      for (logic [31:0] a = pdus[p][31:0]; a < pdus[p][31:0] + 16; a++) pdu_bytes[a[31:4]][a[3:0]] = 1'b1;
    end
  endtask

  // bytes first to last - 1 against both images
  task automatic match_images(input logic [31:0] first, input logic [31:0] last, output bit is_a, output bit is_b);
    is_a = 1'b1;
    is_b = 1'b1;
    for (logic [31:0] a = first; a < last; a++) begin
      logic [7:0] got;
      got = byte_of(u_memory.mem[a[31:4]], a);
      if (got !== byte_of(expected[a[31:4]], a)) is_a = 1'b0;
      if (got !== byte_of(expected_b[a[31:4]], a)) is_b = 1'b0;
    end
  endtask

  // each PDU as image A up to one PDU and as image B from it
  task automatic check_switch();
    int  first_b;
    int  neither;
    int  old_count;
    int  new_count;
    bit  payload_a;
    bit  payload_b;
    bit  record_a;
    bit  record_b;
    int  side [0:MAX_PDUS-1];
    first_b = pdu_count;
    neither = 0;
    for (int p = 0; p < pdu_count; p++) begin
      match_images(pdus[p][95:64], pdus[p][63:32], payload_a, payload_b);
      match_images(pdus[p][31:0], pdus[p][31:0] + 16, record_a, record_b);
      side[p] = (payload_a && record_a) ? ((payload_b && record_b) ? 2 : 0) : ((payload_b && record_b) ? 1 : -1);
      if (side[p] < 0) begin
        neither++;
        if (neither <= 8)
          fail($sformatf("PDU %0d (bytes 0x%05x to 0x%05x, record at 0x%05x) matches neither image, bytes as A %0d and as B %0d, record as A %0d and as B %0d",
                         p, pdus[p][95:64], pdus[p][63:32] - 1, pdus[p][31:0], payload_a, payload_b, record_a, record_b));
      end
      if (side[p] == 1 && first_b == pdu_count) first_b = p;
    end
    if (neither > 0) fail($sformatf("%0d of %0d PDUs match neither image", neither, pdu_count));
    old_count = 0;
    new_count = 0;
    for (int p = 0; p < pdu_count; p++) begin
      if (side[p] == 0 && p > first_b)
        fail($sformatf("PDU %0d matches image A after PDU %0d matched image B", p, first_b));
      if (side[p] == 0 && p < first_b) old_count++;
      if (side[p] == 1) new_count++;
    end
    $display("rekey: PDU %0d of %0d is the first as image B, %0d PDUs before it are as image A, %0d from it as image B, %0d as neither",
             first_b, pdu_count, old_count, new_count, neither);
    if (neither == 0 && (old_count == 0 || new_count == 0))
      fail($sformatf("no ciphered PDU on the %s side of the switch", old_count == 0 ? "old" : "new"));
  endtask

  task automatic test_rekey();
    if (rekey_count == 0 || pdu_count == 0 || !ring_full_mode) begin
      fail($sformatf("case %s has no rekey writes, no PDU list or no RING_FULL software", case_name));
      finish_run();
    end
    rekey_pending = 1'b1;
    run_case();
    if (rekey_pending) fail("no RING_FULL before the last block was published, so no key was changed");
  endtask

  // key loads while jobs wait. Slot 1 is loaded twice in consecutive
  // transfers with the AXI write channels closed, so that jobs parsed with
  // the first key are still queued at both loads. Where such a job stands in
  // the queue when the second load is due depends on the cycle of the writes,
  // so each trial writes them at another delay after the first beat.
  localparam int KEYLOAD_FIRST = 400;
  localparam int KEYLOAD_STEP = 20;
  localparam int KEYLOAD_TRIALS = 19;

  logic [127:0] expected_k1 [0:MEM_LINES-1];
  logic [127:0] expected_k2 [0:MEM_LINES-1];
  logic [31:0]  key_loads [0:1];
  logic [95:0]  slot_pdus [0:MAX_PDUS-1];
  int           slot_pdu_count;

  task automatic read_key_images();
    string folder;
    string root;
    root = "tests/cases";
    void'($value$plusargs("case_root=%s", root));
    folder = {root, "/keyload/"};
    key_loads = '{'0, '0};
    for (int i = 0; i < MAX_PDUS; i++) slot_pdus[i] = '0;
    $readmemh({folder, "loads.hex"}, key_loads);
    $readmemh({folder, "pdus.hex"}, slot_pdus);
    $readmemh({folder, "mem_b.hex"}, expected_k1);
    $readmemh({folder, "mem_c.hex"}, expected_k2);
    slot_pdu_count = 0;
    while (slot_pdu_count < MAX_PDUS && slot_pdus[slot_pdu_count] != '0) slot_pdu_count++;
    if (slot_pdu_count == 0 || key_loads[0] == key_loads[1]) begin
      fail("case keyload has no PDU list or no two keys (pdus.hex or loads.hex missing?)");
      finish_run();
    end
  endtask

  // key of slot 1 whose image bytes first to last - 1 match, -1 for none
  function automatic int key_of(input logic [31:0] first, input logic [31:0] last);
    bit matched [3];
    matched = '{1'b1, 1'b1, 1'b1};
    for (logic [31:0] a = first; a < last; a++) begin
      logic [7:0] got;
      got = byte_of(u_memory.mem[a[31:4]], a);
      if (got !== byte_of(expected[a[31:4]], a)) matched[0] = 1'b0;
      if (got !== byte_of(expected_k1[a[31:4]], a)) matched[1] = 1'b0;
      if (got !== byte_of(expected_k2[a[31:4]], a)) matched[2] = 1'b0;
    end
    for (int k = 0; k < 3; k++) if (matched[k]) return k;
    return -1;
  endfunction

  // Along the parse order the PDUs of slot 1 go from K0 to K1 to K2 and never
  // back. The bytes of a PDU that matched are then expected as matched, so
  // that the memory check covers its record and every other byte.
  task automatic check_key_order(output int used [4]);
    int key;
    int latest;
    int latest_pdu;
    int back;
    used = '{0, 0, 0, 0};
    latest = 0;
    latest_pdu = -1;
    back = 0;
    for (int p = 0; p < slot_pdu_count; p++) begin
      key = key_of(slot_pdus[p][95:64], slot_pdus[p][63:32]);
      if (key < 0) begin
        used[3]++;
        if (used[3] <= 4)
          fail($sformatf("PDU %0d of slot 1 (bytes 0x%05x to 0x%05x) matches the image of no key",
                         p, slot_pdus[p][95:64], slot_pdus[p][63:32] - 1));
        continue;
      end
      used[key]++;
      if (key < latest) begin
        back++;
        if (back <= 4)
          fail($sformatf("PDU %0d of slot 1 (bytes 0x%05x to 0x%05x) deciphered with K%0d after PDU %0d with K%0d",
                         p, slot_pdus[p][95:64], slot_pdus[p][63:32] - 1, key, latest_pdu, latest));
      end else if (key > latest) begin
        latest = key;
        latest_pdu = p;
      end
      if (key == 1)
        for (logic [31:0] a = slot_pdus[p][95:64]; a < slot_pdus[p][63:32]; a++)
          expected[a[31:4]][8 * a[3:0] +: 8] = byte_of(expected_k1[a[31:4]], a);
      else if (key == 2)
        for (logic [31:0] a = slot_pdus[p][95:64]; a < slot_pdus[p][63:32]; a++)
          expected[a[31:4]][8 * a[3:0] +: 8] = byte_of(expected_k2[a[31:4]], a);
    end
    if (back > 0) fail($sformatf("%0d PDUs of slot 1 deciphered with an older key than a PDU parsed before them", back));
    if (used[3] > 0) fail($sformatf("%0d of %0d PDUs of slot 1 match the image of no key", used[3], slot_pdu_count));
  endtask

  task automatic keyload_trial(input int delay, output int used [4]);
    logic [31:0] start;
    logic [31:0] written;
    logic [31:0] status;

    case_name = $sformatf("keyload, keys %0d cycles into the stream", delay);
    written = u_memory.beats_written;
    u_memory.hold = 1'b1;
    source_run = 1'b1;
    configure();
    while (source_position == 0) @(posedge core_clk);
    start = first_beat_cycle[0];
    while (cycle - start < delay) @(posedge core_clk);

    // K1 and K2 in consecutive transfers
    reg_write(KEY + 16 + 12, key_loads[0]);
    reg_write(KEY + 16 + 12, key_loads[1]);
    reg_read(KEY_STATUS, status);
    u_memory.hold = 1'b0;
    if (u_memory.beats_written != written)
      fail($sformatf("%0d beats written with the AXI write channels closed", u_memory.beats_written - written));

    serve(blocks);
    check_key_order(used);
    $display("keyload: keys from cycle %0d, %0d after the first beat, %0d of %0d beats taken, KEY_STATUS 0x%0x after K2; PDUs of slot 1 with K0, K1, K2 and none: %0d, %0d, %0d, %0d",
             start + delay, delay, source_position, beats, status, used[0], used[1], used[2], used[3]);
    if (used[0] == 0 || used[2] == 0)
      fail($sformatf("no PDU of slot 1 with K%0d, so the loads missed the queued jobs", used[0] == 0 ? 0 : 2));
    finish_case();
  endtask

  // +keyload_first, +keyload_step and +keyload_trials move the sweep
  task automatic test_keyload();
    int used [4];
    int with_k1;
    int first;
    int step;
    int trials;
    first = KEYLOAD_FIRST;
    step = KEYLOAD_STEP;
    trials = KEYLOAD_TRIALS;
    void'($value$plusargs("keyload_first=%d", first));
    void'($value$plusargs("keyload_step=%d", step));
    void'($value$plusargs("keyload_trials=%d", trials));
    read_key_images();
    with_k1 = 0;
    for (int i = 0; i < trials; i++) begin
      if (i > 0) restart("keyload", 1'b0);
      keyload_trial(first + i * step, used);
      if (used[1] > 0) with_k1++;
    end
    case_name = "keyload";
    $display("keyload: %0d of %0d trials with PDUs of slot 1 on K1", with_k1, trials);
    if (with_k1 == 0) fail("no trial with a PDU of slot 1 on K1, so a second load that does not wait cannot show");
  endtask

  task automatic finish_case();
    int          mismatches;
    logic [31:0] data;
    logic [31:0] mask;

    consume();
    all_published = 1'b1;
    repeat (200) @(posedge core_clk);
    if (late_requests != 0)
      fail($sformatf("AXI requests for %0d cycles after the last block was published", late_requests));
    if (u_memory.pending() != 0)
      fail($sformatf("%0d AXI requests, beats or responses still open", u_memory.pending()));
    if (source_position != beats)
      fail($sformatf("%0d of %0d stream beats accepted", source_position, beats));
    $display("memory: %0d bursts, %0d beats, %0d error responses", u_memory.bursts_done, u_memory.beats_written,
             u_memory.error_sent);

    $display("ring check: %0d, %0d, %0d and %0d allocations, at most %0d, %0d, %0d and %0d slots held of %0d, %0d, %0d and %0d",
             ring_allocated[0], ring_allocated[1], ring_allocated[2], ring_allocated[3], ring_most_held[0],
             ring_most_held[1], ring_most_held[2], ring_most_held[3], 1 << ring_size[0], 1 << ring_size[1],
             1 << ring_size[2], 1 << ring_size[3]);

    // memory image, rekey PDUs aside
    if (pdu_count > 0) mark_pdu_bytes();
    mismatches = 0;
    for (int i = 0; i < MEM_LINES; i++) begin
      logic [127:0] mask;
      mask = '1;
      if (pdu_count > 0)
        for (int b = 0; b < 16; b++) if (pdu_bytes[i][b]) mask[8*b +: 8] = 8'h00;
      if (((u_memory.mem[i] ^ expected[i]) & mask) !== '0) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory 0x%05x: expected %032x, got %032x", i * 16, expected[i], u_memory.mem[i]));
      end
    end
    if (mismatches != 0) fail($sformatf("%0d of %0d memory lines differ from mem.hex", mismatches, MEM_LINES));
    else $display("memory image matches (%0d lines)", MEM_LINES);
    if (pdu_count > 0) check_switch();

    // register checks
    for (int i = 0; i < check_count; i++) begin
      mask = checks[i][31:0];
      if (axi_error && checks[i][75:64] == 12'(STATUS)) mask[AXI_ERROR] = 1'b0;
      expect_reg(int'(checks[i][75:64]), checks[i][63:32], mask, "checks.hex");
    end
    reg_read(STATUS, data);
    if (data[AXI_ERROR] !== axi_error)
      fail($sformatf("STATUS.AXI_ERROR is %0d after %0d error responses", data[AXI_ERROR], u_memory.error_sent));
    if (axi_error && u_memory.error_sent != 1)
      fail("the error response was never sent");
    all_published = 1'b0;
  endtask

  // throughput over the leading reference blocks
  task automatic report_throughput();
    int worst;
    int count;
    worst = 0;
    for (int b = 0; b < reference_blocks; b++) begin
      if (!block_written[b]) begin
        fail($sformatf("reference block %0d has no record write", b));
      end else begin
        count = last_write_cycle[b] - first_beat_cycle[b];
        $display("reference block %0d: %0d cycles from first beat to last record write", b, count);
        if (count > worst) worst = count;
      end
    end
    $display("FIGURE block_cycles %0d", worst);
  endtask

  // tests
  task automatic run_case();
    if (step_count > 0) begin
      run_steps();
    end else begin
      source_run = 1'b1;
      check_access_rules();
      configure();
      serve(blocks);
      finish_case();
      if (reference_blocks > 0) report_throughput();
    end
  endtask

  task automatic take_step(input int i);
    int          kind;
    int          limit;
    int          addr;
    int          reads;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    kind = int'(steps[i][119:112]);
    limit = int'(steps[i][111:96]);
    addr = int'(steps[i][75:64]);
    value = steps[i][63:32];
    mask = steps[i][31:0];
    case (kind)
      STEP_WRITE: reg_write(addr, value);
      STEP_READ, STEP_POLL: begin
        reads = 0;
        do begin
          reg_read(addr, data);
          reads++;
        end while (kind == STEP_POLL && reads < limit && ($isunknown(data & mask) || ((data ^ value) & mask) != 0));
        $display("step %0d after block %0d, cycle %0d: 0x%03x reads 0x%08x after %0d reads", i,
                 steps[i][127:120], cycle, addr, data, reads);
        if ($isunknown(data & mask) || ((data ^ value) & mask) != 0)
          fail($sformatf("step %0d after block %0d: 0x%03x read 0x%08x after %0d reads, expected 0x%08x mask 0x%08x",
                         i, steps[i][127:120], addr, data, reads, value, mask));
      end
      default: fail($sformatf("step %0d has kind %0d", i, kind));
    endcase
  endtask

  // The stream stops at the block that a group of steps follows, and the
  // group runs once that block is published. A group that starts with a hold
  // closes the AXI write channels first, so that its block is parsed but
  // cannot be written while the group runs.
  task automatic run_steps();
    int          sent;
    int          i;
    int          group;
    bit          held;
    int          hold_cycles;
    logic [31:0] start;
    int          written;

    source_run = 1'b0;
    check_access_rules();
    configure();
    sent = 0;
    i = 0;
    while (i < step_count) begin
      group = int'(steps[i][127:120]);
      held = int'(steps[i][119:112]) == STEP_HOLD;
      while (sent < (held ? group - 1 : group)) begin
        release_block();
        sent++;
      end
      stream_end = source_position;
      serve(sent);

      if (held) begin
        hold_cycles = int'(steps[i][63:32]);
        u_memory.hold = 1'b1;
        start = cycle;
        written = u_memory.beats_written;
        release_block();
        sent++;
        stream_end = source_position;
        repeat (HOLD_SETTLE) @(posedge core_clk);
        $display("hold from cycle %0d: block %0d taken, %0d beats written", start, group,
                 u_memory.beats_written - written);
        i++;
      end
      while (i < step_count && int'(steps[i][127:120]) == group && int'(steps[i][119:112]) != STEP_HOLD) begin
        if (int'(steps[i][119:112]) == STEP_RELEASE) begin
          if (!held) fail($sformatf("step %0d ends a hold that never began", i));
        end else begin
          take_step(i);
        end
        if (held && (int'(steps[i][119:112]) == STEP_RELEASE || i + 1 == step_count ||
                     int'(steps[i + 1][127:120]) != group)) begin
          while (cycle - start < hold_cycles) @(posedge core_clk);
          $display("hold released at cycle %0d, %0d beats written meanwhile", cycle, u_memory.beats_written - written);
          u_memory.hold = 1'b0;
          held = 1'b0;
        end
        i++;
      end
    end

    stream_end = beats;
    source_run = 1'b1;
    serve(blocks);
    finish_case();
  endtask

  // inside a block after the first, once memory writes have begun
  task automatic wait_mid_block();
    logic [31:0] start;
    start = cycle;
    while (stream_block < 1 || block_beats < 20 || !s_axis_tvalid || u_memory.bursts_done == 0) begin
      @(posedge core_clk);
      if (cycle - start > 40000) begin
        fail($sformatf("the stream never reached the middle of a block (block %0d, beat %0d, %0d bursts)",
                       stream_block, block_beats, u_memory.bursts_done));
        finish_run();
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          resp;
    int          cycles;
    int          tries;

    configure();
    source_run = 1'b1;
    wait_mid_block();
    $display("core reset in block %0d at beat %0d", stream_block, block_beats);

    // off the clock edge
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    enable_issued = 1'b0;
    repeat (6) @(posedge core_clk);
    #(period_ns * 0.7);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    if (s_axis_tvalid !== 1'b1) fail("the source offers no beat in the first cycle after reset");

    // accesses end with ERROR until the bridge sees the core out of reset
    tries = 0;
    do begin
      u_ahb.transfer(1'b0, 12'(CTRL), 32'h0, 3'd2, 1'b0, data, resp, cycles);
      tries++;
    end while (resp == u_ahb.ERROR && tries < 20);
    if (resp != u_ahb.OKAY) fail($sformatf("CTRL read after core reset ended with %s", response_name(resp)));
    if (data !== 0) fail($sformatf("CTRL reads 0x%08x after core reset", data));

    // DR-2, reset values
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "after core reset");
    expect_reg(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "after core reset");
    expect_reg(BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "after core reset");
    expect_reg(KEY_STATUS, 32'h0, 32'hFFFF_FFFF, "after core reset");
    for (int r = 0; r < 4; r++)
      for (int w = 0; w < 4; w++) expect_reg(RING + 16 * r + 4 * w, 32'h0, 32'hFFFF_FFFF, "after core reset");
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 2; w++) expect_reg(BEARER + 16 * b + 4 * w, 32'h0, 32'hFFFF_FFFF, "after core reset");
    for (int k = 0; k < 8; k++) expect_reg(KEY + 4 * k, 32'h0, 32'hFFFF_FFFF, "key read");

    // DR-1, the beat offered at release is still waiting
    if (source_position != 0 || s_axis_tvalid !== 1'b1)
      fail($sformatf("the first beat after core reset was taken before CTRL.ENABLE (position %0d)", source_position));

    configure();
    serve(blocks);
    finish_case();
  endtask

  task automatic test_hclk_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          resp;
    int          cycles;
    int          position;
    int          written;
    int          target;
    int          kept;
    int          taken;

    configure();
    source_run = 1'b1;
    wait_mid_block();

    // core keeps working without the bridge
    position = source_position;
    written = u_memory.beats_written;
    #(0.9);
    hresetn = 1'b0;
    repeat (150) @(posedge hclk);
    if (source_position == position && u_memory.beats_written == written)
      fail("no stream beat and no memory write while hresetn was low");
    $display("hresetn low for 150 cycles: %0d beats, %0d memory writes", source_position - position,
             u_memory.beats_written - written);

    // DR-1, a write in the first cycle after release is held and performed
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.transfer(1'b1, 12'(IRQ_ENABLE), 32'h9, 3'd2, 1'b1, data, resp, cycles);
    if (resp != u_ahb.OKAY)
      fail($sformatf("write in the first cycle after hresetn ended with %s", response_name(resp)));
    else
      $display("write in the first cycle after hresetn: OKAY after %0d wait cycles", cycles - 1);
    expect_reg(IRQ_ENABLE, 32'h9, 32'hFFFF_FFFF, "write in the first cycle after hresetn");
    irq_mask = 32'h9;

    serve(blocks);
    finish_case();

    // DR-3, hresetn across a write leaves the old or the new value
    target = BEARER + 16 * 7 + 4;
    reg_read(target, old_value);
    kept = 0;
    taken = 0;
    for (int delay = 0; delay < 24; delay++) begin
      new_value = ~old_value ^ (delay << 8);
      resp = -1;
      fork
        u_ahb.transfer(1'b1, 12'(target), new_value, 3'd2, 1'b0, data, resp, cycles);
        begin
          repeat (1 + delay) @(posedge hclk);
          #(0.2 + 0.45 * (delay % 5));
          hresetn = 1'b0;
        end
      join
      repeat (3) @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      repeat (2) @(posedge hclk);
      reg_read(target, data);
      if (resp == u_ahb.OKAY && data !== new_value)
        fail($sformatf("write completed before hresetn, then reads 0x%08x instead of 0x%08x", data, new_value));
      else if (data !== old_value && data !== new_value)
        fail($sformatf("hresetn %0d cycles into a write: 0x%08x, neither 0x%08x nor 0x%08x",
                       delay, data, old_value, new_value));
      if (data === new_value) taken++;
      else kept++;
      old_value = data;
    end
    $display("hresetn across 24 writes: %0d performed, %0d not performed", taken, kept);
    if (taken == 0 || kept == 0) fail("hresetn never fell both before and after a write was performed");

    restart("tiny", 1'b0);
    test_status_race();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int          resp;
    int          cycles;
    for (int tries = 0; tries < 40; tries++) begin
      u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd2, 1'b0, data, resp, cycles);
      if (resp == u_ahb.OKAY) begin
        if (data[31:8] !== 24'h4C3244) fail($sformatf("ID reads 0x%08x after the reset", data));
        return;
      end
      if (resp != u_ahb.ERROR) begin
        fail($sformatf("read of ID after the reset ended with %s", response_name(resp)));
        return;
      end
    end
    fail("40 reads of ID after the reset in a row ended with ERROR");
  endtask

  task automatic short_pulse_during(input bit write, input int addr, input logic [31:0] value);
    logic [31:0] data;
    int          resp;
    int          cycles;
    string       kind;
    fork
      u_ahb.transfer(write, 12'(addr), value, 3'd2, 1'b0, data, resp, cycles);
      begin
        repeat (2) @(posedge hclk);
        @(negedge core_clk);
        #0.1;
        core_rst_n = 1'b0;
        enable_issued = 1'b0;
        #(period_ns);
        core_rst_n = 1'b1;
      end
    join
    if (write) kind = "write";
    else kind = "read";
    if (resp != u_ahb.ERROR)
      fail($sformatf("%s 0x%03x across a one-cycle core reset ended with %s, expected ERROR",
                     kind, addr, response_name(resp)));
    else
      $display("%s 0x%03x across a one-cycle core reset: ERROR after %0d cycles", kind, addr, cycles);
  endtask

  task automatic test_short_reset();
    logic [31:0] data;
    configure();

    // DR-8, read of a core register. transfers end with ERROR until the
    // bridge sees the core ready again
    short_pulse_during(1'b0, STATUS, 32'h0);
    wait_core_ready();
    reg_read(ID, data);
    if (data[31:8] !== 24'h4C3244) fail($sformatf("ID reads 0x%08x after the reset pulse", data));
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "after a one-cycle core reset");

    // write not taken, or cleared by the reset
    short_pulse_during(1'b1, IRQ_ENABLE, 32'h3F);
    wait_core_ready();
    expect_reg(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "write across a one-cycle core reset");

    configure();
    source_run = 1'b1;
    serve(blocks);
    finish_case();

    // one-beat blocks back to back
    restart("tiny", 1'b0);
    configure();
    source_run = 1'b1;
    serve(blocks);
    finish_case();
  endtask

  // core reset between two cases
  task automatic restart(input string next_case, input bit scan);
    logic [31:0] data;
    int          resp;
    int          cycles;
    int          tries;

    source_run = 1'b0;
    scan_mode = scan;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    if (scan) hresetn = 1'b0;
    enable_issued = 1'b0;
    repeat (4) @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    if (scan) hresetn = 1'b1;

    // synchronizers settle before scan_mode falls
    repeat (4) @(posedge hclk);
    scan_mode = 1'b0;
    tries = 0;
    do begin
      u_ahb.transfer(1'b0, 12'(CTRL), 32'h0, 3'd2, 1'b0, data, resp, cycles);
      tries++;
    end while (resp != u_ahb.OKAY && tries < 20);
    if (resp != u_ahb.OKAY) fail($sformatf("CTRL read after the reset before case %s ended with %s",
                                           next_case, response_name(resp)));
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "after reset");
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "after reset");
    expect_reg(BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "after reset");

    u_memory.clear();
    late_requests = 0;
    case_name = next_case;
    load_case();
  endtask

  task automatic test_ring_waits();
    run_case();
    restart("ringwait", 1'b1);
    run_case();
  endtask

  // one block of the stream, then the source stops
  task automatic release_block();
    int last;
    last = source_position;
    while (last < beats - 1 && !u_source.stream[last][144]) last++;
    source_run = 1'b1;
    while (source_position <= last) begin
      @(posedge core_clk);
      #0.1;
    end
    source_run = 1'b0;
  endtask

  // an hresetn pulse that spans no hclk edge, after the core has taken a
  // write of one to STATUS.BLOCK_DONE. the write is performed once, so irq
  // must not fall again once a block published after it has raised it.
  task automatic test_status_race();
    int races;
    configure();
    races = 0;
    for (int b = 0; b < blocks; b++) begin
      int rose;
      bit fell;
      logic [31:0] data;
      int resp;
      int cycles;
      rose = -1;
      fell = 1'b0;
      fork
        release_block();
        begin
          repeat (4 * b) @(posedge core_clk);
          fork
            u_ahb.transfer(1'b1, 12'(STATUS), 32'h1 << BLOCK_DONE, 3'd2, 1'b0, data, resp, cycles);
            begin
              repeat (4 + b % 2) @(posedge hclk);
              #0.4;
              hresetn = 1'b0;
              #0.5;
              hresetn = 1'b1;
              for (int edge_count = 1; edge_count <= 80; edge_count++) begin
                @(posedge hclk);
                #0.1;
                if (edge_count >= 6 && irq === 1'b1 && rose < 0) rose = edge_count;
                if (edge_count >= 6 && irq !== 1'b1 && rose >= 0) fell = 1'b1;
              end
            end
          join
        end
      join
      if (fell)
        fail($sformatf("block %0d: irq rose %0d hclk cycles after an hresetn pulse inside a STATUS write, then fell with no write",
                       b, rose));
      if (rose >= 6 && rose <= 14) races++;

      for (int tries = 0; tries < 50; tries++) begin
        reg_read(BLOCK_COUNT, data);
        if (data[15:0] == 16'(b + 1)) break;
      end
      if (data[15:0] != 16'(b + 1)) fail($sformatf("BLOCK_COUNT %0d after block %0d", data[15:0], b));
      consume();
    end
    $display("%0d of %0d blocks published just after a STATUS write cut by an hresetn pulse", races, blocks);
    if (races == 0) fail("no block was published just after a STATUS write cut by an hresetn pulse");
    finish_case();
  endtask

  // register transfers across core resets
  localparam int SCRATCH [12] = '{'h040, 'h050, 'h060, 'h070, 'h104, 'h114, 'h124, 'h134, 'h144, 'h154, 'h164, 'h174};
  localparam int LATER = 12;

  logic [31:0] scratch [12];
  int          scratch_serial;
  int          later_index [LATER];
  logic        fall_resp [1:8];
  real         fall_hclk_phase;
  real         fall_core_phase;

  // a ternary of two literals pads the shorter one with spaces
  function automatic string pick(input bit choice, input string chosen, input string other);
    return choice ? chosen : other;
  endfunction

  // the core reset clears every register
  always @(negedge core_rst_n) foreach (scratch[i]) scratch[i] = '0;

  // register number in bits 23:20, a serial number below
  function automatic logic [31:0] scratch_value(int i);
    scratch_serial++;
    return {8'hA5, 4'(i), 20'(scratch_serial)};
  endfunction

  // a value of its own before a reset
  task automatic scratch_renew(input int i, output logic [31:0] value);
    value = scratch_value(i);
    reg_write(SCRATCH[i], value);
    scratch[i] = value;
  endtask

  task automatic scratch_fill();
    logic [31:0] value;
    foreach (SCRATCH[i]) scratch_renew(i, value);
  endtask

  task automatic scratch_expect();
    foreach (SCRATCH[i]) expect_reg(SCRATCH[i], scratch[i], 32'hFFFF_FFFF, "read back after the reset");
  endtask

  task automatic chain_set(input int t, input bit write, input int addr, input logic [31:0] data);
    u_ahb.chain_write[t] = write;
    u_ahb.chain_addr[t] = 12'(addr);
    u_ahb.chain_size[t] = 3'd2;
    u_ahb.chain_data[t] = data;
  endtask

  // new values written twice to a and b and read back in turn, with ID read
  // between, so that a write performed but answered ERROR, a write performed
  // twice and a read answered with another transfer's data all show
  task automatic plan_later(input int first, input int a, input int b, input int c);
    int pattern [LATER];
    bit writes [LATER];
    pattern = '{a, b, a, b, a, -1, b, a, b, c, c, a};
    writes = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    for (int j = 0; j < LATER; j++) begin
      later_index[j] = pattern[j];
      if (writes[j]) chain_set(first + j, 1'b1, SCRATCH[pattern[j]], scratch_value(pattern[j]));
      else chain_set(first + j, 1'b0, pattern[j] < 0 ? ID : SCRATCH[pattern[j]], 32'h0);
    end
  endtask

  // once one transfer is performed the rest must be too
  task automatic judge_later(input int first, input int count, output int performed, output int refused);
    performed = 0;
    refused = 0;
    for (int j = 0; j < count; j++) begin
      int          t;
      int          index;
      int          resp;
      logic [31:0] data;
      string       what;
      t = first + j;
      index = later_index[j];
      resp = u_ahb.chain_resp[t];
      data = u_ahb.chain_rdata[t];
      what = $sformatf("later transfer %0d (%s 0x%03x)", j + 1, pick(u_ahb.chain_write[t], "write", "read"),
                       u_ahb.chain_addr[t]);
      if (resp == u_ahb.ERROR) begin
        refused++;
        if (performed > 0) fail($sformatf("%s ended with ERROR after an earlier one was performed", what));
      end else if (resp != u_ahb.OKAY) begin
        fail($sformatf("%s ended with %s", what, response_name(resp)));
        return;
      end else begin
        performed++;
        if (u_ahb.chain_write[t]) scratch[index] = u_ahb.chain_data[t];
        else if (index < 0 && data[31:8] !== 24'h4C3244)
          fail($sformatf("%s returned 0x%08x instead of the ID", what, data));
        else if (index >= 0 && data !== scratch[index])
          fail($sformatf("%s returned 0x%08x, the register holds 0x%08x", what, data, scratch[index]));
      end
    end
  endtask

  // a width of 0 leaves core_rst_n low
  task automatic fall(input real width, input bit with_hresetn);
    real since;
    // A fall 10 ps after a core_clk edge meets the port check of that edge
    // in the same time step, before the ports follow it, so it moves 5 ps.
    since = $realtime - core_rise_ns;
    since = since - period_ns / 2.0 * $floor(since / (period_ns / 2.0));
    if (core_clk_run && since > 0.008 && since < 0.012) #0.005;
    fall_hclk_phase = $realtime - hclk_rise_ns;
    fall_core_phase = $realtime - core_rise_ns;
    core_rst_n = 1'b0;
    if (with_hresetn) hresetn = 1'b0;
    enable_issued = 1'b0;
    fork
      if (width > 0.0) begin
        #(width);
        core_rst_n = 1'b1;
      end
      for (int k = 1; k <= 8; k++) begin
        @(posedge hclk);
        fall_resp[k] = ahb_hresp;
      end
    join
  endtask

  // forked with a chain, whose launch edge is edge 0
  task automatic fall_after(input int after, input real delay, input real width, input bit with_hresetn);
    @(posedge hclk);
    repeat (after) @(posedge hclk);
    #(delay);
    fall(width, with_hresetn);
  endtask

  // the first or second cycle of an ERROR response, looked for from the
  // launch edge of a chain. start is the edge after which hresp rose.
  task automatic wait_error_cycle(input bit second, output bit found, output int start);
    found = 1'b0;
    start = 0;
    @(posedge hclk);
    for (int k = 1; k <= 16; k++) begin
      @(posedge hclk);
      #0.3;
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        found = 1'b1;
        start = k;
        if (second) begin
          @(posedge hclk);
          #0.3;
          found = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
        end
        return;
      end
    end
  endtask

  task automatic release_core();
    core_clk_run = 1'b1;
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
  endtask

  // hreadyout high and OKAY while hresetn is low
  task automatic check_idle_in_hresetn(input int edges);
    for (int k = 0; k < edges; k++) begin
      @(posedge hclk);
      #0.3;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    end
  endtask

  // E number of the first edge that sampled hresp high, 0 for none
  function automatic int hresp_rose();
    for (int k = 1; k <= 8; k++) if (fall_resp[k] === 1'b1) return k;
    return 0;
  endfunction

  // element 0 of a chain was in flight when core_rst_n fell after edge
  // after. last is the E number of the edge that sampled its last response
  // cycle, below 1 when it ended before the fall.
  task automatic judge_in_flight(input int after, input logic [31:0] held, output int last);
    int    resp;
    int    rose;
    string what;
    resp = u_ahb.chain_resp[0];
    what = $sformatf("%s 0x%03x", pick(u_ahb.chain_write[0], "write", "read"), u_ahb.chain_addr[0]);
    last = u_ahb.chain_end[0] - after;
    if (resp != u_ahb.OKAY && resp != u_ahb.ERROR) begin
      fail($sformatf("%s in flight at the fall of core_rst_n ended with %s", what, response_name(resp)));
      return;
    end
    if (last > 5)
      fail($sformatf("%s in flight at the fall of core_rst_n ended with %s sampled at E%0d, after E5",
                     what, response_name(resp), last));
    if (last >= 1 && resp == u_ahb.ERROR) begin
      rose = hresp_rose();
      if (rose == 0 || rose > 4)
        fail($sformatf("%s in flight at the fall of core_rst_n: ahb_hresp still low after E3", what));
    end
    if (resp == u_ahb.OKAY && !u_ahb.chain_write[0] && u_ahb.chain_rdata[0] !== held)
      fail($sformatf("%s ended with OKAY at E%0d and returned 0x%08x, the register held 0x%08x before the reset",
                     what, last, u_ahb.chain_rdata[0], held));
  endtask

  task automatic later_after_release(input int a, input int b, input int c);
    int performed;
    int refused;
    plan_later(0, a, b, c);
    u_ahb.chain(LATER, 1'b0);
    judge_later(0, LATER, performed, refused);
    if (performed < 4)
      fail($sformatf("%0d of %0d transfers after the release were performed", performed, LATER));
  endtask

  // first cycle after the response, then the release
  task automatic long_reset_tail(input int extra, input int hold, input int a, input int b, input int c);
    logic [31:0] data;
    int          resp;
    int          cycles;
    #0.2;
    u_ahb.transfer(1'b1, 12'(SCRATCH[extra]), scratch_value(extra), 3'd2, 1'b1, data, resp, cycles);
    if (resp != u_ahb.ERROR)
      fail($sformatf("write 0x%03x in the first cycle after the response ended with %s, the core is in reset",
                     SCRATCH[extra], response_name(resp)));
    repeat (hold) @(posedge hclk);
    release_core();
    later_after_release(a, b, c);
    scratch_expect();
  endtask

  task automatic test_clock_stop();
    logic [31:0] data;
    int          resp;
    int          cycles;
    int          last;

    source_run = 1'b0;
    case_name = "clock stop";
    scratch_fill();
    for (int n = 0; n < 4; n++) begin
      bit          write;
      bit          at_once;
      logic [31:0] held;
      write = n % 2 == 1;
      at_once = n >= 2;
      case_name = $sformatf("clock stop, %s, core_clk stopped %s", pick(write, "write", "read"),
                            pick(at_once, "in the first cycle after the transfer before", "with the bus quiet"));
      scratch_renew(n, held);

      // Stopped at once, core_clk leaves the crossing of the write before
      // open and the bridge waits on it. 24 cycles let the crossing close.
      if (!at_once) repeat (24) @(posedge hclk);
      core_clk_run = 1'b0;
      repeat (4) @(posedge hclk);
      chain_set(0, write, SCRATCH[n], scratch_value(n));
      chain_set(1, 1'b1, SCRATCH[4 + n], scratch_value(4 + n));
      fork
        u_ahb.chain(2, 1'b0);
        fall_after(4, 0.9, 0.0, 1'b0);
      join
      judge_in_flight(4, held, last);
      if (u_ahb.chain_resp[0] == u_ahb.OKAY)
        fail("transfer in flight with core_clk stopped ended with OKAY");
      else if (u_ahb.chain_resp[0] == u_ahb.ERROR && last < 1)
        fail("transfer ended before the fall of core_rst_n, with core_clk stopped");
      if (u_ahb.chain_resp[1] != u_ahb.ERROR)
        fail($sformatf("write offered at once after the response ended with %s, the core is in reset",
                       response_name(u_ahb.chain_resp[1])));
      $display("%s: %s sampled at E%0d, hresp high from E%0d, next transfer %s", case_name,
               response_name(u_ahb.chain_resp[0]), last, hresp_rose(), response_name(u_ahb.chain_resp[1]));

      // 10,000 cycles in reset with the bus answering
      #0.2;
      u_ahb.transfer(1'b1, 12'(SCRATCH[8 + n]), scratch_value(8 + n), 3'd2, 1'b1, data, resp, cycles);
      if (resp != u_ahb.ERROR)
        fail($sformatf("write in the first cycle after the response ended with %s, the core is in reset",
                       response_name(resp)));
      for (int slice = 1; slice <= 4; slice++) begin
        repeat (2500) @(posedge hclk);
        u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd2, 1'b0, data, resp, cycles);
        if (resp != u_ahb.ERROR)
          fail($sformatf("read of ID %0d hclk cycles into the reset ended with %s, the core is in reset",
                         2500 * slice, response_name(resp)));
      end

      // clock first, then the reset
      core_clk_run = 1'b1;
      repeat (8) @(posedge core_clk);
      release_core();
      later_after_release((n + 1) % 4, 4 + (n + 1) % 4, 8 + (n + 1) % 4);
      scratch_expect();
    end
  endtask

  // Waits for the hclk edge before a launch that puts the fall, ahead of the
  // launch edge, in the given quarter of the core cycle. The fall keeps 20 ps
  // from the ends of the quarter, clear of the 5 ps move in fall.
  task automatic align_core_quarter(input real ahead, input int quarter);
    real phase;
    real start;
    for (int k = 0; k < 200; k++) begin
      @(posedge hclk);
      phase = $realtime + hclk_period_ns + ahead - core_rise_ns;
      phase = phase - period_ns * $floor(phase / period_ns);
      start = quarter * period_ns / 4.0;
      if (phase > start + 0.02 && phase < start + period_ns / 4.0 - 0.02) return;
    end
    fail($sformatf("no launch edge in 200 hclk cycles puts the fall in quarter %0d of the core cycle", quarter));
  endtask

  // With shift at 0 or above, pulse m falls in quarter m + shift of the core
  // cycle. Otherwise the core phase is wherever the clocks put it.
  task automatic test_pulse_phases(input int shift);
    string sweep;
    int    in_flight;
    int    refused_in_flight;
    int    most_refused;
    int    latest;
    bit    hclk_quarter [4];
    bit    core_quarter [4];
    bit    spans_core [2];
    bit    spans_hclk [2];

    source_run = 1'b0;
    case_name = "pulse phases";
    in_flight = 0;
    refused_in_flight = 0;
    most_refused = 0;
    latest = 0;
    hclk_quarter = '{4{1'b0}};
    core_quarter = '{4{1'b0}};
    spans_core = '{2{1'b0}};
    spans_hclk = '{2{1'b0}};
    scratch_fill();
    for (int n = 0; n < 48; n++) begin
      bit          write;
      int          m;
      int          after;
      int          target;
      int          last;
      int          performed;
      int          refused;
      real         delay;
      real         width;
      int          quarter;
      logic [31:0] held;
      m = n / 2;
      write = n % 2 == 1;
      after = 1 + m % 3;
      delay = hclk_period_ns * ((((m / 3) * 5) % 8) + 0.5) / 8.0;
      width = 0.2 + 0.3 * (m % 4);
      target = n % 12;
      quarter = (m + shift) % 4;
      case_name = $sformatf("pulse %0d, %s, hclk %0.1f ns", n, pick(write, "write", "read"), hclk_period_ns);
      if (shift >= 0) case_name = $sformatf("%s, core quarter %0d", case_name, quarter);

      scratch_renew(target, held);
      chain_set(0, write, SCRATCH[target], scratch_value(target));
      plan_later(1, (target + 1) % 12, (target + 5) % 12, (target + 9) % 12);
      if (shift >= 0) align_core_quarter(after * hclk_period_ns + delay, quarter);
      fork
        u_ahb.chain(1 + LATER, 1'b0);
        fall_after(after, delay, width, 1'b0);
      join
      if (shift >= 0 && int'($floor(4.0 * fall_core_phase / period_ns)) != quarter)
        fail($sformatf("the pulse fell %0.3f ns after a core edge, outside quarter %0d", fall_core_phase, quarter));
      judge_in_flight(after, held, last);
      if (last < 1) fail($sformatf("%s ended before the pulse", pick(write, "write", "read")));
      judge_later(1, LATER, performed, refused);
      if (performed < 4) fail($sformatf("%0d of %0d later transfers were performed", performed, LATER));
      scratch_expect();

      $display("%s: %0.2f ns pulse %0.2f ns after an hclk edge and %0.2f ns after a core edge, %s at E%0d, later %0d ERROR and %0d OKAY",
               case_name, width, fall_hclk_phase, fall_core_phase, response_name(u_ahb.chain_resp[0]), last,
               refused, performed);
      if (refused > most_refused) most_refused = refused;
      if (last >= 1) begin
        in_flight++;
        if (u_ahb.chain_resp[0] == u_ahb.ERROR) refused_in_flight++;
        if (last > latest) latest = last;
        hclk_quarter[int'($floor(4.0 * fall_hclk_phase / hclk_period_ns)) % 4] = 1'b1;
        core_quarter[int'($floor(4.0 * fall_core_phase / period_ns)) % 4] = 1'b1;
        spans_core[fall_core_phase + width >= period_ns] = 1'b1;
        spans_hclk[fall_hclk_phase + width >= hclk_period_ns] = 1'b1;
      end
    end

    sweep = $sformatf("hclk %0.1f ns", hclk_period_ns);
    if (shift >= 0) sweep = $sformatf("%s, core quarters shifted by %0d", sweep, shift);
    case_name = {"pulse phases, ", sweep};
    $display("pulses under 48 transfers at %s: %0d in flight, %0d of them ended with ERROR, responses ended by E%0d, at most %0d later ERROR",
             sweep, in_flight, refused_in_flight, latest, most_refused);
    if (refused_in_flight == 0) fail("no transfer in flight at a pulse ended with ERROR");
    for (int q = 0; q < 4; q++) begin
      if (!hclk_quarter[q]) fail($sformatf("no pulse under a transfer in quarter %0d of the hclk cycle", q));
      if (!core_quarter[q]) fail($sformatf("no pulse under a transfer in quarter %0d of the core cycle", q));
    end
    if (!spans_core[0] || !spans_core[1] || !spans_hclk[0] || !spans_hclk[1])
      fail("pulses do not both span and miss a rising edge of each clock");
  endtask

  task automatic test_bridge_states();
    logic [31:0] data;
    int          resp;
    int          cycles;
    int          last;
    int          performed;
    int          refused;
    int          outcomes [2][3];
    bit          found;
    int          start;
    int          first_okay;
    int          errors_seen;
    int          latest;

    source_run = 1'b0;
    case_name = "bridge states";
    scratch_fill();

    // idle, with the address phase in the cycle of the fall
    for (int n = 0; n < 6; n++) begin
      real delay;
      real width;
      int  target;
      logic [31:0] held;
      delay = 0.4 + 0.8 * (n % 3);
      width = n < 3 ? 0.0 : 0.7;
      target = n % 12;
      scratch_renew(target, held);
      case_name = $sformatf("idle, write with core_rst_n %s %0.1f ns into its address phase",
                            pick(width > 0.0, "pulsed", "falling"), delay);
      chain_set(0, 1'b1, SCRATCH[target], scratch_value(target));
      plan_later(1, (target + 1) % 12, (target + 2) % 12, (target + 3) % 12);
      fork
        u_ahb.chain(1 + LATER, 1'b0);
        fall_after(0, delay, width, 1'b0);
      join
      judge_in_flight(0, held, last);
      if (u_ahb.chain_resp[0] == u_ahb.OKAY) fail("write ended with OKAY, expected ERROR");
      judge_later(1, LATER, performed, refused);
      if (width > 0.0) begin
        if (performed < 4) fail($sformatf("%0d of %0d later transfers were performed", performed, LATER));
        scratch_expect();
      end else begin
        if (performed != 0) fail($sformatf("%0d later transfers were performed with the core in reset", performed));
        long_reset_tail((target + 4) % 12, 8, (target + 5) % 12, (target + 6) % 12, (target + 7) % 12);
      end
    end

    // each cycle of the data phase, so before the answer, after it and in RESPOND
    for (int kind = 0; kind < 2; kind++) outcomes[kind] = '{0, 0, 0};
    latest = 0;
    for (int n = 0; n < 48; n++) begin
      bit          write;
      int          after;
      int          target;
      real         delay;
      logic [31:0] held;
      write = n % 2 == 1;
      after = 1 + (n / 2) % 12;
      delay = n < 24 ? 0.4 : 1.6;
      target = n % 12;
      case_name = $sformatf("data phase, %s with core_rst_n falling %0.1f ns after edge %0d", pick(write, "write", "read"),
                            delay, after);
      scratch_renew(target, held);
      // a read of ID next, so that a fall after the end leaves no write in flight
      chain_set(0, write, SCRATCH[target], scratch_value(target));
      chain_set(1, 1'b0, ID, 32'h0);
      plan_later(2, (target + 1) % 12, (target + 2) % 12, (target + 3) % 12);
      fork
        u_ahb.chain(2 + LATER, 1'b0);
        fall_after(after, delay, 0.0, 1'b0);
      join
      judge_in_flight(after, held, last);
      if (last >= 1 && u_ahb.chain_resp[1] != u_ahb.ERROR)
        fail($sformatf("read of ID offered at once ended with %s, the core is in reset",
                       response_name(u_ahb.chain_resp[1])));
      else if (u_ahb.chain_resp[1] != u_ahb.OKAY && u_ahb.chain_resp[1] != u_ahb.ERROR)
        fail($sformatf("read of ID in flight at the fall of core_rst_n ended with %s",
                       response_name(u_ahb.chain_resp[1])));
      else if (last < 1 && u_ahb.chain_end[1] - after > 5)
        fail($sformatf("read of ID in flight at the fall of core_rst_n ended with %s sampled at E%0d, after E5",
                       response_name(u_ahb.chain_resp[1]), u_ahb.chain_end[1] - after));
      else if (u_ahb.chain_resp[1] == u_ahb.OKAY && u_ahb.chain_rdata[1][31:8] !== 24'h4C3244)
        fail($sformatf("read of ID offered at once returned 0x%08x", u_ahb.chain_rdata[1]));
      judge_later(2, LATER, performed, refused);
      if (performed != 0) fail($sformatf("%0d later transfers were performed with the core in reset", performed));
      if (last >= 1) begin
        if (last > latest) latest = last;
        if (u_ahb.chain_resp[0] == u_ahb.ERROR) outcomes[write][0]++;
        else if (u_ahb.chain_resp[0] == u_ahb.OKAY && last >= 2) outcomes[write][1]++;
        else if (u_ahb.chain_resp[0] == u_ahb.OKAY) outcomes[write][2]++;
      end
      long_reset_tail((target + 4) % 12, 8, (target + 5) % 12, (target + 6) % 12, (target + 7) % 12);
    end
    case_name = "data phase";
    $display("responses in flight at a core reset ended by E%0d", latest);
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s in flight at a core reset: %0d ERROR, %0d OKAY with the fall in the wait states, %0d OKAY with it in the response cycle",
               pick(kind, "writes", "reads"), outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
      if (outcomes[kind][0] == 0 || outcomes[kind][1] == 0 || outcomes[kind][2] == 0)
        fail($sformatf("%s: the falls did not meet a wait state before the answer, one after it and the response cycle",
                       pick(kind, "writes", "reads")));
    end

    // in the first and in the second cycle of an ERROR response
    for (int second = 0; second < 2; second++) begin
      int target;
      target = 6 + second;
      case_name = $sformatf("ERROR response, core_rst_n falling in its %s cycle", pick(second, "second", "first"));
      chain_set(0, 1'b1, SCRATCH[target], scratch_value(target));
      u_ahb.chain_size[0] = 3'd1;
      plan_later(1, (target + 1) % 12, (target + 2) % 12, (target + 3) % 12);
      fork
        u_ahb.chain(1 + LATER, 1'b0);
        begin
          wait_error_cycle(second, found, start);
          if (!found) fail("no ERROR response to a write of hsize 1");
          #0.2;
          fall(0.0, 1'b0);
        end
      join
      if (u_ahb.chain_resp[0] != u_ahb.ERROR)
        fail($sformatf("write of hsize 1 ended with %s", response_name(u_ahb.chain_resp[0])));
      judge_later(1, LATER, performed, refused);
      if (performed != 0) fail($sformatf("%0d later transfers were performed with the core in reset", performed));
      long_reset_tail((target + 4) % 12, 8, (target + 5) % 12, (target + 6) % 12, (target + 7) % 12);
    end

    // hresetn with core_rst_n, core_clk running and stopped
    for (int stopped = 0; stopped < 2; stopped++) begin
      int target;
      target = 8 + stopped;
      case_name = $sformatf("core_rst_n with hresetn in the wait states, core_clk %s", pick(stopped, "stopped", "running"));
      repeat (24) @(posedge hclk);
      if (stopped) core_clk_run = 1'b0;
      repeat (4) @(posedge hclk);
      chain_set(0, 1'b1, SCRATCH[target], scratch_value(target));
      fork
        u_ahb.chain(1, 1'b0);
        fall_after(3, 0.7, 0.0, 1'b1);
      join
      if (u_ahb.chain_resp[0] != u_ahb.ABORTED)
        fail($sformatf("write ended with %s, expected the master to drop it at hresetn",
                       response_name(u_ahb.chain_resp[0])));
      check_idle_in_hresetn(12);
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      if (stopped) begin
        // the first transfer after hresetn rises, the core still in reset
        u_ahb.transfer(1'b1, 12'(SCRATCH[target + 2]), scratch_value(target + 2), 3'd2, 1'b1, data, resp, cycles);
        if (resp != u_ahb.ERROR)
          fail($sformatf("write in the first cycle after hresetn rose ended with %s, the core is in reset",
                         response_name(resp)));
        u_ahb.transfer(1'b0, 12'(ID), 32'h0, 3'd2, 1'b0, data, resp, cycles);
        if (resp != u_ahb.ERROR)
          fail($sformatf("read of ID with the core in reset ended with %s", response_name(resp)));
        core_clk_run = 1'b1;
        repeat (8) @(posedge core_clk);
        release_core();
      end else begin
        core_rst_n = 1'b1;
      end
      later_after_release(0, 1, 2);
      scratch_expect();
    end

    // hresetn alone, in the first and in the second cycle of the ERROR
    // response to a core reset pulse
    for (int second = 0; second < 2; second++) begin
      int target;
      target = 3 + second;
      case_name = $sformatf("hresetn in the %s cycle of the ERROR response", pick(second, "second", "first"));
      chain_set(0, 1'b0, SCRATCH[target], 32'h0);
      fork
        u_ahb.chain(1, 1'b0);
        fall_after(2, 0.6, 0.8, 1'b0);
        begin
          wait_error_cycle(second, found, start);
          if (!found) begin
            fail("no ERROR response to the read in flight at a core reset pulse");
          end else begin
            #0.2;
            hresetn = 1'b0;
            check_idle_in_hresetn(6);
            @(posedge hclk);
            #0.1;
            hresetn = 1'b1;
          end
        end
      join
      if (found && u_ahb.chain_resp[0] != u_ahb.ABORTED)
        fail($sformatf("read ended with %s, expected the master to drop it at hresetn",
                       response_name(u_ahb.chain_resp[0])));
      if (found && start - 2 > 3)
        fail($sformatf("read in flight at the fall of core_rst_n: ahb_hresp rose after E%0d, not by E3", start - 2));
      later_after_release(5, 6, 7);
      scratch_expect();
    end

    // the first cycles after the core is ready again
    first_okay = -1;
    errors_seen = 0;
    for (int d = 0; d < 32; d++) begin
      int target;
      target = d % 12;
      case_name = $sformatf("two writes and reads %0d hclk cycles after the release", d);
      @(posedge hclk);
      #0.9;
      fall(0.0, 1'b0);
      repeat (12) @(posedge hclk);
      release_core();
      repeat (d) @(posedge hclk);
      // a second write shows the first performed again
      for (int t = 0; t < 4; t++) begin
        chain_set(t, t % 2 == 0, SCRATCH[target], t % 2 == 0 ? scratch_value(target) : 32'h0);
        later_index[t] = target;
      end
      u_ahb.chain(4, 1'b0);
      judge_later(0, 4, performed, refused);
      if (performed == 4 && first_okay < 0) first_okay = d;
      if (refused > 0) errors_seen++;
      wait_core_ready();
      scratch_expect();
    end
    case_name = "ready again";
    $display("writes and reads after the release: ERROR at %0d of 32 offsets, all four performed from %0d cycles",
             errors_seen, first_okay);
    if (first_okay < 0 || errors_seen == 0)
      fail("the transfers after the release were never both refused and performed");

    // short pulses at this hclk
    test_pulse_phases(-1);
  endtask

  // between sweeps, with the bus idle
  task automatic set_hclk_period(input real ns);
    @(negedge hclk);
    hclk_period_ns = ns;
  endtask

  // pulse_phases at the run's hclk, then at each period of +pulse_hclk_ns
  // with the falls moved through the four quarters of the core cycle
  task automatic pulse_sweeps();
    string list;
    int    start;
    real   ns;
    test_pulse_phases(-1);
    if (!$value$plusargs("pulse_hclk_ns=%s", list)) return;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        ns = list.substr(start, i - 1).atoreal();
        if (ns < 1.0) begin
          fail($sformatf("+pulse_hclk_ns=%s: \"%s\" is no hclk period", list, list.substr(start, i - 1)));
          return;
        end
        set_hclk_period(ns);
        for (int shift = 0; shift < 4; shift++) test_pulse_phases(shift);
        start = i + 1;
      end
    end
  endtask

  // transfers abandoned by hresetn

  // HREADY as the interconnect drives it, high from the default slave while
  // no transfer of l2dl is in its data phase
  bit   bus_decoder;
  logic bus_phase;

  initial bus_decoder = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) bus_phase <= 1'b0;
    else if (ahb_hready === 1'b1) bus_phase <= ahb_hsel && ahb_htrans[1];
  end

  assign ahb_hready = bus_decoder ? !bus_phase || ahb_hreadyout : ahb_hreadyout;

  int  hclk_count;
  real release_ns;

  initial hclk_count = 0;
  always @(posedge hclk) hclk_count++;

  function automatic string edge_after_release();
    return $sformatf("edge at %0.2f ns, E%0d after the release at %0.2f ns", $realtime,
                     int'($floor(($realtime - release_ns) / hclk_period_ns)) + 1, release_ns);
  endfunction

  // Only the first five faults of a test count as errors and later ones are
  // just printed, so that the faults of one test alone do not stop the run.
  // A round counts once however many of its checks fail.
  int abandon_faults;
  int port_faults;
  int failed_rounds;
  bit round_failed;

  function automatic void abandon_fail(string message);
    round_failed = 1'b1;
    abandon_faults++;
    if (abandon_faults <= 5) fail(message);
    else if (abandon_faults <= 100) $display("BENCH FAIL %s, case %s: %s", test_name, case_name, message);
  endfunction

  function automatic void port_fail(string message);
    port_faults++;
    abandon_fail(message);
  endfunction

  // response at the ports, judged at every edge while hresetn is high
  bit   watch_ports;
  logic port_phase;
  logic port_error_first;

  initial watch_ports = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      port_phase <= 1'b0;
      port_error_first <= 1'b0;
    end else begin
      if (watch_ports) begin
        if (!port_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          port_fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b with no transfer of l2dl in its data phase",
                              edge_after_release(), ahb_hreadyout, ahb_hresp));
        else if (port_error_first && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
          port_fail($sformatf("%s: second ERROR cycle with ahb_hreadyout %b ahb_hresp %b", edge_after_release(),
                              ahb_hreadyout, ahb_hresp));
        else if (!port_error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
          port_fail($sformatf("%s: ERROR response without its first cycle", edge_after_release()));
      end
      port_error_first <= ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hready === 1'b1) port_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  // RX_DELIV registers, SCRATCH 4 to 11
  function automatic int rx_deliv(int b);
    return BEARER + 16 * b + 4;
  endfunction

  function automatic logic [31:0] rx_start(int b);
    return 32'h1000 * (b + 1) + b;
  endfunction

  task automatic rx_restore(input int b);
    if (scratch[4 + b] !== rx_start(b)) begin
      reg_write(rx_deliv(b), rx_start(b));
      scratch[4 + b] = rx_start(b);
    end
  endtask

  // transfers of a round
  logic [31:0] x_data;
  logic [31:0] y_data;
  int          x_resp;
  int          y_resp;
  int          x_cycles;
  int          y_cycles;
  int          pulse_edges;

  // Forked with x, which the master drives after the first edge, so edge A
  // is the second. hresetn is low from fall_ns after edge A for width_ns,
  // and y is driven at once after the release. core_lead of 1 pulls
  // core_rst_n down in the address phase of x.
  task automatic pulse_then_next(input int core_lead, input real fall_ns, input real width_ns,
                                 input bit y_write, input int y, input logic [31:0] y_value);
    @(posedge hclk);
    if (core_lead == 1) begin
      #0.4;
      fork
        fall(0.0, 1'b0);
      join_none
    end
    @(posedge hclk);
    #(fall_ns);
    pulse_edges = hclk_count;
    hresetn = 1'b0;
    #(width_ns);
    hresetn = 1'b1;
    pulse_edges = hclk_count - pulse_edges;
    release_ns = $realtime;
    #0.05;
    u_ahb.transfer(y_write, 12'(rx_deliv(y)), y_value, 3'd2, 1'b1, y_data, y_resp, y_cycles);
  endtask

  // x ended before the pulse, or was dropped (open)
  task automatic judge_x(input bit x_write, input int x, input logic [31:0] x_value, input bit refused,
                         output bit open);
    string what;
    open = 1'b0;
    what = $sformatf("%s of RX_DELIV %0d", pick(x_write, "write", "read"), x);
    if (x_resp == u_ahb.ABORTED) begin
      open = x_write && !refused;
    end else if (refused) begin
      if (x_resp != u_ahb.ERROR)
        abandon_fail($sformatf("%s ended with %s before the pulse, expected ERROR", what, response_name(x_resp)));
    end else if (x_resp != u_ahb.OKAY) begin
      abandon_fail($sformatf("%s ended with %s before the pulse", what, response_name(x_resp)));
    end else if (x_write) begin
      scratch[4 + x] = x_value;
    end else if (x_data !== scratch[4 + x]) begin
      abandon_fail($sformatf("%s ended before the pulse with 0x%08x, the register holds 0x%08x", what, x_data,
                             scratch[4 + x]));
    end
  endtask

  task automatic judge_y(input bit y_write, input int y, input logic [31:0] y_value, input bit refused);
    string what;
    what = $sformatf("%s of RX_DELIV %0d in the first cycle after the release at %0.2f ns (%0d hclk edges in the pulse)",
                     pick(y_write, "write", "read"), y, release_ns, pulse_edges);
    if (refused) begin
      if (y_resp != u_ahb.ERROR)
        abandon_fail($sformatf("%s ended with %s, the core is in reset", what, response_name(y_resp)));
    end else if (y_resp != u_ahb.OKAY) begin
      abandon_fail($sformatf("%s ended with %s", what, response_name(y_resp)));
    end else if (y_write) begin
      scratch[4 + y] = y_value;
    end else if (y_data !== scratch[4 + y]) begin
      abandon_fail($sformatf("%s ended OKAY with 0x%08x after %0d cycles, the register holds 0x%08x", what, y_data,
                             y_cycles, scratch[4 + y]));
    end
  endtask

  // x read back (old or new value if its write was dropped), y read back,
  // then a new value written to y and read, so that a write lost, performed
  // late or twice, and an answer taken for a later transfer all show
  task automatic read_back(input int x, input bit open, input logic [31:0] x_value, input int y,
                           output bit performed);
    logic [31:0] fresh;
    logic [31:0] data;
    performed = 1'b0;
    fresh = scratch_value(4 + y);
    chain_set(0, 1'b0, rx_deliv(x), 32'h0);
    chain_set(1, 1'b0, rx_deliv(y), 32'h0);
    chain_set(2, 1'b1, rx_deliv(y), fresh);
    chain_set(3, 1'b0, rx_deliv(y), 32'h0);
    u_ahb.chain(4, 1'b0);
    for (int t = 0; t < 4; t++) begin
      if (u_ahb.chain_resp[t] != u_ahb.OKAY) begin
        abandon_fail($sformatf("transfer %0d after the round (%s 0x%03x) ended with %s", t + 1,
                               pick(u_ahb.chain_write[t], "write", "read"), u_ahb.chain_addr[t],
                               response_name(u_ahb.chain_resp[t])));
        return;
      end
    end
    data = u_ahb.chain_rdata[0];
    if (open && data === x_value) begin
      performed = 1'b1;
      scratch[4 + x] = x_value;
    end else if (data !== scratch[4 + x]) begin
      abandon_fail($sformatf("RX_DELIV %0d read back 0x%08x, expected 0x%08x%s", x, data, scratch[4 + x],
                             open ? $sformatf(" or the dropped write's 0x%08x", x_value) : ""));
      scratch[4 + x] = data;
    end
    data = u_ahb.chain_rdata[1];
    if (data !== scratch[4 + y]) begin
      abandon_fail($sformatf("RX_DELIV %0d read back 0x%08x, expected 0x%08x", y, data, scratch[4 + y]));
    end
    scratch[4 + y] = fresh;
    data = u_ahb.chain_rdata[3];
    if (data !== fresh)
      abandon_fail($sformatf("RX_DELIV %0d read 0x%08x after a write of 0x%08x", y, data, fresh));
  endtask

  task automatic abandon_begin(string name);
    source_run = 1'b0;
    core_clk_run = 1'b1;
    case_name = name;
    wait_core_ready();
    u_ahb.reset_drops = 1'b1;
    bus_decoder = 1'b1;
    watch_ports = 1'b1;
    abandon_faults = 0;
    port_faults = 0;
    failed_rounds = 0;
    for (int b = 0; b < 8; b++) rx_restore(b);
  endtask

  task automatic abandon_round_end();
    if (round_failed) failed_rounds++;
    round_failed = 1'b0;
  endtask

  task automatic abandon_end(string name, int rounds);
    watch_ports = 1'b0;
    bus_decoder = 1'b0;
    u_ahb.reset_drops = 1'b0;
    case_name = name;
    if (failed_rounds > 0)
      fail($sformatf("%0d of %0d rounds failed, %0d faults at the ports and %0d in responses and values", failed_rounds,
                     rounds, port_faults, abandon_faults - port_faults));
  endtask

  // A pulse between two hclk edges in the data phase of a transfer. y is
  // held until the bridge has left reset and then performed.
  task automatic test_abandon_between_edges();
    int x_performed;
    int x_kept;
    int x_done;
    abandon_begin("between edges");
    x_performed = 0;
    x_kept = 0;
    x_done = 0;
    for (int n = 0; n < 96; n++) begin
      bit          x_write;
      bit          y_write;
      int          x;
      int          y;
      int          after;
      real         phase;
      real         fall_ns;
      real         width_ns;
      logic [31:0] x_value;
      logic [31:0] y_value;
      bit          open;
      bit          performed;
      x_write = n % 4 >= 2;
      y_write = n % 2 == 1;
      after = (n / 4) % 8;
      phase = 0.1 + 0.2 * (n / 32);
      fall_ns = (after + phase) * hclk_period_ns;
      width_ns = (0.5 - 0.05 * (n / 32)) * hclk_period_ns;
      x = n % 8 < 4 ? 3 : 1;
      y = n % 8 < 4 ? 6 : 5;
      case_name = $sformatf("between edges, round %0d, %s of RX_DELIV %0d, pulse %0.2f ns after edge A, then %s of RX_DELIV %0d",
                            n, pick(x_write, "write", "read"), x, fall_ns, pick(y_write, "write", "read"), y);
      rx_restore(x);
      rx_restore(y);
      x_value = scratch_value(4 + x);
      y_value = scratch_value(4 + y);
      fork
        u_ahb.transfer_until_fall(x_write, 12'(rx_deliv(x)), x_value, 3'd2, 1'b0, x_data, x_resp, x_cycles);
        pulse_then_next(0, fall_ns, width_ns, y_write, y, y_value);
      join
      if (pulse_edges != 0) fail($sformatf("%0d hclk edges in the pulse", pulse_edges));
      judge_x(x_write, x, x_value, 1'b0, open);
      judge_y(y_write, y, y_value, 1'b0);
      read_back(x, open, x_value, y, performed);
      if (x_resp != u_ahb.ABORTED) x_done++;
      else if (open && performed) x_performed++;
      else if (open) x_kept++;
      abandon_round_end();
    end
    $display("pulses between two edges under 96 transfers: %0d ended before the pulse, of the dropped writes %0d performed and %0d not",
             x_done, x_performed, x_kept);
    if (x_performed == 0 || x_kept == 0)
      fail("the pulses never fell both before and after the core took a write");
    abandon_end("between edges", 96);
  endtask

  // A pulse with one hclk edge in it or none, and pulses of 2.4 to 8 ns from
  // 2.2 ns after edge A, under a transfer refused because the core is in
  // reset (kind 0), of hsize 0 or 1 (kind 1), and waiting on the core (kind 2)
  task automatic test_abandon_refused();
    int rounds;
    abandon_begin("refused");
    rounds = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int n = 0; n < 28; n++) begin
        bit          y_write;
        bit          refused;
        int          lead;
        real         fall_ns;
        real         width_ns;
        logic [31:0] x_value;
        logic [31:0] y_value;
        logic [2:0]  size;
        bit          open;
        bit          performed;
        string       what;
        y_write = n % 2 == 0;
        lead = kind == 0 ? 1 + (n / 2) % 2 : 0;
        size = kind == 1 ? 3'((n / 2) % 2) : 3'd2;
        if (n < 24) begin
          real phase;
          phase = n % 4 == 3 ? 2.2 : 0.3 + 0.6 * (n % 4);
          fall_ns = (n / 8) * hclk_period_ns + phase;
          if ((n / 4) % 2 == 0) width_ns = 0.6 * (hclk_period_ns - phase);
          else width_ns = hclk_period_ns - phase + 0.5 * hclk_period_ns;
        end else begin
          fall_ns = 2.2;
          width_ns = 2.4 + (8.0 - 2.4) * (n - 24) / 3.0;
        end
        refused = kind < 2;
        if (kind == 0) what = $sformatf("read of RX_DELIV 1 with core_rst_n low from %0d edges ahead", lead);
        else if (kind == 1) what = $sformatf("read of RX_DELIV 1 of hsize %0d", size);
        else what = "read of RX_DELIV 1 waiting on the core";
        case_name = $sformatf("refused, round %0d, %s, pulse of %0.2f ns %0.2f ns after edge A, then %s of RX_DELIV 6",
                              rounds, what, width_ns, fall_ns, pick(y_write, "write", "read"));
        rx_restore(1);
        rx_restore(6);
        x_value = scratch_value(5);
        y_value = scratch_value(10);
        if (lead == 2) begin
          @(posedge hclk);
          #0.6;
          fork
            fall(0.0, 1'b0);
          join_none
        end
        fork
          u_ahb.transfer_until_fall(1'b0, 12'(rx_deliv(1)), x_value, size, 1'b0, x_data, x_resp, x_cycles);
          pulse_then_next(lead == 1 ? 1 : 0, fall_ns, width_ns, y_write, 6, y_value);
        join
        if (n < 24 ? pulse_edges != (n / 4) % 2 : pulse_edges < 1)
          fail($sformatf("%0d hclk edges in the pulse", pulse_edges));
        judge_x(1'b0, 1, x_value, refused, open);
        judge_y(y_write, 6, y_value, kind == 0);
        if (kind == 0) begin
          repeat (4) @(posedge hclk);
          release_core();
          wait_core_ready();
        end
        read_back(1, 1'b0, x_value, 6, performed);
        abandon_round_end();
        rounds++;
      end
    end
    abandon_end("refused", rounds);
  endtask

  // core_clk stops 5.2 to 6.6 ns after edge A, after the register file has
  // taken the request of x and before it has registered its acknowledge, and
  // hresetn falls 0.3 ns later for 12 ns. The answer comes when the clock
  // runs again, 15 ns after the release, and must not end y. Rounds 64 on
  // stop the clock 2.65 to 8.95 ns after edge A, half of them under a pulse
  // with no hclk edge in it. The falls keep clear of the hclk edges.
  task automatic test_abandon_clock_stopped();
    int x_performed;
    int x_kept;
    abandon_begin("clock stopped");
    x_performed = 0;
    x_kept = 0;
    for (int n = 0; n < 128; n++) begin
      bit          x_write;
      bit          y_write;
      bit          between;
      real         stop_ns;
      real         width_ns;
      logic [31:0] x_value;
      logic [31:0] y_value;
      bit          open;
      bit          performed;
      x_write = n % 4 >= 2;
      y_write = n % 2 == 1;
      between = n >= 64 && n % 8 >= 4;
      if (n < 64) stop_ns = 5.2 + 0.2 * ((n / 4) % 8);
      else stop_ns = 2.65 + 0.1 * (n - 64);
      case_name = $sformatf("clock stopped, round %0d, %s of RX_DELIV 3, core_clk stopped %0.2f ns after edge A, %s, then %s of RX_DELIV 7",
                            n, pick(x_write, "write", "read"), stop_ns, pick(between, "pulse between edges", "12 ns pulse"),
                            pick(y_write, "write", "read"));
      rx_restore(3);
      rx_restore(7);
      x_value = scratch_value(7);
      y_value = scratch_value(11);
      fork
        u_ahb.transfer_until_fall(x_write, 12'(rx_deliv(3)), x_value, 3'd2, 1'b0, x_data, x_resp, x_cycles);
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(stop_ns);
          core_clk_run = 1'b0;
          #0.3;
          if (between) width_ns = 0.6 * (hclk_rise_ns + hclk_period_ns - $realtime);
          else width_ns = 12.0;
          pulse_edges = hclk_count;
          hresetn = 1'b0;
          #(width_ns);
          hresetn = 1'b1;
          pulse_edges = hclk_count - pulse_edges;
          release_ns = $realtime;
          fork
            begin
              #15.0;
              core_clk_run = 1'b1;
            end
            begin
              #0.05;
              u_ahb.transfer(y_write, 12'(rx_deliv(7)), y_value, 3'd2, 1'b1, y_data, y_resp, y_cycles);
            end
          join
        end
      join
      if (between ? pulse_edges != 0 : pulse_edges < 2) fail($sformatf("%0d hclk edges in the pulse", pulse_edges));
      judge_x(x_write, 3, x_value, 1'b0, open);
      judge_y(y_write, 7, y_value, 1'b0);
      read_back(3, open, x_value, 7, performed);
      if (open && performed) x_performed++;
      else if (open) x_kept++;
      abandon_round_end();
    end
    $display("core_clk stopped under 128 transfers: of the dropped writes %0d performed and %0d not", x_performed,
             x_kept);
    abandon_end("clock stopped", 128);
  endtask

  // core_clk stops stop_ns after edge A of a read of RX_DELIV 3, and
  // core_rst_n is low from 0.3 ns later for 12 ns. y is offered 17 ns after
  // the release and core_clk runs again 54 ns after it. The core cannot leave
  // reset without core_clk, so y must end with ERROR before the clock runs
  // again (Interface of l2dl, section Resets, row "Access while the core is
  // in reset": not performed, with or without core_clk).
  task automatic test_stopped_core_reset();
    int    x_okay;
    int    y_okay;
    int    y_late;
    int    trials;
    string y_what;
    abandon_begin("stopped core reset");
    x_okay = 0;
    y_okay = 0;
    y_late = 0;
    trials = 0;
    for (int step = 0; step <= 70; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit          y_write;
        real         stop_ns;
        real         edge_ns;
        real         stop_phase_ns;
        real         restart_ns;
        real         y_end_ns;
        logic [31:0] held;
        logic [31:0] y_value;
        int          after;
        int          last;
        bit          performed;
        y_write = kind == 1;
        stop_ns = 3.0 + 0.1 * step;
        case_name = $sformatf("stopped core reset, trial %0d, read of RX_DELIV 3, core_clk stopped %0.1f ns after edge A, then %s of RX_DELIV 7",
                              trials, stop_ns, pick(y_write, "write", "read"));
        rx_restore(3);
        rx_restore(7);
        held = scratch[7];
        y_value = scratch_value(11);
        y_resp = u_ahb.NOT_OFFERED;
        y_end_ns = 0.0;
        chain_set(0, 1'b0, rx_deliv(3), 32'h0);
        fork
          u_ahb.chain(1, 1'b0);
          begin
            @(posedge hclk);
            @(posedge hclk);
            edge_ns = $realtime;
            #(stop_ns);
            core_clk_run = 1'b0;
            stop_phase_ns = $realtime - core_rise_ns;
            #0.3;
            // a fall on an hclk edge counts as after it
            after = 1 + int'($floor(($realtime - edge_ns) / hclk_period_ns + 0.001));
            release_ns = $realtime + 12.0;
            restart_ns = release_ns + 54.0;
            fork
              fall(12.0, 1'b0);
              begin
                #(12.0 + 54.0);
                core_clk_run = 1'b1;
              end
              begin
                #(12.0 + 17.0);
                if (u_ahb.chain_end[0] >= 0) begin
                  u_ahb.transfer(y_write, 12'(rx_deliv(7)), y_value, 3'd2, 1'b0, y_data, y_resp, y_cycles);
                  y_end_ns = $realtime;
                end
              end
            join
          end
        join
        judge_in_flight(after, held, last);
        if (u_ahb.chain_resp[0] == u_ahb.OKAY) x_okay++;

        // y
        y_what = $sformatf("%s of RX_DELIV 7 ended %0.2f ns after the release (core_clk running from 54 ns) with %s",
                           pick(y_write, "write", "read"), y_end_ns - release_ns, response_name(y_resp));
        if (y_resp == u_ahb.OKAY) y_okay++;
        if (y_resp != u_ahb.OKAY && y_resp != u_ahb.ERROR)
          abandon_fail(y_what);
        else if (y_resp == u_ahb.OKAY && y_write)
          abandon_fail($sformatf("%s, the core is in reset", y_what));
        else if (y_resp == u_ahb.OKAY)
          abandon_fail($sformatf("%s and 0x%08x, the core is in reset%s", y_what, y_data,
                                 y_data === rx_start(7) ? " and this is the value from before the reset" : ""));
        else if (y_end_ns > restart_ns) begin
          y_late++;
          abandon_fail($sformatf("%s, held until core_clk ran again", y_what));
        end
        if (y_resp == u_ahb.OKAY && y_write) scratch[11] = y_value;
        if (round_failed)
          $display("%s: core_clk stopped %0.2f ns after its rising edge, read %s at E%0d, then %s", case_name,
                   stop_phase_ns, response_name(u_ahb.chain_resp[0]), last, response_name(y_resp));

        // back from reset
        wait_core_ready();
        read_back(3, 1'b0, 32'h0, 7, performed);
        abandon_round_end();
        trials++;
      end
    end
    $display("stopped core reset, %0d trials: the read in flight ended OKAY in %0d, the next transfer OKAY in %0d and ERROR after core_clk ran again in %0d",
             trials, x_okay, y_okay, y_late);
    abandon_end("stopped core reset", trials);
  endtask

  // hclk stopped through a core reset

  localparam int HCLK_TRIES = 60;

  // restart times after the release, in 2 ns steps to 100 ns and one long one
  function automatic real restart_after(int step);
    return step <= 50 ? 2.0 * step : 341.0;
  endfunction

  // offered again after each ERROR, HCLK_TRIES times at most
  task automatic offer_until_okay(input bit write, input int addr, input logic [31:0] value, input bit now,
                                  output logic [31:0] data, output int resp, output int refused);
    int cycles;
    refused = 0;
    for (int k = 0; k < HCLK_TRIES; k++) begin
      u_ahb.transfer(write, 12'(addr), value, 3'd2, now && k == 0, data, resp, cycles);
      if (resp != u_ahb.ERROR) return;
      refused++;
    end
  endtask

  // A core reset with hclk running lets a trial that found no OKAY leave a
  // ready core to the next, so that every trial is judged on its own.
  task automatic reset_with_hclk(output bit ready);
    logic [31:0] data;
    int          resp;
    int          refused;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    enable_issued = 1'b0;
    repeat (4) @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    offer_until_okay(1'b0, ID, 32'h0, 1'b0, data, resp, refused);
    ready = resp == u_ahb.OKAY;
    if (!ready)
      abandon_fail($sformatf("read of ID after a core reset with hclk running ended with %s after %0d ERROR",
                             response_name(resp), refused));
  endtask

  // Called just after a rising edge of hclk. hclk stops low after the next
  // fall, core_rst_n is low from 6.6 ns later for 56 ns with core_clk
  // running, and hclk runs again at the restart time after the release. The
  // task returns at the first edge of the restart.
  task automatic stopped_hclk_pulse(input real restart);
    int stopped_edges;
    hclk_stop();
    stopped_edges = hclk_count;
    #6.6;
    fork
      fall(56.0, 1'b0);
    join_none
    @(posedge core_rst_n);
    release_ns = $realtime;
    #(restart);
    if (hclk_count != stopped_edges)
      fail($sformatf("%0d hclk edges while hclk was stopped", hclk_count - stopped_edges));
    hclk_restart();
  endtask

  // The core leaves reset and is ready while hclk is stopped. A read of ID,
  // a write of RX_DELIV 5 or a read of it is offered at the second hclk edge
  // after the restart and again after each ERROR, and must end OKAY within
  // HCLK_TRIES offers (Interface of l2dl, section Resets: transfers go on
  // when hclk runs again).
  task automatic test_stopped_hclk_reset();
    logic [31:0] id;
    int          trials;
    int          at_once;
    int          most_refused;
    abandon_begin("stopped hclk reset");
    reg_read(ID, id);
    trials = 0;
    at_once = 0;
    most_refused = 0;
    for (int step = 0; step <= 51; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        real         restart;
        bit          write;
        int          addr;
        logic [31:0] value;
        logic [31:0] data;
        int          resp;
        int          refused;
        int          cycles;
        string       what;
        bit          ready;
        restart = restart_after(step);
        write = kind == 1;
        addr = kind == 0 ? ID : rx_deliv(5);
        what = kind == 0 ? "read of ID" : $sformatf("%s of RX_DELIV 5", pick(write, "write", "read"));
        case_name = $sformatf("stopped hclk reset, trial %0d, hclk restarted %0.1f ns after the release, %s",
                              trials, restart, what);
        rx_restore(5);
        value = scratch_value(9);
        repeat (4) @(posedge hclk);

        @(posedge hclk);
        stopped_hclk_pulse(restart);
        #0.2;
        offer_until_okay(write, addr, value, 1'b1, data, resp, refused);

        // judged
        if (resp == u_ahb.OKAY && refused == 0) at_once++;
        if (resp == u_ahb.OKAY && refused > most_refused) most_refused = refused;
        if (resp != u_ahb.OKAY)
          abandon_fail($sformatf("%s ended with %s after %0d ERROR, the core has been ready since before hclk ran",
                                 what, response_name(resp), refused));
        else if (kind == 0 && data !== id)
          abandon_fail($sformatf("%s ended OKAY after %0d ERROR with 0x%08x, ID is 0x%08x", what, refused, data, id));
        else if (kind == 2 && data !== scratch[9])
          abandon_fail($sformatf("%s ended OKAY after %0d ERROR with 0x%08x, the reset value is 0x%08x", what, refused,
                                 data, scratch[9]));
        else if (write) begin
          scratch[9] = value;
          u_ahb.transfer(1'b0, 12'(rx_deliv(5)), 32'h0, 3'd2, 1'b0, data, resp, cycles);
          if (resp != u_ahb.OKAY || data !== value)
            abandon_fail($sformatf("%s ended OKAY after %0d ERROR, then its read-back ended with %s and 0x%08x",
                                   what, refused, response_name(resp), data));
        end
        if (round_failed) begin
          reset_with_hclk(ready);
          if (!ready) begin
            abandon_round_end();
            abandon_end("stopped hclk reset", trials + 1);
            return;
          end
        end
        abandon_round_end();
        trials++;
      end
    end
    case_name = "stopped hclk reset";
    $display("stopped hclk reset, %0d trials: OKAY at the first offer in %0d, at most %0d ERROR before OKAY",
             trials, at_once, most_refused);
    abandon_end("stopped hclk reset", trials);
  endtask

  // The address phase of a write of RX_DELIV 6 is taken at the last hclk
  // edge before hclk stops, and the core reset comes in its data phase. The
  // write cannot reach the core before the reset, so OKAY must mean that it
  // was performed after the reset and ERROR that it was not (Integration
  // notes, section Known limits).
  task automatic test_stopped_hclk_write();
    int performed;
    int not_performed;
    int most_refused;
    int trials;
    abandon_begin("stopped hclk write");
    performed = 0;
    not_performed = 0;
    most_refused = 0;
    trials = 0;
    for (int step = 0; step <= 51; step++) begin
      real         restart;
      logic [31:0] value;
      logic [31:0] data;
      int          resp;
      int          cycles;
      int          id_resp;
      int          refused;
      bit          taken;
      bit          ready;
      string       what;
      restart = restart_after(step);
      case_name = $sformatf("stopped hclk write, trial %0d, hclk restarted %0.1f ns after the release", trials, restart);
      rx_restore(6);
      value = scratch_value(10);
      repeat (4) @(posedge hclk);

      fork
        u_ahb.transfer(1'b1, 12'(rx_deliv(6)), value, 3'd2, 1'b0, data, resp, cycles);
        begin
          @(posedge hclk);
          @(posedge hclk);
          taken = ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_hready === 1'b1;
          stopped_hclk_pulse(restart);
        end
      join
      what = $sformatf("write of 0x%08x to RX_DELIV 6 ended with %s", value, response_name(resp));
      if (!taken) abandon_fail("the address phase of the write was not taken at the last edge before hclk stopped");
      if (resp != u_ahb.OKAY && resp != u_ahb.ERROR) abandon_fail(what);

      // ready again
      offer_until_okay(1'b0, ID, 32'h0, 1'b0, data, id_resp, refused);
      if (refused > most_refused) most_refused = refused;
      if (id_resp != u_ahb.OKAY) begin
        abandon_fail($sformatf("%s, then the read of ID ended with %s after %0d ERROR", what,
                               response_name(id_resp), refused));
        reset_with_hclk(ready);
        if (!ready) begin
          abandon_round_end();
          abandon_end("stopped hclk write", trials + 1);
          return;
        end
      end else begin
        if (resp == u_ahb.OKAY) begin
          performed++;
          scratch[10] = value;
        end else if (resp == u_ahb.ERROR) begin
          not_performed++;
        end
        u_ahb.transfer(1'b0, 12'(rx_deliv(6)), 32'h0, 3'd2, 1'b0, data, resp, cycles);
        if (resp != u_ahb.OKAY)
          abandon_fail($sformatf("%s, then its read-back ended with %s", what, response_name(resp)));
        else if (data !== scratch[10])
          abandon_fail($sformatf("%s, then RX_DELIV 6 read back 0x%08x, expected 0x%08x", what, data, scratch[10]));
        scratch[10] = data;
      end
      abandon_round_end();
      trials++;
    end
    case_name = "stopped hclk write";
    $display("stopped hclk write, %0d trials: the write OKAY and performed in %0d, ERROR and not performed in %0d, at most %0d ERROR before the core was ready",
             trials, performed, not_performed, most_refused);
    abandon_end("stopped hclk write", trials);
  endtask

  task automatic test_abandoned();
    test_abandon_between_edges();
    test_abandon_refused();
    test_abandon_clock_stopped();
  endtask

  task automatic run_reset_test(string name);
    case (name)
      "clock_stop": test_clock_stop();
      "pulse_phases": pulse_sweeps();
      "bridge_states": test_bridge_states();
      "abandoned": test_abandoned();
      "abandon_between_edges": test_abandon_between_edges();
      "abandon_refused": test_abandon_refused();
      "abandon_clock_stopped": test_abandon_clock_stopped();
      "stopped_core_reset": test_stopped_core_reset();
      "stopped_hclk_reset": test_stopped_hclk_reset();
      "stopped_hclk_write": test_stopped_hclk_write();
      default: fail($sformatf("no test %s", name));
    endcase
  endtask

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog: %0.0f ns, %0d of %0d beats sent", limit_ns, source_position, beats);
    $fatal(1, "BENCH FAIL");
  end

  // main
  initial begin
    string next_case;
    string chained;
    string loaded_case;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_mode = 1'b0;
    checking = 1'b0;
    source_run = 1'b0;
    errors = 0;
    enable_issued = 1'b0;
    irq_mask = '0;
    all_published = 1'b0;
    late_requests = 0;
    release_edges = 0;
    stream_block = 0;
    stream_first = 1'b1;
    block_beats = 0;
    for (int b = 0; b < MAX_REFERENCE; b++) begin
      first_beat_cycle[b] = '0;
      last_write_cycle[b] = '0;
      block_written[b] = 1'b0;
    end

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    stall = $test$plusargs("stall");
    axi_error = $test$plusargs("axi_error");
    ring_shrink = $test$plusargs("ring_check_shrink") ? 1 : 0;
    rekey_pending = 1'b0;
    clear_ring_counts();
    case (test_name)
      "core_reset": case_name = "mix2";
      "hclk_reset": case_name = "mix1";
      "short_reset": case_name = "sdap";
      "clock_stop", "pulse_phases", "bridge_states", "abandoned", "abandon_between_edges", "abandon_refused",
      "abandon_clock_stopped", "stopped_core_reset", "stopped_hclk_reset", "stopped_hclk_write":
        case_name = "tiny";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, core period %0.3f ns, hclk period %0.3f ns, hclk offset %0.3f ns, stall %0d, axi error %0d",
             test_name, case_name, seed, period_ns, hclk_period_ns, hclk_offset_ns, stall, axi_error);

    load_case();

    #5;
    checking = 1'b1;
    repeat (10) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    if (hclk_start_ns >= 0.0) begin
      // power-up with the core out of reset before hclk runs
      #(hclk_start_ns);
      hclk_restart();
      repeat (8) @(posedge hclk);
    end else begin
      repeat (4) @(posedge hclk);
    end
    #0.3;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    // transfers end with ERROR until the bridge sees the core ready
    if (hclk_start_ns >= 0.0) begin
      loaded_case = case_name;
      case_name = $sformatf("power-up, hclk started %0.1f ns after the release of core_rst_n", hclk_start_ns);
      wait_core_ready();
      case_name = loaded_case;
    end else begin
      wait_core_ready();
    end

    case (test_name)
      "core_reset": test_core_reset();
      "hclk_reset": test_hclk_reset();
      "short_reset": test_short_reset();
      "ringfull": test_ring_waits();
      "rekey": test_rekey();
      "keyload": test_keyload();
      "clock_stop", "pulse_phases", "bridge_states", "abandoned", "abandon_between_edges", "abandon_refused",
      "abandon_clock_stopped", "stopped_core_reset", "stopped_hclk_reset", "stopped_hclk_write":
        run_reset_test(test_name);
      default: run_case();
    endcase
    // second case
    if ($value$plusargs("then=%s", next_case)) begin
      restart(next_case, 1'b0);
      if (next_case == "keyload") test_keyload();
      else run_case();
    end
    // a comma between chained tests
    if ($value$plusargs("chain=%s", chained)) begin
      int start;
      start = 0;
      for (int i = 0; i <= chained.len(); i++) begin
        if (i == chained.len() || chained[i] == ",") begin
          run_reset_test(chained.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    finish_run();
  end

endmodule
