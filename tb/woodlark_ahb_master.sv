// AHB-Lite master with pipelined transfers and response checks. A second slave on the same bus can
// take transfers too, and while it inserts wait states ahb_hready is low for the register file.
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
  ahb_op probe_ops[$];
  ahb_op address_op;
  ahb_op data_op;
  bit error_first;
  bit no_data_phase;
  int low_edges;
  int last_low_edges;
  int high_edges;
  bit outputs_reset = 0;
  longint transfers = 0;

  // Other slave: how often it takes a free slot, and whether the next register transfer may first
  // show as IDLE while the bus waits
  int other_permille = 0;
  int other_waits_max = 4;
  bit previewing;

  // Data phase owner, as the bus multiplexor selects it: the register file, the other slave or none
  logic register_owner = 0;
  logic other_owner = 0;
  logic other_write = 0;
  logic other_ready = 1;
  int other_waits_left;

  assign hready = register_owner ? hreadyout : (other_owner ? other_ready : 1'b1);

  // Wait states of a data phase (Woodlark-IOB interface, "Registers"): none for an OKAY write,
  // one for an OKAY read, one before the second cycle of ERROR, and none in reset
  localparam int WRITE_WAITS = 0;
  localparam int READ_WAITS = 1;
  localparam int ERROR_WAITS = 1;
  int read_waits = -1;
  int write_waits = -1;
  int data_waits;
  longint held_by_other = 0;
  longint other_transfers = 0;
  real release_time = 0;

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
    previewing = 0;
    other_waits_left = 0;
  end

  always @(posedge hresetn) release_time = $realtime;

  function automatic void check_waits(ahb_op op);
    int expected;
    string kind;
    if (op.error) kind = "ERROR";
    else if (op.write) kind = "write";
    else kind = "read";
    // Taken while the register file was in reset, so answered at once with no effect
    if (op.taken_edge <= 2) begin
      expected = 0;
      kind = {kind, " in reset"};
    end else if (op.error) begin
      expected = ERROR_WAITS;
    end else begin
      expected = op.write ? WRITE_WAITS : READ_WAITS;
      if (op.write) write_waits = op.waits;
      else read_waits = op.waits;
    end
    if (op.waits != expected)
      fail($sformatf("AHB %s of %h took %0d wait states, expected %0d", kind, op.address, op.waits, expected));
  endfunction

  always @(posedge hclk) begin
    bit bus_ready;
    bit probe_waiting;
    bus_ready = hready;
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
      $display("[%0.1f] ahb sel %0d trans %0d write %0d addr %h size %0d wdata %h | readyout %0d resp %0d rdata %h | hready %0d other %0d",
               $realtime, hsel, htrans, hwrite, haddr, hsize, hwdata, hreadyout, hresp, hrdata, hready, other_owner);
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

    if (bus_ready) begin
      if (data_op != null) begin
        data_op.rdata = hrdata;
        data_op.error = hresp;
        data_op.waits = data_waits;
        data_op.done = 1;
        check_waits(data_op);
        transfers++;
      end
      data_op = null;
      data_waits = 0;
      register_owner <= 0;
      other_owner <= 0;
      other_ready <= 1;

      // An IDLE shown ahead of a transfer is taken on its own. While hresetn is low a probe
      // transfer is shown again in every cycle.
      probe_waiting = 0;
      if (probe_ops.size() != 0 && !hresetn) probe_waiting = address_op == probe_ops[0];
      if (previewing) begin
        register_owner <= 1;
      end else if (address_op != null && !probe_waiting) begin
        address_op.taken_edge = hresetn ? high_edges : 0;
        if (address_op.other) begin
          other_owner <= 1;
          other_write <= address_op.write;
          other_waits_left = address_op.other_waits >= 0 ? address_op.other_waits : range(0, other_waits_max);
          other_ready <= other_waits_left == 0;
          other_transfers++;
          address_op.done = 1;
        end else begin
          register_owner <= address_op.select;
          if (address_op.select && address_op.trans[1]) data_op = address_op;
          else address_op.done = 1;
        end
        if (probe_ops.size() != 0) begin
          if (address_op == probe_ops[0]) void'(probe_ops.pop_front());
        end
        address_op = null;
      end
      previewing = 0;
    end else begin
      if (data_op != null) data_waits++;
      if (other_owner) begin
        if (other_waits_left > 0) other_waits_left--;
        other_ready <= other_waits_left == 0;
      end
      // A register transfer whose address phase waits behind the other slave. The tests are nested
      // because Verilator 5.046 does not always short-circuit a null check.
      if (other_owner && !previewing && address_op != null) begin
        if (!address_op.other && address_op.select && address_op.trans[1]) begin
          held_by_other++;
          address_op.held = 1;
        end
      end
      previewing = 0;
    end
  end

  always @(negedge hclk) begin
    if (address_op == null) begin
      if (probe_ops.size() != 0) begin
        address_op = probe_ops[0];
      end else if (hresetn && other_permille > 0 && chance(other_permille)) begin
        address_op = new();
        address_op.other = 1;
        address_op.write = 1'(rand32());
        address_op.address = 12'(rand32());
      end else if (pending.size() != 0) begin
        address_op = pending.pop_front();
        // IDLE to NONSEQ is the one change that AHB-Lite allows while the bus waits
        previewing = !hready && !address_op.other && address_op.select && address_op.trans[1] && chance(500);
      end
    end
    if (address_op != null && previewing) begin
      hsel <= 1;
      haddr <= 12'(rand32());
      htrans <= 2'b00;
      hwrite <= 1'(rand32());
      hsize <= 3'(rand32());
    end else if (address_op != null) begin
      hsel <= address_op.other ? 1'b0 : address_op.select;
      haddr <= address_op.address;
      htrans <= address_op.other ? 2'b10 : address_op.trans;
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

    // The other slave's write data is all ones, so that a register write taken too early clears
    // every STATUS bit
    if (data_op != null && data_op.write) hwdata <= data_op.wdata;
    else if (other_owner && other_write) hwdata <= 32'hFFFF_FFFF;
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

  // A transfer to the other slave with a given number of wait states, queued without waiting
  function automatic void other_transfer(int waits, bit write);
    ahb_op op = new();
    op.other = 1;
    op.other_waits = waits;
    op.write = write;
    op.address = 12'(rand32());
    pending.push_back(op);
  endfunction

  // Transfers shown while hresetn is low, which go back to back from the first edge after it rises
  function automatic void probe(ahb_op ops[$]);
    foreach (ops[i]) probe_ops.push_back(ops[i]);
  endfunction

endmodule
