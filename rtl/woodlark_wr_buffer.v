// Write buffer: two beat banks of two 256x128 SRAMs, bank = beat XOR entry bit 0, with every SRAM
// input driven from a register in front of its macro. The aligned writer always wins its bank.
// Read requests wait in an eight-entry queue, and each cycle the oldest of the first four whose
// bank the writer leaves free is picked, counting a request that arrives in that cycle. The pick
// reaches its macro in the next cycle and returns in the one after. A beat read ahead of the head
// waits in one of two reorder registers, and responses leave in request order.
module woodlark_wr_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         buf_wr_valid,
    input  wire [7:0]   buf_wr_idx,
    input  wire         buf_wr_beat,
    input  wire [255:0] buf_wr_data,

    input  wire         wbuf_rd_valid,
    output reg          wbuf_rd_ready,
    input  wire [7:0]   wbuf_rd_idx,
    input  wire         wbuf_rd_beat,
    output reg          wbuf_rdata_valid,
    output reg  [255:0] wbuf_rdata
);

    // Write data register
    reg  [255:0] write_data;
    wire         write_bank;
    wire         write_clk;

    assign write_bank = buf_wr_beat ^ buf_wr_idx[0];

    woodlark_clock_gate write_gate (
        .clk         (clk),
        .enable      (buf_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= buf_wr_data;
    end

    // Read queue
    reg  [7:0]   queue_idx [0:7];
    reg  [7:0]   queue_bank;
    reg  [7:0]   queue_issued;
    reg  [7:0]   queue_held;
    reg  [7:0]   queue_parked;
    reg  [7:0]   queue_slot;
    reg  [2:0]   head;
    reg  [3:0]   count;
    reg  [1:0]   slot_busy;

    wire [2:0]   tail;
    wire [1:0]   bank_write;
    wire         arrival_bank;
    wire [2:0]   entry [0:3];
    wire [7:0]   candidate_idx [0:3];
    wire [3:0]   candidate_bank;
    wire [3:0]   can;
    wire         slot_free;
    wire         free_slot;
    wire         read_go;
    reg  [1:0]   read_pick;
    wire [2:0]   read_entry;
    wire         read_ahead;
    wire         read_bank;
    wire [7:0]   read_idx;
    wire         push;
    wire         return_head;
    wire         head_held;

    assign tail         = head + count[2:0];
    assign arrival_bank = wbuf_rd_beat ^ wbuf_rd_idx[0];

    // A write offered now and a read picked now meet at the macro in the next cycle, so the
    // writer's incoming bank is the busy one.
    assign bank_write[0] = buf_wr_valid & ~write_bank;
    assign bank_write[1] = buf_wr_valid & write_bank;

    // The first four requests are candidates. A request behind the head needs a reorder register,
    // so it is read ahead only while one is free. The register of the head counts as free when the
    // head's beat leaves for the response register in this cycle.
    wire [1:0]   slot_open;
    wire         head_returning;

    assign head_returning = (return_head & queue_parked[head]) | head_held;
    assign slot_open[0]   = ~slot_busy[0] | (head_returning & ~queue_slot[head]);
    assign slot_open[1]   = ~slot_busy[1] | (head_returning & queue_slot[head]);
    assign slot_free      = |slot_open;
    assign free_slot      = ~slot_open[0];

    // A request arriving in this cycle is the candidate behind the last waiting one, with its bank
    // and index taken from the port, so it can be picked without a cycle in the queue. Its entry is
    // free, and the issued and held flags of a free entry are always clear.
    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : candidates
            wire waiting;
            wire arriving;

            assign entry[position]          = head + position;
            assign waiting                  = (count > position);
            assign arriving                 = push & (count == position);
            assign candidate_bank[position] = waiting ? queue_bank[entry[position]] : arrival_bank;
            assign candidate_idx[position]  = waiting ? queue_idx[entry[position]] : wbuf_rd_idx;
            assign can[position]            = (waiting | arriving) & ~queue_issued[entry[position]] &
                                              ~queue_held[entry[position]] &
                                              ~bank_write[candidate_bank[position]] &
                                              ((position == 0) | slot_free);
        end
    endgenerate

    assign read_go    = |can;

    always @(*) begin
        casez (can)
            4'b???1: read_pick = 2'd0;
            4'b??10: read_pick = 2'd1;
            4'b?100: read_pick = 2'd2;
            default: read_pick = 2'd3;
        endcase
    end

    assign read_entry = entry[read_pick];
    assign read_ahead = (read_pick != 2'd0);
    assign read_bank  = candidate_bank[read_pick];
    assign read_idx   = candidate_idx[read_pick];

    // Read at the macro, one cycle after the pick
    reg          access_valid;
    reg  [2:0]   access_entry;
    reg          access_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= read_go;
        end
    end

    always @(posedge clk) begin
        if (read_go) begin
            access_entry <= read_entry;
            access_bank  <= read_bank;
        end
    end

    // Returning beat, two cycles after the pick
    reg          return_valid;
    reg  [2:0]   return_entry;
    reg          return_bank;
    reg  [255:0] held_data0;
    reg  [255:0] held_data1;

    wire [255:0] bank_rdata [0:1];
    wire [255:0] return_data;
    wire         return_park;
    wire         return_slot;
    wire         respond;
    wire         respond_clk;
    wire         park0_clk;
    wire         park1_clk;

    assign return_data = return_bank ? bank_rdata[1] : bank_rdata[0];
    assign return_head = return_valid & (return_entry == head);
    assign return_park = return_valid & ~return_head;
    assign return_slot = queue_slot[return_entry];
    assign head_held   = (count != 4'd0) & queue_held[head];
    assign respond     = return_head | head_held;
    assign push        = wbuf_rd_valid & wbuf_rd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        if (access_valid) begin
            return_entry <= access_entry;
            return_bank  <= access_bank;
        end
    end

    // Entry flags and reorder register ownership. A beat read ahead that is the head by the time
    // it returns goes straight out and gives its register back.
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_issued  <= 8'd0;
            queue_held    <= 8'd0;
            queue_parked  <= 8'd0;
            slot_busy     <= 2'd0;
            head          <= 3'd0;
            count         <= 4'd0;
            wbuf_rd_ready <= 1'b0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (read_go & (read_entry == k)) begin
                    queue_issued[k] <= 1'b1;
                    queue_parked[k] <= read_ahead;
                end else if (push & (tail == k)) begin
                    queue_issued[k] <= 1'b0;
                    queue_parked[k] <= 1'b0;
                end else if (return_valid & (return_entry == k)) begin
                    queue_issued[k] <= 1'b0;
                end
                if (push & (tail == k)) begin
                    queue_held[k] <= 1'b0;
                end else if (return_park & (return_entry == k)) begin
                    queue_held[k] <= 1'b1;
                end else if (respond & (head == k)) begin
                    queue_held[k] <= 1'b0;
                end
            end
            for (k = 0; k < 2; k = k + 1) begin
                if (read_go & read_ahead & (free_slot == k)) begin
                    slot_busy[k] <= 1'b1;
                end else if ((return_head & queue_parked[return_entry] & (return_slot == k)) |
                             (head_held & (queue_slot[head] == k))) begin
                    slot_busy[k] <= 1'b0;
                end
            end
            if (respond) begin
                head <= head + 3'd1;
            end
            count         <= count + push - respond;
            wbuf_rd_ready <= ((count + push - respond) < 4'd8);
        end
    end

    always @(posedge clk) begin
        if (read_go & read_ahead) begin
            queue_slot[read_entry] <= free_slot;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            queue_idx[tail]  <= wbuf_rd_idx;
            queue_bank[tail] <= arrival_bank;
        end
    end

    // Reorder registers
    woodlark_clock_gate park0_gate (
        .clk         (clk),
        .enable      (return_park & ~return_slot),
        .test_enable (scan_en),
        .gated_clk   (park0_clk)
    );

    woodlark_clock_gate park1_gate (
        .clk         (clk),
        .enable      (return_park & return_slot),
        .test_enable (scan_en),
        .gated_clk   (park1_clk)
    );

    always @(posedge park0_clk) begin
        held_data0 <= return_data;
    end

    always @(posedge park1_clk) begin
        held_data1 <= return_data;
    end

    // Response register
    always @(posedge clk) begin
        if (!rst_n) begin
            wbuf_rdata_valid <= 1'b0;
        end else begin
            wbuf_rdata_valid <= respond;
        end
    end

    woodlark_clock_gate respond_gate (
        .clk         (clk),
        .enable      (respond),
        .test_enable (scan_en),
        .gated_clk   (respond_clk)
    );

    always @(posedge respond_clk) begin
        wbuf_rdata <= return_head ? return_data : (queue_slot[head] ? held_data1 : held_data0);
    end

    // Banks: beat bank 0 in ram 0 and 1, beat bank 1 in ram 2 and 3
    wire [1:0]   bank_read;

    assign bank_read[0] = read_go & ~read_bank;
    assign bank_read[1] = read_go & read_bank;

    // Macro registers. The SRAM pins need hold buffers on top of their setup, so every SRAM input
    // comes straight from a flop and the pick logic ends here. A write reaches its macro in the
    // cycle after it is offered and a read in the cycle after its pick.
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            reg          bank_enable;
            reg          bank_we;
            reg  [7:0]   bank_addr;

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_enable <= 1'b0;
                    bank_we     <= 1'b0;
                end else begin
                    bank_enable <= bank_write[bank] | bank_read[bank];
                    bank_we     <= bank_write[bank];
                end
            end

            always @(posedge clk) begin
                bank_addr <= bank_write[bank] ? buf_wr_idx : read_idx;
            end

            woodlark_sram_256x128 ram_low (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (bank_enable),
                .we      (bank_we),
                .addr    (bank_addr),
                .wdata   (write_data[127:0]),
                .rdata   (bank_rdata[bank][127:0])
            );

            woodlark_sram_256x128 ram_high (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (bank_enable),
                .we      (bank_we),
                .addr    (bank_addr),
                .wdata   (write_data[255:128]),
                .rdata   (bank_rdata[bank][255:128])
            );
        end
    endgenerate

endmodule
