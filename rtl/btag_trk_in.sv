// Track input register at the west pins with the track order check.
module btag_trk_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic [15:0] cycle,
    input  logic        trk_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] trk_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        valid,
    output logic [15:0] time_o,
    output logic [12:0] id,
    output logic [15:0] arrival,
    output logic        active,
    output logic        drop_o
);

    logic        trk_valid_q;
    logic        run_q;
    logic [28:0] trk_data_q;
    logic        accept;
    logic        earlier;
    logic signed [15:0] step;
    logic        last_valid;
    logic [15:0] last_time;
    logic [7:0]  idle;

    // PIN REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_valid_q <= 1'b0;
            run_q       <= 1'b0;
        end else begin
            trk_valid_q <= trk_valid;
            run_q       <= run;
        end
    end

    always_ff @(posedge clk) begin
        trk_data_q <= trk_data[28:0];
        arrival    <= cycle;
    end

    assign active = trk_valid_q & run_q;
    assign time_o = trk_data_q[15:0];
    assign id     = trk_data_q[28:16];

    // ORDER CHECK
    assign step    = trk_data_q[15:0] - last_time;
    assign earlier = last_valid & (step < 0);
    assign accept  = active & ~earlier;
    assign valid   = accept;

    // The drop pulse is registered before it leaves, because the drop count
    // lies across the die from the fenced input registers. The count takes a
    // drop one cycle later. A track sampled in the cycle in which run falls
    // was taken while run was set, so its drop is counted too: active
    // carries run as it was sampled, and the pulse does not read run again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_o <= 1'b0;
        end else begin
            drop_o <= active & earlier;
        end
    end

    // ORDER REFERENCE
    // The reference lapses after 256 cycles without an accepted track,
    // so a beam gap of any length never makes the next track look late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            idle       <= 8'd0;
        end else if (!run) begin
            last_valid <= 1'b0;
            idle       <= 8'd0;
        end else if (accept) begin
            last_valid <= 1'b1;
            idle       <= 8'd0;
        end else begin
            if (idle == 8'd255) begin
                last_valid <= 1'b0;
            end
            idle <= idle + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            last_time <= trk_data_q[15:0];
        end
    end

endmodule
