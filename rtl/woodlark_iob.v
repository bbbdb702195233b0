// Woodlark-IOB, ordered PCIe-to-CHI request bridge
module woodlark_iob #(
    parameter TRACKER_DEPTH = 160
) (
    // Clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // TLP receive
    input  wire         tlp_rx_valid,
    output wire         tlp_rx_ready,
    input  wire         tlp_rx_sop,
    input  wire         tlp_rx_eop,
    input  wire [127:0] tlp_rx_hdr,
    input  wire [255:0] tlp_rx_data,
    input  wire [7:0]   tlp_rx_dwen,
    output wire         tlp_rx_np_ready,

    // TLP transmit
    output wire         tlp_tx_valid,
    input  wire         tlp_tx_ready,
    output wire         tlp_tx_sop,
    output wire         tlp_tx_eop,
    output wire [127:0] tlp_tx_hdr,
    output wire [255:0] tlp_tx_data,
    output wire [7:0]   tlp_tx_dwen,

    // CHI transmit
    output wire         chi_txreq_flitpend,
    output wire         chi_txreq_flitv,
    output wire [151:0] chi_txreq_flit,
    input  wire         chi_txreq_lcrdv,
    output wire         chi_txrsp_flitpend,
    output wire         chi_txrsp_flitv,
    output wire [72:0]  chi_txrsp_flit,
    input  wire         chi_txrsp_lcrdv,
    output wire         chi_txdat_flitpend,
    output wire         chi_txdat_flitv,
    output wire [381:0] chi_txdat_flit,
    input  wire         chi_txdat_lcrdv,

    // CHI receive
    input  wire         chi_rxrsp_flitpend,
    input  wire         chi_rxrsp_flitv,
    input  wire [72:0]  chi_rxrsp_flit,
    output wire         chi_rxrsp_lcrdv,
    input  wire         chi_rxdat_flitpend,
    input  wire         chi_rxdat_flitv,
    input  wire [381:0] chi_rxdat_flit,
    output wire         chi_rxdat_lcrdv,

    // CHI link control
    output wire         chi_txlinkactivereq,
    input  wire         chi_txlinkactiveack,
    input  wire         chi_rxlinkactivereq,
    output wire         chi_rxlinkactiveack,
    output wire         chi_txsactive,
    input  wire         chi_rxsactive,

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Synchronized resets
    wire         clk_rst_n;
    wire         hclk_rst_n;

    // Configuration and status
    wire         cfg_loaded;
    wire         cfg_link_en;
    wire [10:0]  cfg_src_id;
    wire [10:0]  cfg_tgt_id;
    wire [15:0]  cfg_completer_id;
    wire [3:0]   cfg_memattr;
    wire         cfg_snpattr;
    wire [3:0]   cfg_qos;
    wire         reg_link_en;
    wire [10:0]  reg_src_id;
    wire [10:0]  reg_tgt_id;
    wire [15:0]  reg_completer_id;
    wire [3:0]   reg_memattr;
    wire         reg_snpattr;
    wire [3:0]   reg_qos;
    wire [8:0]   stat_event;
    wire [143:0] stat_counts;
    wire [51:6]  stat_err_addr;
    wire         stat_cfg_loaded;
    wire [1:0]   stat_tx_link_state;
    wire [1:0]   stat_rx_link_state;
    wire         stat_idle;

    // Events and link state
    wire         ev_retry;
    wire         ev_write_err;
    wire         ev_read_err;
    wire         ev_ur;
    wire         ev_malformed;
    wire         ev_poisoned;
    wire         ev_message;
    wire         ev_unexpected;
    wire         ev_unexpected_rsp;
    wire         ev_pcrd_grant;
    wire         ev_err_addr_valid;
    wire [51:6]  ev_err_addr;
    wire [1:0]   tx_link_state;
    wire [1:0]   rx_link_state;
    wire         links_run_next;
    wire         sb_idle;
    wire         bridge_idle;

    // Receive pipeline
    wire         rx_valid;
    wire         rx_ready;
    wire         rx_sop;
    wire         rx_eop;
    wire         rx_nonposted;
    wire [127:0] rx_hdr;
    wire [255:0] rx_data;
    wire [7:0]   rx_dwen;
    wire         np_drop;
    wire         np_pop;
    wire         dec_valid;
    wire         dec_ready;
    wire         dec_token;
    wire         dec_sop;
    wire         dec_last;
    wire [255:0] dec_data;
    wire [31:0]  dec_be;
    wire [7:0]   dec_dwen;
    wire [51:2]  dec_addr;
    wire [10:0]  dec_length;
    wire [6:0]   dec_lines;
    wire         dec_relaxed;
    wire         dec_ur;
    wire         dec_memory_read;
    wire [1:0]   dec_atomic;
    wire [15:0]  dec_requester;
    wire [9:0]   dec_tag;
    wire [2:0]   dec_tc;
    wire [2:0]   dec_attr;
    wire [3:0]   dec_first_be;
    wire [3:0]   dec_last_be;
    wire         al_valid;
    wire         al_ready;
    wire         al_token;
    wire         al_write;
    wire         al_beat;
    wire         al_line_first;
    wire         al_end;
    wire [51:6]  al_line_addr;
    wire [255:0] al_data;
    wire [31:0]  al_be;

    // Ring allocation and requests
    wire [7:0]   wr_alloc_idx;
    wire         wr_alloc_ok;
    wire         wr_alloc;
    wire         wreq_valid;
    wire [7:0]   wreq_idx;
    wire [51:6]  wreq_addr;
    wire         wreq_full;
    wire [1:0]   wreq_beats;
    wire         np_push;
    wire [51:6]  np_line_addr;
    wire [6:0]   np_lines;
    wire         np_relaxed;
    wire         np_space;
    wire [7:0]   rd_alloc_idx;
    wire         rd_alloc_ok;
    wire         rd_alloc;
    wire         rd_free;

    // Write buffer and table
    wire         buf_wr_valid;
    wire [7:0]   buf_wr_idx;
    wire         buf_wr_beat;
    wire [255:0] buf_wr_data;
    wire         tab_wr_valid;
    wire [7:0]   tab_wr_idx;
    wire [127:0] tab_wr_data;
    wire         wbuf_rd_valid;
    wire         wbuf_rd_ready;
    wire [7:0]   wbuf_rd_idx;
    wire         wbuf_rd_beat;
    wire         wbuf_rdata_valid;
    wire [255:0] wbuf_rdata;
    wire         wtab_rd_valid;
    wire         wtab_rd_ready;
    wire [7:0]   wtab_rd_idx;
    wire         wtab_rdata_valid;
    wire [127:0] wtab_rdata;

    // Scoreboard, issue unit and link layer
    wire         rxrsp_valid;
    wire [72:0]  rxrsp_flit;
    wire         rxdat_valid;
    wire [381:0] rxdat_flit;
    wire         write_line_valid;
    wire [7:0]   write_line_idx;
    wire [51:6]  write_line_addr;
    wire         write_line_full;
    wire [1:0]   write_line_beats;
    wire         write_line_take;
    wire         read_line_valid;
    wire [7:0]   read_line_idx;
    wire [51:6]  read_line_addr;
    wire         read_line_take;
    wire         data_job_valid;
    wire [7:0]   data_job_idx;
    wire [11:0]  data_job_dbid;
    wire [10:0]  data_job_home;
    wire [1:0]   data_job_beats;
    wire         data_job_full;
    wire         data_job_take;
    wire         data_done;
    wire [7:0]   data_done_idx;
    wire         ack_send;
    wire [11:0]  ack_dbid;
    wire [10:0]  ack_home;
    wire         log_request;
    wire [7:0]   log_index;
    wire         log_busy;
    wire         txreq_ready;
    wire         txreq_send;
    wire [151:0] txreq_flit;
    wire         txrsp_ready;
    wire         txrsp_send;
    wire [72:0]  txrsp_flit;
    wire         txdat_ready;
    wire         txdat_send;
    wire [381:0] txdat_flit;

    // Completion path
    wire         cdat_valid;
    wire [7:0]   cdat_idx;
    wire         cdat_beat;
    wire [255:0] cdat_data;
    wire [1:0]   cdat_err;
    wire         cfail_valid;
    wire [7:0]   cfail_idx;
    wire         ctab_wr_valid;
    wire [7:0]   ctab_wr_idx;
    wire [63:0]  ctab_wr_data;
    wire         ctab_rd_valid;
    wire         ctab_rd_ready;
    wire [7:0]   ctab_rd_idx;
    wire         ctab_rdata_valid;
    wire [63:0]  ctab_rdata;
    wire [1:0]   cbuf_done_valid;
    wire [15:0]  cbuf_done_idx;
    wire [3:0]   cbuf_done_err;
    wire         cbuf_rd_valid;
    wire         cbuf_rd_ready;
    wire [7:0]   cbuf_rd_idx;
    wire         cbuf_rd_beat;
    wire [3:0]   cbuf_rd_tag;
    wire         cbuf_rdata_valid;
    wire         cbuf_rdata_ready;
    wire [255:0] cbuf_rdata;
    wire [3:0]   cbuf_rdata_tag;
    wire         cpl_valid;
    wire         cpl_ready;
    wire         cpl_sop;
    wire         cpl_eop;
    wire [95:0]  cpl_hdr;
    wire [255:0] cpl_data;
    wire [7:0]   cpl_dwen;

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Resets
    woodlark_reset_sync clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    woodlark_reset_sync hclk_reset (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hclk_rst_n)
    );

    // Receive and write path
    woodlark_tlp_rx tlp_rx (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .scan_en         (scan_en),
        .tlp_rx_valid    (tlp_rx_valid),
        .tlp_rx_ready    (tlp_rx_ready),
        .tlp_rx_sop      (tlp_rx_sop),
        .tlp_rx_eop      (tlp_rx_eop),
        .tlp_rx_hdr      (tlp_rx_hdr),
        .tlp_rx_data     (tlp_rx_data),
        .tlp_rx_dwen     (tlp_rx_dwen),
        .tlp_rx_np_ready (tlp_rx_np_ready),
        .cfg_loaded      (cfg_loaded),
        .cfg_link_en     (cfg_link_en),
        .links_run_next  (links_run_next),
        .sb_idle         (sb_idle),
        .al_valid        (al_valid),
        .bridge_idle     (bridge_idle),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .rx_sop          (rx_sop),
        .rx_eop          (rx_eop),
        .rx_nonposted    (rx_nonposted),
        .rx_hdr          (rx_hdr),
        .rx_data         (rx_data),
        .rx_dwen         (rx_dwen),
        .np_drop         (np_drop),
        .np_push         (np_push),
        .np_pop          (np_pop),
        .np_space        (np_space)
    );

    woodlark_hdr_decode hdr_decode (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .scan_en         (scan_en),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .rx_sop          (rx_sop),
        .rx_eop          (rx_eop),
        .rx_nonposted    (rx_nonposted),
        .rx_hdr          (rx_hdr),
        .rx_data         (rx_data),
        .rx_dwen         (rx_dwen),
        .np_drop         (np_drop),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_token       (dec_token),
        .dec_sop         (dec_sop),
        .dec_last        (dec_last),
        .dec_data        (dec_data),
        .dec_be          (dec_be),
        .dec_dwen        (dec_dwen),
        .dec_addr        (dec_addr),
        .dec_length      (dec_length),
        .dec_lines       (dec_lines),
        .dec_relaxed     (dec_relaxed),
        .dec_ur          (dec_ur),
        .dec_memory_read (dec_memory_read),
        .dec_atomic      (dec_atomic),
        .dec_requester   (dec_requester),
        .dec_tag         (dec_tag),
        .dec_tc          (dec_tc),
        .dec_attr        (dec_attr),
        .dec_first_be    (dec_first_be),
        .dec_last_be     (dec_last_be),
        .ev_ur           (ev_ur),
        .ev_malformed    (ev_malformed),
        .ev_poisoned     (ev_poisoned),
        .ev_message      (ev_message),
        .ev_unexpected   (ev_unexpected)
    );

    woodlark_wr_align wr_align (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .scan_en       (scan_en),
        .dec_valid     (dec_valid),
        .dec_ready     (dec_ready),
        .dec_token     (dec_token),
        .dec_sop       (dec_sop),
        .dec_last      (dec_last),
        .dec_data      (dec_data),
        .dec_be        (dec_be),
        .dec_dwen      (dec_dwen),
        .dec_addr      (dec_addr),
        .al_valid      (al_valid),
        .al_ready      (al_ready),
        .al_token      (al_token),
        .al_write      (al_write),
        .al_beat       (al_beat),
        .al_line_first (al_line_first),
        .al_end        (al_end),
        .al_line_addr  (al_line_addr),
        .al_data       (al_data),
        .al_be         (al_be)
    );

    woodlark_line_split line_split (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .al_valid        (al_valid),
        .al_ready        (al_ready),
        .al_token        (al_token),
        .al_write        (al_write),
        .al_beat         (al_beat),
        .al_line_first   (al_line_first),
        .al_end          (al_end),
        .al_line_addr    (al_line_addr),
        .al_data         (al_data),
        .al_be           (al_be),
        .dec_addr        (dec_addr),
        .dec_length      (dec_length),
        .dec_lines       (dec_lines),
        .dec_relaxed     (dec_relaxed),
        .dec_ur          (dec_ur),
        .dec_memory_read (dec_memory_read),
        .dec_atomic      (dec_atomic),
        .dec_requester   (dec_requester),
        .dec_tag         (dec_tag),
        .dec_tc          (dec_tc),
        .dec_attr        (dec_attr),
        .dec_first_be    (dec_first_be),
        .dec_last_be     (dec_last_be),
        .wr_alloc_idx    (wr_alloc_idx),
        .wr_alloc_ok     (wr_alloc_ok),
        .wr_alloc        (wr_alloc),
        .wreq_valid      (wreq_valid),
        .wreq_idx        (wreq_idx),
        .wreq_addr       (wreq_addr),
        .wreq_full       (wreq_full),
        .wreq_beats      (wreq_beats),
        .np_push         (np_push),
        .np_line_addr    (np_line_addr),
        .np_lines        (np_lines),
        .np_relaxed      (np_relaxed),
        .np_pop          (np_pop),
        .rd_alloc_idx    (rd_alloc_idx),
        .rd_alloc_ok     (rd_alloc_ok),
        .rd_alloc        (rd_alloc),
        .ctab_wr_valid   (ctab_wr_valid),
        .ctab_wr_idx     (ctab_wr_idx),
        .ctab_wr_data    (ctab_wr_data),
        .buf_wr_valid    (buf_wr_valid),
        .buf_wr_idx      (buf_wr_idx),
        .buf_wr_beat     (buf_wr_beat),
        .buf_wr_data     (buf_wr_data),
        .tab_wr_valid    (tab_wr_valid),
        .tab_wr_idx      (tab_wr_idx),
        .tab_wr_data     (tab_wr_data)
    );

    woodlark_wr_buffer wr_buffer (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .buf_wr_valid     (buf_wr_valid),
        .buf_wr_idx       (buf_wr_idx),
        .buf_wr_beat      (buf_wr_beat),
        .buf_wr_data      (buf_wr_data),
        .wbuf_rd_valid    (wbuf_rd_valid),
        .wbuf_rd_ready    (wbuf_rd_ready),
        .wbuf_rd_idx      (wbuf_rd_idx),
        .wbuf_rd_beat     (wbuf_rd_beat),
        .wbuf_rdata_valid (wbuf_rdata_valid),
        .wbuf_rdata       (wbuf_rdata)
    );

    woodlark_wr_table wr_table (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .tab_wr_valid     (tab_wr_valid),
        .tab_wr_idx       (tab_wr_idx),
        .tab_wr_data      (tab_wr_data),
        .wtab_rd_valid    (wtab_rd_valid),
        .wtab_rd_ready    (wtab_rd_ready),
        .wtab_rd_idx      (wtab_rd_idx),
        .wtab_rdata_valid (wtab_rdata_valid),
        .wtab_rdata       (wtab_rdata)
    );

    // Ordering core
    woodlark_order_sb #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) order_sb (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .wr_alloc_idx     (wr_alloc_idx),
        .wr_alloc_ok      (wr_alloc_ok),
        .wr_alloc         (wr_alloc),
        .wreq_valid       (wreq_valid),
        .wreq_idx         (wreq_idx),
        .wreq_addr        (wreq_addr),
        .wreq_full        (wreq_full),
        .wreq_beats       (wreq_beats),
        .np_push          (np_push),
        .np_line_addr     (np_line_addr),
        .np_lines         (np_lines),
        .np_relaxed       (np_relaxed),
        .np_space         (np_space),
        .rd_alloc_idx     (rd_alloc_idx),
        .rd_alloc_ok      (rd_alloc_ok),
        .rd_alloc         (rd_alloc),
        .rd_free          (rd_free),
        .cdat_valid       (cdat_valid),
        .cdat_idx         (cdat_idx),
        .cdat_beat        (cdat_beat),
        .cdat_data        (cdat_data),
        .cdat_err         (cdat_err),
        .cfail_valid      (cfail_valid),
        .cfail_idx        (cfail_idx),
        .sb_idle          (sb_idle),
        .chi_txsactive    (chi_txsactive),
        .ev_retry         (ev_retry),
        .ev_write_err     (ev_write_err),
        .ev_read_err      (ev_read_err),
        .ev_unexpected    (ev_unexpected_rsp),
        .ev_pcrd_grant    (ev_pcrd_grant),
        .rxrsp_valid      (rxrsp_valid),
        .rxrsp_flit       (rxrsp_flit),
        .rxdat_valid      (rxdat_valid),
        .rxdat_flit       (rxdat_flit),
        .write_line_valid (write_line_valid),
        .write_line_idx   (write_line_idx),
        .write_line_addr  (write_line_addr),
        .write_line_full  (write_line_full),
        .write_line_beats (write_line_beats),
        .write_line_take  (write_line_take),
        .read_line_valid  (read_line_valid),
        .read_line_idx    (read_line_idx),
        .read_line_addr   (read_line_addr),
        .read_line_take   (read_line_take),
        .data_job_valid   (data_job_valid),
        .data_job_idx     (data_job_idx),
        .data_job_dbid    (data_job_dbid),
        .data_job_home    (data_job_home),
        .data_job_beats   (data_job_beats),
        .data_job_full    (data_job_full),
        .data_job_take    (data_job_take),
        .data_done        (data_done),
        .data_done_idx    (data_done_idx),
        .txrsp_ready      (txrsp_ready),
        .ack_send         (ack_send),
        .ack_dbid         (ack_dbid),
        .ack_home         (ack_home),
        .log_request      (log_request),
        .log_index        (log_index),
        .log_busy         (log_busy)
    );

    woodlark_chi_issue chi_issue (
        .clk               (clk),
        .rst_n             (clk_rst_n),
        .cfg_src_id        (cfg_src_id),
        .cfg_tgt_id        (cfg_tgt_id),
        .cfg_memattr       (cfg_memattr),
        .cfg_snpattr       (cfg_snpattr),
        .cfg_qos           (cfg_qos),
        .write_line_valid  (write_line_valid),
        .write_line_idx    (write_line_idx),
        .write_line_addr   (write_line_addr),
        .write_line_full   (write_line_full),
        .write_line_beats  (write_line_beats),
        .write_line_take   (write_line_take),
        .read_line_valid   (read_line_valid),
        .read_line_idx     (read_line_idx),
        .read_line_addr    (read_line_addr),
        .read_line_take    (read_line_take),
        .data_job_valid    (data_job_valid),
        .data_job_idx      (data_job_idx),
        .data_job_dbid     (data_job_dbid),
        .data_job_home     (data_job_home),
        .data_job_beats    (data_job_beats),
        .data_job_full     (data_job_full),
        .data_job_take     (data_job_take),
        .data_done         (data_done),
        .data_done_idx     (data_done_idx),
        .ack_send          (ack_send),
        .ack_dbid          (ack_dbid),
        .ack_home          (ack_home),
        .log_request       (log_request),
        .log_index         (log_index),
        .log_busy          (log_busy),
        .wbuf_rd_valid     (wbuf_rd_valid),
        .wbuf_rd_ready     (wbuf_rd_ready),
        .wbuf_rd_idx       (wbuf_rd_idx),
        .wbuf_rd_beat      (wbuf_rd_beat),
        .wbuf_rdata_valid  (wbuf_rdata_valid),
        .wbuf_rdata        (wbuf_rdata),
        .wtab_rd_valid     (wtab_rd_valid),
        .wtab_rd_ready     (wtab_rd_ready),
        .wtab_rd_idx       (wtab_rd_idx),
        .wtab_rdata_valid  (wtab_rdata_valid),
        .wtab_rdata        (wtab_rdata),
        .ev_err_addr_valid (ev_err_addr_valid),
        .ev_err_addr       (ev_err_addr),
        .txreq_ready       (txreq_ready),
        .txreq_send        (txreq_send),
        .txreq_flit        (txreq_flit),
        .txrsp_send        (txrsp_send),
        .txrsp_flit        (txrsp_flit),
        .txdat_ready       (txdat_ready),
        .txdat_send        (txdat_send),
        .txdat_flit        (txdat_flit)
    );

    woodlark_chi_link chi_link (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .cfg_loaded          (cfg_loaded),
        .cfg_link_en         (cfg_link_en),
        .bridge_idle         (bridge_idle),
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
        .chi_rxrsp_flitv     (chi_rxrsp_flitv),
        .chi_rxrsp_flit      (chi_rxrsp_flit),
        .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
        .chi_rxdat_flitv     (chi_rxdat_flitv),
        .chi_rxdat_flit      (chi_rxdat_flit),
        .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
        .chi_txlinkactivereq (chi_txlinkactivereq),
        .chi_txlinkactiveack (chi_txlinkactiveack),
        .chi_rxlinkactivereq (chi_rxlinkactivereq),
        .chi_rxlinkactiveack (chi_rxlinkactiveack),
        .links_run_next      (links_run_next),
        .tx_link_state       (tx_link_state),
        .rx_link_state       (rx_link_state),
        .txreq_send          (txreq_send),
        .txreq_flit          (txreq_flit),
        .txreq_ready         (txreq_ready),
        .txrsp_send          (txrsp_send),
        .txrsp_flit          (txrsp_flit),
        .txrsp_ready         (txrsp_ready),
        .txdat_send          (txdat_send),
        .txdat_flit          (txdat_flit),
        .txdat_ready         (txdat_ready),
        .rxrsp_valid         (rxrsp_valid),
        .rxrsp_flit          (rxrsp_flit),
        .rxdat_valid         (rxdat_valid),
        .rxdat_flit          (rxdat_flit)
    );

    // Completion path
    woodlark_cpl_table cpl_table (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .ctab_wr_valid    (ctab_wr_valid),
        .ctab_wr_idx      (ctab_wr_idx),
        .ctab_wr_data     (ctab_wr_data),
        .ctab_rd_valid    (ctab_rd_valid),
        .ctab_rd_ready    (ctab_rd_ready),
        .ctab_rd_idx      (ctab_rd_idx),
        .ctab_rdata_valid (ctab_rdata_valid),
        .ctab_rdata       (ctab_rdata)
    );

    woodlark_cpl_buffer cpl_buffer (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .cdat_valid       (cdat_valid),
        .cdat_idx         (cdat_idx),
        .cdat_beat        (cdat_beat),
        .cdat_data        (cdat_data),
        .cdat_err         (cdat_err),
        .cbuf_done_valid  (cbuf_done_valid),
        .cbuf_done_idx    (cbuf_done_idx),
        .cbuf_done_err    (cbuf_done_err),
        .cbuf_rd_valid    (cbuf_rd_valid),
        .cbuf_rd_ready    (cbuf_rd_ready),
        .cbuf_rd_idx      (cbuf_rd_idx),
        .cbuf_rd_beat     (cbuf_rd_beat),
        .cbuf_rd_tag      (cbuf_rd_tag),
        .cbuf_rdata_valid (cbuf_rdata_valid),
        .cbuf_rdata_ready (cbuf_rdata_ready),
        .cbuf_rdata       (cbuf_rdata),
        .cbuf_rdata_tag   (cbuf_rdata_tag)
    );

    woodlark_cpl_build #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) cpl_build (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .cfg_completer_id (cfg_completer_id),
        .rd_alloc         (rd_alloc),
        .rd_free          (rd_free),
        .ctab_rd_valid    (ctab_rd_valid),
        .ctab_rd_ready    (ctab_rd_ready),
        .ctab_rd_idx      (ctab_rd_idx),
        .ctab_rdata_valid (ctab_rdata_valid),
        .ctab_rdata       (ctab_rdata),
        .cfail_valid      (cfail_valid),
        .cfail_idx        (cfail_idx),
        .cbuf_done_valid  (cbuf_done_valid),
        .cbuf_done_idx    (cbuf_done_idx),
        .cbuf_done_err    (cbuf_done_err),
        .cbuf_rd_valid    (cbuf_rd_valid),
        .cbuf_rd_ready    (cbuf_rd_ready),
        .cbuf_rd_idx      (cbuf_rd_idx),
        .cbuf_rd_beat     (cbuf_rd_beat),
        .cbuf_rd_tag      (cbuf_rd_tag),
        .cbuf_rdata_valid (cbuf_rdata_valid),
        .cbuf_rdata_ready (cbuf_rdata_ready),
        .cbuf_rdata       (cbuf_rdata),
        .cbuf_rdata_tag   (cbuf_rdata_tag),
        .cpl_valid        (cpl_valid),
        .cpl_ready        (cpl_ready),
        .cpl_sop          (cpl_sop),
        .cpl_eop          (cpl_eop),
        .cpl_hdr          (cpl_hdr),
        .cpl_data         (cpl_data),
        .cpl_dwen         (cpl_dwen)
    );

    woodlark_tlp_tx tlp_tx (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .cpl_valid    (cpl_valid),
        .cpl_ready    (cpl_ready),
        .cpl_sop      (cpl_sop),
        .cpl_eop      (cpl_eop),
        .cpl_hdr      (cpl_hdr),
        .cpl_data     (cpl_data),
        .cpl_dwen     (cpl_dwen),
        .tlp_tx_valid (tlp_tx_valid),
        .tlp_tx_ready (tlp_tx_ready),
        .tlp_tx_sop   (tlp_tx_sop),
        .tlp_tx_eop   (tlp_tx_eop),
        .tlp_tx_hdr   (tlp_tx_hdr),
        .tlp_tx_data  (tlp_tx_data),
        .tlp_tx_dwen  (tlp_tx_dwen)
    );

    // Registers and crossing
    woodlark_regs regs (
        .hclk               (hclk),
        .hresetn            (hclk_rst_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hburst         (ahb_hburst),
        .ahb_hprot          (ahb_hprot),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .reg_link_en        (reg_link_en),
        .reg_src_id         (reg_src_id),
        .reg_tgt_id         (reg_tgt_id),
        .reg_completer_id   (reg_completer_id),
        .reg_memattr        (reg_memattr),
        .reg_snpattr        (reg_snpattr),
        .reg_qos            (reg_qos),
        .stat_event         (stat_event),
        .stat_counts        (stat_counts),
        .stat_err_addr      (stat_err_addr),
        .stat_cfg_loaded    (stat_cfg_loaded),
        .stat_tx_link_state (stat_tx_link_state),
        .stat_rx_link_state (stat_rx_link_state),
        .stat_idle          (stat_idle)
    );

    woodlark_cdc cdc (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .hclk               (hclk),
        .hresetn            (hclk_rst_n),
        .reg_link_en        (reg_link_en),
        .reg_src_id         (reg_src_id),
        .reg_tgt_id         (reg_tgt_id),
        .reg_completer_id   (reg_completer_id),
        .reg_memattr        (reg_memattr),
        .reg_snpattr        (reg_snpattr),
        .reg_qos            (reg_qos),
        .cfg_loaded         (cfg_loaded),
        .cfg_link_en        (cfg_link_en),
        .cfg_src_id         (cfg_src_id),
        .cfg_tgt_id         (cfg_tgt_id),
        .cfg_completer_id   (cfg_completer_id),
        .cfg_memattr        (cfg_memattr),
        .cfg_snpattr        (cfg_snpattr),
        .cfg_qos            (cfg_qos),
        .ev_retry           (ev_retry),
        .ev_write_err       (ev_write_err),
        .ev_read_err        (ev_read_err),
        .ev_ur              (ev_ur),
        .ev_malformed       (ev_malformed),
        .ev_poisoned        (ev_poisoned),
        .ev_message         (ev_message),
        .ev_unexpected      (ev_unexpected),
        .ev_unexpected_rsp  (ev_unexpected_rsp),
        .ev_pcrd_grant      (ev_pcrd_grant),
        .ev_err_addr_valid  (ev_err_addr_valid),
        .ev_err_addr        (ev_err_addr),
        .tx_link_state      (tx_link_state),
        .rx_link_state      (rx_link_state),
        .bridge_idle        (bridge_idle),
        .stat_event         (stat_event),
        .stat_counts        (stat_counts),
        .stat_err_addr      (stat_err_addr),
        .stat_cfg_loaded    (stat_cfg_loaded),
        .stat_tx_link_state (stat_tx_link_state),
        .stat_rx_link_state (stat_rx_link_state),
        .stat_idle          (stat_idle)
    );

endmodule
