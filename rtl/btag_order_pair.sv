// Merge node of two octant queues, up to two hits a cycle in time order.
module btag_order_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        ready_i,            // the next node takes the output
    input  logic [1:0][4:0]  count_i,
    input  logic [1:0][15:0] first_time,
    input  logic [1:0][7:0]  first_stamp,
    input  logic [1:0][15:0] second_time,
    input  logic [1:0][7:0]  second_stamp,
    input  logic [1:0][15:0] bound_time_i,
    input  logic [1:0]       bound_known_i,
    input  logic [1:0][1:0]  ripe_i,         // first and second hit waited long enough
    input  logic [15:0] release_time_i,     // K
    input  logic        release_known_i,
    output logic [1:0][1:0]  pop_o,
    output logic [1:0]  valid_o,
    output logic [31:0] time_o,
    output logic [15:0] stamp_o,
    output logic [1:0]  side_o,
    output logic [15:0] bound_time_o,
    output logic        bound_known_o,
    output logic        wait_known_o,       // a hit waits at either queue head
    output logic [15:0] wait_time_o
);

    typedef struct packed {
        logic        real_hit;             // a waiting hit, not the bound
        logic        known;
        logic [15:0] hit_time;
        logic [7:0]  stamp;
    } key_t;

    typedef struct packed {
        logic        valid;
        logic [15:0] hit_time;
        logic [7:0]  stamp;
        logic        side;
    } lane_t;

    typedef struct packed {
        logic sooner;                     // first time earlier
        logic same;
    } order_t;

    // HELPERS

    function automatic order_t compare(input logic [15:0] first, input logic [15:0] second);
        logic signed [15:0] difference;
        difference = first - second;
        return '{difference < 0, difference == 16'sd0};
    endfunction

    // Input 0 goes first: an unknown bound stops everything behind it, a hit
    // goes before a bound at the same time, and input 0 wins other ties.
    function automatic logic first_goes(input key_t first, input key_t second, input order_t order);
        if (!first.known) begin
            return 1'b1;
        end
        if (!second.known) begin
            return 1'b0;
        end
        if (order.same) begin
            return first.real_hit | ~second.real_hit;
        end
        return order.sooner;
    endfunction

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic signed [15:0] difference;
        difference = a - b;
        return difference < 0;
    endfunction

    // POSITIONS

    // Positions beyond the waiting hits stand for the queue's bound
    key_t key [2][2];

    // A waiting hit takes part only once it has waited its time in the queue
    // and K has reached it. Until then its time stands for its queue as a
    // bound, in its own position and in every one behind it.
    logic [1:0] waiting [2];
    logic [1:0] ready_hit [2];

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            waiting[side][0] = count_i[side] != 5'd0;
            waiting[side][1] = count_i[side] > 5'd1;
            ready_hit[side][0] = waiting[side][0] & ripe_i[side][0] & release_known_i
                                 & ~earlier(release_time_i, first_time[side]);
            ready_hit[side][1] = waiting[side][1] & ripe_i[side][1] & ready_hit[side][0]
                                 & ~earlier(release_time_i, second_time[side]);
            key[side][0].real_hit = ready_hit[side][0];
            key[side][1].real_hit = ready_hit[side][1];
            key[side][0].hit_time = waiting[side][0] ? first_time[side] : bound_time_i[side];
            key[side][1].hit_time = waiting[side][1] ? second_time[side] : bound_time_i[side];
            key[side][0].stamp = first_stamp[side];
            key[side][1].stamp = second_stamp[side];
            for (int i = 0; i < 2; i++) begin
                key[side][i].known = waiting[side][i] | bound_known_i[side];
            end

            // Behind a position that releases nothing, the same bound
            if (!ready_hit[side][0]) begin
                key[side][1] = key[side][0];
            end
        end
    end

    // SELECTION

    // Position i of one side against position 1 - i of the other. A second
    // position holds its own time or the first one's, so the times of both
    // cases are compared beside the release test, which then picks one.
    order_t own_second;                  // first of side 0 against second of side 1
    order_t both_first;
    order_t second_own;                  // second of side 0 against first of side 1
    logic  take [2];
    logic  from_first  [2];
    logic  from_second [2];
    lane_t lane [2];
    key_t  next [2];

    always_comb begin
        own_second = compare(waiting[0][0] ? first_time[0] : bound_time_i[0],
                             waiting[1][1] ? second_time[1] : bound_time_i[1]);
        both_first = compare(waiting[0][0] ? first_time[0] : bound_time_i[0],
                             waiting[1][0] ? first_time[1] : bound_time_i[1]);
        second_own = compare(waiting[0][1] ? second_time[0] : bound_time_i[0],
                             waiting[1][0] ? first_time[1] : bound_time_i[1]);

        take[0] = first_goes(key[0][0], key[1][1], ready_hit[1][0] ? own_second : both_first);
        take[1] = first_goes(key[0][1], key[1][0], ready_hit[0][0] ? second_own : both_first);

        for (int i = 0; i < 2; i++) begin
            if (take[i]) begin
                lane[i].valid = key[0][i].real_hit;
                lane[i].hit_time = key[0][i].hit_time;
                lane[i].stamp = key[0][i].stamp;
                lane[i].side = 1'b0;
            end else begin
                lane[i].valid = key[1][1-i].real_hit;
                lane[i].hit_time = key[1][1-i].hit_time;
                lane[i].stamp = key[1][1-i].stamp;
                lane[i].side = 1'b1;
            end
        end

        for (int i = 0; i < 2; i++) begin
            from_first[i] = take[i] & key[0][i].real_hit;
            from_second[i] = ~take[1-i] & key[1][i].real_hit;
        end
        pop_o[0] = '0;
        pop_o[1] = '0;
        if (ready_i) begin
            pop_o[0] = 2'(from_first[0]) + 2'(from_first[1]);
            pop_o[1] = 2'(from_second[0]) + 2'(from_second[1]);
        end

        // The next key of a side, or its last released hit when both went
        next[0] = take[0] ? key[0][1] : key[0][0];
        next[1] = take[1] ? key[1][0] : key[1][1];
    end

    // SORT AND BOUND

    // The lanes come from one side in order, or from both sides' heads, so
    // the one comparison needed is that of the two heads, made beside the
    // selection. The output bound likewise needs only the second keys
    // compared, and only when each side gave one hit.
    lane_t       sorted [2];
    logic        swap;
    logic        heads_turned;
    logic [15:0] bound_next;

    always_comb begin
        heads_turned = earlier(first_time[1], first_time[0]);
        if (take[0] && !take[1]) begin
            swap = lane[1].valid & (~lane[0].valid | heads_turned);
        end else begin
            swap = ~take[0] & lane[1].valid;
        end
        sorted[0] = swap ? lane[1] : lane[0];
        sorted[1] = swap ? lane[0] : lane[1];

        if (take[1]) begin
            bound_next = key[0][1].hit_time;
        end else if (take[0] && !earlier(key[1][1].hit_time, key[0][1].hit_time)) begin
            bound_next = key[0][1].hit_time;
        end else begin
            bound_next = key[1][1].hit_time;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_o <= '0;
            bound_known_o <= 1'b0;
        end else if (!run) begin
            valid_o <= '0;
            bound_known_o <= 1'b0;
        end else if (ready_i) begin
            valid_o <= {sorted[1].valid, sorted[0].valid};
            bound_known_o <= next[0].known & next[1].known;
        end
    end

    always_ff @(posedge clk) begin
        if (ready_i) begin
            for (int i = 0; i < 2; i++) begin
                time_o[16*i +: 16] <= sorted[i].hit_time;
                stamp_o[8*i +: 8] <= sorted[i].stamp;
                side_o[i] <= sorted[i].side;
            end
            bound_time_o <= bound_next;
        end
    end

    // WAITING HEADS

    // Earlier queue head, ripe or not
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_known_o <= 1'b0;
        end else if (!run) begin
            wait_known_o <= 1'b0;
        end else begin
            wait_known_o <= waiting[0][0] | waiting[1][0];
        end
    end

    always_ff @(posedge clk) begin
        if (!waiting[1][0] || (waiting[0][0] && !earlier(first_time[1], first_time[0]))) begin
            wait_time_o <= first_time[0];
        end else begin
            wait_time_o <= first_time[1];
        end
    end

endmodule
