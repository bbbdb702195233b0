// TLP receive port: every input lands in the capture register, and a one-beat skid register
// holds the beat taken in the cycle in which the registered ready falls. The skid entry is always
// the older one, so the decoder sees beats in port order. Non-posted TLPs are counted from capture
// until their last line has a read ring entry, and separately until they are pushed to the
// scoreboard. tlp_rx_np_ready is high only with header queue room for two more and with np_space
// already covering every non-posted TLP taken.
module woodlark_tlp_rx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tlp_rx_valid,
    output reg          tlp_rx_ready,
    input  wire         tlp_rx_sop,
    input  wire         tlp_rx_eop,
    input  wire [127:0] tlp_rx_hdr,
    input  wire [255:0] tlp_rx_data,
    input  wire [7:0]   tlp_rx_dwen,
    output reg          tlp_rx_np_ready,

    input  wire         cfg_loaded,
    input  wire         cfg_link_en,
    input  wire         links_run_next,
    input  wire         sb_idle,
    input  wire         al_valid,
    output wire         bridge_idle,

    output wire         rx_valid,
    input  wire         rx_ready,
    output wire         rx_sop,
    output wire         rx_eop,
    output wire         rx_nonposted,
    output wire [127:0] rx_hdr,
    output wire [255:0] rx_data,
    output wire [7:0]   rx_dwen,

    input  wire         np_drop,
    input  wire         np_push,
    input  wire         np_pop,
    input  wire         np_space
);

    // Header queue depth of the line splitter
    localparam NP_QUEUE_DEPTH = 8;
    localparam COUNT_WIDTH = 4;

    // Capture and skid registers
    reg          capture_valid;
    reg          capture_fresh;
    reg          capture_sop;
    reg          capture_eop;
    reg  [127:0] capture_hdr;
    reg  [255:0] capture_data;
    reg  [7:0]   capture_dwen;

    reg          skid_valid;
    reg          skid_sop;
    reg          skid_eop;
    reg          skid_nonposted;
    reg  [127:0] skid_hdr;
    reg  [255:0] skid_data;
    reg  [7:0]   skid_dwen;

    reg          in_packet;
    reg          path_was_busy;
    reg  [COUNT_WIDTH-1:0] np_waiting;
    reg  [COUNT_WIDTH-1:0] np_unpushed;

    wire         take;
    wire         capture_nonposted;
    wire         consume;
    wire         capture_remains;
    wire         skid_remains;
    wire         move;
    wire         capture_valid_next;
    wire         skid_valid_next;
    wire         in_packet_next;
    wire         path_busy;
    wire         np_fresh;
    wire [COUNT_WIDTH-1:0] np_waiting_next;
    wire [COUNT_WIDTH-1:0] np_in_flight;
    wire [COUNT_WIDTH-1:0] np_unpushed_next;
    wire         queue_room;
    wire         descriptors_known;
    wire         capture_clk;
    wire         skid_clk;

    assign take = tlp_rx_valid & tlp_rx_ready;

    // Non-posted is anything but MWr, Msg/MsgD and completions
    assign capture_nonposted = capture_sop &
                               ~((capture_hdr[28:24] == 5'b00000) & capture_hdr[30]) &
                               ~((capture_hdr[28:27] == 2'b10) & ~capture_hdr[31]) &
                               ~((capture_hdr[28:25] == 4'b0101) & ~capture_hdr[31]);

    // Oldest beat first
    assign rx_valid     = skid_valid | capture_valid;
    assign rx_sop       = skid_valid ? skid_sop : capture_sop;
    assign rx_eop       = skid_valid ? skid_eop : capture_eop;
    assign rx_nonposted = skid_valid ? skid_nonposted : capture_nonposted;
    assign rx_hdr       = skid_valid ? skid_hdr : capture_hdr;
    assign rx_data      = skid_valid ? skid_data : capture_data;
    assign rx_dwen      = skid_valid ? skid_dwen : capture_dwen;

    assign consume = rx_valid & rx_ready;

    // Register occupancy
    assign capture_remains    = capture_valid & ~(consume & ~skid_valid);
    assign skid_remains       = skid_valid & ~consume;
    assign move               = capture_remains & take;
    assign skid_valid_next    = skid_remains | move;
    assign capture_valid_next = take | capture_remains;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_fresh <= 1'b0;
            skid_valid    <= 1'b0;
        end else begin
            capture_valid <= capture_valid_next;
            capture_fresh <= take;
            skid_valid    <= skid_valid_next;
        end
    end

    // Capture bank
    woodlark_clock_gate capture_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_sop  <= tlp_rx_sop;
        capture_eop  <= tlp_rx_eop;
        capture_hdr  <= tlp_rx_hdr;
        capture_data <= tlp_rx_data;
        capture_dwen <= tlp_rx_dwen;
    end

    // Skid bank
    woodlark_clock_gate skid_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_sop       <= capture_sop;
        skid_eop       <= capture_eop;
        skid_nonposted <= capture_nonposted;
        skid_hdr       <= capture_hdr;
        skid_data      <= capture_data;
        skid_dwen      <= capture_dwen;
    end

    // Packet in progress at the port
    assign in_packet_next = take ? ~tlp_rx_eop : in_packet;

    // Ready: room for one more beat, configuration in, both links in RUN in the cycle for which
    // it is set, and LINK_EN 0 only lets the packet already started finish
    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet    <= 1'b0;
            tlp_rx_ready <= 1'b0;
        end else begin
            in_packet    <= in_packet_next;
            tlp_rx_ready <= ~(skid_valid_next & capture_valid_next) & cfg_loaded & links_run_next &
                            (cfg_link_en | in_packet_next);
        end
    end

    // Bridge idle: both rings empty and nothing between the port and the rings. A line or token
    // leaves the path a cycle before sb_idle falls for it, so the path must also have been empty
    // in the cycle before.
    assign path_busy = in_packet | capture_valid | skid_valid | al_valid;
    assign bridge_idle = sb_idle & ~path_busy & ~path_was_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            path_was_busy <= 1'b0;
        end else begin
            path_was_busy <= path_busy;
        end
    end

    // A non-posted TLP taken in the previous cycle
    assign np_fresh = capture_fresh & capture_nonposted;

    // Non-posted TLPs without all their read ring entries. A pop in this cycle is already
    // subtracted, because the two TLPs that the flag lets in reach the queue two cycles later.
    assign np_waiting_next = np_waiting + {{(COUNT_WIDTH-1){1'b0}}, np_fresh} -
                             {{(COUNT_WIDTH-1){1'b0}}, np_drop} - {{(COUNT_WIDTH-1){1'b0}}, np_pop};
    assign queue_room = (np_waiting_next <= NP_QUEUE_DEPTH - 2);

    // Non-posted TLPs taken up to the previous cycle and neither pushed nor dropped before this
    // one. A push in this cycle is not in np_space yet, so it is not subtracted here.
    assign np_in_flight = np_unpushed + {{(COUNT_WIDTH-1){1'b0}}, np_fresh} - {{(COUNT_WIDTH-1){1'b0}}, np_drop};
    assign np_unpushed_next = np_in_flight - {{(COUNT_WIDTH-1){1'b0}}, np_push};
    assign descriptors_known = (np_in_flight == {COUNT_WIDTH{1'b0}});

    always @(posedge clk) begin
        if (!rst_n) begin
            np_waiting      <= {COUNT_WIDTH{1'b0}};
            np_unpushed     <= {COUNT_WIDTH{1'b0}};
            tlp_rx_np_ready <= 1'b0;
        end else begin
            np_waiting      <= np_waiting_next;
            np_unpushed     <= np_unpushed_next;
            tlp_rx_np_ready <= queue_room & np_space & descriptors_known;
        end
    end

endmodule
