`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 24;
  localparam int RING_CHAIN = 23;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run at 100 MHz, ring_clk 3 ns behind clk, because the two clocks are unrelated.
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  // a run that stops short of its last cycle fails
  initial begin
    #(10 * (MAX_CYCLES + 16));
    $fatal(1, "FAIL scan shift: the run did not end");
  end

  juliaca dut (
    .rxlinkactivereq (1'b0),
    .rxlinkactiveack (),
    .rxreq_flitv     (1'b0),
    .rxreq_flit      ('0),
    .rxreq_lcrdv     (),
    .rxrsp_flitv     (1'b0),
    .rxrsp_flit      ('0),
    .rxrsp_lcrdv     (),
    .rxdat_flitv     (1'b0),
    .rxdat_flit      ('0),
    .rxdat_lcrdv     (),
    .txlinkactivereq (),
    .txlinkactiveack (1'b0),
    .tagres_valid    (),
    .tagres_data     (),
    .txsnp_flitv     (),
    .txsnp_flit      (),
    .txsnp_lcrdv     (1'b0),
    .txreq_flitv     (),
    .txreq_flit      (),
    .txreq_lcrdv     (1'b0),
    .txdat_flitv     (),
    .txdat_flit      (),
    .txdat_lcrdv     (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .strap_hn_id     (6'd0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int expected_length [CHAINS];
  int cycles = 0;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int step [CHAINS];
  int finished = 0;

  // expected lengths, one line per chain: index and length
  initial begin
    string path;
    int file;
    int index;
    int length;
    int longest;
    int loaded;

    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++)
      expected_length[chain] = -1;
    loaded = 0;
    while ($fscanf(file, "%d %d", index, length) == 2) begin
      if (index < 0 || index >= CHAINS || length < 1 || expected_length[index] != -1)
        $fatal(1, "bad line in %s: chain %0d length %0d", path, index, length);
      expected_length[index] = length;
      loaded++;
    end
    $fclose(file);
    if (loaded != CHAINS)
      $fatal(1, "%s gives %0d chains, wanted %0d", path, loaded, CHAINS);

    // every chain is filled from scan_in and then read for one more chain length
    longest = 0;
    foreach (expected_length[chain])
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    if (2 * longest + 64 > MAX_CYCLES)
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    cycles = 2 * longest + 64;
  end

  // Each chain gets bits hashed from its own index and the step, so that no chain's sequence is a shifted
  // copy of another's, which one LFSR with different seeds would give.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] value;
    value = 32'(chain) * 32'h9e37_79b9 + 32'(index);
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  // the falling edge samples scan_out, which the last rising edge set, and then drives the next bit
  task automatic shift(int chain);
    if (cycles == 0 || step[chain] > cycles)
      return;
    if (step[chain] == cycles) begin
      finished++;
      step[chain]++;
      return;
    end
    seen[chain][step[chain]] = scan_out[chain];
    sent[chain][step[chain]] = pattern_bit(chain, step[chain]);
    scan_in[chain] = sent[chain][step[chain]];
    step[chain]++;
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    if (chain == RING_CHAIN) begin : g_ring
      always @(negedge ring_clk) shift(chain);
    end else begin : g_mesh
      always @(negedge clk) shift(chain);
    end
  end

  // scan_out at step t must equal scan_in at step t - length, inverted or not, from step length on
  function automatic bit follows(int chain, int delay, logic inverted);
    if ($isunknown(inverted))
      return 1'b0;
    for (int t = delay; t < cycles; t++)
      if ($isunknown(seen[chain][t]) || seen[chain][t] !== (sent[chain][t - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failed;
    int measured;
    logic inverted;
    string verdict;

    wait (cycles != 0);
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = expected_length[chain];
      inverted = seen[chain][length] ^ sent[chain][0];
      if (follows(chain, length, inverted)) begin
        verdict = "PASS";
        measured = length;
      end else begin
        verdict = "FAIL";
        failed++;
        inverted = 1'bx;
        measured = -1;
        for (int delay = 1; delay < cycles - 256 && measured < 0; delay++)
          for (int polarity = 0; polarity < 2; polarity++)
            if (measured < 0 && follows(chain, delay, polarity[0])) begin
              measured = delay;
              inverted = polarity[0];
            end
      end
      $display("%s chain %0d: %s, %0d flops, measured %s, inverted %s", verdict, chain,
               chain == RING_CHAIN ? "ring_clk" : "clk", length, measured < 0 ? "none" : $sformatf("%0d", measured),
               inverted === 1'b1 ? "yes" : inverted === 1'b0 ? "no" : "-");
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
