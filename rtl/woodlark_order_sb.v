// Ordering scoreboard. Write lines take ring entries in arrival order and issue in that order,
// except that a line which must wait for an older write to its line steps aside into a park
// queue, so the lines behind it keep issuing, and goes from there once its wait has ended.
// Writes are observed when Comp arrives; the observation pointer follows the oldest unobserved
// write and CompAck leaves in ring order behind it. Each non-posted TLP is held as a descriptor
// with the write tail at push as its boundary, and its read lines are released once the pointer
// has reached that boundary (a sticky bit), or at once when the TLP is relaxed-ordered.
module woodlark_order_sb #(
    parameter TRACKER_DEPTH = 256
) (
    input  wire         clk,
    input  wire         rst_n,

    output wire [7:0]   wr_alloc_idx,
    output reg          wr_alloc_ok,
    input  wire         wr_alloc,

    input  wire         wreq_valid,
    input  wire [7:0]   wreq_idx,
    input  wire [51:6]  wreq_addr,
    input  wire         wreq_full,
    input  wire [1:0]   wreq_beats,

    input  wire         np_push,
    input  wire [51:6]  np_line_addr,
    input  wire [6:0]   np_lines,
    input  wire         np_relaxed,
    output reg          np_space,

    output wire [7:0]   rd_alloc_idx,
    output reg          rd_alloc_ok,
    input  wire         rd_alloc,
    input  wire         rd_free,

    output reg          cdat_valid,
    output reg  [7:0]   cdat_idx,
    output reg          cdat_beat,
    output reg  [255:0] cdat_data,
    output reg  [1:0]   cdat_err,
    output reg          cfail_valid,
    output reg  [7:0]   cfail_idx,

    output reg          sb_idle,
    output reg          chi_txsactive,

    output reg          ev_retry,
    output reg          ev_write_err,
    output reg          ev_read_err,
    output reg          ev_unexpected,
    output reg          ev_pcrd_grant,

    input  wire         rxrsp_valid,
    input  wire [72:0]  rxrsp_flit,
    input  wire         rxdat_valid,
    input  wire [381:0] rxdat_flit,

    output wire         write_line_valid,
    output wire [7:0]   write_line_idx,
    output wire [51:6]  write_line_addr,
    output wire         write_line_full,
    output wire [1:0]   write_line_beats,
    input  wire         write_line_take,

    output wire         read_line_valid,
    output wire [7:0]   read_line_idx,
    output wire [51:6]  read_line_addr,
    input  wire         read_line_take,

    output reg          data_job_valid,
    output reg  [7:0]   data_job_idx,
    output wire [11:0]  data_job_dbid,
    output wire [10:0]  data_job_home,
    output wire [1:0]   data_job_beats,
    output wire         data_job_full,
    input  wire         data_job_take,
    input  wire         data_done,
    input  wire [7:0]   data_done_idx,

    input  wire         txrsp_ready,
    output wire         ack_send,
    output wire [11:0]  ack_dbid,
    output wire [10:0]  ack_home,

    output reg          log_request,
    output reg  [7:0]   log_index,
    input  wire         log_busy
);

    localparam DEPTH = TRACKER_DEPTH;

    // The REQ queue bounds the entries between allocation and leaving it (issued or parked),
    // because wreq has no ready. The park queue covers one waiting line every 8 cycles, each
    // waiting about a round trip of D - 76 cycles plus 10, with four slots to spare.
    localparam WRITE_QUEUE_DEPTH = 16;
    localparam PARK_DEPTH = (DEPTH - 66 + 7) / 8 + 4;
    localparam READ_QUEUE_DEPTH = 4;
    localparam NP_DEPTH = 16;

    integer e;
    integer s;
    integer g;

    // Ring pointer arithmetic
    function automatic [8:0] ring_next;
        input [8:0] pointer;
        begin
            if ({1'b0, pointer[7:0]} == DEPTH - 1) begin
                ring_next = {~pointer[8], 8'd0};
            end else begin
                ring_next = {pointer[8], pointer[7:0] + 8'd1};
            end
        end
    endfunction

    function automatic [8:0] ring_distance;
        input [8:0] later;
        input [8:0] earlier;
        begin
            if (later[8] == earlier[8]) begin
                ring_distance = {1'b0, later[7:0]} - {1'b0, earlier[7:0]};
            end else begin
                ring_distance = {1'b0, later[7:0]} + DEPTH - {1'b0, earlier[7:0]};
            end
        end
    endfunction

    // One-hot entry select from two 16-way predecodes
    function automatic [255:0] decode;
        input [7:0] index;
        reg   [15:0] high;
        reg   [15:0] low;
        integer k;
        begin
            high = 16'd1 << index[7:4];
            low = 16'd1 << index[3:0];
            for (k = 0; k < 256; k = k + 1) begin
                decode[k] = high[k / 16] && low[k % 16];
            end
        end
    endfunction

    // Lowest set bit, as a tree of four-way stages
    function automatic [1:0] first_of_four;
        input [3:0] bits;
        begin
            first_of_four[1] = !bits[0] && !bits[1];
            first_of_four[0] = !bits[0] && (bits[1] || !bits[2]);
        end
    endfunction

    function automatic [3:0] first_of_sixteen;
        input [15:0] bits;
        reg   [3:0] quad_any;
        reg   [1:0] quad;
        begin
            quad_any[0] = |bits[3:0];
            quad_any[1] = |bits[7:4];
            quad_any[2] = |bits[11:8];
            quad_any[3] = |bits[15:12];
            quad = first_of_four(quad_any);
            first_of_sixteen = {quad, first_of_four(bits[quad*4 +: 4])};
        end
    endfunction

    // Response decode, first stage
    reg         rsp_valid;
    reg         rsp_dbid_resp;
    reg         rsp_comp;
    reg         rsp_comp_dbid;
    reg         rsp_retry;
    reg         rsp_pcrd;
    reg         rsp_read_ring;
    reg         rsp_index_ok;
    reg  [7:0]  rsp_index;
    reg         rsp_error;
    reg  [11:0] rsp_dbid;
    reg  [10:0] rsp_home;

    reg          dat_valid;
    reg          dat_match;
    reg  [7:0]   dat_index;
    reg          dat_beat;
    reg  [1:0]   dat_resp_err;
    reg  [255:0] dat_data;

    wire [4:0]  rxrsp_opcode = rxrsp_flit[42:38];
    wire [11:0] rxrsp_txnid = rxrsp_flit[37:26];
    wire [3:0]  rxdat_opcode = rxdat_flit[52:49];
    wire [11:0] rxdat_txnid = rxdat_flit[37:26];
    wire [1:0]  rxdat_data_id = rxdat_flit[80:79];

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            dat_valid <= 1'b0;
        end else begin
            rsp_valid <= rxrsp_valid;
            dat_valid <= rxdat_valid;
        end
    end

    always @(posedge clk) begin
        if (rxrsp_valid) begin
            rsp_dbid_resp <= rxrsp_opcode == 5'h06;
            rsp_comp <= rxrsp_opcode == 5'h04;
            rsp_comp_dbid <= rxrsp_opcode == 5'h05;
            rsp_retry <= rxrsp_opcode == 5'h03;
            rsp_pcrd <= rxrsp_opcode == 5'h07;
            rsp_read_ring <= rxrsp_txnid[8];
            rsp_index_ok <= rxrsp_txnid[11:9] == 3'd0 && {1'b0, rxrsp_txnid[7:0]} < DEPTH;
            rsp_index <= rxrsp_txnid[7:0];
            rsp_error <= rxrsp_flit[44];
            rsp_dbid <= rxrsp_flit[65:54];
            rsp_home <= rxrsp_flit[25:15];
        end
        if (rxdat_valid) begin
            dat_match <= rxdat_opcode == 4'h4 && rxdat_txnid[11:8] == 4'd1 && {1'b0, rxdat_txnid[7:0]} < DEPTH && !rxdat_data_id[0];
            dat_index <= rxdat_txnid[7:0];
            dat_beat <= rxdat_data_id[1];
            dat_resp_err <= rxdat_flit[54:53];
            dat_data <= rxdat_flit[381:126];
        end
    end

    // Write ring state
    reg  [8:0]         write_tail;
    reg  [8:0]         write_head;
    reg  [8:0]         write_head_plus;
    reg  [8:0]         write_obs;
    reg  [8:0]         write_obs_plus;
    reg  [8:0]         write_dequeued;
    reg  [DEPTH-1:0]   write_issued;
    reg  [DEPTH-1:0]   write_dbid_valid;
    reg  [DEPTH-1:0]   write_observed;
    reg  [DEPTH-1:0]   write_picked;
    reg  [DEPTH-1:0]   write_done;
    reg  [DEPTH-1:0]   write_retried;
    reg  [11:0]        write_dbid [0:DEPTH-1];
    reg  [10:0]        write_home [0:DEPTH-1];

    reg                obs_ready;
    reg                head_done;
    reg                head_retried;

    reg  [DEPTH-1:0]   write_issued_next;
    reg  [DEPTH-1:0]   write_dbid_valid_next;
    reg  [DEPTH-1:0]   write_observed_next;
    reg  [DEPTH-1:0]   write_picked_next;
    reg  [DEPTH-1:0]   write_done_next;
    reg  [DEPTH-1:0]   write_retried_next;
    reg  [DEPTH-1:0]   dbid_load;
    reg  [DEPTH-1:0]   write_accept;
    reg  [DEPTH-1:0]   write_retry_accept;
    reg  [DEPTH-1:0]   write_error_accept;

    wire        write_take = wr_alloc && wr_alloc_ok;
    wire [8:0]  write_tail_next = write_take ? ring_next(write_tail) : write_tail;

    // An entry is not retired while an error address read may still be outstanding, because
    // its table row can be rewritten as soon as the entry is free
    wire        log_block = log_request || log_busy;
    wire        retire = head_done && write_head != write_obs && !log_block && (head_retried || txrsp_ready);
    wire [8:0]  write_head_next = retire ? write_head_plus : write_head;

    wire [8:0]  write_obs_next = obs_ready ? write_obs_plus : write_obs;

    wire [7:0]  write_queue_head_index;
    wire        queue_pop;
    wire [7:0]  pick_index;
    wire        pick_load;

    assign wr_alloc_idx = write_tail[7:0];
    assign ack_send = retire && !head_retried;
    assign ack_dbid = write_dbid[write_head[7:0]];
    assign ack_home = write_home[write_head[7:0]];
    assign data_job_dbid = write_dbid[data_job_idx];
    assign data_job_home = write_home[data_job_idx];

    wire [255:0] rsp_select = decode(rsp_index);
    wire [255:0] sent_select = decode(write_line_idx);
    wire [255:0] pick_select = decode(pick_index);
    wire [255:0] done_select = decode(data_done_idx);
    wire [255:0] head_select = decode(write_head[7:0]);

    // Per-entry flag updates, checked against the entry's own flags
    always @* begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            write_accept[e] = 1'b0;
            write_retry_accept[e] = 1'b0;
            write_error_accept[e] = 1'b0;
            dbid_load[e] = 1'b0;
            write_issued_next[e] = write_issued[e];
            write_dbid_valid_next[e] = write_dbid_valid[e];
            write_observed_next[e] = write_observed[e];
            write_picked_next[e] = write_picked[e];
            write_done_next[e] = write_done[e];
            write_retried_next[e] = write_retried[e];

            if (rsp_valid && rsp_index_ok && !rsp_read_ring && rsp_select[e] && write_issued[e]) begin
                if (rsp_dbid_resp && !write_dbid_valid[e] && !write_retried[e]) begin
                    write_accept[e] = 1'b1;
                    dbid_load[e] = 1'b1;
                    write_dbid_valid_next[e] = 1'b1;
                end
                if (rsp_comp && !write_observed[e]) begin
                    write_accept[e] = 1'b1;
                    write_observed_next[e] = 1'b1;
                end
                if (rsp_comp_dbid && !write_dbid_valid[e] && !write_observed[e]) begin
                    write_accept[e] = 1'b1;
                    dbid_load[e] = 1'b1;
                    write_dbid_valid_next[e] = 1'b1;
                    write_observed_next[e] = 1'b1;
                end
                if (rsp_retry && !write_dbid_valid[e] && !write_observed[e]) begin
                    write_accept[e] = 1'b1;
                    write_retry_accept[e] = 1'b1;
                    write_observed_next[e] = 1'b1;
                    write_done_next[e] = 1'b1;
                    write_retried_next[e] = 1'b1;
                end
                write_error_accept[e] = write_accept[e] && rsp_error && !rsp_retry;
            end

            if (write_line_take && sent_select[e]) begin
                write_issued_next[e] = 1'b1;
            end
            if (pick_load && pick_select[e]) begin
                write_picked_next[e] = 1'b1;
            end
            if (data_done && done_select[e]) begin
                write_done_next[e] = 1'b1;
            end

            if (retire && head_select[e]) begin
                write_issued_next[e] = 1'b0;
                write_dbid_valid_next[e] = 1'b0;
                write_observed_next[e] = 1'b0;
                write_picked_next[e] = 1'b0;
                write_done_next[e] = 1'b0;
                write_retried_next[e] = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_issued <= {DEPTH{1'b0}};
            write_dbid_valid <= {DEPTH{1'b0}};
            write_observed <= {DEPTH{1'b0}};
            write_picked <= {DEPTH{1'b0}};
            write_done <= {DEPTH{1'b0}};
            write_retried <= {DEPTH{1'b0}};
        end else begin
            write_issued <= write_issued_next;
            write_dbid_valid <= write_dbid_valid_next;
            write_observed <= write_observed_next;
            write_picked <= write_picked_next;
            write_done <= write_done_next;
            write_retried <= write_retried_next;
        end
    end

    always @(posedge clk) begin
        if (dbid_load != {DEPTH{1'b0}}) begin
            write_dbid[rsp_index] <= rsp_dbid;
            write_home[rsp_index] <= rsp_home;
        end
    end

    // Pointers. The flag at the next pointer value is read ahead, with a bypass for the flag
    // being set in this cycle, so the pointer steps in the cycle after a flag is set and the
    // 256-way multiplexer stays off the pointer's own loop. With a full ring the entry at the
    // tail index is still the oldest one, so an observation pointer that would reach the tail
    // is held there.
    wire observed_set = (rsp_comp || rsp_comp_dbid || rsp_retry) && write_accept != {DEPTH{1'b0}};
    wire retry_set = write_retry_accept != {DEPTH{1'b0}};
    wire obs_flag_next = write_observed[write_obs_next[7:0]] || (observed_set && rsp_index == write_obs_next[7:0]);
    wire head_retry_hit = retry_set && rsp_index == write_head_next[7:0];
    wire head_done_next = write_done[write_head_next[7:0]] || head_retry_hit || (data_done && data_done_idx == write_head_next[7:0]);
    wire head_retried_next = write_retried[write_head_next[7:0]] || head_retry_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_tail <= 9'd0;
            write_head <= 9'd0;
            write_head_plus <= 9'd1;
            write_obs <= 9'd0;
            write_obs_plus <= 9'd1;
            write_dequeued <= 9'd0;
            obs_ready <= 1'b0;
            head_done <= 1'b0;
            head_retried <= 1'b0;
            wr_alloc_ok <= 1'b0;
        end else begin
            write_tail <= write_tail_next;
            write_head <= write_head_next;
            if (retire) begin
                write_head_plus <= ring_next(write_head_plus);
            end
            write_obs <= write_obs_next;
            if (obs_ready) begin
                write_obs_plus <= ring_next(write_obs_plus);
            end
            if (queue_pop) begin
                write_dequeued <= ring_next(write_dequeued);
            end
            obs_ready <= obs_flag_next && write_obs_next != write_tail_next;
            head_done <= head_done_next;
            head_retried <= head_retried_next;
            wr_alloc_ok <= ring_distance(write_tail_next, write_head_next) != DEPTH && ring_distance(write_tail_next, write_dequeued) < WRITE_QUEUE_DEPTH;
        end
    end

    // Write request queue
    reg  [7:0]  write_queue_index [0:WRITE_QUEUE_DEPTH-1];
    reg  [45:0] write_queue_address [0:WRITE_QUEUE_DEPTH-1];
    reg         write_queue_full [0:WRITE_QUEUE_DEPTH-1];
    reg  [1:0]  write_queue_beats [0:WRITE_QUEUE_DEPTH-1];
    reg  [4:0]  write_queue_in;
    reg  [4:0]  write_queue_out;

    wire        write_queue_empty = write_queue_in == write_queue_out;
    wire        same_line_hold;
    wire        park_push;

    reg  [7:0]  park_line_index;
    reg  [45:0] park_line_address;
    reg         park_line_full;
    reg  [1:0]  park_line_beats;
    reg         park_pick_valid;

    wire [3:0]  queue_head = write_queue_out[3:0];

    assign write_queue_head_index = write_queue_index[queue_head];
    assign write_line_valid = park_pick_valid || (!write_queue_empty && !same_line_hold);
    assign write_line_idx = park_pick_valid ? park_line_index : write_queue_head_index;
    assign write_line_addr = park_pick_valid ? park_line_address : write_queue_address[queue_head];
    assign write_line_full = park_pick_valid ? park_line_full : write_queue_full[queue_head];
    assign write_line_beats = park_pick_valid ? park_line_beats : write_queue_beats[queue_head];
    assign queue_pop = (write_line_take && !park_pick_valid) || park_push;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_queue_in <= 5'd0;
            write_queue_out <= 5'd0;
        end else begin
            if (wreq_valid) begin
                write_queue_in <= write_queue_in + 5'd1;
            end
            if (queue_pop) begin
                write_queue_out <= write_queue_out + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (wreq_valid) begin
            write_queue_index[write_queue_in[3:0]] <= wreq_idx;
            write_queue_address[write_queue_in[3:0]] <= wreq_addr;
            write_queue_full[write_queue_in[3:0]] <= wreq_full;
            write_queue_beats[write_queue_in[3:0]] <= wreq_beats;
        end
    end

    // Same-line hold. A line waits while an older write with the same tag (line address
    // bits 15:6) has had no Comp, CompDBIDResp or RetryAck, because with Order 0 the home may
    // get the younger write first and then hold the line for a CompAck that waits on the
    // older write. A false match only delays the younger line until that Comp.
    reg  [9:0]       write_tag [0:DEPTH-1];
    reg  [1:0]       write_beats [0:DEPTH-1];
    reg  [DEPTH-1:0] write_full;
    reg  [DEPTH-1:0] head_match;
    reg  [DEPTH-1:0] next_head_match;

    wire [255:0] request_select = decode(wreq_idx);

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (wreq_valid && request_select[e]) begin
                write_tag[e] <= wreq_addr[15:6];
                write_beats[e] <= wreq_beats;
                write_full[e] <= wreq_full;
            end
        end
    end

    assign data_job_beats = write_beats[data_job_idx];
    assign data_job_full = write_full[data_job_idx];

    // We compare a cycle early, for the line that becomes head next: the second queue entry,
    // or the line being queued when there is none. A head taken in this cycle already has its
    // tag in the array, so the line right behind it matches once its issued flag rises.
    wire [4:0]  write_queue_second = write_queue_out + 5'd1;
    wire        second_from_request = write_queue_empty || write_queue_second == write_queue_in;
    wire [9:0]  next_head_tag = second_from_request ? wreq_addr[15:6] : write_queue_address[write_queue_second[3:0]][9:0];
    wire [9:0]  head_tag = write_queue_address[queue_head][9:0];
    wire        head_match_load = write_queue_empty || queue_pop;

    always @* begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            next_head_match[e] = write_tag[e] == next_head_tag;
        end
    end

    always @(posedge clk) begin
        if (head_match_load) begin
            head_match <= next_head_match;
        end
    end

    // Lines leave the queue in order, so every issued or parked entry is older than the head
    wire [DEPTH-1:0] head_blocker = head_match & write_issued & ~write_observed;
    wire             head_blocked = head_blocker != {DEPTH{1'b0}};

    reg  [7:0]  blocker_index;

    always @* begin
        blocker_index = 8'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (head_blocker[e]) begin
                blocker_index = blocker_index | e[7:0];
            end
        end
    end

    // Park queue. A held head moves into a free slot with the ring index of the write it waits
    // for, so the lines behind it keep issuing: the issued write with its tag, or the youngest
    // parked line with its tag, which is the next older write of that tag. Each waits for the
    // one before it, so at most one write of a tag is issued and unobserved and the blocker is
    // one-hot. A slot is ready once it has seen the awaited entry's observation, and the
    // oldest ready slot issues ahead of the REQ queue.
    reg  [PARK_DEPTH-1:0] park_valid;
    reg  [PARK_DEPTH-1:0] park_ready;
    reg  [PARK_DEPTH-1:0] park_full;
    reg  [PARK_DEPTH-1:0] park_match;
    reg  [7:0]            park_index [0:PARK_DEPTH-1];
    reg  [45:0]           park_address [0:PARK_DEPTH-1];
    reg  [1:0]            park_beats [0:PARK_DEPTH-1];
    reg  [7:0]            park_wait [0:PARK_DEPTH-1];
    reg  [PARK_DEPTH-1:0] park_pick;

    // Age matrix. Bit i * PARK_DEPTH + j with i < j is set while slot i holds the older line,
    // and the pairs with i > j are its complement.
    reg  [PARK_DEPTH*PARK_DEPTH-1:0] park_age;
    reg  [PARK_DEPTH*PARK_DEPTH-1:0] park_older;

    always @* begin
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            for (g = 0; g < PARK_DEPTH; g = g + 1) begin
                if (s < g) begin
                    park_older[s*PARK_DEPTH + g] = park_age[s*PARK_DEPTH + g];
                end else if (s > g) begin
                    park_older[s*PARK_DEPTH + g] = !park_age[g*PARK_DEPTH + s];
                end else begin
                    park_older[s*PARK_DEPTH + g] = 1'b0;
                end
            end
        end
    end

    // Free slot, the lowest one
    reg  [PARK_DEPTH-1:0] park_free;
    reg                   park_found;

    always @* begin
        park_free = {PARK_DEPTH{1'b0}};
        park_found = 1'b0;
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            if (!park_valid[s] && !park_found) begin
                park_free[s] = 1'b1;
                park_found = 1'b1;
            end
        end
    end

    wire park_room = park_found;
    wire parked_match = (park_match & park_valid) != {PARK_DEPTH{1'b0}};

    // Wait target of the head: the youngest parked line of its tag, else the issued blocker
    reg  [PARK_DEPTH-1:0] tag_parked;
    reg  [PARK_DEPTH-1:0] park_youngest;
    reg  [7:0]            parked_wait;

    always @* begin
        tag_parked = park_match & park_valid;
        parked_wait = 8'd0;
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            park_youngest[s] = tag_parked[s];
            for (g = 0; g < PARK_DEPTH; g = g + 1) begin
                if (tag_parked[g] && park_older[s*PARK_DEPTH + g]) begin
                    park_youngest[s] = 1'b0;
                end
            end
            if (park_youngest[s]) begin
                parked_wait = parked_wait | park_index[s];
            end
        end
    end

    wire [7:0]  wait_index = parked_match ? parked_wait : blocker_index;

    assign same_line_hold = head_blocked || parked_match;
    assign park_push = !write_queue_empty && same_line_hold && park_room;

    // Tags compared a cycle early, as for the ring. A slot being filled now takes the head's tag.
    reg  [PARK_DEPTH-1:0] next_park_match;

    always @* begin
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            if (park_push && park_free[s]) begin
                next_park_match[s] = head_tag == next_head_tag;
            end else begin
                next_park_match[s] = park_address[s][9:0] == next_head_tag;
            end
        end
    end

    always @(posedge clk) begin
        if (head_match_load) begin
            park_match <= next_park_match;
        end
    end

    // Oldest ready slot, chosen a cycle ahead: among all ready slots, or among the others when
    // the chosen line is taken in this cycle, so the take only steers the last multiplexer
    reg  [PARK_DEPTH-1:0] ready_all;
    reg  [PARK_DEPTH-1:0] ready_rest;
    reg  [PARK_DEPTH-1:0] oldest_all;
    reg  [PARK_DEPTH-1:0] oldest_rest;

    wire park_take = write_line_take && park_pick_valid;

    always @* begin
        ready_all = park_valid & park_ready;
        ready_rest = ready_all & ~park_pick;
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            oldest_all[s] = ready_all[s];
            oldest_rest[s] = ready_rest[s];
            for (g = 0; g < PARK_DEPTH; g = g + 1) begin
                if (ready_all[g] && park_older[g*PARK_DEPTH + s]) begin
                    oldest_all[s] = 1'b0;
                end
                if (ready_rest[g] && park_older[g*PARK_DEPTH + s]) begin
                    oldest_rest[s] = 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            park_valid <= {PARK_DEPTH{1'b0}};
            park_pick <= {PARK_DEPTH{1'b0}};
            park_pick_valid <= 1'b0;
        end else begin
            for (s = 0; s < PARK_DEPTH; s = s + 1) begin
                if (park_push && park_free[s]) begin
                    park_valid[s] <= 1'b1;
                end else if (park_take && park_pick[s]) begin
                    park_valid[s] <= 1'b0;
                end
            end
            if (park_take) begin
                park_pick <= oldest_rest;
                park_pick_valid <= ready_rest != {PARK_DEPTH{1'b0}};
            end else begin
                park_pick <= oldest_all;
                park_pick_valid <= ready_all != {PARK_DEPTH{1'b0}};
            end
        end
    end

    // The wait ends for good at the awaited entry's observation, since the entry can then be
    // freed and taken by a new write while the parked line still waits. An observation in the
    // cycle of the push counts too, because the entry's observed flag is not yet set.
    always @(posedge clk) begin
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            if (park_push && park_free[s]) begin
                park_ready[s] <= observed_set && rsp_index == wait_index;
                park_index[s] <= write_queue_head_index;
                park_address[s] <= write_queue_address[queue_head];
                park_full[s] <= write_queue_full[queue_head];
                park_beats[s] <= write_queue_beats[queue_head];
                park_wait[s] <= wait_index;
            end else if (observed_set && rsp_index == park_wait[s]) begin
                park_ready[s] <= 1'b1;
            end
            for (g = s + 1; g < PARK_DEPTH; g = g + 1) begin
                if (park_push && park_free[s]) begin
                    park_age[s*PARK_DEPTH + g] <= 1'b0;
                end else if (park_push && park_free[g]) begin
                    park_age[s*PARK_DEPTH + g] <= 1'b1;
                end
            end
        end
    end

    // Chosen line
    always @* begin
        park_line_index = 8'd0;
        park_line_address = 46'd0;
        park_line_full = 1'b0;
        park_line_beats = 2'b00;
        for (s = 0; s < PARK_DEPTH; s = s + 1) begin
            if (park_pick[s]) begin
                park_line_index = park_line_index | park_index[s];
                park_line_address = park_line_address | park_address[s];
                park_line_full = park_line_full | park_full[s];
                park_line_beats = park_line_beats | park_beats[s];
            end
        end
    end

`ifdef WOODLARK_ASSERTIONS
    // Simulation checks, on when WOODLARK_ASSERTIONS is defined. At most one write of a tag is
    // issued and unobserved, so the blocker is one-hot; the REQ queue never overflows; a parked
    // line issues only once its wait has ended.
    wire [4:0] write_queue_count = write_queue_in - write_queue_out;

    always @(posedge clk) begin
        if (rst_n) begin
            assert ((head_blocker & (head_blocker - 1'b1)) == {DEPTH{1'b0}});
            assert (write_queue_count <= WRITE_QUEUE_DEPTH);
            assert (!park_take || (park_pick & park_valid & park_ready) != {PARK_DEPTH{1'b0}});
            if (write_line_take) begin
                for (e = 0; e < DEPTH; e = e + 1) begin
                    assert (!(write_issued[e] && !write_observed[e] && write_tag[e] == write_tag[write_line_idx]));
                end
            end
        end
    end
`endif

    // Write data pick, two stages: a find-first in each group of 16 entries, then a
    // rotating choice among the groups starting at the head's group. The first stage has not
    // yet seen the flag of the entry picked in the last cycle, so it also keeps each group's
    // second candidate, which stands in when the first is that entry. A group can then give a
    // job every cycle, as single-beat lines in consecutive entries need.
    reg  [255:0] pick_candidates;
    reg  [15:0]  group_any;
    reg  [63:0]  group_low;
    reg  [15:0]  group_two;
    reg  [63:0]  group_second;
    reg  [15:0]  group_any_next;
    reg  [63:0]  group_low_next;
    reg  [15:0]  group_two_next;
    reg  [63:0]  group_second_next;
    reg  [15:0]  group_rest;
    reg  [15:0]  last_pick_mask;
    reg  [3:0]   last_pick_low;
    reg  [15:0]  head_group_mask;

    reg  [15:0]  group_repeat;
    reg  [63:0]  group_first;
    reg  [15:0]  group_usable;
    reg  [15:0]  group_upper;
    reg  [3:0]   first_upper;
    reg  [3:0]   first_usable;
    reg  [3:0]   chosen_group;

    always @* begin
        pick_candidates = 256'd0;
        pick_candidates[DEPTH-1:0] = write_dbid_valid & ~write_picked;
        for (g = 0; g < 16; g = g + 1) begin
            group_rest = pick_candidates[g*16 +: 16] & (pick_candidates[g*16 +: 16] - 16'd1);
            group_any_next[g] = |pick_candidates[g*16 +: 16];
            group_low_next[g*4 +: 4] = first_of_sixteen(pick_candidates[g*16 +: 16]);
            group_two_next[g] = |group_rest;
            group_second_next[g*4 +: 4] = first_of_sixteen(group_rest);
        end
    end

    always @* begin
        for (g = 0; g < 16; g = g + 1) begin
            group_repeat[g] = last_pick_mask[g] && group_low[g*4 +: 4] == last_pick_low;
            group_usable[g] = group_repeat[g] ? group_two[g] : group_any[g];
            group_first[g*4 +: 4] = group_repeat[g] ? group_second[g*4 +: 4] : group_low[g*4 +: 4];
        end
        group_upper = group_usable & head_group_mask;
        first_upper = first_of_sixteen(group_upper);
        first_usable = first_of_sixteen(group_usable);
        if (group_upper != 16'd0) begin
            chosen_group = first_upper;
        end else begin
            chosen_group = first_usable;
        end
    end

    assign pick_index = {chosen_group, group_first[chosen_group*4 +: 4]};
    assign pick_load = group_usable != 16'd0 && (!data_job_valid || data_job_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            group_any <= 16'd0;
            last_pick_mask <= 16'd0;
            head_group_mask <= 16'hFFFF;
            data_job_valid <= 1'b0;
        end else begin
            group_any <= group_any_next;
            last_pick_mask <= pick_load ? 16'd1 << chosen_group : 16'd0;
            head_group_mask <= 16'hFFFF << write_head_next[7:4];
            if (pick_load) begin
                data_job_valid <= 1'b1;
            end else if (data_job_take) begin
                data_job_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        group_low <= group_low_next;
        group_two <= group_two_next;
        group_second <= group_second_next;
        if (pick_load) begin
            data_job_idx <= pick_index;
            last_pick_low <= pick_index[3:0];
        end
    end

    // Read ring state
    reg  [8:0]       read_tail;
    reg  [8:0]       read_head;
    reg  [DEPTH-1:0] read_issued;
    reg  [DEPTH-1:0] read_beat0;
    reg  [DEPTH-1:0] read_beat1;
    reg  [DEPTH-1:0] read_failed;
    reg  [DEPTH-1:0] read_retry_accept;
    reg  [DEPTH-1:0] read_data_accept;

    wire       read_take = rd_alloc && rd_alloc_ok;
    wire       read_release = rd_free && read_head != read_tail;
    wire [8:0] read_tail_next = read_take ? ring_next(read_tail) : read_tail;
    wire [8:0] read_head_next = read_release ? ring_next(read_head) : read_head;

    wire [255:0] dat_select = decode(dat_index);
    wire [255:0] read_head_select = decode(read_head[7:0]);
    wire [255:0] read_line_select = decode(read_line_idx);

    assign rd_alloc_idx = read_tail[7:0];

    always @* begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            read_retry_accept[e] = rsp_valid && rsp_retry && rsp_index_ok && rsp_read_ring && rsp_select[e] && read_issued[e] && !read_failed[e] && !read_beat0[e] && !read_beat1[e];
            read_data_accept[e] = dat_valid && dat_match && dat_select[e] && read_issued[e] && !read_failed[e] && !(dat_beat ? read_beat1[e] : read_beat0[e]) && !read_retry_accept[e];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_tail <= 9'd0;
            read_head <= 9'd0;
            read_issued <= {DEPTH{1'b0}};
            read_beat0 <= {DEPTH{1'b0}};
            read_beat1 <= {DEPTH{1'b0}};
            read_failed <= {DEPTH{1'b0}};
            rd_alloc_ok <= 1'b0;
        end else begin
            read_tail <= read_tail_next;
            read_head <= read_head_next;
            rd_alloc_ok <= ring_distance(read_tail_next, read_head_next) != DEPTH;
            for (e = 0; e < DEPTH; e = e + 1) begin
                if (read_release && read_head_select[e]) begin
                    read_issued[e] <= 1'b0;
                    read_beat0[e] <= 1'b0;
                    read_beat1[e] <= 1'b0;
                    read_failed[e] <= 1'b0;
                end else begin
                    if (read_line_take && read_line_select[e]) begin
                        read_issued[e] <= 1'b1;
                    end
                    if (read_data_accept[e] && !dat_beat) begin
                        read_beat0[e] <= 1'b1;
                    end
                    if (read_data_accept[e] && dat_beat) begin
                        read_beat1[e] <= 1'b1;
                    end
                    if (read_retry_accept[e]) begin
                        read_failed[e] <= 1'b1;
                    end
                end
            end
        end
    end

    // Non-posted descriptors, kept in push order and retired in that order
    reg  [NP_DEPTH-1:0] np_valid;
    reg  [NP_DEPTH-1:0] np_relaxed_flag;
    reg  [NP_DEPTH-1:0] np_unsupported;
    reg  [NP_DEPTH-1:0] np_reached;
    reg  [45:0]         np_base [0:NP_DEPTH-1];
    reg  [6:0]          np_count [0:NP_DEPTH-1];
    reg  [8:0]          np_boundary [0:NP_DEPTH-1];
    reg  [7:0]          np_first [0:NP_DEPTH-1];
    reg  [6:0]          np_allocated [0:NP_DEPTH-1];
    reg  [6:0]          np_issued [0:NP_DEPTH-1];
    reg  [4:0]          np_head;
    reg  [4:0]          np_tail;
    reg  [4:0]          np_fill;

    reg  [NP_DEPTH-1:0] np_eligible;
    reg  [NP_DEPTH-1:0] np_upper;
    reg  [NP_DEPTH-1:0] np_order;
    reg  [3:0]          walk_slot;

    reg         walk_valid;
    reg  [45:0] walk_base;
    reg  [6:0]  walk_count;
    reg  [7:0]  walk_first;

    reg  [2:0]  read_queue_count;

    wire [3:0]  head_slot = np_head[3:0];
    wire [3:0]  fill_slot = np_fill[3:0];
    wire [3:0]  tail_slot = np_tail[3:0];

    wire [6:0]  head_target = np_unsupported[head_slot] ? 7'd1 : np_count[head_slot];
    wire        np_retire = np_valid[head_slot] && np_allocated[head_slot] == head_target && np_issued[head_slot] == (np_unsupported[head_slot] ? 7'd0 : np_count[head_slot]);

    // A line allocated in the cycle of its own push goes to the descriptor being pushed
    wire        fill_on_push = np_fill == np_tail;
    wire        fill_take = read_take && (!fill_on_push || np_push);
    wire [6:0]  fill_target = fill_on_push ? (np_lines == 7'd0 ? 7'd1 : np_lines) : (np_unsupported[fill_slot] ? 7'd1 : np_count[fill_slot]);
    wire [6:0]  fill_before = fill_on_push ? 7'd0 : np_allocated[fill_slot];
    wire        fill_complete = fill_take && fill_before + 7'd1 == fill_target;

    wire        walk_room = read_queue_count + {2'd0, walk_valid} < READ_QUEUE_DEPTH;
    wire        walk_load = np_eligible != {NP_DEPTH{1'b0}} && walk_room;

    wire [4:0]  np_tail_next = np_push ? np_tail + 5'd1 : np_tail;
    wire [4:0]  np_head_next = np_retire ? np_head + 5'd1 : np_head;
    wire [4:0]  np_used_next = np_tail_next - np_head_next;

    always @* begin
        for (s = 0; s < NP_DEPTH; s = s + 1) begin
            np_eligible[s] = np_valid[s] && !np_unsupported[s] && (np_reached[s] || np_relaxed_flag[s]) && np_issued[s] != np_allocated[s];
        end
        np_upper = np_eligible & ({NP_DEPTH{1'b1}} << head_slot);
        if (np_upper != {NP_DEPTH{1'b0}}) begin
            np_order = np_upper;
        end else begin
            np_order = np_eligible;
        end
        walk_slot = first_of_sixteen(np_order);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            np_valid <= {NP_DEPTH{1'b0}};
            np_head <= 5'd0;
            np_tail <= 5'd0;
            np_fill <= 5'd0;
            np_space <= 1'b0;
        end else begin
            np_head <= np_head_next;
            np_tail <= np_tail_next;
            if (fill_complete) begin
                np_fill <= np_fill + 5'd1;
            end
            np_space <= np_used_next <= NP_DEPTH - 2;
            for (s = 0; s < NP_DEPTH; s = s + 1) begin
                if (np_push && {28'd0, tail_slot} == s) begin
                    np_valid[s] <= 1'b1;
                end else if (np_retire && {28'd0, head_slot} == s) begin
                    np_valid[s] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < NP_DEPTH; s = s + 1) begin
            if (np_push && {28'd0, tail_slot} == s) begin
                np_base[s] <= np_line_addr;
                np_count[s] <= np_lines;
                np_relaxed_flag[s] <= np_relaxed;
                np_unsupported[s] <= np_lines == 7'd0;
                np_boundary[s] <= write_tail_next;
                np_reached[s] <= write_tail_next == write_obs;
                np_issued[s] <= 7'd0;
                if (fill_take && fill_on_push) begin
                    np_allocated[s] <= 7'd1;
                    np_first[s] <= read_tail[7:0];
                end else begin
                    np_allocated[s] <= 7'd0;
                end
            end else begin
                if (np_boundary[s] == write_obs) begin
                    np_reached[s] <= 1'b1;
                end
                if (fill_take && {28'd0, fill_slot} == s) begin
                    np_allocated[s] <= np_allocated[s] + 7'd1;
                    if (np_allocated[s] == 7'd0) begin
                        np_first[s] <= read_tail[7:0];
                    end
                end
                if (walk_load && {28'd0, walk_slot} == s) begin
                    np_issued[s] <= np_issued[s] + 7'd1;
                end
            end
        end
    end

    // Read line walk: select, then address and entry, then the read queue
    reg  [45:0] read_queue_address [0:READ_QUEUE_DEPTH-1];
    reg  [7:0]  read_queue_index [0:READ_QUEUE_DEPTH-1];
    reg  [2:0]  read_queue_in;
    reg  [2:0]  read_queue_out;

    // A read never crosses a 4 KB page (the decoder discards it as malformed), so the line
    // number is added to address bits 11:6 only
    wire [5:0]  walk_line = walk_base[5:0] + walk_count[5:0];
    wire [45:0] walk_address = {walk_base[45:6], walk_line};
    wire [8:0]  walk_sum = {1'b0, walk_first} + {2'd0, walk_count};
    wire [8:0]  walk_wrapped = walk_sum >= DEPTH ? walk_sum - DEPTH : walk_sum;

    assign read_line_valid = read_queue_in != read_queue_out;
    assign read_line_idx = read_queue_index[read_queue_out[1:0]];
    assign read_line_addr = read_queue_address[read_queue_out[1:0]];

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= 1'b0;
            read_queue_in <= 3'd0;
            read_queue_out <= 3'd0;
            read_queue_count <= 3'd0;
        end else begin
            walk_valid <= walk_load;
            if (walk_valid) begin
                read_queue_in <= read_queue_in + 3'd1;
            end
            if (read_line_take) begin
                read_queue_out <= read_queue_out + 3'd1;
            end
            read_queue_count <= read_queue_count + {2'd0, walk_valid} - {2'd0, read_line_take};
        end
    end

    always @(posedge clk) begin
        if (walk_load) begin
            walk_base <= np_base[walk_slot];
            walk_count <= np_issued[walk_slot];
            walk_first <= np_first[walk_slot];
        end
        if (walk_valid) begin
            read_queue_address[read_queue_in[1:0]] <= walk_address;
            read_queue_index[read_queue_in[1:0]] <= walk_wrapped[7:0];
        end
    end

    // Events and read data
    wire rsp_write_accepted = write_accept != {DEPTH{1'b0}};
    wire rsp_read_retry_accepted = read_retry_accept != {DEPTH{1'b0}};
    wire rsp_unexpected = rsp_valid && !rsp_write_accepted && !rsp_read_retry_accepted && !rsp_pcrd;
    wire dat_accepted = read_data_accept != {DEPTH{1'b0}};
    wire dat_unexpected = dat_valid && !dat_accepted;
    wire log_needed = write_retry_accept != {DEPTH{1'b0}} || write_error_accept != {DEPTH{1'b0}};

    // Two unexpected flits can arrive in one cycle, one per channel; the second is held
    reg        rsp_dropped;
    reg        dat_dropped;
    reg  [2:0] unexpected_pending;
    wire [3:0] unexpected_total = {1'b0, unexpected_pending} + {3'd0, rsp_dropped} + {3'd0, dat_dropped};

    always @(posedge clk) begin
        if (!rst_n) begin
            cdat_valid <= 1'b0;
            cfail_valid <= 1'b0;
            ev_retry <= 1'b0;
            ev_write_err <= 1'b0;
            ev_read_err <= 1'b0;
            ev_unexpected <= 1'b0;
            ev_pcrd_grant <= 1'b0;
            unexpected_pending <= 3'd0;
            rsp_dropped <= 1'b0;
            dat_dropped <= 1'b0;
            log_request <= 1'b0;
            sb_idle <= 1'b1;
            chi_txsactive <= 1'b0;
        end else begin
            cdat_valid <= dat_accepted;
            cfail_valid <= rsp_read_retry_accepted;
            ev_retry <= rsp_retry && (rsp_write_accepted || rsp_read_retry_accepted);
            ev_write_err <= write_error_accept != {DEPTH{1'b0}};
            ev_read_err <= dat_accepted && dat_resp_err[1];
            rsp_dropped <= rsp_unexpected;
            dat_dropped <= dat_unexpected;
            ev_unexpected <= unexpected_total != 4'd0;
            if (unexpected_total == 4'd0) begin
                unexpected_pending <= 3'd0;
            end else if (unexpected_total > 4'd7) begin
                unexpected_pending <= 3'd7;
            end else begin
                unexpected_pending <= unexpected_total[2:0] - 3'd1;
            end
            ev_pcrd_grant <= rsp_valid && rsp_pcrd;
            log_request <= log_needed;
            sb_idle <= write_tail == write_head && read_tail == read_head && np_tail == np_head;
            chi_txsactive <= write_tail != write_head || read_tail != read_head || np_tail != np_head || write_take || np_push;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cdat_idx <= 8'd0;
            cdat_beat <= 1'b0;
            cdat_err <= 2'b00;
            cfail_idx <= 8'd0;
        end else begin
            if (dat_valid) begin
                cdat_idx <= dat_index;
                cdat_beat <= dat_beat;
                cdat_err <= dat_resp_err;
            end
            if (rsp_valid) begin
                cfail_idx <= rsp_index;
            end
        end
    end

    always @(posedge clk) begin
        if (dat_valid) begin
            cdat_data <= dat_data;
        end
        if (rsp_valid) begin
            log_index <= rsp_index;
        end
    end

endmodule
