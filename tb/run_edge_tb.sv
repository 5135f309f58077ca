// Tracks that are still arriving when run falls, judged by the link log and the track drop count.
`timescale 1ns / 1ps

module run_edge_tb;

  // REGISTER MAP
  localparam logic [15:0] CTRL             = 16'h0000;
  localparam logic [15:0] LINK_TIMEOUT     = 16'h0010;
  localparam logic [15:0] TRACK_DROP_COUNT = 16'h0020;
  localparam logic [15:0] LINK_STATUS      = 16'h0024;
  localparam logic [15:0] LOG_COUNT        = 16'h0100;
  localparam logic [15:0] LOG_LO           = 16'h0104;
  localparam logic [15:0] LOG_HI           = 16'h0108;

  // LOG RECORDS
  localparam logic [2:0] CODE_LOCKED  = 3'b010;
  localparam logic [2:0] CODE_LOST    = 3'b011;
  localparam logic [8:0] TRACK_STREAM = 9'h100;

  // TIMING
  localparam real CORE_PERIOD = 9.615;
  localparam real FAB_PERIOD = 20.0;
  localparam real DRIVE = 1.0;              // inputs change this long after a rising edge
  localparam int BUS_TIMEOUT = 100;         // fab_clk cycles
  localparam int WATCHDOG = 10000;          // core_clk cycles

  // DRAWS
  // Each draw sends TRACKS tracks, one a cycle and each earlier than the one
  // before, and writes CTRL = 0 about WRITE_DELAYS cycles after the first.
  localparam int DRAWS = 4;
  localparam int TRACKS = 60;
  localparam logic [15:0] FIRST_TIME = 16'h4000;
  localparam int MIN_SAMPLED = 5;
  localparam int MAX_SAMPLED = 40;

  int link_timeouts [DRAWS] = '{40, 53, 67, 80};
  int write_delays [DRAWS] = '{10, 13, 17, 20};

  // PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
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
    .hit_valid     (8'd0),
    .hit_data      (256'd0),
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
  int draws_judged = 0;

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

  // BUS MASTER
  // Every bus task starts and ends just after a rising edge of fab_clk.
  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
    #(DRIVE);
  endtask

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge fab_clk);
    #(DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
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
    @(posedge fab_clk);
    #(DRIVE);
    ahb_hwdata = 32'd0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    bus(1'b1, address, value, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with %b", value, address, error));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic error;
    bus(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with %b", address, error));
    if ($isunknown(value))
      fail($sformatf("%h reads %h", address, value));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%h reads %h, expected %h", address, data, value));
  endtask

  // TRACKS
  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE);
    trk_valid = 1'b0;
    trk_data = '0;
  endtask

  task automatic send_tracks(int draw);
    for (int k = 0; k < TRACKS; k++) begin
      core_step();
      trk_valid = 1'b1;
      trk_data = {35'd0, 13'(draw + 1), FIRST_TIME - 16'(k)};
    end
    core_step();
  endtask

  // DRAW
  // The lock record stamps the first track sampled with run set and the
  // loss record the last one plus LINK_TIMEOUT. All but the first of those
  // tracks are earlier than the one accepted before them, so each is a drop.
  task automatic run_draw(int draw);
    int timeout;
    int records;
    int locks;
    int losses;
    int sampled;
    int drops;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    logic [47:0] lock_stamp;
    logic [47:0] loss_stamp;

    timeout = link_timeouts[draw];
    write_register(TRACK_DROP_COUNT, 32'd0);
    write_register(LINK_TIMEOUT, 32'(timeout));
    write_register(CTRL, 32'd1);
    repeat (10) core_step();

    fork
      send_tracks(draw);
      begin
        repeat (write_delays[draw] + 1) @(posedge core_clk);
        fab_wait(1);
        write_register(CTRL, 32'd0);
      end
    join

    repeat (timeout + 100) core_step();
    fab_wait(1);

    // log records
    read_register(LOG_COUNT, data);
    records = int'(data[8:0]);
    if (records != 2)
      fail($sformatf("LOG_COUNT %0d, expected 2", records));
    locks = 0;
    losses = 0;
    lock_stamp = '0;
    loss_stamp = '0;
    for (int index = 0; index < records && index < 8; index++) begin
      read_register(LOG_LO, low);
      read_register(LOG_HI, high);
      record = {high, low};
      if (record[63:57] == {4'd0, CODE_LOCKED} && record[56:48] == TRACK_STREAM) begin
        locks++;
        lock_stamp = record[47:0];
      end
      else if (record[63:57] == {4'd0, CODE_LOST} && record[56:48] == TRACK_STREAM) begin
        losses++;
        loss_stamp = record[47:0];
      end
      else
        fail($sformatf("unexpected log record %h", record));
    end
    expect_register(LOG_COUNT, 32'd0);
    expect_register(LINK_STATUS, 32'd0);
    if (locks != 1 || losses != 1)
      fail($sformatf("%0d lock and %0d loss records of the track stream, expected one each", locks, losses));

    // drop count against the tracks sampled with run set
    read_register(TRACK_DROP_COUNT, data);
    drops = int'(data[15:0]);
    sampled = int'(loss_stamp - lock_stamp) - timeout + 1;
    $display("draw %0d: LINK_TIMEOUT %0d, lock %0d, loss %0d, tracks sampled %0d, TRACK_DROP_COUNT %0d, expected %0d",
             draw, timeout, lock_stamp, loss_stamp, sampled, drops, sampled - 1);
    if (sampled < MIN_SAMPLED || sampled > MAX_SAMPLED)
      fail($sformatf("%0d tracks sampled with run set, outside %0d to %0d", sampled, MIN_SAMPLED, MAX_SAMPLED));
    if (drops != sampled - 1)
      fail($sformatf("TRACK_DROP_COUNT %0d, expected %0d", drops, sampled - 1));
    draws_judged++;
  endtask

  // RESETS
  task automatic reset_both();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fab_wait(5);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    if (draws_judged != DRAWS)
      fail($sformatf("%0d of %0d draws judged", draws_judged, DRAWS));
    if (errors > 0) begin
      $display("RUN EDGE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("RUN EDGE PASS");
    $finish;
  endtask

  // SEQUENCE
  initial begin
    reset_both();
    fab_wait(6);
    for (int draw = 0; draw < DRAWS; draw++)
      run_draw(draw);
    finish_run();
  end

endmodule
