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
  localparam int NOT_OFFERED = 4;
  localparam int MAX_CHAIN = 16;
  localparam real DRIVE_DELAY = 0.2;

  logic        sel_q;
  logic [11:0] addr_q;
  logic [1:0]  trans_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [31:0] wdata_q;

  // pipelined transfers
  logic        chain_write [MAX_CHAIN];
  logic [11:0] chain_addr [MAX_CHAIN];
  logic [2:0]  chain_size [MAX_CHAIN];
  logic [31:0] chain_data [MAX_CHAIN];
  logic [31:0] chain_rdata [MAX_CHAIN];
  int          chain_resp [MAX_CHAIN];
  int          chain_end [MAX_CHAIN];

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

  task automatic chain_address(input int t);
    sel_q = 1'b1;
    addr_q = chain_addr[t];
    trans_q = 2'b10;
    write_q = chain_write[t];
    size_q = chain_size[t];
  endtask

  // transfers back to back as an AHB-Lite master issues them. the address
  // phase of each is driven during the data phase of the one before and is
  // sampled with its last cycle, and an ERROR response does not cancel the
  // next transfer. chain_end counts rising edges from the launch edge to the
  // one that samples the last cycle of each response.
  task automatic chain(input int count, input bit now);
    int edge_number;
    int count_wait;
    for (int t = 0; t < count; t++) begin
      chain_rdata[t] = '0;
      chain_resp[t] = NOT_OFFERED;
      chain_end[t] = -1;
    end
    edge_number = 0;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    chain_address(0);

    for (int t = 0; t <= count; t++) begin
      count_wait = 0;
      forever begin
        @(posedge hclk);
        edge_number++;
        if (!hresetn) begin
          if (t > 0) chain_resp[t - 1] = ABORTED;
          #(DRIVE_DELAY);
          go_idle();
          return;
        end
        if (hreadyout === 1'b1) break;
        count_wait++;
        if (count_wait >= TIMEOUT) begin
          if (t > 0) chain_resp[t - 1] = TIMED_OUT;
          #(DRIVE_DELAY);
          go_idle();
          return;
        end
      end
      if (t > 0) begin
        chain_rdata[t - 1] = hrdata;
        chain_resp[t - 1] = hresp === 1'b1 ? ERROR : OKAY;
        chain_end[t - 1] = edge_number;
      end
      if (t == count) break;
      #(DRIVE_DELAY);
      wdata_q = chain_data[t];
      if (t + 1 < count) chain_address(t + 1);
      else go_idle();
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

  // A master that hresetn resets with the bus drops its transfer at the fall,
  // also between two edges. With reset_drops set its outputs go idle at once
  // and the monitor forgets the data phase.
  bit reset_drops;
  int falls;

  initial begin
    reset_drops = 1'b0;
    falls = 0;
  end

  always @(negedge hresetn) begin
    falls++;
    if (reset_drops) begin
      go_idle();
      data_phase <= 1'b0;
      data_write <= 1'b0;
      error_first <= 1'b0;
    end
  end

  // transfer as above that ends with ABORTED at the fall of hresetn
  task automatic transfer_until_fall(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                     input logic [2:0] size, input bit now,
                                     output logic [31:0] rdata, output int resp, output int cycles);
    int count;
    int falls_before;
    rdata = '0;
    cycles = 0;
    resp = ABORTED;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    if (!hresetn) return;
    falls_before = falls;
    sel_q = 1'b1;
    addr_q = addr;
    trans_q = 2'b10;
    write_q = write;
    size_q = size;

    count = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn || falls != falls_before) begin
        go_idle();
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
    if (!hresetn || falls != falls_before) return;
    wdata_q = data;
    count = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn || falls != falls_before) begin
        cycles = count;
        return;
      end
      count++;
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
