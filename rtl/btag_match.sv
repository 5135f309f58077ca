// Track window, nearest-track match and overlap split of each candidate.
module btag_match #(
    parameter int W = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,
    input  logic [15:0] cycle,
    input  logic [4:0]  window_i,
    input  logic [9:0]  match_dist_i,
    input  logic [7:0]  split_margin_i,
    input  logic        sched_valid_i,
    input  logic [15:0] sched_time_i,
    input  logic [7:0]  sched_slot_i,
    input  logic        rd_valid_i,
    input  logic [52:0] rd_word_i,
    output logic        trk_rd_en_even,
    output logic [7:0]  trk_rd_addr_even,
    output logic        trk_rd_en_odd,
    output logic [7:0]  trk_rd_addr_odd,
    output logic [9:0]  trk_rd_ptr,
    input  logic [9:0]  trk_wr_ptr,
    input  logic        trk_last_valid,
    input  logic [15:0] trk_last_time,
    input  logic [44:0] trk_rd_data_even,
    input  logic [44:0] trk_rd_data_odd,
    output logic        cand_valid,
    output logic [63:0] cand_data,
    output logic        drop_o
);

    localparam int TAIL_BITS   = $clog2(W);
    localparam int LEVELS      = $clog2(W);
    localparam int LEAVES      = 2 ** LEVELS;
    localparam int QUEUE_DEPTH = 64;
    localparam int FIFO_DEPTH  = 8;
    localparam int MARKS       = 8;
    localparam int KEY         = 13;
    localparam int NODE        = KEY + 13;
    localparam int PAIR        = 2 * NODE;

    localparam logic [TAIL_BITS-1:0]   LAST     = TAIL_BITS'(W - 1);
    localparam logic [NODE-1:0] NO_TRACK = {{KEY{1'b1}}, 13'd0};
    localparam logic [PAIR-1:0] NO_PAIR  = {NO_TRACK, NO_TRACK};

    // SCHEDULE QUEUE
    // The head is held in its own register, so the pop decision does not
    // wait for a read of the queue memory.
    logic [23:0] queue_mem [QUEUE_DEPTH];
    logic [5:0]  queue_wr;
    logic [5:0]  queue_rd;
    logic [6:0]  queue_count;
    logic        head_valid;
    logic [15:0] head_time;
    logic [7:0]  head_slot;
    logic [15:0] far_time;
    logic signed [7:0] head_age;
    logic        head_pop;
    logic        head_load;
    logic        queue_take;
    logic        queue_bypass;
    logic        queue_push;
    logic        queue_merge;

    assign head_age     = cycle[7:0] - head_slot;
    assign head_pop     = head_valid & (head_age >= 0);
    assign head_load    = ~head_valid | head_pop;
    assign queue_take   = head_load & (queue_count != 7'd0);
    assign queue_bypass = head_load & (queue_count == 7'd0) & sched_valid_i;
    assign queue_push   = sched_valid_i & ~queue_bypass & ((queue_count != 7'(QUEUE_DEPTH)) | queue_take);
    assign queue_merge  = sched_valid_i & ~queue_bypass & ~queue_push;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr    <= 6'd0;
            queue_rd    <= 6'd0;
            queue_count <= 7'd0;
            head_valid  <= 1'b0;
        end else if (!run) begin
            queue_wr    <= 6'd0;
            queue_rd    <= 6'd0;
            queue_count <= 7'd0;
            head_valid  <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_wr <= queue_wr + 6'd1;
            end
            if (queue_take) begin
                queue_rd <= queue_rd + 6'd1;
            end
            queue_count <= queue_count + 7'(queue_push) - 7'(queue_take);
            if (head_load) begin
                head_valid <= queue_take | queue_bypass;
            end
        end
    end

    // A full queue folds the new slot into its newest entry. That entry
    // keeps the older time, so the window only keeps tracks longer.
    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_mem[queue_wr] <= {sched_time_i, sched_slot_i};
        end
        if (queue_merge) begin
            queue_mem[queue_wr - 6'd1][7:0] <= sched_slot_i;
        end
        if (queue_take) begin
            {head_time, head_slot} <= queue_mem[queue_rd];
        end else if (queue_bypass) begin
            {head_time, head_slot} <= {sched_time_i, sched_slot_i};
        end
        if (sched_valid_i) begin
            far_time <= sched_time_i;
        end
    end

    // TIME BOUNDS
    logic        bound_valid;
    logic [15:0] low_bound;
    logic [15:0] high_bound;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_valid <= 1'b0;
        end else begin
            bound_valid <= head_valid & run;
        end
    end

    always_ff @(posedge clk) begin
        low_bound  <= head_time - {6'd0, match_dist_i};
        high_bound <= far_time + {6'd0, match_dist_i};
    end

    // TRACK FETCH
    logic [44:0] fifo_mem [FIFO_DEPTH];
    logic [2:0]  fifo_wr;
    logic [2:0]  fifo_rd;
    logic [3:0]  fifo_count;
    logic [9:0]  fetch_ptr;
    logic [9:0]  avail;
    logic [4:0]  space;
    logic        issue_two;
    logic        issue_one;
    logic [1:0]  issue_count;
    logic [1:0]  flight1_count;
    logic        flight1_odd;
    logic [1:0]  flight2_count;
    logic        flight2_odd;
    logic [44:0] arrive_first;
    logic [44:0] arrive_second;
    logic        jump;
    logic [9:0]  jump_ptr;

    assign avail       = trk_wr_ptr - fetch_ptr;
    assign space       = 5'(FIFO_DEPTH) - {1'b0, fifo_count} - {3'd0, flight1_count} - {3'd0, flight2_count};
    assign issue_two   = run & (avail >= 10'd2) & (space >= 5'd2);
    assign issue_one   = run & ~issue_two & (avail != 10'd0) & (space != 5'd0);
    assign issue_count = {issue_two, issue_one};

    assign trk_rd_en_even   = issue_two | (issue_one & ~fetch_ptr[0]);
    assign trk_rd_en_odd    = issue_two | (issue_one & fetch_ptr[0]);
    assign trk_rd_addr_even = fetch_ptr[8:1] + {7'd0, fetch_ptr[0]};
    assign trk_rd_addr_odd  = fetch_ptr[8:1];
    assign trk_rd_ptr       = fetch_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_ptr     <= 10'd0;
            flight1_count <= 2'd0;
            flight2_count <= 2'd0;
        end else if (!run) begin
            fetch_ptr     <= 10'd0;
            flight1_count <= 2'd0;
            flight2_count <= 2'd0;
        end else if (jump) begin
            fetch_ptr     <= jump_ptr;
            flight1_count <= 2'd0;
            flight2_count <= 2'd0;
        end else begin
            fetch_ptr     <= fetch_ptr + 10'(issue_count);
            flight1_count <= issue_count;
            flight2_count <= flight1_count;
        end
    end

    always_ff @(posedge clk) begin
        flight1_odd <= fetch_ptr[0];
        flight2_odd <= flight1_odd;
    end

    assign arrive_first  = flight2_odd ? trk_rd_data_odd : trk_rd_data_even;
    assign arrive_second = flight2_odd ? trk_rd_data_even : trk_rd_data_odd;

    // PREFETCH QUEUE
    logic [44:0] entry0;
    logic [44:0] entry1;
    logic        entry0_valid;
    logic        entry1_valid;
    logic [1:0]  consume_count;

    assign entry0       = fifo_mem[fifo_rd];
    assign entry1       = fifo_mem[fifo_rd + 3'd1];
    assign entry0_valid = fifo_count != 4'd0;
    assign entry1_valid = fifo_count > 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr    <= 3'd0;
            fifo_rd    <= 3'd0;
            fifo_count <= 4'd0;
        end else if (!run || jump) begin
            fifo_wr    <= 3'd0;
            fifo_rd    <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            fifo_wr    <= fifo_wr + 3'(flight2_count);
            fifo_rd    <= fifo_rd + 3'(consume_count);
            fifo_count <= fifo_count + 4'(flight2_count) - 4'(consume_count);
        end
    end

    always_ff @(posedge clk) begin
        if (flight2_count != 2'd0) begin
            fifo_mem[fifo_wr] <= arrive_first;
        end
        if (flight2_count == 2'd2) begin
            fifo_mem[fifo_wr + 3'd1] <= arrive_second;
        end
    end

    // LOAD DECISION
    logic [15:0] age0;
    logic [15:0] age1;
    logic signed [15:0] below0;
    logic signed [15:0] below1;
    logic signed [15:0] above0;
    logic signed [15:0] above1;
    logic        discard0;
    logic        discard1;
    logic        wanted0;
    logic        wanted1;
    logic        free0;
    logic        free1;
    logic        push0;
    logic        push1;
    logic        consume0;
    logic        consume1;
    logic        room1;
    logic [TAIL_BITS-1:0] win_tail;
    logic [TAIL_BITS-1:0] tail_next;
    logic [W-1:0]  win_valid;

    assign age0     = cycle - entry0[44:29];
    assign age1     = cycle - entry1[44:29];
    assign below0   = entry0[15:0] - low_bound;
    assign below1   = entry1[15:0] - low_bound;
    assign above0   = high_bound - entry0[15:0];
    assign above1   = high_bound - entry1[15:0];
    assign discard0 = (age0 >= 16'd128) | (bound_valid & (below0 < 0));
    assign discard1 = (age1 >= 16'd128) | (bound_valid & (below1 < 0));
    assign wanted0  = bound_valid & (above0 >= 0);
    assign wanted1  = bound_valid & (above1 >= 0);
    assign tail_next = (win_tail == LAST) ? '0 : win_tail + 1'b1;
    assign free0    = ~win_valid[win_tail];
    assign free1    = ~win_valid[tail_next];
    assign push0    = entry0_valid & ~discard0 & wanted0 & free0;
    assign consume0 = entry0_valid & (discard0 | push0);
    assign room1    = push0 ? free1 : free0;
    assign push1    = consume0 & entry1_valid & ~discard1 & wanted1 & room1;
    assign consume1 = consume0 & entry1_valid & (discard1 | push1);
    assign consume_count = {consume0 & consume1, consume0 ^ consume1};

    // SKIP AHEAD
    // Every 16 cycles the write pointer and the newest track time are noted.
    // Once that time is below the low bound, the fetch jumps past the noted
    // entries, which the discard rule would drop two a cycle anyway.
    logic [MARKS-1:0] mark_valid;
    logic [9:0]     mark_ptr [MARKS];
    logic [15:0]    mark_time [MARKS];
    logic [MARKS-1:0] mark_usable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_valid <= '0;
        end else if (!run) begin
            mark_valid <= '0;
        end else if (cycle[3:0] == 4'hf) begin
            mark_valid[cycle[6:4]] <= trk_last_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cycle[3:0] == 4'hf) begin
            mark_ptr[cycle[6:4]]  <= trk_wr_ptr;
            mark_time[cycle[6:4]] <= trk_last_time;
        end
    end

    always_comb begin
        for (int k = 0; k < MARKS; k++) begin
            logic [9:0]         ahead;
            logic signed [15:0] margin;
            ahead  = mark_ptr[k] - fetch_ptr;
            margin = mark_time[k] - low_bound;
            mark_usable[k] = mark_valid[k] & bound_valid & (margin < 0) & (ahead != 10'd0) & (ahead <= avail);
        end
    end

    always_comb begin
        jump_ptr = mark_ptr[0];
        for (int k = MARKS - 1; k >= 0; k--) begin
            if (mark_usable[k]) begin
                jump_ptr = mark_ptr[k];
            end
        end
    end

    assign jump = mark_usable != '0;

    // TRACK WINDOW
    // A ring of W entries in arrival order, which is also time order.
    // Entries leave by their own valid bit, in any number per cycle. Only
    // the low 8 bits of the arrival cycle are kept, which is enough because
    // no entry stays in the window past an age of 128 cycles.
    logic [W-1:0]  win_write;
    logic [W-1:0]  win_second;
    logic [W-1:0]  win_evict;
    logic [W-1:0]  win_fresh;
    logic [W-1:0]  win_clk;
    logic [15:0]   win_time [W];
    logic [12:0]   win_id [W];
    logic [7:0]    win_arrival [W];
    logic [TAIL_BITS-1:0] second_slot;

    assign second_slot = push0 ? tail_next : win_tail;

    always_comb begin
        for (int i = 0; i < W; i++) begin
            logic [7:0]         age;
            logic signed [15:0] below;
            age   = cycle[7:0] - win_arrival[i];
            below = win_time[i] - low_bound;
            win_fresh[i]  = win_valid[i] & (age < 8'd128);
            win_evict[i]  = (age >= 8'd128) | (bound_valid & (below < 0));
            win_second[i] = push1 & (second_slot == TAIL_BITS'(i));
            win_write[i]  = (push0 & (win_tail == TAIL_BITS'(i))) | win_second[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= '0;
            win_tail  <= '0;
        end else if (!run) begin
            win_valid <= '0;
            win_tail  <= '0;
        end else begin
            win_valid <= win_write | (win_valid & ~win_evict);
            if (push1) begin
                win_tail <= (second_slot == LAST) ? '0 : second_slot + 1'b1;
            end else if (push0) begin
                win_tail <= tail_next;
            end
        end
    end

    for (genvar i = 0; i < W; i++) begin : g_entry
        btag_clock_gate u_gate (
            .clk     (clk),
            .enable  (win_write[i]),
            .scan_en (scan_en),
            .gclk    (win_clk[i])
        );

        logic [36:0] stored;

        always_ff @(posedge win_clk[i]) begin
            stored <= win_second[i] ? entry1[36:0] : entry0[36:0];
        end

        assign win_time[i]    = stored[15:0];
        assign win_id[i]      = stored[28:16];
        assign win_arrival[i] = stored[36:29];
    end

    // DISTANCES
    // Keys order by distance, then earlier time, then earlier arrival. The
    // ring position counts as newer below the tail pointer.
    logic [15:0]   cand_time;
    logic [KEY-1:0] leaf_key [W];
    logic [12:0]    leaf_id [W];

    assign cand_time = rd_word_i[15:0];

    always_comb begin
        for (int i = 0; i < W; i++) begin
            logic [15:0] up;
            logic [15:0] down;
            logic [15:0] distance;
            logic        later;
            logic        near;
            up       = win_time[i] - cand_time;
            down     = cand_time - win_time[i];
            later    = ~up[15] & (up != 16'd0);
            distance = up[15] ? down : up;
            near     = win_fresh[i] & (distance[15:10] == 6'd0) & (distance[9:0] <= match_dist_i);
            leaf_key[i] = near ? {1'b0, distance[9:0], later, TAIL_BITS'(i) < win_tail} : '1;
            leaf_id[i]  = near ? win_id[i] : 13'd0;
        end
    end

    // MINIMUM TREE
    // Each node carries the nearest and second nearest track of its leaves.
    // Equal keys go to the left operand, which holds the older entry.
    function automatic logic [PAIR-1:0] merge(input logic [PAIR-1:0] left, input logic [PAIR-1:0] right);
        logic [NODE-1:0] left_min;
        logic [NODE-1:0] left_sec;
        logic [NODE-1:0] right_min;
        logic [NODE-1:0] right_sec;
        logic            left_wins;
        logic            left_sec_wins;
        logic            left_min_wins;
        left_min      = left[PAIR-1:NODE];
        left_sec      = left[NODE-1:0];
        right_min     = right[PAIR-1:NODE];
        right_sec     = right[NODE-1:0];
        left_wins     = left_min[NODE-1:13] <= right_min[NODE-1:13];
        left_sec_wins = left_sec[NODE-1:13] <= right_min[NODE-1:13];
        left_min_wins = left_min[NODE-1:13] <= right_sec[NODE-1:13];
        if (left_wins) begin
            merge = {left_min, left_sec_wins ? left_sec : right_min};
        end else begin
            merge = {right_min, left_min_wins ? left_min : right_sec};
        end
    endfunction

    logic              stage1_valid;
    logic [NODE-1:0]   stage1_leaf [W];
    logic [PAIR-1:0]   level1 [LEAVES/2];
    logic [PAIR-1:0]   level2 [LEAVES/4];
    logic              stage2_valid;
    logic [PAIR-1:0]   stage2_pair [LEAVES/4];
    logic [PAIR-1:0]   level3 [LEAVES/8];
    logic [PAIR-1:0]   level4 [LEAVES/16];
    logic              stage3_valid;
    logic [PAIR-1:0]   stage3_pair [LEAVES/16];
    logic [PAIR-1:0]   level_rest [LEAVES/16];
    logic              stage4_valid;
    logic [PAIR-1:0]   stage4_pair;

    always_ff @(posedge clk) begin
        if (rd_valid_i) begin
            for (int i = 0; i < W; i++) begin
                stage1_leaf[i] <= {leaf_key[i], leaf_id[i]};
            end
        end
    end

    always_comb begin
        for (int n = 0; n < LEAVES / 2; n++) begin
            logic [PAIR-1:0] left;
            logic [PAIR-1:0] right;
            left  = (2 * n < W) ? {stage1_leaf[2 * n], NO_TRACK} : NO_PAIR;
            right = (2 * n + 1 < W) ? {stage1_leaf[2 * n + 1], NO_TRACK} : NO_PAIR;
            level1[n] = merge(left, right);
        end
        for (int n = 0; n < LEAVES / 4; n++) begin
            level2[n] = merge(level1[2 * n], level1[2 * n + 1]);
        end
    end

    // Two tree levels per cycle
    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            stage2_pair <= level2;
        end
    end

    always_comb begin
        for (int n = 0; n < LEAVES / 8; n++) begin
            level3[n] = merge(stage2_pair[2 * n], stage2_pair[2 * n + 1]);
        end
        for (int n = 0; n < LEAVES / 16; n++) begin
            level4[n] = merge(level3[2 * n], level3[2 * n + 1]);
        end
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            stage3_pair <= level4;
        end
    end

    always_comb begin
        level_rest = stage3_pair;
        for (int l = 5; l <= LEVELS; l++) begin
            for (int n = 0; n < (LEAVES >> l); n++) begin
                level_rest[n] = merge(level_rest[2 * n], level_rest[2 * n + 1]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage3_valid) begin
            stage4_pair <= level_rest[0];
        end
    end

    // CANDIDATE FIELDS
    logic [15:0] info1_time;
    logic [4:0]  info1_offset;
    logic [7:0]  info1_mask;
    logic [5:0]  info1_bin [4];
    logic [4:0]  bin_centre [4];
    logic [7:0]  prefix [4];
    logic [7:0]  suffix [3];
    logic [5:0]  info2_count;
    logic [5:0]  info2_prefix [3];
    logic [5:0]  info2_suffix [3];
    logic [2:0]  info2_prefix_ok;
    logic [2:0]  info2_suffix_ok;
    logic [7:0]  info2_edge [4];
    logic [15:0] info2_time;
    logic [7:0]  info2_mask;

    // Bin centres relative to the seed, from the present window setting
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            bin_centre[b] <= 5'((10'(2 * b + 1) * ({5'd0, window_i} + 10'd1)) >> 3);
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid_i) begin
            info1_time   <= rd_word_i[15:0];
            info1_offset <= rd_word_i[20:16];
            info1_mask   <= rd_word_i[28:21];
            for (int b = 0; b < 4; b++) begin
                info1_bin[b] <= rd_word_i[29 + 6 * b +: 6];
            end
        end
    end

    always_comb begin
        prefix[0] = {2'd0, info1_bin[0]};
        suffix[0] = {2'd0, info1_bin[3]};
        for (int b = 1; b < 4; b++) begin
            prefix[b] = prefix[b - 1] + {2'd0, info1_bin[b]};
        end
        for (int b = 1; b < 3; b++) begin
            suffix[b] = suffix[b - 1] + {2'd0, info1_bin[3 - b]};
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            info2_time  <= info1_time;
            info2_mask  <= info1_mask;
            info2_count <= prefix[3][5:0];
            for (int b = 0; b < 3; b++) begin
                info2_prefix[b]    <= prefix[b][5:0];
                info2_suffix[b]    <= suffix[b][5:0];
                info2_prefix_ok[b] <= (prefix[b] != 8'd0) & (prefix[b] != prefix[3]);
                info2_suffix_ok[b] <= (suffix[b] != 8'd0) & (suffix[b] != prefix[3]);
            end
            for (int b = 0; b < 4; b++) begin
                info2_edge[b] <= {2'd0, bin_centre[b], 1'b0} - {2'd0, info1_offset, 1'b0};
            end
        end
    end

    logic [15:0] info3_time;
    logic [7:0]  info3_mask;
    logic [5:0]  info3_count;
    logic [5:0]  info3_prefix [3];
    logic [5:0]  info3_suffix [3];
    logic [2:0]  info3_prefix_ok;
    logic [2:0]  info3_suffix_ok;
    logic [7:0]  info3_edge [4];
    logic [15:0] info4_time;
    logic [7:0]  info4_mask;
    logic [5:0]  info4_count;
    logic [5:0]  info4_prefix [3];
    logic [5:0]  info4_suffix [3];
    logic [2:0]  info4_prefix_ok;
    logic [2:0]  info4_suffix_ok;
    logic [7:0]  info4_edge [4];

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            info3_time      <= info2_time;
            info3_mask      <= info2_mask;
            info3_count     <= info2_count;
            info3_prefix    <= info2_prefix;
            info3_suffix    <= info2_suffix;
            info3_prefix_ok <= info2_prefix_ok;
            info3_suffix_ok <= info2_suffix_ok;
            info3_edge      <= info2_edge;
        end
    end

    always_ff @(posedge clk) begin
        if (stage3_valid) begin
            info4_time      <= info3_time;
            info4_mask      <= info3_mask;
            info4_count     <= info3_count;
            info4_prefix    <= info3_prefix;
            info4_suffix    <= info3_suffix;
            info4_prefix_ok <= info3_prefix_ok;
            info4_suffix_ok <= info3_suffix_ok;
            info4_edge      <= info3_edge;
        end
    end

    // LOAD CHECK
    // A candidate goes on only if the fetch has examined every track written
    // to the buffer four cycles before, or its next track lies beyond the
    // candidate's reach. A late candidate can otherwise be compared while its
    // track still waits in the fetch path, so it is dropped and counted.
    logic [3:0][9:0] written_ptr;
    logic [9:0]  examined_ptr;
    logic [9:0]  unexamined;
    logic signed [15:0] next_ahead;
    logic        loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_ptr <= '0;
        end else if (!run) begin
            written_ptr <= '0;
        end else begin
            written_ptr <= {trk_wr_ptr, written_ptr[3:1]};
        end
    end

    assign examined_ptr = fetch_ptr - {6'd0, fifo_count} - {8'd0, flight1_count} - {8'd0, flight2_count};
    assign unexamined   = written_ptr[0] - examined_ptr;
    assign next_ahead   = entry0[15:0] - cand_time;
    assign loaded       = unexamined[9] | (unexamined == 10'd0)
                        | (entry0_valid & (next_ahead > $signed({6'd0, match_dist_i})));

    // PIPELINE VALID
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            drop_o       <= 1'b0;
        end else begin
            stage1_valid <= rd_valid_i & run & loaded;
            drop_o       <= rd_valid_i & run & ~loaded;
            stage2_valid <= stage1_valid & run;
            stage3_valid <= stage2_valid & run;
            stage4_valid <= stage3_valid & run;
        end
    end

    // SPLIT DECISION
    // A bin goes to B when its centre lies beyond the midpoint of the two
    // tracks on the side of B. With distances d relative to the mean and
    // bin edges e relative to the mean, that is a sign of 2e - dA - dB.
    logic [NODE-1:0] track_a;
    logic [NODE-1:0] track_b;
    logic            found_a;
    logic            found_b;
    logic [11:0]     delta_a;
    logic [11:0]     delta_b;
    logic [11:0]     sum_ab;
    logic [11:0]     gap_ab;
    logic            b_later;
    logic            b_earlier;
    logic [3:0]      to_b;
    logic [10:0]     margin_gap;
    logic            close;
    logic [5:0]      hits_b;
    logic            hits_ok;
    logic            split;
    logic [1:0]      code;
    logic [63:0]     word;

    assign track_a = stage4_pair[PAIR-1:NODE];
    assign track_b = stage4_pair[NODE-1:0];
    assign found_a = ~track_a[NODE-1];
    assign found_b = ~track_b[NODE-1];
    assign delta_a = track_a[14] ? {2'd0, track_a[24:15]} : -{2'd0, track_a[24:15]};
    assign delta_b = track_b[14] ? {2'd0, track_b[24:15]} : -{2'd0, track_b[24:15]};
    assign sum_ab    = delta_a + delta_b;
    assign gap_ab    = delta_b - delta_a;
    assign b_later   = ~gap_ab[11] & (gap_ab != 12'd0);
    assign b_earlier = gap_ab[11];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [11:0] side;
            side    = {{4{info4_edge[b][7]}}, info4_edge[b]} - sum_ab;
            to_b[b] = b_later ? (~side[11] & (side != 12'd0)) : (b_earlier & side[11]);
        end
    end

    always_comb begin
        if (b_later) begin
            if (to_b[0]) begin
                hits_b  = info4_count;
                hits_ok = 1'b0;
            end else if (to_b[1]) begin
                hits_b  = info4_suffix[2];
                hits_ok = info4_suffix_ok[2];
            end else if (to_b[2]) begin
                hits_b  = info4_suffix[1];
                hits_ok = info4_suffix_ok[1];
            end else begin
                hits_b  = info4_suffix[0];
                hits_ok = to_b[3] & info4_suffix_ok[0];
            end
        end else begin
            if (to_b[3]) begin
                hits_b  = info4_count;
                hits_ok = 1'b0;
            end else if (to_b[2]) begin
                hits_b  = info4_prefix[2];
                hits_ok = info4_prefix_ok[2];
            end else if (to_b[1]) begin
                hits_b  = info4_prefix[1];
                hits_ok = info4_prefix_ok[1];
            end else begin
                hits_b  = info4_prefix[0];
                hits_ok = to_b[0] & info4_prefix_ok[0];
            end
        end
    end

    assign margin_gap = {1'b0, track_b[24:15]} - {1'b0, track_a[24:15]};
    assign close      = (margin_gap[10:8] == 3'd0) & (margin_gap[7:0] <= split_margin_i);
    assign split      = found_a & found_b & close & hits_ok;
    assign code       = {split, found_a & ~split};

    assign word[15:0]  = info4_time;
    assign word[21:16] = info4_count;
    assign word[29:22] = info4_mask;
    assign word[31:30] = code;
    assign word[44:32] = found_a ? track_a[12:0] : 13'd0;
    assign word[57:45] = split ? track_b[12:0] : 13'd0;
    assign word[63:58] = split ? hits_b : 6'd0;

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_data  <= 64'd0;
        end else begin
            cand_valid <= stage4_valid & run;
            cand_data  <= (stage4_valid & run) ? word : 64'd0;
        end
    end

endmodule
