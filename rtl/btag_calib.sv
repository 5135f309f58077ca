// Calibration of one octant: table read and corrected leading time.
module btag_calib #(
    // The octant only selects the table half, which the top adds to the address
    /* verilator lint_off UNUSEDPARAM */
    parameter int OCTANT = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        valid_i,
    input  logic [7:0]  channel_i,
    input  logic [15:0] lead_i,
    input  logic [7:0]  tot_i,
    input  logic [7:0]  stamp_i,
    output logic        ram_en,
    output logic [7:0]  ram_addr,
    input  logic [31:0] ram_rdata,
    output logic        valid_o,
    output logic [15:0] time_o,
    output logic [7:0]  stamp_o
);

    logic               wait_valid;
    logic [15:0]        wait_lead;
    logic [7:0]         wait_tot;
    logic [7:0]         wait_stamp;
    logic               read_valid;
    logic [15:0]        read_lead;
    logic [7:0]         read_tot;
    logic [7:0]         read_stamp;
    logic               product_valid;
    logic [15:0]        product_base;
    logic [15:0]        product_corr;
    logic [7:0]         product_stamp;
    logic signed [15:0] offset;
    logic signed [15:0] slew;
    logic signed [24:0] product;

    // TABLE READ
    assign ram_en   = valid_i;
    assign ram_addr = channel_i;

    // WAIT FOR THE TABLE WORD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid    <= 1'b0;
            read_valid    <= 1'b0;
            product_valid <= 1'b0;
            valid_o       <= 1'b0;
        end else begin
            wait_valid    <= valid_i & run;
            read_valid    <= wait_valid & run;
            product_valid <= read_valid & run;
            valid_o       <= product_valid & run;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_i) begin
            wait_lead  <= lead_i;
            wait_tot   <= tot_i;
            wait_stamp <= stamp_i;
        end
    end

    always_ff @(posedge clk) begin
        if (wait_valid) begin
            read_lead  <= wait_lead;
            read_tot   <= wait_tot;
            read_stamp <= wait_stamp;
        end
    end

    // SLEW PRODUCT AND OFFSET
    assign offset  = ram_rdata[15:0];
    assign slew    = ram_rdata[31:16];
    assign product = slew * $signed({1'b0, read_tot});

    always_ff @(posedge clk) begin
        if (read_valid) begin
            product_base  <= read_lead - offset;
            product_corr  <= 16'(product >>> 8);
            product_stamp <= read_stamp;
        end
    end

    // CORRECTED TIME
    always_ff @(posedge clk) begin
        if (product_valid) begin
            time_o  <= product_base - product_corr;
            stamp_o <= product_stamp;
        end
    end

endmodule
