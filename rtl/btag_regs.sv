// Control and status registers of the core, served through the bus handshake.
module btag_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fab_in_reset,     // fabric domain
    output logic        fab_reset_seen,
    output logic        core_in_reset,

    input  logic        req_toggle,       // fabric domain
    input  logic [15:2] req_addr,         // fabric domain, held
    input  logic        req_write,        // fabric domain, held
    input  logic [31:0] req_wdata,        // fabric domain, held
    output logic        ack_toggle,
    output logic [31:0] ack_rdata,        // held, no reset
    output logic        ack_error,        // held, no reset

    output logic        run,
    output logic [4:0]  window,
    output logic [9:0]  match_dist,
    output logic [7:0]  split_margin,
    output logic [15:0] link_timeout,

    input  logic [4:0]  late_count,
    input  logic [3:0]  full_count,
    input  logic        cand_drop,
    input  logic        trk_order_drop,
    input  logic        trk_full_drop,
    input  logic [8:0]  link_status,

    output logic        tbl_en,
    output logic        tbl_we,
    output logic [10:0] tbl_addr,
    output logic [31:0] tbl_wdata,
    input  logic [31:0] tbl_rdata
);

    // RESET FLAG
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;
        end
    end

    // The request synchronizer refills after our own reset, so requests
    // are ignored for four edges while the last-seen value follows it.
    logic [2:0] settle;
    logic       settling;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 3'b111;
        end else begin
            settle <= {settle[1:0], core_in_reset};
        end
    end

    assign settling = core_in_reset | settle[2];

    // CROSSINGS
    logic req_sync;

    btag_sync #(.WIDTH(1), .STAGES(2)) u_fab_flag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fab_in_reset),
        .q     (fab_reset_seen)
    );

    btag_sync #(.WIDTH(1), .STAGES(3)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    // REQUEST DETECT
    logic       req_seen;
    logic [1:0] table_wait;               // read data two cycles after tbl_en
    logic       table_write;
    logic       request;
    logic       table_access;
    logic       table_error;
    logic       table_start;
    logic       register_access;

    assign request         = (req_sync != req_seen) & ~fab_reset_seen & ~settling & ~tbl_en & ~(|table_wait);
    assign table_access    = request & (req_addr[15:13] == 3'b001);
    assign table_error     = table_access & run;
    assign table_start     = table_access & ~run;
    assign register_access = request & (req_addr[15:13] != 3'b001);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
        end else if (fab_reset_seen | settling | request) begin
            req_seen <= req_sync;
        end
    end

    // REGISTER WRITE
    logic       write_hit;
    logic [5:0] index;

    assign index     = req_addr[7:2];
    assign write_hit = register_access & req_write & (req_addr[12:8] == 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run          <= 1'b0;
            window       <= 5'd13;
            match_dist   <= 10'd64;
            split_margin <= 8'd16;
            link_timeout <= 16'd4096;
        end else if (write_hit) begin
            case (index)
                6'd0: run <= req_wdata[0];
                6'd1: begin
                    if (req_wdata[4:0] < 5'd7) begin
                        window <= 5'd7;
                    end else if (req_wdata[4:0] > 5'd20) begin
                        window <= 5'd20;
                    end else begin
                        window <= req_wdata[4:0];
                    end
                end
                6'd2: match_dist   <= req_wdata[9:0];
                6'd3: split_margin <= req_wdata[7:0];
                6'd4: link_timeout <= req_wdata[15:0];
                default: ;
            endcase
        end
    end

    // DROP COUNTERS
    // A write clears the old value but keeps the count of its own cycle.
    logic [15:0] late_total;
    logic [15:0] full_total;
    logic [15:0] cand_total;
    logic [15:0] track_total;
    logic [16:0] late_sum;
    logic [16:0] full_sum;
    logic [16:0] cand_sum;
    logic [16:0] track_sum;

    assign late_sum  = (write_hit & (index == 6'd5) ? 17'd0 : {1'b0, late_total})  + {12'd0, late_count};
    assign full_sum  = (write_hit & (index == 6'd6) ? 17'd0 : {1'b0, full_total})  + {13'd0, full_count};
    assign cand_sum  = (write_hit & (index == 6'd7) ? 17'd0 : {1'b0, cand_total})  + {16'd0, cand_drop};
    assign track_sum = (write_hit & (index == 6'd8) ? 17'd0 : {1'b0, track_total}) + {15'd0, trk_order_drop} + {15'd0, trk_full_drop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_total  <= 16'd0;
            full_total  <= 16'd0;
            cand_total  <= 16'd0;
            track_total <= 16'd0;
        end else begin
            late_total  <= late_sum[16] ? 16'hffff : late_sum[15:0];
            full_total  <= full_sum[16] ? 16'hffff : full_sum[15:0];
            cand_total  <= cand_sum[16] ? 16'hffff : cand_sum[15:0];
            track_total <= track_sum[16] ? 16'hffff : track_sum[15:0];
        end
    end

    // REGISTER READ
    logic [31:0] register_word;

    always_comb begin
        register_word = 32'd0;
        if (req_addr[12:8] == 5'd0) begin
            case (index)
                6'd0:    register_word = {31'd0, run};
                6'd1:    register_word = {27'd0, window};
                6'd2:    register_word = {22'd0, match_dist};
                6'd3:    register_word = {24'd0, split_margin};
                6'd4:    register_word = {16'd0, link_timeout};
                6'd5:    register_word = {16'd0, late_total};
                6'd6:    register_word = {16'd0, full_total};
                6'd7:    register_word = {16'd0, cand_total};
                6'd8:    register_word = {16'd0, track_total};
                6'd9:    register_word = {23'd0, link_status};
                default: register_word = 32'd0;
            endcase
        end
    end

    // TABLE PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_en     <= 1'b0;
            tbl_we     <= 1'b0;
            table_wait <= 2'd0;
        end else begin
            tbl_en     <= table_start;
            tbl_we     <= table_start & req_write;
            table_wait <= {table_wait[0], tbl_en};
        end
    end

    always_ff @(posedge clk) begin
        if (table_start) begin
            tbl_addr    <= req_addr[12:2];
            tbl_wdata   <= req_wdata;
            table_write <= req_write;
        end
    end

    // ACKNOWLEDGE
    // Read data and error have no reset, so a core reset cannot change a
    // word that the fabric side is about to take.
    always_ff @(posedge clk) begin
        if (register_access) begin
            ack_rdata <= req_write ? 32'd0 : register_word;
            ack_error <= 1'b0;
        end else if (table_error) begin
            ack_rdata <= 32'd0;
            ack_error <= 1'b1;
        end else if (table_wait[1]) begin
            ack_rdata <= table_write ? 32'd0 : tbl_rdata;
            ack_error <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
        end else if (register_access | table_error | table_wait[1]) begin
            ack_toggle <= ~ack_toggle;
        end
    end

endmodule
