// AHB-Lite master with pipelined transfers and response checks
`timescale 1ns/1ps

module woodlark_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import woodlark_tb_pkg::*;

  ahb_op pending[$];
  ahb_op address_op;
  ahb_op data_op;
  bit error_first;
  bit no_data_phase;
  int low_edges;
  int last_low_edges;
  int high_edges;
  bit outputs_reset = 0;
  longint transfers = 0;

  // Single slave, so the bus ready is its own
  assign hready = hreadyout;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    address_op = null;
    data_op = null;
    error_first = 0;
    low_edges = 0;
    last_low_edges = 0;
    high_edges = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges != 0) last_low_edges = low_edges;
      low_edges = 0;
      high_edges++;
    end

    // The registers stay in reset from the edge after assertion until two edges after release
    if (((!hresetn && low_edges >= 2) || (hresetn && last_low_edges >= 1 && high_edges <= 3)) && (!hreadyout || hresp))
      fail($sformatf("AHB in reset: hreadyout %0d hresp %0d", hreadyout, hresp));

    if (trace)
      $display("[%0.1f] ahb sel %0d trans %0d write %0d addr %h size %0d wdata %h | readyout %0d resp %0d rdata %h", $realtime,
               hsel, htrans, hwrite, haddr, hsize, hwdata, hreadyout, hresp, hrdata);
    // Null compares stay out of expressions with 4-state signals: Verilator 5.046 evaluates those wrongly
    // Response checks start once a reset edge has defined the outputs. Before that a netlist
    // that starts with random flop values may show anything.
    if (!hresetn && low_edges >= 2) outputs_reset = 1;
    no_data_phase = data_op == null;
    if (outputs_reset) begin
      if (hresp && no_data_phase) fail("AHB: ERROR response with no transfer in its data phase");
      if (hresp && !hreadyout) begin
        if (error_first) fail("AHB: ERROR response longer than two cycles");
        error_first = 1;
      end else begin
        if (hresp && hreadyout && !error_first) fail("AHB: one-cycle ERROR response");
        if (!hresp && error_first) fail("AHB: ERROR response not completed in its second cycle");
        error_first = 0;
      end
    end

    if (hreadyout) begin
      if (data_op != null) begin
        data_op.rdata = hrdata;
        data_op.error = hresp;
        data_op.done = 1;
        transfers++;
      end
      data_op = null;
      if (address_op != null) begin
        if (address_op.select && address_op.trans[1]) data_op = address_op;
        else address_op.done = 1;
      end
      address_op = null;
    end
  end

  always @(negedge hclk) begin
    if (address_op == null) begin
      if (pending.size() != 0) address_op = pending.pop_front();
    end
    if (address_op != null) begin
      hsel <= address_op.select;
      haddr <= address_op.address;
      htrans <= address_op.trans;
      hwrite <= address_op.write;
      hsize <= address_op.size;
      hburst <= 3'(rand32());
      hprot <= 4'(rand32());
    end else begin
      hsel <= 0;
      htrans <= 2'b00;
      haddr <= 12'(rand32());
      hwrite <= 1'(rand32());
    end
    if (data_op != null && data_op.write) hwdata <= data_op.wdata;
    else hwdata <= rand32();
  end

  task automatic run(ahb_op op);
    pending.push_back(op);
    while (!op.done) @(posedge hclk);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] value, input bit expect_error = 0,
                       input bit [2:0] size = 3'd2);
    ahb_op op = new();
    op.write = 1;
    op.address = address;
    op.wdata = value;
    op.size = size;
    run(op);
    if (op.error != expect_error)
      fail($sformatf("AHB write of %h to %h: response %s, expected %s", value, address, op.error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 0,
                      input bit [2:0] size = 3'd2);
    ahb_op op = new();
    op.write = 0;
    op.address = address;
    op.size = size;
    run(op);
    value = op.rdata;
    if (op.error != expect_error)
      fail($sformatf("AHB read of %h: response %s, expected %s", address, op.error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] want, input string what);
    bit [31:0] value;
    read(address, value);
    if (value != want) fail($sformatf("register %s (%h) reads %h, expected %h", what, address, value, want));
  endtask

  // A transfer that must not reach the slave: IDLE, BUSY or not selected
  task automatic idle_transfer(input bit [11:0] address, input bit [31:0] value, input bit select, input bit [1:0] trans);
    ahb_op op = new();
    op.write = 1;
    op.address = address;
    op.wdata = value;
    op.select = select;
    op.trans = trans;
    run(op);
  endtask

endmodule
