// CHI link layer: port registers, link credits and the activation state of each direction.
// The transmit link comes up once the configuration is loaded and CTRL.LINK_EN is set. When
// LINK_EN falls it stays in RUN until the bridge has been idle for a while, then returns
// its credits with link flits. The receive link grants 15 credits on RXRSP and RXDAT and
// hands every credit back as soon as its flit has been taken.
module woodlark_chi_link (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_loaded,
    input  wire         cfg_link_en,
    input  wire         bridge_idle,

    output reg          chi_txreq_flitpend,
    output reg          chi_txreq_flitv,
    output reg  [151:0] chi_txreq_flit,
    input  wire         chi_txreq_lcrdv,

    output reg          chi_txrsp_flitpend,
    output reg          chi_txrsp_flitv,
    output reg  [72:0]  chi_txrsp_flit,
    input  wire         chi_txrsp_lcrdv,

    output reg          chi_txdat_flitpend,
    output reg          chi_txdat_flitv,
    output reg  [381:0] chi_txdat_flit,
    input  wire         chi_txdat_lcrdv,

    input  wire         chi_rxrsp_flitv,
    input  wire [72:0]  chi_rxrsp_flit,
    output reg          chi_rxrsp_lcrdv,

    input  wire         chi_rxdat_flitv,
    input  wire [381:0] chi_rxdat_flit,
    output reg          chi_rxdat_lcrdv,

    output reg          chi_txlinkactivereq,
    input  wire         chi_txlinkactiveack,
    input  wire         chi_rxlinkactivereq,
    output reg          chi_rxlinkactiveack,

    output wire         links_run_next,
    output reg  [1:0]   tx_link_state,
    output reg  [1:0]   rx_link_state,

    input  wire         txreq_send,
    input  wire [151:0] txreq_flit,
    output wire         txreq_ready,
    input  wire         txrsp_send,
    input  wire [72:0]  txrsp_flit,
    output wire         txrsp_ready,
    input  wire         txdat_send,
    input  wire [381:0] txdat_flit,
    output wire         txdat_ready,

    output wire         rxrsp_valid,
    output wire [72:0]  rxrsp_flit,
    output wire         rxdat_valid,
    output wire [381:0] rxdat_flit
);

    localparam STOP = 2'd0;
    localparam ACTIVATE = 2'd1;
    localparam RUN = 2'd2;
    localparam DEACTIVATE = 2'd3;

    localparam CREDITS = 4'd15;

    // The port's ready register can still take a TLP in the cycle after LINK_EN falls, so the
    // bridge must stay idle this many cycles before the link is taken down.
    localparam QUIET_CYCLES = 5'd16;

    // Input registers
    reg         txreq_credit_in;
    reg         txrsp_credit_in;
    reg         txdat_credit_in;
    reg         tx_ack;
    reg         rx_request;
    reg         rsp_flitv_in;
    reg  [72:0] rsp_flit_in;
    reg         dat_flitv_in;
    reg  [381:0] dat_flit_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            txreq_credit_in <= 1'b0;
            txrsp_credit_in <= 1'b0;
            txdat_credit_in <= 1'b0;
            tx_ack <= 1'b0;
            rx_request <= 1'b0;
            rsp_flitv_in <= 1'b0;
            dat_flitv_in <= 1'b0;
        end else begin
            txreq_credit_in <= chi_txreq_lcrdv;
            txrsp_credit_in <= chi_txrsp_lcrdv;
            txdat_credit_in <= chi_txdat_lcrdv;
            tx_ack <= chi_txlinkactiveack;
            rx_request <= chi_rxlinkactivereq;
            rsp_flitv_in <= chi_rxrsp_flitv;
            dat_flitv_in <= chi_rxdat_flitv;
        end
    end

    always @(posedge clk) begin
        if (chi_rxrsp_flitv) begin
            rsp_flit_in <= chi_rxrsp_flit;
        end
        if (chi_rxdat_flitv) begin
            dat_flit_in <= chi_rxdat_flit;
        end
    end

    // Transmit link
    reg  [3:0] txreq_credits;
    reg  [3:0] txrsp_credits;
    reg  [3:0] txdat_credits;
    reg  [4:0] quiet_count;
    reg  [1:0] tx_state_next;

    wire tx_run = tx_link_state == RUN;
    wire tx_return = tx_link_state == DEACTIVATE;
    wire txreq_return = tx_return && txreq_credits != 4'd0;
    wire txrsp_return = tx_return && txrsp_credits != 4'd0;
    wire txdat_return = tx_return && txdat_credits != 4'd0;
    wire txreq_used = txreq_send || txreq_return;
    wire txrsp_used = txrsp_send || txrsp_return;
    wire txdat_used = txdat_send || txdat_return;
    wire tx_credits_held = txreq_credits != 4'd0 || txrsp_credits != 4'd0 || txdat_credits != 4'd0;

    assign txreq_ready = tx_run && txreq_credits != 4'd0;
    assign txrsp_ready = tx_run && txrsp_credits != 4'd0;
    assign txdat_ready = tx_run && txdat_credits != 4'd0;

    always @* begin
        tx_state_next = tx_link_state;
        case (tx_link_state)
            STOP: begin
                if (cfg_loaded && cfg_link_en) begin
                    tx_state_next = ACTIVATE;
                end
            end
            ACTIVATE: begin
                if (tx_ack) begin
                    tx_state_next = RUN;
                end
            end
            RUN: begin
                if (quiet_count == QUIET_CYCLES) begin
                    tx_state_next = DEACTIVATE;
                end
            end
            default: begin
                if (!tx_ack && !tx_credits_held) begin
                    tx_state_next = STOP;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_link_state <= STOP;
            chi_txlinkactivereq <= 1'b0;
            quiet_count <= 5'd0;
            txreq_credits <= 4'd0;
            txrsp_credits <= 4'd0;
            txdat_credits <= 4'd0;
            chi_txreq_flitpend <= 1'b0;
            chi_txrsp_flitpend <= 1'b0;
            chi_txdat_flitpend <= 1'b0;
            chi_txreq_flitv <= 1'b0;
            chi_txrsp_flitv <= 1'b0;
            chi_txdat_flitv <= 1'b0;
        end else begin
            tx_link_state <= tx_state_next;
            chi_txlinkactivereq <= tx_state_next == ACTIVATE || tx_state_next == RUN;
            if (tx_run && !cfg_link_en && bridge_idle) begin
                if (quiet_count != QUIET_CYCLES) begin
                    quiet_count <= quiet_count + 5'd1;
                end
            end else begin
                quiet_count <= 5'd0;
            end

            txreq_credits <= txreq_credits + {3'd0, txreq_credit_in} - {3'd0, txreq_used};
            txrsp_credits <= txrsp_credits + {3'd0, txrsp_credit_in} - {3'd0, txrsp_used};
            txdat_credits <= txdat_credits + {3'd0, txdat_credit_in} - {3'd0, txdat_used};

            // flitpend is held high in RUN and DEACTIVATE rather than a cycle ahead of each flit
            chi_txreq_flitpend <= tx_state_next == RUN || tx_state_next == DEACTIVATE;
            chi_txrsp_flitpend <= tx_state_next == RUN || tx_state_next == DEACTIVATE;
            chi_txdat_flitpend <= tx_state_next == RUN || tx_state_next == DEACTIVATE;
            chi_txreq_flitv <= txreq_used;
            chi_txrsp_flitv <= txrsp_used;
            chi_txdat_flitv <= txdat_used;
        end
    end

    // Link flits carry opcode 0 and no other field
    always @(posedge clk) begin
        if (!rst_n) begin
            chi_txreq_flit <= 152'd0;
            chi_txrsp_flit <= 73'd0;
            chi_txdat_flit <= 382'd0;
        end else begin
            if (txreq_used) begin
                chi_txreq_flit <= txreq_send ? txreq_flit : 152'd0;
            end
            if (txrsp_used) begin
                chi_txrsp_flit <= txrsp_send ? txrsp_flit : 73'd0;
            end
            if (txdat_used) begin
                chi_txdat_flit <= txdat_send ? txdat_flit : 382'd0;
            end
        end
    end

    // Receive link
    reg  [3:0] rxrsp_granted;
    reg  [3:0] rxdat_granted;
    reg  [1:0] rx_state_next;

    // A flit without an outstanding credit is dropped before it can underflow the count
    wire rsp_taken = rsp_flitv_in && rxrsp_granted != 4'd0;
    wire dat_taken = dat_flitv_in && rxdat_granted != 4'd0;
    wire rx_grant_open = rx_link_state == RUN && rx_request;
    wire rsp_grant = rx_grant_open && (rxrsp_granted != CREDITS || rsp_taken);
    wire dat_grant = rx_grant_open && (rxdat_granted != CREDITS || dat_taken);

    assign rxrsp_valid = rsp_taken && rsp_flit_in[42:38] != 5'd0;
    assign rxrsp_flit = rsp_flit_in;
    assign rxdat_valid = dat_taken && dat_flit_in[52:49] != 4'd0;
    assign rxdat_flit = dat_flit_in;

    always @* begin
        rx_state_next = rx_link_state;
        case (rx_link_state)
            STOP: begin
                if (rx_request) begin
                    rx_state_next = ACTIVATE;
                end
            end
            ACTIVATE: begin
                rx_state_next = RUN;
            end
            RUN: begin
                if (!rx_request) begin
                    rx_state_next = DEACTIVATE;
                end
            end
            default: begin
                if (rxrsp_granted == 4'd0 && rxdat_granted == 4'd0) begin
                    rx_state_next = STOP;
                end
            end
        endcase
    end

    // Both links in RUN in the next cycle: the port's ready register, set for that cycle, needs it
    assign links_run_next = tx_state_next == RUN && rx_state_next == RUN;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_link_state <= STOP;
            chi_rxlinkactiveack <= 1'b0;
            rxrsp_granted <= 4'd0;
            rxdat_granted <= 4'd0;
            chi_rxrsp_lcrdv <= 1'b0;
            chi_rxdat_lcrdv <= 1'b0;
        end else begin
            rx_link_state <= rx_state_next;
            chi_rxlinkactiveack <= rx_state_next == RUN || rx_state_next == DEACTIVATE;
            rxrsp_granted <= rxrsp_granted + {3'd0, rsp_grant} - {3'd0, rsp_taken};
            rxdat_granted <= rxdat_granted + {3'd0, dat_grant} - {3'd0, dat_taken};
            chi_rxrsp_lcrdv <= rsp_grant;
            chi_rxdat_lcrdv <= dat_grant;
        end
    end

endmodule
