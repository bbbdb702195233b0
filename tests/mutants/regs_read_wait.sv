// Register file against its read_wait mutant, compared as an AHB-Lite master sees the slave
module regs_read_wait_miter (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    input  wire [8:0]   stat_event,
    input  wire [143:0] stat_counts,
    input  wire [51:6]  stat_err_addr,
    input  wire         stat_cfg_loaded,
    input  wire [1:0]   stat_tx_link_state,
    input  wire [1:0]   stat_rx_link_state,
    input  wire         stat_idle
);

    wire        original_hreadyout;
    wire [31:0] original_hrdata;
    wire        original_hresp;
    wire [53:0] original_registers;
    wire        mutant_hreadyout;
    wire [31:0] mutant_hrdata;
    wire        mutant_hresp;
    wire [53:0] mutant_registers;

    woodlark_regs original (
        .hclk (hclk), .hresetn (hresetn),
        .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
        .ahb_hsize (ahb_hsize), .ahb_hburst (ahb_hburst), .ahb_hprot (ahb_hprot), .ahb_hwdata (ahb_hwdata),
        .ahb_hready (ahb_hready),
        .ahb_hreadyout (original_hreadyout), .ahb_hrdata (original_hrdata), .ahb_hresp (original_hresp),
        .reg_link_en (original_registers[0]), .reg_src_id (original_registers[11:1]),
        .reg_tgt_id (original_registers[22:12]), .reg_completer_id (original_registers[38:23]),
        .reg_memattr (original_registers[42:39]), .reg_snpattr (original_registers[43]),
        .reg_qos (original_registers[47:44]),
        .stat_event (stat_event), .stat_counts (stat_counts), .stat_err_addr (stat_err_addr),
        .stat_cfg_loaded (stat_cfg_loaded), .stat_tx_link_state (stat_tx_link_state),
        .stat_rx_link_state (stat_rx_link_state), .stat_idle (stat_idle)
    );

    woodlark_regs_mutant mutant (
        .hclk (hclk), .hresetn (hresetn),
        .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
        .ahb_hsize (ahb_hsize), .ahb_hburst (ahb_hburst), .ahb_hprot (ahb_hprot), .ahb_hwdata (ahb_hwdata),
        .ahb_hready (ahb_hready),
        .ahb_hreadyout (mutant_hreadyout), .ahb_hrdata (mutant_hrdata), .ahb_hresp (mutant_hresp),
        .reg_link_en (mutant_registers[0]), .reg_src_id (mutant_registers[11:1]),
        .reg_tgt_id (mutant_registers[22:12]), .reg_completer_id (mutant_registers[38:23]),
        .reg_memattr (mutant_registers[42:39]), .reg_snpattr (mutant_registers[43]),
        .reg_qos (mutant_registers[47:44]),
        .stat_event (stat_event), .stat_counts (stat_counts), .stat_err_addr (stat_err_addr),
        .stat_cfg_loaded (stat_cfg_loaded), .stat_tx_link_state (stat_tx_link_state),
        .stat_rx_link_state (stat_rx_link_state), .stat_idle (stat_idle)
    );

    assign original_registers[53:48] = 6'd0;
    assign mutant_registers[53:48] = 6'd0;

    // Data phase owner, as the master and the bus multiplexor see it
    reg data_phase;
    reg read_phase;

    always @(posedge hclk) begin
        if (ahb_hready) begin
            data_phase <= ahb_hsel & ahb_htrans[1];
            read_phase <= ahb_hsel & ahb_htrans[1] & ~ahb_hwrite;
        end
    end

    // AHB-Lite: in the slave's own data phase the multiplexor returns its hreadyout as hready
    always @* begin
        if (data_phase) begin
            assume (ahb_hready == original_hreadyout);
        end
    end

    // Every output in every cycle, except read data outside the cycle in which it is sampled
    always @* begin
        assert (mutant_hreadyout == original_hreadyout);
        assert (mutant_hresp == original_hresp);
        assert (mutant_registers == original_registers);
`ifdef EVERY_CYCLE
        assert (mutant_hrdata == original_hrdata);
`else
        if (read_phase && original_hreadyout && !original_hresp) begin
            assert (mutant_hrdata == original_hrdata);
        end
`endif
    end

endmodule
