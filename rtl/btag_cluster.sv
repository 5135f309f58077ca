// Hit history of the clusterer, seed windows and candidate choice.
module btag_cluster #(
    parameter int W = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic         scan_en,
    input  logic [4:0]   window_i,
    input  logic [7:0]   valid_i,
    input  logic [127:0] time_i,
    input  logic [23:0]  octant_i,
    input  logic [63:0]  stamp_i,
    input  logic         wait_known_i,
    input  logic [15:0]  wait_time_i,
    output logic         advance_o,
    output logic         cand_valid_o,
    output logic [52:0]  cand_word_o,
    output logic [7:0]   cand_stamp_o
);

    // A kaon of W hits needs W + 24 entries, one candidate a cycle 56
    localparam int H = (W + 24 > 56) ? W + 24 : 56;
    localparam int IW = $clog2(H);
    localparam int CW = $clog2(W + 1);
    localparam int GROUPS = H / 8;
    localparam logic [3:0] SETTLE = 4'd8;

    typedef logic [H-1:0] slots_t;

    // HELPERS

    // Bit s is set when any bit at or below s is set. Log-depth form.
    function automatic slots_t prefix_or(input slots_t x);
        slots_t y;
        y = x;
        for (int step = 1; step < H; step = step * 2) begin
            y = y | (y << step);
        end
        return y;
    endfunction

    function automatic slots_t first_set(input slots_t x);
        return x & ~(prefix_or(x) << 1);
    endfunction

    function automatic logic [IW-1:0] encode(input slots_t x);
        logic [IW-1:0] index;
        index = '0;
        for (int s = 0; s < H; s++) begin
            if (x[s]) begin
                index = index | IW'(s);
            end
        end
        return index;
    endfunction

    function automatic logic [IW-1:0] wrap_add(input logic [IW-1:0] base, input logic [3:0] step);
        logic [IW+1:0] sum;
        sum = (IW+2)'(base) + (IW+2)'(step);
        if (sum >= (IW+2)'(H)) begin
            sum = sum - (IW+2)'(H);
        end
        return sum[IW-1:0];
    endfunction

    // Slot of the last hit of a window that starts at slot. The slot is a
    // constant, so the wrap is a comparison of the count alone.
    function automatic logic [IW-1:0] window_last(input int slot, input logic [CW-1:0] count);
        logic [IW+1:0] last;
        last = (IW+2)'(slot) + (IW+2)'(count) - (IW+2)'(1);
        if ((IW+2)'(count) > (IW+2)'(H - slot)) begin
            last = last - (IW+2)'(H);
        end
        return last[IW-1:0];
    endfunction

    // Slots from first up to but not including stop, around the ring
    function automatic slots_t ring_span(input logic [IW-1:0] first, input logic [IW-1:0] stop,
                                         input logic wraps);
        slots_t span;
        for (int s = 0; s < H; s++) begin
            if (wraps) begin
                span[s] = (IW'(s) >= first) | (IW'(s) < stop);
            end else begin
                span[s] = (IW'(s) >= first) & (IW'(s) < stop);
            end
        end
        return span;
    endfunction

    // Later minus earlier lies in 0..limit. The upper bits must be equal,
    // or one apart when the low bits borrow, which avoids a 16-bit carry.
    function automatic logic in_reach(input logic [15:0] later, input logic [10:0] later_upper_less,
                                      input logic [15:0] earlier, input logic [4:0] limit);
        logic [5:0] low;
        logic       upper_match;
        low = {1'b0, later[4:0]} - {1'b0, earlier[4:0]};
        if (low[5]) begin
            upper_match = later_upper_less == earlier[15:5];
        end else begin
            upper_match = later[15:5] == earlier[15:5];
        end
        return upper_match && (low[4:0] <= limit);
    endfunction

    // Length of a run of ones from bit 0
    function automatic logic [3:0] run_length(input logic [7:0] t);
        logic [3:0] length;
        length[3] = t[7];
        length[2] = t[3] & ~t[7];
        length[1] = (t[1] & ~t[3]) | (t[5] & ~t[7]);
        length[0] = (t[0] & ~t[1]) | (t[2] & ~t[3]) | (t[4] & ~t[5]) | (t[6] & ~t[7]);
        return length;
    endfunction

    function automatic logic five_or_more(input logic [7:0] mask);
        logic [3:0] ones;
        ones = '0;
        for (int b = 0; b < 8; b++) begin
            ones = ones + 4'(mask[b]);
        end
        return ones >= 4'd5;
    endfunction

    function automatic logic earlier(input logic [7:0] a, input logic [7:0] b);
        logic signed [7:0] difference;
        difference = a - b;
        return difference < 0;
    endfunction

    // Quotient bit in bit 10, remainder below
    function automatic logic [10:0] divide_step(input logic [9:0] remainder, input logic [5:0] divisor,
                                                input int shift);
        logic [10:0] trial;
        trial = 11'(divisor) << shift;
        if ({1'b0, remainder} >= trial) begin
            return {1'b1, remainder - trial[9:0]};
        end
        return {1'b0, remainder};
    endfunction

    // WINDOW AND BIN THRESHOLDS

    logic [4:0] window;
    logic [4:0] threshold [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 5'd7;
            threshold[0] <= 5'd2;
            threshold[1] <= 5'd4;
            threshold[2] <= 5'd6;
        end else begin
            window <= window_i;
            threshold[0] <= 5'((7'(window_i) + 7'd4) >> 2);
            threshold[1] <= 5'((7'(window_i) + 7'd2) >> 1);
            threshold[2] <= 5'((7'(window_i) * 7'd3 + 7'd6) >> 2);
        end
    end

    // HISTORY STATE

    slots_t        live;
    slots_t        complete;
    slots_t        voted;
    logic [15:0]   entry_time  [H];
    logic [7:0]    entry_stamp [H];
    logic [7:0]    entry_mask  [H];
    logic [CW-1:0] entry_count [H];
    logic [IW-1:0] entry_end   [H];
    logic [IW-1:0] head;
    logic [IW-1:0] tail;
    slots_t        released;

    // LANE REGISTER

    // Lanes are kept by rank, rank 0 being the first presented lane not yet
    // taken. New lanes load only once every presented lane was taken, when
    // the last merge node advances, and otherwise the ranks move down past
    // the lanes taken.
    logic        lane_clock;
    logic [15:0] rank_time   [8];
    logic [2:0]  rank_octant [8];
    logic [7:0]  rank_stamp  [8];
    logic [3:0]  rest;
    logic        held;
    logic [3:0]  free;

    btag_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (~held | (free != 4'd0)),
        .scan_en (scan_en),
        .gclk    (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
        for (int k = 0; k < 8; k++) begin
            if (!held) begin
                rank_time[k] <= time_i[16*k +: 16];
                rank_octant[k] <= octant_i[3*k +: 3];
                rank_stamp[k] <= stamp_i[8*k +: 8];
            end else begin
                rank_time[k] <= rank_time[3'(k) + free[2:0]];
                rank_octant[k] <= rank_octant[3'(k) + free[2:0]];
                rank_stamp[k] <= rank_stamp[3'(k) + free[2:0]];
            end
        end
    end

    // Merged lanes are valid from lane 0 up, so the count is a run length
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest <= '0;
        end else if (!run) begin
            rest <= '0;
        end else if (!held) begin
            rest <= run_length(valid_i);
        end else begin
            rest <= rest - free;
        end
    end

    assign advance_o = ~held;

    // LANES BY RANK

    // The taken lanes are ranks 0 .. taking - 1, so the lanes in a seed's
    // window are a run from rank 0.
    logic [10:0] rank_upper  [8];   // upper time bits less one
    logic [7:0]  rank_onehot [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            rank_upper[k] = rank_time[k][15:5] - 11'd1;
            rank_onehot[k] = 8'd1 << rank_octant[k];
        end
    end

    // FREE ENTRIES

    // The free count is loaded from the head before this cycle's judge and
    // the tail after this cycle's insertion. Entries that the judge frees
    // are counted one cycle late, which keeps the judge and the ring
    // pointers off the path from the free count to the entries.
    logic [3:0]   taking;
    logic [7:0]   taken;

    always_comb begin
        held = rest > free;
        taking = held ? free : rest;
        for (int k = 0; k < 8; k++) begin
            taken[k] = 4'(k) < taking;
        end
    end

    // INSERTION

    logic [IW+1:0] stop_sum;
    logic [IW-1:0] stop;
    slots_t        insert;

    assign stop_sum = (IW+2)'(tail) + (IW+2)'(taking);
    assign stop     = wrap_add(tail, taking);
    assign insert   = ring_span(tail, stop, stop_sum >= (IW+2)'(H));

    logic [IW:0] gap;
    logic [3:0]  free_next;

    always_comb begin
        gap = {1'b0, head} - {1'b0, stop};
        if (gap[IW]) begin
            gap = gap + (IW+1)'(H);
        end
        if (gap == '0) begin
            free_next = ((|live) || taking != 4'd0) ? 4'd0 : 4'd8;
        end else if (gap >= (IW+1)'(8)) begin
            free_next = 4'd8;
        end else begin
            free_next = gap[3:0];
        end
    end

    // The count may lag the ring, but never runs ahead of it
    assert property (@(posedge clk) run |-> (insert & live) == '0)
        else $error("slots %h written while live %h", insert, live);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= 4'd8;
        end else if (!run) begin
            free <= 4'd8;
        end else begin
            free <= free_next;
        end
    end

    // Rank k goes to slot tail + k, so bank b takes rank b - tail
    logic [2:0]  rank_rotate;
    logic [15:0] bank_time  [8];
    logic [7:0]  bank_stamp [8];

    assign rank_rotate = tail[2:0];

    for (genvar b = 0; b < 8; b++) begin : g_bank
        assign bank_time[b]  = rank_time[3'(b) - rank_rotate];
        assign bank_stamp[b] = rank_stamp[3'(b) - rank_rotate];
    end

    // NEW SEEDS

    logic [7:0] init_mask     [8];
    logic [3:0] init_count    [8];
    logic       init_complete [8];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            logic [7:0] reach;
            reach = '0;
            init_mask[j] = rank_onehot[j];
            init_complete[j] = 1'b0;
            for (int k = j + 1; k < 8; k++) begin
                reach[k-j-1] = taken[k] & in_reach(rank_time[k], rank_upper[k], rank_time[j], window);
                if (reach[k-j-1]) begin
                    init_mask[j] = init_mask[j] | rank_onehot[k];
                end
                if (taken[k] && !reach[k-j-1]) begin
                    init_complete[j] = 1'b1;
                end
            end
            init_count[j] = run_length(reach) + 4'd1;
        end
    end

    logic [7:0] seed_mask     [8];
    logic [3:0] seed_count    [8];
    logic       seed_complete [8];

    for (genvar b = 0; b < 8; b++) begin : g_seed
        assign seed_mask[b]     = init_mask[3'(b) - rank_rotate];
        assign seed_count[b]    = init_count[3'(b) - rank_rotate];
        assign seed_complete[b] = init_complete[3'(b) - rank_rotate];
    end

    // WINDOW COMPARES

    // Every live seed against every taken lane. A seed takes no more lanes
    // than keep it at W hits, so its mask and count never hold a hit past
    // the first W of its window.
    slots_t     batch_later;
    logic [7:0] batch_mask  [H];
    logic [3:0] batch_count [H];

    for (genvar s = 0; s < H; s++) begin : g_compare
        logic [7:0] reach;
        logic [7:0] member;
        logic [7:0] added;
        logic       later;

        always_comb begin
            added = '0;
            later = 1'b0;
            for (int k = 0; k < 8; k++) begin
                reach[k] = taken[k] & in_reach(rank_time[k], rank_upper[k], entry_time[s], window);
                member[k] = reach[k] & ((CW+1)'(entry_count[s]) + (CW+1)'(k) < (CW+1)'(W));
                if (member[k]) begin
                    added = added | rank_onehot[k];
                end
                if (taken[k] && !reach[k]) begin
                    later = 1'b1;
                end
            end
        end

        assign batch_mask[s]  = added;
        assign batch_count[s] = run_length(member);
        assign batch_later[s] = later;
    end

    // SEED AGE

    // A seed ages unless a hit that can still join it waits in the order
    // unit. The subtraction of w + 1 is shared, so each entry needs one
    // comparison. It differs from the signed difference only where the
    // waiting hit lies about half the time range before the seed, which
    // time order rules out.
    logic [15:0] wait_limit;
    logic        age_all;

    assign wait_limit = wait_time_i - 16'(window) - 16'd1;
    assign age_all    = held | ~wait_known_i;

    // ENTRIES

    for (genvar s = 0; s < H; s++) begin : g_entry
        localparam int BANK = s % 8;

        logic          static_clock;
        logic          dynamic_clock;
        logic [15:0]   time_q;
        logic [7:0]    stamp_q;
        logic [3:0]    age_q;
        logic          complete_q;    // as judged in this cycle
        logic          voted_q;
        logic [7:0]    mask_q;
        logic [CW-1:0] count_q;
        logic [IW-1:0] end_q;
        logic signed [15:0] wait_distance;
        logic          aging;
        logic [3:0]    age_next;
        logic          complete_next;
        logic [7:0]    mask_next;
        logic [CW-1:0] count_next;

        btag_clock_gate u_static_gate (
            .clk     (clk),
            .enable  (insert[s]),
            .scan_en (scan_en),
            .gclk    (static_clock)
        );

        btag_clock_gate u_dynamic_gate (
            .clk     (clk),
            .enable  (live[s] | insert[s] | ~run),
            .scan_en (scan_en),
            .gclk    (dynamic_clock)
        );

        always_ff @(posedge static_clock) begin
            time_q <= bank_time[BANK];
            stamp_q <= bank_stamp[BANK];
        end

        // The registers take the seed with this cycle's batch added, which
        // is what the judge reads in the next cycle. A seed that is complete
        // in this cycle takes no more hits.
        always_comb begin
            wait_distance = wait_limit - time_q;
            aging = age_all | (wait_distance >= 0);
            age_next = (aging && age_q != SETTLE) ? age_q + 4'd1 : age_q;
            mask_next = mask_q;
            count_next = count_q;
            complete_next = complete_q;
            if (insert[s]) begin
                age_next = 4'd0;
                mask_next = seed_mask[BANK];
                count_next = CW'(seed_count[BANK]);
                complete_next = seed_complete[BANK];
            end else if (!complete_q) begin
                mask_next = mask_q | batch_mask[s];
                count_next = count_q + CW'(batch_count[s]);
                complete_next = batch_later[s] | (count_next >= CW'(W));
            end
            if (age_next == SETTLE) begin
                complete_next = 1'b1;
            end
        end

        always_ff @(posedge dynamic_clock or negedge rst_n) begin
            if (!rst_n) begin
                age_q <= '0;
            end else if (!run) begin
                age_q <= '0;
            end else begin
                age_q <= age_next;
            end
        end

        always_ff @(posedge dynamic_clock) begin
            complete_q <= complete_next;
            mask_q <= mask_next;
            count_q <= count_next;
            voted_q <= five_or_more(mask_next);
            end_q <= window_last(s, count_next);
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                live[s] <= 1'b0;
            end else if (!run) begin
                live[s] <= 1'b0;
            end else begin
                live[s] <= (live[s] & ~released[s]) | insert[s];
            end
        end

        assign entry_time[s]  = time_q;
        assign entry_stamp[s] = stamp_q;
        assign entry_mask[s]  = mask_q;
        assign entry_count[s] = count_q;
        assign entry_end[s]   = end_q;
        assign complete[s]    = complete_q;
        assign voted[s]       = voted_q;
    end

    // JUDGE

    // Complete seeds are the oldest live entries, from the head on
    slots_t        after_head;
    slots_t        qualify;
    slots_t        pick;
    logic          chosen;
    logic [IW-1:0] pick_end;
    logic [15:0]   pick_time;
    logic [7:0]    pick_mask;
    logic [CW-1:0] pick_count;
    slots_t        through_end;
    slots_t        pending;
    slots_t        next_pending;
    logic [IW-1:0] head_next;

    always_comb begin
        for (int s = 0; s < H; s++) begin
            after_head[s] = IW'(s) >= head;
        end
        qualify = live & complete & voted;
        chosen = |qualify;
        if (|(qualify & after_head)) begin
            pick = first_set(qualify & after_head);
        end else begin
            pick = first_set(qualify);
        end

        pick_end = '0;
        pick_time = '0;
        pick_mask = '0;
        pick_count = '0;
        for (int s = 0; s < H; s++) begin
            if (pick[s]) begin
                pick_end = pick_end | entry_end[s];
                pick_time = pick_time | entry_time[s];
                pick_mask = pick_mask | entry_mask[s];
                pick_count = pick_count | entry_count[s];
            end
        end

        // The candidate and every seed before it leave, the rest wait
        for (int s = 0; s < H; s++) begin
            through_end[s] = IW'(s) <= pick_end;
        end
        if (!chosen) begin
            released = live & complete;
        end else if (pick_end < head) begin
            released = live & (after_head | through_end);
        end else begin
            released = live & after_head & through_end;
        end

        pending = live & ~complete;
        if (|(pending & after_head)) begin
            next_pending = first_set(pending & after_head);
        end else begin
            next_pending = first_set(pending);
        end
        if (chosen) begin
            head_next = wrap_add(pick_end, 4'd1);
        end else if (|pending) begin
            head_next = encode(next_pending);
        end else begin
            head_next = tail;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
        end else if (!run) begin
            head <= '0;
            tail <= '0;
        end else begin
            head <= head_next;
            tail <= stop;
        end
    end

    // CANDIDATE SELECT

    logic          select_valid;
    slots_t        select_pick;
    logic [IW-1:0] select_end;
    logic [15:0]   select_time;
    logic [7:0]    select_mask;
    logic [CW-1:0] select_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else if (!run) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= chosen;
        end
    end

    always_ff @(posedge clk) begin
        select_pick <= pick;
        select_end <= pick_end;
        select_time <= pick_time;
        select_mask <= pick_mask;
        select_count <= pick_count;
    end

    // WINDOW MEMBERS

    // The window slots are read in the cycle after the choice, before any
    // new hit can be written into them.
    slots_t     from_seed;
    slots_t     up_to_end;
    slots_t     member;
    logic [4:0] offset [H];

    always_comb begin
        from_seed = prefix_or(select_pick);
        for (int s = 0; s < H; s++) begin
            up_to_end[s] = IW'(s) <= select_end;
            offset[s] = entry_time[s][4:0] - select_time[4:0];
        end
        if (|(select_pick & ~up_to_end)) begin
            member = from_seed | up_to_end;
        end else begin
            member = from_seed & up_to_end;
        end
        member = member & {H{select_valid}};
    end

    logic          member_valid;
    logic [15:0]   member_time;
    logic [7:0]    member_mask;
    logic [CW-1:0] member_count;
    slots_t        member_q;
    logic [4:0]    member_offset [H];
    logic [2:0]    member_bins   [H];
    logic [7:0]    member_stamp  [H];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            member_valid <= 1'b0;
        end else if (!run) begin
            member_valid <= 1'b0;
        end else begin
            member_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        member_time <= select_time;
        member_mask <= select_mask;
        member_count <= select_count;
        member_q <= member;
        for (int s = 0; s < H; s++) begin
            member_offset[s] <= member[s] ? offset[s] : 5'd0;
            member_stamp[s] <= entry_stamp[s];
            for (int i = 0; i < 3; i++) begin
                member_bins[s][i] <= member[s] & (offset[s] >= threshold[i]);
            end
        end
    end

    // GROUP SUMS

    logic          group_valid;
    logic [15:0]   group_time;
    logic [7:0]    group_mask;
    logic [CW-1:0] group_count;
    logic [7:0]    group_sum      [GROUPS];
    logic [3:0]    group_bins     [GROUPS][3];
    logic          group_has      [GROUPS];
    logic [7:0]    group_earliest [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [5:0] sum_two  [4];
        logic [6:0] sum_four [2];
        logic [1:0] bins_two  [3][4];
        logic [2:0] bins_four [3][2];
        logic       has_two   [4];
        logic [7:0] stamp_two [4];
        logic       has_four  [2];
        logic [7:0] stamp_four [2];
        logic       has_all;
        logic [7:0] stamp_all;

        always_comb begin
            for (int p = 0; p < 4; p++) begin
                sum_two[p] = 6'(member_offset[8*g+2*p]) + 6'(member_offset[8*g+2*p+1]);
                for (int i = 0; i < 3; i++) begin
                    bins_two[i][p] = 2'(member_bins[8*g+2*p][i]) + 2'(member_bins[8*g+2*p+1][i]);
                end
                has_two[p] = member_q[8*g+2*p] | member_q[8*g+2*p+1];
                if (member_q[8*g+2*p]
                    && (!member_q[8*g+2*p+1]
                        || earlier(member_stamp[8*g+2*p], member_stamp[8*g+2*p+1]))) begin
                    stamp_two[p] = member_stamp[8*g+2*p];
                end else begin
                    stamp_two[p] = member_stamp[8*g+2*p+1];
                end
            end
            for (int p = 0; p < 2; p++) begin
                sum_four[p] = 7'(sum_two[2*p]) + 7'(sum_two[2*p+1]);
                for (int i = 0; i < 3; i++) begin
                    bins_four[i][p] = 3'(bins_two[i][2*p]) + 3'(bins_two[i][2*p+1]);
                end
                has_four[p] = has_two[2*p] | has_two[2*p+1];
                if (has_two[2*p] && (!has_two[2*p+1] || earlier(stamp_two[2*p], stamp_two[2*p+1]))) begin
                    stamp_four[p] = stamp_two[2*p];
                end else begin
                    stamp_four[p] = stamp_two[2*p+1];
                end
            end
            has_all = has_four[0] | has_four[1];
            if (has_four[0] && (!has_four[1] || earlier(stamp_four[0], stamp_four[1]))) begin
                stamp_all = stamp_four[0];
            end else begin
                stamp_all = stamp_four[1];
            end
        end

        always_ff @(posedge clk) begin
            group_sum[g] <= 8'(sum_four[0]) + 8'(sum_four[1]);
            for (int i = 0; i < 3; i++) begin
                group_bins[g][i] <= 4'(bins_four[i][0]) + 4'(bins_four[i][1]);
            end
            group_has[g] <= has_all;
            group_earliest[g] <= stamp_all;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else if (!run) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= member_valid;
        end
    end

    always_ff @(posedge clk) begin
        group_time <= member_time;
        group_mask <= member_mask;
        group_count <= member_count;
    end

    // TOTALS

    // Groups are padded to eight so that every tree is three levels deep.
    // Groups past the eighth (W = 48) join the group eight below them.
    logic [9:0] total_level1 [4];
    logic [9:0] total_level2 [2];
    logic [5:0] bins_level1  [3][4];
    logic [5:0] bins_level2  [3][2];
    logic       has_level1   [4];
    logic [7:0] stamp_level1 [4];
    logic       has_level2   [2];
    logic [7:0] stamp_level2 [2];
    logic [8:0] pad_sum      [8];
    logic [4:0] pad_bins     [8][3];
    logic       pad_has      [8];
    logic [7:0] pad_stamp    [8];

    always_comb begin
        for (int g = 0; g < 8; g++) begin
            if (g < GROUPS) begin
                pad_sum[g] = group_sum[g];
                for (int i = 0; i < 3; i++) begin
                    pad_bins[g][i] = 5'(group_bins[g][i]);
                end
                pad_has[g] = group_has[g];
                pad_stamp[g] = group_earliest[g];
            end else begin
                pad_sum[g] = '0;
                pad_bins[g] = '{default: '0};
                pad_has[g] = 1'b0;
                pad_stamp[g] = '0;
            end
            if (g + 8 < GROUPS) begin
                pad_sum[g] = pad_sum[g] + 9'(group_sum[g+8]);
                for (int i = 0; i < 3; i++) begin
                    pad_bins[g][i] = pad_bins[g][i] + 5'(group_bins[g+8][i]);
                end
                if (group_has[g+8] && (!pad_has[g] || earlier(group_earliest[g+8], pad_stamp[g]))) begin
                    pad_stamp[g] = group_earliest[g+8];
                end
                pad_has[g] = pad_has[g] | group_has[g+8];
            end
        end
        for (int p = 0; p < 4; p++) begin
            total_level1[p] = 10'(pad_sum[2*p]) + 10'(pad_sum[2*p+1]);
            for (int i = 0; i < 3; i++) begin
                bins_level1[i][p] = 6'(pad_bins[2*p][i]) + 6'(pad_bins[2*p+1][i]);
            end
            has_level1[p] = pad_has[2*p] | pad_has[2*p+1];
            if (pad_has[2*p] && (!pad_has[2*p+1] || earlier(pad_stamp[2*p], pad_stamp[2*p+1]))) begin
                stamp_level1[p] = pad_stamp[2*p];
            end else begin
                stamp_level1[p] = pad_stamp[2*p+1];
            end
        end
        for (int p = 0; p < 2; p++) begin
            total_level2[p] = total_level1[2*p] + total_level1[2*p+1];
            for (int i = 0; i < 3; i++) begin
                bins_level2[i][p] = bins_level1[i][2*p] + bins_level1[i][2*p+1];
            end
            has_level2[p] = has_level1[2*p] | has_level1[2*p+1];
            if (has_level1[2*p] && (!has_level1[2*p+1] || earlier(stamp_level1[2*p], stamp_level1[2*p+1]))) begin
                stamp_level2[p] = stamp_level1[2*p];
            end else begin
                stamp_level2[p] = stamp_level1[2*p+1];
            end
        end
    end

    logic          total_valid;
    logic [15:0]   total_time;
    logic [7:0]    total_mask;
    logic [5:0]    total_count;
    logic [9:0]    total_sum;
    logic [5:0]    total_bins [3];
    logic [7:0]    total_earliest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
        end else if (!run) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= group_valid;
        end
    end

    always_ff @(posedge clk) begin
        total_time <= group_time;
        total_mask <= group_mask;
        total_count <= 6'(group_count);
        total_sum <= total_level2[0] + total_level2[1];
        for (int i = 0; i < 3; i++) begin
            total_bins[i] <= bins_level2[i][0] + bins_level2[i][1];
        end
        if (has_level2[0] && (!has_level2[1] || earlier(stamp_level2[0], stamp_level2[1]))) begin
            total_earliest <= stamp_level2[0];
        end else begin
            total_earliest <= stamp_level2[1];
        end
    end

    // DIVIDE

    // Mean offset is at most the window, so five quotient bits are enough,
    // taken two per cycle.
    logic        divide_valid [2];
    logic [15:0] divide_time  [2];
    logic [7:0]  divide_mask  [2];
    logic [5:0]  divide_count [2];
    logic [23:0] divide_bins  [2];
    logic [7:0]  divide_stamp [2];
    logic [9:0]  divide_rest  [2];
    logic [4:0]  quotient     [2];
    logic [10:0] step4;
    logic [10:0] step3;
    logic [10:0] step2;
    logic [10:0] step1;
    logic        last_bit;

    assign step4 = divide_step(total_sum, total_count, 4);
    assign step3 = divide_step(step4[9:0], total_count, 3);
    assign step2 = divide_step(divide_rest[0], divide_count[0], 2);
    assign step1 = divide_step(step2[9:0], divide_count[0], 1);
    assign last_bit = divide_rest[1] >= 10'(divide_count[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_valid <= '{default: 1'b0};
        end else if (!run) begin
            divide_valid <= '{default: 1'b0};
        end else begin
            divide_valid[0] <= total_valid;
            divide_valid[1] <= divide_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        divide_time[0] <= total_time;
        divide_mask[0] <= total_mask;
        divide_count[0] <= total_count;
        divide_bins[0] <= {total_bins[2], total_bins[1] - total_bins[2], total_bins[0] - total_bins[1],
                           total_count - total_bins[0]};
        divide_stamp[0] <= total_earliest;
        divide_rest[0] <= step3[9:0];
        quotient[0] <= {step4[10], step3[10], 3'b000};

        divide_time[1] <= divide_time[0];
        divide_mask[1] <= divide_mask[0];
        divide_count[1] <= divide_count[0];
        divide_bins[1] <= divide_bins[0];
        divide_stamp[1] <= divide_stamp[0];
        divide_rest[1] <= step1[9:0];
        quotient[1] <= {quotient[0][4:3], step2[10], step1[10], 1'b0};
    end

    // CANDIDATE OUTPUT

    logic [4:0] seed_offset;

    assign seed_offset = {quotient[1][4:1], last_bit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid_o <= 1'b0;
            cand_word_o <= '0;
            cand_stamp_o <= '0;
        end else if (!run) begin
            cand_valid_o <= 1'b0;
            cand_word_o <= '0;
            cand_stamp_o <= '0;
        end else begin
            cand_valid_o <= divide_valid[1];
            cand_word_o <= {divide_bins[1], divide_mask[1], seed_offset, divide_time[1] + 16'(seed_offset)};
            cand_stamp_o <= divide_stamp[1];
        end
    end

endmodule
