// Merge node of two time-ordered streams, up to LANES hits a cycle in time order.
module btag_order_node #(
    parameter int LANES = 8,
    parameter int IN    = 4,              // lanes that each input brings
    parameter int BANKS = 16,             // store banks of each input
    parameter int ID    = 1,
    parameter bit BOUND = 1'b1            // the output stream carries a bound
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    run,
    input  logic                    scan_en,
    input  logic                    ready_i,          // the next stage takes the output
    input  logic [1:0][IN-1:0]      in_valid,
    input  logic [1:0][16*IN-1:0]   in_time,
    input  logic [1:0][8*IN-1:0]    in_stamp,
    input  logic [1:0][IN*ID-1:0]   in_id,
    input  logic [1:0][15:0]        in_bound_time,
    input  logic [1:0]              in_bound_known,
    output logic [1:0]              ready_o,
    output logic [LANES-1:0]        valid_o,
    output logic [16*LANES-1:0]     time_o,
    output logic [8*LANES-1:0]      stamp_o,
    output logic [LANES*(ID+1)-1:0] id_o,
    output logic [15:0]             bound_time_o,
    output logic                    bound_known_o,
    output logic                    wait_known_o,     // a hit waits at either store head
    output logic [15:0]             wait_time_o
);

    localparam int PW = $clog2(LANES);
    localparam int HW = $clog2(BANKS);
    localparam int ROWS = BANKS / LANES;
    localparam int CW = $clog2(BANKS + 1);

    typedef struct packed {
        logic          real_hit;           // a stored hit, not the bound
        logic          known;
        logic [15:0]   hit_time;
        logic [7:0]    stamp;
        logic [ID:0]   id;
    } key_t;

    typedef struct packed {
        logic          valid;
        logic [15:0]   hit_time;
        logic [7:0]    stamp;
        logic [ID:0]   id;
    } lane_t;

    typedef lane_t lanes_t [LANES];

    typedef struct packed {
        logic          known;
        logic [15:0]   bound_time;
    } bound_t;

    // HELPERS

    // Input 0 goes first: an unknown bound stops everything behind it, a hit
    // goes before a bound at the same time, and input 0 wins other ties.
    function automatic logic first_goes(input key_t first, input key_t second);
        logic signed [15:0] difference;
        difference = first.hit_time - second.hit_time;
        if (!first.known) begin
            return 1'b1;
        end
        if (!second.known) begin
            return 1'b0;
        end
        if (difference == 16'sd0) begin
            return first.real_hit | ~second.real_hit;
        end
        return difference < 0;
    endfunction

    function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
        logic signed [15:0] difference;
        difference = a - b;
        return difference < 0;
    endfunction

    // Hits before bounds, then by time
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

    // Earlier of two bounds, unknown when either is
    function automatic bound_t lower(input bound_t a, input bound_t b);
        bound_t result;
        result.bound_time = earlier(b.bound_time, a.bound_time) ? b.bound_time : a.bound_time;
        result.known = a.known & b.known;
        return result;
    endfunction

    function automatic logic [CW-1:0] count_banks(input logic [BANKS-1:0] bits);
        logic [CW-1:0] ones;
        ones = '0;
        for (int b = 0; b < BANKS; b++) begin
            ones = ones + CW'(bits[b]);
        end
        return ones;
    endfunction

    // STORES

    // Each input keeps up to BANKS hits in banks filled in turn, and the
    // first LANES of them take part in the selection. Slot j of an input is
    // the one bank of index j modulo LANES that lies within those first
    // LANES. Slot j of input 0 is always compared with slot LANES-1-j of
    // input 1: both heads advance by LANES a cycle between them, so their
    // sum stays a multiple of LANES and the pairing never has to turn.
    logic [BANKS-1:0] occupied [2];
    logic [HW-1:0]    head     [2];
    logic [15:0]      bound_time  [2];
    logic [1:0]       bound_known;
    logic [15:0]      bank_time  [2][BANKS];
    logic [7:0]       bank_stamp [2][BANKS];
    logic [ID-1:0]    bank_id    [2][BANKS];

    // An input is taken only while the lanes it may bring still fit. The
    // count is formed from the occupied bits as they stood at the start of
    // the cycle, so the node below holds on registers alone.
    for (genvar s = 0; s < 2; s++) begin : g_ready
        assign ready_o[s] = count_banks(occupied[s]) <= CW'(BANKS - IN);
    end

    // SELECTION

    // Position p of input 0 meets position LANES-1-p of input 1. The earlier
    // of each pair is taken, which gives the LANES earliest of both inputs.
    logic [HW-PW-1:0] slot_row [2][LANES];
    key_t             key [2][LANES];
    logic [LANES-1:0] take;
    logic [LANES-1:0] taken [2];
    logic [BANKS-1:0] popped [2];
    logic [BANKS-1:0] used   [2];      // holds a hit or was taken
    logic [BANKS-1:0] start  [2];      // first bank for the arrivals
    lanes_t           chosen;
    logic [LANES/2-1:0] swap_ahead;
    logic [LANES-1:0] first_left [2];  // slot of the earliest key not taken
    bound_t           left_key [2];
    logic [HW-1:0]    head_next [2];
    logic             advance;

    assign advance = ready_i;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int j = 0; j < LANES; j++) begin
                slot_row[s][j] = head[s][HW-1:PW] + (HW-PW)'(PW'(j) < head[s][PW-1:0]);
                key[s][j] = '0;
                for (int r = 0; r < ROWS; r++) begin
                    if (slot_row[s][j] == (HW-PW)'(r)) begin
                        key[s][j].real_hit = occupied[s][r*LANES+j];
                        key[s][j].known = occupied[s][r*LANES+j] | bound_known[s];
                        key[s][j].hit_time = occupied[s][r*LANES+j] ? bank_time[s][r*LANES+j] : bound_time[s];
                        key[s][j].stamp = bank_stamp[s][r*LANES+j];
                        key[s][j].id = {1'(s), bank_id[s][r*LANES+j]};
                    end
                end
            end
        end

        for (int i = 0; i < LANES; i++) begin
            take[i] = first_goes(key[0][i], key[1][LANES-1-i]);
            if (take[i]) begin
                chosen[i] = '{key[0][i].real_hit, key[0][i].hit_time, key[0][i].stamp, key[0][i].id};
            end else begin
                chosen[i] = '{key[1][LANES-1-i].real_hit, key[1][LANES-1-i].hit_time,
                              key[1][LANES-1-i].stamp, key[1][LANES-1-i].id};
            end
            taken[0][i] = take[i];
            taken[1][LANES-1-i] = ~take[i];
        end

        // The keys not taken of each input run on from its first key not
        // taken, so that key is the earliest of them. When an input gives
        // all LANES of its compared keys, its next hit lies past the slots,
        // and the last of them stands for it.
        for (int s = 0; s < 2; s++) begin
            left_key[s] = '0;
            for (int j = 0; j < LANES; j++) begin
                if (&taken[s]) begin
                    first_left[s][j] = PW'(j) == head[s][PW-1:0] - PW'(1);
                end else begin
                    first_left[s][j] = ~taken[s][j] & (taken[s][(j+LANES-1)%LANES] | (head[s][PW-1:0] == PW'(j)));
                end
                left_key[s] = left_key[s] | ({17{first_left[s][j]}} & {key[s][j].known, key[s][j].hit_time});
            end
        end

        // First sort level ahead: each of its lanes holds one of two keys, so
        // all four time orders are compared beside the selection, and the
        // take bits pick one.
        for (int i = 0; i < LANES / 2; i++) begin
            logic [1:0][1:0] turned;       // high lane earlier, by the inputs of both lanes
            logic            high_earlier;
            turned[0][0] = earlier(key[0][i+LANES/2].hit_time, key[0][i].hit_time);
            turned[0][1] = earlier(key[0][i+LANES/2].hit_time, key[1][LANES-1-i].hit_time);
            turned[1][0] = earlier(key[1][LANES/2-1-i].hit_time, key[0][i].hit_time);
            turned[1][1] = earlier(key[1][LANES/2-1-i].hit_time, key[1][LANES-1-i].hit_time);
            high_earlier = turned[~take[i+LANES/2]][~take[i]];
            swap_ahead[i] = chosen[i+LANES/2].valid & (~chosen[i].valid | high_earlier);
        end

        for (int s = 0; s < 2; s++) begin
            popped[s] = '0;
            used[s] = occupied[s];
            for (int j = 0; j < LANES; j++) begin
                for (int r = 0; r < ROWS; r++) begin
                    if (slot_row[s][j] == (HW-PW)'(r)) begin
                        popped[s][r*LANES+j] = advance & taken[s][j] & occupied[s][r*LANES+j];
                        used[s][r*LANES+j] = occupied[s][r*LANES+j] | (advance & taken[s][j]);
                    end
                end
            end
        end

        // The taken positions of an input run on from its head, so its new
        // head is the slot of the first position not taken. The value that
        // each slot gives depends on the old head alone, which keeps the
        // count of taken positions and its sum out of the loop.
        for (int s = 0; s < 2; s++) begin
            head_next[s] = head[s];
            if (advance) begin
                head_next[s] = (&taken[s]) ? head[s] + HW'(LANES) : '0;
                for (int j = 0; j < LANES; j++) begin
                    if (!taken[s][j] && (taken[s][(j+LANES-1)%LANES] || head[s][PW-1:0] == PW'(j))) begin
                        head_next[s] = head_next[s] | {slot_row[s][j], PW'(j)};
                    end
                end
            end
        end

        // The stored hits and the taken positions both run on from the head,
        // so the first bank that is neither is where the arrivals begin. A
        // taken position past the stored hits holds a bound, and the input's
        // next hit then goes behind it, at the new head.
        for (int s = 0; s < 2; s++) begin
            for (int b = 0; b < BANKS; b++) begin
                start[s][b] = ~used[s][b] & (used[s][(b+BANKS-1)%BANKS] | (head[s] == HW'(b)));
            end
        end
    end

    // INPUT WRITES

    for (genvar s = 0; s < 2; s++) begin : g_input
        logic [IN-1:0] arriving;

        assign arriving = ready_o[s] ? in_valid[s] : '0;

        // Banks of one phase (index modulo IN) take the same lane, so each
        // phase has one lane multiplexer.
        logic [IN-1:0] start_phase;
        logic [15:0]   phase_time  [IN];
        logic [7:0]    phase_stamp [IN];
        logic [ID-1:0] phase_id    [IN];

        always_comb begin
            start_phase = '0;
            for (int b = 0; b < BANKS; b++) begin
                start_phase[b%IN] = start_phase[b%IN] | start[s][b];
            end

            for (int r = 0; r < IN; r++) begin
                phase_time[r] = '0;
                phase_stamp[r] = '0;
                phase_id[r] = '0;
                for (int i = 0; i < IN; i++) begin
                    phase_time[r] = phase_time[r] | ({16{start_phase[(r+IN-i)%IN]}} & in_time[s][16*i +: 16]);
                    phase_stamp[r] = phase_stamp[r] | ({8{start_phase[(r+IN-i)%IN]}} & in_stamp[s][8*i +: 8]);
                    phase_id[r] = phase_id[r] | ({ID{start_phase[(r+IN-i)%IN]}} & in_id[s][ID*i +: ID]);
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head[s] <= '0;
                bound_known[s] <= 1'b0;
            end else if (!run) begin
                head[s] <= '0;
                bound_known[s] <= 1'b0;
            end else begin
                head[s] <= head_next[s];
                if (ready_o[s]) begin
                    bound_known[s] <= in_bound_known[s];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (ready_o[s]) begin
                bound_time[s] <= in_bound_time[s];
            end
        end

        // Every free bank is clocked while hits arrive and takes the lane
        // that lines up with it, so that the clock gate waits for nothing
        // but registers. The occupied bit says whether a bank holds a hit.
        for (genvar b = 0; b < BANKS; b++) begin : g_bank
            logic [IN-1:0] lane_here;      // lane i begins i banks before
            logic          write;
            logic          bank_clock;
            logic [15:0]   time_q;
            logic [7:0]    stamp_q;
            logic [ID-1:0] id_q;

            for (genvar i = 0; i < IN; i++) begin : g_lane
                assign lane_here[i] = start[s][(b+BANKS-i)%BANKS];
            end

            assign write = |(lane_here & arriving);

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    occupied[s][b] <= 1'b0;
                end else if (!run) begin
                    occupied[s][b] <= 1'b0;
                end else begin
                    occupied[s][b] <= (occupied[s][b] & ~popped[s][b]) | write;
                end
            end

            btag_clock_gate u_gate (
                .clk     (clk),
                .enable  ((|arriving) & ~occupied[s][b]),
                .scan_en (scan_en),
                .gclk    (bank_clock)
            );

            always_ff @(posedge bank_clock) begin
                time_q <= phase_time[b%IN];
                stamp_q <= phase_stamp[b%IN];
                id_q <= phase_id[b%IN];
            end

            assign bank_time[s][b]  = time_q;
            assign bank_stamp[s][b] = stamp_q;
            assign bank_id[s][b]    = id_q;
        end
    end

    // SORT

    // The chosen lanes form a bitonic sequence turned by the heads, which the
    // half-cleaners sort after the register, so that no comparison follows
    // the selection in its own cycle. The first level only applies the
    // exchanges decided beside the selection, which keeps three levels of
    // eight lanes out of one cycle.
    lanes_t             stage1;
    lanes_t             sorted;
    logic [LANES-1:0]   stage1_valid;
    logic [LANES/2-1:0] stage1_swap;
    lane_t              stage1_data [LANES];

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            stage1[i] = stage1_data[i];
            stage1[i].valid = stage1_valid[i];
        end
        sorted = stage1;
        for (int i = 0; i < LANES / 2; i++) begin
            if (stage1_swap[i]) begin
                sorted[i] = stage1[i+LANES/2];
                sorted[i+LANES/2] = stage1[i];
            end
        end
        for (int distance = LANES / 4; distance >= 1; distance = distance / 2) begin
            for (int i = 0; i < LANES; i++) begin
                if (i % (2 * distance) < distance) begin
                    sorted = exchange(sorted, i, i + distance);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= '0;
            stage1_swap <= '0;
            valid_o <= '0;
        end else if (!run) begin
            stage1_valid <= '0;
            stage1_swap <= '0;
            valid_o <= '0;
        end else if (advance) begin
            for (int i = 0; i < LANES; i++) begin
                stage1_valid[i] <= chosen[i].valid;
                valid_o[i] <= sorted[i].valid;
            end
            stage1_swap <= swap_ahead;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int i = 0; i < LANES; i++) begin
                stage1_data[i] <= chosen[i];
                time_o[16*i +: 16] <= sorted[i].hit_time;
                stamp_o[8*i +: 8] <= sorted[i].stamp;
                id_o[(ID+1)*i +: ID+1] <= sorted[i].id;
            end
        end
    end

    // OUTPUT BOUND

    // The earliest key not taken, and both input bounds, over the same two
    // cycles as the lanes. The first key not taken of each input is
    // registered, and their earliest is taken in the second cycle.
    if (BOUND) begin : g_bound
        logic [1:0]  left_known;
        logic [15:0] left_time [2];
        logic        inputs_known;
        logic [15:0] inputs_time;
        bound_t      inputs_next;
        bound_t      final_bound;

        always_comb begin
            inputs_next = lower('{bound_known[0], bound_time[0]}, '{bound_known[1], bound_time[1]});
            final_bound = lower(lower('{left_known[0], left_time[0]}, '{left_known[1], left_time[1]}),
                                '{inputs_known, inputs_time});
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                left_known <= '0;
                inputs_known <= 1'b0;
                bound_known_o <= 1'b0;
            end else if (!run) begin
                left_known <= '0;
                inputs_known <= 1'b0;
                bound_known_o <= 1'b0;
            end else if (advance) begin
                for (int s = 0; s < 2; s++) begin
                    left_known[s] <= left_key[s].known;
                end
                inputs_known <= inputs_next.known;
                bound_known_o <= final_bound.known;
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                for (int s = 0; s < 2; s++) begin
                    left_time[s] <= left_key[s].bound_time;
                end
                inputs_time <= inputs_next.bound_time;
                bound_time_o <= final_bound.bound_time;
            end
        end
    end else begin : g_no_bound
        assign bound_known_o = 1'b0;
        assign bound_time_o  = '0;
    end

    // WAITING HEADS

    // Earlier store head, from the slot of the first position. Hits in the
    // sort registers are not counted.
    logic [1:0]  head_occupied;
    logic [15:0] head_time [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            head_occupied[s] = key[s][head[s][PW-1:0]].real_hit;
            head_time[s] = key[s][head[s][PW-1:0]].hit_time;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_known_o <= 1'b0;
        end else if (!run) begin
            wait_known_o <= 1'b0;
        end else begin
            wait_known_o <= |head_occupied;
        end
    end

    always_ff @(posedge clk) begin
        if (!head_occupied[1] || (head_occupied[0] && !earlier(head_time[1], head_time[0]))) begin
            wait_time_o <= head_time[0];
        end else begin
            wait_time_o <= head_time[1];
        end
    end

    // CHECKS

    // Earlier head against every stored hit
    logic        stored_known;
    logic [15:0] stored_time;

    always_comb begin
        stored_known = 1'b0;
        stored_time = '0;
        for (int s = 0; s < 2; s++) begin
            for (int b = 0; b < BANKS; b++) begin
                if (occupied[s][b] && (!stored_known || earlier(bank_time[s][b], stored_time))) begin
                    stored_known = 1'b1;
                    stored_time = bank_time[s][b];
                end
            end
        end
    end

    assert property (@(posedge clk)
                     run && $past(run) |-> wait_known_o == $past(stored_known)
                                    && (!wait_known_o || wait_time_o == $past(stored_time)))
        else $error("store head %0d (known %0d), earliest stored hit %0d (known %0d)",
                    wait_time_o, wait_known_o, $past(stored_time), $past(stored_known));

endmodule
