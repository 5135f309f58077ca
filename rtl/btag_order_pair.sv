// Merge node of two octant queues, up to four hits a cycle in time order.
module btag_order_pair (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             run,
    input  logic             ready_i,              // the store above takes this node's output
    input  logic [1:0][4:0]  count_i,
    input  logic [1:0][3:0][15:0] head_time_i,
    input  logic [1:0][3:0][7:0]  head_stamp_i,
    input  logic [1:0][3:0]  head_ripe_i,          // head hit waited long enough
    input  logic [1:0][15:0] bound_time_i,
    input  logic [1:0]       bound_known_i,
    input  logic [15:0]      release_time_i,       // K of the cycle before
    input  logic             release_known_i,
    output logic [1:0][2:0]  pop_o,
    output logic [3:0]       valid_o,
    output logic [63:0]      time_o,
    output logic [31:0]      stamp_o,
    output logic [3:0]       side_o,
    output logic [15:0]      bound_time_o,
    output logic             bound_known_o,
    output logic             wait_known_o,         // a hit waits at either queue head
    output logic [15:0]      wait_time_o
);

    typedef struct packed {
        logic        sooner;               // side 0 earlier
        logic        same;
    } order_t;

    typedef struct packed {
        logic        valid;
        logic [15:0] hit_time;
        logic [7:0]  stamp;
        logic        side;
    } lane_t;

    typedef lane_t lanes_t [4];

    typedef struct packed {
        logic        known;
        logic [15:0] bound_time;
    } bound_t;

    // HELPERS

    function automatic order_t compare(input logic [15:0] first, input logic [15:0] second);
        logic signed [15:0] difference;
        difference = first - second;
        return '{difference < 0, difference == 16'sd0};
    endfunction

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic signed [15:0] difference;
        difference = a - b;
        return difference < 0;
    endfunction

    function automatic lanes_t exchange(input lanes_t lanes, input int low, input int high);
        lanes_t result;
        result = lanes;
        if (lanes[high].valid
            && (!lanes[low].valid || earlier(lanes[high].hit_time, lanes[low].hit_time))) begin
            result[low] = lanes[high];
            result[high] = lanes[low];
        end
        return result;
    endfunction

    function automatic bound_t lower(input bound_t a, input bound_t b);
        bound_t result;
        result.bound_time = earlier(b.bound_time, a.bound_time) ? b.bound_time : a.bound_time;
        result.known = a.known & b.known;
        return result;
    endfunction

    // READY HITS

    // A head hit takes part once it has waited its time in the queue, K has
    // reached it and every hit before it takes part.
    logic [3:0] present [2];
    logic [3:0] ready_hit [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 4; i++) begin
                present[s][i] = count_i[s] > 5'(i);
                ready_hit[s][i] = present[s][i] & head_ripe_i[s][i] & release_known_i
                                  & ~earlier(release_time_i, head_time_i[s][i]);
                if (i > 0) begin
                    ready_hit[s][i] = ready_hit[s][i] & ready_hit[s][i-1];
                end
            end
        end
    end

    // POSITIONS

    // Position i holds its hit while the hit is ready. Otherwise it stands
    // for the first head hit that is not ready, or for the queue's bound
    // when no hit is left, as every position behind it does.
    logic [3:0] stands [2][4];            // position i stands at head time a
    logic [3:0] on_bound [2];
    logic [3:0] key_known [2];
    logic [15:0] key_time [2][4];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 4; i++) begin
                stands[s][i] = '0;
                for (int a = 0; a <= i; a++) begin
                    stands[s][i][a] = present[s][a] & ((a == 0) | ready_hit[s][a > 0 ? a - 1 : 0])
                                      & ((a == i) | ~ready_hit[s][a]);
                end
                on_bound[s][i] = ~|stands[s][i];
                key_known[s][i] = ~on_bound[s][i] | bound_known_i[s];
                key_time[s][i] = on_bound[s][i] ? bound_time_i[s] : '0;
                for (int a = 0; a <= i; a++) begin
                    key_time[s][i] = key_time[s][i] | ({16{stands[s][i][a]}} & head_time_i[s][a]);
                end
            end
        end
    end

    // COMPARISONS

    // Position i of queue 0 meets position 3 - i of queue 1, and each can
    // stand for any head time up to its own or for its bound. Every pair of
    // such times is compared beside the ready tests, which then only pick:
    // head time a of queue 0 against head time b of queue 1 for a + b up to
    // 3, every head time against the other queue's bound, and both bounds.
    order_t hits_order  [4][4];
    order_t bound0_order [4];              // bound of queue 0 against head time b
    order_t bound1_order [4];              // head time a against bound of queue 1
    order_t bounds_order;

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
                hits_order[a][b] = '0;
                if (a + b <= 3) begin
                    hits_order[a][b] = compare(head_time_i[0][a], head_time_i[1][b]);
                end
            end
            bound0_order[a] = compare(bound_time_i[0], head_time_i[1][a]);
            bound1_order[a] = compare(head_time_i[0][a], bound_time_i[1]);
        end
        bounds_order = compare(bound_time_i[0], bound_time_i[1]);
    end

    // SELECTION

    // Queue 0 goes first where an unknown bound stops everything behind it,
    // a hit goes before a bound at the same time, and queue 0 wins other
    // ties. The earlier of each pair is taken, which gives the four
    // earliest of both queues.
    order_t order [4];
    logic [3:0] take;
    lane_t   chosen [4];
    bound_t  loser  [4];
    logic [3:0] from_first;
    logic [3:0] from_second;
    logic [2:0] released [2];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            int j;
            j = 3 - i;
            order[i] = on_bound[0][i] && on_bound[1][j] ? bounds_order : '0;
            for (int a = 0; a <= i; a++) begin
                for (int b = 0; b <= j; b++) begin
                    order[i] = order[i] | ({2{stands[0][i][a] & stands[1][j][b]}} & hits_order[a][b]);
                end
                order[i] = order[i] | ({2{stands[0][i][a] & on_bound[1][j]}} & bound1_order[a]);
            end
            for (int b = 0; b <= j; b++) begin
                order[i] = order[i] | ({2{on_bound[0][i] & stands[1][j][b]}} & bound0_order[b]);
            end

            if (!key_known[0][i]) begin
                take[i] = 1'b1;
            end else if (!key_known[1][j]) begin
                take[i] = 1'b0;
            end else if (order[i].same) begin
                take[i] = ready_hit[0][i] | ~ready_hit[1][j];
            end else begin
                take[i] = order[i].sooner;
            end

            if (take[i]) begin
                chosen[i] = '{ready_hit[0][i], head_time_i[0][i], head_stamp_i[0][i], 1'b0};
                loser[i] = '{key_known[1][j], key_time[1][j]};
            end else begin
                chosen[i] = '{ready_hit[1][j], head_time_i[1][j], head_stamp_i[1][j], 1'b1};
                loser[i] = '{key_known[0][i], key_time[0][i]};
            end
        end

        // When a queue gives all four of its positions, its fourth stands
        // for its next hit.
        if (take[3]) begin
            loser[3] = '{key_known[0][3], key_time[0][3]};
        end
        if (!take[0]) begin
            loser[0] = '{key_known[1][3], key_time[1][3]};
        end

        released[0] = '0;
        released[1] = '0;
        for (int i = 0; i < 4; i++) begin
            from_first[i] = take[i] & ready_hit[0][i];
            from_second[i] = ~take[i] & ready_hit[1][3-i];
            released[0] = released[0] + 3'(from_first[i]);
            released[1] = released[1] + 3'(from_second[i]);
        end
        pop_o[0] = ready_i ? released[0] : 3'd0;
        pop_o[1] = ready_i ? released[1] : 3'd0;
    end

    // SELECTED REGISTER

    logic [3:0]  selected_valid;
    lane_t       selected_data [4];
    logic [3:0]  loser_known;
    logic [15:0] loser_time [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            selected_valid <= '0;
            loser_known <= '0;
        end else if (!run) begin
            selected_valid <= '0;
            loser_known <= '0;
        end else if (ready_i) begin
            for (int i = 0; i < 4; i++) begin
                selected_valid[i] <= chosen[i].valid;
                loser_known[i] <= loser[i].known & release_known_i;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ready_i) begin
            for (int i = 0; i < 4; i++) begin
                selected_data[i] <= chosen[i];
                loser_time[i] <= loser[i].bound_time;
            end
        end
    end

    // SORT AND BOUND

    // The selected lanes rise from queue 0 and fall from queue 1, with the
    // lanes that released nothing between them, so two exchange levels sort
    // them. The output bound is the earliest key that was not taken.
    lanes_t sorted;
    bound_t bound_half [2];
    bound_t bound_next;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            sorted[i] = selected_data[i];
            sorted[i].valid = selected_valid[i];
        end
        sorted = exchange(sorted, 0, 2);
        sorted = exchange(sorted, 1, 3);
        sorted = exchange(sorted, 0, 1);
        sorted = exchange(sorted, 2, 3);

        bound_half[0] = lower('{loser_known[0], loser_time[0]}, '{loser_known[1], loser_time[1]});
        bound_half[1] = lower('{loser_known[2], loser_time[2]}, '{loser_known[3], loser_time[3]});
        bound_next = lower(bound_half[0], bound_half[1]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_o <= '0;
            bound_known_o <= 1'b0;
        end else if (!run) begin
            valid_o <= '0;
            bound_known_o <= 1'b0;
        end else if (ready_i) begin
            for (int i = 0; i < 4; i++) begin
                valid_o[i] <= sorted[i].valid;
            end
            bound_known_o <= bound_next.known;
        end
    end

    always_ff @(posedge clk) begin
        if (ready_i) begin
            for (int i = 0; i < 4; i++) begin
                time_o[16*i +: 16] <= sorted[i].hit_time;
                stamp_o[8*i +: 8] <= sorted[i].stamp;
                side_o[i] <= sorted[i].side;
            end
            bound_time_o <= bound_next.bound_time;
        end
    end

    // WAITING HEADS

    // Earlier queue head, ready or not
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_known_o <= 1'b0;
        end else if (!run) begin
            wait_known_o <= 1'b0;
        end else begin
            wait_known_o <= present[0][0] | present[1][0];
        end
    end

    always_ff @(posedge clk) begin
        if (!present[1][0] || (present[0][0] && !earlier(head_time_i[1][0], head_time_i[0][0]))) begin
            wait_time_o <= head_time_i[0][0];
        end else begin
            wait_time_o <= head_time_i[1][0];
        end
    end

endmodule
