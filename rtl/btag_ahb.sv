// AHB-Lite slave on the fabric clock, with the request side of the core handshake.
module btag_ahb (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    output logic        req_toggle,
    output logic [15:2] req_addr,         // held, no reset
    output logic        req_write,        // held, no reset
    output logic [31:0] req_wdata,        // held, no reset
    input  logic        ack_toggle,       // core domain
    input  logic [31:0] ack_rdata,        // core domain, held
    input  logic        ack_error,        // core domain, held
    input  logic        core_in_reset,    // core domain
    output logic        fab_in_reset,
    output logic        core_reset_seen,

    input  logic [8:0]  log_count,
    input  logic        log_valid,
    input  logic [63:0] log_record,
    output logic        log_pop
);

    typedef enum logic [2:0] {
        IDLE,
        LOG_READ,
        CORE_SEND,
        CORE_WAIT,
        ERROR
    } state_t;

    state_t      state;
    logic [1:0]  log_select;
    logic        ack_seen;
    logic        ack_sync;
    logic [2:0]  settle;
    logic        settling;

    // RESET FLAG
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fab_in_reset <= 1'b1;
        end else begin
            fab_in_reset <= 1'b0;
        end
    end

    // The acknowledge synchronizer refills after our own reset, so the
    // last-seen value follows it for four edges before a request may go out.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 3'b111;
        end else begin
            settle <= {settle[1:0], fab_in_reset};
        end
    end

    assign settling = fab_in_reset | settle[2];

    // CROSSINGS
    btag_sync #(.WIDTH(1), .STAGES(2)) u_core_flag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_in_reset),
        .q     (core_reset_seen)
    );

    btag_sync #(.WIDTH(1), .STAGES(3)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    // ADDRESS DECODE
    logic start;
    logic shape_ok;
    logic core_register;
    logic read_only;
    logic cal_table;
    logic log_register;
    logic core_ok;
    logic log_ok;

    // SEQ and NONSEQ are treated alike
    logic unused_trans;

    assign unused_trans  = htrans[0];
    assign start         = hsel & htrans[1] & hready;
    assign shape_ok      = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    assign core_register = (haddr[15:8] == 8'h00) & (haddr[7:2] <= 6'd9);
    assign read_only     = haddr[7:2] == 6'd9;
    assign cal_table     = haddr[15:13] == 3'b001;
    assign log_register  = (haddr[15:4] == 12'h010) & (haddr[3:2] != 2'b11);
    assign core_ok       = shape_ok & ((core_register & ~(hwrite & read_only)) | cal_table);
    assign log_ok        = shape_ok & log_register & ~hwrite;

    // LOG READ DATA
    logic        log_settled;
    logic [31:0] log_word;

    assign log_settled = log_valid | (log_count == 9'd0);

    always_comb begin
        case (log_select)
            2'd0:    log_word = {23'd0, log_count};
            2'd1:    log_word = log_valid ? log_record[31:0] : 32'd0;
            default: log_word = log_valid ? log_record[63:32] : 32'd0;
        endcase
    end

    assign log_pop = (state == LOG_READ) & log_settled & (log_select == 2'd2) & log_valid;

    // HELD REQUEST
    // No reset here: a fabric reset must not change a word that the core
    // may still be using for an access it has already started.
    always_ff @(posedge clk) begin
        if ((state == IDLE) & start & core_ok) begin
            req_addr  <= haddr[15:2];
            req_write <= hwrite;
        end
    end

    always_ff @(posedge clk) begin
        if ((state == CORE_SEND) & ~core_reset_seen & ~settling & req_write) begin
            req_wdata <= hwdata;
        end
    end

    // TRANSFER CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            hreadyout  <= 1'b1;
            hresp      <= 1'b0;
            hrdata     <= 32'd0;
            log_select <= 2'd0;
            req_toggle <= 1'b0;
            ack_seen   <= 1'b0;
        end else begin
            hrdata <= 32'd0;

            // The core or this side has just been reset, so any change of
            // the acknowledge is stale and is taken as the new reference.
            if (core_reset_seen | settling) begin
                ack_seen <= ack_sync;
            end

            case (state)
                IDLE: begin
                    hreadyout <= 1'b1;
                    hresp     <= 1'b0;
                    if (start) begin
                        hreadyout  <= 1'b0;
                        log_select <= haddr[3:2];
                        if (log_ok) begin
                            state <= LOG_READ;
                        end else if (core_ok) begin
                            state <= CORE_SEND;
                        end else begin
                            hresp <= 1'b1;
                            state <= ERROR;
                        end
                    end
                end

                LOG_READ: begin
                    if (log_settled) begin
                        hreadyout <= 1'b1;
                        hrdata    <= log_word;
                        state     <= IDLE;
                    end
                end

                CORE_SEND: begin
                    if (core_reset_seen) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (!settling) begin
                        req_toggle <= ~req_toggle;
                        state      <= CORE_WAIT;
                    end
                end

                CORE_WAIT: begin
                    if (core_reset_seen) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (ack_sync != ack_seen) begin
                        ack_seen <= ack_sync;
                        if (ack_error) begin
                            hresp <= 1'b1;
                            state <= ERROR;
                        end else begin
                            hreadyout <= 1'b1;
                            hrdata    <= req_write ? 32'd0 : ack_rdata;
                            state     <= IDLE;
                        end
                    end
                end

                default: begin
                    hreadyout <= 1'b1;
                    hresp     <= 1'b1;
                    state     <= IDLE;
                end
            endcase
        end
    end

endmodule
