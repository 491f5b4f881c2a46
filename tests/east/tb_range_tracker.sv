module tb_range_tracker;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic [RANGES-1:0] range_start;
  logic              res_valid [BANKS];
  logic              res_request [BANKS];
  logic [1:0]        res_probe_range [BANKS];
  logic              res_probe_last [BANKS];
  logic [RANGES-1:0] mark;
  logic [RANGES-1:0] trk_marked;
  logic [RANGES-1:0] line_marked;
  logic [RANGES-1:0] range_active;
  logic [RANGES-1:0] range_done;
  logic [31:0]       range_progress [RANGES];

  range_tracker dut (.*);

  int errors;
  int expected_progress [RANGES];
  int mark_pulses [RANGES];
  int hold_marked [RANGES];
  int dones;

  task automatic quiet();
    range_start = '0;
    for (int b = 0; b < BANKS; b++) begin
      res_valid[b] = 1'b0;
      res_request[b] = 1'b0;
      res_probe_last[b] = 1'b0;
      res_probe_range[b] = '0;
    end
  endtask

  // marked entries stay for a while after a mark pulse
  always @(posedge clk) begin
    for (int r = 0; r < RANGES; r++) begin
      if (mark[r]) begin
        mark_pulses[r]++;
        hold_marked[r] = 1 + ($urandom % 40);
      end else if (hold_marked[r] > 0) begin
        hold_marked[r]--;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      trk_marked[r] = hold_marked[r] > 0 && (hold_marked[r] % 2 == 0);
      line_marked[r] = hold_marked[r] > 0;
    end
  end

  // one range operation: probes of other ranges and requests mixed in, last probes apart
  task automatic sweep(int r, int groups);
    bit last_sent [BANKS];
    int cycles;
    @(negedge clk);
    quiet();
    range_start[r] = 1'b1;
    expected_progress[r] = 0;
    @(negedge clk);
    quiet();
    if (!range_active[r] || range_done[r]) begin
      $display("ERROR range %0d not active after start", r);
      errors++;
    end
    for (int b = 0; b < BANKS; b++) last_sent[b] = 0;
    cycles = 0;
    while (!(last_sent[0] && last_sent[1] && last_sent[2] && last_sent[3])) begin
      @(negedge clk);
      quiet();
      for (int b = 0; b < BANKS; b++) begin
        if (($urandom % 100) < 60) begin
          res_valid[b] = 1'b1;
          if (($urandom % 100) < 20) begin
            res_request[b] = 1'b1;
            res_probe_range[b] = 2'(r);
            res_probe_last[b] = 1'b1;
          end else if (($urandom % 100) < 20) begin
            res_probe_range[b] = 2'(r + 1);
          end else if (!last_sent[b]) begin
            res_probe_range[b] = 2'(r);
            expected_progress[r]++;
            if (cycles > groups && ($urandom % 4) == 0) begin
              res_probe_last[b] = 1'b1;
              last_sent[b] = 1;
            end
          end else begin
            res_valid[b] = 1'b0;
          end
        end
      end
      cycles++;
      if (mark_pulses[r] != 0 || range_done[r]) begin
        $display("ERROR range %0d marked or done before its last probes", r);
        errors++;
      end
    end
    @(negedge clk);
    quiet();
    repeat (200) begin
      @(negedge clk);
      if (range_done[r]) break;
    end
    if (!range_done[r] || range_active[r] || mark_pulses[r] != 1 || hold_marked[r] != 0) begin
      $display("ERROR range %0d done %0b active %0b marks %0d", r, range_done[r], range_active[r], mark_pulses[r]);
      errors++;
    end
    if (range_progress[r] != 32'(expected_progress[r])) begin
      $display("ERROR range %0d progress %0d expected %0d", r, range_progress[r], expected_progress[r]);
      errors++;
    end
    mark_pulses[r] = 0;
    dones++;
  endtask

  initial begin
    errors = 0;
    dones = 0;
    quiet();
    for (int r = 0; r < RANGES; r++) begin
      mark_pulses[r] = 0;
      hold_marked[r] = 0;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (range_active != '0 || range_done != '0) begin
      $display("ERROR ranges not idle after reset");
      errors++;
    end
    for (int k = 0; k < 200; k++) sweep(k % 4, $urandom % 30);

    // a start while active is ignored: progress keeps counting
    @(negedge clk);
    range_start = 4'b0001;
    @(negedge clk);
    quiet();
    res_valid[0] = 1'b1;
    res_probe_range[0] = 2'd0;
    @(negedge clk);
    quiet();
    range_start = 4'b0001;
    @(negedge clk);
    quiet();
    @(negedge clk);
    if (range_progress[0] != 32'd1) begin
      $display("ERROR start while active restarted the count (%0d)", range_progress[0]);
      errors++;
    end

    if (errors == 0 && dones == 200) $display("PASS tb_range_tracker");
    else $display("FAIL tb_range_tracker errors %0d", errors);
    $finish;
  end

endmodule
