// Candidate delay buffer, addressed by the cycle in which a candidate is due.
module btag_cand_buf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,
    input  logic [7:0]  cycle,
    input  logic        cand_valid_i,
    input  logic [52:0] cand_word_i,
    input  logic [7:0]  cand_stamp_i,
    output logic        drop_o,
    output logic        sched_valid_o,
    output logic [15:0] sched_time_o,
    output logic [7:0]  sched_slot_o,
    output logic        rd_valid_o,
    output logic [52:0] rd_word_o
);

    localparam logic [7:0] DUE = 8'd88;        // earliest arrival to read slot
    localparam logic [7:0] LEAD = 8'd4;        // least distance from choice to slot
    localparam logic [7:0] LOOK_AHEAD = 8'd3;  // valid bit looked up 3 cycles early

    // SLOT VALID BITS

    logic [255:0] slot_valid;
    logic [255:0] slot_set;
    logic [255:0] slot_clear;
    logic [7:0]   look;
    logic         write_now;
    logic [7:0]   write_slot;

    assign look = cycle + LOOK_AHEAD;

    always_comb begin
        slot_set = '0;
        slot_clear = '0;
        slot_set[write_slot] = write_now;
        slot_clear[look] = 1'b1;
    end

    // Eight gated groups of 32, each opened by a set, a clear or a stop
    for (genvar g = 0; g < 8; g++) begin : g_valid
        logic        group_clock;
        logic [31:0] valid_q;

        btag_clock_gate u_gate (
            .clk     (clk),
            .enable  (~run | (write_now & (write_slot[7:5] == 3'(g))) | (look[7:5] == 3'(g))),
            .scan_en (scan_en),
            .gclk    (group_clock)
        );

        always_ff @(posedge group_clock or negedge rst_n) begin
            if (!rst_n) begin
                valid_q <= '0;
            end else if (!run) begin
                valid_q <= '0;
            end else begin
                valid_q <= (valid_q & ~slot_clear[32*g +: 32]) | slot_set[32*g +: 32];
            end
        end

        assign slot_valid[32*g +: 32] = valid_q;
    end

    // SLOT CHOICE

    // The due slot or the first free of the next three. A slot closer than
    // LEAD cycles would be read before its write, and one more than half the
    // ring away is already past.
    logic [7:0] due_slot;
    logic [7:0] try_slot [4];
    logic [3:0] usable;

    assign due_slot = cand_stamp_i + DUE;

    always_comb begin
        write_now = 1'b0;
        write_slot = due_slot;
        for (int k = 0; k < 4; k++) begin
            logic [7:0] distance;
            try_slot[k] = due_slot + 8'(k);
            distance = try_slot[k] - cycle;
            usable[k] = ~slot_valid[try_slot[k]] & (distance >= LEAD) & ~distance[7];
        end
        for (int k = 3; k >= 0; k--) begin
            if (usable[k]) begin
                write_slot = try_slot[k];
            end
        end
        write_now = cand_valid_i & run & (|usable);
    end

    // WRITE PORT

    logic        write_q;
    logic [7:0]  write_address_q;
    logic [63:0] write_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            drop_o <= 1'b0;
            sched_valid_o <= 1'b0;
            sched_time_o <= '0;
            sched_slot_o <= '0;
        end else begin
            write_q <= write_now;
            drop_o <= cand_valid_i & run & ~(|usable);
            sched_valid_o <= write_now;
            sched_time_o <= write_now ? cand_word_i[15:0] : 16'd0;
            sched_slot_o <= write_now ? write_slot : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_now) begin
            write_address_q <= write_slot;
            write_word_q <= {11'd0, cand_word_i};
        end
    end

    // READ PORT

    logic       read_q;
    logic [7:0] read_address_q;
    logic       read_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            read_address_q <= '0;
            read_pending_q <= 1'b0;
            rd_valid_o <= 1'b0;
        end else if (!run) begin
            read_q <= 1'b0;
            read_address_q <= look;
            read_pending_q <= 1'b0;
            rd_valid_o <= 1'b0;
        end else begin
            read_q <= slot_valid[look];
            read_address_q <= look;
            read_pending_q <= read_q;
            rd_valid_o <= read_pending_q;
        end
    end

    // MEMORIES

    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] unused_low_read;
    logic [31:0] unused_high_read;
    logic [10:0] unused_high_bits;

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_cb0 (
        .clk0   (clk),
        .en0    (write_q),
        .we0    (1'b1),
        .addr0  (write_address_q),
        .wdata0 (write_word_q[31:0]),
        .rdata0 (unused_low_read),
        .clk1   (clk),
        .en1    (read_q),
        .addr1  (read_address_q),
        .rdata1 (low_word)
    );

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_cb1 (
        .clk0   (clk),
        .en0    (write_q),
        .we0    (1'b1),
        .addr0  (write_address_q),
        .wdata0 (write_word_q[63:32]),
        .rdata0 (unused_high_read),
        .clk1   (clk),
        .en1    (read_q),
        .addr1  (read_address_q),
        .rdata1 (high_word)
    );

    // Bits 63:53 are written as zero and never read
    assign unused_high_bits = high_word[31:21];

    // Capture registers hold stale words between reads
    assign rd_word_o = rd_valid_o ? {high_word[20:0], low_word} : 53'd0;

endmodule
