// One octant's queue of 16 hits, read up to four at a time from its head.
module btag_order_queue #(
    parameter logic [7:0] RELEASE_AGE = 8'd14
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            run,
    input  logic            scan_en,
    input  logic [7:0]      next_cycle_i,     // counter value of the next cycle
    input  logic            push_i,
    input  logic [15:0]     time_i,
    input  logic [7:0]      stamp_i,
    input  logic [2:0]      pop_i,
    output logic [4:0]      count_o,
    output logic [3:0][15:0] head_time_o,
    output logic [3:0][7:0]  head_stamp_o,
    output logic [3:0]      head_ripe_o       // head hit waited long enough
);

    localparam int DEPTH = 16;
    localparam int BANKS = 4;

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

    // BANK READS

    // Entry index modulo 4 is its bank. Positions 4 to 7 behind the head lie
    // in four different banks, and each bank's read depends on the head
    // alone, so the reads are ready before the pop is known.
    logic [1:0]  head_phase;
    logic [15:0] bank_time  [BANKS];
    logic [7:0]  bank_stamp [BANKS];
    logic [15:0] later_time  [4:7];       // positions 4 to 7 behind the head
    logic [7:0]  later_stamp [4:7];

    assign head_phase = head[1:0];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic [1:0] row;
            row = head[3:2] + 2'd1 + 2'(b < head_phase);
            bank_time[b] = entry_time[4 * row + b];
            bank_stamp[b] = entry_stamp[4 * row + b];
        end
        for (int p = 4; p < 8; p++) begin
            logic [1:0] bank;
            bank = head_phase + 2'(p);
            later_time[p] = bank_time[bank];
            later_stamp[p] = bank_stamp[bank];
        end
    end

    // AGE CHECK

    // The age of every hit that can be at the head in the next cycle is
    // tested here against the counter value of that cycle, and the result is
    // registered with the hit. This keeps the counter and the subtraction
    // off the pair node's selection, which decides the pop of this cycle.
    logic [15:0] head_time  [4];
    logic [7:0]  head_stamp [4];
    logic [3:0]  head_ripe;
    logic        arrival_ripe;
    logic [3:0]  head_ripe_next;
    logic        later_ripe_next [4:7];

    always_comb begin
        arrival_ripe = 8'(next_cycle_i - stamp_i) >= RELEASE_AGE;
        for (int p = 0; p < 4; p++) begin
            head_ripe_next[p] = 8'(next_cycle_i - head_stamp[p]) >= RELEASE_AGE;
        end
        for (int p = 4; p < 8; p++) begin
            later_ripe_next[p] = 8'(next_cycle_i - later_stamp[p]) >= RELEASE_AGE;
        end
    end

    // HEAD REGISTERS

    // Head register i takes position i + pop. The arrival goes to the
    // position that the hits left behind the pop reach.
    logic [4:0]  left;
    logic [15:0] position_time  [8];
    logic [7:0]  position_stamp [8];
    logic        position_ripe  [8];

    assign left = count - 5'(pop_i);

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            position_time[p] = head_time[p];
            position_stamp[p] = head_stamp[p];
            position_ripe[p] = head_ripe_next[p];
        end
        for (int p = 4; p < 8; p++) begin
            position_time[p] = later_time[p];
            position_stamp[p] = later_stamp[p];
            position_ripe[p] = later_ripe_next[p];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (left == 5'(i)) begin
                head_time[i] <= time_i;
                head_stamp[i] <= stamp_i;
                head_ripe[i] <= arrival_ripe;
            end else begin
                case (pop_i)
                    3'd1: begin
                        head_time[i] <= position_time[i+1];
                        head_stamp[i] <= position_stamp[i+1];
                        head_ripe[i] <= position_ripe[i+1];
                    end
                    3'd2: begin
                        head_time[i] <= position_time[i+2];
                        head_stamp[i] <= position_stamp[i+2];
                        head_ripe[i] <= position_ripe[i+2];
                    end
                    3'd3: begin
                        head_time[i] <= position_time[i+3];
                        head_stamp[i] <= position_stamp[i+3];
                        head_ripe[i] <= position_ripe[i+3];
                    end
                    3'd4: begin
                        head_time[i] <= position_time[i+4];
                        head_stamp[i] <= position_stamp[i+4];
                        head_ripe[i] <= position_ripe[i+4];
                    end
                    default: begin
                        head_time[i] <= position_time[i];
                        head_stamp[i] <= position_stamp[i];
                        head_ripe[i] <= position_ripe[i];
                    end
                endcase
            end
        end
    end

    assign count_o = count;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            head_time_o[i] = head_time[i];
            head_stamp_o[i] = head_stamp[i];
            head_ripe_o[i] = head_ripe[i];
        end
    end

endmodule
