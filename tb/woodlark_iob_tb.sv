// Self-checking top-level testbench of woodlark_iob
`timescale 1ns/1ps

module woodlark_iob_tb;
  import woodlark_tb_pkg::*;
  import woodlark_ref_pkg::*;
  import woodlark_mesh_pkg::*;

  // Longest mesh round trip of the workload, D - 75, five cycles beyond the read ring's cover
  // (L <= D - 79.5). It must follow TRACKER_DEPTH if the RTL default changes.
  localparam int WORKLOAD_LATENCY = TRACKER_DEPTH - 75;

  // Minimum reset length from the interface specification (16 clk and 4 hclk cycles)
  localparam real RESET_NS = 16.0;

  // Reset positions after a counted event, 1 ns apart, which cover a status transfer with its
  // wait for the next snapshot (at most 30 ns each)
  localparam int STATUS_STEPS = 40;

  // The reset synchronizer releases its domain two edges after the pin, so the third edge is the first
  // at which a transfer can take effect.
  localparam int FIRST_LIVE_EDGE = 3;

  // Throughput goal of the workload, in beats per 1000 cycles each way
  localparam int SUSTAINED_GOAL = 980;

  // Posted beats per 1000 cycles for back-to-back 256-byte writes 32 bytes past a line boundary
  localparam int UNALIGNED_GOAL = 980;

  localparam real WATCHDOG_NS = 400_000.0;

  // Non-posted descriptors in the scoreboard, from the sizing of the specification
  localparam int NP_DESCRIPTORS = 16;

  logic clk = 0;
  logic hclk = 0;
  real hclk_next_rise = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  real period_ns = 1.0;

  logic         tlp_rx_valid;
  logic         tlp_rx_ready;
  logic         tlp_rx_sop;
  logic         tlp_rx_eop;
  logic [127:0] tlp_rx_hdr;
  logic [255:0] tlp_rx_data;
  logic [7:0]   tlp_rx_dwen;
  logic         tlp_rx_np_ready;
  logic         tlp_tx_valid;
  logic         tlp_tx_ready;
  logic         tlp_tx_sop;
  logic         tlp_tx_eop;
  logic [127:0] tlp_tx_hdr;
  logic [255:0] tlp_tx_data;
  logic [7:0]   tlp_tx_dwen;
  logic         chi_txreq_flitpend;
  logic         chi_txreq_flitv;
  logic [151:0] chi_txreq_flit;
  logic         chi_txreq_lcrdv;
  logic         chi_txrsp_flitpend;
  logic         chi_txrsp_flitv;
  logic [72:0]  chi_txrsp_flit;
  logic         chi_txrsp_lcrdv;
  logic         chi_txdat_flitpend;
  logic         chi_txdat_flitv;
  logic [381:0] chi_txdat_flit;
  logic         chi_txdat_lcrdv;
  logic         chi_rxrsp_flitpend;
  logic         chi_rxrsp_flitv;
  logic [72:0]  chi_rxrsp_flit;
  logic         chi_rxrsp_lcrdv;
  logic         chi_rxdat_flitpend;
  logic         chi_rxdat_flitv;
  logic [381:0] chi_rxdat_flit;
  logic         chi_rxdat_lcrdv;
  logic         chi_txlinkactivereq;
  logic         chi_txlinkactiveack;
  logic         chi_rxlinkactivereq;
  logic         chi_rxlinkactiveack;
  logic         chi_txsactive;
  logic         chi_rxsactive;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  wire links_up = chi_txlinkactivereq && chi_txlinkactiveack && chi_rxlinkactivereq && chi_rxlinkactiveack;

  woodlark_iob dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .tlp_rx_valid        (tlp_rx_valid),
    .tlp_rx_ready        (tlp_rx_ready),
    .tlp_rx_sop          (tlp_rx_sop),
    .tlp_rx_eop          (tlp_rx_eop),
    .tlp_rx_hdr          (tlp_rx_hdr),
    .tlp_rx_data         (tlp_rx_data),
    .tlp_rx_dwen         (tlp_rx_dwen),
    .tlp_rx_np_ready     (tlp_rx_np_ready),
    .tlp_tx_valid        (tlp_tx_valid),
    .tlp_tx_ready        (tlp_tx_ready),
    .tlp_tx_sop          (tlp_tx_sop),
    .tlp_tx_eop          (tlp_tx_eop),
    .tlp_tx_hdr          (tlp_tx_hdr),
    .tlp_tx_data         (tlp_tx_data),
    .tlp_tx_dwen         (tlp_tx_dwen),
    .chi_txreq_flitpend  (chi_txreq_flitpend),
    .chi_txreq_flitv     (chi_txreq_flitv),
    .chi_txreq_flit      (chi_txreq_flit),
    .chi_txreq_lcrdv     (chi_txreq_lcrdv),
    .chi_txrsp_flitpend  (chi_txrsp_flitpend),
    .chi_txrsp_flitv     (chi_txrsp_flitv),
    .chi_txrsp_flit      (chi_txrsp_flit),
    .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
    .chi_txdat_flitpend  (chi_txdat_flitpend),
    .chi_txdat_flitv     (chi_txdat_flitv),
    .chi_txdat_flit      (chi_txdat_flit),
    .chi_txdat_lcrdv     (chi_txdat_lcrdv),
    .chi_rxrsp_flitpend  (chi_rxrsp_flitpend),
    .chi_rxrsp_flitv     (chi_rxrsp_flitv),
    .chi_rxrsp_flit      (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .chi_rxdat_flitpend  (chi_rxdat_flitpend),
    .chi_rxdat_flitv     (chi_rxdat_flitv),
    .chi_rxdat_flit      (chi_rxdat_flit),
    .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
    .chi_txlinkactivereq (chi_txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (chi_rxlinkactiveack),
    .chi_txsactive       (chi_txsactive),
    .chi_rxsactive       (chi_rxsactive),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  woodlark_tlp_source source (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (tlp_rx_valid),
    .ready    (tlp_rx_ready),
    .sop      (tlp_rx_sop),
    .eop      (tlp_rx_eop),
    .hdr      (tlp_rx_hdr),
    .data     (tlp_rx_data),
    .dwen     (tlp_rx_dwen),
    .np_ready (tlp_rx_np_ready),
    .links_up (links_up)
  );

  woodlark_tlp_sink sink (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (tlp_tx_valid),
    .ready (tlp_tx_ready),
    .sop   (tlp_tx_sop),
    .eop   (tlp_tx_eop),
    .hdr   (tlp_tx_hdr),
    .data  (tlp_tx_data),
    .dwen  (tlp_tx_dwen)
  );

  woodlark_mesh_model mesh (
    .clk             (clk),
    .rst_n           (rst_n),
    .txreq_flitpend  (chi_txreq_flitpend),
    .txreq_flitv     (chi_txreq_flitv),
    .txreq_flit      (chi_txreq_flit),
    .txreq_lcrdv     (chi_txreq_lcrdv),
    .txrsp_flitpend  (chi_txrsp_flitpend),
    .txrsp_flitv     (chi_txrsp_flitv),
    .txrsp_flit      (chi_txrsp_flit),
    .txrsp_lcrdv     (chi_txrsp_lcrdv),
    .txdat_flitpend  (chi_txdat_flitpend),
    .txdat_flitv     (chi_txdat_flitv),
    .txdat_flit      (chi_txdat_flit),
    .txdat_lcrdv     (chi_txdat_lcrdv),
    .rxrsp_flitpend  (chi_rxrsp_flitpend),
    .rxrsp_flitv     (chi_rxrsp_flitv),
    .rxrsp_flit      (chi_rxrsp_flit),
    .rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .rxdat_flitpend  (chi_rxdat_flitpend),
    .rxdat_flitv     (chi_rxdat_flitv),
    .rxdat_flit      (chi_rxdat_flit),
    .rxdat_lcrdv     (chi_rxdat_lcrdv),
    .txlinkactivereq (chi_txlinkactivereq),
    .txlinkactiveack (chi_txlinkactiveack),
    .rxlinkactivereq (chi_rxlinkactivereq),
    .rxlinkactiveack (chi_rxlinkactiveack),
    .txsactive       (chi_txsactive),
    .rxsactive       (chi_rxsactive)
  );

  woodlark_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  system_memory memory;
  woodlark_ref_model model;
  config_t programmed;
  int unsigned baseline[EVENTS];
  bit [9:0] tag_counter = 0;
  longint cycle = 0;
  string test_name;
  int seed;

  // Clocks: clk from +period_ns; hclk at 4 ns with a phase of its own and a slow drift of +-1 ps a half period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int seed_value;
    int count;
    real half;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    #(0.25 + 0.001 * real'((seed_value * 7919) % 3500));
    count = 0;
    forever begin
      case ((count / 64) % 4)
        1: half = 1.999;
        3: half = 1.997;
        default: half = 1.998;
      endcase
      hclk_next_rise = $realtime + half;
      #(half);
      hclk = 1;
      #(half);
      hclk = 0;
      count++;
    end
  end

  always @(posedge clk) cycle++;

  // Ports in reset: nothing taken or offered from the edge after assertion until the domain is released
  int clk_low_edges = 0;
  int clk_last_low_edges = 0;
  int clk_high_edges = 0;
  bit [4:0] run_history = '0;
  bit previous_txreq = 0;
  int tx_link_rises = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_low_edges++;
      clk_high_edges = 0;
    end else begin
      if (clk_low_edges != 0) clk_last_low_edges = clk_low_edges;
      clk_low_edges = 0;
      clk_high_edges++;
    end
    // scan_out is left out: once the chains are stitched it follows a last flop with no reset
    if ((!rst_n && clk_low_edges >= 2) || (rst_n && clk_last_low_edges >= 1 && clk_high_edges < FIRST_LIVE_EDGE + 1))
      if (tlp_rx_ready || tlp_rx_np_ready || tlp_tx_valid || chi_txreq_flitv || chi_txrsp_flitv || chi_txdat_flitv ||
          chi_txreq_flitpend || chi_txrsp_flitpend || chi_txdat_flitpend || chi_rxrsp_lcrdv || chi_rxdat_lcrdv ||
          chi_txlinkactivereq || chi_rxlinkactiveack || chi_txsactive)
        fail($sformatf("clk ports active in reset: rx_ready %0d np_ready %0d tx_valid %0d flitpend %0d%0d%0d flitv %0d%0d%0d lcrdv %0d%0d linkreq %0d linkack %0d txsactive %0d",
                       tlp_rx_ready, tlp_rx_np_ready, tlp_tx_valid, chi_txreq_flitpend, chi_txrsp_flitpend, chi_txdat_flitpend,
                       chi_txreq_flitv, chi_txrsp_flitv, chi_txdat_flitv, chi_rxrsp_lcrdv, chi_rxdat_lcrdv,
                       chi_txlinkactivereq, chi_rxlinkactiveack, chi_txsactive));

    // tlp_rx_ready only with both links in RUN, allowing the few cycles a link takes to leave it
    run_history = {run_history[3:0], links_up};
    if (rst_n && tlp_rx_ready && run_history == 0) fail("tlp_rx_ready high while a CHI link is out of RUN");
    // and in no cycle in which the bridge's own link outputs show a link out of RUN: the transmit
    // link request low (DEACTIVATE or STOP) or the receive link acknowledge low (STOP or ACTIVATE)
    if (rst_n && tlp_rx_ready && (!chi_txlinkactivereq || !chi_rxlinkactiveack))
      fail($sformatf("tlp_rx_ready high with chi_txlinkactivereq %0d and chi_rxlinkactiveack %0d", chi_txlinkactivereq,
                     chi_rxlinkactiveack));
    if (chi_txlinkactivereq && !previous_txreq) tx_link_rises++;
    previous_txreq = chi_txlinkactivereq;
  end

  // tlp_rx_ready is low from the second cycle after the mesh lowers chi_rxlinkactivereq. Read at
  // the falling edge, where the bridge's outputs of the cycle have settled and the mesh's new
  // values (driven at this edge) are not yet seen, so the count is of cycles since it fell.
  int rx_request_low = 0;
  always @(negedge clk) begin
    rx_request_low = chi_rxlinkactivereq ? 0 : rx_request_low + 1;
    if (rst_n && tlp_rx_ready && rx_request_low >= 2)
      fail($sformatf("tlp_rx_ready high %0d cycles after the mesh lowered chi_rxlinkactivereq", rx_request_low));
  end

  // What a reset of each domain does to the expectations
  always @(negedge rst_n) if (model != null) model.clock_reset();

  // Requests already queued keep the node IDs in force, so the reset values are only added
  always @(negedge hresetn) if (model != null) model.also_allowed.push_back(RESET_CONFIG);

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    $finish;
  end

  // Helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit [9:0] next_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  function automatic bit [3:0] random_first_be(int length_dw);
    bit [3:0] multi[4] = '{4'hF, 4'hE, 4'hC, 4'h8};
    bit [3:0] single[10] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'hC, 4'h7, 4'hE, 4'hF};
    if (length_dw == 1) return single[range(0, 9)];
    return chance(600) ? 4'hF : multi[range(0, 3)];
  endfunction

  function automatic bit [3:0] random_last_be();
    bit [3:0] choices[4] = '{4'hF, 4'h7, 4'h3, 4'h1};
    return chance(600) ? 4'hF : choices[range(0, 3)];
  endfunction

  function automatic tlp_item write_tlp(bit [63:0] address, int length_dw, bit [3:0] first_be = 4'hF,
                                        bit [3:0] last_be = 4'hF, bit [2:0] attr = 3'b000, bit [2:0] tc = 3'b000,
                                        bit ep = 0);
    bit [31:0] payload[$];
    tlp_item item;
    for (int i = 0; i < length_dw; i++) payload.push_back(rand32());
    item = build_tlp(K_MWR, address, length_dw, first_be, length_dw == 1 ? 4'h0 : last_be, 16'(rand32()), next_tag(), tc,
                     attr, ep, payload);
    item.name = $sformatf("MWr %s %0d DW", hex64(address), length_dw);
    return item;
  endfunction

  function automatic tlp_item read_tlp(bit [63:0] address, int length_dw, bit relaxed, bit [3:0] first_be = 4'hF,
                                       bit [3:0] last_be = 4'hF, bit [2:0] tc = 3'b000, bit [1:0] other_attr = 2'b00,
                                       bit ep = 0);
    bit [31:0] none[$];
    tlp_item item;
    item = build_tlp(K_MRD, address, length_dw, first_be, length_dw == 1 ? 4'h0 : last_be, 16'(rand32()), next_tag(), tc,
                     {other_attr[1], relaxed, other_attr[0]}, ep, none);
    item.name = $sformatf("MRd %s %0d DW%s", hex64(address), length_dw, relaxed ? " relaxed" : "");
    return item;
  endfunction

  function automatic tlp_item other_tlp(tlp_kind_t kind, bit [63:0] address, int length_dw, string name);
    bit [31:0] payload[$];
    tlp_item item;
    for (int i = 0; i < length_dw; i++) payload.push_back(rand32());
    item = build_tlp(kind, address, length_dw, 4'hF, length_dw == 1 ? 4'h0 : 4'hF, 16'(rand32()), next_tag(),
                     3'(rand32()), 3'(rand32()), 1'b0, payload);
    item.name = name;
    return item;
  endfunction

  // A random request inside a window of lines, never crossing a 4 KB page
  function automatic tlp_item random_request(bit [63:0] base, int window_lines, bit write, int max_dw, int relaxed_permille);
    bit [63:0] address;
    int page_left, length, pick;
    address = base + 64'(64 * range(0, window_lines - 1)) + 64'(4 * range(0, 15));
    page_left = (4096 - int'(address[11:0])) / 4;
    pick = range(0, 99);
    if (pick < 45) length = range(1, 16);
    else if (pick < 85) length = range(17, 64);
    else length = range(65, max_dw);
    if (length > max_dw) length = max_dw;
    if (length > page_left) length = page_left;
    if (write)
      return write_tlp(address, length, random_first_be(length), random_last_be(), {1'(rand32()), 1'b0, 1'(rand32())},
                       3'(rand32()));
    return read_tlp(address, length, chance(relaxed_permille), random_first_be(length), random_last_be(), 3'(rand32()),
                    2'(rand32()), chance(30));
  endfunction

  task automatic wait_queue(int limit);
    while (source.queue.size() > limit) @(posedge clk);
  endtask

  task automatic send(tlp_item item);
    source.push(item);
  endtask

  // Configuration and links
  function automatic config_t random_config();
    config_t value;
    value.src_id = 11'(rand32());
    value.tgt_id = 11'(rand32());
    value.completer_id = 16'(rand32());
    value.mem_attr = 4'(rand32());
    value.snp_attr = 1'(rand32());
    value.qos = 4'(rand32());
    return value;
  endfunction

  task automatic program_config(config_t value);
    ahb.write(REG_NODE_ID, {5'b0, value.tgt_id, 5'b0, value.src_id});
    ahb.write(REG_COMPLETER_ID, {16'h0, value.completer_id});
    ahb.write(REG_MEM_ATTR, {20'h0, value.qos, 3'b000, value.snp_attr, value.mem_attr});
    programmed = value;
    model.active = value;
  endtask

  task automatic wait_links(int limit, string what);
    int waited = 0;
    while (!links_up) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: links not in RUN after %0d cycles (tx req %0d ack %0d, rx req %0d ack %0d)", what, limit,
                       chi_txlinkactivereq, chi_txlinkactiveack, chi_rxlinkactivereq, chi_rxlinkactiveack));
        return;
      end
    end
  endtask

  task automatic bring_up();
    program_config(random_config());
    ahb.write(REG_CTRL, 32'h1);
    wait_links(3000, "bring-up");
    wait_cycles(10);
    rebaseline();
  endtask

  // The pins fall just after time 0, so that the asynchronous clear of each reset synchronizer
  // sees an edge whatever its random start value
  task automatic power_on(real length_ns = 40.0);
    #0.1;
    rst_n = 0;
    hresetn = 0;
    #(length_ns);
    @(negedge clk);
    rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    wait_cycles(10);
  endtask

  // Event counters and STATUS against the model
  task automatic rebaseline();
    bit [31:0] value;
    wait_cycles(80);
    for (int i = 0; i < EVENTS; i++) begin
      ahb.read(REG_COUNT_BASE + 12'(4 * i), value);
      baseline[i] = value;
      if (value[31:16] != 0) fail($sformatf("%s_COUNT reads %h: bits 31:16 are reserved", event_name(i), value));
    end
    ahb.write(REG_STATUS, 32'h1FF);
    wait_cycles(80);
    ahb.read(REG_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %h after writing ones to clear it", value));
    model.clear_events();
  endtask

  task automatic check_events(string when);
    bit [31:0] value;
    wait_cycles(100);
    for (int i = 0; i < EVENTS; i++) begin
      int unsigned delta;
      ahb.read(REG_COUNT_BASE + 12'(4 * i), value);
      delta = (value - baseline[i]) & 32'hFFFF;
      if (delta < model.events[i] || delta > model.events[i] + model.slack[i])
        fail($sformatf("%s: %s_COUNT rose by %0d, expected %0d%s", when, event_name(i), delta, model.events[i],
                       model.slack[i] != 0 ? $sformatf(" to %0d", model.events[i] + model.slack[i]) : ""));
    end
    ahb.read(REG_STATUS, value);
    for (int i = 0; i < 32; i++) begin
      bit want = i < EVENTS && model.status_seen[i];
      bit free = i < EVENTS && model.status_maybe[i];
      if (value[i] != want && !(free && !want))
        fail($sformatf("%s: STATUS %h, bit %0d (%s) should be %0d", when, value, i, i < EVENTS ? event_name(i) : "reserved",
                       want));
    end
    if (model.error_line_valid) begin
      bit [63:0] address = 64'(model.error_line) << 6;
      ahb.expect_read(REG_ERR_ADDR_LO, {address[31:6], 6'b0}, "ERR_ADDR_LO");
      ahb.expect_read(REG_ERR_ADDR_HI, {12'h0, address[51:32]}, "ERR_ADDR_HI");
    end
  endtask

  // Let everything queued complete
  task automatic drain(int limit, string what);
    int waited = 0;
    while (source.queue.size() != 0 || source.started || !model.idle() || !mesh.idle()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d TLPs queued, %0d requests wait for completions, %0d write lines open, %0d CHI transactions outstanding",
                       what, limit, source.queue.size(), model.requests.size(), model.writes_open, mesh.by_txn.size()));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic finish_run();
    int waited = 0;
    model.final_check();
    while (chi_txsactive && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (chi_txsactive) fail("chi_txsactive still high with nothing outstanding");
    $display("test %s: %0d TLPs taken, %0d completions, %0d write lines performed, %0d CHI requests",
             test_name, model.tlps_taken, model.completions_checked, model.write_lines_committed, mesh.requests_seen);
    $display("ahb: %0d register transfers (reads %0d and writes %0d wait states), %0d to the other slave, %0d cycles waited behind it",
             ahb.transfers, ahb.read_waits, ahb.write_waits, ahb.other_transfers, ahb.held_by_other);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask

  // Sustained workload and power window
  bit workload_stop = 0;

  task automatic workload_traffic(bit [63:0] base, int pages, bit [255:0] pattern);
    int page = 0;
    bit phase = 0;
    while (!workload_stop) begin
      wait_queue(24);
      for (int w = 0; w < 16; w++) begin
        bit [31:0] payload[$];
        tlp_item item;
        for (int beat = 0; beat < 8; beat++) begin
          bit [255:0] word = beat[0] ? ~pattern : pattern;
          for (int lane = 0; lane < 8; lane++) payload.push_back(word[32 * lane +: 32]);
        end
        item = build_tlp(K_MWR, base + 64'(4096 * page + 256 * w), 64, 4'hF, 4'hF, 16'h0100, next_tag(), 3'd0, 3'd0,
                         1'b0, payload);
        item.name = "workload MWr";
        send(item);
      end
      begin
        tlp_item item = read_tlp(base + 64'(4096 * ((page + pages - 1) % pages)), 1024, 0);
        item.data[0] = pattern;
        item.name = "workload MRd";
        send(item);
      end
      page = (page + 1) % pages;
    end
  endtask

  task automatic test_workload();
    longint start, data_start, completion_start;
    int window, data_beats, completion_beats, permille;

    mesh.latency_min = WORKLOAD_LATENCY - 20;
    mesh.latency_max = WORKLOAD_LATENCY;
    mesh.weight_combined = 100;
    mesh.weight_dbid_first = 0;
    mesh.weight_comp_first = 0;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 8;
    mesh.interleave_lines = 4;
    mesh.random_beat_order = 1;
    mesh.read_due_min = WORKLOAD_LATENCY - 40;
    mesh.read_due_max = WORKLOAD_LATENCY - 16;
    mesh.deadline = WORKLOAD_LATENCY;
    power_on();
    bring_up();

    fork
      workload_traffic(64'h0000_0000_4000_0000, 64, rand256());
    join_none

    // Warm-up covers the first round trips and fills the rings
    wait_cycles(2500);
    window = 129 * 80;
    data_start = mesh.write_data_beats;
    completion_start = sink.beats_taken;
    start = cycle;
    wait_cycles(window);
    data_beats = int'(mesh.write_data_beats - data_start);
    completion_beats = int'(sink.beats_taken - completion_start);
    permille = (1000 * (data_beats < completion_beats ? data_beats : completion_beats)) / window;
    $display("workload: %0d write data beats and %0d completion beats in %0d cycles", data_beats, completion_beats, window);
    $display("FIGURE sustained_permille %0d", permille);
    if (permille < SUSTAINED_GOAL)
      fail($sformatf("workload: %0d beats per 1000 cycles each way, below the goal of %0d", permille, SUSTAINED_GOAL));
    $display("workload: longest mesh round trip %0d cycles, %0d answers later than %0d", mesh.longest_round_trip,
             mesh.late_answers, WORKLOAD_LATENCY);

    // Power window: CompData in request order, so each beat is the complement of the one before
    mesh.in_order = 1;
    wait_cycles(1200);
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    wait_cycles(129 * 16);
    $display("FIGURE power_end_ns %0d", longint'($realtime));

    workload_stop = 1;
    drain(20000, "workload");
    check_events("workload");
  endtask

  // Write streams that leave lines waiting: back-to-back 256-byte writes 32 bytes past a line
  // boundary, whose first line waits for the last line of the write before, and consecutive
  // 32-byte writes, where every second one waits for the first half of its line
  bit stream_stop = 0;

  task automatic write_stream(bit [63:0] base, int stride, int length_dw);
    longint index = 0;
    while (!stream_stop) begin
      tlp_item item;
      wait_queue(24);
      item = write_tlp(base + 64'(stride * index), length_dw);
      item.name = $sformatf("stream MWr %s", hex64(base + 64'(stride * index)));
      send(item);
      index++;
    end
  endtask

  task automatic measure_stream(bit [63:0] base, int stride, int length_dw, int warm_up, int window, string figure,
                                output int permille);
    longint posted_start;
    stream_stop = 0;
    fork
      write_stream(base, stride, length_dw);
    join_none
    wait_cycles(warm_up);
    posted_start = source.posted_beats_taken;
    wait_cycles(window);
    permille = int'((1000 * (source.posted_beats_taken - posted_start)) / window);
    $display("%s: %0d posted beats in %0d cycles, %0d write ring entries held at the end, longest mesh round trip %0d",
             figure, source.posted_beats_taken - posted_start, window, model.ring_held(), mesh.longest_round_trip);
    $display("FIGURE %s %0d", figure, permille);
    stream_stop = 1;
    drain(20000, figure);
  endtask

  task automatic test_unaligned();
    int permille;

    // The workload's mesh: every answer within the covered round trip
    mesh.latency_min = WORKLOAD_LATENCY - 20;
    mesh.latency_max = WORKLOAD_LATENCY;
    mesh.weight_combined = 100;
    mesh.weight_dbid_first = 0;
    mesh.weight_comp_first = 0;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 8;
    mesh.deadline = WORKLOAD_LATENCY;
    power_on();
    bring_up();

    // Five lines a TLP (a 32-byte write, three full lines, a 32-byte write), eight beats on each side
    measure_stream(64'h0000_0000_6800_0020, 256, 64, 1500, 8000, "unaligned_permille", permille);
    if (permille < UNALIGNED_GOAL)
      fail($sformatf("unaligned writes: %0d posted beats per 1000 cycles, below the goal of %0d", permille, UNALIGNED_GOAL));

    // One beat and one line a TLP. No goal: the rate follows from the waiting lines that a round
    // trip holds.
    measure_stream(64'h0000_0000_6900_0000, 32, 8, 1000, 4000, "sequential32_permille", permille);

    // Ordered reads of a few lines of each stream
    for (int i = 0; i < 8; i++) begin
      send(read_tlp(64'h0000_0000_6800_0000 + 64'(4096 * i), 64, 0));
      send(read_tlp(64'h0000_0000_6900_0000 + 64'(1024 * i), 64, 0));
    end
    drain(4000, "reads after the streams");
    check_events("unaligned");
  endtask

  // Random traffic against the model
  bit random_stalls = 0;

  task automatic tx_stalls();
    while (random_stalls) begin
      wait_cycles(range(50, 400));
      sink.stall = 1;
      wait_cycles(range(5, 120));
      sink.stall = 0;
    end
  endtask

  task automatic test_random(int count);
    bit [63:0] near = 64'h0000_0000_0001_0000;
    bit [63:0] far = {12'h000, 2'b11, 38'(rand64()), 12'h000};
    bit [63:0] faulty = 64'h0000_0000_0230_0000;

    mesh.latency_min = 4;
    mesh.latency_max = 260;
    mesh.split_max = 30;
    mesh.weight_combined = 40;
    mesh.weight_dbid_first = 35;
    mesh.weight_comp_first = 25;
    mesh.credit_delay_max = 16;
    mesh.credit_stall_permille = 60;
    mesh.interleave_lines = 6;
    mesh.rsp_stall_permille = 100;
    mesh.dat_stall_permille = 100;
    mesh.home_base = 11'(range(16, 2000));
    sink.ready_permille = 750;
    source.gap_permille = 60;
    source.bubble_permille = 60;
    source.idle_noise = 1;
    ahb.other_permille = 200;
    power_on();
    bring_up();
    model.also_allowed.delete();

    // Poisoned read data and failed writes in a region of their own
    for (int i = 0; i < 16; i++) model.error_on_read[longint'((faulty >> 6) + 64'(2 * i))] = ERR_DERR;
    for (int i = 0; i < 8; i++) model.error_on_write[longint'((faulty >> 6) + 64'(4 * i + 1))] = ERR_NDERR;
    for (int i = 0; i < 4; i++) model.error_on_write[longint'((faulty >> 6) + 64'(8 * i + 3))] = ERR_DERR;

    random_stalls = 1;
    fork
      tx_stalls();
    join_none
    for (int i = 0; i < count; i++) begin
      int region = range(0, 9);
      bit write = chance(550);
      wait_queue(12);
      if (region < 5) send(random_request(near, 96, write, 128, 300));
      else if (region < 8) send(random_request(far, 256, write, 256, 300));
      else send(random_request(faulty, 48, write, 64, 200));
      if (chance(4)) begin
        int shortfall = range(0, 63);
        send(read_tlp(near + 64'(64 * range(0, shortfall)), 1024 - 16 * shortfall, chance(500)));
      end
    end
    random_stalls = 0;
    sink.stall = 0;
    drain(60000, "random traffic");
    check_events("random traffic");
  endtask

  // Ordering stress
  task automatic test_ordering();
    bit [63:0] ring = 64'h0000_0000_0800_0000;
    bit [63:0] other = 64'h0000_0000_0900_0000;
    bit [63:0] shared = 64'h0000_0000_0A00_0000;
    bit [63:0] carry = 64'h0000_0000_0B00_0000;
    bit [63:0] same_line = 64'h0000_0000_0C00_0000;
    int reads_before;
    longint release_cycle;

    mesh.latency_min = 6;
    mesh.latency_max = 40;
    power_on();
    bring_up();

    // Writes to one line back to back, at a home that answers a younger write first when it gets
    // it before the older one's Comp and then holds the line for the younger CompAck. Only the
    // same-line hold keeps this from a deadlock, since that CompAck waits for the older Comp.
    mesh.same_line_reorder = 1;
    mesh.latency_min = 150;
    mesh.latency_max = 200;
    for (int round = 0; round < 3; round++) begin
      bit [63:0] line = same_line + 64'(64 * round);
      longint requests_start = mesh.requests_seen;
      longint completions_start = model.completions_checked;
      string stuck;
      send(write_tlp(line, 16));
      send(write_tlp(line, 16));
      if (round > 0) send(write_tlp(line + 64'h24, 5, 4'hE, 4'h3));
      if (round == 2) send(write_tlp(line + 64'h1_0040, 16));
      send(read_tlp(line, 16, 0));
      drain(3000, $sformatf("same-line writes, round %0d", round));
      stuck = mesh.same_line_deadlock();
      if (stuck != "") fail($sformatf("same-line writes, round %0d: deadlock at the home, %s", round, stuck));
      if (model.completions_checked - completions_start != 1 || mesh.requests_seen - requests_start != 3 + round)
        fail($sformatf("same-line writes, round %0d: %0d requests and %0d completions", round,
                       mesh.requests_seen - requests_start, model.completions_checked - completions_start));
    end
    $display("same-line writes: %0d writes served ahead of an older write to their line", mesh.writes_served_first);
    mesh.same_line_reorder = 0;
    mesh.latency_min = 6;
    mesh.latency_max = 40;

    // A full write ring, then an ordered read: no write is observed until the read has been taken.
    // The Comps then go one at a time, first in ring order and then youngest first.
    for (int youngest_first = 0; youngest_first < 2; youngest_first++) begin
      longint taken_start = model.tlps_taken;
      longint requests_start = mesh.requests_seen;
      longint reads_start = mesh.reads_seen;
      longint last_comp = 0;
      int delay, bound;
      string what = youngest_first ? "full ring, youngest Comp first" : "full ring, Comps in ring order";

      mesh.hold_comp = 1;
      for (int i = 0; i < TRACKER_DEPTH; i++) send(write_tlp(ring + 64'(64 * i), 16));
      send(read_tlp(ring + 64'(64 * 7), 16, 0));
      while (model.tlps_taken - taken_start < TRACKER_DEPTH + 1 || mesh.requests_seen - requests_start < TRACKER_DEPTH) begin
        @(posedge clk);
        if (cycle > 80000) begin
          fail($sformatf("%s: %0d TLPs taken, %0d requests seen", what, model.tlps_taken - taken_start,
                         mesh.requests_seen - requests_start));
          break;
        end
      end
      reads_before = int'(mesh.requests_seen);
      wait_cycles(400);
      if (mesh.requests_seen != reads_before)
        fail($sformatf("%s: a request issued while every write of the ring was unobserved", what));

      for (int step = 0; step < TRACKER_DEPTH; step++) begin
        int i = youngest_first ? TRACKER_DEPTH - 1 - step : step;
        longint line = longint'((ring + 64'(64 * i)) >> 6);
        mesh_txn write = mesh.oldest_write(line);
        longint waited = cycle;
        if (write == null || !mesh.permit_comp(line)) begin
          fail($sformatf("%s: no held write of line %s", what, hex64(ring + 64'(64 * i))));
          break;
        end
        while (!write.comp_sent && cycle - waited < 200) @(posedge clk);
        if (!write.comp_sent) fail($sformatf("%s: the permitted Comp of line %s was not sent", what, hex64(ring + 64'(64 * i))));
        if (step < TRACKER_DEPTH - 1 && mesh.reads_seen != reads_start)
          fail($sformatf("%s: the ordered read issued with %0d writes of the ring unobserved", what, TRACKER_DEPTH - 1 - step));
        last_comp = write.comp_cycle + 1;
        @(posedge clk);
      end

      // From Comp on chi_rxrsp: 3 cycles to the observed flag, the pointer's walk to the boundary
      // (one entry at the end in ring order, D entries youngest first), 2 more to the release
      // and 3 to chi_txreq
      bound = youngest_first ? TRACKER_DEPTH + 8 : 8;
      while (mesh.reads_seen == reads_start && mesh.cycle - last_comp < 2 * TRACKER_DEPTH) @(posedge clk);
      delay = int'(mesh.last_req_cycle - last_comp);
      if (mesh.reads_seen == reads_start) begin
        fail($sformatf("%s: no ordered ReadOnce within %0d cycles of the last Comp", what, 2 * TRACKER_DEPTH));
      end else begin
        $display("%s: ordered ReadOnce %0d cycles after the last Comp, bound %0d", what, delay, bound);
        if (youngest_first) $display("FIGURE full_ring_release_reverse_cycles %0d", delay);
        else $display("FIGURE full_ring_release_cycles %0d", delay);
        if (delay > bound)
          fail($sformatf("%s: ordered ReadOnce %0d cycles after the last Comp, more than %0d", what, delay, bound));
      end
      mesh.hold_comp = 0;
      drain(8000, what);
    end

    // Delayed read: read ring full, more than a ring of later writes observed, then the reads released
    sink.stall = 1;
    for (int i = 0; i < 4; i++) send(read_tlp(other + 64'(4096 * i), 1024, 0));
    send(read_tlp(shared + 64'h14, 9, 0, 4'hC, 4'h3));
    send(write_tlp(shared, 16));
    for (int i = 0; i < TRACKER_DEPTH + 60; i++) send(write_tlp(ring + 64'(64 * (i % 512)), 16));
    while (model.writes_open != 0 || source.queue.size() != 0) begin
      @(posedge clk);
      if (cycle > 120000) begin
        fail($sformatf("delayed read: %0d write lines still open with completions stalled", model.writes_open));
        break;
      end
    end
    wait_cycles(50);
    sink.stall = 0;
    release_cycle = cycle;
    while (model.requests.size() != 0) begin
      @(posedge clk);
      if (cycle - release_cycle > 3000) begin
        fail("delayed read: the ordered read behind a full read ring did not complete after the writes stopped");
        break;
      end
    end
    drain(4000, "delayed read");

    // A read behind an unaligned write whose last line waits for a ring entry
    mesh.hold_comp = 1;
    for (int i = 0; i < TRACKER_DEPTH - 2; i++) send(write_tlp(ring + 64'(64 * i), 16));
    send(write_tlp(shared + 64'(64 * 4 + 32), 40));
    send(read_tlp(shared + 64'(64 * 6), 16, 0));
    send(read_tlp(shared + 64'(64 * 6), 16, 1));
    wait_cycles(600);
    mesh.latency_min = 150;
    mesh.latency_max = 250;
    mesh.hold_comp = 0;
    drain(20000, "read behind a waiting write line");
    mesh.latency_min = 6;
    mesh.latency_max = 40;

    // Writes that start in the second half of a line at DW offset k and end with a line of their
    // own, whose bytes leave the aligner from its carry register after the eop. An ordered read
    // of that line is taken in the next cycle, and the write's Comp for it is held.
    for (int k = 1; k < 8; k++) begin
      int length = k % 2 ? 8 : 25 - k;
      int beats = (length + 7) / 8;
      bit [63:0] start = carry + 64'(4096 * k);
      bit [63:0] last_line = start + 64'(64 * ((beats + 1) / 2));
      tlp_item write = write_tlp(start + 64'(32 + 4 * k), length);
      tlp_item read = read_tlp(last_line, 16, 0);
      longint reads_start = mesh.reads_seen;
      longint waited = cycle;
      string what = $sformatf("carry case at DW offset %0d", k);

      mesh.held_line = longint'(last_line >> 6);
      mesh.hold_line_comp = 1;
      source.hold = 1;
      send(write);
      send(read);
      @(negedge clk);
      source.hold = 0;
      while (read.sop_cycle == 0 && cycle - waited < 200) @(posedge clk);
      if (read.sop_cycle == 0) fail($sformatf("%s: the read was not taken", what));
      else if (read.sop_cycle != write.eop_cycle + 1)
        fail($sformatf("%s: the read was taken %0d cycles after the write's eop, not in the next cycle", what,
                       read.sop_cycle - write.eop_cycle));
      wait_cycles(150);
      if (mesh.reads_seen != reads_start)
        fail($sformatf("%s: the ordered read of line %s issued while the write of that line waited for its Comp", what,
                       hex64(last_line)));
      mesh.hold_line_comp = 0;
      drain(4000, what);
    end
    $display("carry case: seven ordered reads taken in the cycle after the write's eop, checked against the held Comp");

    // Ordered and relaxed reads mixed with writes to the same few lines, at the same home
    mesh.same_line_reorder = 1;
    mesh.latency_min = 2;
    mesh.latency_max = 300;
    mesh.interleave_lines = 8;
    sink.ready_permille = 850;
    for (int i = 0; i < 700; i++) begin
      wait_queue(10);
      send(random_request(shared, 8, chance(500), 40, 400));
    end
    drain(40000, "same-line mix");
    mesh.same_line_reorder = 0;
    check_events("ordering");
  endtask

  // Reads saturate the non-posted side while posted writes run at full rate
  task automatic test_np_saturation();
    bit [63:0] base = 64'h0000_0000_1000_0000;
    longint start, posted_start, refused_start;
    int low_cycles, measured, posted_permille, full_refusals;

    mesh.latency_min = 40;
    mesh.latency_max = 80;
    mesh.weight_combined = 100;
    mesh.weight_dbid_first = 0;
    mesh.weight_comp_first = 0;
    power_on();
    bring_up();

    sink.stall = 1;
    source.check_posted_flow = 1;
    for (int i = 0; i < 12; i++) send(read_tlp(base + 64'(4096 * (32 + i)), 1024, chance(300)));

    // Unaligned starts and partial first DWs, so a request that waits for its first ring entry
    // still gets the byte count and lower address of a first completion
    for (int i = 0; i < 24; i++) begin
      int offset = range(0, 15);
      int length = range(1, 16 - offset);
      send(read_tlp(base + 64'(4096 * 48 + 64 * i + 4 * offset), length, chance(300), random_first_be(length),
                    random_last_be()));
    end
    for (int i = 0; i < 4; i++)
      send(read_tlp(base + 64'(4096 * 49 + 256 * i + 4 * range(1, 15)), range(17, 48), chance(300),
                    4'(4'hF << range(1, 3)), random_last_be()));
    wait_cycles(200);
    start = cycle;
    posted_start = source.posted_beats_taken;
    low_cycles = 0;
    for (int i = 0; i < 400; i++) begin
      while (source.posted_queued() > 8) @(posedge clk);
      send(write_tlp(base + 64'(256 * (i % 64)), 64));
      if (!tlp_rx_np_ready) low_cycles++;
    end
    while (source.posted_queued() != 0) @(posedge clk);
    measured = int'(cycle - start);
    posted_permille = int'((1000 * (source.posted_beats_taken - posted_start)) / measured);
    $display("np saturation: %0d posted beats in %0d cycles, np_ready low at %0d of 400 samples, %0d posted beats refused",
             source.posted_beats_taken - posted_start, measured, low_cycles, source.refused_posted);
    $display("FIGURE np_saturated_posted_permille %0d", posted_permille);
    if (low_cycles == 0) fail("np saturation: tlp_rx_np_ready never fell, so the read side was not saturated");
    if (posted_permille < 980)
      fail($sformatf("np saturation: posted writes taken at %0d beats per 1000 cycles beside the saturated reads, below 980",
                     posted_permille));

    // The write ring fills behind held Comps while the reads still wait. Posted beats may then be
    // refused, and must flow again as soon as the released Comps free entries. The lines lie
    // outside the 64 KB tags of the writes above, which are held too.
    mesh.hold_comp = 1;
    refused_start = source.refused_posted;
    for (int i = 0; i < TRACKER_DEPTH / 4 + 8; i++) send(write_tlp(base + 64'h4000 + 64'(256 * i), 64));
    while (model.ring_held() < TRACKER_DEPTH) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("np saturation: the write ring holds only %0d lines behind the held Comps", model.ring_held()));
        break;
      end
    end
    wait_cycles(300);
    full_refusals = int'(source.refused_posted - refused_start);

    // Nothing can be freed while the Comps are held, and every line of these writes issues as soon
    // as it has an entry, so after 300 cycles the writes open at the mesh are the ring entries in
    // use. The receive port may stop only with all of them taken.
    begin
      int open_writes = 0;
      foreach (mesh.by_txn[id]) if (!mesh.by_txn[id].is_read) open_writes++;
      $display("np saturation: receive port stopped with %0d write ring entries in use, depth %0d", open_writes,
               TRACKER_DEPTH);
      if (!tlp_rx_valid || tlp_rx_ready)
        fail($sformatf("np saturation: the receive port was not refusing a posted beat with %0d writes open and the Comps held",
                       open_writes));
      if (open_writes != TRACKER_DEPTH)
        fail($sformatf("np saturation: the receive port stopped with %0d writes open at the mesh and the Comps held, expected exactly %0d",
                       open_writes, TRACKER_DEPTH));
    end
    mesh.hold_comp = 0;
    for (int i = 0; i < 120; i++) begin
      while (source.posted_queued() > 8) @(posedge clk);
      send(write_tlp(base + 64'h4000 + 64'(256 * (TRACKER_DEPTH / 4 + 8 + i)), 64));
    end
    while (source.posted_queued() != 0) @(posedge clk);
    $display("np saturation: %0d posted beats refused at the full write ring and %0d after it", full_refusals,
             source.refused_posted - refused_start - full_refusals);
    if (full_refusals == 0) fail("np saturation: no posted beat was refused at the full write ring, so the ring never filled");

    // A write whose Comp the mesh holds, four writes to lines that share its 64 KB tag, and
    // writes to other lines behind them. Only the four may wait, and the ring keeps room.
    while (model.ring_held() != 0 && cycle - start < 40000) @(posedge clk);
    mesh.held_line = longint'((base + 64'h2_0000) >> 6);
    mesh.hold_line_comp = 1;
    refused_start = source.refused_posted;
    send(write_tlp(base + 64'h2_0000, 16));
    for (int i = 1; i <= 4; i++) send(write_tlp(base + 64'h2_0000 + 64'(64'h1_0000 * i), 16));
    for (int i = 0; i < 60; i++) send(write_tlp(base + 64'h8_C000 + 64'(256 * i), 64));
    begin
      longint hold_start = cycle;
      while (source.posted_queued() != 0 && cycle - hold_start < 600) @(posedge clk);
    end
    $display("np saturation: %0d posted beats refused behind the held write, %0d TLPs still queued with %0d write ring entries held",
             source.refused_posted - refused_start, source.posted_queued(), model.ring_held());
    mesh.hold_line_comp = 0;
    while (source.posted_queued() != 0) @(posedge clk);
    source.check_posted_flow = 0;
    sink.stall = 0;
    drain(20000, "np saturation");
    park_queue_cases(base + 64'h10_0000);
    false_match_case(base + 64'h20_0000);

    // Reads that overfill the read ring by eight lines while completions are held. The single-line
    // reads at the end start mid-line with a partial First DW BE, and the one that reaches the
    // splitter just after the ring fills waits there for its only entry.
    sink.stall = 1;
    for (int i = 0; i < 2; i++) send(read_tlp(base + 64'(4096 * (60 + i)), 1024, 0));
    for (int i = 0; i < TRACKER_DEPTH - 136; i++) send(read_tlp(base + 64'(4096 * 62 + 64 * i), 16, 0));
    for (int i = 0; i < 16; i++) begin
      int offset = range(1, 14);
      send(read_tlp(base + 64'(4096 * 63 + 64 * i + 4 * offset), range(2, 16 - offset), 0, 4'(4'hF << range(1, 3)),
                    random_last_be()));
    end
    wait_cycles(1500);
    sink.stall = 0;
    drain(20000, "reads behind a full read ring");
    check_events("np saturation");
  endtask

  // Writes of the held line and of its 64 KB tag wait in the park queue while the lines behind
  // them issue. The last reads must return the bytes of the last write of each line.
  task automatic wait_taken(longint taken, string what);
    longint waited = cycle;
    while (model.tlps_taken < taken && cycle - waited < 2000) @(posedge clk);
    if (model.tlps_taken < taken) fail($sformatf("%s: %0d TLPs not taken", what, taken - model.tlps_taken));
  endtask

  task automatic park_queue_cases(bit [63:0] base);
    bit [63:0] held = base + 64'h40;
    bit [63:0] twin = held + 64'h1_0000;
    bit [63:0] others = base + 64'h4_1000;
    longint requests_start;
    longint taken;
    int issued;

    // Three writes to the held line with different bytes and one to another line of its tag wait
    // in the park queue. Every line of another tag behind them issues while the Comp is held.
    mesh.held_line = longint'(held >> 6);
    mesh.hold_line_comp = 1;
    requests_start = mesh.requests_seen;
    taken = model.tlps_taken + 45;
    send(write_tlp(held, 16));
    send(write_tlp(held, 16));
    send(write_tlp(held + 64'h8, 8));
    send(write_tlp(held + 64'h24, 5, 4'hE, 4'h3));
    send(write_tlp(twin, 16));
    for (int i = 0; i < 40; i++) send(write_tlp(others + 64'(64 * i), 16));
    wait_taken(taken, "park queue");
    wait_cycles(300);
    issued = int'(mesh.requests_seen - requests_start);
    $display("park queue: %0d of 41 requests issued with four lines waiting behind the held Comp", issued);
    if (issued != 41)
      fail($sformatf("park queue: %0d requests issued behind the held Comp, expected the held write and the 40 lines of other tags",
                     issued));
    mesh.hold_line_comp = 0;
    drain(8000, "park queue");
    send(read_tlp(held, 16, 0));
    send(read_tlp(twin, 16, 0));
    for (int i = 0; i < 40; i += 8) send(read_tlp(others + 64'(64 * i), 16, 0));
    drain(4000, "reads after the park queue");

    // Sixteen lines wait, to the held line and to three more lines of its tag, each behind the one
    // before. They hold nothing, so the 24 lines of other tags behind them issue while the Comp is
    // held, and posted beats keep flowing. No single-beat write here spans both halves of its
    // line, since the aligner needs two cycles for such a beat and may refuse the next one.
    held = base + 64'h2_0080;
    twin = held + 64'h1_0000;
    others = base + 64'h4_2000;
    mesh.held_line = longint'(held >> 6);
    mesh.hold_line_comp = 1;
    source.check_posted_flow = 1;
    requests_start = mesh.requests_seen;
    taken = model.tlps_taken + 41;
    send(write_tlp(held, 16));
    send(write_tlp(held, 16));
    send(write_tlp(held + 64'h10, 4));
    send(write_tlp(twin, 16));
    send(write_tlp(held, 16));
    send(write_tlp(twin + 64'h1_0000, 16));
    send(write_tlp(held + 64'h4, 3));
    send(write_tlp(held + 64'h20, 8));
    send(write_tlp(twin + 64'h8, 4));
    send(write_tlp(held, 16, 4'hE, 4'h7));
    send(write_tlp(twin + 64'h2_0000, 16));
    send(write_tlp(held + 64'h30, 4));
    send(write_tlp(twin + 64'h1_0020, 8));
    send(write_tlp(held, 16));
    send(write_tlp(twin + 64'h2_0004, 2));
    send(write_tlp(held + 64'h8, 2));
    send(write_tlp(twin, 16));
    for (int i = 0; i < 24; i++) send(write_tlp(others + 64'(64 * i), 16));
    wait_taken(taken, "sixteen waiting lines");
    wait_cycles(300);
    issued = int'(mesh.requests_seen - requests_start);
    $display("sixteen waiting lines: %0d requests issued behind the held Comp and %0d TLPs taken", issued,
             41 - (taken - model.tlps_taken));
    if (issued != 25)
      fail($sformatf("sixteen waiting lines: %0d requests issued while they waited, expected the held write and the 24 lines of other tags",
                     issued));

    // The held Comp alone goes out: the first waiting line issues and holds its own Comp, and the
    // other fifteen wait on behind it
    if (!mesh.permit_comp(longint'(held >> 6))) fail("sixteen waiting lines: no held write to release");
    wait_cycles(300);
    issued = int'(mesh.requests_seen - requests_start);
    $display("sixteen waiting lines: %0d requests issued after the first Comp", issued);
    if (issued != 26)
      fail($sformatf("sixteen waiting lines: %0d requests issued after the first Comp, expected 26 (one more of the held line)",
                     issued));
    source.check_posted_flow = 0;
    mesh.hold_line_comp = 0;
    drain(8000, "sixteen waiting lines");
    send(read_tlp(held, 16, 0));
    for (int i = 0; i < 3; i++) send(read_tlp(twin + 64'(64'h1_0000 * i), 16, 0));
    send(read_tlp(others, 16, 0));
    send(read_tlp(others + 64'(64 * 23), 16, 0));
    drain(4000, "reads after the sixteen waiting lines");
  endtask

  // A false tag match with a slow Comp. W0's Comp is held for 250 cycles and W1, 64 KB away,
  // waits for it. Four pairs X, Y to lines of other tags follow, where Y waits for X's Comp,
  // which comes within 20 cycles. Each Y must issue once it is ready, while W1 still waits, and
  // posted beats must keep flowing behind them.
  //
  // From X's Comp on chi_rxrsp in cycle c, the Comp is decoded in c + 2, Y's ready bit is set for
  // c + 3 and the choice for c + 4, and Y's REQ is valid in c + 5. Every other Y ready no later and
  // issued earlier can take one cycle of the REQ channel first.
  localparam int PARKED_ISSUE_CYCLES = 5;

  task automatic false_match_case(bit [63:0] base);
    bit [63:0] slow = base + 64'h40;
    bit [63:0] alias_line = slow + 64'h1_0000;
    longint pair_line[4];
    mesh_txn first[4];
    mesh_txn second[4];
    mesh_txn held_write;
    longint waited;
    int saved_min = mesh.latency_min;
    int saved_max = mesh.latency_max;

    mesh.latency_min = 10;
    mesh.latency_max = 20;
    mesh.held_line = longint'(slow >> 6);
    mesh.hold_line_comp = 1;
    source.check_posted_flow = 1;
    send(write_tlp(slow, 16));
    send(write_tlp(alias_line, 16));
    for (int i = 0; i < 4; i++) begin
      bit [63:0] line = base + 64'(64'h1000 * (i + 1) + 64'h80);
      pair_line[i] = longint'(line >> 6);
      first[i] = null;
      second[i] = null;
      send(write_tlp(line, 16));
      send(write_tlp(line + 64'h8, 4));
    end
    for (int i = 0; i < 60; i++) send(write_tlp(base + 64'h8000 + 64'(256 * i), 64));

    // Follow the pairs at the mesh until W0 has held its Comp for 250 cycles
    waited = cycle;
    held_write = null;
    while (held_write == null && cycle - waited < 2000) begin
      @(posedge clk);
      held_write = mesh.oldest_write(mesh.held_line);
    end
    if (held_write == null) begin
      fail("false match: W0 never issued");
      return;
    end
    while (mesh.cycle - held_write.arrived < 250) begin
      @(posedge clk);
      for (int i = 0; i < 4; i++)
        if (mesh.lines.exists(pair_line[i]))
          foreach (mesh.lines[pair_line[i]].writes[k]) begin
            mesh_txn txn = mesh.lines[pair_line[i]].writes[k];
            if (txn.write.full) first[i] = txn;
            else second[i] = txn;
          end
    end

    for (int i = 0; i < 4; i++) begin
      string what = $sformatf("false match: Y%0d of line %s", i, hex64(64'(pair_line[i]) << 6));
      if (first[i] == null || !first[i].comp_sent) begin
        fail($sformatf("%s: X had no Comp within 250 cycles", what));
      end else if (second[i] == null) begin
        fail($sformatf("%s: not issued in the %0d cycles after X's Comp while W1 waited", what,
                       mesh.cycle - first[i].comp_cycle - 1));
      end else begin
        int delay = int'(second[i].arrived - first[i].comp_cycle - 1);
        int bound = PARKED_ISSUE_CYCLES;
        for (int j = 0; j < 4; j++)
          if (j != i && first[j] != null && second[j] != null)
            if (first[j].comp_sent && first[j].comp_cycle <= first[i].comp_cycle && second[j].arrived < second[i].arrived)
              bound++;
        $display("%s: issued %0d cycles after X's Comp, bound %0d", what, delay, bound);
        if (delay > bound) fail($sformatf("%s: issued %0d cycles after X's Comp, more than %0d", what, delay, bound));
      end
    end
    if (held_write.comp_sent) fail("false match: W0's Comp was not held");
    mesh.hold_line_comp = 0;
    source.check_posted_flow = 0;
    drain(8000, "false match");
    mesh.latency_min = saved_min;
    mesh.latency_max = saved_max;

    send(read_tlp(slow, 16, 0));
    send(read_tlp(alias_line, 16, 0));
    for (int i = 0; i < 4; i++) send(read_tlp(64'(pair_line[i]) << 6, 16, 0));
    drain(4000, "reads after the false match");
  endtask

  // Small ordered reads behind a write whose Comp the mesh holds. Each read gets its ring entry at
  // once but keeps its descriptor until the write is observed, so np_ready must fall before the 16
  // descriptors are used up, while posted TLPs pass the waiting reads.
  task automatic test_np_descriptors();
    bit [63:0] base = 64'h0000_0000_1800_0000;
    bit [63:0] slow = base + 64'h40;
    bit [63:0] earlier = base + 64'h1000;
    bit [63:0] behind = base + 64'h2000;
    bit [63:0] spread = base + 64'h4000;
    longint taken_start, completions_start, beats_seen, progress_cycle;
    int reads, held, most_held, quiet, last, permille;
    bit stalled = 0;

    mesh.latency_min = 10;
    mesh.latency_max = 40;
    mesh.weight_combined = 100;
    mesh.weight_dbid_first = 0;
    mesh.weight_comp_first = 0;
    power_on();
    bring_up();

    // The slow write, then writes to the lines that the reads return
    mesh.held_line = longint'(slow >> 6);
    mesh.hold_line_comp = 1;
    send(write_tlp(slow, 16));
    for (int i = 0; i < 8; i++) send(write_tlp(earlier + 64'(64 * i), 16));

    // Pairs of reads within one line, each pair with two posted writes behind it, and more posted
    // writes after. A pair can be taken back to back, so the last one can fill the table exactly.
    reads = 40;
    taken_start = source.non_posted_taken;
    completions_start = model.completions_checked;
    source.check_posted_flow = 1;
    for (int i = 0; i < reads; i++) begin
      int offset = range(0, 12);
      bit [63:0] line = i % 4 == 0 ? slow : earlier + 64'(64 * (i % 8));
      send(read_tlp(line + 64'(4 * offset), range(1, 16 - offset), 0, random_first_be(2), random_last_be()));
      if (i % 2 == 1) begin
        send(write_tlp(behind + 64'(64 * (i - 1)), 16));
        send(write_tlp(behind + 64'(64 * i), 16));
      end
    end
    for (int i = 0; i < 30; i++) send(write_tlp(behind + 64'(64 * (reads + i)), 16));

    // No read can issue, so every read taken holds a descriptor. With np_ready high in cycle n
    // a read can still be taken in n, so at most 15 may have been taken before it.
    most_held = 0;
    quiet = 0;
    beats_seen = source.beats_taken;
    progress_cycle = cycle;
    while (source.posted_queued() != 0 || quiet < 400) begin
      @(negedge clk);
      held = int'(source.non_posted_taken - taken_start);
      if (held > most_held) most_held = held;
      if (held + int'(tlp_rx_np_ready) > NP_DESCRIPTORS)
        fail($sformatf("np descriptors: tlp_rx_np_ready high with %0d reads held behind the slow write", held));
      if (source.beats_taken != beats_seen || source.posted_queued() == 0) begin
        beats_seen = source.beats_taken;
        progress_cycle = cycle;
      end
      if (cycle - progress_cycle > 100 && !stalled && source.cycles_since_full > 100) begin
        fail($sformatf("np descriptors: posted TLPs queued and nothing taken for 100 cycles, with %0d reads held and %0d write lines in the ring",
                       held, model.ring_held()));
        stalled = 1;
      end
      if (source.posted_queued() == 0) quiet++;
      if (cycle > 30000) begin
        fail($sformatf("np descriptors: %0d posted TLPs still queued behind the held reads", source.posted_queued()));
        break;
      end
    end
    $display("np descriptors: %0d of %0d reads taken behind the held write, %0d posted beats refused", most_held, reads,
             source.refused_posted);
    $display("FIGURE np_descriptors_held %0d", most_held);
    if (most_held == reads || tlp_rx_np_ready)
      fail("np descriptors: tlp_rx_np_ready stayed high with every descriptor held behind the slow write");
    if (model.completions_checked != completions_start)
      fail("np descriptors: a read completed before the write ahead of it was observed");

    // The Comp arrives: every read completes, in request order and with the held write's data
    mesh.hold_line_comp = 0;
    drain(20000, "reads behind the held write");
    source.check_posted_flow = 0;
    if (model.completions_checked - completions_start != reads)
      fail($sformatf("np descriptors: %0d completions for %0d single-line reads",
                     model.completions_checked - completions_start, reads));

    // Back-to-back single-line reads with nothing older outstanding. Whole pairs of takes are
    // counted, from the first take to the first take of the last pair.
    source.np_take_cycles.delete();
    for (int i = 0; i < 48; i++) send(read_tlp(spread + 64'(64 * i), 16, 0));
    drain(8000, "back-to-back single-line reads");
    if (source.np_take_cycles.size() != 48) begin
      fail($sformatf("np descriptors: %0d of 48 back-to-back reads taken", source.np_take_cycles.size()));
      return;
    end
    last = (source.np_take_cycles.size() - 1) & ~1;
    permille = 1000 * last / int'(source.np_take_cycles[last] - source.np_take_cycles[0]);
    $display("np descriptors: %0d single-line reads taken, %0d of them in %0d cycles", source.np_take_cycles.size(), last,
             source.np_take_cycles[last] - source.np_take_cycles[0]);
    $display("FIGURE np_read_take_permille %0d", permille);
    if (permille < 400)
      fail($sformatf("np descriptors: back-to-back single-line reads taken at %0d per 1000 cycles, below two in five",
                     permille));
    check_events("np descriptors");
  endtask

  // 32 back-to-back single-beat writes at one line offset, released together. Each is a 32-byte
  // write with one TXDAT beat. TXDAT is measured from its first to its last beat of the burst.
  task automatic single_beat_burst(bit [63:0] base, int offset, string what, inout int slowest);
    longint first_data, last_data, data_start;
    int permille;

    data_start = mesh.write_data_beats;
    source.hold = 1;
    for (int i = 0; i < 32; i++) send(write_tlp(base + 64'(64 * i + offset), 8));
    @(negedge clk);
    source.hold = 0;
    first_data = 0;
    while (mesh.write_data_beats - data_start < 32) begin
      @(posedge clk);
      if (first_data == 0 && mesh.write_data_beats != data_start) first_data = cycle;
      if (cycle > 60000) break;
    end
    last_data = cycle;
    permille = int'((32 * 1000) / (last_data - first_data + 1));
    $display("write burst %s: 32 TXDAT beats in %0d cycles", what, last_data - first_data + 1);
    if (permille < 980)
      fail($sformatf("write burst %s: TXDAT ran at %0d beats per 1000 cycles, below 980", what, permille));
    if (permille < slowest) slowest = permille;
    drain(4000, "write burst");
  endtask

  // Write bursts at line offsets 0 and 32, and the posted-write issue latency
  task automatic test_write_burst();
    bit [63:0] base = 64'h0000_0000_2000_0000;
    int latency;
    int slowest = 1000;

    mesh.latency_min = 12;
    mesh.latency_max = 12;
    mesh.weight_combined = 100;
    mesh.weight_dbid_first = 0;
    mesh.weight_comp_first = 0;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 2;
    power_on();
    bring_up();

    // The first burst after reset, with no earlier traffic through the write buffer
    single_beat_burst(base + 64'h8_0000, 0, "from reset", slowest);

    // A single-beat and a two-beat first line, each alone
    for (int length = 8; length <= 64; length += 56) begin
      longint requests = mesh.requests_seen;
      drain(2000, "issue latency");
      wait_cycles(50);
      send(write_tlp(base + 64'h1_0000, length));
      while (mesh.requests_seen == requests) @(posedge clk);
      latency = int'((mesh.last_req_time - source.sop_taken_time) / period_ns);
      $display("issue latency of a %0d-DW write: %0d cycles from sop to chi_txreq_flitv", length, latency);
      if (latency > 6) fail($sformatf("first line of a %0d-DW posted write reached TXREQ %0d cycles after its sop", length, latency));
    end
    drain(2000, "issue latency");

    // The same bursts behind earlier traffic, at line offsets 0 and 32
    single_beat_burst(base, 0, "at offset 0", slowest);
    single_beat_burst(base, 32, "at offset 32", slowest);
    $display("FIGURE write_burst_txdat_permille %0d", slowest);

    // Two-beat lines, and reads of the lines written
    for (int i = 0; i < 32; i++) send(write_tlp(base + 64'(64 * (64 + i)), 16));
    for (int i = 0; i < 8; i++) send(read_tlp(base + 64'(64 * 4 * i), 64, 0));
    drain(4000, "write burst");

    // Writes of every size and offset at full rate while TXDAT credits come and go, so the write
    // buffer is read while its writer takes one bank or the other
    mesh.latency_min = 3;
    mesh.latency_max = 10;
    mesh.weight_combined = 30;
    mesh.weight_dbid_first = 70;
    mesh.credit_delay_max = 12;
    for (int i = 0; i < 700; i++) begin
      int offset = range(0, 15);
      int line = range(0, 255);
      int longest = (line % 64) < 60 ? 64 - offset : 16 * (64 - line % 64) - offset;
      if (i % 40 == 0) mesh.txdat_credit_stall_permille = chance(500) ? range(300, 800) : 0;
      wait_queue(6);
      send(write_tlp(base + 64'h4_0000 + 64'(64 * line + 4 * offset), range(1, longest), random_first_be(2),
                     random_last_be()));
    end
    mesh.txdat_credit_stall_permille = 0;
    drain(8000, "writes with scarce TXDAT credits");
    check_events("write burst");
  endtask

  // AtomicOps of every operand size on an idle bridge, with 3DW and 4DW headers. Each gets one UR
  // Cpl whose Byte Count is its operand size.
  task automatic atomic_completions(bit [63:0] base);
    tlp_kind_t kinds[7] = '{K_FETCH_ADD, K_SWAP, K_CAS, K_FETCH_ADD, K_SWAP, K_CAS, K_CAS};
    int lengths[7] = '{2, 2, 8, 1, 1, 2, 4};
    longint completions_start;

    drain(2000, "before the AtomicOps");
    rebaseline();
    completions_start = model.completions_checked;
    for (int wide = 0; wide < 2; wide++)
      foreach (kinds[i]) begin
        bit [63:0] address = base + 64'(64 * i) + (wide ? 64'h0000_0012_0000_0000 : 64'h0);
        string name;
        case (kinds[i])
          K_FETCH_ADD: name = "FetchAdd";
          K_SWAP: name = "Swap";
          default: name = "CAS";
        endcase
        send(other_tlp(kinds[i], address, lengths[i], $sformatf("%s %s Length %0d, %s header", name, hex64(address),
                                                                lengths[i], wide ? "4DW" : "3DW")));
      end
    drain(2000, "AtomicOps");
    if (model.completions_checked - completions_start != 14)
      fail($sformatf("AtomicOps: %0d completions for 14 requests", model.completions_checked - completions_start));
    check_events("AtomicOps");
  endtask

  // Unsupported requests, discards and CHI errors
  task automatic test_errors();
    bit [63:0] base = 64'h0000_0000_3000_0000;
    bit [63:0] high = 64'h0000_00F0_0000_0000;
    bit [63:0] page_a = base + 64'h1_0000;
    bit [63:0] page_b = base + 64'h2_0000;

    mesh.latency_min = 10;
    mesh.latency_max = 90;
    ahb.other_permille = 300;
    power_on();
    bring_up();

    // Unsupported and discarded TLPs among ordinary ones
    send(write_tlp(base, 32));
    send(other_tlp(K_MRD_LOCK, base, 4, "MRdLk"));
    send(other_tlp(K_IO_RD, 64'h1000, 1, "IORd"));
    send(other_tlp(K_IO_WR, 64'h1004, 1, "IOWr"));
    send(other_tlp(K_CFG0_RD, 64'h0, 1, "CfgRd0"));
    send(other_tlp(K_CFG0_WR, 64'h0, 1, "CfgWr0"));
    send(other_tlp(K_CFG1_RD, 64'h0, 1, "CfgRd1"));
    send(other_tlp(K_FETCH_ADD, base + 64'h40, 2, "FetchAdd"));
    send(other_tlp(K_SWAP, base + 64'h80, 1, "Swap"));
    send(other_tlp(K_CAS, base + 64'hC0, 4, "CAS"));
    send(read_tlp(64'h0010_0000_0000_0040, 8, 0));
    send(read_tlp(base, 32, 0));
    send(write_tlp(64'h0100_0000_0000_0000, 4));
    send(write_tlp(base + 64'h100, 16, 4'hF, 4'hF, 3'b000, 3'b000, 1'b1));
    send(other_tlp(K_MSG, 64'h0, 0, "Msg"));
    send(other_tlp(K_MSG_DATA, 64'h0, 2, "MsgD"));

    // Bytes 8 to 15 of a message header are its own fields, never an address, so a message is only
    // counted as a message whatever they hold
    send(other_tlp(K_MSG, 64'hFED0_1234_89AB_CDE0, 0, "Msg with bytes 8 to 15 set"));
    send(other_tlp(K_MSG_DATA, 64'h8000_0000_0000_0040, 2, "MsgD with bytes 8 to 15 set"));
    send(other_tlp(K_CPL, 64'h0, 0, "Cpl"));
    send(other_tlp(K_CPL_DATA, 64'h0, 4, "CplD"));
    send(read_tlp(base + 64'h100, 16, 0, 4'hF, 4'hF, 3'd0, 2'b00, 1'b1));

    // Precedence: crossing 4 KB is malformed whatever the address or EP, then a high address is
    // unsupported whatever EP
    send(read_tlp(64'h0010_0000_0000_0FC0, 32, 0));
    send(write_tlp(64'h0100_0000_0000_1FE0, 16));
    send(write_tlp(base + 64'h2FF0, 8, 4'hF, 4'hF, 3'b000, 3'b000, 1'b1));
    send(write_tlp(64'h0100_0000_0000_0200, 16, 4'hF, 4'hF, 3'b000, 3'b000, 1'b1));
    drain(6000, "unsupported requests");
    atomic_completions(base + 64'h3000);

    // CHI errors by line: failed and retried writes, poisoned, aborted and retried read lines
    model.error_on_write[longint'((base + 64'h4000) >> 6)] = ERR_NDERR;
    model.error_on_write[longint'((base + 64'h4040) >> 6)] = ERR_DERR;
    model.error_on_write[longint'((base + 64'h4080) >> 6)] = ERR_RETRY;
    model.error_on_write[longint'((base + 64'h40C0) >> 6)] = ERR_RETRY;
    model.error_on_read[longint'((page_a + 64'(64 * 10)) >> 6)] = ERR_NDERR;
    model.error_on_read[longint'((page_b + 64'(64 * 20)) >> 6)] = ERR_RETRY;
    model.error_on_read[longint'((base + 64'h5000) >> 6)] = ERR_DERR;
    model.error_on_read[longint'((base + 64'h5080) >> 6)] = ERR_DERR;
    model.error_on_read[longint'((base + 64'h6000) >> 6)] = ERR_NDERR;
    model.error_on_read[longint'((base + 64'h6040) >> 6)] = ERR_RETRY;

    send(write_tlp(base + 64'h4000, 64));
    send(write_tlp(base + 64'h7000, 64));
    send(read_tlp(page_a, 1024, 0));
    send(read_tlp(page_b, 1024, 1));
    send(read_tlp(base + 64'h5000, 48, 0));
    send(read_tlp(base + 64'h6000, 16, 0));
    send(read_tlp(base + 64'h6040, 16, 1));
    send(read_tlp(base + 64'h4000, 64, 0));
    send(write_tlp(base + 64'h40C0, 8));
    drain(10000, "CHI errors");

    // Errors in the middle of traffic, with reads of failing lines kept within one line
    for (int i = 0; i < 64; i++) begin
      longint line = longint'((base + 64'h10_0000) >> 6) + i;
      case (i % 8)
        1: model.error_on_write[line] = ERR_RETRY;
        2: model.error_on_write[line] = ERR_NDERR;
        3: model.error_on_read[line] = ERR_RETRY;
        4: model.error_on_read[line] = ERR_NDERR;
        5: model.error_on_read[line] = ERR_DERR;
        6: model.error_on_write[line] = ERR_DERR;
        default: ;
      endcase
    end
    for (int i = 0; i < 600; i++) begin
      wait_queue(10);
      if (chance(500)) begin
        send(random_request(base + 64'h10_0000, 64, 1, 64, 0));
      end else begin
        int offset = range(0, 15);
        send(read_tlp(base + 64'h10_0000 + 64'(64 * range(0, 63) + 4 * offset), range(1, 16 - offset), chance(300)));
      end
    end
    drain(20000, "errors in traffic");

    // Retried writes at every ring entry, mostly while older writes still wait for their Comp.
    // Three laps of single-line writes, a third of them retried, shift the pattern by one entry
    // a lap.
    for (int i = 0; i < 3 * TRACKER_DEPTH; i++) begin
      longint line = longint'((base + 64'h20_0000) >> 6) + i;
      if (i % 3 == 1) model.error_on_write[line] = ERR_RETRY;
      wait_queue(16);
      send(write_tlp(64'(line) << 6, 16));
    end
    drain(20000, "retried writes at every entry");

    // A full lap of the write ring after the retries
    for (int i = 0; i < TRACKER_DEPTH + 40; i++) begin
      wait_queue(16);
      send(write_tlp(base + 64'h8000 + 64'(64 * (i % 128)), 16));
    end
    send(read_tlp(base + 64'h8000, 512, 0));
    drain(20000, "write ring lap");

    // Stale responses for idle entries
    mesh.send_stale_response(12'h005, RSP_COMP);
    mesh.send_stale_response(12'h00A, RSP_DBID_RESP);
    mesh.send_stale_data(12'h105);
    drain(2000, "stale responses");
    wait_cycles(100);
    check_events("errors");

    // Write-one-to-clear leaves the other sticky bits
    begin
      bit [31:0] earlier, later;
      ahb.read(REG_STATUS, earlier);

      // The other slave's write ahead of it drives all ones on hwdata while ahb_hready is low
      ahb.other_transfer(3, 1);
      ahb.write(REG_STATUS, 32'h0000_0009);
      wait_cycles(80);
      ahb.read(REG_STATUS, later);
      if (later != (earlier & ~32'h9)) fail($sformatf("STATUS %h after clearing bits 0 and 3 of %h", later, earlier));
      ahb.write(REG_STATUS, 32'hFFFF_FFFF);
      wait_cycles(80);
      ahb.expect_read(REG_STATUS, 32'h0, "STATUS after clearing all");
    end
    rebaseline();
    send(read_tlp(base + 64'h6000, 16, 0));
    drain(2000, "status after clear");
    check_events("status after clear");
  endtask

  // Writes with early and late eop, and requests crossing 4 KB. The eop moves to the given beat,
  // with the payload cut there or full beats added after the last.
  function automatic tlp_item reframe(tlp_item item, int beats);
    int expected = item.data.size();
    if (beats < expected) begin
      while (item.data.size() > beats) begin
        void'(item.data.pop_back());
        void'(item.dwen.pop_back());
      end
      item.dwen[beats - 1] = 8'hFF;
    end else begin
      while (item.data.size() < beats) begin
        item.data.push_back(rand256());
        item.dwen.push_back(8'hFF);
      end
    end
    return item;
  endfunction

  function automatic tlp_item cut_write(bit [63:0] address, int length_dw, int beats, bit [3:0] first_be = 4'hF,
                                        bit [3:0] last_be = 4'hF);
    tlp_item item = reframe(write_tlp(address, length_dw, first_be, last_be), beats);
    item.name = $sformatf("MWr %s %0d DW in %0d beats", hex64(address), length_dw, beats);
    return item;
  endfunction

  // Writes that are discarded at their sop, each alone on an idle bridge. With a late or early eop
  // they count once, as malformed only, and with correct framing as unsupported or poisoned.
  // None of them may issue a request.
  task automatic discarded_write_framing(bit [63:0] base);
    bit [63:0] high = base | 64'h0010_0000_0000_0000;
    tlp_item cases[$];
    tlp_item item;

    // Length 1 with no byte enabled, and 12 DWs in two beats
    item = write_tlp(base, 1, 4'h0);
    item.dwen[0] = 8'hFF;
    item.data.push_back(rand256());
    item.dwen.push_back(8'h0F);
    item.name = $sformatf("MWr %s 1 DW, no byte enabled, 12 DWs in two beats", hex64(base));
    cases.push_back(item);

    for (int beats = 1; beats <= 3; beats++) begin
      bit [63:0] line = base + 64'(64 * beats);
      item = reframe(write_tlp(line, 16, 4'hF, 4'hF, 3'b000, 3'b000, 1'b1), beats);
      item.name = $sformatf("poisoned MWr %s 16 DW in %0d beats", hex64(line), beats);
      cases.push_back(item);
      item = reframe(write_tlp(high + 64'h1000 + 64'(64 * beats), 16), beats);
      item.name = $sformatf("MWr %s 16 DW in %0d beats", hex64(high + 64'h1000 + 64'(64 * beats)), beats);
      cases.push_back(item);
    end

    foreach (cases[i]) begin
      longint requests_start;
      drain(2000, cases[i].name);
      rebaseline();
      requests_start = mesh.requests_seen;
      send(cases[i]);
      drain(2000, cases[i].name);
      if (mesh.requests_seen != requests_start)
        fail($sformatf("%s: %0d CHI requests issued for a discarded write", cases[i].name,
                       mesh.requests_seen - requests_start));
      check_events(cases[i].name);
    end
    rebaseline();
  endtask

  // Early eop on an extra beat with no DW enabled, after the given number of full beats
  function automatic tlp_item empty_eop_write(bit [63:0] address, int length_dw, int beats);
    tlp_item item = cut_write(address, length_dw, beats);
    item.data.push_back(rand256());
    item.dwen.push_back(8'h00);
    item.name = $sformatf("MWr %s %0d DW in %0d beats and an empty eop beat", hex64(address), length_dw, beats);
    return item;
  endfunction

  task automatic test_malformed();
    bit [63:0] base = 64'h0000_0000_5000_0000;

    mesh.latency_min = 8;
    mesh.latency_max = 60;
    source.bubble_permille = 100;
    power_on();
    bring_up();

    send(cut_write(base, 128, 11));
    send(cut_write(base + 64'h1000, 32, 2));
    send(cut_write(base + 64'h2000 + 64'h24, 20, 1, 4'hC));
    send(cut_write(base + 64'h3000, 8, 3));
    send(cut_write(base + 64'h3100 + 64'h8, 20, 5, 4'hE, 4'h3));
    send(cut_write(base + 64'h4000, 1, 2, 4'h6));
    send(empty_eop_write(base + 64'h4400 + 64'h14, 32, 2));
    send(empty_eop_write(base + 64'h4500 + 64'h8, 24, 1));
    send(empty_eop_write(base + 64'h4600 + 64'h3C, 40, 3));
    send(empty_eop_write(base + 64'h4700, 32, 2));
    send(empty_eop_write(base + 64'h4800 + 64'h20, 32, 1));
    send(write_tlp(base + 64'h4FC0, 32));
    send(read_tlp(base + 64'h5FE0, 16, 0));

    // Byte enables: no byte in the first DW of a 2-DW write, no byte at all, and a zero-length read
    send(write_tlp(base + 64'h4900, 2, 4'h0, 4'hF));
    send(write_tlp(base + 64'h4940 + 64'h8, 2, 4'h0, 4'h0));
    send(write_tlp(base + 64'h4980 + 64'h4, 1, 4'h0));
    send(read_tlp(base + 64'h4900, 48, 0));
    send(read_tlp(base + 64'h4980 + 64'h4, 1, 0, 4'h0));
    for (int i = 0; i < 6; i++) send(read_tlp(base + 64'(4096 * i), 1024, 0));
    drain(10000, "malformed writes");
    discarded_write_framing(base + 64'h8000);
    for (int i = 0; i < 900; i++) begin
      wait_queue(10);
      if (chance(100)) send(cut_write(base + 64'(64 * range(0, 63)), 32, chance(500) ? range(1, 3) : range(5, 7)));
      else if (chance(30)) send(empty_eop_write(base + 64'(64 * range(0, 63) + 4 * range(0, 15)), 48, range(1, 4)));
      else send(random_request(base, 64, chance(600), 64, 200));
    end
    drain(30000, "malformed mix");
    check_events("malformed");
  endtask

  // Background traffic for the reset runs
  bit background = 0;

  task automatic background_traffic(bit [63:0] base);
    while (background) begin
      wait_queue(6);
      send(random_request(base, 64, chance(550), 64, 300));
    end
  endtask

  task automatic stop_background();
    background = 0;
    @(posedge clk);
  endtask

  // Recover after hresetn: program the same configuration again and enable the link
  task automatic reprogram();
    program_config(programmed);
    ahb.write(REG_CTRL, 32'h1);
  endtask

  task automatic settle(string what);
    drain(40000, what);
    wait_links(4000, what);
    model.also_allowed.delete();
    rebaseline();
  endtask

  // AHB transfers at the first three hclk edges after hresetn rises. The first two fall while the
  // register file is still in reset and must have no effect, and the third is the first it takes:
  // COMPLETER_ID, then MEM_ATTR written, then COMPLETER_ID written again or read back.
  ahb_op release_probe[$];
  bit release_probe_read;

  function automatic void queue_release_probe(bit read_third);
    ahb_op op;
    release_probe.delete();
    release_probe_read = read_third;
    op = new();
    op.write = 1;
    op.address = REG_COMPLETER_ID;
    op.wdata = 32'h0000_1A1A;
    release_probe.push_back(op);
    op = new();
    op.write = 1;
    op.address = REG_MEM_ATTR;
    op.wdata = 32'h0000_0A0A;
    release_probe.push_back(op);
    op = new();
    op.write = !read_third;
    op.address = REG_COMPLETER_ID;
    op.wdata = 32'h0000_3C3C;
    release_probe.push_back(op);
    ahb.probe(release_probe);
  endfunction

  task automatic check_release_probe(string what);
    int waited = 0;
    while (!release_probe[2].done && waited < 40) begin
      @(posedge hclk);
      waited++;
    end
    foreach (release_probe[i]) begin
      if (!release_probe[i].done) begin
        fail($sformatf("%s: AHB transfer %0d after hresetn never completed", what, i + 1));
        ahb.probe_ops.delete();
        return;
      end
      if (release_probe[i].taken_edge != i + 1)
        fail($sformatf("%s: AHB transfer %0d after hresetn taken at hclk edge %0d, expected %0d", what, i + 1,
                       release_probe[i].taken_edge, i + 1));
      if (release_probe[i].error) fail($sformatf("%s: AHB transfer %0d after hresetn got ERROR", what, i + 1));
    end
    if (release_probe_read && release_probe[2].rdata != 0)
      fail($sformatf("%s: COMPLETER_ID read at the first edge out of reset returns %h, expected 00000000",
                     what, release_probe[2].rdata));
    ahb.expect_read(REG_MEM_ATTR, 32'h0000_001D, $sformatf("MEM_ATTR after writes in reset (%s)", what));
    if (!release_probe_read)
      ahb.expect_read(REG_COMPLETER_ID, 32'h0000_3C3C, $sformatf("COMPLETER_ID written at the first edge out of reset (%s)", what));
  endtask

  // Resets in traffic
  task automatic test_reset_traffic();
    bit [63:0] base = 64'h0000_0000_6000_0000;

    mesh.latency_min = 6;
    mesh.latency_max = 120;
    power_on();
    bring_up();

    // rst_n alone, with a write and a read offered from the first cycle after release
    background = 1;
    fork
      background_traffic(base);
    join_none
    wait_cycles(1500);
    stop_background();
    @(negedge clk);
    rst_n = 0;
    send(write_tlp(base + 64'h2000, 24));
    send(read_tlp(base + 64'h2000, 24, 0));
    #(RESET_NS + 4.0);
    rst_n = 1;
    if (!tlp_rx_valid) fail("rst_n: no TLP was offered for the first cycle after release");
    settle("rst_n alone");

    // hresetn alone in traffic: the bridge drains and takes its transmit link down, then is set up again
    background = 1;
    fork
      background_traffic(base);
    join_none
    wait_cycles(1200);
    @(negedge hclk);
    hresetn = 0;
    queue_release_probe(0);
    #(RESET_NS + 8.0);
    @(negedge hclk);
    hresetn = 1;
    check_release_probe("hresetn alone in traffic");
    ahb.expect_read(REG_NODE_ID, 32'h0000_0001, "NODE_ID after hresetn");
    ahb.expect_read(REG_CTRL, 32'h0, "CTRL after hresetn");
    wait_cycles(400);
    stop_background();
    reprogram();
    settle("hresetn alone");

    // Both together in traffic
    background = 1;
    fork
      background_traffic(base);
    join_none
    wait_cycles(1000);
    stop_background();
    @(negedge clk);
    rst_n = 0;
    hresetn = 0;
    queue_release_probe(1);
    #(RESET_NS + 2.0);
    @(negedge clk);
    rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    check_release_probe("both resets in traffic");
    reprogram();
    settle("both resets");

    background = 1;
    fork
      background_traffic(base);
    join_none
    wait_cycles(1000);
    stop_background();
    drain(20000, "after resets");
    check_events("reset traffic");
  endtask

  // Resets at their minimum length, placed in each cycle of a configuration transfer
  task automatic reset_pulse(bit clock_side, bit register_side, real offset_ns, bit [63:0] first_address = '0,
                             bit read_third = 0);
    #(offset_ns);
    if (clock_side) rst_n = 0;
    if (register_side) begin
      hresetn = 0;
      queue_release_probe(read_third);
    end

    // Offered throughout the reset, so also in the first cycle after release
    if (clock_side) begin
      send(write_tlp(first_address, 16));
      send(read_tlp(first_address, 16, 0));
    end
    #(RESET_NS);

    // A release on an hclk edge would leave the edge count to the simulator's event order
    if (register_side && hclk_next_rise > $realtime - 0.001 && hclk_next_rise < $realtime + 0.02) #0.05;
    if (clock_side) rst_n = 1;
    if (register_side) hresetn = 1;
  endtask

  task automatic test_reset_length();
    bit [63:0] base = 64'h0000_0000_7000_0000;
    config_t next;
    bit [31:0] value;

    // From power-up: both resets at exactly the minimum length
    mesh.latency_min = 4;
    mesh.latency_max = 30;
    power_on(RESET_NS);
    bring_up();
    send(write_tlp(base, 16));
    send(read_tlp(base, 16, 0));
    drain(4000, "first traffic");

    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 32; step++) begin
        bit clock_side = kind != 1;
        bit register_side = kind != 0;
        string which;
        string what;
        case (kind)
          0: which = "rst_n";
          1: which = "hresetn";
          default: which = "both";
        endcase
        what = $sformatf("%s reset %0d ns after a NODE_ID write", which, step);

        // Traffic in flight, then a register write that starts a transfer into clk
        for (int i = 0; i < 3; i++) send(random_request(base, 32, chance(500), 32, 300));
        next = programmed;
        next.src_id = 11'(rand32());
        next.tgt_id = 11'(rand32());
        if (woodlark_tb_pkg::trace) $display("[%0.1f] %s: NODE_ID %h/%h to %h/%h", $realtime, what, programmed.src_id, programmed.tgt_id,
                            next.src_id, next.tgt_id);
        @(negedge hclk);
        ahb.write(REG_NODE_ID, {5'b0, next.tgt_id, 5'b0, next.src_id});
        model.also_allowed.push_back(programmed);
        model.active = next;
        programmed = next;
        if (register_side) model.also_allowed.push_back(RESET_CONFIG);
        reset_pulse(clock_side, register_side, real'(step) * period_ns + 0.3, base + 64'h800, step[0]);
        if (clock_side && !tlp_rx_valid) fail($sformatf("%s: no TLP offered in the first cycle after release", what));

        // Accesses in the first cycles after release
        if (register_side) begin
          check_release_probe(what);
          ahb.read(REG_NODE_ID, value);
          if (value != 32'h0000_0001) fail($sformatf("%s: NODE_ID reads %h, expected its reset value", what, value));
        end else begin
          ahb.read(REG_NODE_ID, value);
          if (value != {5'b0, next.tgt_id, 5'b0, next.src_id})
            fail($sformatf("%s: NODE_ID reads %h, expected the value written before rst_n", what, value));
        end
        if (register_side) reprogram();
        settle(what);
        model.also_allowed.delete();
        send(write_tlp(base + 64'hC00, 16));
        send(read_tlp(base + 64'hC00, 16, 0));
        drain(4000, what);
      end

    check_events("reset lengths");

    // The same resets placed in each cycle of the status transfer that carries an event
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < STATUS_STEPS; step++) begin
        bit clock_side = kind != 1;
        bit register_side = kind != 0;
        int unsigned counted[EVENTS];
        longint taken;
        string what;
        what = $sformatf("%s reset %0d ns after a message", kind == 0 ? "rst_n" : (kind == 1 ? "hresetn" : "both"), step);

        // A UR counted and its STATUS bit cleared, so that a drop of the counter to 0 can show
        send(other_tlp(K_IO_RD, 64'h1000, 1, "IORd"));
        drain(2000, what);
        rebaseline();
        counted = baseline;

        // The event: a message taken alone at the port
        taken = model.tlps_taken;
        send(other_tlp(K_MSG, 64'h0, 0, "Msg"));
        while (model.tlps_taken == taken) @(negedge clk);
        if (register_side) model.also_allowed.push_back(RESET_CONFIG);
        reset_pulse(clock_side, register_side, source.sop_taken_time + 0.7 + real'(step) - $realtime, base + 64'h800,
                    step[0]);
        if (register_side) check_release_probe(what);

        // Counters restart with rst_n and keep counting through hresetn alone. No STATUS bit may
        // be set but the message's own, which may have reached hclk or not.
        wait_cycles(150);
        for (int i = 0; i < EVENTS; i++) begin
          int unsigned want = clock_side ? 0 : (counted[i] + (i == EV_MESSAGE ? 1 : 0)) & 32'hFFFF;
          ahb.read(REG_COUNT_BASE + 12'(4 * i), value);
          if (value != want) fail($sformatf("%s: %s_COUNT reads %0d, expected %0d", what, event_name(i), value, want));
        end
        ahb.read(REG_STATUS, value);
        if ((value & ~(32'h1 << EV_MESSAGE)) != 0) fail($sformatf("%s: STATUS reads %h after the reset", what, value));

        // A new event after the reset is counted and flagged
        if (register_side) reprogram();
        settle(what);
        send(other_tlp(K_MSG, 64'h0, 0, "Msg"));
        drain(2000, what);
        check_events(what);
      end
  endtask

  // LINK_EN falls after some beats of a 1024-DW write have been taken, with four writes queued
  // behind it. The write has started, so it is taken to its eop and performed, and only then may
  // LINK_STATUS show IDLE with the transmit link in STOP. The four wait until LINK_EN is set again.
  //
  // The new CTRL value may wait for a configuration transfer in progress and then take its own,
  // about 30 ns each, so a TLP that starts within 64 cycles of the register write may still be taken.
  localparam int CONFIG_TRANSFER_CYCLES = 64;

  task automatic link_off_in_write(bit [63:0] address, int beats_before);
    tlp_item big = write_tlp(address, 1024);
    tlp_item behind[$];
    longint taken_start = model.tlps_taken;
    longint beats_start = source.beats_taken;
    longint waited;
    longint beats_at_write;
    longint written_cycle;
    bit [31:0] status;
    bit finished;
    int polls = 0;
    string what = $sformatf("LINK_EN 0 after %0d beats of a 1024-DW write", beats_before);

    wait_links(3000, what);
    send(big);
    for (int i = 0; i < 4; i++) begin
      behind.push_back(write_tlp(address + 64'h1000 + 64'(256 * i), 64));
      send(behind[i]);
    end

    waited = cycle;
    while (source.beats_taken - beats_start < beats_before && cycle - waited < 1000) @(posedge clk);
    if (source.beats_taken - beats_start < beats_before)
      fail($sformatf("%s: only %0d beats taken in 1000 cycles with LINK_EN 1", what, source.beats_taken - beats_start));
    ahb.write(REG_CTRL, 32'h0);
    beats_at_write = source.beats_taken - beats_start;
    written_cycle = source.cycles;

    // Never IDLE with the transmit link in STOP while the write is partly taken
    waited = cycle;
    while (big.eop_cycle == 0) begin
      if (cycle - waited > 2000) begin
        fail($sformatf("%s: the write stopped after %0d of 128 beats (tlp_rx_ready %0d, transmit link request %0d)", what,
                       source.beats_taken - beats_start, tlp_rx_ready, chi_txlinkactivereq));
        break;
      end
      ahb.read(REG_LINK_STATUS, status);
      polls++;
      if (big.eop_cycle == 0 && status[5] && status[2:1] == LINK_STOP) begin
        fail($sformatf("%s: LINK_STATUS reads %h, IDLE with the transmit link in STOP, after %0d of 128 beats", what,
                       status, source.beats_taken - beats_start));
        break;
      end
    end
    $display("%s: CTRL written after %0d beats, %0d LINK_STATUS reads while the write was partly taken", what,
             beats_at_write, polls);

    // The drain ends with IDLE and the transmit link in STOP, with the write performed
    waited = cycle;
    finished = 0;
    while (!finished && cycle - waited < 4000) begin
      ahb.read(REG_LINK_STATUS, status);
      finished = status[5] && status[2:1] == LINK_STOP;
    end
    if (!finished) begin
      fail($sformatf("%s: LINK_STATUS reads %h after 4000 more cycles, not IDLE with the transmit link in STOP (%0d of 128 beats taken)",
                     what, status, source.beats_taken - beats_start));
    end else begin
      if (source.started)
        fail($sformatf("%s: LINK_STATUS reads IDLE with the transmit link in STOP while %s is partly taken", what,
                       source.current.name));
      else if (!model.idle())
        fail($sformatf("%s: LINK_STATUS reads IDLE with %0d write lines open", what, model.writes_open));
      if (chi_txlinkactivereq || chi_txsactive)
        fail($sformatf("%s: LINK_STATUS reads IDLE and STOP with chi_txlinkactivereq %0d and chi_txsactive %0d", what,
                       chi_txlinkactivereq, chi_txsactive));
    end
    wait_cycles(200);
    foreach (behind[i])
      if (behind[i].sop_cycle > written_cycle + CONFIG_TRANSFER_CYCLES)
        fail($sformatf("%s: %s, queued behind it, taken %0d cycles after LINK_EN was cleared", what, behind[i].name,
                       behind[i].sop_cycle - written_cycle));

    // LINK_EN set again for the four
    ahb.write(REG_CTRL, 32'h1);
    wait_links(3000, what);
    drain(8000, what);
    if (model.tlps_taken - taken_start != 5)
      fail($sformatf("%s: %0d of the five writes taken after LINK_EN was set again", what, model.tlps_taken - taken_start));
  endtask

  // LINK_EN 0 while a one-line read is outstanding, then LINK_EN 1 and 0 written back to back once
  // the bridge is idle, while a second read waits at the port. The 1 reaches clk with a
  // configuration transfer, so its cycle against the end of the teardown's quiet count follows
  // the phase of those transfers; the delay before the first read moves the read, and so the end
  // of the count, against them. When the 1 reaches clk after the teardown has begun, the transmit
  // link comes up again once it has reached STOP. No TLP may be taken once the teardown has begun
  // (every run fails on tlp_rx_ready with a link out of RUN), and after the last LINK_EN 0 the
  // bridge drains to IDLE with the transmit link in STOP.
  task automatic link_on_at_teardown(bit [63:0] address, int delay, ref int came_back, ref int stayed_down);
    tlp_item first = read_tlp(address, 16, 0);
    tlp_item second = read_tlp(address + 64'h40, 16, 0);
    longint waited;
    int rises;
    bit [31:0] status;
    bit finished;
    string what = $sformatf("LINK_EN 1 and 0 as the teardown starts, delay %0d", delay);

    wait_links(3000, what);
    drain(4000, what);
    wait_cycles(delay);
    send(first);
    waited = cycle;
    while (first.sop_cycle == 0 && cycle - waited < 200) @(posedge clk);
    if (first.sop_cycle == 0) fail($sformatf("%s: the first read was not taken", what));
    ahb.write(REG_CTRL, 32'h0);
    waited = cycle;
    while ((source.started || !model.idle()) && cycle - waited < 2000) @(posedge clk);
    if (!model.idle()) fail($sformatf("%s: the first read not completed after 2000 cycles", what));
    send(second);
    rises = tx_link_rises;
    ahb.write(REG_CTRL, 32'h1);
    ahb.write(REG_CTRL, 32'h0);

    // The drain after the last LINK_EN 0 ends with IDLE, the transmit link in STOP and nothing open
    waited = cycle;
    finished = 0;
    while (!finished && cycle - waited < 4000) begin
      ahb.read(REG_LINK_STATUS, status);
      finished = status[5] && status[2:1] == LINK_STOP && !chi_txlinkactivereq;
    end
    if (!finished)
      fail($sformatf("%s: LINK_STATUS reads %h after 4000 cycles, not IDLE with the transmit link in STOP (second read %s, chi_txsactive %0d)",
                     what, status, second.sop_cycle != 0 ? "taken" : "not taken", chi_txsactive));
    else if (!model.idle() || source.started)
      fail($sformatf("%s: LINK_STATUS reads IDLE with the transmit link in STOP while %0d requests wait for completions",
                     what, model.requests.size()));
    wait_cycles(100);
    if (chi_txsactive) fail($sformatf("%s: chi_txsactive high after the drain", what));
    if (tx_link_rises != rises) came_back++;
    else stayed_down++;

    // LINK_EN set again for the second read, if it was not taken
    ahb.write(REG_CTRL, 32'h1);
    wait_links(3000, what);
    drain(4000, what);
  endtask

  // Link activation and the register map
  task automatic test_link_regs();
    bit [63:0] base = 64'h0000_0000_7800_0000;
    bit [31:0] value;
    config_t settings;
    bit [11:0] holes[$] = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h054, 12'h058, 12'h05C, 12'h068, 12'h06C,
                            12'h100, 12'h800, 12'hFFC};
    bit [11:0] read_only[$] = '{REG_ID, REG_LINK_STATUS, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048,
                                12'h04C, 12'h050, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};

    mesh.latency_min = 4;
    mesh.latency_max = 60;
    power_on();

    // Reset values
    wait_cycles(100);
    ahb.expect_read(REG_ID, ID_VALUE, "ID");
    ahb.expect_read(REG_CTRL, 32'h0, "CTRL");
    ahb.expect_read(REG_NODE_ID, 32'h0000_0001, "NODE_ID");
    ahb.expect_read(REG_COMPLETER_ID, 32'h0, "COMPLETER_ID");
    ahb.expect_read(REG_MEM_ATTR, 32'h0000_001D, "MEM_ATTR");
    ahb.expect_read(REG_STATUS, 32'h0, "STATUS");
    ahb.expect_read(REG_LINK_STATUS, {26'h0, 1'b1, LINK_RUN, LINK_STOP, 1'b1}, "LINK_STATUS before LINK_EN");
    for (int i = 0; i < EVENTS; i++) ahb.expect_read(REG_COUNT_BASE + 12'(4 * i), 32'h0, $sformatf("%s_COUNT", event_name(i)));
    ahb.expect_read(REG_ERR_ADDR_LO, 32'h0, "ERR_ADDR_LO");
    ahb.expect_read(REG_ERR_ADDR_HI, 32'h0, "ERR_ADDR_HI");
    if (chi_txlinkactivereq) fail("chi_txlinkactivereq high before LINK_EN");
    if (tlp_rx_ready) fail("tlp_rx_ready high before LINK_EN");

    // Read-write fields and reserved bits
    ahb.write(REG_CTRL, 32'hFFFF_FFFE);
    ahb.expect_read(REG_CTRL, 32'h0, "CTRL after writing reserved bits");
    ahb.write(REG_NODE_ID, 32'hFFFF_FFFF);
    ahb.expect_read(REG_NODE_ID, 32'h07FF_07FF, "NODE_ID all ones");
    ahb.write(REG_COMPLETER_ID, 32'hFFFF_FFFF);
    ahb.expect_read(REG_COMPLETER_ID, 32'h0000_FFFF, "COMPLETER_ID all ones");
    ahb.write(REG_MEM_ATTR, 32'hFFFF_FFFF);
    ahb.expect_read(REG_MEM_ATTR, 32'h0000_0F1F, "MEM_ATTR all ones");
    for (int i = 0; i < 4; i++) begin
      settings = random_config();
      program_config(settings);
      ahb.expect_read(REG_NODE_ID, {5'b0, settings.tgt_id, 5'b0, settings.src_id}, "NODE_ID");
      ahb.expect_read(REG_COMPLETER_ID, {16'h0, settings.completer_id}, "COMPLETER_ID");
      ahb.expect_read(REG_MEM_ATTR, {20'h0, settings.qos, 3'b0, settings.snp_attr, settings.mem_attr}, "MEM_ATTR");
    end

    // Writes to read-only registers are ignored
    foreach (read_only[i]) ahb.write(read_only[i], 32'hFFFF_FFFF);
    ahb.expect_read(REG_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < EVENTS; i++) ahb.expect_read(REG_COUNT_BASE + 12'(4 * i), 32'h0, "counter after a write");
    ahb.expect_read(REG_ERR_ADDR_LO, 32'h0, "ERR_ADDR_LO after a write");
    ahb.expect_read(REG_ERR_ADDR_HI, 32'h0, "ERR_ADDR_HI after a write");
    ahb.expect_read(REG_LINK_STATUS, {26'h0, 1'b1, LINK_RUN, LINK_STOP, 1'b1}, "LINK_STATUS after a write");

    // ERROR for holes and for sizes other than 32 bits, with no effect
    foreach (holes[i]) begin
      ahb.write(holes[i], 32'hFFFF_FFFF, 1);
      ahb.read(holes[i], value, 1);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb.write(REG_COMPLETER_ID, 32'h0000_1111, 1, 3'(size));
        ahb.read(REG_COMPLETER_ID, value, 1, 3'(size));
      end
    ahb.idle_transfer(REG_COMPLETER_ID, 32'h0000_2222, 1, 2'b00);
    ahb.idle_transfer(REG_COMPLETER_ID, 32'h0000_3333, 0, 2'b10);
    ahb.expect_read(REG_COMPLETER_ID, {16'h0, settings.completer_id}, "COMPLETER_ID after ERROR, IDLE and unselected transfers");

    // Back-to-back transfers
    begin
      ahb_op first = new();
      ahb_op second = new();
      ahb_op third = new();
      first.write = 1;
      first.address = REG_COMPLETER_ID;
      first.wdata = 32'h0000_ABCD;
      second.write = 0;
      second.address = REG_COMPLETER_ID;
      third.write = 0;
      third.address = 12'h014;
      ahb.pending.push_back(first);
      ahb.pending.push_back(second);
      ahb.pending.push_back(third);
      while (!third.done) @(posedge hclk);
      if (second.rdata != 32'h0000_ABCD || first.error || second.error || !third.error)
        fail($sformatf("back-to-back AHB transfers: read %h, responses %0d %0d %0d", second.rdata, first.error,
                       second.error, third.error));
      settings.completer_id = 16'hABCD;
      program_config(settings);
    end

    // Transfers whose address phase waits while the other slave on the bus holds ahb_hready low,
    // some shown first as IDLE. Each must be taken once, after the wait, with its own write data.
    for (int i = 0; i < 40; i++) begin
      ahb.other_transfer(range(1, 5), chance(700));
      case (range(0, 3))
        0: begin
          settings.completer_id = 16'(rand32());
          ahb.write(REG_COMPLETER_ID, {16'h0, settings.completer_id});
        end
        1: ahb.expect_read(REG_COMPLETER_ID, {16'h0, settings.completer_id}, "COMPLETER_ID behind a waiting slave");
        2: ahb.write(holes[range(0, holes.size() - 1)], rand32(), 1);
        default: ahb.read(holes[range(0, holes.size() - 1)], value, 1);
      endcase
    end
    program_config(settings);
    if (ahb.held_by_other == 0) fail("no register transfer waited while the other slave held ahb_hready low");
    ahb.other_permille = 300;

    // Link up, traffic, then LINK_EN 0 drains and takes the transmit link down
    ahb.write(REG_CTRL, 32'h1);
    wait_links(3000, "first LINK_EN");
    ahb.expect_read(REG_CTRL, 32'h1, "CTRL");
    rebaseline();
    for (int round = 0; round < 3; round++) begin
      // Everything taken, and still outstanding inside the bridge when LINK_EN falls
      for (int i = 0; i < 40; i++) send(random_request(base, 64, chance(550), 64, 300));
      wait_queue(0);
      while (source.started) @(posedge clk);
      ahb.write(REG_CTRL, 32'h0);
      if (model.idle()) fail("LINK_EN 0: nothing was outstanding, so the drain went untested");
      drain(20000, "LINK_EN 0");
      wait_cycles(200);
      if (chi_txlinkactivereq || chi_txlinkactiveack) fail("transmit link still up after LINK_EN 0 and drain");
      if (tlp_rx_ready) fail("tlp_rx_ready high with the transmit link down");
      ahb.expect_read(REG_LINK_STATUS, {26'h0, 1'b1, LINK_RUN, LINK_STOP, 1'b1}, "LINK_STATUS with the link down");
      send(write_tlp(base + 64'h3000, 16));
      wait_cycles(200);
      if (source.queue.size() != 1) fail("a TLP was taken with LINK_EN 0");
      ahb.write(REG_CTRL, 32'h1);
      wait_links(3000, "LINK_EN again");
      drain(4000, "after LINK_EN");
      wait_cycles(80);
      ahb.expect_read(REG_LINK_STATUS, {26'h0, 1'b1, LINK_RUN, LINK_RUN, 1'b1}, "LINK_STATUS with both links up");
    end

    // LINK_EN 0 while a 1024-DW write is being received, at three points of it
    mesh.latency_max = 20;
    ahb.other_permille = 0;
    drain(4000, "before LINK_EN 0 in a write");
    for (int point = 0; point < 3; point++) link_off_in_write(base + 64'h1_0000 + 64'(64'h2000 * point), 10 + 30 * point);

    // LINK_EN 1 and 0 written as the teardown starts, swept over 48 cycles of delay with the mesh
    // answering each request after 40 cycles. Some points must bring the transmit link up again
    // after it began to fall, and some not, or the sweep missed the end of the quiet count.
    begin
      int came_back = 0;
      int stayed_down = 0;
      mesh.latency_min = 40;
      mesh.latency_max = 40;
      for (int delay = 0; delay < 48; delay++)
        link_on_at_teardown(base + 64'h2_0000 + 64'(64'h80 * delay), delay, came_back, stayed_down);
      $display("LINK_EN 1 and 0 as the teardown starts: the transmit link came up again after falling at %0d of 48 points",
               came_back);
      if (came_back == 0 || stayed_down == 0)
        fail($sformatf("LINK_EN 1 and 0 as the teardown starts: the link came up again at %0d of 48 points, so the sweep did not cross the end of the quiet count",
                       came_back));
      mesh.latency_min = 4;
    end
    mesh.latency_max = 60;
    ahb.other_permille = 300;

    // The mesh takes the receive link down and up while idle. It may return its RXRSP and RXDAT
    // credits in any order and at any pace, and the receive link may reach STOP only once both counts
    // are back to 0. The spaced returns leave one channel at a single credit for several cycles.
    for (int order = RETURN_TOGETHER; order <= RETURN_DAT_FIRST; order++) begin
      mesh.credit_return_order = order;
      mesh.credit_return_gap = order == RETURN_TOGETHER ? 0 : 6;
      mesh.rx_link_enable = 0;
      wait_cycles(300);
      if (chi_rxlinkactivereq || chi_rxlinkactiveack) fail($sformatf("receive link did not reach STOP (return order %0d)", order));
      ahb.expect_read(REG_LINK_STATUS, {26'h0, 1'b1, LINK_STOP, LINK_RUN, 1'b1}, "LINK_STATUS with the receive link down");
      send(write_tlp(base + 64'h3400, 16));
      wait_cycles(100);
      if (source.queue.size() != 1) fail("a TLP was taken with the receive link down");
      mesh.rx_link_enable = 1;
      wait_links(3000, "receive link again");
      for (int i = 0; i < 40; i++) send(random_request(base, 64, chance(550), 64, 300));
      drain(20000, "after link cycles");
    end
    mesh.credit_return_order = RETURN_TOGETHER;
    mesh.credit_return_gap = 0;
    check_events("links and registers");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    woodlark_tb_pkg::trace = $test$plusargs("trace");
    if (woodlark_tb_pkg::trace) $display("tracing on");
    void'($value$plusargs("max_failures=%d", error_limit));
    steady_header = $test$plusargs("steady_header");
    seed_random(seed);
    memory = new();
    model = new(memory);
    source.model = model;
    sink.model = model;
    mesh.model = model;
    mesh.memory = memory;
    $display("woodlark_iob_tb: test %s, seed %0d, clk %0.3f ns, tracker depth %0d, workload latency %0d", test_name, seed,
             period_ns, TRACKER_DEPTH, WORKLOAD_LATENCY);
    case (test_name)
      "workload": test_workload();
      "random": begin
        int rounds;
        if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
        for (int round = 0; round < rounds; round++) begin
          if (round != 0) seed_random(seed + round);
          test_random(2400);
        end
      end
      "unaligned": test_unaligned();
      "ordering": test_ordering();
      "np_saturation": test_np_saturation();
      "np_descriptors": test_np_descriptors();
      "write_burst": test_write_burst();
      "errors": test_errors();
      "malformed": test_malformed();
      "reset_traffic": test_reset_traffic();
      "reset_length": test_reset_length();
      "link_regs": test_link_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
