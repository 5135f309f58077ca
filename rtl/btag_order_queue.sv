// One octant's queue of 16 hits, read two at a time from its head.
module btag_order_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,
    input  logic        push_i,
    input  logic [15:0] time_i,
    input  logic [7:0]  stamp_i,
    input  logic [1:0]  pop_i,
    output logic [4:0]  count_o,
    output logic [15:0] first_time_o,
    output logic [7:0]  first_stamp_o,
    output logic [15:0] second_time_o,
    output logic [7:0]  second_stamp_o
);

    localparam int DEPTH = 16;

    logic [3:0]  head;
    logic [4:0]  count;
    logic [3:0]  write_slot;
    logic [15:0] entry_time  [DEPTH];
    logic [7:0]  entry_stamp [DEPTH];

    assign write_slot = head + count[3:0];

    // POINTERS

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            count <= '0;
        end else if (!run) begin
            head <= '0;
            count <= '0;
        end else begin
            head <= head + 4'(pop_i);
            count <= count + 5'(push_i) - 5'(pop_i);
        end
    end

    // ENTRIES

    // Each entry is written only from the arrival, so its clock gate replaces
    // a hold multiplexer on every bit.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clock;
        logic [15:0] time_q;
        logic [7:0]  stamp_q;

        btag_clock_gate u_gate (
            .clk     (clk),
            .enable  (push_i & (write_slot == 4'(i))),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            time_q <= time_i;
            stamp_q <= stamp_i;
        end

        assign entry_time[i]  = time_q;
        assign entry_stamp[i] = stamp_q;
    end

    // HEAD PAIR

    // The first two hits are kept in registers of their own, so that the
    // merge node reads them without the entry multiplexer. They are loaded
    // from the entries behind the head, or from the arrival when the queue
    // runs that short.
    logic [15:0] first_time;
    logic [7:0]  first_stamp;
    logic [15:0] second_time;
    logic [7:0]  second_stamp;
    logic [15:0] third_time;
    logic [7:0]  third_stamp;
    logic [15:0] fourth_time;
    logic [7:0]  fourth_stamp;
    logic [4:0]  left;

    assign third_time   = entry_time[head + 4'd2];
    assign third_stamp  = entry_stamp[head + 4'd2];
    assign fourth_time  = entry_time[head + 4'd3];
    assign fourth_stamp = entry_stamp[head + 4'd3];
    assign left         = count - 5'(pop_i);

    always_ff @(posedge clk) begin
        if (left == 5'd0) begin
            first_time <= time_i;
            first_stamp <= stamp_i;
        end else if (pop_i == 2'd0) begin
            first_time <= first_time;
            first_stamp <= first_stamp;
        end else if (pop_i == 2'd1) begin
            first_time <= second_time;
            first_stamp <= second_stamp;
        end else begin
            first_time <= third_time;
            first_stamp <= third_stamp;
        end

        if (left == 5'd1) begin
            second_time <= time_i;
            second_stamp <= stamp_i;
        end else if (pop_i == 2'd0) begin
            second_time <= second_time;
            second_stamp <= second_stamp;
        end else if (pop_i == 2'd1) begin
            second_time <= third_time;
            second_stamp <= third_stamp;
        end else begin
            second_time <= fourth_time;
            second_stamp <= fourth_stamp;
        end
    end

    assign count_o        = count;
    assign first_time_o   = first_time;
    assign first_stamp_o  = first_stamp;
    assign second_time_o  = second_time;
    assign second_stamp_o = second_stamp;

endmodule
