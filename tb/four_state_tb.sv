// Four-state run from reset that looks for unknown values at the functional outputs.
`timescale 1ns / 1ps

module four_state_tb;

  // REGISTER MAP
  localparam logic [15:0] CTRL             = 16'h0000;
  localparam logic [15:0] WINDOW           = 16'h0004;
  localparam logic [15:0] MATCH_DIST       = 16'h0008;
  localparam logic [15:0] SPLIT_MARGIN     = 16'h000C;
  localparam logic [15:0] LINK_TIMEOUT     = 16'h0010;
  localparam logic [15:0] LATE_COUNT       = 16'h0014;
  localparam logic [15:0] FULL_COUNT       = 16'h0018;
  localparam logic [15:0] CAND_DROP_COUNT  = 16'h001C;
  localparam logic [15:0] TRACK_DROP_COUNT = 16'h0020;
  localparam logic [15:0] LINK_STATUS      = 16'h0024;
  localparam logic [15:0] LOG_COUNT        = 16'h0100;
  localparam logic [15:0] LOG_LO           = 16'h0104;
  localparam logic [15:0] LOG_HI           = 16'h0108;
  localparam logic [15:0] CAL_BASE         = 16'h2000;

  // TIMING
  localparam real CORE_PERIOD = 9.615;
  localparam real FAB_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;      // four cycles of each clock
  localparam real DRIVE = 1.0;              // inputs change this long after a rising edge
  localparam int LATENCY = 93;
  localparam int LATENCY_LIMIT = 96;
  localparam int BUS_TIMEOUT = 100;         // fab_clk cycles
  localparam int WATCHDOG = 5000;           // core_clk cycles

  // PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;                 // unknown until the bench asserts it
  logic         fab_rst_n;
  logic [7:0]   hit_valid = '0;
  logic [255:0] hit_data = '0;
  logic         trk_valid = 1'b0;
  logic [63:0]  trk_data = '0;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  // single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  btag dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  int core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  always @(posedge core_clk)
    if (core_cycle > WATCHDOG) begin
      fail("watchdog expired");
      finish_run();
    end

  // OUTPUT WATCH
  // Each output is judged at the falling edge of its clock, once the
  // resets have been low for a cycle of it.
  bit watch_core = 1'b0;
  bit watch_fab = 1'b0;
  bit read_phase = 1'b0;
  int core_checked = 0;
  int fab_checked = 0;
  int unknown_cand_valid = 0;
  int unknown_cand_data_valid = 0;
  int unknown_cand_data_idle = 0;
  int unknown_control = 0;
  int unknown_hrdata_valid = 0;
  int unknown_hrdata_idle = 0;

  typedef struct {
    int          first;
    logic [63:0] data;
  } expected_t;

  expected_t expected [$];
  int candidates = 0;
  int max_latency = 0;

  always @(negedge core_clk)
    if (watch_core) begin
      core_checked++;
      if ($isunknown(cand_valid)) begin
        unknown_cand_valid++;
        fail($sformatf("cand_valid is %b", cand_valid));
      end
      else if (cand_valid) begin
        if ($isunknown(cand_data)) begin
          unknown_cand_data_valid++;
          fail($sformatf("cand_data %h while cand_valid is high", cand_data));
        end
        check_candidate();
      end
      else if ($isunknown(cand_data)) begin
        unknown_cand_data_idle++;
        fail($sformatf("cand_data %h while cand_valid is low", cand_data));
      end
    end

  always @(negedge fab_clk)
    if (watch_fab) begin
      fab_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown_control++;
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
      else if ($isunknown(ahb_hrdata)) begin
        if (read_phase && ahb_hreadyout) begin
          unknown_hrdata_valid++;
          fail($sformatf("ahb_hrdata %h at the end of a read", ahb_hrdata));
        end
        else begin
          unknown_hrdata_idle++;
          fail($sformatf("ahb_hrdata %h outside the end of a read", ahb_hrdata));
        end
      end
    end

  // CANDIDATES
  // Latency counts from the cycle in which a kaon's hits are at the pins to
  // the cycle in which its candidate is.
  task automatic check_candidate();
    int latency;
    candidates++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected candidate %h", cand_data));
      return;
    end
    latency = core_cycle - expected[0].first;
    if (latency > max_latency)
      max_latency = latency;
    if (cand_data !== expected[0].data)
      fail($sformatf("candidate %h, expected %h", cand_data, expected[0].data));
    if (latency < LATENCY || latency > LATENCY_LIMIT)
      fail($sformatf("candidate %h after %0d cycles", cand_data, latency));
    void'(expected.pop_front());
  endtask

  // BUS MASTER
  // Every bus task starts and ends just after a rising edge of fab_clk.
  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
    #(DRIVE);
  endtask

  int transfers = 0;

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waits;
    transfers++;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge fab_clk);
    #(DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    read_phase = !write;
    waits = 0;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > BUS_TIMEOUT) begin
        fail($sformatf("transfer to %h never ended", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if ($isunknown(error))
      fail($sformatf("response to %h is %b", address, error));
    @(posedge fab_clk);
    #(DRIVE);
    read_phase = 1'b0;
    ahb_hwdata = 32'd0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    bus(1'b1, address, value, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with ERROR", value, address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    logic error;
    bus(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with ERROR", address));
    else if (data !== value)
      fail($sformatf("%h reads %h, expected %h", address, data, value));
  endtask

  task automatic expect_error(bit write, logic [15:0] address);
    logic [31:0] data;
    logic error;
    bus(write, address, 32'd0, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s of %h ended with OKAY, expected ERROR", write ? "write" : "read", address));
  endtask

  // TRAFFIC
  // Every hit is on channel 0, whose calibration words are loaded as zero,
  // so the corrected time equals the leading time.
  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE);
    hit_valid = '0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_data = '0;
  endtask

  task automatic send_kaon(logic [7:0] octants, logic [15:0] hit_time, bit with_track,
                           logic [12:0] identifier, bit expect_one);
    expected_t entry;
    logic [5:0] count;
    core_step();
    count = '0;
    for (int octant = 0; octant < 8; octant++)
      if (octants[octant]) begin
        hit_data[32*octant +: 32] = {8'd0, hit_time, 8'h20};
        count++;
      end
    hit_valid = octants;
    if (with_track) begin
      trk_valid = 1'b1;
      trk_data = {35'd0, identifier, hit_time + 16'd10};
    end
    if (expect_one) begin
      entry.first = core_cycle;
      entry.data = {6'd0, 13'd0, with_track ? identifier : 13'd0, with_track ? 2'b01 : 2'b00,
                    octants, count, hit_time};
      expected.push_back(entry);
    end
  endtask

  // RESETS
  task automatic reset_both();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      begin
        @(posedge core_clk);
        @(negedge core_clk);
        watch_core = 1'b1;
      end
      begin
        @(posedge fab_clk);
        @(negedge fab_clk);
        watch_fab = 1'b1;
      end
    join_none
    fab_wait(5);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    $display("core outputs judged in %0d cycles, bus outputs in %0d cycles over %0d transfers",
             core_checked, fab_checked, transfers);
    $display("%-34s %6s", "unknown values", "cycles");
    $display("%-34s %6d", "cand_valid", unknown_cand_valid);
    $display("%-34s %6d", "cand_data while cand_valid", unknown_cand_data_valid);
    $display("%-34s %6d", "cand_data while idle", unknown_cand_data_idle);
    $display("%-34s %6d", "ahb_hreadyout, ahb_hresp", unknown_control);
    $display("%-34s %6d", "ahb_hrdata at the end of a read", unknown_hrdata_valid);
    $display("%-34s %6d", "ahb_hrdata elsewhere", unknown_hrdata_idle);
    $display("%0d candidates, latency at most %0d cycles", candidates, max_latency);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    if (expected.size() != 0)
      fail($sformatf("%0d expected candidates never came", expected.size()));
    if (core_checked == 0 || fab_checked == 0)
      fail("no output was judged");
    if (errors > 0) begin
      $display("FOUR STATE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("FOUR STATE PASS");
    $finish;
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] base_time;
    logic [31:0] data;
    logic error;

    reset_both();

    // registers at their reset values, once the core is seen out of reset
    fab_wait(6);
    expect_register(LOG_COUNT, 32'd0);
    expect_register(LOG_LO, 32'd0);
    expect_register(LOG_HI, 32'd0);
    expect_register(CTRL, 32'd0);
    expect_register(WINDOW, 32'd13);
    expect_register(MATCH_DIST, 32'd64);
    expect_register(SPLIT_MARGIN, 32'd16);
    expect_register(LINK_TIMEOUT, 32'd4096);
    expect_register(LATE_COUNT, 32'd0);
    expect_register(FULL_COUNT, 32'd0);
    expect_register(CAND_DROP_COUNT, 32'd0);
    expect_register(TRACK_DROP_COUNT, 32'd0);
    expect_register(LINK_STATUS, 32'd0);
    expect_error(1'b1, LINK_STATUS);
    expect_error(1'b0, 16'h0200);

    // calibration of channel 0 in every octant
    for (int octant = 0; octant < 8; octant++)
      write_register(CAL_BASE + 16'(octant * 'h400), 32'd0);
    expect_register(CAL_BASE + 16'h0C00, 32'd0);
    write_register(LINK_TIMEOUT, 32'd64);
    write_register(CTRL, 32'd1);
    expect_error(1'b0, CAL_BASE);

    // a tagged kaon, a five-octant kaon without a track and a four-octant cluster
    base_time = 16'(core_cycle * 64);
    send_kaon(8'hFF, base_time, 1'b1, 13'h123, 1'b1);
    repeat (20) core_step();
    send_kaon(8'h1F, base_time + 16'd1280, 1'b0, 13'h0, 1'b1);
    repeat (20) core_step();
    send_kaon(8'hF0, base_time + 16'd2560, 1'b0, 13'h0, 1'b0);
    repeat (150) core_step();

    // log records of the locked and lost streams
    fab_wait(1);
    bus(1'b0, LOG_COUNT, 32'd0, data, error);
    if (error !== 1'b0 || data == 32'd0)
      fail($sformatf("LOG_COUNT %h after lock and loss events", data));
    expect_register(LINK_STATUS, 32'd0);
    bus(1'b0, LOG_LO, 32'd0, data, error);
    bus(1'b0, LOG_HI, 32'd0, data, error);
    if (data[31:16] !== {4'd0, 3'b010, 9'h1FF})
      fail($sformatf("first log record high word %h, expected a lock of all nine streams", data));
    if (expected.size() != 0)
      fail($sformatf("%0d candidates missing before the core reset", expected.size()));

    // core reset alone in mid-traffic; nothing from before it may come out
    fork
      begin
        for (int kaon = 0; kaon < 12; kaon++) begin
          send_kaon(8'hFF, base_time + 16'(5000 + 640 * kaon), 1'b1, 13'(kaon), 1'b0);
          repeat (9) core_step();
        end
      end
      begin
        repeat (40) @(posedge core_clk);
        #(DRIVE);
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
    join
    repeat (100) core_step();
    fab_wait(6);
    expect_register(CTRL, 32'd0);
    expect_register(LINK_STATUS, 32'd0);

    // fabric reset alone, with a transfer in the first cycle after it
    fab_rst_n = 1'b0;
    fab_wait(4);
    fab_rst_n = 1'b1;
    expect_register(LOG_COUNT, 32'd0);
    expect_register(WINDOW, 32'd13);

    repeat (20) core_step();
    finish_run();
  end

endmodule
