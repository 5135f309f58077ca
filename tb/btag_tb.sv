`timescale 1ns/1ps

typedef struct {
  int first;
  int cycle;
  logic [63:0] data;
  bit optional;
} candidate_t;

typedef struct {
  int cycle;
  logic [15:0] track_time;
} track_t;

// Stimulus of the directed runs and the candidates it must give. Cycles are
// counted from the plan's first line, which is driven in core cycle base.
class Planner;
  logic [331:0] word [0:4095];
  logic [31:0] cal [0:2047];
  candidate_t candidates [$];
  track_t tracks [$];
  string problems [$];
  int base;
  int length;
  logic [15:0] origin;
  int last_track_cycle;
  logic [15:0] last_track_time;
  int unsigned state;

  function new();
    state = 32'h2545_F491;
    origin = 16'h0;
    base = 0;
    length = 0;
    last_track_cycle = -1000;
    last_track_time = 16'h0;
    foreach (cal[i])
      cal[i] = 32'h0;
  endfunction

  function int unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function int range(int low, int high);
    return low + int'(next() % (high - low + 1));
  endfunction

  function void start(int first_cycle, int cycles);
    if (cycles > 4096) begin
      problems.push_back("plan longer than its memory");
      cycles = 4096;
    end
    base = first_cycle;
    length = cycles;
    for (int i = 0; i < cycles; i++)
      word[i] = '0;
    last_track_cycle = -1000;
    tracks.delete();
    problems.delete();
    candidates.delete();
  endfunction

  function logic [15:0] time_of(int cycle);
    return origin + 16'((base + cycle) * 64);
  endfunction

  // leading time that calibrates back to the wanted time
  function logic [31:0] hit_word(int octant, int channel, logic [15:0] corrected, logic [7:0] tot);
    logic [31:0] entry;
    logic signed [15:0] offset;
    logic signed [15:0] slew;
    logic signed [24:0] product;
    logic signed [24:0] shifted;
    logic [15:0] lead;
    entry = cal[256 * octant + channel];
    offset = entry[15:0];
    slew = entry[31:16];
    product = slew * $signed({1'b0, tot});
    shifted = product >>> 8;
    lead = corrected + offset + shifted[15:0];
    return {8'(channel), lead, tot};
  endfunction

  function void hit(int cycle, int octant, logic [15:0] corrected);
    int channel;
    channel = range(0, 3);
    if (cycle < 0 || cycle >= length)
      problems.push_back($sformatf("planned hit outside the plan (cycle %0d)", cycle));
    else if (word[cycle][324 + octant])
      problems.push_back($sformatf("two planned hits for octant %0d in cycle %0d", octant, cycle));
    else begin
      word[cycle][324 + octant] = 1'b1;
      word[cycle][68 + 32 * octant +: 32] = hit_word(octant, channel, corrected, 8'(next()));
    end
  endfunction

  function void track(int cycle, logic [15:0] track_time, logic [12:0] identifier);
    track_t entry;
    if (cycle < 0 || cycle >= length || word[cycle][64])
      problems.push_back($sformatf("bad planned track cycle %0d", cycle));
    else begin
      word[cycle][64] = 1'b1;
      word[cycle][63:0] = {35'(next()), identifier, track_time};
      if (cycle > last_track_cycle)
        last_track_cycle = cycle;
      last_track_time = track_time;
      entry.cycle = base + cycle;
      entry.track_time = track_time;
      tracks.push_back(entry);
    end
  endfunction

  // time of the last track at the pins before a core cycle
  function logic [15:0] track_before(int cycle);
    logic [15:0] found;
    found = 16'h0;
    foreach (tracks[i])
      if (tracks[i].cycle < cycle)
        found = tracks[i].track_time;
    return found;
  endfunction

  // A kaon: one hit in each octant of the mask at its first cycle, except one
  // octant that may deliver up to five hits in consecutive cycles. Every hit
  // lies within 6 units of the earliest, inside the narrowest window. A
  // lateness below -16 means no track.
  function logic [15:0] kaon(int first, logic [7:0] mask, int heavy_hits, int lateness);
    candidate_t expected;
    logic [15:0] seed;
    logic [15:0] mean;
    logic [63:0] data;
    logic [12:0] identifier;
    logic [15:0] track_time;
    int heavy;
    int count;
    int sum;
    int offset;
    int track_cycle;
    bit seeded;

    seed = time_of(first) + 16'(range(0, 20));
    heavy = -1;
    if (heavy_hits > 1)
      do heavy = range(0, 7); while (!mask[heavy]);
    count = 0;
    sum = 0;
    seeded = 1'b0;
    for (int octant = 0; octant < 8; octant++)
      if (mask[octant]) begin
        offset = seeded ? range(0, 6) : 0;
        seeded = 1'b1;
        if (octant == heavy) begin
          offset = offset > 2 ? 2 : offset;
          for (int j = 0; j < heavy_hits; j++) begin
            hit(first + j, octant, seed + 16'(offset));
            sum += offset;
            count++;
            offset += range(0, 1);
          end
        end
        else begin
          hit(first, octant, seed + 16'(offset));
          sum += offset;
          count++;
        end
      end
    mean = seed + 16'(sum / count);

    data = '0;
    data[15:0] = mean;
    data[21:16] = 6'(count);
    data[29:22] = mask;
    if (lateness >= -16) begin
      identifier = 13'(range(1, 8191));
      track_time = mean + 16'(range(-40, 40));
      track_cycle = first + lateness;
      if (track_cycle <= last_track_cycle)
        track_cycle = last_track_cycle + 1;
      if (track_cycle > first + 64)
        problems.push_back("track lateness cannot be kept in the plan");
      track(track_cycle, track_time, identifier);
      data[31:30] = 2'b01;
      data[44:32] = identifier;
    end
    expected.first = base + first;
    expected.cycle = base + first + 93;
    expected.data = data;
    expected.optional = 1'b0;
    candidates.push_back(expected);
    return mean;
  endfunction

  // candidate of hits placed one by one; a negative identifier means no track
  function void cluster(int first, logic [15:0] seed, int count, int offset_sum, logic [7:0] mask,
                        int identifier = -1);
    candidate_t expected;
    expected.first = base + first;
    expected.cycle = base + first + 93;
    expected.data = '0;
    expected.data[15:0] = seed + 16'(offset_sum / count);
    expected.data[21:16] = 6'(count);
    expected.data[29:22] = mask;
    if (identifier >= 0) begin
      expected.data[31:30] = 2'b01;
      expected.data[44:32] = 13'(identifier);
    end
    expected.optional = 1'b0;
    candidates.push_back(expected);
  endfunction

  function logic [7:0] random_mask(int octants, logic [7:0] allowed);
    logic [7:0] mask;
    int bit_index;
    mask = '0;
    while ($countones(mask) < octants) begin
      bit_index = range(0, 7);
      if (allowed[bit_index])
        mask[bit_index] = 1'b1;
    end
    return mask;
  endfunction

  // four octants are one short of a candidate
  function void cluster4(int first, logic [7:0] allowed);
    logic [7:0] mask;
    logic [15:0] seed;
    mask = random_mask(4, allowed);
    seed = time_of(first);
    for (int octant = 0; octant < 8; octant++)
      if (mask[octant])
        hit(first, octant, seed + 16'(range(0, 6)));
  endfunction

  // kaons every 10 to 16 cycles from first to last; the first three tracks
  // come 16 cycles early, on time and 64 cycles late
  function void traffic(int first, int last, logic [7:0] allowed);
    logic [15:0] mean;
    int cycle;
    int lateness;
    int number;
    cycle = first;
    number = 0;
    while (cycle < last) begin
      case (number)
        0: lateness = -16;
        1: lateness = 0;
        2: lateness = 64;
        default: lateness = range(-24, 64);
      endcase
      if (range(0, 9) == 0)
        cluster4(cycle, allowed);
      else
        mean = kaon(cycle, random_mask(range(5, $countones(allowed)), allowed),
                    range(0, 3) == 0 ? range(2, 5) : 1, lateness);
      number++;
      cycle += range(10, 16);
    end
  endfunction
endclass

module btag_tb;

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
  localparam real FAB_PERIOD = 20.0;
  localparam real DRIVE = 1.0;              // inputs change this long after the rising edge
  localparam int LATENCY = 93;
  localparam int LATENCY_LIMIT = 96;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int BUS_TIMEOUT = 200;         // fab_clk cycles

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [2:0] WORD = 3'b010;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [7:0]   hit_valid;
  logic [255:0] hit_data;
  logic         trk_valid;
  logic [63:0]  trk_data;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b1;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  real core_period;
  real reset_length;
  string test_name;
  string case_path;
  string figure_name;
  string next_path;
  bit verbose;
  int unsigned random_state = 32'h1234_5679;

  int core_cycle = 0;
  int fab_edges = 0;
  int errors = 0;
  bit judge_core = 1'b0;
  bit judge_fab = 1'b0;
  int watchdog_cycles = 400000;

  bit garbage = 1'b0;
  bit hready_hold = 1'b0;
  bit bus_data_phase = 1'b0;
  bit bus_read_phase = 1'b0;
  bit fab_reset_event;
  int bus_address_edge;
  int bus_end_edge;

  logic [331:0] stim_word [0:STIM_DEPTH-1];
  int stim_base = 0;
  int stim_length = 0;
  bit stim_active = 1'b0;

  candidate_t expected [$];
  int candidates_seen;
  int max_latency;

  logic [31:0] cal_word [0:2047];
  bit cal_used [0:2047];
  Planner plan;

  // workload figures
  int window_start;
  int window_end;
  int window_candidates;

  initial begin
    core_period = 9.615;
    hit_valid = '0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_reset_event = 1'b0;
    bus_address_edge = 0;
    bus_end_edge = 0;
    candidates_seen = 0;
    max_latency = 0;
    window_start = 0;
    window_end = 0;
    window_candidates = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    reset_length = 4.0 * core_period;
    if (4.0 * FAB_PERIOD > reset_length)
      reset_length = 4.0 * FAB_PERIOD;
  end

  // CLOCKS
  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fab_clk)
    fab_edges <= fab_edges + 1;

  always @(negedge fab_rst_n)
    fab_reset_event = 1'b1;

  // single slave, so HREADY is the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 40)
      $display("further errors are counted only");
  endfunction

  task automatic finish_run();
    $display("%0d candidates checked", candidates_seen);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0 && expected.size() == 0)
      $display("BENCH PASS");
    else begin
      if (expected.size() != 0)
        $display("ERROR: %0d expected candidates never checked", expected.size());
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same whatever the simulator's seed.
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // STIMULUS PLAYER
  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE);
      drive_cycle();
    end
  end

  task automatic drive_cycle();
    int index;
    logic [331:0] word;
    index = core_cycle - stim_base;
    if (garbage) begin
      for (int i = 0; i < 8; i++)
        hit_data[32*i +: 32] = random_next();
      hit_valid = 8'(random_next());
      trk_valid = 1'(random_next());
      trk_data = {random_next(), random_next()};
    end
    else if (stim_active && index >= 0 && index < stim_length) begin
      word = stim_word[index];
      hit_valid = word[331:324];
      hit_data = word[323:68];
      trk_valid = word[64];
      trk_data = word[63:0];
    end
    else begin
      hit_valid = '0;
      hit_data = '0;
      trk_valid = 1'b0;
      trk_data = '0;
    end
  endtask

  // OUTPUT CHECKS
  always @(negedge core_clk)
    if (judge_core)
      check_candidate();

  task automatic check_candidate();
    bit matched;
    int latency;
    if ($isunknown(cand_valid))
      fail("cand_valid unknown");
    if (cand_valid !== 1'b1 && cand_data !== 64'h0)
      fail($sformatf("cand_data %h while cand_valid is low", cand_data));

    while (expected.size() > 0 && expected[0].cycle < core_cycle) begin
      if (!expected[0].optional)
        fail($sformatf("missing candidate %h due in cycle %0d (first hit in cycle %0d)",
                       expected[0].data, expected[0].cycle, expected[0].first));
      void'(expected.pop_front());
    end

    if (cand_valid === 1'b1) begin
      matched = 1'b0;
      candidates_seen++;
      if (core_cycle >= window_start && core_cycle < window_end)
        window_candidates++;
      for (int i = 0; i < expected.size() && expected[i].cycle == core_cycle; i++)
        if (expected[i].data === cand_data) begin
          latency = expected[i].cycle - expected[i].first;
          if (latency > max_latency)
            max_latency = latency;
          if (latency < LATENCY || latency > LATENCY_LIMIT)
            fail($sformatf("candidate %h latency %0d cycles", cand_data, latency));
          expected.delete(i);
          matched = 1'b1;
          break;
        end
      if (!matched) begin
        if (expected.size() > 0 && expected[0].cycle == core_cycle)
          fail($sformatf("candidate %h, expected %h (first hit in cycle %0d)",
                         cand_data, expected[0].data, expected[0].first));
        else
          fail($sformatf("unexpected candidate %h", cand_data));
      end
    end
  endtask

  // expected candidates stay sorted by output cycle
  task automatic expect_candidate(int first, int cycle, logic [63:0] data, bit optional);
    candidate_t entry;
    int position;
    entry.first = first;
    entry.cycle = cycle;
    entry.data = data;
    entry.optional = optional;
    position = expected.size();
    while (position > 0 && expected[position-1].cycle > cycle)
      position--;
    expected.insert(position, entry);
  endtask

  // a core reset that falls in cycle fall_cycle takes every candidate due later
  task automatic drop_expected_after(int fall_cycle);
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].cycle > fall_cycle)
        expected.delete(i);
      else if (expected[i].cycle == fall_cycle)
        expected[i].optional = 1'b1;
  endtask

  always @(negedge fab_clk)
    if (judge_fab && fab_rst_n === 1'b1) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail("ahb_hreadyout or ahb_hresp unknown");
      else if (!bus_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("slave not idle outside a transfer");
      if (!(bus_read_phase && ahb_hreadyout === 1'b1) && ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata %h outside the last cycle of a read", ahb_hrdata));
    end

  // BUS MASTER
  // Every task starts and ends just after a rising edge of fab_clk.
  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
    #(DRIVE);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // One process runs every transfer, so that the protocol code exists once.
  // Queued requests go back to back: the next address phase is driven in the
  // last cycle of the data phase before it.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    bit check;                      // compare with the fields below
    int expect_status;
    logic [31:0] expect_rdata;
  } request_t;

  request_t request_queue [$];
  int requests_issued;
  int requests_completed;
  logic [31:0] last_rdata;
  int last_status;

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output int status);
    request_t request;
    int number;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.check = 1'b0;
    request.expect_status = OKAY;
    request.expect_rdata = 32'h0;
    number = requests_issued;
    requests_issued++;
    request_queue.push_back(request);
    wait (requests_completed > number);
    rdata = last_rdata;
    status = last_status;
  endtask

  task automatic post(bit write, logic [15:0] address, logic [31:0] wdata, int expect_status,
                      logic [31:0] expect_rdata);
    request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = WORD;
    request.check = 1'b1;
    request.expect_status = expect_status;
    request.expect_rdata = expect_rdata;
    requests_issued++;
    request_queue.push_back(request);
  endtask

  task automatic bus_drain();
    wait (requests_completed == requests_issued);
  endtask

  initial begin : bus_server
    request_t current;
    request_t following;
    logic ready;
    logic response;
    logic [31:0] data;
    int waits;
    int status;
    bit error_first;
    bit overlapped;
    bit in_transfer;

    requests_issued = 0;
    requests_completed = 0;
    last_rdata = 32'h0;
    last_status = OKAY;
    forever begin
      wait (request_queue.size() > 0);
      current = request_queue.pop_front();
      fab_reset_event = 1'b0;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = current.address;
      ahb_hwrite = current.write;
      ahb_hsize = current.size;
      bus_address_edge = fab_edges + 1;
      @(posedge fab_clk);
      #(DRIVE);
      in_transfer = 1'b1;

      while (in_transfer) begin
        // data phase, with idle address phases of random content
        ahb_hsel = 1'(random_next());
        ahb_htrans = 2'b00;
        ahb_haddr = 16'(random_next());
        ahb_hwrite = 1'(random_next());
        ahb_hsize = WORD;
        ahb_hwdata = current.write ? current.wdata : random_next();
        bus_data_phase = 1'b1;
        bus_read_phase = !current.write;
        waits = 0;
        error_first = 1'b0;
        overlapped = 1'b0;
        status = OKAY;
        ready = 1'b0;
        response = 1'b0;
        data = 32'h0;

        forever begin
          // HREADYOUT is registered, so it already tells whether this is the last cycle
          if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && request_queue.size() > 0) begin
            following = request_queue.pop_front();
            overlapped = 1'b1;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = following.address;
            ahb_hwrite = following.write;
            ahb_hsize = following.size;
          end
          @(negedge fab_clk);
          if (fab_reset_event || fab_rst_n !== 1'b1) begin
            status = ABORTED;
            break;
          end
          ready = ahb_hreadyout;
          response = ahb_hresp;
          data = ahb_hrdata;
          if (ready === 1'b1)
            break;
          if (overlapped)
            fail($sformatf("HREADYOUT fell inside a cycle at %h", current.address));
          if (error_first)
            fail($sformatf("ERROR response to %h longer than two cycles", current.address));
          if (response === 1'b1)
            error_first = 1'b1;
          waits++;
          if (waits > BUS_TIMEOUT) begin
            fail($sformatf("bus transfer to %h never ended", current.address));
            status = ABORTED;
            break;
          end
          @(posedge fab_clk);
          #(DRIVE);
        end

        if (status == ABORTED) begin
          // the master is reset with the slave, so queued requests are lost
          request_queue.delete();
          last_status = ABORTED;
          last_rdata = 32'h0;
          requests_completed = requests_issued;
          in_transfer = 1'b0;
        end
        else begin
          if (waits == 0)
            fail($sformatf("transfer to %h ended without a wait state", current.address));
          if (response === 1'b1) begin
            status = ERROR;
            if (!error_first)
              fail($sformatf("ERROR response to %h without its first cycle", current.address));
            if (data !== 32'h0)
              fail($sformatf("ERROR read of %h returned %h", current.address, data));
          end
          else begin
            if (response !== 1'b0)
              fail($sformatf("HRESP unknown for %h", current.address));
            if (error_first)
              fail($sformatf("ERROR response to %h ended with OKAY", current.address));
          end
          if (current.check && status != current.expect_status)
            fail($sformatf("%s of %h ended with status %0d, expected %0d", current.write ? "write" : "read",
                           current.address, status, current.expect_status));
          else if (current.check && !current.write && status == OKAY && data !== current.expect_rdata)
            fail($sformatf("%h reads %h, expected %h", current.address, data, current.expect_rdata));
          @(posedge fab_clk);
          #(DRIVE);
          bus_end_edge = fab_edges;
          last_rdata = data;
          last_status = status;
          requests_completed++;
          if (overlapped) begin
            current = following;
            bus_address_edge = bus_end_edge;
          end
          else
            in_transfer = 1'b0;
        end
      end
      bus_data_phase = 1'b0;
      bus_read_phase = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h0;
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    int status;
    bus(1'b1, address, value, WORD, unused, status);
    if (status != OKAY)
      fail($sformatf("write of %h to %h ended with status %0d", value, address, status));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    int status;
    bus(1'b0, address, 32'h0, WORD, value, status);
    if (status != OKAY)
      fail($sformatf("read of %h ended with status %0d", address, status));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [31:0] wdata,
                              logic [2:0] size, string what);
    logic [31:0] data;
    int status;
    bus(write, address, wdata, size, data, status);
    if (status != ERROR)
      fail($sformatf("%s: %s of %h size %0d ended with status %0d, expected ERROR",
                     what, write ? "write" : "read", address, size, status));
  endtask

  // poll a fabric register until it holds a value
  task automatic wait_register(logic [15:0] address, logic [31:0] value, int attempts, string what);
    logic [31:0] data;
    for (int i = 0; i < attempts; i++) begin
      read_register(address, data);
      if (data === value)
        return;
      fab_wait(4);
    end
    fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
  endtask

  function automatic logic [15:0] cal_address(int octant, int channel);
    return CAL_BASE + 16'(octant * 'h400 + channel * 4);
  endfunction

  // RESET PULSES
  task automatic reset_both();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(reset_length);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    judge_core = 1'b1;
    judge_fab = 1'b1;
  endtask

  // core reset after delay ns, held exactly the minimum
  int core_fall_cycle;
  int core_fall_edge;

  task automatic pulse_core_reset(real delay);
    #(delay);
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    core_fall_edge = fab_edges;
    stim_active = 1'b0;
    drop_expected_after(core_cycle);
    #(reset_length);
    core_rst_n = 1'b1;
  endtask

  // fab reset at a rising edge plus DRIVE, released the same way
  task automatic pulse_fab_reset();
    fab_rst_n = 1'b0;
    #(reset_length);
    fab_rst_n = 1'b1;
  endtask

  // CALIBRATION AND HIT WORDS
  task automatic load_cal();
    for (int i = 0; i < 2048; i++)
      if (cal_used[i])
        post(1'b1, cal_address(i / 256, i % 256), cal_word[i], OKAY, 32'h0);
    bus_drain();
  endtask

  // directed runs use channels 0 to 3 of every octant
  task automatic make_directed_cal();
    for (int i = 0; i < 2048; i++) begin
      cal_word[i] = 32'h0;
      cal_used[i] = 1'b0;
    end
    for (int octant = 0; octant < 8; octant++)
      for (int channel = 0; channel < 4; channel++) begin
        cal_word[256 * octant + channel] = {16'(random_range(-3000, 3000)), 16'(random_range(-400, 400))};
        cal_used[256 * octant + channel] = 1'b1;
      end
    for (int i = 0; i < 2048; i++)
      plan.cal[i] = cal_word[i];
  endtask

  // DIRECTED PLANS

  task automatic begin_plan(int length);
    plan.start(core_cycle + 4, length);
  endtask

  task automatic start_plan();
    if (core_cycle >= plan.base)
      fail("plan started late");
    foreach (plan.problems[i])
      fail(plan.problems[i]);
    for (int i = 0; i < plan.length; i++)
      stim_word[i] = plan.word[i];
    foreach (plan.candidates[i])
      expect_candidate(plan.candidates[i].first, plan.candidates[i].cycle, plan.candidates[i].data,
                       plan.candidates[i].optional);
    plan.candidates.delete();
    stim_base = plan.base;
    stim_length = plan.length;
    stim_active = 1'b1;
  endtask

  task automatic finish_plan(int extra);
    while (core_cycle < plan.base + plan.length + extra)
      @(posedge core_clk);
    #(DRIVE);
  endtask

  // COUNTERS
  task automatic check_counters(logic [31:0] late, logic [31:0] full, logic [31:0] cand_drop,
                                logic [31:0] track_drop);
    logic [31:0] data;
    read_register(LATE_COUNT, data);
    if (late !== 32'hFFFF_FFFF && data !== late)
      fail($sformatf("LATE_COUNT %0d, expected %0d", data, late));
    read_register(FULL_COUNT, data);
    if (full !== 32'hFFFF_FFFF && data !== full)
      fail($sformatf("FULL_COUNT %0d, expected %0d", data, full));
    read_register(CAND_DROP_COUNT, data);
    if (cand_drop !== 32'hFFFF_FFFF && data !== cand_drop)
      fail($sformatf("CAND_DROP_COUNT %0d, expected %0d", data, cand_drop));
    read_register(TRACK_DROP_COUNT, data);
    if (track_drop !== 32'hFFFF_FFFF && data !== track_drop)
      fail($sformatf("TRACK_DROP_COUNT %0d, expected %0d", data, track_drop));
  endtask

  task automatic check_reset_values(string what);
    expect_register(CTRL, 32'h0, what);
    check_counters(32'h0, 32'h0, 32'h0, 32'h0);
    expect_register(LINK_STATUS, 32'h0, what);
    expect_register(LOG_COUNT, 32'h0, what);
  endtask

  // MODEL CASES
  logic [31:0] case_config [0:3];
  logic [31:0] case_counts [0:3];
  logic [127:0] case_expect [0:EXPECT_DEPTH-1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case();
    int cycles;
    int count;
    int last_cycle;
    int hits_in_window;
    int tracks_in_window;
    int steady_first;
    int steady_end;
    int active_first;
    int active_last;
    logic [331:0] word;

    if (!file_exists({case_path, "/config.hex"}) || !file_exists({case_path, "/cal.hex"}) ||
        !file_exists({case_path, "/stim.hex"}) || !file_exists({case_path, "/expect.hex"}) ||
        !file_exists({case_path, "/counts.hex"})) begin
      fail($sformatf("case %s is incomplete", case_path));
      finish_run();
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      case_expect[i] = '1;
    $readmemh({case_path, "/config.hex"}, case_config);
    $readmemh({case_path, "/cal.hex"}, cal_word);
    $readmemh({case_path, "/counts.hex"}, case_counts);
    $readmemh({case_path, "/expect.hex"}, case_expect);
    cycles = case_config[3];
    if (cycles <= 0 || cycles > STIM_DEPTH) begin
      fail($sformatf("case length %0d out of range", cycles));
      finish_run();
    end
    $readmemh({case_path, "/stim.hex"}, stim_word, 0, cycles - 1);

    // only the channels that the case uses are loaded
    for (int i = 0; i < 2048; i++)
      cal_used[i] = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      word = stim_word[i];
      for (int octant = 0; octant < 8; octant++)
        if (word[324 + octant])
          cal_used[256 * octant + int'(word[68 + 32 * octant + 24 +: 8])] = 1'b1;
    end

    write_register(WINDOW, case_config[0]);
    write_register(MATCH_DIST, case_config[1]);
    write_register(SPLIT_MARGIN, case_config[2]);
    load_cal();
    write_register(CTRL, 32'h1);

    stim_base = core_cycle + 1;
    stim_length = cycles;
    stim_active = 1'b1;

    count = 0;
    last_cycle = 0;
    while (count < EXPECT_DEPTH && case_expect[count] !== '1) begin
      expect_candidate(stim_base + int'(case_expect[count][127:96]),
                       stim_base + int'(case_expect[count][95:64]), case_expect[count][63:0], 1'b0);
      if (int'(case_expect[count][95:64]) > last_cycle)
        last_cycle = case_expect[count][95:64];
      count++;
    end
    if (count == EXPECT_DEPTH)
      fail("expect.hex has no end marker");
    if (last_cycle < cycles)
      last_cycle = cycles;
    watchdog_cycles = core_cycle + last_cycle + 200000;

    // steady part: the last seven eighths of the cycles that carry traffic
    active_first = cycles;
    active_last = 0;
    for (int i = 0; i < cycles; i++) begin
      word = stim_word[i];
      if (word[331:324] != 8'h00 || word[64]) begin
        if (i < active_first)
          active_first = i;
        active_last = i;
      end
    end
    steady_first = active_first + (active_last + 1 - active_first) / 8;
    steady_end = active_last + 1;
    window_start = stim_base + steady_first + LATENCY;
    window_end = stim_base + steady_end + LATENCY;
    hits_in_window = 0;
    tracks_in_window = 0;
    for (int i = steady_first; i < steady_end; i++) begin
      word = stim_word[i];
      hits_in_window += $countones(word[331:324]);
      tracks_in_window += word[64];
    end

    while (core_cycle < stim_base + last_cycle + 100)
      @(posedge core_clk);
    fab_wait(1);
    check_counters(case_counts[0], case_counts[1], case_counts[2], case_counts[3]);

    if (test_name == "workload") begin
      $display("FIGURE hits_per_kcycle %0d", hits_in_window * 1000 / (steady_end - steady_first));
      $display("FIGURE tracks_per_kcycle %0d", tracks_in_window * 1000 / (steady_end - steady_first));
      $display("FIGURE candidates_per_kcycle %0d", window_candidates * 1000 / (steady_end - steady_first));
      $display("FIGURE max_latency_cycles %0d", max_latency);
    end
    if (figure_name != "")
      $display("FIGURE %s %0d", figure_name, hits_in_window * 1000 / (steady_end - steady_first));
  endtask

  // A second case in one run starts with run low, which empties the order
  // unit, history and track window. The counters are cleared by a write, so
  // that each case is judged on its own counts.
  task automatic next_case(string path);
    write_register(CTRL, 32'h0);
    core_wait(20);
    write_register(LATE_COUNT, 32'h0);
    write_register(FULL_COUNT, 32'h0);
    write_register(CAND_DROP_COUNT, 32'h0);
    write_register(TRACK_DROP_COUNT, 32'h0);
    case_path = path;
    run_case();
  endtask

  // SUSTAINED TRAFFIC
  // Random traffic at 7/8 of a hit per octant and cycle, then kaon traffic,
  // each as its own case with run low in between.
  task automatic test_sustained();
    string kaon_path;
    if (!$value$plusargs("kaons=%s", kaon_path) || case_path == "") begin
      fail("sustained needs +case and +kaons");
      return;
    end
    figure_name = "random_hits_per_kcycle";
    run_case();
    figure_name = "kaon_hits_per_kcycle";
    next_case(kaon_path);
  endtask

  // TABLES
  task automatic test_tables();
    logic [31:0] data;
    logic [31:0] pattern [0:2047];
    logic [15:0] address;
    int channels [0:9];
    int status;

    check_reset_values("reset value");
    expect_register(WINDOW, 32'd13, "reset value");
    expect_register(MATCH_DIST, 32'd64, "reset value");
    expect_register(SPLIT_MARGIN, 32'd16, "reset value");
    expect_register(LINK_TIMEOUT, 32'd4096, "reset value");
    expect_register(LOG_LO, 32'h0, "reset value");
    expect_register(LOG_HI, 32'h0, "reset value");

    // register widths and window saturation
    write_register(MATCH_DIST, 32'hFFFF_FFFF);
    expect_register(MATCH_DIST, 32'h3FF, "register width");
    write_register(MATCH_DIST, 32'h155);
    expect_register(MATCH_DIST, 32'h155, "register width");
    write_register(SPLIT_MARGIN, 32'hFFFF_FFFF);
    expect_register(SPLIT_MARGIN, 32'hFF, "register width");
    write_register(LINK_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(LINK_TIMEOUT, 32'hFFFF, "register width");
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0, "register width");
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_register(CTRL, 32'h1, "register width");
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'h0, "register width");
    foreach (channels[i])
      channels[i] = 0;
    for (int value = 0; value < 32; value += (value < 8 || value > 18) ? 1 : 3) begin
      write_register(WINDOW, value);
      expect_register(WINDOW, value < 7 ? 7 : value > 20 ? 20 : value, "WINDOW saturation");
    end
    write_register(WINDOW, 32'd13);

    // back to back across both domains
    post(1'b1, MATCH_DIST, 32'h77, OKAY, 32'h0);
    post(1'b0, MATCH_DIST, 32'h0, OKAY, 32'h77);
    post(1'b0, LOG_COUNT, 32'h0, OKAY, 32'h0);
    post(1'b1, SPLIT_MARGIN, 32'h21, OKAY, 32'h0);
    post(1'b0, SPLIT_MARGIN, 32'h0, OKAY, 32'h21);
    post(1'b0, WINDOW, 32'h0, OKAY, 32'd13);
    post(1'b1, LINK_STATUS, 32'h0, ERROR, 32'h0);
    post(1'b0, CTRL, 32'h0, OKAY, 32'h0);
    post(1'b1, MATCH_DIST, 32'd64, OKAY, 32'h0);
    post(1'b1, SPLIT_MARGIN, 32'd16, OKAY, 32'h0);
    post(1'b1, LINK_TIMEOUT, 32'd4096, OKAY, 32'h0);
    post(1'b0, LINK_TIMEOUT, 32'h0, OKAY, 32'd4096);
    post(1'b0, MATCH_DIST, 32'h0, OKAY, 32'd64);
    bus_drain();

    // bad size, alignment and address
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, WINDOW, 32'd17, 3'(size), "bad size");
        expect_error(1'b0, WINDOW, 32'd0, 3'(size), "bad size");
      end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, WINDOW + 16'(low), 32'd17, WORD, "misaligned");
      expect_error(1'b0, WINDOW + 16'(low), 32'd0, WORD, "misaligned");
      expect_error(1'b0, LOG_COUNT + 16'(low), 32'd0, WORD, "misaligned");
    end
    foreach (channels[i]) begin
      case (i)
        0: address = 16'h0028;
        1: address = 16'h002C;
        2: address = 16'h0080;
        3: address = 16'h00FC;
        4: address = 16'h010C;
        5: address = 16'h0200;
        6: address = 16'h1000;
        7: address = 16'h1FFC;
        8: address = 16'h4000;
        default: address = 16'hFFFC;
      endcase
      expect_error(1'b1, address, 32'h1, WORD, "unmapped address");
      expect_error(1'b0, address, 32'h0, WORD, "unmapped address");
    end
    expect_error(1'b1, LINK_STATUS, 32'h1FF, WORD, "read-only register");
    expect_error(1'b1, LOG_COUNT, 32'h1, WORD, "read-only register");
    expect_error(1'b1, LOG_LO, 32'h1, WORD, "read-only register");
    expect_error(1'b1, LOG_HI, 32'h1, WORD, "read-only register");
    expect_register(WINDOW, 32'd13, "after refused writes");
    expect_register(CTRL, 32'h0, "after refused writes");

    // no transfer without HSEL, with IDLE, or while HREADY is low
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = WINDOW;
    ahb_hwrite = 1'b1;
    fab_wait(1);
    ahb_hwdata = 32'd19;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    fab_wait(1);
    hready_hold = 1'b1;
    ahb_hsel = 1'b1;
    fab_wait(1);
    hready_hold = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0;
    fab_wait(2);
    expect_register(WINDOW, 32'd13, "transfer without a start");

    // CAL: address bits of every octant, then all of octant 5
    for (int k = 0; k < 10; k++)
      channels[k] = k == 0 ? 0 : k == 9 ? 255 : 1 << (k - 1);
    for (int i = 0; i < 2048; i++)
      pattern[i] = {5'(i), 11'(i), ~16'(i * 40503)};
    for (int octant = 0; octant < 8; octant++)
      foreach (channels[k])
        post(1'b1, cal_address(octant, channels[k]), pattern[256 * octant + channels[k]], OKAY, 32'h0);
    for (int channel = 0; channel < 256; channel++)
      post(1'b1, cal_address(5, channel), pattern[256 * 5 + channel], OKAY, 32'h0);
    bus_drain();
    write_register(cal_address(2, 7), pattern[256 * 2 + 7]);
    for (int size = 0; size < 8; size++)
      if (size != 2)
        expect_error(1'b1, cal_address(2, 7), 32'hDEAD_BEEF, 3'(size), "bad size");
    expect_error(1'b1, cal_address(2, 7) + 16'd2, 32'hDEAD_BEEF, WORD, "misaligned");
    for (int octant = 0; octant < 8; octant++)
      foreach (channels[k])
        post(1'b0, cal_address(octant, channels[k]), 32'h0, OKAY, pattern[256 * octant + channels[k]]);
    for (int channel = 0; channel < 256; channel++)
      post(1'b0, cal_address(5, channel), 32'h0, OKAY, pattern[256 * 5 + channel]);
    bus_drain();
    expect_register(cal_address(2, 7), pattern[256 * 2 + 7], "CAL after bad size");

    // CAL while running
    write_register(CTRL, 32'h1);
    expect_error(1'b0, cal_address(3, 4), 32'h0, WORD, "CAL read while running");
    expect_error(1'b1, cal_address(3, 4), 32'h5555_AAAA, WORD, "CAL write while running");
    expect_error(1'b1, cal_address(0, 0), 32'h5555_AAAA, WORD, "CAL write while running");
    write_register(CTRL, 32'h0);
    expect_register(cal_address(3, 4), pattern[256 * 3 + 4], "CAL after refused write");
    expect_register(cal_address(0, 0), pattern[0], "CAL after refused write");

    // counters clear on any write
    make_directed_cal();
    load_cal();
    write_register(CTRL, 32'h1);
    begin_plan(40);
    plan.hit(2, 3, plan.time_of(2));
    plan.hit(3, 3, plan.time_of(2) - 16'd100);
    plan.track(2, plan.time_of(2), 13'd5);
    plan.track(3, plan.time_of(2) - 16'd100, 13'd6);
    start_plan();
    finish_plan(20);
    fab_wait(2);
    check_counters(32'd1, 32'd0, 32'd0, 32'd1);
    write_register(LATE_COUNT, 32'h1234);
    check_counters(32'd0, 32'd0, 32'd0, 32'd1);
    write_register(FULL_COUNT, 32'h0);
    write_register(CAND_DROP_COUNT, 32'hFFFF_FFFF);
    write_register(TRACK_DROP_COUNT, 32'h0);
    check_counters(32'd0, 32'd0, 32'd0, 32'd0);
    write_register(CTRL, 32'h0);
  endtask

  // STATUS LOG
  int link_delay;          // loss is seen LINK_TIMEOUT plus this many cycles after the last word

  task automatic read_record(output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    read_register(LOG_LO, low);
    read_register(LOG_HI, high);
    record = {high, low};
    if (record[63:60] !== 4'h0)
      fail($sformatf("record %h has bits 63:60 set", record));
  endtask

  task automatic expect_record(logic [2:0] code, logic [8:0] mask, output logic [47:0] stamp);
    logic [63:0] record;
    read_record(record);
    stamp = record[47:0];
    if (record[59:57] !== code || record[56:48] !== mask)
      fail($sformatf("record %h, expected code %b mask %h", record, code, mask));
  endtask

  task automatic test_log();
    logic [15:0] mean;
    logic [47:0] lock_stamp;
    logic [47:0] loss_stamp;
    logic [47:0] stamp;
    logic [47:0] previous;
    logic [63:0] record;
    logic [31:0] data;
    int timeout;
    int spill_end;
    int start;
    int words;

    make_directed_cal();
    load_cal();
    timeout = 40;
    write_register(LINK_TIMEOUT, timeout);
    write_register(CTRL, 32'h1);

    // spill start and end with all nine streams in one cycle
    begin_plan(200);
    mean = plan.kaon(20, 8'hFF, 1, 0);
    mean = plan.kaon(32, 8'hFF, 1, 0);
    mean = plan.kaon(44, 8'hFF, 1, 0);
    spill_end = 44;
    start_plan();
    core_wait(30);
    fab_wait(1);
    expect_register(LINK_STATUS, 32'h1FF, "all streams locked");
    finish_plan(20);
    expect_register(LINK_STATUS, 32'h0, "all streams lost");
    wait_register(LOG_COUNT, 32'd2, 20, "spill records");
    expect_record(3'b010, 9'h1FF, lock_stamp);
    expect_record(3'b011, 9'h1FF, loss_stamp);
    link_delay = int'(loss_stamp - lock_stamp) - (spill_end - 20) - timeout;
    $display("link loss seen %0d cycles after LINK_TIMEOUT idle cycles", link_delay);
    if (link_delay < 0 || link_delay > 1)
      fail($sformatf("loss record %0d cycles after the lock, expected %0d or %0d", int'(loss_stamp - lock_stamp),
                     spill_end - 20 + timeout, spill_end - 20 + timeout + 1));
    expect_register(LOG_COUNT, 32'd0, "log read out");

    // lock of one group in the cycle in which the other is lost
    begin_plan(200);
    start = 10;
    for (int octant = 0; octant < 4; octant++)
      plan.hit(start, octant, plan.time_of(start));
    for (int octant = 4; octant < 8; octant++)
      plan.hit(start + timeout + link_delay, octant, plan.time_of(start + timeout + link_delay));
    plan.track(start + timeout + link_delay, plan.time_of(start + timeout + link_delay), 13'd77);
    start_plan();
    finish_plan(2 * (timeout + 2));
    wait_register(LOG_COUNT, 32'd4, 20, "lock and loss records");
    expect_record(3'b010, 9'h00F, stamp);
    previous = stamp;
    expect_record(3'b010, 9'h1F0, stamp);
    if (stamp - previous !== 48'(timeout + link_delay))
      fail($sformatf("second lock %0d cycles after the first", int'(stamp - previous)));
    previous = stamp;
    expect_record(3'b011, 9'h00F, stamp);
    if (stamp !== previous)
      fail("lock and loss of one cycle have different stamps");
    expect_record(3'b011, 9'h1F0, stamp);
    if (stamp - previous !== 48'(timeout + link_delay))
      fail($sformatf("last loss %0d cycles after the lock", int'(stamp - previous)));

    // fill: one octant locks and is lost every four cycles
    write_register(LINK_TIMEOUT, 32'h0);
    expect_register(LINK_TIMEOUT, 32'h0, "LINK_TIMEOUT zero");
    words = 140;
    begin_plan(4 * words + 20);
    for (int i = 0; i < words; i++)
      plan.hit(10 + 4 * i, 0, plan.time_of(10 + 4 * i));
    start_plan();
    finish_plan(10);
    wait_register(LOG_COUNT, 32'd256, 20, "full log");

    // drain to the buffer-ready point
    for (int i = 0; i < 64; i++) begin
      if (i == 63) begin
        fab_wait(40);
        expect_register(LOG_COUNT, 32'd193, "log before 64 free slots");
      end
      check_fill_record(i, previous);
    end
    wait_register(LOG_COUNT, 32'd193, 20, "buffer-ready record");
    for (int i = 64; i < 255; i++)
      check_fill_record(i, previous);
    read_record(record);
    stamp = record[47:0];
    if (record[59:57] !== 3'b100)
      fail($sformatf("record %h, expected buffer full", record));
    if (stamp < previous)
      fail("buffer-full record older than the last event");
    previous = stamp;
    read_record(record);
    if (record[59:57] !== 3'b101)
      fail($sformatf("record %h, expected buffer ready", record));
    if (record[47:0] < previous)
      fail("buffer-ready record older than buffer full");

    // empty log
    expect_register(LOG_COUNT, 32'd0, "drained log");
    expect_register(LOG_HI, 32'h0, "empty log");
    expect_register(LOG_COUNT, 32'd0, "empty log after LOG_HI");

    // recording again, and LOG_LO leaves the record in place
    begin_plan(20);
    plan.hit(5, 6, plan.time_of(5));
    start_plan();
    finish_plan(10);
    wait_register(LOG_COUNT, 32'd2, 20, "records after buffer ready");
    read_register(LOG_LO, data);
    expect_register(LOG_LO, data, "second LOG_LO read");
    expect_register(LOG_COUNT, 32'd2, "LOG_LO does not remove");
    expect_record(3'b010, 9'h040, stamp);
    expect_record(3'b011, 9'h040, loss_stamp);
    if (loss_stamp - stamp !== 48'(1 + link_delay))
      fail($sformatf("loss %0d cycles after the lock with LINK_TIMEOUT 0", int'(loss_stamp - stamp)));
    expect_register(LOG_COUNT, 32'd0, "log read out");

    // run set while all nine streams deliver in every cycle: they lock in
    // one cycle and later are lost in one cycle. Windows hold two octants
    // at most, so no candidate forms.
    write_register(CTRL, 32'h0);
    write_register(LINK_TIMEOUT, timeout);
    begin_plan(160);
    for (int cycle = 0; cycle < 150; cycle++) begin
      for (int octant = 0; octant < 8; octant++)
        plan.hit(cycle, octant, plan.time_of(cycle) + 16'(8 * octant));
      plan.track(cycle, plan.time_of(cycle), 13'(cycle));
    end
    start_plan();
    core_wait(40);
    fab_wait(1);
    write_register(CTRL, 32'h1);
    finish_plan(timeout + 20);
    wait_register(LOG_COUNT, 32'd2, 20, "records of a start in traffic");
    expect_record(3'b010, 9'h1FF, stamp);
    expect_record(3'b011, 9'h1FF, loss_stamp);
    expect_register(LOG_COUNT, 32'd0, "log read out");

    // run cleared while a stream is locked: the stream stays locked until
    // LINK_TIMEOUT cycles pass without a word, and its loss is recorded
    timeout = 100;
    write_register(LINK_TIMEOUT, timeout);
    begin_plan(12);
    for (int i = 0; i < 4; i++)
      plan.hit(5 + i, 2, plan.time_of(5 + i));
    start_plan();
    finish_plan(0);
    write_register(CTRL, 32'h0);
    expect_register(LINK_STATUS, 32'h004, "stream locked after run low");
    core_wait(timeout + 20);
    fab_wait(1);
    expect_register(LINK_STATUS, 32'h0, "stream lost after run low");
    wait_register(LOG_COUNT, 32'd2, 20, "lock and loss records across run low");
    expect_record(3'b010, 9'h004, stamp);
    expect_record(3'b011, 9'h004, loss_stamp);
    if (loss_stamp - stamp !== 48'(3 + timeout + link_delay))
      fail($sformatf("loss %0d cycles after the lock across run low", int'(loss_stamp - stamp)));
    expect_register(LOG_COUNT, 32'd0, "log read out");
  endtask

  logic [47:0] fill_first_stamp;

  task automatic check_fill_record(int index, inout logic [47:0] previous);
    logic [47:0] stamp;
    expect_record(index % 2 == 0 ? 3'b010 : 3'b011, 9'h001, stamp);
    if (index == 0)
      fill_first_stamp = stamp;
    else if (int'(stamp - fill_first_stamp) != 4 * (index / 2) + (index % 2) * (1 + link_delay))
      fail($sformatf("record %0d stamp %0d cycles after the first", index, int'(stamp - fill_first_stamp)));
    previous = stamp;
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] known;
    logic [31:0] neighbour;
    logic [63:0] record;
    logic [15:0] mean;
    logic [15:0] old_track_time;
    int status;
    int length;
    int after;
    real phase;

    // both resets from the random start have just been released
    bus(1'b0, CTRL, 32'h0, WORD, data, status);
    if (status == OKAY && data !== 32'h0)
      fail($sformatf("CTRL %h in the first cycle after reset", data));
    if (status == ABORTED)
      fail("first transfer after both resets did not end");
    bus(1'b0, LOG_COUNT, 32'h0, WORD, data, status);
    if (status != OKAY || data !== 32'h0)
      fail($sformatf("LOG_COUNT %h status %0d after both resets", data, status));
    fab_wait(4);
    check_reset_values("after both resets");

    make_directed_cal();
    load_cal();
    write_register(CTRL, 32'h1);
    begin_plan(2400);
    plan.traffic(20, 2300, 8'hFF);
    start_plan();
    core_wait(300);
    fab_wait(1);
    wait_register(LINK_STATUS, 32'h1FF, 100, "streams locked");

    // fab reset alone, falling in each cycle of a register write
    write_register(WINDOW, 32'd15);
    length = bus_end_edge - bus_address_edge + 1;
    old_value = 32'd15;
    for (int k = 0; k <= length; k++) begin
      new_value = old_value == 32'd15 ? 32'd17 : 32'd15;
      fork
        bus(1'b1, WINDOW, new_value, WORD, data, status);
        begin
          fab_wait(k);
          pulse_fab_reset();
        end
      join
      if (verbose)
        $display("fab reset k=%0d: write status %0d", k, status);
      if (status == ABORTED) begin
        // first cycle after the release
        bus(1'b0, WINDOW, 32'h0, WORD, data, status);
        if (status != OKAY || (data !== old_value && data !== new_value))
          fail($sformatf("first read after fab reset (k=%0d): %h status %0d", k, data, status));
        fab_wait(10);
        read_register(WINDOW, data);
        if (k == 0 && data !== old_value)
          fail($sformatf("write before its address phase done by the core (k=%0d): %h", k, data));
        if (data !== old_value && data !== new_value)
          fail($sformatf("write torn by fab reset (k=%0d): %h", k, data));
        // the core is sure to have taken the request two cycles after the data
        if (k >= 4 && data !== new_value)
          fail($sformatf("write in flight at fab reset not completed (k=%0d): %h", k, data));
        if (data === new_value)
          old_value = new_value;
        expect_register(LOG_COUNT, 32'h0, "log after fab reset");
        expect_register(CTRL, 32'h1, "run after fab reset");
      end
      else begin
        if (status != OKAY)
          fail($sformatf("write before fab reset ended with %0d", status));
        old_value = new_value;
        fab_wait(12);
      end
    end
    expect_register(LINK_STATUS, 32'h1FF, "link state after fab reset");

    // core reset alone in mid-traffic, then a read in the first cycle after it
    core_wait(random_range(20, 60));
    fab_wait(1);
    phase = random_range(2, 18);
    fork
      pulse_core_reset(phase);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        @(posedge fab_clk);
        #(DRIVE);
        bus(1'b0, CTRL, 32'h0, WORD, data, status);
        if (verbose)
          $display("first CTRL read after core reset: status %0d data %h", status, data);
        if (status == ABORTED || (status == OKAY && data !== 32'h0))
          fail($sformatf("first read after core reset: %h status %0d", data, status));
      end
    join
    old_track_time = plan.track_before(core_fall_cycle - 2);
    fab_wait(4);
    check_reset_values("after core reset");

    // no replay: a kaon next to an old track gets no track
    write_register(CTRL, 32'h1);
    plan.origin = old_track_time + 16'd5 - 16'((core_cycle + 8) * 64);
    begin_plan(2400);
    mean = plan.kaon(4, 8'h1F, 1, -100);
    plan.origin = plan.origin + 16'd300;
    plan.traffic(24, 2300, 8'hFF);
    start_plan();
    core_wait(400);
    fab_wait(1);

    // a longer core reset: core accesses during it end with ERROR and
    // change nothing, fabric registers stay reachable
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    stim_active = 1'b0;
    drop_expected_after(core_cycle);
    fab_wait(3);
    expect_error(1'b0, CTRL, 32'h0, WORD, "read during core reset");
    expect_error(1'b1, WINDOW, 32'd11, WORD, "write during core reset");
    expect_error(1'b1, cal_address(6, 2), 32'h0BAD_0BAD, WORD, "CAL write during core reset");
    expect_register(LOG_COUNT, 32'h0, "log during core reset");
    core_rst_n = 1'b1;
    fab_wait(4);
    check_reset_values("after a long core reset");
    expect_register(cal_address(6, 2), cal_word[256 * 6 + 2], "CAL after write during core reset");
    read_register(WINDOW, data);
    if (data === 32'd11)
      fail("WINDOW written during core reset");
    write_register(CTRL, 32'h1);
    begin_plan(400);
    plan.traffic(20, 300, 8'hFF);
    start_plan();
    core_wait(200);
    fab_wait(1);

    // both resets together in mid-traffic
    fork
      pulse_core_reset(0.0);
      pulse_fab_reset();
    join
    bus(1'b0, LOG_COUNT, 32'h0, WORD, data, status);
    if (status != OKAY || data !== 32'h0)
      fail($sformatf("first LOG_COUNT read after both resets: %h status %0d", data, status));
    bus(1'b0, CTRL, 32'h0, WORD, data, status);
    if (status == ABORTED || (status == OKAY && data !== 32'h0))
      fail($sformatf("CTRL after both resets: %h status %0d", data, status));
    fab_wait(4);
    check_reset_values("after both resets in traffic");
    core_wait(300);
    fab_wait(1);

    // core reset in each cycle of a CAL write and a CAL read
    known = 32'h1357_2468;
    neighbour = 32'h0F0F_3C3C;
    write_register(cal_address(3, 100), known);
    write_register(cal_address(3, 101), neighbour);
    length = bus_end_edge - bus_address_edge + 1;
    for (int k = 0; k <= length + 1; k++) begin
      new_value = known ^ (32'h0101_0101 << (k % 8));
      phase = random_range(2, 18);
      fork
        bus(1'b1, cal_address(3, 100), new_value, WORD, data, status);
        pulse_core_reset(k * FAB_PERIOD + phase - DRIVE);
      join
      after = bus_end_edge - core_fall_edge;
      if (verbose)
        $display("core reset k=%0d: CAL write status %0d, %0d edges after the fall", k, status, after);
      if (core_fall_edge >= bus_end_edge && status != OKAY)
        fail($sformatf("CAL write before core reset ended with %0d", status));
      else if (core_fall_edge < bus_end_edge && after >= 4 && status != ERROR)
        fail($sformatf("CAL write %0d cycles into a core reset ended with %0d (k=%0d)", after, status, k));
      fab_wait(6);
      read_register(cal_address(3, 100), data);
      if (status == OKAY && data !== new_value)
        fail($sformatf("CAL write that ended OKAY lost at core reset (k=%0d): %h", k, data));
      if (data !== known && data !== new_value)
        fail($sformatf("CAL word torn by core reset (k=%0d): %h", k, data));
      known = data;
      expect_register(cal_address(3, 101), neighbour, "CAL neighbour across core reset");
    end
    read_register(cal_address(3, 100), known);
    bus(1'b0, cal_address(3, 100), 32'h0, WORD, data, status);
    length = bus_end_edge - bus_address_edge + 1;
    for (int k = 0; k <= length + 1; k++) begin
      phase = random_range(2, 18);
      fork
        bus(1'b0, cal_address(3, 100), 32'h0, WORD, data, status);
        pulse_core_reset(k * FAB_PERIOD + phase - DRIVE);
      join
      after = bus_end_edge - core_fall_edge;
      if (verbose)
        $display("core reset k=%0d: CAL read status %0d, %0d edges after the fall", k, status, after);
      if (status == OKAY && data !== known)
        fail($sformatf("CAL read across core reset returned %h (k=%0d)", data, k));
      if (core_fall_edge >= bus_end_edge && status != OKAY)
        fail($sformatf("CAL read before core reset ended with %0d", status));
      else if (core_fall_edge < bus_end_edge && after >= 4 && status != ERROR)
        fail($sformatf("CAL read %0d cycles into a core reset ended with %0d (k=%0d)", after, status, k));
      fab_wait(6);
    end

    // core reset in each cycle of a log read
    for (int k = 0; k <= 3; k++) begin
      write_register(CTRL, 32'h1);
      begin_plan(12);
      plan.hit(4, 2, plan.time_of(4));
      start_plan();
      finish_plan(4);
      wait_register(LOG_COUNT, 32'd1, 20, "lock record");
      read_register(LOG_LO, data);
      record[31:0] = data;
      phase = random_range(2, 18);
      fork
        bus(1'b0, LOG_HI, 32'h0, WORD, data, status);
        pulse_core_reset(k * FAB_PERIOD + phase - DRIVE);
      join
      if (verbose)
        $display("core reset k=%0d: LOG_HI read status %0d data %h", k, status, data);
      if (status != OKAY)
        fail($sformatf("LOG_HI read at core reset ended with %0d (k=%0d)", status, k));
      else if (data !== 32'h0 && (data[27:25] !== 3'b010 || data[24:16] !== 9'h004))
        fail($sformatf("LOG_HI read at core reset returned %h (k=%0d)", data, k));
      fab_wait(6);
      expect_register(LOG_COUNT, 32'h0, "log after core reset");
      expect_register(LOG_HI, 32'h0, "log after core reset");
    end

    // tables survive every core reset
    for (int octant = 0; octant < 8; octant++)
      for (int channel = 0; channel < 4; channel++)
        expect_register(cal_address(octant, channel), cal_word[256 * octant + channel], "CAL across resets");
  endtask

  // INPUTS OUTSIDE THE CONTRACT
  task automatic test_contract();
    logic [15:0] mean;
    logic [15:0] track_time;
    logic [15:0] last_time;
    logic [15:0] reference;
    logic [7:0] mask;
    int cycle;
    int probes;
    int octant;
    int late;
    int full;
    int track_drop;

    make_directed_cal();
    load_cal();
    write_register(CTRL, 32'h1);
    late = 0;
    full = 0;
    track_drop = 0;

    // late hits and an out-of-order track; octant 7 stays out of the kaons
    begin_plan(400);
    plan.traffic(20, 100, 8'h7F);
    mean = plan.kaon(120, 8'h3F, 1, 0);
    // octant order: a hit 100 units ahead, then one 50 units back
    plan.hit(125, 6, plan.time_of(125) + 16'd100);
    plan.hit(126, 6, plan.time_of(125) + 16'd50);
    late++;
    mean = plan.kaon(134, 8'h5F, 1, 0);
    // global order: 20 cycles behind the newest hit, on a quiet octant
    plan.hit(146, 7, plan.time_of(146) - 16'd1280);
    late++;
    mean = plan.kaon(152, 8'h3E, 1, 0);
    // track behind the last accepted one, next to a kaon without a track
    mean = plan.kaon(170, 8'h1F, 1, -100);
    mean = plan.kaon(182, 8'h7C, 1, -12);
    plan.track(plan.last_track_cycle + 1, plan.time_of(170) + 16'd10, 13'd4321);
    track_drop++;
    plan.traffic(200, 300, 8'hFF);
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);

    // full queue: octant 1 keeps octant 0 waiting
    begin_plan(340);
    plan.traffic(20, 60, 8'hFC);
    cycle = 80;
    for (int i = 0; i < 40; i++)
      plan.hit(cycle + i, 1, plan.time_of(cycle) + 16'(i));
    for (int i = 0; i < 24; i++)
      plan.hit(cycle + i, 0, plan.time_of(cycle) + 16'(60 * 64 + i));
    full += 8;
    plan.origin = plan.origin + 16'(64 * 64);
    plan.traffic(150, 250, 8'hFF);
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);

    // silences of 1,100 and 600 cycles; the stale track and order
    // references must not survive them
    begin_plan(2000);
    mean = plan.kaon(20, 8'hF8, 1, 0);
    track_time = plan.last_track_time;
    plan.origin = track_time - 16'd30 - 16'((plan.base + 1120) * 64);
    mean = plan.kaon(1120, 8'h1F, 1, -100);
    plan.traffic(1135, 1200, 8'hFF);
    last_time = plan.time_of(1200);
    plan.origin = last_time - 16'd2000 - 16'((plan.base + 1800) * 64);
    mean = plan.kaon(1800, 8'hE3, 1, 0);
    plan.traffic(1815, 1880, 8'hFF);
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);

    // one unit behind the release bound, which has bit 3 set
    begin_plan(60);
    reference = plan.time_of(10);
    reference[3:0] = 4'hA;
    plan.hit(10, 0, reference);
    plan.hit(30, 1, reference - 16'd1);
    late++;
    plan.hit(40, 2, reference);
    start_plan();
    finish_plan(20);
    check_counters(late, full, 0, track_drop);

    // one unit after it, with bit 3 clear
    begin_plan(60);
    reference = plan.time_of(10);
    reference[3:0] = 4'h2;
    plan.hit(10, 3, reference);
    plan.hit(30, 4, reference + 16'd1);
    start_plan();
    finish_plan(20);
    check_counters(late, full, 0, track_drop);

    // A train that starts four cycles after a later hit keeps the contract,
    // and so do the hits that follow it in the next cycles.
    begin_plan(60);
    reference = plan.time_of(10);
    plan.hit(10, 0, reference);
    plan.hit(14, 3, reference - 16'd10);
    plan.hit(15, 3, reference - 16'd10);
    plan.hit(16, 3, reference - 16'd9);
    start_plan();
    finish_plan(20);
    check_counters(late, full, 0, track_drop);

    // one unit behind the last hit of its own octant, in the next cycle
    begin_plan(180);
    for (octant = 0; octant < 8; octant++) begin
      cycle = 10 + 20 * octant;
      plan.hit(cycle, octant, plan.time_of(cycle));
      plan.hit(cycle + 1, octant, plan.time_of(cycle) - 16'd1);
      late++;
    end
    start_plan();
    finish_plan(20);
    check_counters(late, full, 0, track_drop);

    // deep queues: one octant delivers a hit in every cycle and holds the
    // kaons behind it until fourteen hits of each other octant wait
    begin_plan(160);
    for (int round = 0; round < 2; round++) begin
      cycle = 10 + 60 * round;
      for (int i = 0; i < 18; i++)
        plan.hit(cycle + i, round == 0 ? 1 : 6, plan.time_of(cycle) - 16'd640 + 16'(i));
      for (int i = 0; i < 14; i++)
        mean = plan.kaon(cycle + i, round == 0 ? 8'hFD : 8'hBF, 1, -100);
    end
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);

    // Seeds whose low five time bits wrap inside their window, each followed
    // two cycles later by lone hits 69 to 75 units after it. Over the 160
    // periods the seeds take lanes 0 to 4 and every history slot. With four
    // lone hits in front, the last hit of a seed comes in the next cycle.
    begin_plan(340);
    reference = plan.time_of(10);
    plan.origin = plan.origin + (((reference + 16'd2560 + 16'h3FFF) & 16'hC000) - 16'd2560 - reference);
    for (int period = 0; period < 160; period++) begin
      cycle = 10 + 2 * period;
      reference = plan.time_of(cycle) + 16'd28;
      probes = period % 5;
      for (int i = 0; i < probes; i++)
        plan.hit(cycle, i, reference - 16'd59 + 16'(2 * i));
      mask = '0;
      for (int i = 0; i < 5; i++) begin
        octant = (probes + i) % 8;
        plan.hit(probes + i < 8 ? cycle : cycle + 1, octant, reference + 16'(i < 2 ? 2 * i : i + 2));
        mask[octant] = 1'b1;
      end
      plan.cluster(cycle, reference, 5, 17, mask);
    end
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);

    // Tracks in 15 of every 16 cycles, each 16 cycles ahead of its kaon, and
    // no candidate for 300 cycles. The kaons that follow are held back by a
    // busy octant and written late, and each must still find its track
    // behind the backlog. The gaps keep at most 32 tracks within 2 MATCH_DIST
    // plus 32 cycles.
    write_register(MATCH_DIST, 32'd20);
    begin_plan(520);
    for (int i = 0; i < 480; i++)
      if (i % 16 != 1 || (i >= 284 && (i - 284) % 3 == 0))
        plan.track(i, plan.time_of(i + 16) + 16'd32, 13'(i));
    cycle = 300;
    for (int i = 0; i < 40; i++)
      plan.hit(cycle + i, 7, plan.time_of(cycle) - 16'd640 + 16'(i));
    for (int i = 0; i < 36; i += 3) begin
      reference = plan.time_of(cycle + i) + 16'd30;
      for (octant = 0; octant < 6; octant++)
        plan.hit(cycle + i, octant, reference + 16'(octant));
      plan.cluster(cycle + i, reference, 6, 15, 8'h3F, cycle + i - 16);
    end
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);
    write_register(MATCH_DIST, 32'd64);

    // nothing is accepted while run is low
    write_register(CTRL, 32'h0);
    begin_plan(60);
    plan.hit(10, 0, plan.time_of(10));
    plan.hit(11, 0, plan.time_of(10) - 16'd200);
    plan.track(12, plan.time_of(10), 13'd99);
    plan.track(13, plan.time_of(10) - 16'd300, 13'd98);
    mean = plan.kaon(20, 8'hFF, 1, 0);
    // with run low the kaon must not come out
    plan.candidates.delete();
    start_plan();
    finish_plan(120);
    check_counters(late, full, 0, track_drop);
    write_register(CTRL, 32'h1);
    begin_plan(200);
    plan.traffic(20, 100, 8'hFF);
    start_plan();
    finish_plan(120);
    contract_wrap();
  endtask

  // Track order and distance across the wrap of the 16-bit time, after the
  // order reference has lapsed. Steps of +32767 units are accepted and steps
  // of -1 and -32768 units are dropped. The kaon straddles the wrap and its
  // nearest track lies on the other side of it.
  task automatic contract_wrap();
    logic [15:0] seed;
    logic [15:0] mean;
    logic [15:0] near;
    logic [15:0] far;

    write_register(TRACK_DROP_COUNT, 32'h0);
    write_register(CAND_DROP_COUNT, 32'h0);
    core_wait(300);
    begin_plan(200);
    seed = plan.time_of(30);
    plan.origin = plan.origin + (16'hFFFD - seed);
    seed = plan.time_of(30);
    mean = seed + 16'd2;
    near = mean + 16'd5;
    plan.track(20, mean - 16'd100, 13'd1001);
    plan.track(21, mean - 16'd101, 13'd1002);
    plan.track(22, near, 13'd1003);
    for (int octant = 0; octant < 6; octant++)
      plan.hit(30, octant, seed + 16'(octant));
    plan.cluster(30, seed, 6, 15, 8'h3F, 1003);
    far = near + 16'h7FFF;
    plan.track(60, far, 13'd1004);
    plan.track(61, far + 16'h8000, 13'd1005);
    plan.track(62, far + 16'd1, 13'd1006);
    start_plan();
    finish_plan(120);
    check_counters(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'd2);
  endtask

  // LATE CANDIDATES
  // Tracks in 15 of every 16 cycles, each 16 cycles ahead of its kaon. One
  // octant delivers a hit in every cycle of the burst and holds the
  // kaons behind it in the order unit, so they are written late. A kaon
  // that leaves must carry its track; one that does not is counted.
  task automatic late_burst(int burst, int kaons, int must_leave);
    logic [15:0] reference;
    logic [31:0] dropped;
    int cycle;
    int seen;
    int planned;

    begin_plan(560);
    for (int i = 0; i < 520; i++)
      if (i % 16 != 1 || (i >= 284 && (i - 284) % 3 == 0))
        plan.track(i, plan.time_of(i + 16) + 16'd32, 13'(i));
    cycle = 300;
    for (int i = 0; i < burst; i++)
      plan.hit(cycle + i, 7, plan.time_of(cycle) - 16'd640 + 16'(i));
    planned = 0;
    for (int i = 0; i < 3 * kaons; i += 3) begin
      reference = plan.time_of(cycle + i) + 16'd30;
      for (int octant = 0; octant < 6; octant++)
        plan.hit(cycle + i, octant, reference + 16'(octant));
      plan.cluster(cycle + i, reference, 6, 15, 8'h3F, cycle + i - 16);
      planned++;
    end
    // a late candidate may take any of its four output cycles
    for (int i = 0; i < planned; i++) begin
      candidate_t entry;
      entry = plan.candidates[i];
      entry.optional = 1'b1;
      plan.candidates[i] = entry;
      for (int spare = 1; spare <= 3; spare++) begin
        entry.cycle++;
        plan.candidates.push_back(entry);
      end
    end
    seen = candidates_seen;
    start_plan();
    finish_plan(120);
    seen = candidates_seen - seen;
    read_register(CAND_DROP_COUNT, dropped);
    $display("burst of %0d cycles: %0d of %0d candidates leave, %0d dropped", burst, seen, planned, dropped);
    if (int'(dropped) + seen != planned)
      fail($sformatf("burst of %0d cycles: %0d of %0d candidates leave, CAND_DROP_COUNT %0d", burst,
                     seen, planned, dropped));
    if (seen < must_leave)
      fail($sformatf("burst of %0d cycles: only %0d candidates leave", burst, seen));
    write_register(CAND_DROP_COUNT, 32'h0);
  endtask

  task automatic test_late();
    make_directed_cal();
    load_cal();
    write_register(MATCH_DIST, 32'd20);
    write_register(CTRL, 32'h1);
    for (int burst = 40; burst <= 64; burst += 4)
      late_burst(burst, 12, burst <= 44 ? 12 : 1);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_path))
      case_path = "";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0)
      random_state = 1;
    plan = new();
    plan.state = random_next() | 32'h1;
    plan.origin = 16'(random_next());
    link_delay = 0;
    for (int i = 0; i < 2048; i++) begin
      cal_word[i] = 32'h0;
      cal_used[i] = 1'b0;
    end

    // random start state, then both resets held exactly the minimum
    #1;
    garbage = 1'b1;
    repeat (8) begin
      @(posedge fab_clk);
      #(DRIVE);
      ahb_hsel = 1'(random_next());
      ahb_htrans = 2'(random_next());
      ahb_haddr = 16'(random_next());
      ahb_hwrite = 1'(random_next());
      ahb_hsize = 3'(random_next());
      ahb_hwdata = random_next();
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = WORD;
    garbage = 1'b0;
    reset_both();
    if (test_name != "resets")
      fab_wait(4);

    case (test_name)
      "workload", "random": begin
        if (case_path == "")
          fail("no +case given");
        else begin
          run_case();
          if (test_name == "random" && $value$plusargs("next=%s", next_path))
            next_case(next_path);
        end
      end
      "sustained": test_sustained();
      "tables": test_tables();
      "log": test_log();
      "resets": test_resets();
      "contract": test_contract();
      "late": test_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(100);
    finish_run();
  end

endmodule
