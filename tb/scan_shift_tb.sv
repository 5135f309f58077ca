// Shifts a pseudo-random pattern through every scan chain of the layout netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;             // shift clock from the tester
  localparam int HISTORY = 16384;          // longest chain the bench can follow

  // DUT
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  btag dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .hit_valid     (8'h00),
    .hit_data      (256'd0),
    .trk_valid     (1'b0),
    .trk_data      (64'd0),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int observe;
  int cycles;
  int errors;

  logic [CHAINS-1:0] sent [HISTORY];
  logic [31:0]       lfsr [CHAINS];
  int                seen [CHAINS];
  int                wrong [CHAINS];
  int                watch [CHAINS];

  initial begin
    string name;
    int longest;

    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      seen[chain] = 0;
      wrong[chain] = 0;
    end

    // Each chain is watched for as many cycles as it is long, unless
    // +observe sets a count.
    if (!$value$plusargs("observe=%d", observe))
      observe = 0;
    if (longest >= HISTORY) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flip-flops is longer than the bench follows", longest);
      $fatal(1);
    end
    cycles = longest + (observe > 0 ? observe : longest);

    for (int chain = 0; chain < CHAINS; chain++)
      watch[chain] = observe > 0 ? observe : length[chain];

    // SHIFT
    // Edge k takes the bit driven before it into the first flip-flop, so the
    // bit shows at scan_out just before edge k + length.
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      #(PERIOD / 2);
      core_clk = 1'b0;
      fab_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[edge_index % HISTORY] = scan_in;
      #(PERIOD / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index > length[chain] && seen[chain] < watch[chain]) begin
          seen[chain]++;
          if (scan_out[chain] !== sent[(edge_index - length[chain]) % HISTORY][chain]) begin
            if (wrong[chain] < 4)
              $display("chain %0d: scan_out %b before edge %0d, %b was sent %0d edges earlier",
                       chain, scan_out[chain], edge_index, sent[(edge_index - length[chain]) % HISTORY][chain],
                       length[chain]);
            wrong[chain]++;
          end
        end
      end
      #1;
      core_clk = 1'b1;
      fab_clk = 1'b1;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %s, %0d flip-flops, %0d of %0d bits right at scan_out after exactly %0d cycles",
               chain, chain < 8 ? "core_clk" : "fab_clk", length[chain], seen[chain] - wrong[chain],
               seen[chain], length[chain]);
      if (wrong[chain] > 0 || seen[chain] < watch[chain])
        errors++;
    end
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
