`timescale 1ps/1ps

module reset_tb;
  import juliaca_pkg::*;

  localparam int MESH_HALF = 435;
  localparam int RING_HALF = 2000;
  localparam int RESET_CYCLES = 16;
  localparam int MESH_CYCLES = 900;
  localparam logic [5:0] NODE = 6'd5;

  // Outputs are first checked after this many rising edges of their clock under reset, because a reset reaches
  // its domain through a synchronizer of four flops, which times its assertion too.
  localparam int SETTLE_EDGES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  always #MESH_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // link inputs
  logic                  rxlinkactivereq = 1'b0;
  logic                  txlinkactiveack = 1'b0;
  logic                  txsnp_lcrdv = 1'b0;
  logic                  txreq_lcrdv = 1'b0;
  logic                  txdat_lcrdv = 1'b0;
  logic                  ring_in_valid = 1'b0;
  logic [RING_W-1:0]     ring_in_data = 'x;

  // control outputs
  wire                   rxlinkactiveack;
  wire                   rxreq_lcrdv;
  wire                   rxrsp_lcrdv;
  wire                   rxdat_lcrdv;
  wire                   txlinkactivereq;
  wire                   txsnp_flitv;
  wire                   txreq_flitv;
  wire                   txdat_flitv;
  wire                   tagres_valid;
  wire                   ring_out_valid;

  // data outputs, which may be unknown while their valid is low
  wire [TAGRES_W-1:0]    tagres_data;
  wire [SNP_FLIT_W-1:0]  txsnp_flit;
  wire [REQ_FLIT_W-1:0]  txreq_flit;
  wire [DAT_FLIT_W-1:0]  txdat_flit;
  wire [RING_W-1:0]      ring_out_data;

  // scan_out is not checked, since it carries the chains only in shift
  wire [23:0]            scan_out;

  // Receive flits stay unknown, since their valid is low throughout.
  juliaca dut (
    .rxlinkactivereq (rxlinkactivereq),
    .rxlinkactiveack (rxlinkactiveack),
    .rxreq_flitv     (1'b0),
    .rxreq_flit      ('x),
    .rxreq_lcrdv     (rxreq_lcrdv),
    .rxrsp_flitv     (1'b0),
    .rxrsp_flit      ('x),
    .rxrsp_lcrdv     (rxrsp_lcrdv),
    .rxdat_flitv     (1'b0),
    .rxdat_flit      ('x),
    .rxdat_lcrdv     (rxdat_lcrdv),
    .txlinkactivereq (txlinkactivereq),
    .txlinkactiveack (txlinkactiveack),
    .tagres_valid    (tagres_valid),
    .tagres_data     (tagres_data),
    .txsnp_flitv     (txsnp_flitv),
    .txsnp_flit      (txsnp_flit),
    .txsnp_lcrdv     (txsnp_lcrdv),
    .txreq_flitv     (txreq_flitv),
    .txreq_flit      (txreq_flit),
    .txreq_lcrdv     (txreq_lcrdv),
    .txdat_flitv     (txdat_flitv),
    .txdat_flit      (txdat_flit),
    .txdat_lcrdv     (txdat_lcrdv),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .strap_hn_id     (NODE),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // control outputs of each domain
  localparam int MESH_CONTROLS = 9;
  localparam string MESH_NAMES [MESH_CONTROLS] = '{"rxlinkactiveack", "rxreq_lcrdv", "rxrsp_lcrdv", "rxdat_lcrdv",
      "txlinkactivereq", "txsnp_flitv", "txreq_flitv", "txdat_flitv", "tagres_valid"};
  wire [MESH_CONTROLS-1:0] mesh_controls = {tagres_valid, txdat_flitv, txreq_flitv, txsnp_flitv, txlinkactivereq,
      rxdat_lcrdv, rxrsp_lcrdv, rxreq_lcrdv, rxlinkactiveack};

  // each data output with its valid
  localparam int DATA_OUTPUTS = 5;
  localparam string DATA_NAMES [DATA_OUTPUTS] = '{"tagres_data", "txsnp_flit", "txreq_flit", "txdat_flit",
      "ring_out_data"};

  // faults and samples per item
  int mesh_reset_faults [MESH_CONTROLS];
  int mesh_reset_samples [MESH_CONTROLS];
  int mesh_run_faults [MESH_CONTROLS];
  int mesh_run_samples [MESH_CONTROLS];
  int ring_reset_faults;
  int ring_reset_samples;
  int ring_run_faults;
  int ring_run_samples;
  int data_faults [DATA_OUTPUTS];
  int data_samples [DATA_OUTPUTS];
  string first_fault [string];

  function automatic void note(string item, string text);
    if (!first_fault.exists(item))
      first_fault[item] = $sformatf("%s at %0t ps", text, $time);
  endfunction

  // reset sequence: both resets fall from unknown before the first clock edge, with the clocks running, and
  // each is released after 16 cycles of its own clock
  int mesh_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  bit mesh_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    #100;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(MESH_HALF / 3);
    rst_n = 1'b1;
    mesh_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RING_HALF / 3);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

`ifdef RESET_RTL_START
  // RTL runs only. An RTL simulator takes "if (!rst_n)" with an unknown rst_n as false, so in the two edges
  // before a synchronizer's two plain stages settle every register takes its next-state branch from inputs that
  // are known, and a register without a reset would leave them known. The plain stages are therefore held at
  // their reset value from the start until those two edges have passed under reset; a register without a reset
  // then stays unknown. The netlist runs start every flop unknown and need no such hold.
  initial begin
    force dut.u_mesh_reset.meta_assert_n = 1'b0;
    force dut.u_mesh_reset.assert_n = 1'b0;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    #1;
    release dut.u_mesh_reset.meta_assert_n;
    release dut.u_mesh_reset.assert_n;
  end

  initial begin
    force dut.u_ring_reset.meta_assert_n = 1'b0;
    force dut.u_ring_reset.assert_n = 1'b0;
    wait (ring_rst_n === 1'b0);
    repeat (2) @(posedge ring_clk);
    #1;
    release dut.u_ring_reset.meta_assert_n;
    release dut.u_ring_reset.assert_n;
  end
`endif

  always @(posedge clk)
    if (rst_n === 1'b0)
      mesh_edges_in_reset++;

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b0)
      ring_edges_in_reset++;

  // mesh outputs, sampled in the middle of each cycle: low while rst_n is held, known after it is released
  always @(negedge clk) begin
    for (int i = 0; i < MESH_CONTROLS; i++) begin
      if (!mesh_released && mesh_edges_in_reset >= SETTLE_EDGES) begin
        mesh_reset_samples[i]++;
        if (mesh_controls[i] !== 1'b0) begin
          mesh_reset_faults[i]++;
          note({MESH_NAMES[i], " in reset"}, $sformatf("%b", mesh_controls[i]));
        end
      end
      if (mesh_released) begin
        mesh_run_samples[i]++;
        if ($isunknown(mesh_controls[i])) begin
          mesh_run_faults[i]++;
          note({MESH_NAMES[i], " after reset"}, $sformatf("%b", mesh_controls[i]));
        end
      end
    end
    check_data(0, tagres_valid, $isunknown(tagres_data));
    check_data(1, txsnp_flitv, $isunknown(txsnp_flit));
    check_data(2, txreq_flitv, $isunknown(txreq_flit));
    check_data(3, txdat_flitv, $isunknown(txdat_flit));
  end

  // ring output, in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (!ring_released && ring_edges_in_reset >= SETTLE_EDGES) begin
      ring_reset_samples++;
      if (ring_out_valid !== 1'b0) begin
        ring_reset_faults++;
        note("ring_out_valid in reset", $sformatf("%b", ring_out_valid));
      end
    end
    if (ring_released) begin
      ring_run_samples++;
      if ($isunknown(ring_out_valid)) begin
        ring_run_faults++;
        note("ring_out_valid after reset", $sformatf("%b", ring_out_valid));
      end
    end
    check_data(4, ring_out_valid, $isunknown(ring_out_data));
  end

  function automatic void check_data(int index, logic valid, bit unknown);
    if (valid === 1'b1) begin
      data_samples[index]++;
      if (unknown) begin
        data_faults[index]++;
        note({DATA_NAMES[index], " when valid"}, "unknown bits");
      end
    end
  endfunction

  // the transmit side's partner acknowledges activation and returns four credits on each channel
  always @(posedge clk) begin
    txlinkactiveack <= txlinkactivereq;
  end

  int tx_credits_sent = 0;

  always @(posedge clk) begin
    if (txlinkactiveack && tx_credits_sent < 8) begin
      {txsnp_lcrdv, txreq_lcrdv, txdat_lcrdv} <= {3{tx_credits_sent[0] == 1'b0}};
      tx_credits_sent <= tx_credits_sent + 1;
    end else begin
      {txsnp_lcrdv, txreq_lcrdv, txdat_lcrdv} <= 3'b000;
    end
  end

  // the receive side is asked to activate once the transmit side has come up
  always @(posedge clk)
    if (txlinkactivereq === 1'b1)
      rxlinkactivereq <= 1'b1;

  // ring traffic: one packet for another node, then a read of STATUS at this node
  int init_cycle = -1;
  int mesh_cycle = 0;
  bit forwarded = 1'b0;
  bit answered = 1'b0;
  logic [RING_W-1:0] response;

  always @(posedge clk) begin
    mesh_cycle++;
    if (init_cycle < 0 && txlinkactivereq === 1'b1)
      init_cycle = mesh_cycle;
  end

  task automatic ring_send(logic [RING_W-1:0] packet);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      if (ring_out_data[47:42] == NODE + 6'd1 && !ring_out_data[40])
        forwarded = 1'b1;
      if (ring_out_data[47:42] == NODE && ring_out_data[40]) begin
        answered = 1'b1;
        response = ring_out_data;
      end
    end

  initial begin
    wait (init_cycle >= 0 && ring_released);
    ring_send({NODE + 6'd1, 1'b0, 1'b0, 1'b0, 7'h01, 32'h0000_0000});
    repeat (4) @(posedge ring_clk);
    ring_send({NODE, 1'b0, 1'b0, 1'b0, 7'h01, 32'h0000_0000});
  end

  // results
  initial begin
    int failed;

    repeat (MESH_CYCLES) @(posedge clk);
    failed = 0;
    for (int i = 0; i < MESH_CONTROLS; i++) begin
      report({MESH_NAMES[i], " in reset"}, mesh_reset_samples[i], mesh_reset_faults[i], failed);
      report({MESH_NAMES[i], " after reset"}, mesh_run_samples[i], mesh_run_faults[i], failed);
    end
    report("ring_out_valid in reset", ring_reset_samples, ring_reset_faults, failed);
    report("ring_out_valid after reset", ring_run_samples, ring_run_faults, failed);
    for (int i = 0; i < DATA_OUTPUTS; i++) begin
      if (data_samples[i] == 0)
        $display("UNTESTED %s when valid: the valid never rose", DATA_NAMES[i]);
      else
        report({DATA_NAMES[i], " when valid"}, data_samples[i], data_faults[i], failed);
    end

    // the run reached the states in which the outputs above leave their reset values
    if (init_cycle < 0) begin
      $display("FAIL initialization: txlinkactivereq never rose");
      failed++;
    end else begin
      $display("PASS initialization: txlinkactivereq rose %0d cycles after the mesh reset was released",
               init_cycle - RESET_CYCLES);
    end
    if (rxlinkactiveack !== 1'b1) begin
      $display("FAIL receive activation: rxlinkactiveack is %b at the end", rxlinkactiveack);
      failed++;
    end else begin
      $display("PASS receive activation: rxlinkactiveack is high at the end");
    end
    if (!forwarded || !answered || $isunknown(response) || response[39]) begin
      $display("FAIL ring traffic: forwarded %b, answered %b, response %h", forwarded, answered, response);
      failed++;
    end else begin
      $display("PASS ring traffic: STATUS reads %h", response[31:0]);
    end

    if (failed != 0) begin
      $display("FAIL reset: %0d items", failed);
      $fatal(1);
    end
    $display("PASS reset: no control output unknown");
    $finish;
  end

  function automatic void report(string item, int samples, int faults, inout int failed);
    if (samples == 0) begin
      $display("FAIL %s: never sampled", item);
      failed++;
    end else if (faults != 0) begin
      $display("FAIL %s: %0d of %0d samples, first %s", item, faults, samples, first_fault[item]);
      failed++;
    end else begin
      $display("PASS %s: %0d samples", item, samples);
    end
  endfunction

endmodule
