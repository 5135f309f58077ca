// Per-octant queues that release up to eight calibrated hits a cycle in time order.
module btag_order (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic [7:0]   valid_i,
    input  logic [127:0] time_i,
    input  logic [63:0]  stamp_i,
    input  logic         hold_i,
    output logic [7:0]   valid_o,
    output logic [127:0] time_o,
    output logic [23:0]  octant_o,
    output logic [63:0]  stamp_o,
    output logic [4:0]   late_count_o,
    output logic [3:0]   full_count_o
);

    localparam int DEPTH = 16;
    localparam int STORE = DEPTH + 1;       // one slot more, so the arriving hit always has a free slot
    localparam int EXPOSED = 4;             // entries of a queue that may leave in one cycle
    localparam int VIEW = EXPOSED + 1;      // the entry behind them bounds the release
    localparam int LANES = 8;
    localparam logic [2:0] RIPE = 3'd4;     // D cycles in the queue

    // HELPERS

    // a is earlier than b, by the sign of the modular difference a - b,
    // whose top bit takes the borrow of a comparison of the lower bits
    function automatic logic earlier_than(input logic [15:0] a, input logic [15:0] b);
        return a[15] ^ b[15] ^ (a[14:0] < b[14:0]);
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

    // The first five entries of every queue and the arriving hits are
    // compared in one cycle and ranked in the next, so that no comparator
    // sits in the loop from a release to the queues it shifts. Slot ARRIVAL
    // is the arriving hit.
    localparam int SLOTS = VIEW + 1;
    localparam int ARRIVAL = VIEW;

    logic [15:0] view_time   [8][VIEW];
    logic [7:0]  view_stamp  [8][VIEW];
    logic [15:0] slot_time   [8][SLOTS];
    logic [2:0]  shift_q     [8];           // entries that left in the cycle before
    logic        present     [8][SLOTS];
    logic        eligible    [8][VIEW];
    logic        bound_at    [8][SLOTS];     // first entry that may not leave, or the last compared
    logic [7:0]  head_late;
    logic [7:0]  arrive_late;
    logic [7:0]  full;
    logic [7:0]  push;
    logic [2:0]  pop         [8];
    logic        release_hit [8][VIEW];

    for (genvar k = 0; k < 8; k++) begin : g_queue
        logic [15:0] time_q  [STORE];
        logic [7:0]  stamp_q [STORE];
        logic [2:0]  age_q   [STORE];
        logic [4:0]  head_q;
        logic [STORE-1:0] head_onehot_q;    // the head again, so that views are one level of gates
        logic [4:0]  count_q;
        logic [5:0]  write_sum;
        logic [4:0]  write_slot;
        logic [5:0]  head_sum;
        logic [2:0]  view_age [VIEW];
        logic [2:0]  release_count;
        logic [2:0]  compared_q;            // queue entries compared in the cycle before
        logic        arrival_compared_q;
        logic        uncompared_q;          // entries behind the compared ones wait
        logic [VIEW-1:0] ripe_q;

        // Entries stay in their slots and the head moves, so that a release
        // only has to update the pointers.
        for (genvar m = 0; m < VIEW; m++) begin : g_view
            always_comb begin
                view_time[k][m] = '0;
                view_stamp[k][m] = '0;
                view_age[m] = '0;
                for (int slot = 0; slot < STORE; slot++) begin
                    if (head_onehot_q[(slot + STORE - m) % STORE]) begin
                        view_time[k][m] = view_time[k][m] | time_q[slot];
                        view_stamp[k][m] = view_stamp[k][m] | stamp_q[slot];
                        view_age[m] = view_age[m] | age_q[slot];
                    end
                end
            end
            assign slot_time[k][m] = view_time[k][m];
        end
        assign slot_time[k][ARRIVAL] = arrive_time[k];

        // Slot s of the cycle before is now at position s - shift
        always_comb begin
            logic all_eligible;
            all_eligible = 1'b1;
            for (int m = 0; m < SLOTS; m++) begin
                bound_at[k][m] = 1'b0;
            end
            for (int m = 0; m < VIEW; m++) begin
                present[k][m] = (3'(m) >= shift_q[k]) & (3'(m) < compared_q);
                eligible[k][m] = present[k][m] & ripe_q[m] & (4'(m) < 4'(shift_q[k]) + 4'(EXPOSED));
                if (present[k][m] && !eligible[k][m] && all_eligible) begin
                    bound_at[k][m] = 1'b1;
                end
                if (present[k][m] && !eligible[k][m]) begin
                    all_eligible = 1'b0;
                end
            end
            present[k][ARRIVAL] = arrival_compared_q;
            if (arrival_compared_q && all_eligible) begin
                bound_at[k][ARRIVAL] = 1'b1;
            end
            if (uncompared_q && all_eligible) begin
                bound_at[k][VIEW-1] = 1'b1;
            end
        end

        // Only a head can be late against the released stream. It is found
        // in one cycle and dropped in the next, off the path to the pointers.
        logic found_late;

        assign found_late = (count_q != 5'd0) & ~head_late[k] & newest_valid
                            & earlier_than(view_time[k][0], newest_time);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_late[k] <= 1'b0;
            end else if (!run) begin
                head_late[k] <= 1'b0;
            end else begin
                head_late[k] <= found_late;
            end
        end

        // Arrival checks
        assign arrive_late[k] = arrive_valid[k] & last_valid[k] & earlier_than(arrive_time[k], last_time[k]);
        assign full[k]        = arrive_valid[k] & ~arrive_late[k] & (count_q == 5'(DEPTH)) & (pop[k] == 3'd0);
        assign push[k]        = arrive_valid[k] & ~arrive_late[k] & ~full[k];

        always_comb begin
            release_count = '0;
            for (int m = 0; m < VIEW; m++) begin
                release_count = release_count + 3'(release_hit[k][m]);
            end
        end

        // A late head is never eligible, so it never leaves with a release
        assign pop[k]     = release_count | 3'(head_late[k]);
        assign write_sum  = 6'(head_q) + 6'(count_q);
        assign write_slot = (write_sum >= 6'(STORE)) ? 5'(write_sum - 6'(STORE)) : write_sum[4:0];
        assign head_sum   = 6'(head_q) + 6'(pop[k]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_q <= '0;
                head_onehot_q <= STORE'(1);
                count_q <= '0;
                shift_q[k] <= '0;
                compared_q <= '0;
                arrival_compared_q <= 1'b0;
                uncompared_q <= 1'b0;
            end else if (!run) begin
                head_q <= '0;
                head_onehot_q <= STORE'(1);
                count_q <= '0;
                shift_q[k] <= '0;
                compared_q <= '0;
                arrival_compared_q <= 1'b0;
                uncompared_q <= 1'b0;
            end else begin
                head_q <= (head_sum >= 6'(STORE)) ? 5'(head_sum - 6'(STORE)) : head_sum[4:0];
                head_onehot_q <= (head_onehot_q << pop[k]) | (head_onehot_q >> (5'(STORE) - 5'(pop[k])));
                count_q <= count_q + 5'(push[k]) - 5'(pop[k]);
                shift_q[k] <= pop[k];
                compared_q <= (count_q > 5'(VIEW)) ? 3'(VIEW) : count_q[2:0];
                arrival_compared_q <= push[k] & (count_q <= 5'(VIEW));
                uncompared_q <= count_q > 5'(VIEW);
            end
        end

        // An entry of age D - 1 or more is old enough in the next cycle
        always_ff @(posedge clk) begin
            for (int m = 0; m < VIEW; m++) begin
                ripe_q[m] <= view_age[m] >= RIPE - 3'd1;
            end
        end

        // The slot behind the last entry is always free, so it takes the
        // arriving word whether or not the hit joins the queue
        always_ff @(posedge clk) begin
            for (int slot = 0; slot < STORE; slot++) begin
                if (write_slot == 5'(slot)) begin
                    time_q[slot] <= arrive_time[k];
                    stamp_q[slot] <= arrive_stamp[k];
                    age_q[slot] <= 3'd0;
                end else if (age_q[slot] != RIPE) begin
                    age_q[slot] <= age_q[slot] + 3'd1;
                end
            end
        end
    end

    // COMPARISONS

    // later_q[k][i][j][m] (k < j): slot m of octant j is earlier than slot i
    // of octant k, and so ranks before it. Ties go to the lower octant.
    logic later_q [8][SLOTS][8][SLOTS];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            for (int j = k + 1; j < 8; j++) begin
                for (int i = 0; i < SLOTS; i++) begin
                    for (int m = 0; m < SLOTS; m++) begin
                        if (i != ARRIVAL || m != ARRIVAL) begin
                            later_q[k][i][j][m] <= earlier_than(slot_time[j][m], slot_time[k][i]);
                        end
                    end
                end
            end
        end
    end

    function automatic logic ranks_ahead(input int k, input int i, input int j, input int m);
        return (k < j) ? later_q[k][i][j][m] : ~later_q[j][m][k][i];
    endfunction

    // RANKING

    // An entry leaves when it is eligible, no bound of another queue ranks
    // before it, and fewer than eight entries do. Its rank is its lane.
    logic [4:0] rank [8][VIEW];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int i = 0; i < VIEW; i++) begin
                logic       unbound;
                logic [2:0] ahead_count [8];
                logic [3:0] pair_sum    [4];
                logic [4:0] half_sum    [2];

                unbound = 1'b1;
                for (int j = 0; j < 8; j++) begin
                    ahead_count[j] = '0;
                    if (j == k) begin
                        ahead_count[j] = 3'(i) - shift_q[k];
                    end else begin
                        for (int m = 0; m < SLOTS; m++) begin
                            if (present[j][m] && ranks_ahead(k, i, j, m)) begin
                                if (m < VIEW) begin
                                    ahead_count[j] = ahead_count[j] + 3'd1;
                                end
                                if (bound_at[j][m]) begin
                                    unbound = 1'b0;
                                end
                            end
                        end
                    end
                end

                for (int n = 0; n < 4; n++) begin
                    pair_sum[n] = 4'(ahead_count[2*n]) + 4'(ahead_count[2*n+1]);
                end
                for (int n = 0; n < 2; n++) begin
                    half_sum[n] = 5'(pair_sum[2*n]) + 5'(pair_sum[2*n+1]);
                end
                rank[k][i] = half_sum[0] + half_sum[1];

                release_hit[k][i] = ~hold_i & eligible[k][i] & unbound & (rank[k][i] < 5'(LANES));
            end
        end
    end

    // LANES

    // Back from slots to queue positions. The released entries wait in the
    // pick register for a cycle and then go to the lane of their rank.
    logic        position_release [8][EXPOSED];
    logic [2:0]  position_rank    [8][EXPOSED];
    logic        pick_q       [8][EXPOSED];
    logic [2:0]  pick_lane_q  [8][EXPOSED];
    logic [15:0] pick_time_q  [8][EXPOSED];
    logic [7:0]  pick_stamp_q [8][EXPOSED];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int p = 0; p < EXPOSED; p++) begin
                position_release[k][p] = 1'b0;
                position_rank[k][p] = '0;
                for (int shift = 0; shift <= EXPOSED; shift++) begin
                    if (shift_q[k] == 3'(shift) && p + shift < VIEW) begin
                        position_release[k][p] = release_hit[k][(p + shift) % VIEW];
                        position_rank[k][p] = rank[k][(p + shift) % VIEW][2:0];
                    end
                end
            end
        end
    end

    // The pick and output registers stand still while the clusterer holds
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                for (int p = 0; p < EXPOSED; p++) begin
                    pick_q[k][p] <= 1'b0;
                end
            end
        end else if (!run) begin
            for (int k = 0; k < 8; k++) begin
                for (int p = 0; p < EXPOSED; p++) begin
                    pick_q[k][p] <= 1'b0;
                end
            end
        end else if (!hold_i) begin
            pick_q <= position_release;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold_i) begin
            pick_lane_q <= position_rank;
            for (int k = 0; k < 8; k++) begin
                for (int p = 0; p < EXPOSED; p++) begin
                    pick_time_q[k][p] <= view_time[k][p];
                    pick_stamp_q[k][p] <= view_stamp[k][p];
                end
            end
        end
    end

    logic [7:0]  lane_valid;
    logic [15:0] lane_time   [LANES];
    logic [7:0]  lane_stamp  [LANES];
    logic [2:0]  lane_octant [LANES];
    logic [15:0] lanes_newest;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_valid[lane] = 1'b0;
            lane_time[lane] = '0;
            lane_stamp[lane] = '0;
            lane_octant[lane] = '0;
            for (int k = 0; k < 8; k++) begin
                // an entry ranks at least its queue position
                for (int p = 0; p <= lane && p < EXPOSED; p++) begin
                    if (pick_q[k][p] && pick_lane_q[k][p] == 3'(lane)) begin
                        lane_valid[lane] = 1'b1;
                        lane_time[lane] = lane_time[lane] | pick_time_q[k][p];
                        lane_stamp[lane] = lane_stamp[lane] | pick_stamp_q[k][p];
                        lane_octant[lane] = lane_octant[lane] | 3'(k);
                    end
                end
            end
        end

        // The released lanes run from lane 0 up, so the newest is the last
        lanes_newest = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_valid[lane] && (lane == LANES - 1 || !lane_valid[(lane + 1) % LANES])) begin
                lanes_newest = lanes_newest | lane_time[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_o <= '0;
        end else if (!run) begin
            valid_o <= '0;
        end else if (!hold_i) begin
            valid_o <= lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold_i) begin
            for (int lane = 0; lane < LANES; lane++) begin
                time_o[16*lane +: 16] <= lane_time[lane];
                stamp_o[8*lane +: 8] <= lane_stamp[lane];
                octant_o[3*lane +: 3] <= lane_octant[lane];
            end
        end
    end

    // REFERENCE UPDATE

    // The newest released time is loaded as its lanes reach the output
    // register, so a hit checked at age 1 sees every release before it joined.
    logic newest_load;

    assign newest_load = ~hold_i & lane_valid[0];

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
            if (newest_load) begin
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
        if (newest_load) begin
            newest_time <= lanes_newest;
        end
    end

    // DROP COUNTS

    // Both late checks of one octant can fire in one cycle, so the two
    // counts are added rather than merged. Full drops are counted a cycle
    // late, off the path from a release to the queues.
    logic [7:0] arrive_late_q;
    logic [7:0] full_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_late_q <= '0;
            full_q <= '0;
            late_count_o <= '0;
            full_count_o <= '0;
        end else if (!run) begin
            arrive_late_q <= '0;
            full_q <= '0;
            late_count_o <= '0;
            full_count_o <= '0;
        end else begin
            arrive_late_q <= arrive_late;
            full_q <= full;
            late_count_o <= 5'(count_ones(arrive_late_q)) + 5'(count_ones(head_late));
            full_count_o <= count_ones(full_q);
        end
    end

endmodule
