`timescale 1ns/1ps

module juliaca_status_tb;
  import juliaca_pkg::*;

  localparam logic [5:0] HN_ID = 6'd9;
  localparam logic [6:0] REQUESTER = 7'd3;
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 20;

  real  period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic                  rxlinkactivereq = 1'b0;
  logic                  rxlinkactiveack;
  logic                  rxreq_flitv = 1'b0;
  logic [REQ_FLIT_W-1:0] rxreq_flit = '0;
  logic                  rxreq_lcrdv;
  logic                  rxrsp_flitv = 1'b0;
  logic [RSP_FLIT_W-1:0] rxrsp_flit = '0;
  logic                  rxrsp_lcrdv;
  logic                  rxdat_flitv = 1'b0;
  logic [DAT_FLIT_W-1:0] rxdat_flit = '0;
  logic                  rxdat_lcrdv;
  logic                  txlinkactivereq;
  logic                  txlinkactiveack = 1'b0;
  logic                  tagres_valid;
  logic [TAGRES_W-1:0]   tagres_data;
  logic                  txsnp_flitv;
  logic [SNP_FLIT_W-1:0] txsnp_flit;
  logic                  txreq_flitv;
  logic [REQ_FLIT_W-1:0] txreq_flit;
  logic                  txdat_flitv;
  logic [DAT_FLIT_W-1:0] txdat_flit;
  logic                  ring_in_valid = 1'b0;
  logic [RING_W-1:0]     ring_in_data = '0;
  logic                  ring_out_valid;
  logic [RING_W-1:0]     ring_out_data;
  logic [23:0]           scan_out;

  juliaca dut (
    .rxlinkactivereq (rxlinkactivereq),
    .rxlinkactiveack (rxlinkactiveack),
    .rxreq_flitv     (rxreq_flitv),
    .rxreq_flit      (rxreq_flit),
    .rxreq_lcrdv     (rxreq_lcrdv),
    .rxrsp_flitv     (rxrsp_flitv),
    .rxrsp_flit      (rxrsp_flit),
    .rxrsp_lcrdv     (rxrsp_lcrdv),
    .rxdat_flitv     (rxdat_flitv),
    .rxdat_flit      (rxdat_flit),
    .rxdat_lcrdv     (rxdat_lcrdv),
    .txlinkactivereq (txlinkactivereq),
    .txlinkactiveack (txlinkactiveack),
    .tagres_valid    (tagres_valid),
    .tagres_data     (tagres_data),
    .txsnp_flitv     (txsnp_flitv),
    .txsnp_flit      (txsnp_flit),
    .txsnp_lcrdv     (1'b0),
    .txreq_flitv     (txreq_flitv),
    .txreq_flit      (txreq_flit),
    .txreq_lcrdv     (1'b0),
    .txdat_flitv     (txdat_flitv),
    .txdat_flit      (txdat_flit),
    .txdat_lcrdv     (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .strap_hn_id     (HN_ID),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8696;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.9;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // failures

  longint cycle = 0;
  int     errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // link credits held by the bench

  int   req_credits = 0;
  int   rsp_credits = 0;
  int   dat_credits = 0;
  logic ack_before = 1'b0;
  bit   watching = 1'b0;
  bit   in_reset = 1'b0;

  always @(posedge clk) begin
    if (watching && (rxreq_lcrdv || rxrsp_lcrdv || rxdat_lcrdv) && !ack_before)
      fail("credit granted while rxlinkactiveack was low in the cycle before");
    if (rxreq_lcrdv) req_credits++;
    if (rxrsp_lcrdv) rsp_credits++;
    if (rxdat_lcrdv) dat_credits++;
    if (req_credits > RXREQ_CREDITS || rsp_credits > RXRSP_CREDITS || dat_credits > RXDAT_CREDITS)
      fail($sformatf("credits above the full count: req %0d rsp %0d dat %0d", req_credits, rsp_credits, dat_credits));
    ack_before = rxlinkactiveack;
  end

  // quiet outputs

  always @(negedge clk) begin
    if (in_reset && {rxlinkactiveack, rxreq_lcrdv, rxrsp_lcrdv, rxdat_lcrdv, txlinkactivereq,
                     tagres_valid, txsnp_flitv, txreq_flitv, txdat_flitv} != '0)
      fail("output high while the mesh domain is in reset");
    if (watching && (tagres_valid || txsnp_flitv || txreq_flitv || txdat_flitv))
      fail("tag result or transmit flit with no request outstanding");
  end

  // expected counts

  int dropped_sent = 0;
  int protocol_errors_sent = 0;

  function automatic bit rsp_opcode_used(input logic [4:0] opcode);
    return opcode inside {OP_RSP_LCRDRETURN, OP_SNPRESP, OP_COMPACK, OP_COMP, OP_SNPRESPFWDED};
  endfunction

  function automatic bit dat_opcode_used(input logic [3:0] opcode);
    return opcode inside {OP_DAT_LCRDRETURN, OP_SNPRESPDATA, OP_COPYBACKWRDATA, OP_SNPRESPDATAFWDED};
  endfunction

  function automatic logic [7:0] saturated(input int count);
    return count > 255 ? 8'd255 : 8'(count);
  endfunction

  // flits

  // Each call drives one cycle and leaves the flits up, so that calls run back to back; end_flits
  // lowers them.
  task automatic send_flits(input bit rsp_on, input logic [4:0] rsp_opcode,
                            input bit dat_on, input logic [3:0] dat_opcode,
                            input bit req_on = 1'b0, input logic [6:0] req_opcode = OP_REQ_LCRDRETURN);
    int waited;
    waited = 0;
    @(negedge clk);
    while ((rsp_on && rsp_credits == 0) || (dat_on && dat_credits == 0) || (req_on && req_credits == 0)) begin
      rxreq_flitv = 1'b0;
      rxrsp_flitv = 1'b0;
      rxdat_flitv = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no link credit came back (req %0d rsp %0d dat %0d)", req_credits, rsp_credits, dat_credits));
        return;
      end
      @(negedge clk);
    end

    rxrsp_flit = '0;
    rxrsp_flit[RSP_SRCID_LO +: RSP_SRCID_W] = REQUESTER;
    rxrsp_flit[RSP_TXNID_LO +: RSP_TXNID_W] = 12'(cycle);
    rxrsp_flit[RSP_OPCODE_LO +: RSP_OPCODE_W] = rsp_opcode;
    rxrsp_flitv = rsp_on;
    if (rsp_on) begin
      rsp_credits--;
      if (!rsp_opcode_used(rsp_opcode)) dropped_sent++;
    end

    rxdat_flit = '0;
    rxdat_flit[DAT_SRCID_LO +: DAT_SRCID_W] = REQUESTER;
    rxdat_flit[DAT_TXNID_LO +: DAT_TXNID_W] = 12'(cycle);
    rxdat_flit[DAT_OPCODE_LO +: DAT_OPCODE_W] = dat_opcode;
    rxdat_flit[DAT_DATA_LO +: DAT_DATA_W] = {16{32'hc0ffee00 + 32'(cycle)}};
    rxdat_flitv = dat_on;
    if (dat_on) begin
      dat_credits--;
      if (!dat_opcode_used(dat_opcode)) dropped_sent++;
    end

    rxreq_flit = '0;
    rxreq_flit[REQ_SRCID_LO +: REQ_SRCID_W] = REQUESTER;
    rxreq_flit[REQ_TXNID_LO +: REQ_TXNID_W] = 12'(cycle);
    rxreq_flit[REQ_OPCODE_LO +: REQ_OPCODE_W] = req_opcode;
    rxreq_flit[REQ_ADDR_LO +: REQ_ADDR_W] = {36'h0_0123_4560, line_offset(36'h0_0123_4560, HN_ID), 6'b0};
    rxreq_flitv = req_on;
    if (req_on) begin
      req_credits--;
      if (req_opcode == OP_PCRDRETURN) protocol_errors_sent++;
    end
  endtask

  task automatic end_flits();
    @(negedge clk);
    rxreq_flitv = 1'b0;
    rxrsp_flitv = 1'b0;
    rxdat_flitv = 1'b0;
  endtask

  task automatic wait_full_credits(input string step);
    int waited;
    waited = 0;
    while (!(req_credits == RXREQ_CREDITS && rsp_credits == RXRSP_CREDITS && dat_credits == RXDAT_CREDITS)) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: credits req %0d rsp %0d dat %0d, not all granted back", step, req_credits,
                       rsp_credits, dat_credits));
        return;
      end
    end
  endtask

  // register ring

  task automatic ring_access(input logic [6:0] address, input logic [31:0] data,
                             output logic [RING_W-1:0] response, output bit answered);
    int waited;
    waited = 0;
    answered = 1'b0;
    response = '0;
    @(negedge ring_clk);
    ring_in_data = {HN_ID, 1'b0, 1'b0, 1'b0, address, data};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (!(ring_out_valid && ring_out_data[40] && ring_out_data[47:42] == HN_ID)) begin
      waited++;
      if (waited > 100) begin
        fail($sformatf("ring read of %02h got no response", address));
        return;
      end
      @(negedge ring_clk);
    end
    response = ring_out_data;
    answered = 1'b1;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value, output bit good);
    logic [RING_W-1:0] response;
    bit answered;
    ring_access(address, 32'd0, response, answered);
    value = response[31:0];
    good = answered && !response[39] && !response[41] && response[38:32] == address;
    if (answered && !good)
      fail($sformatf("ring read of %02h answered with %012h (error, write or address wrong)", address, response));
  endtask

  task automatic expect_status(input string step);
    logic [31:0] value;
    logic [31:0] expected;
    bit good;
    repeat (10) @(negedge clk);
    expected = {saturated(protocol_errors_sent), saturated(dropped_sent), 16'h0007};
    read_register(ADDR_STATUS, value, good);
    if (!good) return;
    if (value !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h (dropped %0d for %0d, protocol errors %0d for %0d)", step,
                     value, expected, value[23:16], expected[23:16], value[31:24], expected[31:24]));
    else
      $display("cycle %0d %s: STATUS %08h", cycle, step, value);
  endtask

  // links

  task automatic bring_up(input longint released);
    int waited;
    bit early;
    waited = 0;
    early = 1'b0;
    rxlinkactivereq = 1'b1;
    while (!(rxlinkactiveack && txlinkactiveack && req_credits == RXREQ_CREDITS &&
             rsp_credits == RXRSP_CREDITS && dat_credits == RXDAT_CREDITS)) begin
      @(negedge clk);
      if (txlinkactivereq) txlinkactiveack = 1'b1;
      if ((rxlinkactiveack || txlinkactivereq) && cycle < released + 256 && !early) begin
        fail("link activation before initialization could have ended");
        early = 1'b1;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("links not in RUN with every credit: ack %0b/%0b, credits %0d %0d %0d", rxlinkactiveack,
                       txlinkactiveack, req_credits, rsp_credits, dat_credits));
        return;
      end
    end
    $display("cycle %0d links in RUN, %0d cycles after rst_n rose", cycle, cycle - released);
  endtask

  // The bench's transmitter and requester are reset with the mesh, as the block requires, so the
  // credits it held are dropped once the domain is in reset.
  task automatic mesh_reset();
    longint fell;
    logic [RING_W-1:0] response;
    bit answered;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    rxlinkactivereq = 1'b0;
    txlinkactiveack = 1'b0;
    fell = cycle;
    while (cycle < fell + 4) @(negedge clk);
    in_reset = 1'b1;
    req_credits = 0;
    rsp_credits = 0;
    dat_credits = 0;
    dropped_sent = 0;
    protocol_errors_sent = 0;

    // ring read in reset, after the ring side's synchronizer has seen it
    repeat (4) @(posedge ring_clk);
    ring_access(ADDR_STATUS, 32'h5a5a_0001, response, answered);
    if (answered && !(response[39] && response[38:32] == ADDR_STATUS && response[31:0] == 32'h5a5a_0001))
      fail($sformatf("ring read in mesh reset answered with %012h, expected error with the data echoed", response));
    else if (answered)
      $display("cycle %0d ring read in mesh reset answered with %012h", cycle, response);

    while (cycle < fell + 40) @(negedge clk);
    $display("cycle %0d rst_n released after %0d cycles low", cycle, cycle - fell);
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // sequence

  logic [4:0] rsp_unused [$];
  logic [3:0] dat_unused [$];

  initial begin
    logic [31:0] value;
    bit          good;
    longint      released;
    int          pairs;

    for (int op = 0; op < 32; op++) if (!rsp_opcode_used(5'(op))) rsp_unused.push_back(5'(op));
    for (int op = 0; op < 16; op++) if (!dat_opcode_used(4'(op))) dat_unused.push_back(4'(op));

    // power-on reset
    repeat (8) @(posedge clk);
    @(negedge clk);
    in_reset = 1'b1;
    watching = 1'b1;
    repeat (20) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    in_reset = 1'b0;
    released = cycle;
    bring_up(released);

    read_register(ADDR_ID, value, good);
    if (good && value !== {16'h4a43, 10'd0, HN_ID}) fail($sformatf("ID %08h", value));
    expect_status("after initialization");

    // single drops and a pair
    send_flits(1'b1, 5'h03, 1'b0, 4'h0);
    end_flits();
    expect_status("RSP opcode 3 dropped");
    send_flits(1'b0, 5'h00, 1'b1, 4'h4);
    end_flits();
    expect_status("DAT opcode 4 dropped");
    send_flits(1'b1, 5'h05, 1'b1, 4'h7);
    end_flits();
    expect_status("RSP and DAT dropped in one cycle");

    // credit returns are not drops
    send_flits(1'b1, OP_RSP_LCRDRETURN, 1'b1, OP_DAT_LCRDRETURN, 1'b1, OP_REQ_LCRDRETURN);
    send_flits(1'b1, OP_RSP_LCRDRETURN, 1'b0, 4'h0);
    send_flits(1'b0, 5'h00, 1'b1, OP_DAT_LCRDRETURN);
    end_flits();
    wait_full_credits("credit returns");
    expect_status("credit returns");

    // every unused opcode, back to back
    for (int k = 0; k < rsp_unused.size(); k++)
      send_flits(1'b1, rsp_unused[k], k < dat_unused.size(), k < dat_unused.size() ? dat_unused[k] : 4'h0);
    end_flits();
    expect_status($sformatf("%0d RSP and %0d DAT opcodes dropped", rsp_unused.size(), dat_unused.size()));

    // up to 253 in pairs, then one drop short of the top
    pairs = 0;
    while (dropped_sent + 2 <= 253) begin
      send_flits(1'b1, rsp_unused[pairs % rsp_unused.size()], 1'b1, dat_unused[pairs % dat_unused.size()]);
      pairs++;
    end
    end_flits();
    expect_status($sformatf("%0d pairs dropped", pairs));
    send_flits(1'b1, 5'h1f, 1'b0, 4'h0);
    end_flits();
    expect_status("one drop short of saturation");

    // saturation, reaching it with a pair from 254
    send_flits(1'b1, 5'h10, 1'b1, 4'hf);
    end_flits();
    expect_status("pair dropped at 254");
    for (int k = 0; k < 12; k++)
      send_flits(1'b1, rsp_unused[k], k % 3 != 0, dat_unused[k]);
    end_flits();
    expect_status("drops past saturation");

    // requester protocol errors
    send_flits(1'b0, 5'h00, 1'b0, 4'h0, 1'b1, OP_PCRDRETURN);
    end_flits();
    expect_status("PCrdReturn with no credit held");
    send_flits(1'b0, 5'h00, 1'b0, 4'h0, 1'b1, OP_PCRDRETURN);
    end_flits();
    expect_status("second PCrdReturn with no credit held");
    while (protocol_errors_sent < 254)
      send_flits(1'b0, 5'h00, 1'b0, 4'h0, 1'b1, OP_PCRDRETURN);
    end_flits();
    expect_status("PCrdReturns up to 254");
    repeat (4) send_flits(1'b0, 5'h00, 1'b0, 4'h0, 1'b1, OP_PCRDRETURN);
    end_flits();
    expect_status("PCrdReturns past saturation");

    // mesh reset clears both
    mesh_reset();
    released = cycle;
    bring_up(released);
    expect_status("after mesh reset");

    send_flits(1'b1, 5'h0b, 1'b0, 4'h0);
    end_flits();
    expect_status("RSP dropped after mesh reset");
    send_flits(1'b1, 5'h1e, 1'b1, 4'h8);
    send_flits(1'b0, 5'h00, 1'b0, 4'h0, 1'b1, OP_PCRDRETURN);
    end_flits();
    expect_status("pair and PCrdReturn after mesh reset");

    repeat (10) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  end

endmodule
