// Hit input register for one octant at the west pins.
module btag_hit_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic [7:0]  cycle,
    input  logic        hit_valid,
    input  logic [31:0] hit_data,
    output logic        valid,
    output logic [7:0]  channel,
    output logic [15:0] lead,
    output logic [7:0]  tot,
    output logic [7:0]  stamp,
    output logic        active
);

    logic        hit_valid_q;
    logic        run_q;
    logic [31:0] hit_data_q;

    // PIN REGISTERS
    // The pins go straight into flip-flops, and run is taken as it was
    // in the same cycle, so that a CTRL write never gates a hit early.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid_q <= 1'b0;
            run_q       <= 1'b0;
        end else begin
            hit_valid_q <= hit_valid;
            run_q       <= run;
        end
    end

    always_ff @(posedge clk) begin
        hit_data_q <= hit_data;
        stamp      <= cycle;
    end

    // OUTPUTS
    assign valid   = hit_valid_q & run_q;
    assign active  = valid;
    assign channel = hit_data_q[31:24];
    assign lead    = hit_data_q[23:8];
    assign tot     = hit_data_q[7:0];

endmodule
