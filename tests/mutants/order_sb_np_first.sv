// Scoreboard against its np_first mutant, at the depth that the top level uses
module order_sb_np_first_miter (
    input  wire clk,
    input  wire rst_n,
    input  wire wr_alloc,
    input  wire wreq_valid,
    input  wire [7:0] wreq_idx,
    input  wire [45:0] wreq_addr,
    input  wire wreq_full,
    input  wire [1:0] wreq_beats,
    input  wire np_push,
    input  wire [45:0] np_line_addr,
    input  wire [6:0] np_lines,
    input  wire np_relaxed,
    input  wire rd_alloc,
    input  wire rd_free,
    input  wire rxrsp_valid,
    input  wire [72:0] rxrsp_flit,
    input  wire rxdat_valid,
    input  wire [381:0] rxdat_flit,
    input  wire write_line_take,
    input  wire read_line_take,
    input  wire data_job_take,
    input  wire data_done,
    input  wire [7:0] data_done_idx,
    input  wire txrsp_ready,
    input  wire log_busy
);

    wire [483:0] original_out;
    wire [483:0] mutant_out;

    woodlark_order_sb #(
        .TRACKER_DEPTH (160)
    ) original (
        .clk (clk),
        .rst_n (rst_n),
        .wr_alloc (wr_alloc),
        .wreq_valid (wreq_valid),
        .wreq_idx (wreq_idx),
        .wreq_addr (wreq_addr),
        .wreq_full (wreq_full),
        .wreq_beats (wreq_beats),
        .np_push (np_push),
        .np_line_addr (np_line_addr),
        .np_lines (np_lines),
        .np_relaxed (np_relaxed),
        .rd_alloc (rd_alloc),
        .rd_free (rd_free),
        .rxrsp_valid (rxrsp_valid),
        .rxrsp_flit (rxrsp_flit),
        .rxdat_valid (rxdat_valid),
        .rxdat_flit (rxdat_flit),
        .write_line_take (write_line_take),
        .read_line_take (read_line_take),
        .data_job_take (data_job_take),
        .data_done (data_done),
        .data_done_idx (data_done_idx),
        .txrsp_ready (txrsp_ready),
        .log_busy (log_busy),
        .wr_alloc_idx (original_out[7:0]),
        .wr_alloc_ok (original_out[8]),
        .np_space (original_out[9]),
        .rd_alloc_idx (original_out[17:10]),
        .rd_alloc_ok (original_out[18]),
        .cdat_valid (original_out[19]),
        .cdat_idx (original_out[27:20]),
        .cdat_beat (original_out[28]),
        .cdat_data (original_out[284:29]),
        .cdat_err (original_out[286:285]),
        .cfail_valid (original_out[287]),
        .cfail_idx (original_out[295:288]),
        .sb_idle (original_out[296]),
        .chi_txsactive (original_out[297]),
        .ev_retry (original_out[298]),
        .ev_write_err (original_out[299]),
        .ev_read_err (original_out[300]),
        .ev_unexpected (original_out[301]),
        .ev_pcrd_grant (original_out[302]),
        .write_line_valid (original_out[303]),
        .write_line_idx (original_out[311:304]),
        .write_line_addr (original_out[357:312]),
        .write_line_full (original_out[358]),
        .write_line_beats (original_out[360:359]),
        .read_line_valid (original_out[361]),
        .read_line_idx (original_out[369:362]),
        .read_line_addr (original_out[415:370]),
        .data_job_valid (original_out[416]),
        .data_job_idx (original_out[424:417]),
        .data_job_dbid (original_out[436:425]),
        .data_job_home (original_out[447:437]),
        .data_job_beats (original_out[449:448]),
        .data_job_full (original_out[450]),
        .ack_send (original_out[451]),
        .ack_dbid (original_out[463:452]),
        .ack_home (original_out[474:464]),
        .log_request (original_out[475]),
        .log_index (original_out[483:476])
    );

    woodlark_order_sb_mutant #(
        .TRACKER_DEPTH (160)
    ) mutant (
        .clk (clk),
        .rst_n (rst_n),
        .wr_alloc (wr_alloc),
        .wreq_valid (wreq_valid),
        .wreq_idx (wreq_idx),
        .wreq_addr (wreq_addr),
        .wreq_full (wreq_full),
        .wreq_beats (wreq_beats),
        .np_push (np_push),
        .np_line_addr (np_line_addr),
        .np_lines (np_lines),
        .np_relaxed (np_relaxed),
        .rd_alloc (rd_alloc),
        .rd_free (rd_free),
        .rxrsp_valid (rxrsp_valid),
        .rxrsp_flit (rxrsp_flit),
        .rxdat_valid (rxdat_valid),
        .rxdat_flit (rxdat_flit),
        .write_line_take (write_line_take),
        .read_line_take (read_line_take),
        .data_job_take (data_job_take),
        .data_done (data_done),
        .data_done_idx (data_done_idx),
        .txrsp_ready (txrsp_ready),
        .log_busy (log_busy),
        .wr_alloc_idx (mutant_out[7:0]),
        .wr_alloc_ok (mutant_out[8]),
        .np_space (mutant_out[9]),
        .rd_alloc_idx (mutant_out[17:10]),
        .rd_alloc_ok (mutant_out[18]),
        .cdat_valid (mutant_out[19]),
        .cdat_idx (mutant_out[27:20]),
        .cdat_beat (mutant_out[28]),
        .cdat_data (mutant_out[284:29]),
        .cdat_err (mutant_out[286:285]),
        .cfail_valid (mutant_out[287]),
        .cfail_idx (mutant_out[295:288]),
        .sb_idle (mutant_out[296]),
        .chi_txsactive (mutant_out[297]),
        .ev_retry (mutant_out[298]),
        .ev_write_err (mutant_out[299]),
        .ev_read_err (mutant_out[300]),
        .ev_unexpected (mutant_out[301]),
        .ev_pcrd_grant (mutant_out[302]),
        .write_line_valid (mutant_out[303]),
        .write_line_idx (mutant_out[311:304]),
        .write_line_addr (mutant_out[357:312]),
        .write_line_full (mutant_out[358]),
        .write_line_beats (mutant_out[360:359]),
        .read_line_valid (mutant_out[361]),
        .read_line_idx (mutant_out[369:362]),
        .read_line_addr (mutant_out[415:370]),
        .data_job_valid (mutant_out[416]),
        .data_job_idx (mutant_out[424:417]),
        .data_job_dbid (mutant_out[436:425]),
        .data_job_home (mutant_out[447:437]),
        .data_job_beats (mutant_out[449:448]),
        .data_job_full (mutant_out[450]),
        .ack_send (mutant_out[451]),
        .ack_dbid (mutant_out[463:452]),
        .ack_home (mutant_out[474:464]),
        .log_request (mutant_out[475]),
        .log_index (mutant_out[483:476])
    );

    // Input rule from the line splitter: rd_alloc is its registered go, which needs a current
    // request taken from its header queue, so a read line is never allocated in the cycle of the
    // push of its own request. The splitter allocates exactly np_lines lines for each request (one
    // for np_lines 0) and in push order, so this is the scoreboard's own fill pointer still short of
    // its tail whenever an allocation is taken.
