// Four-state reset check of woodlark_iob, in which every register starts at X
`timescale 1ns/1ps

module woodlark_iob_fourstate;

  // Both resets are held for the minimum length, 16 ns from time 0. The clock phases are
  // unrelated fractions of a nanosecond, so no edge of one clock lines up with the other or
  // with the reset release.
  localparam real CLK_HALF_NS = 0.5;
  localparam real CLK_FIRST_NS = 0.137;
  localparam real HCLK_HALF_NS = 2.0;
  localparam real HCLK_FIRST_NS = 1.713;
  localparam real RESET_NS = 16.0;

  localparam int CHECK_CYCLES = 600;
  localparam int STEP_LIMIT = 300;

  localparam logic [63:0] LINE_ADDRESS = 64'h0000_0000_8000_1040;
  localparam logic [10:0] HOME_ID = 11'h000;
  localparam logic [11:0] WRITE_DBID = 12'h0a5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Inputs at their idle values
  logic         rx_valid_drive = 1'b0;
  wire          tlp_rx_valid;
  logic         tlp_rx_sop = 1'b0;
  logic         tlp_rx_eop = 1'b0;
  logic [127:0] tlp_rx_hdr = 128'd0;
  logic [255:0] tlp_rx_data = 256'd0;
  logic [7:0]   tlp_rx_dwen = 8'd0;
  logic         tlp_tx_ready = 1'b0;
  logic         chi_txreq_lcrdv = 1'b0;
  logic         chi_txrsp_lcrdv = 1'b0;
  logic         chi_txdat_lcrdv = 1'b0;
  logic         chi_rxrsp_flitpend = 1'b0;
  logic         chi_rxrsp_flitv = 1'b0;
  logic [72:0]  chi_rxrsp_flit = 73'd0;
  logic         chi_rxdat_flitpend = 1'b0;
  logic         chi_rxdat_flitv = 1'b0;
  logic [381:0] chi_rxdat_flit = 382'd0;
  logic         chi_txlinkactiveack = 1'b0;
  logic         chi_rxlinkactivereq = 1'b0;
  logic         chi_rxsactive = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 16'd0;

  wire          tlp_rx_ready;
  wire          tlp_rx_np_ready;
  wire          tlp_tx_valid;
  wire          tlp_tx_sop;
  wire          tlp_tx_eop;
  wire [127:0]  tlp_tx_hdr;
  wire [255:0]  tlp_tx_data;
  wire [7:0]    tlp_tx_dwen;
  wire          chi_txreq_flitpend;
  wire          chi_txreq_flitv;
  wire [151:0]  chi_txreq_flit;
  wire          chi_txrsp_flitpend;
  wire          chi_txrsp_flitv;
  wire [72:0]   chi_txrsp_flit;
  wire          chi_txdat_flitpend;
  wire          chi_txdat_flitv;
  wire [381:0]  chi_txdat_flit;
  wire          chi_rxrsp_lcrdv;
  wire          chi_rxdat_lcrdv;
  wire          chi_txlinkactivereq;
  wire          chi_rxlinkactiveack;
  wire          chi_txsactive;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [15:0]   scan_out;

  logic released = 1'b0;

  // The bad-input run leaves tlp_rx_valid undriven once the resets are released, to show
  // that an unknown input does reach a control output and fails the run.
`ifdef FOURSTATE_X_INPUT
  assign tlp_rx_valid = released ? 1'bz : rx_valid_drive;
