// Simulation model of the 256x32 two-port SRAM macro, read data after the falling edge.
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output reg [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output reg [31:0] dout1
);

    // Read data turns unknown just after the rising edge that starts a read
    // and is valid only after the falling edge that follows, so a capture
    // register clocked on the wrong edge takes unknown data.
    localparam real HOLD = 0.2;
    localparam real ACCESS = 1.0;

    reg [31:0] mem [0:255];
    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [7:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [7:0]  addr1_reg;
    realtime   write_edge;
    realtime   read_edge;

    // port 0 inputs
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
        if (!csb0 && !web0)
            write_edge = $realtime;
        if (!csb0 && web0)
            dout0 <= #(HOLD) 32'bx;
    end

    // port 1 inputs
    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
        if (!csb1) begin
            read_edge = $realtime;
            dout1 <= #(HOLD) 32'bx;
        end
    end

    // port 0 write and read
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg)
            dout0 <= #(ACCESS) mem[addr0_reg];
    end

    // port 1 read
    // A read of the word that port 0 writes from the same edge is undefined.
    always @(negedge clk1) begin
        if (!csb1_reg) begin
            if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg && write_edge == read_edge)
                dout1 <= #(ACCESS) 32'bx;
            else
                dout1 <= #(ACCESS) mem[addr1_reg];
        end
    end

endmodule
