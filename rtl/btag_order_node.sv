// Merge node of two time-ordered streams, up to LANES hits a cycle in time order.
module btag_order_node #(
    parameter int LANES = 4,
    parameter int ID    = 1,
    parameter bit BOUND = 1'b1            // the output stream carries a bound
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    run,
    input  logic                    scan_en,
    input  logic                    ready_i,          // the next stage takes the output
    input  logic [1:0][LANES/2-1:0]    in_valid,
    input  logic [1:0][8*LANES-1:0]    in_time,
    input  logic [1:0][4*LANES-1:0]    in_stamp,
    input  logic [1:0][LANES/2*ID-1:0] in_id,
    input  logic [1:0][15:0]           in_bound_time,
    input  logic [1:0]                 in_bound_known,
    output logic [1:0]              ready_o,
    output logic [LANES-1:0]        valid_o,
    output logic [16*LANES-1:0]     time_o,
    output logic [8*LANES-1:0]      stamp_o,
    output logic [LANES*(ID+1)-1:0] id_o,
    output logic [15:0]             bound_time_o,
    output logic                    bound_known_o
);

    localparam int IN = LANES / 2;
    localparam int PW = $clog2(LANES);
    localparam int SLOTS = 2 * LANES;
    localparam int SW = PW + 1;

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

    function automatic logic [PW:0] count_ones(input logic [LANES-1:0] bits);
        logic [PW:0] ones;
        ones = '0;
        for (int b = 0; b < LANES; b++) begin
            ones = ones + (PW+1)'(bits[b]);
        end
        return ones;
    endfunction

    function automatic logic [SW:0] count_slots(input logic [2*LANES-1:0] bits);
        logic [SW:0] ones;
        ones = '0;
        for (int b = 0; b < 2 * LANES; b++) begin
            ones = ones + (SW+1)'(bits[b]);
        end
        return ones;
    endfunction

    // STORES

    // Each input keeps up to twice LANES hits in banks filled in turn, and
    // the first LANES of them take part in the selection. Slot j of an input is
    // bank j or bank j + LANES, whichever lies within those first LANES.
    // Slot j of input 0 is always compared with slot LANES-1-j of input 1:
    // both heads advance by LANES a cycle between them, so their sum stays a
    // multiple of LANES and the pairing never has to turn.
    logic [SLOTS-1:0] occupied [2];
    logic [SW-1:0]    head     [2];
    logic [SW-1:0]    tail     [2];
    logic [15:0]      bound_time  [2];
    logic [1:0]       bound_known;
    logic [15:0]      bank_time  [2][SLOTS];
    logic [7:0]       bank_stamp [2][SLOTS];
    logic [ID-1:0]    bank_id    [2][SLOTS];

    // An input is taken only while the lanes it may bring still fit
    for (genvar s = 0; s < 2; s++) begin : g_ready
        assign ready_o[s] = count_slots(occupied[s]) <= (SW+1)'(SLOTS - IN);
    end

    // SELECTION

    // Position p of input 0 meets position LANES-1-p of input 1. The earlier
    // of each pair is taken, which gives the LANES earliest of both inputs.
    logic [LANES-1:0] upper  [2];      // slot j holds bank j + LANES
    key_t             key [2][LANES];
    logic [LANES-1:0] take;
    logic [LANES-1:0] taken [2];
    logic [SLOTS-1:0] popped [2];
    logic [1:0]       past_stored;
    lanes_t           chosen;
    bound_t           loser [LANES];
    logic [PW:0]      first_count;
    logic [SW-1:0]    head_next [2];
    logic [SW-1:0]    write_base [2];
    logic             advance;

    assign advance = ready_i;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int j = 0; j < LANES; j++) begin
                logic [SW-1:0] distance;
                int            bank;
                distance = SW'(j) - head[s];
                upper[s][j] = distance[PW];
                bank = upper[s][j] ? j + LANES : j;
                key[s][j].real_hit = occupied[s][bank];
                key[s][j].known = occupied[s][bank] | bound_known[s];
                key[s][j].hit_time = occupied[s][bank] ? bank_time[s][bank] : bound_time[s];
                key[s][j].stamp = bank_stamp[s][bank];
                key[s][j].id = {1'(s), bank_id[s][bank]};
            end
        end

        for (int i = 0; i < LANES; i++) begin
            take[i] = first_goes(key[0][i], key[1][LANES-1-i]);
            if (take[i]) begin
                chosen[i] = '{key[0][i].real_hit, key[0][i].hit_time, key[0][i].stamp, key[0][i].id};
                loser[i] = '{key[1][LANES-1-i].known, key[1][LANES-1-i].hit_time};
            end else begin
                chosen[i] = '{key[1][LANES-1-i].real_hit, key[1][LANES-1-i].hit_time,
                              key[1][LANES-1-i].stamp, key[1][LANES-1-i].id};
                loser[i] = '{key[0][i].known, key[0][i].hit_time};
            end
            taken[0][i] = take[i];
            taken[1][LANES-1-i] = ~take[i];

            // When an input gives all LANES of its compared hits, its next
            // hit lies past the slots, so the last of them stands for it.
            if ((PW'(i) == head[0][PW-1:0] - PW'(1) && take[i]) || (PW'(i) == head[0][PW-1:0] && !take[i])) begin
                loser[i] = '{take[i] ? key[0][i].known : key[1][LANES-1-i].known,
                             take[i] ? key[0][i].hit_time : key[1][LANES-1-i].hit_time};
            end
        end

        // A position past the stored hits that is taken holds a bound, so the
        // input is empty after this cycle and its next hit goes to the new head.
        for (int s = 0; s < 2; s++) begin
            popped[s] = '0;
            past_stored[s] = 1'b0;
            for (int j = 0; j < LANES; j++) begin
                if (upper[s][j]) begin
                    popped[s][j+LANES] = advance & taken[s][j] & occupied[s][j+LANES];
                    past_stored[s] = past_stored[s] | (advance & taken[s][j] & ~occupied[s][j+LANES]);
                end else begin
                    popped[s][j] = advance & taken[s][j] & occupied[s][j];
                    past_stored[s] = past_stored[s] | (advance & taken[s][j] & ~occupied[s][j]);
                end
            end
        end
        first_count = count_ones(take);
        head_next[0] = advance ? head[0] + SW'(first_count) : head[0];
        head_next[1] = advance ? head[1] + SW'(LANES) - SW'(first_count) : head[1];
        for (int s = 0; s < 2; s++) begin
            write_base[s] = past_stored[s] ? head_next[s] : tail[s];
        end
    end

    // INPUT WRITES

    for (genvar s = 0; s < 2; s++) begin : g_input
        logic [IN-1:0] arriving;
        logic [PW:0]   arriving_count;

        assign arriving = ready_o[s] ? in_valid[s] : '0;

        always_comb begin
            arriving_count = '0;
            for (int j = 0; j < IN; j++) begin
                arriving_count = arriving_count + (PW+1)'(arriving[j]);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head[s] <= '0;
                tail[s] <= '0;
                bound_known[s] <= 1'b0;
            end else if (!run) begin
                head[s] <= '0;
                tail[s] <= '0;
                bound_known[s] <= 1'b0;
            end else begin
                head[s] <= head_next[s];
                tail[s] <= write_base[s] + SW'(arriving_count);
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

        for (genvar b = 0; b < SLOTS; b++) begin : g_bank
            logic [SW-1:0] offset;
            logic          write;
            logic          bank_clock;
            logic [15:0]   time_q;
            logic [7:0]    stamp_q;
            logic [ID-1:0] id_q;

            assign offset = SW'(b) - write_base[s];
            assign write  = (offset < SW'(IN)) && arriving[offset[PW-2:0]];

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
                .enable  (write),
                .scan_en (scan_en),
                .gclk    (bank_clock)
            );

            always_ff @(posedge bank_clock) begin
                time_q <= in_time[s][16*offset[PW-2:0] +: 16];
                stamp_q <= in_stamp[s][8*offset[PW-2:0] +: 8];
                id_q <= in_id[s][ID*offset[PW-2:0] +: ID];
            end

            assign bank_time[s][b]  = time_q;
            assign bank_stamp[s][b] = stamp_q;
            assign bank_id[s][b]    = id_q;
        end
    end

    // SORT

    // The chosen lanes form a bitonic sequence turned by the heads, which the
    // half-cleaners sort: the first level here, the others after the register.
    lanes_t           level1;
    lanes_t           stage1;
    lanes_t           sorted;
    logic [LANES-1:0] stage1_valid;
    lane_t            stage1_data [LANES];

    always_comb begin
        level1 = chosen;
        for (int i = 0; i < LANES / 2; i++) begin
            level1 = exchange(level1, i, i + LANES / 2);
        end

        for (int i = 0; i < LANES; i++) begin
            stage1[i] = stage1_data[i];
            stage1[i].valid = stage1_valid[i];
        end
        sorted = stage1;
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
            valid_o <= '0;
        end else if (!run) begin
            stage1_valid <= '0;
            valid_o <= '0;
        end else if (advance) begin
            for (int i = 0; i < LANES; i++) begin
                stage1_valid[i] <= level1[i].valid;
                valid_o[i] <= sorted[i].valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int i = 0; i < LANES; i++) begin
                stage1_data[i] <= level1[i];
                time_o[16*i +: 16] <= sorted[i].hit_time;
                stamp_o[8*i +: 8] <= sorted[i].stamp;
                id_o[(ID+1)*i +: ID+1] <= sorted[i].id;
            end
        end
    end

    // OUTPUT BOUND

    // The earliest key not taken, and both input bounds, over the same two
    // cycles as the lanes
    if (BOUND) begin : g_bound
        bound_t      part [3];
        logic [2:0]  stage_known;
        logic [15:0] stage_time [3];
        bound_t      stage [3];
        bound_t      final_bound;

        always_comb begin
            part[0] = loser[0];
            part[1] = loser[LANES/2];
            for (int i = 1; i < LANES / 2; i++) begin
                part[0] = lower(part[0], loser[i]);
                part[1] = lower(part[1], loser[LANES/2+i]);
            end
            part[2] = lower('{bound_known[0], bound_time[0]}, '{bound_known[1], bound_time[1]});
            for (int k = 0; k < 3; k++) begin
                stage[k] = '{stage_known[k], stage_time[k]};
            end
            final_bound = lower(lower(stage[0], stage[1]), stage[2]);
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_known <= '0;
                bound_known_o <= 1'b0;
            end else if (!run) begin
                stage_known <= '0;
                bound_known_o <= 1'b0;
            end else if (advance) begin
                for (int k = 0; k < 3; k++) begin
                    stage_known[k] <= part[k].known;
                end
                bound_known_o <= final_bound.known;
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                for (int k = 0; k < 3; k++) begin
                    stage_time[k] <= part[k].bound_time;
                end
                bound_time_o <= final_bound.bound_time;
            end
        end
    end else begin : g_no_bound
        assign bound_known_o = 1'b0;
        assign bound_time_o  = '0;
    end

endmodule
