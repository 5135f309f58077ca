// Kaon beam tagger: calibrates, orders and clusters octant hits and tags them with tracks.
module btag #(
    parameter int W = 32
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic [7:0]   hit_valid,
    input  logic [255:0] hit_data,
    input  logic         trk_valid,
    input  logic [63:0]  trk_data,
    output logic         cand_valid,
    output logic [63:0]  cand_data,

    input  logic         fab_clk,
    input  logic         fab_rst_n,
    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // CORE RESET
    logic core_rst_sync_n;

    btag_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    // CONTROL AND STATUS
    logic        run;
    logic [4:0]  window;
    logic [9:0]  match_dist;
    logic [7:0]  split_margin;
    logic [15:0] link_timeout;
    logic [47:0] cycle;
    logic [8:0]  link_status;
    logic [8:0]  active;

    logic        req_toggle;
    logic [15:2] req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic        ack_toggle;
    logic [31:0] ack_rdata;
    logic        ack_error;
    logic        core_in_reset;
    logic        fab_in_reset;
    logic        core_reset_seen;
    logic        fab_reset_seen;

    logic [8:0]  log_count;
    logic        log_valid;
    logic [63:0] log_record;
    logic        log_pop;

    logic        tbl_en;
    logic        tbl_we;
    logic [10:0] tbl_addr;
    logic [31:0] tbl_wdata;
    logic [31:0] tbl_rdata;

    logic [3:0]  late_count;
    logic [3:0]  full_count;
    logic        cand_drop;
    logic        match_drop;
    logic        trk_order_drop;
    logic        trk_full_drop;

    btag_ahb u_ahb (
        .clk             (fab_clk),
        .rst_n           (fab_rst_n),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (ahb_hreadyout),
        .hresp           (ahb_hresp),
        .hrdata          (ahb_hrdata),
        .req_toggle      (req_toggle),
        .req_addr        (req_addr),
        .req_write       (req_write),
        .req_wdata       (req_wdata),
        .ack_toggle      (ack_toggle),
        .ack_rdata       (ack_rdata),
        .ack_error       (ack_error),
        .core_in_reset   (core_in_reset),
        .fab_in_reset    (fab_in_reset),
        .core_reset_seen (core_reset_seen),
        .log_count       (log_count),
        .log_valid       (log_valid),
        .log_record      (log_record),
        .log_pop         (log_pop)
    );

    btag_regs u_regs (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .fab_in_reset   (fab_in_reset),
        .fab_reset_seen (fab_reset_seen),
        .core_in_reset  (core_in_reset),
        .req_toggle     (req_toggle),
        .req_addr       (req_addr),
        .req_write      (req_write),
        .req_wdata      (req_wdata),
        .ack_toggle     (ack_toggle),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error),
        .run            (run),
        .window         (window),
        .match_dist     (match_dist),
        .split_margin   (split_margin),
        .link_timeout   (link_timeout),
        .late_count     (late_count),
        .full_count     (full_count),
        .cand_drop      (cand_drop),
        .match_drop     (match_drop),
        .trk_order_drop (trk_order_drop),
        .trk_full_drop  (trk_full_drop),
        .link_status    (link_status),
        .tbl_en         (tbl_en),
        .tbl_we         (tbl_we),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_rdata      (tbl_rdata)
    );

    btag_status u_status (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .fab_reset_seen  (fab_reset_seen),
        .link_timeout    (link_timeout),
        .active          (active),
        .cycle           (cycle),
        .link_status     (link_status),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .core_reset_seen (core_reset_seen),
        .log_count       (log_count),
        .log_valid       (log_valid),
        .log_record      (log_record),
        .log_pop         (log_pop)
    );

    // HIT INPUT AND CALIBRATION
    logic [7:0]   hit_in_valid;
    logic [63:0]  hit_in_channel;
    logic [127:0] hit_in_lead;
    logic [63:0]  hit_in_tot;
    logic [63:0]  hit_in_stamp;
    logic [7:0]   cal_ram_en;
    logic [63:0]  cal_ram_addr;
    logic [255:0] cal_ram_rdata;
    logic [7:0]   cal_valid;
    logic [127:0] cal_time;
    logic [63:0]  cal_stamp;

    for (genvar k = 0; k < 8; k++) begin : g_octant
        btag_hit_in u_hit_in (
            .clk       (core_clk),
            .rst_n     (core_rst_sync_n),
            .run       (run),
            .cycle     (cycle[7:0]),
            .hit_valid (hit_valid[k]),
            .hit_data  (hit_data[32*k +: 32]),
            .valid     (hit_in_valid[k]),
            .channel   (hit_in_channel[8*k +: 8]),
            .lead      (hit_in_lead[16*k +: 16]),
            .tot       (hit_in_tot[8*k +: 8]),
            .stamp     (hit_in_stamp[8*k +: 8]),
            .active    (active[k])
        );

        btag_calib #(
            .OCTANT (k)
        ) u_calib (
            .clk       (core_clk),
            .rst_n     (core_rst_sync_n),
            .run       (run),
            .valid_i   (hit_in_valid[k]),
            .channel_i (hit_in_channel[8*k +: 8]),
            .lead_i    (hit_in_lead[16*k +: 16]),
            .tot_i     (hit_in_tot[8*k +: 8]),
            .stamp_i   (hit_in_stamp[8*k +: 8]),
            .ram_en    (cal_ram_en[k]),
            .ram_addr  (cal_ram_addr[8*k +: 8]),
            .ram_rdata (cal_ram_rdata[32*k +: 32]),
            .valid_o   (cal_valid[k]),
            .time_o    (cal_time[16*k +: 16]),
            .stamp_o   (cal_stamp[8*k +: 8])
        );
    end

    // CALIBRATION TABLES
    // Port 0 serves the even octant while running and the bus table
    // access while stopped; port 1 serves the odd octant.
    logic [3:0]   tbl_hit;
    logic [1:0]   tbl_macro_d1;
    logic [1:0]   tbl_macro_d2;
    logic [127:0] cal_port0_rdata;

    for (genvar m = 0; m < 4; m++) begin : g_cal
        logic       en0;
        logic       we0;
        logic [8:0] addr0;

        assign tbl_hit[m] = tbl_en & (tbl_addr[10:9] == 2'(m));
        assign en0 = run ? cal_ram_en[2*m] : tbl_hit[m];
        assign we0 = ~run & tbl_hit[m] & tbl_we;
        assign addr0 = run ? {1'b0, cal_ram_addr[16*m +: 8]} : tbl_addr[8:0];

        btag_sram_512x32 u_cal (
            .clk0   (core_clk),
            .en0    (en0),
            .we0    (we0),
            .addr0  (addr0),
            .wdata0 (tbl_wdata),
            .rdata0 (cal_port0_rdata[32*m +: 32]),
            .clk1   (core_clk),
            .en1    (cal_ram_en[2*m+1]),
            .addr1  ({1'b1, cal_ram_addr[16*m+8 +: 8]}),
            .rdata1 (cal_ram_rdata[64*m+32 +: 32])
        );

        assign cal_ram_rdata[64*m +: 32] = cal_port0_rdata[32*m +: 32];
    end

    // table read data follows the macro two cycles later
    always_ff @(posedge core_clk) begin
        tbl_macro_d1 <= tbl_addr[10:9];
        tbl_macro_d2 <= tbl_macro_d1;
    end

    assign tbl_rdata = cal_port0_rdata[32*tbl_macro_d2 +: 32];

    // ORDER AND CLUSTER
    logic         cluster_advance;
    logic         wait_known;
    logic [15:0]  wait_time;
    logic [7:0]   order_valid;
    logic [127:0] order_time;
    logic [23:0]  order_octant;
    logic [63:0]  order_stamp;
    logic         cluster_valid;
    logic [52:0]  cluster_word;
    logic [7:0]   cluster_stamp;

    btag_order u_order (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .run          (run),
        .scan_en      (scan_en),
        .cycle_i      (cycle[7:0]),
        .valid_i      (cal_valid),
        .time_i       (cal_time),
        .stamp_i      (cal_stamp),
        .ready_i      (cluster_advance),
        .valid_o      (order_valid),
        .time_o       (order_time),
        .octant_o     (order_octant),
        .stamp_o      (order_stamp),
        .late_count_o (late_count),
        .full_count_o (full_count),
        .wait_known_o (wait_known),
        .wait_time_o  (wait_time)
    );

    btag_cluster #(
        .W (W)
    ) u_cluster (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .run          (run),
        .scan_en      (scan_en),
        .window_i     (window),
        .valid_i      (order_valid),
        .time_i       (order_time),
        .octant_i     (order_octant),
        .stamp_i      (order_stamp),
        .wait_known_i (wait_known),
        .wait_time_i  (wait_time),
        .advance_o    (cluster_advance),
        .cand_valid_o (cluster_valid),
        .cand_word_o  (cluster_word),
        .cand_stamp_o (cluster_stamp)
    );

    // CANDIDATE BUFFER
    logic        sched_valid;
    logic [15:0] sched_time;
    logic [7:0]  sched_slot;
    logic        due_valid;
    logic [52:0] due_word;

    btag_cand_buf u_cand_buf (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .run           (run),
        .scan_en       (scan_en),
        .cycle         (cycle[7:0]),
        .cand_valid_i  (cluster_valid),
        .cand_word_i   (cluster_word),
        .cand_stamp_i  (cluster_stamp),
        .drop_o        (cand_drop),
        .sched_valid_o (sched_valid),
        .sched_time_o  (sched_time),
        .sched_slot_o  (sched_slot),
        .rd_valid_o    (due_valid),
        .rd_word_o     (due_word)
    );

    // TRACKS AND MATCHER
    logic        trk_in_valid;
    logic [15:0] trk_in_time;
    logic [12:0] trk_in_id;
    logic [15:0] trk_in_arrival;
    logic        trk_rd_en_even;
    logic [7:0]  trk_rd_addr_even;
    logic        trk_rd_en_odd;
    logic [7:0]  trk_rd_addr_odd;
    logic [9:0]  trk_rd_ptr;
    logic [9:0]  trk_wr_ptr;
    logic        trk_last_valid;
    logic [15:0] trk_last_time;
    logic [44:0] trk_rd_data_even;
    logic [44:0] trk_rd_data_odd;

    btag_trk_in u_trk_in (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .run       (run),
        .cycle     (cycle[15:0]),
        .trk_valid (trk_valid),
        .trk_data  (trk_data),
        .valid     (trk_in_valid),
        .time_o    (trk_in_time),
        .id        (trk_in_id),
        .arrival   (trk_in_arrival),
        .active    (active[8]),
        .drop_o    (trk_order_drop)
    );

    btag_trk_buf u_trk_buf (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .run            (run),
        .valid_i        (trk_in_valid),
        .time_i         (trk_in_time),
        .id_i           (trk_in_id),
        .arrival_i      (trk_in_arrival),
        .drop_o         (trk_full_drop),
        .rd_ptr_i       (trk_rd_ptr),
        .rd_en_even_i   (trk_rd_en_even),
        .rd_addr_even_i (trk_rd_addr_even),
        .rd_en_odd_i    (trk_rd_en_odd),
        .rd_addr_odd_i  (trk_rd_addr_odd),
        .wr_ptr_o       (trk_wr_ptr),
        .last_valid_o   (trk_last_valid),
        .last_time_o    (trk_last_time),
        .rd_data_even_o (trk_rd_data_even),
        .rd_data_odd_o  (trk_rd_data_odd)
    );

    btag_match #(
        .W (W)
    ) u_match (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .run              (run),
        .scan_en          (scan_en),
        .cycle            (cycle[15:0]),
        .window_i         (window),
        .match_dist_i     (match_dist),
        .split_margin_i   (split_margin),
        .sched_valid_i    (sched_valid),
        .sched_time_i     (sched_time),
        .sched_slot_i     (sched_slot),
        .rd_valid_i       (due_valid),
        .rd_word_i        (due_word),
        .trk_rd_en_even   (trk_rd_en_even),
        .trk_rd_addr_even (trk_rd_addr_even),
        .trk_rd_en_odd    (trk_rd_en_odd),
        .trk_rd_addr_odd  (trk_rd_addr_odd),
        .trk_rd_ptr       (trk_rd_ptr),
        .trk_wr_ptr       (trk_wr_ptr),
        .trk_last_valid   (trk_last_valid),
        .trk_last_time    (trk_last_time),
        .trk_rd_data_even (trk_rd_data_even),
        .trk_rd_data_odd  (trk_rd_data_odd),
        .cand_valid       (cand_valid),
        .cand_data        (cand_data),
        .drop_o           (match_drop)
    );

    // SCAN
    // The chains are stitched after placement; until then the outputs are low.
    assign scan_out = '0;

endmodule
