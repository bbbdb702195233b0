// Completion builder. It walks the read ring in allocation order, prefetching completion table
// rows, and dispatches each line once both of its beats are committed (or a RetryAck failed it):
// a CplD reads both beats through the completion buffer, while a UR or CA Cpl, and every later
// line of a TLP that ended in one, needs no data. Beats are rotated by the first DW of the line
// and merged with the next beat, so the first requested DW lands in DW 0 of the first beat. An
// entry is freed when its last beat (or its descriptor, for a line without data) leaves.
module woodlark_cpl_build #(
    parameter TRACKER_DEPTH = 256
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  cfg_completer_id,

    // Read ring
    input  wire         rd_alloc,
    output reg          rd_free,

    // Completion table
    output wire         ctab_rd_valid,
    input  wire         ctab_rd_ready,
    output wire [7:0]   ctab_rd_idx,
    input  wire         ctab_rdata_valid,
    input  wire [63:0]  ctab_rdata,

    // Arrivals
    input  wire         cfail_valid,
    input  wire [7:0]   cfail_idx,
    input  wire [1:0]   cbuf_done_valid,
    input  wire [15:0]  cbuf_done_idx,
    input  wire [3:0]   cbuf_done_err,

    // Completion buffer reads
    output reg          cbuf_rd_valid,
    input  wire         cbuf_rd_ready,
    output reg  [7:0]   cbuf_rd_idx,
    output reg          cbuf_rd_beat,
    output reg  [3:0]   cbuf_rd_tag,
    input  wire         cbuf_rdata_valid,
    output wire         cbuf_rdata_ready,
    input  wire [255:0] cbuf_rdata,
    input  wire [3:0]   cbuf_rdata_tag,

    // Completion beats to the transmit port
    output reg          cpl_valid,
    input  wire         cpl_ready,
    output reg          cpl_sop,
    output reg          cpl_eop,
    output reg  [95:0]  cpl_hdr,
    output reg  [255:0] cpl_data,
    output reg  [7:0]   cpl_dwen
);

    localparam DEPTH = TRACKER_DEPTH;
    localparam KIND_CPLD = 2'd0;
    localparam KIND_UR = 2'd1;
    localparam KIND_CA = 2'd2;
    localparam KIND_SKIP = 2'd3;
    localparam DESC_DEPTH = 8;
    localparam [7:0] LAST_IDX = DEPTH - 1;

    // Row prefetch
    reg  [8:0]  alloc_pending;
    reg  [7:0]  fetch_idx;
    reg  [2:0]  row_reserved;
    reg  [2:0]  row_count;
    reg  [1:0]  row_write_ptr;
    reg  [1:0]  row_read_ptr;
    reg  [61:0] rows [0:3];
    wire        fetch;

    assign ctab_rd_valid = (alloc_pending != 9'd0) && (row_reserved != 3'd4);
    assign ctab_rd_idx = fetch_idx;
    assign fetch = ctab_rd_valid & ctab_rd_ready;

    // Per-entry arrival flags
    reg  [DEPTH-1:0] have_low;
    reg  [DEPTH-1:0] have_high;
    reg  [DEPTH-1:0] poisoned;
    reg  [DEPTH-1:0] aborted;
    wire [255:0]     done_bank0;
    wire [255:0]     done_bank1;
    wire [255:0]     failed;
    wire [255:0]     beat_low;
    wire [255:0]     beat_high;
    wire [255:0]     data_error;
    wire [255:0]     abort_error;
    wire [255:0]     retired;

    // Dispatch
    reg  [7:0]  head_idx;
    reg         dispatch_phase;
    reg         draining;
    wire [61:0] row;
    wire        row_valid;
    wire        row_ready;
    wire        row_ur;
    wire        row_last;
    wire [1:0]  kind;
    wire        request_free;
    wire        desc_free;
    wire        step;
    wire        push_desc;
    wire        pop_row;
    wire [7:0]  head_next;

    // Descriptors
    reg  [62:0] desc [0:DESC_DEPTH-1];
    reg  [2:0]  desc_write_ptr;
    reg  [2:0]  desc_read_ptr;
    reg  [3:0]  desc_count;
    wire [62:0] head_desc;
    wire        desc_valid;
    wire [1:0]  desc_kind;
    wire        desc_poisoned;
    wire [3:0]  first_dw;
    wire [4:0]  dw_count;
    wire        pop_desc;

    // Beat pipeline
    reg          x_valid;
    reg  [255:0] x_data;
    reg  [3:0]   x_tag;
    reg          r_valid;
    reg  [255:0] r_data;
    reg          r_beat;
    reg          p_valid;
    reg  [255:0] p_data;
    reg          p_beat;
    wire         ready_x;
    wire         ready_r;
    wire         ready_p;
    wire [511:0] doubled;
    wire [255:0] rotated;

    // Output
    wire         out_free;
    wire         upper_half;
    wire         emit;
    wire         need_next;
    wire         take_beat;
    wire         load_data;
    wire         load_cpl;
    wire         free_entry;
    wire [3:0]   emit_dws;
    wire [7:0]   emit_dwen;
    wire [7:0]   from_next;
    wire [255:0] merged;
    wire [95:0]  header;
    wire [2:0]   status;

    genvar lane;

    // Row prefetch and row queue
    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_pending <= 9'd0;
            fetch_idx <= 8'd0;
            row_reserved <= 3'd0;
            row_count <= 3'd0;
            row_write_ptr <= 2'd0;
            row_read_ptr <= 2'd0;
        end else begin
            if (rd_alloc && !fetch) begin
                alloc_pending <= alloc_pending + 9'd1;
            end else if (!rd_alloc && fetch) begin
                alloc_pending <= alloc_pending - 9'd1;
            end
            if (fetch) begin
                fetch_idx <= (fetch_idx == LAST_IDX) ? 8'd0 : fetch_idx + 8'd1;
            end
            if (fetch && !pop_row) begin
                row_reserved <= row_reserved + 3'd1;
            end else if (!fetch && pop_row) begin
                row_reserved <= row_reserved - 3'd1;
            end
            if (ctab_rdata_valid && !pop_row) begin
                row_count <= row_count + 3'd1;
            end else if (!ctab_rdata_valid && pop_row) begin
                row_count <= row_count - 3'd1;
            end
            if (ctab_rdata_valid) begin
                row_write_ptr <= row_write_ptr + 2'd1;
            end
            if (pop_row) begin
                row_read_ptr <= row_read_ptr + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (ctab_rdata_valid) begin
            rows[row_write_ptr] <= ctab_rdata[61:0];
        end
    end

    // Arrival flags. Bank 0 holds beat 0 of even entries and beat 1 of odd ones.
    // The indices are not reset, so each decode is selected by its valid to keep
    // an unknown index out of the flags in four-state simulation.
    assign done_bank0 = cbuf_done_valid[0] ? (256'd1 << cbuf_done_idx[7:0]) : 256'd0;
    assign done_bank1 = cbuf_done_valid[1] ? (256'd1 << cbuf_done_idx[15:8]) : 256'd0;
    assign failed = cfail_valid ? (256'd1 << cfail_idx) : 256'd0;
    assign beat_low = (cbuf_done_idx[0] ? 256'd0 : done_bank0) | (cbuf_done_idx[8] ? done_bank1 : 256'd0) | failed;
    assign beat_high = (cbuf_done_idx[0] ? done_bank0 : 256'd0) | (cbuf_done_idx[8] ? 256'd0 : done_bank1) | failed;
    assign data_error = ((cbuf_done_err[1:0] == 2'b10) ? done_bank0 : 256'd0) | ((cbuf_done_err[3:2] == 2'b10) ? done_bank1 : 256'd0);
    assign abort_error = ((cbuf_done_err[1:0] == 2'b11) ? done_bank0 : 256'd0) | ((cbuf_done_err[3:2] == 2'b11) ? done_bank1 : 256'd0) | failed;
    assign retired = pop_row ? (256'd1 << head_idx) : 256'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            have_low <= {DEPTH{1'b0}};
            have_high <= {DEPTH{1'b0}};
            poisoned <= {DEPTH{1'b0}};
            aborted <= {DEPTH{1'b0}};
        end else begin
            have_low <= (have_low & ~retired[DEPTH-1:0]) | beat_low[DEPTH-1:0];
            have_high <= (have_high & ~retired[DEPTH-1:0]) | beat_high[DEPTH-1:0];
            poisoned <= (poisoned & ~retired[DEPTH-1:0]) | data_error[DEPTH-1:0];
            aborted <= (aborted & ~retired[DEPTH-1:0]) | abort_error[DEPTH-1:0];
        end
    end

    // Dispatch of the head row
    assign row = rows[row_read_ptr];
    assign row_valid = row_count != 3'd0;
    assign row_ur = row[61];
    assign row_last = row[60];
    assign row_ready = row_ur | (have_low[head_idx] & have_high[head_idx]);
    assign kind = draining ? KIND_SKIP : row_ur ? KIND_UR : aborted[head_idx] ? KIND_CA : KIND_CPLD;
    assign request_free = ~cbuf_rd_valid | cbuf_rd_ready;
    assign desc_free = desc_count != DESC_DEPTH;
    assign step = row_valid & row_ready & desc_free & (request_free | (kind != KIND_CPLD));
    assign push_desc = step & ((kind != KIND_CPLD) | ~dispatch_phase);
    assign pop_row = step & ((kind != KIND_CPLD) | dispatch_phase);
    assign head_next = (head_idx == LAST_IDX) ? 8'd0 : head_idx + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_idx <= 8'd0;
            dispatch_phase <= 1'b0;
            draining <= 1'b0;
            cbuf_rd_valid <= 1'b0;
        end else begin
            if (step && (kind == KIND_CPLD)) begin
                dispatch_phase <= ~dispatch_phase;
            end
            if (pop_row) begin
                head_idx <= head_next;
            end
            if (pop_row && draining && row_last) begin
                draining <= 1'b0;
            end else if (pop_row && ((kind == KIND_UR) || (kind == KIND_CA)) && !row_last) begin
                draining <= 1'b1;
            end
            if (request_free) begin
                cbuf_rd_valid <= step & (kind == KIND_CPLD);
            end
        end
    end

    // Beat request, tagged with its beat and the line's DW rotation
    always @(posedge clk) begin
        if (request_free) begin
            cbuf_rd_idx <= head_idx;
            cbuf_rd_beat <= dispatch_phase;
            cbuf_rd_tag <= {dispatch_phase, row[52:50]};
        end
    end

    // Descriptor queue
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_write_ptr <= 3'd0;
            desc_read_ptr <= 3'd0;
            desc_count <= 4'd0;
        end else begin
            if (push_desc) begin
                desc_write_ptr <= desc_write_ptr + 3'd1;
            end
            if (pop_desc) begin
                desc_read_ptr <= desc_read_ptr + 3'd1;
            end
            if (push_desc && !pop_desc) begin
                desc_count <= desc_count + 4'd1;
            end else if (!push_desc && pop_desc) begin
                desc_count <= desc_count - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (push_desc) begin
            desc[desc_write_ptr] <= {kind, poisoned[head_idx], row[59:0]};
        end
    end

    assign head_desc = desc[desc_read_ptr];
    assign desc_valid = desc_count != 4'd0;
    assign desc_kind = head_desc[62:61];
    assign desc_poisoned = head_desc[60];
    assign first_dw = head_desc[53:50];
    assign dw_count = head_desc[49:45];

    // Beat pipeline: capture, rotate, then merge into the output register
    assign ready_p = ~p_valid | take_beat;
    assign ready_r = ~r_valid | ready_p;
    assign ready_x = ~x_valid | ready_r;
    assign cbuf_rdata_ready = ready_x;

    assign doubled = {x_data, x_data};
    assign rotated = doubled[{1'b0, x_tag[2:0], 5'd0} +: 256];

    always @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
            r_valid <= 1'b0;
            p_valid <= 1'b0;
        end else begin
            if (ready_x) begin
                x_valid <= cbuf_rdata_valid;
            end
            if (ready_r) begin
                r_valid <= x_valid;
            end
            if (ready_p) begin
                p_valid <= r_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (ready_x && cbuf_rdata_valid) begin
            x_data <= cbuf_rdata;
            x_tag <= cbuf_rdata_tag;
        end
        if (ready_r && x_valid) begin
            r_data <= rotated;
            r_beat <= x_tag[3];
        end
        if (ready_p && r_valid) begin
            p_data <= r_data;
            p_beat <= r_beat;
        end
    end

    // Completion beat selection
    assign out_free = ~cpl_valid | cpl_ready;
    assign upper_half = first_dw[3];
    assign emit = p_beat ? (upper_half | (dw_count > 5'd8)) : ~upper_half;
    assign need_next = ~p_beat & emit;
    assign take_beat = desc_valid & (desc_kind == KIND_CPLD) & p_valid & (~emit | out_free) & (~need_next | r_valid);
    assign load_data = take_beat & emit;
    assign load_cpl = desc_valid & ((desc_kind == KIND_UR) | (desc_kind == KIND_CA)) & out_free;
    assign pop_desc = (take_beat & p_beat) | load_cpl | (desc_valid & (desc_kind == KIND_SKIP));
    assign free_entry = pop_desc;

    assign emit_dws = p_beat ? (upper_half ? dw_count[3:0] : dw_count[3:0] - 4'd8) : ((dw_count > 5'd8) ? 4'd8 : dw_count[3:0]);
    assign emit_dwen = ~(8'hff << emit_dws);

    // Lanes at and above 8 - rotation come from the following beat
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : merge_lane
            assign from_next[lane] = ~p_beat & ({1'b0, first_dw[2:0]} + lane >= 4'd8);
            assign merged[lane*32 +: 32] = from_next[lane] ? r_data[lane*32 +: 32] : p_data[lane*32 +: 32];
        end
    endgenerate

    // Completion header
    assign status = (desc_kind == KIND_UR) ? 3'b001 : (desc_kind == KIND_CA) ? 3'b100 : 3'b000;
    assign header[31:29] = (desc_kind == KIND_CPLD) ? 3'b010 : 3'b000;
    assign header[28:24] = 5'b01010;
    assign header[23] = head_desc[25];
    assign header[22:20] = head_desc[56:54];
    assign header[19] = head_desc[24];
    assign header[18] = head_desc[59];
    assign header[17:15] = 3'b000;
    assign header[14] = desc_poisoned & (desc_kind == KIND_CPLD);
    assign header[13:12] = head_desc[58:57];
    assign header[11:10] = 2'b00;
    assign header[9:0] = (desc_kind == KIND_CPLD) ? {5'd0, dw_count} : 10'd0;
    assign header[63:48] = cfg_completer_id;
    assign header[47:45] = status;
    assign header[44] = 1'b0;
    assign header[43:32] = head_desc[37:26];
    assign header[95:80] = head_desc[15:0];
    assign header[79:72] = head_desc[23:16];
    assign header[71] = 1'b0;
    assign header[70:64] = head_desc[44:38];

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
            rd_free <= 1'b0;
        end else begin
            if (out_free) begin
                cpl_valid <= load_data | load_cpl;
            end
            rd_free <= free_entry;
        end
    end

    always @(posedge clk) begin
        if (load_data) begin
            cpl_sop <= ~p_beat | upper_half;
            cpl_eop <= p_beat | (dw_count <= 5'd8);
            cpl_hdr <= header;
            cpl_data <= merged;
            cpl_dwen <= emit_dwen;
        end else if (load_cpl) begin
            cpl_sop <= 1'b1;
            cpl_eop <= 1'b1;
            cpl_hdr <= header;
            cpl_dwen <= 8'd0;
        end
    end

endmodule
