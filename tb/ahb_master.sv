`timescale 1ns/1ps

module ahb_master #(
  parameter int TIMEOUT = 64
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        checking,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int TIMED_OUT = 2;
  localparam int ABORTED = 3;
  localparam real DRIVE_DELAY = 0.2;

  logic        sel_q;
  logic [11:0] addr_q;
  logic [1:0]  trans_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [31:0] wdata_q;

  logic        data_phase;
  logic        data_write;
  logic        error_first;
  int          errors;

  // idle while in reset
  assign hsel = hresetn && sel_q;
  assign haddr = addr_q;
  assign htrans = hresetn ? trans_q : 2'b00;
  assign hwrite = write_q;
  assign hsize = size_q;
  assign hwdata = wdata_q;

  initial begin
    sel_q = 1'b0;
    addr_q = '0;
    trans_q = 2'b00;
    write_q = 1'b0;
    size_q = 3'd2;
    wdata_q = '0;
    errors = 0;
    data_phase = 1'b0;
    data_write = 1'b0;
    error_first = 1'b0;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL ahb at %0t ps: %s", $time, message);
    errors++;
  endfunction

  task automatic go_idle();
    sel_q = 1'b0;
    trans_q = 2'b00;
    write_q = 1'b0;
  endtask

  // outputs change 0.2 ns after the rising edge, because Verilator runs a
  // non-blocking assignment in a task as a blocking one. with now set the
  // caller is just past a rising edge and the address phase starts at once.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [2:0] size, input bit now,
                          output logic [31:0] rdata, output int resp, output int cycles);
    int count;
    rdata = '0;
    cycles = 0;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    sel_q = 1'b1;
    addr_q = addr;
    trans_q = 2'b10;
    write_q = write;
    size_q = size;

    count = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_DELAY);
        go_idle();
        resp = ABORTED;
        return;
      end
      if (hreadyout === 1'b1) break;
      count++;
      if (count >= TIMEOUT) begin
        #(DRIVE_DELAY);
        go_idle();
        resp = TIMED_OUT;
        return;
      end
    end

    #(DRIVE_DELAY);
    go_idle();
    wdata_q = data;
    count = 0;
    forever begin
      @(posedge hclk);
      count++;
      if (!hresetn) begin
        resp = ABORTED;
        cycles = count;
        return;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        resp = hresp === 1'b1 ? ERROR : OKAY;
        cycles = count;
        return;
      end
      if (count >= TIMEOUT) begin
        resp = TIMED_OUT;
        cycles = count;
        return;
      end
    end
  endtask

  // selected IDLE or BUSY cycle
  task automatic idle_cycle(input logic [1:0] trans, input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    sel_q = 1'b1;
    addr_q = addr;
    trans_q = trans;
    write_q = 1'b1;
    size_q = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    go_idle();
    wdata_q = data;
    @(posedge hclk);
  endtask

  // protocol monitor
  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if (checking) begin
        if ($isunknown(hreadyout) || $isunknown(hresp))
          fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
        else if (error_first && !(hresp && hreadyout))
          fail($sformatf("second ERROR cycle has hreadyout %b hresp %b", hreadyout, hresp));
        else if (!error_first && hresp && hreadyout)
          fail("ERROR response without its first cycle");
        else if (!data_phase && (!hreadyout || hresp))
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
        if (data_phase && hreadyout && !hresp && !data_write && $isunknown(hrdata))
          fail("hrdata unknown");
        if ($isunknown(irq))
          fail("irq unknown");
      end
      error_first <= hresp === 1'b1 && hreadyout === 1'b0;
      if (hreadyout === 1'b1) begin
        data_phase <= hsel && htrans[1];
        data_write <= hwrite;
      end
    end
  end

  // DR-7, idle slave outputs through hresetn
  always @(posedge hclk or negedge hclk or negedge hresetn) begin
    #0.01;
    if (checking && !hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      if (irq !== 1'b0)
        fail("irq high while hresetn is low");
    end
  end

endmodule
