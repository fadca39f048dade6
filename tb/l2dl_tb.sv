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
  real  hclk_offset_ns;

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
    .ahb_hready    (ahb_hreadyout),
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
    .hreadyout (ahb_hreadyout),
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
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int hclk_seed;
    hclk_seed = 0;
    void'($value$plusargs("seed=%d", hclk_seed));
    hclk_offset_ns = ((hclk_seed * 733 + 311) % 2500) / 1000.0;
    hclk = 1'b0;
    #(hclk_offset_ns);
    forever #1.25 hclk = ~hclk;
  end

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
      default: return "hresetn";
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
      $display("%s: software consumed after %0d RING_FULL reports", case_name, ring_full_waits);
      if (ring_full_waits == 0) fail("the engine never reported RING_FULL");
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

    // DR-8, read of a core register
    short_pulse_during(1'b0, STATUS, 32'h0);
    reg_read(ID, data);
    if (data[31:8] !== 24'h4C3244) fail($sformatf("ID reads 0x%08x after the reset pulse", data));
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "after a one-cycle core reset");

    // write not taken, or cleared by the reset
    short_pulse_during(1'b1, IRQ_ENABLE, 32'h3F);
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
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, core period %0.3f ns, hclk offset %0.3f ns, stall %0d, axi error %0d",
             test_name, case_name, seed, period_ns, hclk_offset_ns, stall, axi_error);

    load_case();

    #5;
    checking = 1'b1;
    repeat (10) @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    case (test_name)
      "core_reset": test_core_reset();
      "hclk_reset": test_hclk_reset();
      "short_reset": test_short_reset();
      "ringfull": test_ring_waits();
      "rekey": test_rekey();
      default: run_case();
    endcase
    // second case
    if ($value$plusargs("then=%s", next_case)) begin
      restart(next_case, 1'b0);
      run_case();
    end
    finish_run();
  end

endmodule
