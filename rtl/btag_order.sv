// Per-octant queues that release calibrated hits in time order.
module btag_order (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic [7:0]   valid_i,
    input  logic [127:0] time_i,
    input  logic [63:0]  stamp_i,
    input  logic         hold_i,
    output logic [7:0]   release_valid_o,
    output logic [127:0] release_time_o,
    output logic [63:0]  release_stamp_o,
    output logic [3:0]   late_count_o,
    output logic [3:0]   full_count_o
);

    localparam int DEPTH = 16;
    localparam logic [2:0] RIPE = 3'd4;   // D cycles in the queue

    // HELPERS

    // a is earlier than b, by the sign of the modular difference
    function automatic logic earlier_than(input logic [15:0] a, input logic [15:0] b);
        logic signed [15:0] difference;
        difference = a - b;
        return difference < 0;
    endfunction

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] ones;
        ones = '0;
        for (int k = 0; k < 8; k++) begin
            ones = ones + 4'(bits[k]);
        end
        return ones;
    endfunction

    // TRANSPORT REGISTER

    logic [7:0]  arrive_valid;
    logic [15:0] arrive_time  [8];
    logic [7:0]  arrive_stamp [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= '0;
        end else if (!run) begin
            arrive_valid <= '0;
        end else begin
            arrive_valid <= valid_i;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            arrive_time[k] <= time_i[16*k +: 16];
            arrive_stamp[k] <= stamp_i[8*k +: 8];
        end
    end

    // ORDER REFERENCES

    logic [15:0] last_time  [8];
    logic [7:0]  last_valid;
    logic [7:0]  last_idle  [8];
    logic [15:0] newest_time;
    logic        newest_valid;
    logic [7:0]  newest_idle;

    // QUEUES

    logic [15:0] released_newest;
    logic [15:0] head_times  [8];
    logic [15:0] second_time [8];
    logic [7:0]  head_valid;
    logic [7:0]  second_valid;
    logic [7:0]  head_ripe;
    logic [7:0]  head_fresh;
    logic [7:0]  head_late;
    logic [7:0]  arrive_late;
    logic [7:0]  full;
    logic [7:0]  push;
    logic [7:0]  pop;
    logic [7:0]  release_now;
    logic [7:0]  head_stamp  [8];

    for (genvar k = 0; k < 8; k++) begin : g_queue
        logic [15:0] time_q  [DEPTH];
        logic [7:0]  stamp_q [DEPTH];
        logic [2:0]  age_q   [DEPTH];
        logic [4:0]  count_q;
        logic [4:0]  write_slot;

        assign head_times[k]   = time_q[0];
        assign head_stamp[k]   = stamp_q[0];
        assign second_time[k]  = time_q[1];
        assign head_valid[k]   = count_q != 5'd0;
        assign second_valid[k] = count_q > 5'd1;
        assign head_ripe[k]    = age_q[0] == RIPE;
        assign head_fresh[k]   = age_q[0] == 3'd0;

        // Arrival checks
        assign arrive_late[k] = arrive_valid[k] & last_valid[k] & earlier_than(arrive_time[k], last_time[k]);
        assign full[k]        = arrive_valid[k] & ~arrive_late[k] & (count_q == 5'(DEPTH)) & ~pop[k];
        assign push[k]        = arrive_valid[k] & ~arrive_late[k] & ~full[k];
        assign pop[k]         = release_now[k] | head_late[k];
        assign write_slot     = count_q - 5'(pop[k]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else if (!run) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 5'(push[k]) - 5'(pop[k]);
            end
        end

        // Shift on a pop, write behind the last entry
        always_ff @(posedge clk) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push[k] && write_slot == 5'(i)) begin
                    time_q[i] <= arrive_time[k];
                    stamp_q[i] <= arrive_stamp[k];
                    age_q[i] <= 3'd0;
                end else if (pop[k] && i < DEPTH - 1) begin
                    time_q[i] <= time_q[i+1];
                    stamp_q[i] <= stamp_q[i+1];
                    age_q[i] <= (age_q[i+1] == RIPE) ? RIPE : age_q[i+1] + 3'd1;
                end else begin
                    age_q[i] <= (age_q[i] == RIPE) ? RIPE : age_q[i] + 3'd1;
                end
            end
        end
    end

    // RELEASE

    // A hit is checked against the newest released time in the cycle after
    // it joins its queue, so that releases of its own arrival cycle count.
    // Only a fresh head can be late then, because every older entry already
    // holds back any release later than itself.
    logic head_not_after [8][8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            head_late[k] = head_valid[k] & head_fresh[k] & newest_valid & earlier_than(head_times[k], newest_time);
        end

        for (int k = 0; k < 8; k++) begin
            head_not_after[k][k] = 1'b1;
            for (int j = k + 1; j < 8; j++) begin
                head_not_after[k][j] = ~earlier_than(head_times[j], head_times[k]);
                head_not_after[j][k] = earlier_than(head_times[j], head_times[k]) | (head_times[j] == head_times[k]);
            end
        end

        for (int k = 0; k < 8; k++) begin
            release_now[k] = ~hold_i & head_valid[k] & head_ripe[k] & ~head_late[k];
            for (int j = 0; j < 8; j++) begin
                if (j != k) begin
                    if (second_valid[j] && earlier_than(second_time[j], head_times[k])) begin
                        release_now[k] = 1'b0;
                    end
                    if (head_valid[j] && !head_ripe[j] && !head_late[j] && !head_not_after[k][j]) begin
                        release_now[k] = 1'b0;
                    end
                end
            end
        end

        // Newest of the released heads
        released_newest = '0;
        for (int k = 0; k < 8; k++) begin
            logic newest;
            newest = release_now[k];
            for (int j = 0; j < 8; j++) begin
                if (j != k && release_now[j] && !head_not_after[j][k]) begin
                    newest = 1'b0;
                end
            end
            if (newest) begin
                released_newest = released_newest | head_times[k];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid_o <= '0;
        end else if (!run) begin
            release_valid_o <= '0;
        end else if (!hold_i) begin
            release_valid_o <= release_now;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold_i) begin
            for (int k = 0; k < 8; k++) begin
                release_time_o[16*k +: 16] <= head_times[k];
                release_stamp_o[8*k +: 8] <= head_stamp[k];
            end
        end
    end

    // REFERENCE UPDATE

    // A reference idle for 256 cycles is dropped, so that a beam gap of any
    // length cannot make the next hit look late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= '0;
            newest_valid <= 1'b0;
            newest_idle <= '0;
            for (int k = 0; k < 8; k++) begin
                last_idle[k] <= '0;
            end
        end else if (!run) begin
            last_valid <= '0;
            newest_valid <= 1'b0;
            newest_idle <= '0;
            for (int k = 0; k < 8; k++) begin
                last_idle[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (push[k]) begin
                    last_valid[k] <= 1'b1;
                    last_idle[k] <= '0;
                end else begin
                    last_idle[k] <= last_idle[k] + 8'd1;
                    if (last_idle[k] == 8'd255) begin
                        last_valid[k] <= 1'b0;
                    end
                end
            end
            if (|release_now) begin
                newest_valid <= 1'b1;
                newest_idle <= '0;
            end else begin
                newest_idle <= newest_idle + 8'd1;
                if (newest_idle == 8'd255) begin
                    newest_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (push[k]) begin
                last_time[k] <= arrive_time[k];
            end
        end
        if (|release_now) begin
            newest_time <= released_newest;
        end
    end

    // DROP COUNTS

    // A late arrival is counted a cycle later, in step with a late fresh
    // head, so that every octant adds at most one a cycle.
    logic [7:0] arrive_late_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_late_q <= '0;
            late_count_o <= '0;
            full_count_o <= '0;
        end else if (!run) begin
            arrive_late_q <= '0;
            late_count_o <= '0;
            full_count_o <= '0;
        end else begin
            arrive_late_q <= arrive_late;
            late_count_o <= count_ones(arrive_late_q | head_late);
            full_count_o <= count_ones(full);
        end
    end

endmodule
