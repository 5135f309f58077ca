// Octant queues and a merge tree that release calibrated hits in time order.
module btag_order (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic         scan_en,
    input  logic [7:0]   cycle_i,
    input  logic [7:0]   valid_i,
    input  logic [127:0] time_i,
    input  logic [63:0]  stamp_i,
    input  logic         ready_i,         // the last node's output is taken this cycle
    output logic [7:0]   valid_o,
    output logic [127:0] time_o,
    output logic [23:0]  octant_o,
    output logic [63:0]  stamp_o,
    output logic [3:0]   late_count_o,
    output logic [3:0]   full_count_o,
    output logic         wait_known_o,
    output logic [15:0]  wait_time_o      // earliest hit at a queue or store head
);

    // HELPERS

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic signed [15:0] difference;
        difference = a - b;
        return difference < 0;
    endfunction

    typedef struct packed {
        logic        known;
        logic [15:0] wait_time;
    } wait_t;

    // Earlier of two waiting hits, either of which may be absent
    function automatic wait_t sooner(input wait_t a, input wait_t b);
        return (!b.known || (a.known && !earlier(b.wait_time, a.wait_time))) ? a : b;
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

    // LATE AND FULL CHECKS

    logic [15:0] last_time [8];
    logic [7:0]  last_valid;
    logic [7:0]  last_idle [8];
    logic [15:0] bound;                 // K
    logic        bound_known;
    logic [15:0] candidate;             // next K, one cycle ahead
    logic        candidate_known;
    logic        any_valid;
    logic [7:0][4:0] queue_count;
    logic [7:0]  late;
    logic [7:0]  full;
    logic [7:0]  push;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            late[k] = arrive_valid[k]
                      & ((last_valid[k] & earlier(arrive_time[k], last_time[k]))
                         | (any_valid & bound_known & earlier(arrive_time[k], bound))
                         | (any_valid & candidate_known & earlier(arrive_time[k], candidate)));
            full[k] = arrive_valid[k] & ~late[k] & (queue_count[k] == 5'd16);
            push[k] = arrive_valid[k] & ~late[k] & ~full[k];
        end
    end

    // OCTANT REFERENCES

    // A reference idle for 256 cycles is dropped, so that a beam gap of any
    // length cannot make the next hit look late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= '0;
            for (int k = 0; k < 8; k++) begin
                last_idle[k] <= '0;
            end
        end else if (!run) begin
            last_valid <= '0;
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
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (push[k]) begin
                last_time[k] <= arrive_time[k];
            end
        end
    end

    // RELEASE BOUND

    // Every octant bounds its next hit by its last accepted time and by the
    // latest time accepted five cycles before its current train began (a
    // train is a run of cycles with a hit). K is the earliest of these eight
    // bounds and never falls. Older copies of any part only lower K, so the
    // latest time runs through four register stages and the bounds through
    // two.
    logic [7:0]  delivered;             // octant had a hit in the cycle before
    logic [15:0] quad_latest [2];
    logic [1:0]  quad_latest_known;
    logic [15:0] latest;
    logic        latest_known;
    logic [15:0] latest_delayed;
    logic        latest_delayed_known;
    logic [15:0] settled;               // latest time accepted five cycles ago
    logic        settled_known;
    logic [15:0] train_time  [8];
    logic [7:0]  train_known;
    logic [15:0] octant_next  [8];
    logic [7:0]  octant_next_known;
    logic [15:0] octant_bound [8];
    logic [7:0]  octant_bound_known;
    logic [15:0] pair_low [4];
    logic [3:0]  pair_low_known;
    logic [15:0] quad_low [2];
    logic [1:0]  quad_low_known;
    logic [15:0] candidate_next;
    logic        candidate_next_known;
    logic [15:0] bound_next;
    logic        bound_next_known;

    assign any_valid = |last_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= '0;
        end else if (!run) begin
            delivered <= '0;
        end else begin
            delivered <= arrive_valid;
        end
    end

    // Latest accepted time, from the references four cycles back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quad_latest_known <= '0;
            latest_known <= 1'b0;
            latest_delayed_known <= 1'b0;
            settled_known <= 1'b0;
        end else if (!run || !any_valid) begin
            quad_latest_known <= '0;
            latest_known <= 1'b0;
            latest_delayed_known <= 1'b0;
            settled_known <= 1'b0;
        end else begin
            for (int q = 0; q < 2; q++) begin
                quad_latest_known[q] <= |last_valid[4*q +: 4];
            end
            latest_known <= |quad_latest_known;
            latest_delayed_known <= latest_known;
            settled_known <= latest_delayed_known;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 2; q++) begin
            logic [15:0] high;
            logic        high_known;
            high = '0;
            high_known = 1'b0;
            for (int k = 4 * q; k < 4 * q + 4; k++) begin
                if (last_valid[k] && (!high_known || earlier(high, last_time[k]))) begin
                    high = last_time[k];
                end
                high_known = high_known | last_valid[k];
            end
            quad_latest[q] <= high;
        end

        if (!quad_latest_known[1] || (quad_latest_known[0] && earlier(quad_latest[1], quad_latest[0]))) begin
            latest <= quad_latest[0];
        end else begin
            latest <= quad_latest[1];
        end
        latest_delayed <= latest;
        settled <= latest_delayed;
    end

    // Train start
    // The base is dropped once the octant's own last time has reached it,
    // because from then on that time is the later of the two. A base kept
    // for a train of 512 cycles would read as later than the train's times.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_known <= '0;
        end else if (!run || !any_valid) begin
            train_known <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (arrive_valid[k] && !delivered[k]) begin
                    train_known[k] <= settled_known;
                end else if (last_valid[k] && !earlier(last_time[k], train_time[k])) begin
                    train_known[k] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (arrive_valid[k] && !delivered[k]) begin
                train_time[k] <= settled;
            end
        end
    end

    // Octant bounds
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic [15:0] base;
            logic        base_known;
            base = delivered[k] ? train_time[k] : settled;
            base_known = delivered[k] ? train_known[k] : settled_known;
            octant_next[k] = last_time[k];
            if (!last_valid[k] || (base_known && earlier(last_time[k], base))) begin
                octant_next[k] = base;
            end
            octant_next_known[k] = last_valid[k] | base_known;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            octant_bound_known <= '0;
        end else if (!run || !any_valid) begin
            octant_bound_known <= '0;
        end else begin
            octant_bound_known <= octant_next_known;
        end
    end

    always_ff @(posedge clk) begin
        octant_bound <= octant_next;
    end

    // Earliest octant bound
    always_comb begin

        for (int m = 0; m < 4; m++) begin
            pair_low[m] = earlier(octant_bound[2*m+1], octant_bound[2*m]) ? octant_bound[2*m+1] : octant_bound[2*m];
            pair_low_known[m] = &octant_bound_known[2*m +: 2];
        end
        for (int h = 0; h < 2; h++) begin
            quad_low[h] = earlier(pair_low[2*h+1], pair_low[2*h]) ? pair_low[2*h+1] : pair_low[2*h];
            quad_low_known[h] = &pair_low_known[2*h +: 2];
        end
        candidate_next = earlier(quad_low[1], quad_low[0]) ? quad_low[1] : quad_low[0];
        candidate_next_known = &quad_low_known;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_known <= 1'b0;
        end else if (!run || !any_valid) begin
            candidate_known <= 1'b0;
        end else begin
            candidate_known <= candidate_next_known;
        end
    end

    always_ff @(posedge clk) begin
        candidate <= candidate_next;
    end

    // K
    always_comb begin
        bound_next_known = any_valid & (bound_known | candidate_known);
        bound_next = bound;
        if (candidate_known && (!bound_known || earlier(bound, candidate))) begin
            bound_next = candidate;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_known <= 1'b0;
        end else if (!run) begin
            bound_known <= 1'b0;
        end else begin
            bound_known <= bound_next_known;
        end
    end

    always_ff @(posedge clk) begin
        bound <= bound_next;
    end

    // QUEUES

    // A hit leaves its queue no earlier than 14 cycles after it was sampled
    // at the pins, which is when K can first pass a hit that arrived on its
    // own. Hits of one cycle then leave together, as the settle time of the
    // clusterer assumes, however early K passes some of them.
    localparam logic [7:0] RELEASE_AGE = 8'd14;

    // An empty queue stands for its next hit by the later of its last
    // accepted time and K, made here from both of their next values.
    logic [7:0][15:0]      queue_bound;
    logic [7:0]            queue_bound_known;
    logic [7:0][2:0]       pop;
    logic [7:0][3:0][15:0] head_time;
    logic [7:0][3:0][7:0]  head_stamp;
    logic [7:0][3:0]       head_ripe;      // head hit waited long enough
    logic [7:0]            next_cycle;

    // The queues test ages against a copy of the counter kept one cycle
    // ahead, so that the counter's own wires stay off the test. The counter
    // counts every cycle from 0 after the same reset, which sets the copy
    // to 1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_cycle <= 8'd1;
        end else begin
            next_cycle <= cycle_i + 8'd2;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_queue
        logic [15:0] own_next;
        logic        own_next_known;

        assign own_next       = push[k] ? arrive_time[k] : last_time[k];
        assign own_next_known = push[k] | (last_valid[k] & (last_idle[k] != 8'd255));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_bound_known[k] <= 1'b0;
            end else if (!run) begin
                queue_bound_known[k] <= 1'b0;
            end else begin
                queue_bound_known[k] <= own_next_known | bound_next_known;
            end
        end

        always_ff @(posedge clk) begin
            if (!own_next_known || (bound_next_known && earlier(own_next, bound_next))) begin
                queue_bound[k] <= bound_next;
            end else begin
                queue_bound[k] <= own_next;
            end
        end

        btag_order_queue #(
            .RELEASE_AGE (RELEASE_AGE)
        ) u_queue (
            .clk          (clk),
            .rst_n        (rst_n),
            .run          (run),
            .scan_en      (scan_en),
            .next_cycle_i (next_cycle),
            .push_i       (push[k]),
            .time_i       (arrive_time[k]),
            .stamp_i      (arrive_stamp[k]),
            .pop_i        (pop[k]),
            .count_o      (queue_count[k]),
            .head_time_o  (head_time[k]),
            .head_stamp_o (head_stamp[k]),
            .head_ripe_o  (head_ripe[k])
        );
    end

    // PAIR NODES

    logic [3:0][3:0]  pair_valid;
    logic [3:0][63:0] pair_time;
    logic [3:0][31:0] pair_stamp;
    logic [3:0][3:0]  pair_side;
    logic [3:0][15:0] pair_bound;
    logic [3:0]       pair_bound_known;
    logic [1:0][1:0]  pair_ready;
    logic [3:0]       pair_wait_known;
    logic [3:0][15:0] pair_wait_time;

    for (genvar m = 0; m < 4; m++) begin : g_pair
        btag_order_pair u_pair (
            .clk             (clk),
            .rst_n           (rst_n),
            .run             (run),
            .ready_i         (pair_ready[m/2][m%2]),
            .count_i         (queue_count[2*m +: 2]),
            .head_time_i     (head_time[2*m +: 2]),
            .head_stamp_i    (head_stamp[2*m +: 2]),
            .head_ripe_i     (head_ripe[2*m +: 2]),
            .bound_time_i    (queue_bound[2*m +: 2]),
            .bound_known_i   (queue_bound_known[2*m +: 2]),
            .release_time_i  (bound),
            .release_known_i (bound_known),
            .pop_o           (pop[2*m +: 2]),
            .valid_o         (pair_valid[m]),
            .time_o          (pair_time[m]),
            .stamp_o         (pair_stamp[m]),
            .side_o          (pair_side[m]),
            .bound_time_o    (pair_bound[m]),
            .bound_known_o   (pair_bound_known[m]),
            .wait_known_o    (pair_wait_known[m]),
            .wait_time_o     (pair_wait_time[m])
        );
    end

    // UPPER NODES

    // Stores of 16 banks an input, taken while 12 or fewer hold a hit
    logic [1:0][7:0]   upper_valid;
    logic [1:0][127:0] upper_time;
    logic [1:0][63:0]  upper_stamp;
    logic [1:0][15:0]  upper_id;
    logic [1:0][15:0]  upper_bound;
    logic [1:0]        upper_bound_known;
    logic [1:0]        upper_ready;
    logic [1:0]        upper_wait_known;
    logic [1:0][15:0]  upper_wait_time;

    for (genvar h = 0; h < 2; h++) begin : g_upper
        btag_order_node #(
            .LANES (8),
            .IN    (4),
            .BANKS (16),
            .ID    (1),
            .BOUND (1'b1)
        ) u_node (
            .clk            (clk),
            .rst_n          (rst_n),
            .run            (run),
            .scan_en        (scan_en),
            .ready_i        (upper_ready[h]),
            .in_valid       (pair_valid[2*h +: 2]),
            .in_time        (pair_time[2*h +: 2]),
            .in_stamp       (pair_stamp[2*h +: 2]),
            .in_id          (pair_side[2*h +: 2]),
            .in_bound_time  (pair_bound[2*h +: 2]),
            .in_bound_known (pair_bound_known[2*h +: 2]),
            .ready_o        (pair_ready[h]),
            .valid_o        (upper_valid[h]),
            .time_o         (upper_time[h]),
            .stamp_o        (upper_stamp[h]),
            .id_o           (upper_id[h]),
            .bound_time_o   (upper_bound[h]),
            .bound_known_o  (upper_bound_known[h]),
            .wait_known_o   (upper_wait_known[h]),
            .wait_time_o    (upper_wait_time[h])
        );
    end

    // LAST NODE

    // Stores of 32 banks an input, taken while 24 or fewer hold a hit
    logic [15:0] last_bound;
    logic        last_bound_known;
    logic        last_wait_known;
    logic [15:0] last_wait_time;

    btag_order_node #(
        .LANES (8),
        .IN    (8),
        .BANKS (32),
        .ID    (2),
        .BOUND (1'b0)
    ) u_last (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .scan_en        (scan_en),
        .ready_i        (ready_i),
        .in_valid       (upper_valid),
        .in_time        (upper_time),
        .in_stamp       (upper_stamp),
        .in_id          (upper_id),
        .in_bound_time  (upper_bound),
        .in_bound_known (upper_bound_known),
        .ready_o        (upper_ready),
        .valid_o        (valid_o),
        .time_o         (time_o),
        .stamp_o        (stamp_o),
        .id_o           (octant_o),
        .bound_time_o   (last_bound),
        .bound_known_o  (last_bound_known),
        .wait_known_o   (last_wait_known),
        .wait_time_o    (last_wait_time)
    );

    // EARLIEST WAITING HIT

    // The pair nodes and the upper nodes register the earlier of their own
    // heads, and the earliest of those seven is registered here, so that the
    // clusterer sees the heads of cycle c in cycle c + 2.
    wait_t pair_wait [4];
    wait_t upper_wait [2];
    wait_t last_wait;
    wait_t wait_low [3];
    wait_t wait_half [2];
    wait_t wait_next;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            pair_wait[m] = '{pair_wait_known[m], pair_wait_time[m]};
        end
        for (int h = 0; h < 2; h++) begin
            upper_wait[h] = '{upper_wait_known[h], upper_wait_time[h]};
        end
        last_wait = '{last_wait_known, last_wait_time};

        wait_low[0] = sooner(pair_wait[0], pair_wait[1]);
        wait_low[1] = sooner(pair_wait[2], pair_wait[3]);
        wait_low[2] = sooner(upper_wait[0], upper_wait[1]);
        wait_half[0] = sooner(wait_low[0], wait_low[1]);
        wait_half[1] = sooner(wait_low[2], last_wait);
        wait_next = sooner(wait_half[0], wait_half[1]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_known_o <= 1'b0;
        end else if (!run) begin
            wait_known_o <= 1'b0;
        end else begin
            wait_known_o <= wait_next.known;
        end
    end

    always_ff @(posedge clk) begin
        wait_time_o <= wait_next.wait_time;
    end

    // CHECKS

    // E must be the earliest of the queue heads two cycles before and of the
    // store heads that the upper nodes registered a cycle before. Each node
    // checks its own against every hit that it stores.
    wait_t queue_head;
    wait_t store_head;

    always_comb begin
        queue_head = '{1'b0, 16'd0};
        for (int k = 0; k < 8; k++) begin
            if (queue_count[k] != 5'd0 && (!queue_head.known || earlier(head_time[k][0], queue_head.wait_time))) begin
                queue_head = '{1'b1, head_time[k][0]};
            end
        end
        store_head = sooner(sooner(upper_wait[0], upper_wait[1]), last_wait);
    end

    function automatic logic agrees(input wait_t found, input wait_t expected);
        return found.known == expected.known && (!found.known || found.wait_time == expected.wait_time);
    endfunction

    // A reset clears run at once, and run rises again only from the bus, so
    // run alone keeps the check off cycles that a reset has touched.
    assert property (@(posedge clk)
                     run && $past(run) && $past(run, 2)
                     |-> agrees('{wait_known_o, wait_time_o}, sooner($past(queue_head, 2), $past(store_head))))
        else $error("E %0d (known %0d), queue heads %0d (known %0d), store heads %0d (known %0d)",
                    wait_time_o, wait_known_o, $past(queue_head.wait_time, 2), $past(queue_head.known, 2),
                    $past(store_head.wait_time), $past(store_head.known));

    // DROP COUNTS

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count_o <= '0;
            full_count_o <= '0;
        end else if (!run) begin
            late_count_o <= '0;
            full_count_o <= '0;
        end else begin
            late_count_o <= count_ones(late);
            full_count_o <= count_ones(full);
        end
    end

endmodule
