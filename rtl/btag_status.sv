// Cycle counter, link monitor and status log between the core and fabric clocks.
module btag_status (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_reset_seen,   // fabric reset flag, synchronized to core_clk
    input  logic [15:0] link_timeout,
    input  logic [8:0]  active,           // words sampled while run was high
    output logic [47:0] cycle,
    output logic [8:0]  link_status,

    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        core_reset_seen,  // core reset flag, synchronized to fab_clk
    output logic [8:0]  log_count,
    output logic        log_valid,
    output logic [63:0] log_record,
    input  logic        log_pop
);

    localparam logic [2:0] CODE_LOCKED = 3'b010;
    localparam logic [2:0] CODE_LOST   = 3'b011;
    localparam logic [2:0] CODE_FULL   = 3'b100;
    localparam logic [2:0] CODE_READY  = 3'b101;

    // CYCLE COUNTER
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cycle <= 48'd0;
        end else begin
            cycle <= cycle + 48'd1;
        end
    end

    // LINK MONITOR
    logic [15:0] limit;                   // idle cycles before a loss, less one
    logic [8:0]  lock_now;
    logic [8:0]  loss_now;
    logic [15:0] idle [9];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            limit <= 16'd4095;
        end else if (link_timeout == 16'd0) begin
            limit <= 16'd0;
        end else begin
            limit <= link_timeout - 16'd1;
        end
    end

    for (genvar i = 0; i < 9; i++) begin : g_link
        assign lock_now[i] = active[i] & ~link_status[i];
        assign loss_now[i] = ~active[i] & link_status[i] & (idle[i] >= limit);

        // Only the core reset clears the link state. With run low a locked
        // stream keeps counting, so that its loss is still recorded.
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                link_status[i] <= 1'b0;
                idle[i]        <= 16'd0;
            end else begin
                link_status[i] <= active[i] | (link_status[i] & ~loss_now[i]);
                if (active[i] | ~link_status[i] | loss_now[i]) begin
                    idle[i] <= 16'd0;
                end else begin
                    idle[i] <= idle[i] + 16'd1;
                end
            end
        end
    end

    // EVENT REGISTER
    logic [8:0]  lock_event;
    logic [8:0]  loss_event;
    logic [47:0] event_stamp;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lock_event <= 9'd0;
            loss_event <= 9'd0;
        end else begin
            lock_event <= lock_now;
            loss_event <= loss_now;
        end
    end

    always_ff @(posedge core_clk) begin
        event_stamp <= cycle;
    end

    // POINTER CROSSINGS
    logic [8:0] write_pointer;
    logic [8:0] write_gray;
    logic [8:0] read_gray_core;
    logic [8:0] read_pointer_core;
    logic [8:0] read_pointer;
    logic [8:0] read_gray;
    logic [8:0] write_gray_fab;
    logic [8:0] write_pointer_fab;

    btag_sync #(.WIDTH(9), .STAGES(3)) u_read_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    btag_sync #(.WIDTH(9), .STAGES(3)) u_write_sync (
        .clk   (fab_clk),
        .rst_n (fab_rst_n),
        .d     (write_gray),
        .q     (write_gray_fab)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer_core <= 9'd0;
        end else begin
            for (int i = 0; i < 9; i++) begin
                read_pointer_core[i] <= ^(read_gray_core >> i);
            end
        end
    end

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            write_pointer_fab <= 9'd0;
        end else begin
            for (int i = 0; i < 9; i++) begin
                write_pointer_fab[i] <= ^(write_gray_fab >> i);
            end
        end
    end

    // RECORD QUEUE
    logic [59:0] queue [3];               // code, source mask, stamp
    logic [1:0]  queue_count;
    logic [59:0] queue_next [3];
    logic [1:0]  queue_count_next;
    logic        stopped;                 // log full, recording stopped
    logic [8:0]  used;
    logic        write_full;
    logic        write_ready;
    logic        write_head;
    logic        push_allowed;

    assign used         = write_pointer - read_pointer_core;
    assign write_full   = ~stopped & (used == 9'd255);
    assign write_ready  = stopped & (used <= 9'd192);
    assign write_head   = ~stopped & ~write_full & (queue_count != 2'd0);
    assign push_allowed = ~stopped & ~write_full & ~fab_reset_seen;

    // A locked record goes in ahead of a lost record of the same cycle.
    always_comb begin
        logic [1:0] fill;

        queue_next = queue;
        fill       = queue_count;
        if (write_head) begin
            queue_next[0] = queue[1];
            queue_next[1] = queue[2];
            fill          = queue_count - 2'd1;
        end
        if (push_allowed & (|lock_event) & (fill != 2'd3)) begin
            queue_next[fill] = {CODE_LOCKED, lock_event, event_stamp};
            fill             = fill + 2'd1;
        end
        if (push_allowed & (|loss_event) & (fill != 2'd3)) begin
            queue_next[fill] = {CODE_LOST, loss_event, event_stamp};
            fill             = fill + 2'd1;
        end
        queue_count_next = push_allowed ? fill : 2'd0;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge core_clk) begin
        queue <= queue_next;
    end

    // LOG WRITER
    logic        write_enable;
    logic        log_write;
    logic [7:0]  log_address;
    logic [63:0] log_word;

    assign write_enable = ~fab_reset_seen & (write_full | write_ready | write_head);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= 9'd0;
            write_gray    <= 9'd0;
            stopped       <= 1'b0;
            log_write     <= 1'b0;
        end else if (fab_reset_seen) begin
            write_pointer <= 9'd0;
            write_gray    <= 9'd0;
            stopped       <= 1'b0;
            log_write     <= 1'b0;
        end else begin
            // The pointer is published with the write itself, a cycle
            // after it moves, so the reader never sees an unwritten slot.
            write_gray <= write_pointer ^ (write_pointer >> 1);
            log_write  <= write_enable;
            if (write_enable) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (write_full) begin
                stopped <= 1'b1;
            end else if (write_ready) begin
                stopped <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (write_enable) begin
            log_address <= write_pointer[7:0];
            if (write_full) begin
                log_word <= {4'd0, CODE_FULL, 9'd0, cycle};
            end else if (write_ready) begin
                log_word <= {4'd0, CODE_READY, 9'd0, cycle};
            end else begin
                log_word <= {4'd0, queue[0]};
            end
        end
    end

    // LOG MEMORY
    logic        fetch_enable;
    logic [7:0]  fetch_address;
    logic [31:0] unused_low;
    logic [31:0] unused_high;

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_sl0 (
        .clk0   (core_clk),
        .en0    (log_write),
        .we0    (log_write),
        .addr0  (log_address),
        .wdata0 (log_word[31:0]),
        .rdata0 (unused_low),
        .clk1   (fab_clk),
        .en1    (fetch_enable),
        .addr1  (fetch_address),
        .rdata1 (log_record[31:0])
    );

    btag_sram_256x32 #(
        .PORT0_READ (1'b0)
    ) u_sl1 (
        .clk0   (core_clk),
        .en0    (log_write),
        .we0    (log_write),
        .addr0  (log_address),
        .wdata0 (log_word[63:32]),
        .rdata0 (unused_high),
        .clk1   (fab_clk),
        .en1    (fetch_enable),
        .addr1  (fetch_address),
        .rdata1 (log_record[63:32])
    );

    // LOG READER
    logic fetch;
    logic fetch_wait;

    assign log_count = core_reset_seen ? 9'd0 : write_pointer_fab - read_pointer;
    assign fetch     = (log_count != 9'd0) & ~log_valid & ~fetch_enable & ~fetch_wait;

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            read_pointer <= 9'd0;
            read_gray    <= 9'd0;
            fetch_enable <= 1'b0;
            fetch_wait   <= 1'b0;
            log_valid    <= 1'b0;
        end else if (core_reset_seen) begin
            read_pointer <= 9'd0;
            read_gray    <= 9'd0;
            fetch_enable <= 1'b0;
            fetch_wait   <= 1'b0;
            log_valid    <= 1'b0;
        end else begin
            read_gray    <= read_pointer ^ (read_pointer >> 1);
            fetch_enable <= fetch;
            fetch_wait   <= fetch_enable;
            if (fetch_wait) begin
                log_valid <= 1'b1;
            end else if (log_pop) begin
                log_valid <= 1'b0;
            end
            if (log_pop & log_valid) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    always_ff @(posedge fab_clk) begin
        if (fetch) begin
            fetch_address <= read_pointer[7:0];
        end
    end

endmodule
