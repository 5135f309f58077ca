// Calibration memory wrapper with capture registers at the read pins.
module btag_sram_512x32 #(
    parameter bit PORT0_READ = 1'b1
) (
    input  logic        clk0,
    input  logic        en0,
    input  logic        we0,
    input  logic [8:0]  addr0,
    input  logic [31:0] wdata0,
    output logic [31:0] rdata0,
    input  logic        clk1,
    input  logic        en1,
    input  logic [8:0]  addr1,
    output logic [31:0] rdata1
);

    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        read1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk0),
        .csb0   (~en0),
        .web0   (~we0),
        .wmask0 (4'b1111),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (~en1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    // Read data is valid after the falling edge, so the capture
    // register takes it on the next rising edge and only after a read.
    if (PORT0_READ) begin : g_read0
        logic read0;

        always_ff @(posedge clk0) begin
            read0 <= en0 & ~we0;
        end

        always_ff @(posedge clk0) begin
            if (read0) begin
                rdata0 <= dout0;
            end
        end
    end else begin : g_write_only0
        // port 0 only writes here, so its read data is not captured
        logic unused_dout0;

        assign unused_dout0 = ^dout0;
        assign rdata0 = '0;
    end

    always_ff @(posedge clk1) begin
        read1 <= en1;
    end

    always_ff @(posedge clk1) begin
        if (read1) begin
            rdata1 <= dout1;
        end
    end

endmodule
