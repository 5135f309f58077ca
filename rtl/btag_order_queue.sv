// One octant's queue of 16 hits, read two at a time from its head.
module btag_order_queue #(
    parameter logic [7:0] RELEASE_AGE = 8'd14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,
    input  logic [7:0]  next_cycle_i,     // counter value of the next cycle
    input  logic        push_i,
    input  logic [15:0] time_i,
    input  logic [7:0]  stamp_i,
    input  logic [1:0]  pop_i,
    output logic [4:0]  count_o,
    output logic [15:0] first_time_o,
    output logic [7:0]  first_stamp_o,
    output logic        first_ripe_o,     // first hit waited long enough
    output logic [15:0] second_time_o,
    output logic [7:0]  second_stamp_o,
    output logic        second_ripe_o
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

    // AGE CHECK

    // The age of every hit that can be at the head in the next cycle is
    // tested here against the counter value of that cycle, and the result is
    // registered with the hit. This keeps the counter and the subtraction
    // off the pair node's selection, which decides the pop of this cycle.
    logic       arrival_ripe;
    logic       first_ripe_next;
    logic       second_ripe_next;
    logic       third_ripe_next;
    logic       fourth_ripe_next;
    logic       first_ripe;
    logic       second_ripe;

    assign arrival_ripe     = 8'(next_cycle_i - stamp_i) >= RELEASE_AGE;
    assign first_ripe_next  = 8'(next_cycle_i - first_stamp) >= RELEASE_AGE;
    assign second_ripe_next = 8'(next_cycle_i - second_stamp) >= RELEASE_AGE;
    assign third_ripe_next  = 8'(next_cycle_i - third_stamp) >= RELEASE_AGE;
    assign fourth_ripe_next = 8'(next_cycle_i - fourth_stamp) >= RELEASE_AGE;

    always_ff @(posedge clk) begin
        if (left == 5'd0) begin
            first_time <= time_i;
            first_stamp <= stamp_i;
            first_ripe <= arrival_ripe;
        end else if (pop_i == 2'd0) begin
            first_time <= first_time;
            first_stamp <= first_stamp;
            first_ripe <= first_ripe_next;
        end else if (pop_i == 2'd1) begin
            first_time <= second_time;
            first_stamp <= second_stamp;
            first_ripe <= second_ripe_next;
        end else begin
            first_time <= third_time;
            first_stamp <= third_stamp;
            first_ripe <= third_ripe_next;
        end

        if (left == 5'd1) begin
            second_time <= time_i;
            second_stamp <= stamp_i;
            second_ripe <= arrival_ripe;
        end else if (pop_i == 2'd0) begin
            second_time <= second_time;
            second_stamp <= second_stamp;
            second_ripe <= second_ripe_next;
        end else if (pop_i == 2'd1) begin
            second_time <= third_time;
            second_stamp <= third_stamp;
            second_ripe <= third_ripe_next;
        end else begin
            second_time <= fourth_time;
            second_stamp <= fourth_stamp;
            second_ripe <= fourth_ripe_next;
        end
    end

    assign count_o        = count;
    assign first_time_o   = first_time;
    assign first_stamp_o  = first_stamp;
    assign first_ripe_o   = first_ripe;
    assign second_time_o  = second_time;
    assign second_stamp_o = second_stamp;
    assign second_ripe_o  = second_ripe;

endmodule
