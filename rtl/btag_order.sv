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
    localparam int EXPOSED = 4;             // entries of a queue that may leave in one cycle
    localparam int VIEW = EXPOSED + 1;      // the entry behind them bounds the release
    localparam int LANES = 8;
    localparam logic [2:0] RIPE = 3'd4;     // D cycles in the queue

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

    logic [15:0] view_time  [8][VIEW];
    logic [7:0]  view_stamp [8][VIEW];
    logic        view_valid [8][VIEW];
    logic        eligible   [8][EXPOSED];
    logic        bound_at   [8][VIEW];      // first entry that may not leave
    logic [7:0]  head_late;
    logic [7:0]  arrive_late;
    logic [7:0]  full;
    logic [7:0]  push;
    logic [2:0]  pop        [8];
    logic        release_hit [8][EXPOSED];

    for (genvar k = 0; k < 8; k++) begin : g_queue
        logic [15:0] time_q  [DEPTH];
        logic [7:0]  stamp_q [DEPTH];
        logic [2:0]  age_q   [DEPTH];
        logic [4:0]  count_q;
        logic [4:0]  write_slot;
        logic [2:0]  release_count;

        for (genvar m = 0; m < VIEW; m++) begin : g_view
            assign view_time[k][m]  = time_q[m];
            assign view_stamp[k][m] = stamp_q[m];
            assign view_valid[k][m] = count_q > 5'(m);
        end

        // Ages fall along the queue, so the eligible entries form a prefix
        for (genvar m = 0; m < EXPOSED; m++) begin : g_eligible
            assign eligible[k][m] = view_valid[k][m] & (age_q[m] == RIPE);
        end

        assign bound_at[k][0] = view_valid[k][0] & ~eligible[k][0];
        for (genvar m = 1; m < EXPOSED; m++) begin : g_bound
            assign bound_at[k][m] = view_valid[k][m] & ~eligible[k][m] & eligible[k][m-1];
        end
        assign bound_at[k][EXPOSED] = view_valid[k][EXPOSED] & eligible[k][EXPOSED-1];

        // Only a head of age 1 can be late against the released stream
        assign head_late[k] = view_valid[k][0] & (age_q[0] == 3'd1) & newest_valid
                              & earlier_than(time_q[0], newest_time);

        // Arrival checks
        assign arrive_late[k] = arrive_valid[k] & last_valid[k] & earlier_than(arrive_time[k], last_time[k]);
        assign full[k]        = arrive_valid[k] & ~arrive_late[k] & (count_q == 5'(DEPTH)) & (pop[k] == 3'd0);
        assign push[k]        = arrive_valid[k] & ~arrive_late[k] & ~full[k];

        always_comb begin
            release_count = '0;
            for (int i = 0; i < EXPOSED; i++) begin
                release_count = release_count + 3'(release_hit[k][i]);
            end
        end

        // A late head is never eligible, so it never leaves with a release
        assign pop[k]     = release_count | 3'(head_late[k]);
        assign write_slot = count_q - 5'(pop[k]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else if (!run) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 5'(push[k]) - 5'(pop[k]);
            end
        end

        // Shift by the entries that left, write behind the last entry
        always_ff @(posedge clk) begin
            for (int s = 0; s < DEPTH; s++) begin
                if (push[k] && write_slot == 5'(s)) begin
                    time_q[s] <= arrive_time[k];
                    stamp_q[s] <= arrive_stamp[k];
                    age_q[s] <= 3'd0;
                end else if (s + int'(pop[k]) < DEPTH) begin
                    time_q[s] <= time_q[s + int'(pop[k])];
                    stamp_q[s] <= stamp_q[s + int'(pop[k])];
                    age_q[s] <= (age_q[s + int'(pop[k])] == RIPE) ? RIPE : age_q[s + int'(pop[k])] + 3'd1;
                end
            end
        end
    end

    // RANKING

    // ahead[k][i][j][m]: entry m of octant j ranks before entry i of octant k.
    // One comparison serves both directions, ties going to the lower octant.
    logic ahead [8][VIEW][8][VIEW];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int i = 0; i < VIEW; i++) begin
                for (int j = 0; j < 8; j++) begin
                    for (int m = 0; m < VIEW; m++) begin
                        ahead[k][i][j][m] = 1'b0;
                    end
                end
            end
        end
        for (int k = 0; k < 8; k++) begin
            for (int j = k + 1; j < 8; j++) begin
                for (int i = 0; i < VIEW; i++) begin
                    for (int m = 0; m < VIEW; m++) begin
                        if (i < EXPOSED || m < EXPOSED) begin
                            ahead[k][i][j][m] = earlier_than(view_time[j][m], view_time[k][i]);
                            ahead[j][m][k][i] = ~ahead[k][i][j][m];
                        end
                    end
                end
            end
        end
    end

    // An entry leaves when it is eligible, no bound of another queue ranks
    // before it, and fewer than eight entries do. Its rank is its lane.
    logic [4:0] rank     [8][EXPOSED];
    logic       unbound  [8][EXPOSED];
    logic       lane_pick [8][EXPOSED][LANES];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int i = 0; i < EXPOSED; i++) begin
                rank[k][i] = 5'(i);
                unbound[k][i] = 1'b1;
                for (int j = 0; j < 8; j++) begin
                    if (j != k) begin
                        for (int m = 0; m < VIEW; m++) begin
                            if (view_valid[j][m] && ahead[k][i][j][m]) begin
                                if (m < EXPOSED) begin
                                    rank[k][i] = rank[k][i] + 5'd1;
                                end
                                if (bound_at[j][m]) begin
                                    unbound[k][i] = 1'b0;
                                end
                            end
                        end
                    end
                end
                release_hit[k][i] = ~hold_i & eligible[k][i] & unbound[k][i] & (rank[k][i] < 5'(LANES));
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_pick[k][i][lane] = release_hit[k][i] & (rank[k][i] == 5'(lane));
                end
            end
        end
    end

    // LANES

    logic [7:0]  lane_valid;
    logic [15:0] lane_time   [LANES];
    logic [7:0]  lane_stamp  [LANES];
    logic [2:0]  lane_octant [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_valid[lane] = 1'b0;
            lane_time[lane] = '0;
            lane_stamp[lane] = '0;
            lane_octant[lane] = '0;
            for (int k = 0; k < 8; k++) begin
                for (int i = 0; i < EXPOSED; i++) begin
                    if (lane_pick[k][i][lane]) begin
                        lane_valid[lane] = 1'b1;
                        lane_time[lane] = lane_time[lane] | view_time[k][i];
                        lane_stamp[lane] = lane_stamp[lane] | view_stamp[k][i];
                        lane_octant[lane] = lane_octant[lane] | 3'(k);
                    end
                end
            end
        end
    end

    // The output register stands still while the clusterer holds
    logic fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_o <= '0;
            fresh <= 1'b0;
        end else if (!run) begin
            valid_o <= '0;
            fresh <= 1'b0;
        end else if (!hold_i) begin
            valid_o <= lane_valid;
            fresh <= |lane_valid;
        end else begin
            fresh <= 1'b0;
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

    // The newest released time is the highest valid lane of a fresh release
    logic [15:0] lanes_newest;

    always_comb begin
        lanes_newest = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (valid_o[lane] && (lane == LANES - 1 || !valid_o[(lane + 1) % LANES])) begin
                lanes_newest = lanes_newest | time_o[16*lane +: 16];
            end
        end
    end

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
            if (fresh) begin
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
        if (fresh) begin
            newest_time <= lanes_newest;
        end
    end

    // DROP COUNTS

    // Both late checks of one octant can fire in one cycle, so the two
    // counts are added rather than merged.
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
            late_count_o <= 5'(count_ones(arrive_late_q)) + 5'(count_ones(head_late));
            full_count_o <= count_ones(full);
        end
    end

endmodule