`else
  assign tlp_rx_valid = rx_valid_drive;
`endif

  woodlark_iob dut (.*);

  // Clocks
  initial begin
    #(CLK_FIRST_NS);
    forever begin
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
    end
  end

  initial begin
    #(HCLK_FIRST_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS);
    end
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
  end

  // Known-value checks
  int control_ports = 0;
  bit counting_ports = 1'b1;
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int payload_beats = 0;
  int ahb_reads = 0;

  task automatic check_control(input string name, input logic [15:0] value, input string clock_name);
    if (counting_ports) begin
      control_ports++;
    end
    if ($isunknown(value)) begin
      $fatal(1, "fourstate: FAIL, control output %s is %0b at %0.3f ns (%s edge %0d after reset)",
             name, value, $realtime, clock_name,
             clock_name == "clk" ? clk_cycles : hclk_cycles);
    end
  endtask

  task automatic check_payload(input string name, input logic valid, input logic [381:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      $fatal(1, "fourstate: FAIL, data output %s is unknown while valid at %0.3f ns", name, $realtime);
    end
  endtask

  // Every output but the payload buses below. scan_out counts as control, since it is tied low.
  task automatic check_controls(input string clock_name);
    check_control("tlp_rx_ready", tlp_rx_ready, clock_name);
    check_control("tlp_rx_np_ready", tlp_rx_np_ready, clock_name);
    check_control("tlp_tx_valid", tlp_tx_valid, clock_name);
    check_control("chi_txreq_flitpend", chi_txreq_flitpend, clock_name);
    check_control("chi_txreq_flitv", chi_txreq_flitv, clock_name);
    check_control("chi_txrsp_flitpend", chi_txrsp_flitpend, clock_name);
    check_control("chi_txrsp_flitv", chi_txrsp_flitv, clock_name);
    check_control("chi_txdat_flitpend", chi_txdat_flitpend, clock_name);
    check_control("chi_txdat_flitv", chi_txdat_flitv, clock_name);
    check_control("chi_rxrsp_lcrdv", chi_rxrsp_lcrdv, clock_name);
    check_control("chi_rxdat_lcrdv", chi_rxdat_lcrdv, clock_name);
    check_control("chi_txlinkactivereq", chi_txlinkactivereq, clock_name);
    check_control("chi_rxlinkactiveack", chi_rxlinkactiveack, clock_name);
    check_control("chi_txsactive", chi_txsactive, clock_name);
    check_control("ahb_hreadyout", ahb_hreadyout, clock_name);
    check_control("ahb_hresp", ahb_hresp, clock_name);
    check_control("scan_out", scan_out, clock_name);
    counting_ports = 1'b0;
  endtask

  // Payload buses, don't-care while their qualifier is low:
  //   tlp_tx_sop, tlp_tx_eop, tlp_tx_hdr, tlp_tx_data, tlp_tx_dwen  framing and payload of a tlp_tx_valid beat
  //   chi_txreq_flit, chi_txrsp_flit, chi_txdat_flit               flit contents, read only with flitv
  //   ahb_hrdata                                                   read only at the end of a read data phase
  task automatic check_payloads();
    if (tlp_tx_valid === 1'b1) begin
      payload_beats++;
    end
    if (chi_txreq_flitv === 1'b1 || chi_txrsp_flitv === 1'b1 || chi_txdat_flitv === 1'b1) begin
      payload_beats++;
    end
    check_payload("tlp_tx_sop", tlp_tx_valid, tlp_tx_sop);
    check_payload("tlp_tx_eop", tlp_tx_valid, tlp_tx_eop);
    check_payload("tlp_tx_hdr", tlp_tx_valid, tlp_tx_hdr);
    check_payload("tlp_tx_data", tlp_tx_valid, tlp_tx_data);
    check_payload("tlp_tx_dwen", tlp_tx_valid, tlp_tx_dwen);
    check_payload("chi_txreq_flit", chi_txreq_flitv, chi_txreq_flit);
    check_payload("chi_txrsp_flit", chi_txrsp_flitv, chi_txrsp_flit);
    check_payload("chi_txdat_flit", chi_txdat_flitv, chi_txdat_flit);
  endtask

  always @(posedge clk) begin
    if (released) begin
      check_controls("clk");
      check_payloads();
      clk_cycles++;
    end
  end

  always @(posedge hclk) begin
    if (released) begin
      check_controls("hclk");
      hclk_cycles++;
    end
  end

  // Mesh side of the transmit links. It acknowledges activation, grants 15 credits a channel
  // while both sides are in RUN and returns each credit one cycle after its flit.
  int txreq_owed = 0;
  int txrsp_owed = 0;
  int txdat_owed = 0;

  always @(posedge clk) begin
    chi_txlinkactiveack <= chi_txlinkactivereq === 1'b1;
    if (chi_txlinkactivereq === 1'b1 && chi_txlinkactiveack !== 1'b1) begin
      txreq_owed = 15;
      txrsp_owed = 15;
      txdat_owed = 15;
    end
    if (chi_txreq_flitv === 1'b1) txreq_owed++;
    if (chi_txrsp_flitv === 1'b1) txrsp_owed++;
    if (chi_txdat_flitv === 1'b1) txdat_owed++;

    chi_txreq_lcrdv <= 1'b0;
    chi_txrsp_lcrdv <= 1'b0;
    chi_txdat_lcrdv <= 1'b0;
    if (chi_txlinkactivereq === 1'b1 && chi_txlinkactiveack === 1'b1) begin
      if (txreq_owed > 0) begin
        chi_txreq_lcrdv <= 1'b1;
        txreq_owed--;
      end
      if (txrsp_owed > 0) begin
        chi_txrsp_lcrdv <= 1'b1;
        txrsp_owed--;
      end
      if (txdat_owed > 0) begin
        chi_txdat_lcrdv <= 1'b1;
        txdat_owed--;
      end
    end
  end

  // Receive link credits granted by the bridge
  int rxrsp_credits = 0;
  int rxdat_credits = 0;

  always @(posedge clk) begin
    if (chi_rxrsp_lcrdv === 1'b1) rxrsp_credits++;
    if (chi_rxdat_lcrdv === 1'b1) rxdat_credits++;
  end

  // Home node, one CompDBIDResp per write and two CompData beats per read
  logic [11:0] write_txn;
  logic [11:0] read_txn;
  bit write_seen = 1'b0;
  bit read_seen = 1'b0;
  int write_beats = 0;
  bit ack_seen = 1'b0;

  always @(posedge clk) begin
    if (chi_txreq_flitv === 1'b1 && chi_txreq_flit[68:62] != 7'h00) begin
      if (chi_txreq_flit[68:62] == 7'h03) begin
        read_txn = chi_txreq_flit[37:26];
        read_seen = 1'b1;
      end else begin
        write_txn = chi_txreq_flit[37:26];
        write_seen = 1'b1;
      end
    end
    if (chi_txdat_flitv === 1'b1 && chi_txdat_flit[52:49] == 4'h3) begin
      write_beats++;
    end
    if (chi_txrsp_flitv === 1'b1 && chi_txrsp_flit[42:38] == 5'h2) begin
      ack_seen = 1'b1;
    end
  end

  function automatic logic [72:0] response_flit(input logic [4:0] opcode, input logic [11:0] txn,
                                                 input logic [11:0] dbid);
    logic [72:0] flit = 73'd0;
    flit[14:4] = 11'h001;
    flit[25:15] = HOME_ID;
    flit[37:26] = txn;
    flit[42:38] = opcode;
    flit[65:54] = dbid;
    return flit;
  endfunction

  function automatic logic [381:0] data_flit(input logic [11:0] txn, input logic [1:0] data_id,
                                              input logic [255:0] data);
    logic [381:0] flit = 382'd0;
    flit[14:4] = 11'h001;
    flit[25:15] = HOME_ID;
    flit[37:26] = txn;
    flit[48:38] = HOME_ID;
    flit[52:49] = 4'h4;
    flit[80:79] = data_id;
    flit[125:94] = 32'hffff_ffff;
    flit[381:126] = data;
    return flit;
  endfunction

  task automatic send_response(input logic [72:0] flit);
    while (rxrsp_credits == 0) @(posedge clk);
    rxrsp_credits--;
    chi_rxrsp_flitpend <= 1'b1;
    chi_rxrsp_flitv <= 1'b1;
    chi_rxrsp_flit <= flit;
    @(posedge clk);
    chi_rxrsp_flitpend <= 1'b0;
    chi_rxrsp_flitv <= 1'b0;
    chi_rxrsp_flit <= 73'd0;
  endtask

  task automatic send_data(input logic [381:0] flit);
    while (rxdat_credits == 0) @(posedge clk);
    rxdat_credits--;
    chi_rxdat_flitpend <= 1'b1;
    chi_rxdat_flitv <= 1'b1;
    chi_rxdat_flit <= flit;
    @(posedge clk);
    chi_rxdat_flitpend <= 1'b0;
    chi_rxdat_flitv <= 1'b0;
    chi_rxdat_flit <= 382'd0;
  endtask

  // Every step of the sequence must finish within STEP_LIMIT clk cycles
  string step = "reset release";
  int step_start = 0;
  bit step_active = 1'b1;

  task automatic begin_step(input string name);
    step = name;
    step_start = clk_cycles;
  endtask

  always @(posedge clk) begin
    if (released && step_active && clk_cycles - step_start > STEP_LIMIT) begin
      $fatal(1, "fourstate: FAIL, no %s within %0d cycles, with %0d control outputs known for %0d clk cycles after reset",
             step, STEP_LIMIT, control_ports, clk_cycles);
    end
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? value : 32'd0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    if (!write) begin
      ahb_reads++;
      if ($isunknown(ahb_hrdata)) begin
        $fatal(1, "fourstate: FAIL, data output ahb_hrdata is unknown at the end of a read at %0.3f ns",
               $realtime);
      end
    end
    ahb_hwdata <= 32'd0;
  endtask

  task automatic send_beat(input logic sop, input logic eop, input logic [127:0] header,
                           input logic [255:0] data, input logic [7:0] dwen);
    rx_valid_drive <= 1'b1;
    tlp_rx_sop <= sop;
    tlp_rx_eop <= eop;
    tlp_rx_hdr <= header;
    tlp_rx_data <= data;
    tlp_rx_dwen <= dwen;
    @(posedge clk);
    while (tlp_rx_ready !== 1'b1) @(posedge clk);
    rx_valid_drive <= 1'b0;
    tlp_rx_sop <= 1'b0;
    tlp_rx_eop <= 1'b0;
    tlp_rx_hdr <= 128'd0;
    tlp_rx_data <= 256'd0;
    tlp_rx_dwen <= 8'd0;
  endtask

  // One 64-byte MWr, then a 64-byte MRd of the same line, both 3DW
  function automatic logic [127:0] request_header(input logic write, input logic [7:0] tag);
    logic [127:0] header = 128'd0;
    header[31:29] = write ? 3'b010 : 3'b000;
    header[9:0] = 10'd16;
    header[63:48] = 16'h0100;
    header[47:40] = tag;
    header[39:32] = 8'hff;
    header[95:66] = LINE_ADDRESS[31:2];
    return header;
  endfunction

  bit links_ready = 1'b0;
  bit np_room = 1'b0;
  bit completion_done = 1'b0;
  bit write_acked = 1'b0;
  bit idle_again = 1'b0;
  bit check_done = 1'b0;

  always @(posedge clk) begin
    links_ready = tlp_rx_ready === 1'b1;
    np_room = tlp_rx_np_ready === 1'b1;
    write_acked = ack_seen && write_beats == 2;
    idle_again = chi_txlinkactivereq === 1'b0 && chi_txsactive === 1'b0;
    check_done = clk_cycles >= CHECK_CYCLES;
    if (tlp_tx_valid === 1'b1 && tlp_tx_ready === 1'b1 && tlp_tx_eop === 1'b1) begin
      completion_done = 1'b1;
    end
  end

  // Idle, then bring the links up, send the two TLPs, answer them and take the links down
  initial begin
    wait (released);
    repeat (40) @(posedge clk);

    begin_step("tlp_rx_ready after link bring-up");
    chi_rxlinkactivereq <= 1'b1;
    tlp_tx_ready <= 1'b1;
    ahb_transfer(1'b0, 12'h000, 32'd0);
    ahb_transfer(1'b1, 12'h004, 32'd1);
    wait (links_ready);

    @(posedge clk);
    send_beat(1'b1, 1'b0, request_header(1'b1, 8'h11), {8{32'h1111_1111}}, 8'hff);
    send_beat(1'b0, 1'b1, 128'd0, {8{32'h2222_2222}}, 8'hff);
    begin_step("tlp_rx_np_ready");
    wait (np_room);
    send_beat(1'b1, 1'b1, request_header(1'b0, 8'h12), 256'd0, 8'h00);

    begin_step("write request on TXREQ");
    wait (write_seen);
    send_response(response_flit(5'h5, write_txn, WRITE_DBID));
    begin_step("read request on TXREQ");
    wait (read_seen);
    send_data(data_flit(read_txn, 2'd0, {8{32'h3333_3333}}));
    send_data(data_flit(read_txn, 2'd2, {8{32'h4444_4444}}));
    begin_step("write data and CompAck");
    wait (write_acked);
    begin_step("completion on tlp_tx");
    wait (completion_done);

    begin_step("transmit link down");
    ahb_transfer(1'b1, 12'h004, 32'd0);
    ahb_transfer(1'b0, 12'h024, 32'd0);
    wait (idle_again);

    step_active = 1'b0;
    wait (check_done);
    $display("fourstate: PASS, %0d control outputs known for %0d clk and %0d hclk cycles after reset, %0d valid beats and %0d AHB reads with known data",
             control_ports, clk_cycles, hclk_cycles, payload_beats, ahb_reads);
    $finish;
  end

endmodule