`ifndef ALLOCATION_ON_PUSH
    always @* begin
        if (rd_alloc && original.rd_alloc_ok) begin
            assume (original.np_fill != original.np_tail);
        end
    end
`endif

    // Lemmas over the state that the mutant can reach. Slot 3's first line differs only between a
    // push and the slot's first allocation, when no walk can read it, and everything that np_first
    // feeds is equal. The other registers of the two copies are matched by scorr before pdr runs.
    reg lemmas_hold;
    integer slot;

    always @* begin
        lemmas_hold = 1'b1;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (slot != 3 && mutant.np_first[slot] != original.np_first[slot]) begin
                lemmas_hold = 1'b0;
            end
        end
        if (mutant.np_first[3] != original.np_first[3] &&
            (original.np_allocated[3] != 7'd0 || original.np_issued[3] != 7'd0)) begin
            lemmas_hold = 1'b0;
        end
        if (mutant.walk_first != original.walk_first) begin
            lemmas_hold = 1'b0;
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (mutant.read_queue_index[slot] != original.read_queue_index[slot]) begin
                lemmas_hold = 1'b0;
            end
        end
        if (mutant.read_issued != original.read_issued || mutant.read_beat0 != original.read_beat0 ||
            mutant.read_beat1 != original.read_beat1 || mutant.read_failed != original.read_failed) begin
            lemmas_hold = 1'b0;
        end
        if (mutant.rsp_dropped != original.rsp_dropped || mutant.dat_dropped != original.dat_dropped ||
            mutant.unexpected_pending != original.unexpected_pending) begin
            lemmas_hold = 1'b0;
        end
    end

    // Outputs, and outputs with the lemmas
    always @* begin
        assert (mutant_out == original_out);
`ifndef OUTPUTS_ONLY
        assert (mutant_out == original_out && lemmas_hold);
`endif
    end

endmodule
