// Track ring buffer of 512 entries in TB0 to TB3.
module btag_trk_buf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        valid_i,
    input  logic [15:0] time_i,
    input  logic [12:0] id_i,
    input  logic [15:0] arrival_i,
    output logic        drop_o,
    input  logic [9:0]  rd_ptr_i,
    input  logic        rd_en_even_i,
    input  logic [7:0]  rd_addr_even_i,
    input  logic        rd_en_odd_i,
    input  logic [7:0]  rd_addr_odd_i,
    output logic [9:0]  wr_ptr_o,
    output logic        last_valid_o,
    output logic [15:0] last_time_o,
    output logic [44:0] rd_data_even_o,
    output logic [44:0] rd_data_odd_o
);

    logic        in_valid;
    logic [44:0] in_entry;
    logic        full;
    logic        write;
    logic [9:0]  used;
    logic [63:0] wr_word;
    logic [31:0] even_low;
    logic [31:0] odd_low;

    // Bits 63:45 of a word are written as zero and never read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] even_high;
    logic [31:0] odd_high;
    /* verilator lint_on UNUSEDSIGNAL */

    // Port 0 only writes, so its read data never loads
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port0_data [4];
    /* verilator lint_on UNUSEDSIGNAL */

    // TRANSPORT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= valid_i & run;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_i) begin
            in_entry <= {arrival_i, id_i, time_i};
        end
    end

    // WRITE POINTER
    // The read pointer is the matcher's fetch pointer, so an entry is free
    // once its read has been issued and its data is held in flip-flops.
    assign used   = wr_ptr_o - rd_ptr_i;
    assign full   = used == 10'd512;
    assign write  = in_valid & run & ~full;
    assign drop_o = in_valid & run & full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr_o     <= 10'd0;
            last_valid_o <= 1'b0;
        end else if (!run) begin
            wr_ptr_o     <= 10'd0;
            last_valid_o <= 1'b0;
        end else if (write) begin
            wr_ptr_o     <= wr_ptr_o + 10'd1;
            last_valid_o <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            last_time_o <= in_entry[15:0];
        end
    end

    // MEMORIES
    assign wr_word = {19'd0, in_entry};

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_tb0 (
        .clk0   (clk),
        .en0    (write & ~wr_ptr_o[0]),
        .we0    (1'b1),
        .addr0  (wr_ptr_o[8:1]),
        .wdata0 (wr_word[31:0]),
        .rdata0 (port0_data[0]),
        .clk1   (clk),
        .en1    (rd_en_even_i),
        .addr1  (rd_addr_even_i),
        .rdata1 (even_low)
    );

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_tb1 (
        .clk0   (clk),
        .en0    (write & ~wr_ptr_o[0]),
        .we0    (1'b1),
        .addr0  (wr_ptr_o[8:1]),
        .wdata0 (wr_word[63:32]),
        .rdata0 (port0_data[1]),
        .clk1   (clk),
        .en1    (rd_en_even_i),
        .addr1  (rd_addr_even_i),
        .rdata1 (even_high)
    );

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_tb2 (
        .clk0   (clk),
        .en0    (write & wr_ptr_o[0]),
        .we0    (1'b1),
        .addr0  (wr_ptr_o[8:1]),
        .wdata0 (wr_word[31:0]),
        .rdata0 (port0_data[2]),
        .clk1   (clk),
        .en1    (rd_en_odd_i),
        .addr1  (rd_addr_odd_i),
        .rdata1 (odd_low)
    );

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_tb3 (
        .clk0   (clk),
        .en0    (write & wr_ptr_o[0]),
        .we0    (1'b1),
        .addr0  (wr_ptr_o[8:1]),
        .wdata0 (wr_word[63:32]),
        .rdata0 (port0_data[3]),
        .clk1   (clk),
        .en1    (rd_en_odd_i),
        .addr1  (rd_addr_odd_i),
        .rdata1 (odd_high)
    );

    // READ DATA
    assign rd_data_even_o = {even_high[12:0], even_low};
    assign rd_data_odd_o  = {odd_high[12:0], odd_low};

endmodule
