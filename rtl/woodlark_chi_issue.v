// CHI issue unit. It arbitrates the REQ channel between the scoreboard's write and read
// line queues, alternating when both wait, and builds every transmit flit. Write data jobs
// read their byte enables from the write table and their beats from the write buffer into a
// small data queue, so that a TXDAT credit is spent only when the beat is in hand. A full line
// needs no table read, and a line with bytes in one half only is a 32-byte write whose one beat
// alone is read and sent.
module woodlark_chi_issue (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [10:0]  cfg_src_id,
    input  wire [10:0]  cfg_tgt_id,
    input  wire [3:0]   cfg_memattr,
    input  wire         cfg_snpattr,
    input  wire [3:0]   cfg_qos,

    input  wire         write_line_valid,
    input  wire [7:0]   write_line_idx,
    input  wire [51:6]  write_line_addr,
    input  wire         write_line_full,
    input  wire [1:0]   write_line_beats,
    output wire         write_line_take,

    input  wire         read_line_valid,
    input  wire [7:0]   read_line_idx,
    input  wire [51:6]  read_line_addr,
    output wire         read_line_take,

    input  wire         data_job_valid,
    input  wire [7:0]   data_job_idx,
    input  wire [11:0]  data_job_dbid,
    input  wire [10:0]  data_job_home,
    input  wire [1:0]   data_job_beats,
    input  wire         data_job_full,
    output wire         data_job_take,
    output reg          data_done,
    output reg  [7:0]   data_done_idx,

    input  wire         ack_send,
    input  wire [11:0]  ack_dbid,
    input  wire [10:0]  ack_home,

    input  wire         log_request,
    input  wire [7:0]   log_index,
    output wire         log_busy,

    output reg          wbuf_rd_valid,
    input  wire         wbuf_rd_ready,
    output reg  [7:0]   wbuf_rd_idx,
    output reg          wbuf_rd_beat,
    input  wire         wbuf_rdata_valid,
    input  wire [255:0] wbuf_rdata,

    output reg          wtab_rd_valid,
    input  wire         wtab_rd_ready,
    output reg  [7:0]   wtab_rd_idx,
    input  wire         wtab_rdata_valid,
    input  wire [127:0] wtab_rdata,

    output reg          ev_err_addr_valid,
    output reg  [51:6]  ev_err_addr,

    input  wire         txreq_ready,
    output wire         txreq_send,
    output wire [151:0] txreq_flit,
    output wire         txrsp_send,
    output wire [72:0]  txrsp_flit,
    input  wire         txdat_ready,
    output wire         txdat_send,
    output wire [381:0] txdat_flit
);

    // A job holds its slot for at least 7 cycles from take to its last beat, so eight slots
    // carry one single-beat job a cycle
    localparam JOB_DEPTH = 8;

    // A table read holds its tag for 5 cycles, so eight tags keep one read a cycle going
    localparam TAG_DEPTH = 8;

    // Beats in flight from the write buffer plus beats queued. Six covers a write buffer read
    // latency of up to four cycles at one beat a cycle.
    localparam DATA_DEPTH = 6;

    integer j;

    // REQ arbitration: after a write, a waiting read goes first, and after a read a waiting write
    reg         prefer_read;

    wire        choose_read = read_line_valid && (!write_line_valid || prefer_read);
    wire [7:0]  request_index = choose_read ? read_line_idx : write_line_idx;
    wire [45:0] request_line = choose_read ? read_line_addr : write_line_addr;
    wire [6:0]  request_opcode = choose_read ? 7'h03 : (write_line_full ? 7'h19 : 7'h18);
    wire        request_half = !choose_read && write_line_beats != 2'b11;
    wire [2:0]  request_size = request_half ? 3'd5 : 3'd6;
    wire        request_upper = request_half && !write_line_beats[0];

    assign txreq_send = txreq_ready && (write_line_valid || read_line_valid);
    assign write_line_take = txreq_send && !choose_read;
    assign read_line_take = txreq_send && choose_read;

    // REQ fields from TraceTag down to QoS
    assign txreq_flit = {
        1'b0,
        2'b00,
        !choose_read,
        1'b0,
        8'd0,
        1'b0,
        cfg_snpattr,
        cfg_memattr,
        4'd0,
        2'b00,
        1'b1,
        1'b0,
        1'b1,
        request_line,
        request_upper,
        5'd0,
        request_size,
        request_opcode,
        12'd0,
        1'b0,
        11'd0,
        3'd0,
        choose_read,
        request_index,
        cfg_src_id,
        cfg_tgt_id,
        cfg_qos
    };

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_read <= 1'b0;
        end else if (txreq_send) begin
            prefer_read <= !choose_read;
        end
    end

    // CompAck
    assign txrsp_send = ack_send;
    assign txrsp_flit = {
        1'b0,
        2'b00,
        4'd0,
        12'd0,
        3'd0,
        3'd0,
        3'd0,
        2'b00,
        5'h02,
        ack_dbid,
        cfg_src_id,
        ack_home,
        cfg_qos
    };

    // Write data jobs
    reg  [7:0]  job_index [0:JOB_DEPTH-1];
    reg  [11:0] job_dbid [0:JOB_DEPTH-1];
    reg  [10:0] job_home [0:JOB_DEPTH-1];
    reg  [63:0] job_enables [0:JOB_DEPTH-1];
    reg  [1:0]  job_beats [0:JOB_DEPTH-1];
    reg  [JOB_DEPTH-1:0] job_enables_valid;
    reg  [JOB_DEPTH-1:0] job_line_full;
    reg  [3:0]  job_in;
    reg  [3:0]  job_send;
    reg  [3:0]  job_table;
    reg  [3:0]  job_read;
    reg         read_second;
    reg         send_second;

    wire [2:0]  send_slot = job_send[2:0];
    wire        job_full = job_in[3] != job_send[3] && job_in[2:0] == job_send[2:0];

    assign data_job_take = data_job_valid && !job_full;

    // Table reads, each with a tag so that the in-order responses find their job or the log
    reg         tag_log [0:TAG_DEPTH-1];
    reg  [2:0]  tag_slot [0:TAG_DEPTH-1];
    reg  [3:0]  tag_in;
    reg  [3:0]  tag_out;
    reg         log_pending;
    reg  [7:0]  log_pending_index;
    reg  [2:0]  log_outstanding;

    wire        tag_room = !(tag_in[3] != tag_out[3] && tag_in[2:0] == tag_out[2:0]);
    wire        table_job_waiting = job_table != job_in;
    wire        table_job_full = job_line_full[job_table[2:0]];
    wire        table_load = (!wtab_rd_valid || wtab_rd_ready) && tag_room && (log_pending || (table_job_waiting && !table_job_full));
    wire        table_skip = table_job_waiting && table_job_full;
    wire        table_load_log = table_load && log_pending;
    wire        table_load_job = table_load && !log_pending;
    wire        response_log = tag_log[tag_out[2:0]];
    wire [2:0]  response_slot = tag_slot[tag_out[2:0]];

    assign log_busy = log_pending || log_outstanding != 3'd0;

    // Buffer reads and the data queue
    reg  [255:0] data_queue [0:DATA_DEPTH-1];
    reg  [2:0]   data_in;
    reg  [2:0]   data_out;
    reg  [2:0]   data_count;
    reg  [2:0]   data_reserved;

    wire        buffer_load = (!wbuf_rd_valid || wbuf_rd_ready) && job_read != job_in && data_reserved < DATA_DEPTH;
    wire [2:0]  read_slot = job_read[2:0];

    // Beat order within a job: beat 0 first when the line has it, and a job ends on its last beat
    wire [1:0]  read_beats = job_beats[read_slot];
    wire        read_beat = read_second || !read_beats[0];
    wire        read_last = read_second || read_beats != 2'b11;

    assign txdat_send = txdat_ready && data_count != 3'd0 && job_enables_valid[send_slot];

    wire [63:0] send_enables = job_enables[send_slot];
    wire [1:0]  send_beats = job_beats[send_slot];
    wire        send_beat = send_second || !send_beats[0];
    wire        send_last = send_second || send_beats != 2'b11;

    // DAT fields from Data down to QoS
    assign txdat_flit = {
        data_queue[data_out],
        send_beat ? send_enables[63:32] : send_enables[31:0],
        1'b0,
        2'b00,
        8'd0,
        2'b00,
        send_beat,
        1'b0,
        2'b00,
        12'd0,
        3'd0,
        4'd0,
        3'd0,
        2'b00,
        4'h3,
        11'd0,
        job_dbid[send_slot],
        cfg_src_id,
        job_home[send_slot],
        cfg_qos
    };

    always @(posedge clk) begin
        if (!rst_n) begin
            job_in <= 4'd0;
            job_send <= 4'd0;
            job_table <= 4'd0;
            job_read <= 4'd0;
            read_second <= 1'b0;
            send_second <= 1'b0;
            job_enables_valid <= {JOB_DEPTH{1'b0}};
            tag_in <= 4'd0;
            tag_out <= 4'd0;
            log_pending <= 1'b0;
            log_outstanding <= 3'd0;
            wtab_rd_valid <= 1'b0;
            wbuf_rd_valid <= 1'b0;
            data_in <= 3'd0;
            data_out <= 3'd0;
            data_count <= 3'd0;
            data_reserved <= 3'd0;
            data_done <= 1'b0;
            data_done_idx <= 8'd0;
            ev_err_addr_valid <= 1'b0;
            ev_err_addr <= 46'd0;
            wtab_rd_idx <= 8'd0;
            wbuf_rd_idx <= 8'd0;
            wbuf_rd_beat <= 1'b0;
        end else begin
            // Jobs in and out
            if (data_job_take) begin
                job_in <= job_in + 4'd1;
            end
            for (j = 0; j < JOB_DEPTH; j = j + 1) begin
                if (data_job_take && {29'd0, job_in[2:0]} == j) begin
                    job_enables_valid[j] <= data_job_full;
                end else if (wtab_rdata_valid && !response_log && {29'd0, response_slot} == j) begin
                    job_enables_valid[j] <= 1'b1;
                end
            end

            // Table requests
            if (table_load) begin
                wtab_rd_valid <= 1'b1;
                wtab_rd_idx <= log_pending ? log_pending_index : job_index[job_table[2:0]];
                tag_in <= tag_in + 4'd1;
            end else if (wtab_rd_ready) begin
                wtab_rd_valid <= 1'b0;
            end
            if (table_load_job || table_skip) begin
                job_table <= job_table + 4'd1;
            end
            if (wtab_rdata_valid) begin
                tag_out <= tag_out + 4'd1;
            end
            if (log_request) begin
                log_pending <= 1'b1;
            end else if (table_load_log) begin
                log_pending <= 1'b0;
            end
            log_outstanding <= log_outstanding + {2'd0, table_load_log} - {2'd0, wtab_rdata_valid && response_log};
            ev_err_addr_valid <= wtab_rdata_valid && response_log;
            if (wtab_rdata_valid && response_log) begin
                ev_err_addr <= wtab_rdata[45:0];
            end

            // Buffer requests
            if (buffer_load) begin
                wbuf_rd_valid <= 1'b1;
                wbuf_rd_idx <= job_index[read_slot];
                wbuf_rd_beat <= read_beat;
                read_second <= !read_last;
                if (read_last) begin
                    job_read <= job_read + 4'd1;
                end
            end else if (wbuf_rd_ready) begin
                wbuf_rd_valid <= 1'b0;
            end

            // Data queue
            if (wbuf_rdata_valid) begin
                data_in <= data_in == DATA_DEPTH - 1 ? 3'd0 : data_in + 3'd1;
            end
            if (txdat_send) begin
                data_out <= data_out == DATA_DEPTH - 1 ? 3'd0 : data_out + 3'd1;
            end
            data_count <= data_count + {2'd0, wbuf_rdata_valid} - {2'd0, txdat_send};
            data_reserved <= data_reserved + {2'd0, buffer_load} - {2'd0, txdat_send};

            // Beats out
            data_done <= txdat_send && send_last;
            if (txdat_send && send_last) begin
                data_done_idx <= job_index[send_slot];
            end
            if (txdat_send) begin
                send_second <= !send_last;
                if (send_last) begin
                    job_send <= job_send + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (data_job_take) begin
            job_index[job_in[2:0]] <= data_job_idx;
            job_dbid[job_in[2:0]] <= data_job_dbid;
            job_home[job_in[2:0]] <= data_job_home;
            job_beats[job_in[2:0]] <= data_job_beats;
            job_line_full[job_in[2:0]] <= data_job_full;
        end
        if (data_job_take && data_job_full) begin
            job_enables[job_in[2:0]] <= {64{1'b1}};
        end
        if (wtab_rdata_valid && !response_log) begin
            job_enables[response_slot] <= wtab_rdata[109:46];
        end
        if (table_load) begin
            tag_log[tag_in[2:0]] <= log_pending;
            tag_slot[tag_in[2:0]] <= job_table[2:0];
        end
        if (log_request) begin
            log_pending_index <= log_index;
        end
        if (wbuf_rdata_valid) begin
            data_queue[data_in] <= wbuf_rdata;
        end
    end

endmodule
