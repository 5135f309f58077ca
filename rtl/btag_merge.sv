// Odd-even merge sort of the released lanes by time, invalid lanes last.
module btag_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic         hold_i,
    input  logic [7:0]   valid_i,
    input  logic [127:0] time_i,
    input  logic [63:0]  stamp_i,
    output logic [7:0]   valid_o,
    output logic [127:0] time_o,
    output logic [23:0]  octant_o,
    output logic [63:0]  stamp_o
);

    typedef struct packed {
        logic        valid;
        logic [15:0] hit_time;
        logic [2:0]  octant;
        logic [7:0]  stamp;
    } lane_t;

    typedef lane_t lanes_t [8];

    // HELPERS

    // Earlier time first, ties in octant order
    function automatic logic goes_first(input logic a_valid, input logic [15:0] a_time, input logic [2:0] a_octant,
                                        input logic b_valid, input logic [15:0] b_time, input logic [2:0] b_octant);
        logic signed [15:0] difference;
        difference = a_time - b_time;
        if (!a_valid) begin
            return 1'b0;
        end
        if (!b_valid) begin
            return 1'b1;
        end
        if (difference == 16'sd0) begin
            return a_octant < b_octant;
        end
        return difference < 0;
    endfunction

    function automatic lanes_t exchange(input lanes_t lanes, input logic [2:0] low, input logic [2:0] high);
        lanes_t result;
        result = lanes;
        if (goes_first(lanes[high].valid, lanes[high].hit_time, lanes[high].octant,
                       lanes[low].valid, lanes[low].hit_time, lanes[low].octant)) begin
            result[low] = lanes[high];
            result[high] = lanes[low];
        end
        return result;
    endfunction

    // INPUT LANES

    lanes_t lane_in;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lane_in[k].valid = valid_i[k];
            lane_in[k].hit_time = time_i[16*k +: 16];
            lane_in[k].octant = 3'(k);
            lane_in[k].stamp = stamp_i[8*k +: 8];
        end
    end

    // COMPARATOR LEVELS

    lanes_t level1;
    lanes_t level2;
    lanes_t level3;
    lanes_t level4;
    lanes_t level5;
    lanes_t level6;
    lanes_t stage1;
    lanes_t stage2;
    lanes_t stage3;

    always_comb begin
        level1 = lane_in;
        level1 = exchange(level1, 0, 1);
        level1 = exchange(level1, 2, 3);
        level1 = exchange(level1, 4, 5);
        level1 = exchange(level1, 6, 7);

        level2 = level1;
        level2 = exchange(level2, 0, 2);
        level2 = exchange(level2, 1, 3);
        level2 = exchange(level2, 4, 6);
        level2 = exchange(level2, 5, 7);

        level3 = stage1;
        level3 = exchange(level3, 1, 2);
        level3 = exchange(level3, 5, 6);

        level4 = level3;
        level4 = exchange(level4, 0, 4);
        level4 = exchange(level4, 1, 5);
        level4 = exchange(level4, 2, 6);
        level4 = exchange(level4, 3, 7);

        level5 = stage2;
        level5 = exchange(level5, 2, 4);
        level5 = exchange(level5, 3, 5);

        level6 = level5;
        level6 = exchange(level6, 1, 2);
        level6 = exchange(level6, 3, 4);
        level6 = exchange(level6, 5, 6);
    end

    // PIPELINE

    // The stages stand still while the clusterer holds
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                stage1[k] <= '0;
                stage2[k] <= '0;
                stage3[k] <= '0;
            end
        end else if (!run) begin
            for (int k = 0; k < 8; k++) begin
                stage1[k].valid <= 1'b0;
                stage2[k].valid <= 1'b0;
                stage3[k].valid <= 1'b0;
            end
        end else if (!hold_i) begin
            stage1 <= level2;
            stage2 <= level4;
            stage3 <= level6;
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            valid_o[k] = stage3[k].valid;
            time_o[16*k +: 16] = stage3[k].hit_time;
            octant_o[3*k +: 3] = stage3[k].octant;
            stamp_o[8*k +: 8] = stage3[k].stamp;
        end
    end

endmodule
