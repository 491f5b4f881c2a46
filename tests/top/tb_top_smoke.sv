`timescale 1ns/1ps

module tb_top_smoke;
  import juliaca_pkg::*;

  localparam logic [5:0] HN_ID = 6'd5;
  localparam logic [6:0] REQUESTER = 7'd3;
  localparam logic [6:0] SECOND_REQUESTER = 7'd5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #5 clk = ~clk;
  always #23.5 ring_clk = ~ring_clk;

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
  logic                  txsnp_lcrdv = 1'b0;
  logic                  txreq_flitv;
  logic [REQ_FLIT_W-1:0] txreq_flit;
  logic                  txreq_lcrdv = 1'b0;
  logic                  txdat_flitv;
  logic [DAT_FLIT_W-1:0] txdat_flit;
  logic                  txdat_lcrdv = 1'b0;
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
    .strap_hn_id     (HN_ID),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // credits held by the testbench as the mesh's transmitter
  int req_credits = 0;
  int rsp_credits = 0;
  int dat_credits = 0;

  always @(posedge clk) begin
    if (rxreq_lcrdv) req_credits++;
    if (rxrsp_lcrdv) rsp_credits++;
    if (rxdat_lcrdv) dat_credits++;
  end

  // outputs low in reset
  always @(negedge clk) begin
    if (!dut.mesh_rst_n) begin
      if (rxreq_lcrdv || rxrsp_lcrdv || rxdat_lcrdv || tagres_valid || rxlinkactiveack ||
          txlinkactivereq || txsnp_flitv || txreq_flitv || txdat_flitv)
        fail("output high during mesh reset");
    end
  end

  // no control output unknown once both resets have been applied
  always @(negedge clk) begin
    if (cycle > 8 && $isunknown({rxlinkactiveack, rxreq_lcrdv, rxrsp_lcrdv, rxdat_lcrdv, tagres_valid,
                                  txlinkactivereq, txsnp_flitv, txreq_flitv, txdat_flitv, ring_out_valid}))
      fail("control output unknown");
  end

  // tag results
  int            tagres_count = 0;
  int            tagres_cycle;
  logic [63:0]   tagres_last;

  always @(negedge clk) begin
    if (tagres_valid) begin
      tagres_count++;
      tagres_cycle = cycle;
      tagres_last = tagres_data;
      $display("cycle %0d tagres kind %0d srcid %0d txnid %0h bank %0d set %0h way %0d dbid %0d/%0d",
               cycle, tagres_data[3:0], tagres_data[10:4], tagres_data[22:11], tagres_data[24:23],
               tagres_data[32:25], tagres_data[35:33], tagres_data[50], tagres_data[49:45]);
    end
  end

  // protocol credits: each RETRY is answered by one CREDIT to its SrcID, in order, five or more cycles later
  int          retry_cycles [16][$];
  logic [6:0]  retry_srcid [16];
  logic [6:0]  credits_granted [$];
  bit          sent_without_retry [logic [11:0]];
  bit          retried [logic [11:0]];
  int          final_results [logic [11:0]];

  always @(negedge clk) begin
    if (tagres_valid && tagres_data[3:0] == TR_RETRY) begin
      if (sent_without_retry.exists(tagres_data[22:11]))
        fail($sformatf("RETRY for %0h, sent with AllowRetry 0", tagres_data[22:11]));
      retry_cycles[tagres_data[7:4]].push_back(cycle);
      retry_srcid[tagres_data[7:4]] = tagres_data[10:4];
      retried[tagres_data[22:11]] = 1'b1;
    end
    if (tagres_valid && !(tagres_data[3:0] inside {TR_RETRY, TR_CREDIT, TR_SNOOPS_DONE, TR_VICTIM_READ})) begin
      if (final_results.exists(tagres_data[22:11])) final_results[tagres_data[22:11]]++;
      else final_results[tagres_data[22:11]] = 1;
    end
    if (tagres_valid && tagres_data[3:0] == TR_CREDIT) begin
      if (tagres_data[63:11] != '0) fail("CREDIT with fields besides kind and SrcID");
      if (retry_cycles[tagres_data[7:4]].size() == 0) begin
        fail("CREDIT without a RETRY waiting for it");
      end else begin
        if (cycle - retry_cycles[tagres_data[7:4]][0] < 5) fail("CREDIT less than five cycles after its RETRY");
        if (tagres_data[10:4] != retry_srcid[tagres_data[7:4]]) fail("CREDIT SrcID differs from its RETRY's");
        void'(retry_cycles[tagres_data[7:4]].pop_front());
      end
      credits_granted.push_back(tagres_data[10:4]);
    end
  end

  // grants that wait for a CompAck
  logic [4:0] compack_due [$];

  always @(negedge clk) begin
    if (tagres_valid && tagres_data[50]) compack_due.push_back(tagres_data[49:45]);
  end

  // snoops, answered by the testbench
  int          snoop_count = 0;
  logic [95:0] snoop_last;

  always @(negedge clk) begin
    if (txsnp_flitv) begin
      snoop_count++;
      snoop_last = txsnp_flit;
      $display("cycle %0d snoop opcode %0h tgt %0d txnid %0h addr %0h", cycle,
               txsnp_flit[SNP_OPCODE_LO +: 5], txsnp_flit[SNP_TGTID_LO +: 7],
               txsnp_flit[SNP_TXNID_LO +: 12], {txsnp_flit[SNP_ADDR_LO +: 42], 6'b0});
    end
  end

  // probes seen at the bank pins
  int probes = 0;
  int empty_probes = 0;
  int first_probe_cycle = 0;
  int last_probe_cycle = 0;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (dut.bank_req_valid[b] && dut.bank_req_probe[b]) begin
        if (probes == 0) first_probe_cycle = cycle;
        last_probe_cycle = cycle;
        probes++;
        if (dut.bank_req_empty[b]) empty_probes++;
      end
    end
  end

  // credits granted after the receive side left RUN
  int late_credits = 0;

  always @(negedge clk) begin
    if (!rxlinkactiveack && (rxreq_lcrdv || rxrsp_lcrdv || rxdat_lcrdv)) late_credits++;
  end

  function automatic logic [47:0] line_address(input logic [35:0] page);
    line_address = {page, line_offset(page, HN_ID), 6'b0};
  endfunction

  // a first send has AllowRetry 1; only a resend after a CREDIT has it 0
  task automatic send_request(input logic [6:0] opcode, input logic [11:0] txnid,
                              input logic [47:0] address, input logic allow_retry = 1'b1,
                              input logic [6:0] srcid = REQUESTER);
    if (req_credits == 0) fail("no request credit");
    if (!allow_retry) begin
      int granted [$];
      granted = credits_granted.find_first_index(x) with (x == srcid);
      if (granted.size() == 0) fail($sformatf("resend of %0h with AllowRetry 0 without a CREDIT", txnid));
      else credits_granted.delete(granted[0]);
      sent_without_retry[txnid] = 1'b1;
    end
    @(negedge clk);
    rxreq_flit = '0;
    rxreq_flit[REQ_SRCID_LO +: 7] = srcid;
    rxreq_flit[REQ_TXNID_LO +: 12] = txnid;
    rxreq_flit[REQ_OPCODE_LO +: 7] = opcode;
    rxreq_flit[REQ_ADDR_LO +: 48] = address;
    rxreq_flit[REQ_ALLOWRETRY_LO] = allow_retry;
    rxreq_flitv = 1'b1;
    req_credits--;
    @(negedge clk);
    rxreq_flitv = 1'b0;
  endtask

  // the requester resends a retried request once its CREDIT has come
  task automatic resend_after_credit(input logic [6:0] opcode, input logic [11:0] txnid,
                                     input logic [47:0] address, input logic [6:0] srcid = REQUESTER);
    int waited;
    waited = 0;
    while (!(srcid inside {credits_granted}) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!(srcid inside {credits_granted})) begin
      fail($sformatf("no CREDIT for the RETRY of %0h", txnid));
    end else begin
      wait (req_credits > 0);
      send_request(opcode, txnid, address, 1'b0, srcid);
    end
  endtask

  task automatic send_credit_returns();
    @(negedge clk);
    rxreq_flit = '0;
    rxrsp_flit = '0;
    rxdat_flit = '0;
    rxreq_flitv = (req_credits > 0);
    rxrsp_flitv = (rsp_credits > 0);
    rxdat_flitv = (dat_credits > 0);
    if (req_credits > 0) req_credits--;
    if (rsp_credits > 0) rsp_credits--;
    if (dat_credits > 0) dat_credits--;
    @(negedge clk);
    rxreq_flitv = 1'b0;
    rxrsp_flitv = 1'b0;
    rxdat_flitv = 1'b0;
  endtask

  task automatic send_response(input logic [4:0] opcode, input logic [11:0] txnid);
    if (rsp_credits == 0) fail("no response credit");
    @(negedge clk);
    rxrsp_flit = '0;
    rxrsp_flit[RSP_SRCID_LO +: 7] = REQUESTER;
    rxrsp_flit[RSP_TXNID_LO +: 12] = txnid;
    rxrsp_flit[RSP_OPCODE_LO +: 5] = opcode;
    rxrsp_flitv = 1'b1;
    rsp_credits--;
    @(negedge clk);
    rxrsp_flitv = 1'b0;
  endtask

  // one ring access to this node, waiting for its response
  task automatic ring_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited;
    @(negedge ring_clk);
    ring_in_data = {HN_ID, write, 1'b0, 1'b0, address, data};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!(ring_out_valid && ring_out_data[40])) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail("ring access got no response");
        break;
      end
    end
    if (ring_out_data[39]) fail($sformatf("ring access to %0h answered with error", address));
    read_data = ring_out_data[31:0];
  endtask

  logic [31:0] ring_data;
  int          request_cycle [4];
  int          result_cycle [4];

  always @(negedge clk) begin
    if (tagres_valid && tagres_data[22:11] >= 12'h0c0 && tagres_data[22:11] < 12'h0c4)
      result_cycle[tagres_data[12:11]] = cycle;
  end

  initial begin
    logic [35:0] base_page;
    logic [47:0] read_line;
    logic [47:0] base_line;
    logic [47:0] limit_line;
    int          start_cycle;
    int          expected_probes;
    int          done_cycle;
    logic [4:0]  held_dbid;

    // reset
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // initialization, then receive link activation
    @(negedge clk);
    rxlinkactivereq = 1'b1;
    fork
      begin
        wait (txlinkactivereq);
        @(negedge clk);
        txlinkactiveack = 1'b1;
        repeat (8) begin
          @(negedge clk);
          txsnp_lcrdv = 1'b1;
          txreq_lcrdv = 1'b1;
          txdat_lcrdv = 1'b1;
        end
        @(negedge clk);
        txsnp_lcrdv = 1'b0;
        txreq_lcrdv = 1'b0;
        txdat_lcrdv = 1'b0;
      end
    join_none
    wait (rxlinkactiveack);
    $display("cycle %0d receive link in RUN, init_done %0b", cycle, dut.init_done);
    if (cycle < 256) fail("link active before initialization could end");
    repeat (20) @(negedge clk);
    if (req_credits != RXREQ_CREDITS || rsp_credits != RXRSP_CREDITS || dat_credits != RXDAT_CREDITS)
      fail($sformatf("credits %0d %0d %0d", req_credits, rsp_credits, dat_credits));

    // one ReadShared miss, tag result in cycle 8
    base_page = 36'h0_1234_5670;
    read_line = line_address(base_page + 36'd2);
    tagres_count = 0;
    start_cycle = cycle + 1;
    send_request(OP_READSHARED, 12'h0a1, read_line);
    repeat (12) @(negedge clk);
    if (tagres_count != 1) begin
      fail($sformatf("%0d tag results for the ReadShared", tagres_count));
    end else begin
      if (tagres_cycle - start_cycle != 8)
        fail($sformatf("tag result in cycle %0d after rxreq_flitv", tagres_cycle - start_cycle));
      if (tagres_last[3:0] != TR_FILL_MEM) fail("ReadShared miss is not FILL_MEM");
      if (tagres_last[10:4] != REQUESTER) fail("tag result SrcID");
      if (tagres_last[22:11] != 12'h0a1) fail("tag result TxnID");
      if (tagres_last[24:23] != read_line[13:12]) fail("tag result bank");
      if (tagres_last[32:25] != read_line[21:14]) fail("tag result set");
      if (!tagres_last[50]) fail("FILL_MEM without DBIDvalid");
    end
    $display("FIGURE req_latency_cycles %0d", tagres_cycle - start_cycle);

    // CompAck ends the grant
    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});
    repeat (10) @(negedge clk);

    // range CleanInvalid over two groups, the first page below the base
    base_line = line_address(base_page + 36'd1);
    limit_line = line_address(base_page + 36'd7);
    ring_access(1'b1, 7'h10, base_line[37:6], ring_data);
    ring_access(1'b1, 7'h11, {22'd0, base_line[47:38]}, ring_data);
    ring_access(1'b1, 7'h12, limit_line[37:6], ring_data);
    ring_access(1'b1, 7'h13, {22'd0, limit_line[47:38]}, ring_data);
    probes = 0;
    empty_probes = 0;
    snoop_count = 0;
    ring_access(1'b1, 7'h14, {1'b1, 29'd0, 2'd2}, ring_data);

    // the cached copy of the ReadShared line gets a SnpMakeInvalid
    fork
      begin : answer_snoop
        wait (snoop_count > 0);
        if (snoop_last[SNP_OPCODE_LO +: 5] != OP_SNPMAKEINVALID) fail("snoop opcode");
        if (snoop_last[SNP_TGTID_LO +: 7] != {3'd0, REQUESTER[3:0]}) fail("snoop target");
        if ({snoop_last[SNP_ADDR_LO +: 42], 6'b0} != read_line) fail("snoop address");
        send_response(OP_SNPRESP, snoop_last[SNP_TXNID_LO +: 12]);
      end
      begin : time_limit
        repeat (400) @(negedge clk);
      end
    join_any
    disable fork;
    if (snoop_count != 1) fail($sformatf("%0d snoops for the range", snoop_count));

    ring_data = '0;
    for (int k = 0; k < 40 && !ring_data[1]; k++) begin
      ring_access(1'b0, 7'h15, 32'd0, ring_data);
    end
    if (!ring_data[1]) fail("range not done");
    ring_access(1'b0, 7'h16, 32'd0, ring_data);
    expected_probes = 8;
    $display("range done, progress %0d, probes at the banks %0d, empty %0d", ring_data, probes, empty_probes);
    if (probes != expected_probes) fail("probe count at the bank pins");
    if (empty_probes != 1) fail("empty probe count");
    if (ring_data != expected_probes) fail("PROGRESS");

    // the line is gone: a second ReadShared misses again
    tagres_count = 0;
    send_request(OP_READSHARED, 12'h0a2, read_line);
    repeat (12) @(negedge clk);
    if (tagres_count != 1 || tagres_last[3:0] != TR_FILL_MEM) fail("ReadShared after the range");

    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});

    // long all-miss sweep, with an allocating and a non-allocating request in the range
    base_line = line_address(36'h0_0040_0000);
    limit_line = line_address(36'h0_0040_0000 + 36'd1023);
    ring_access(1'b1, 7'h18, base_line[37:6], ring_data);
    ring_access(1'b1, 7'h19, {22'd0, base_line[47:38]}, ring_data);
    ring_access(1'b1, 7'h1a, limit_line[37:6], ring_data);
    ring_access(1'b1, 7'h1b, {22'd0, limit_line[47:38]}, ring_data);
    probes = 0;
    empty_probes = 0;
    ring_access(1'b1, 7'h1c, {1'b1, 29'd0, 2'd1}, ring_data);
    wait (probes > 0);
    tagres_count = 0;
    send_request(OP_READSHARED, 12'h0b1, line_address(36'h0_0040_0000 + 36'd900));
    send_request(OP_CLEANSHARED, 12'h0b2, line_address(36'h0_0040_0000 + 36'd901));
    repeat (12) @(negedge clk);
    if (tagres_count != 1 || tagres_last[3:0] != TR_COMP || tagres_last[22:11] != 12'h0b2)
      fail("CleanShared in an active range did not complete at once");
    if (dut.held_count != 1) fail("allocating request in an active range not held");
    wait (dut.range_done[1]);
    done_cycle = cycle;
    $display("FIGURE sweep_probes_per_kcycle %0d", probes * 1000 / (last_probe_cycle - first_probe_cycle + 1));
    if (probes != 1024 || empty_probes != 0) fail($sformatf("sweep probes %0d empty %0d", probes, empty_probes));
    if (probes * 1000 / (last_probe_cycle - first_probe_cycle + 1) < 3900) fail("sweep rate");
    repeat (20) @(negedge clk);
    if (tagres_count != 2 || tagres_last[22:11] != 12'h0b1 || tagres_last[3:0] != TR_FILL_MEM)
      fail("held ReadShared did not complete after the range");
    if (tagres_cycle <= done_cycle) fail("held ReadShared completed before the range was done");
    if (dut.held_count != 0) fail("held buffer not empty");
    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});

    // requests to four banks back to back, each in cycle 8
    tagres_count = 0;
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          send_request(OP_READCLEAN, 12'h0c0 + 12'(k), line_address(36'h0_0050_0000 + 36'(k)));
        end
      end
      begin
        for (int k = 0; k < 4; k++) begin
          @(posedge rxreq_flitv);
          request_cycle[k] = cycle;
        end
      end
    join
    repeat (14) @(negedge clk);
    if (tagres_count != 4) fail($sformatf("%0d results for four requests", tagres_count));
    for (int k = 0; k < 4; k++) begin
      if (result_cycle[k] - request_cycle[k] != 8)
        fail($sformatf("request %0d latency %0d", k, result_cycle[k] - request_cycle[k]));
    end

    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});
    repeat (10) @(negedge clk);

    // a request on a line that awaits its CompAck is held until the CompAck arrives
    tagres_count = 0;
    send_request(OP_READSHARED, 12'h0d1, line_address(36'h0_0060_0001));
    repeat (12) @(negedge clk);
    held_dbid = compack_due.pop_front();
    send_request(OP_READSHARED, 12'h0d2, line_address(36'h0_0060_0001));
    repeat (12) @(negedge clk);
    if (tagres_count != 1) fail("request on an outstanding line was not held");
    if (dut.held_count != 1) fail("held count for the outstanding line");
    send_response(OP_COMPACK, {7'd0, held_dbid});
    repeat (16) @(negedge clk);
    if (tagres_count != 2 || tagres_last[22:11] != 12'h0d2 || tagres_last[3:0] != TR_DATA_LLC)
      fail("held request did not re-enter after the CompAck");
    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});

    // A request that meets its line's held request while that one re-enters is not left behind. Once
    // woken it can pass the guard ahead of the older request's decision and be retried by its bank, and
    // it is then resent after its CREDIT.
    send_request(OP_READSHARED, 12'h0f0, line_address(36'h0_0068_0002));
    repeat (12) @(negedge clk);
    held_dbid = compack_due.pop_front();
    send_request(OP_READSHARED, 12'h0f1, line_address(36'h0_0068_0002));
    repeat (12) @(negedge clk);
    send_response(OP_COMPACK, {7'd0, held_dbid});
    wait (dut.u_range_guard.any_out);
    send_request(OP_READSHARED, 12'h0f2, line_address(36'h0_0068_0002));
    repeat (20) @(negedge clk);
    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});
    if (retried.exists(12'h0f2)) begin
      $display("request behind a re-entering one retried by its bank, resent after its CREDIT");
      resend_after_credit(OP_READSHARED, 12'h0f2, line_address(36'h0_0068_0002));
      repeat (20) @(negedge clk);
      while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});
    end
    repeat (20) @(negedge clk);
    if (!final_results.exists(12'h0f2) || final_results[12'h0f2] != 1 || final_results[12'h0f1] != 1)
      fail("request behind a re-entering one did not complete once");
    if (dut.held_count != 0) fail("held buffer not empty after the re-entry case");
    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});

    // eight allocating requests in an active range fill the held buffer, and the next four, one from this
    // requester and three from another, are retried. Their CREDITs go round robin and each is answered
    // by a resend with AllowRetry 0.
    base_line = line_address(36'h0_0070_0000);
    limit_line = line_address(36'h0_0070_0000 + 36'd1023);
    ring_access(1'b1, 7'h20, base_line[37:6], ring_data);
    ring_access(1'b1, 7'h21, {22'd0, base_line[47:38]}, ring_data);
    ring_access(1'b1, 7'h22, limit_line[37:6], ring_data);
    ring_access(1'b1, 7'h23, {22'd0, limit_line[47:38]}, ring_data);
    probes = 0;
    ring_access(1'b1, 7'h24, {1'b1, 29'd0, 2'd3}, ring_data);
    tagres_count = 0;
    for (int k = 0; k < 12; k++) begin
      wait (req_credits > 0);
      send_request(OP_READUNIQUE, 12'h0e0 + 12'(k), line_address(36'h0_0070_0000 + 36'(17 * k + 3)), 1'b1,
                   k < 9 ? REQUESTER : SECOND_REQUESTER);
    end
    repeat (12) @(negedge clk);
    if (dut.held_count != 8) fail($sformatf("held count %0d with a full buffer", dut.held_count));
    if (tagres_count != 4 || tagres_last[3:0] != TR_RETRY || tagres_last[22:11] != 12'h0eb)
      fail("the four requests beyond a full buffer were not retried");
    wait (dut.range_done[2]);
    repeat (40) @(negedge clk);
    if (tagres_count != 16) fail($sformatf("%0d results after the range, 8 held, 4 RETRY and 4 CREDIT expected", tagres_count));
    ring_access(1'b0, 7'h05, 32'd0, ring_data);
    if (ring_data != 32'h00000004) fail($sformatf("CREDITS %08h with four reservations", ring_data));
    for (int k = 8; k < 12; k++)
      resend_after_credit(OP_READUNIQUE, 12'h0e0 + 12'(k), line_address(36'h0_0070_0000 + 36'(17 * k + 3)),
                          k < 9 ? REQUESTER : SECOND_REQUESTER);
    repeat (30) @(negedge clk);
    for (int k = 0; k < 12; k++)
      if (!final_results.exists(12'h0e0 + 12'(k)) || final_results[12'h0e0 + 12'(k)] != 1)
        fail($sformatf("request %0h did not complete once", 12'h0e0 + 12'(k)));
    if (dut.held_count != 0) fail("held buffer not empty after the range");
    while (compack_due.size() > 0) send_response(OP_COMPACK, {7'd0, compack_due.pop_front()});
    ring_access(1'b0, 7'h05, 32'd0, ring_data);
    if (ring_data != 32'h00000000) fail($sformatf("CREDITS %08h after the resends", ring_data));
    for (int k = 0; k < 16; k++)
      if (retry_cycles[k].size() != 0) fail($sformatf("%0d RETRY of requester %0d without a CREDIT", retry_cycles[k].size(), k));

    ring_access(1'b0, 7'h01, 32'd0, ring_data);
    $display("STATUS %08h", ring_data);
    if (ring_data[2:0] != 3'b111) fail("STATUS init_done and run bits");
    if (ring_data[31:24] != 8'd0) fail("requester protocol errors counted for a requester that kept the rules");

    // a PCrdReturn without a credit held is a requester protocol error and has no tag result
    tagres_count = 0;
    send_request(OP_PCRDRETURN, 12'h0f8, line_address(36'h0_0070_0000));
    repeat (20) @(negedge clk);
    if (tagres_count != 0) fail("tag result for a PCrdReturn");
    ring_access(1'b0, 7'h01, 32'd0, ring_data);
    if (ring_data[31:24] != 8'd1) fail($sformatf("STATUS %08h after a PCrdReturn without a reservation", ring_data));

    // receive side deactivation with every credit returned
    @(negedge clk);
    rxlinkactivereq = 1'b0;
    repeat (4) @(negedge clk);
    late_credits = 0;
    while (req_credits > 0 || rsp_credits > 0 || dat_credits > 0) send_credit_returns();
    repeat (10) @(negedge clk);
    if (rxlinkactiveack) fail("receive side still active after every credit came back");
    if (late_credits != 0) fail("credit granted after deactivation");
    ring_access(1'b0, 7'h01, 32'd0, ring_data);
    if (ring_data[1]) fail("STATUS receive RUN after deactivation");

    if (errors == 0) $display("PASS tb_top_smoke");
    else $display("FAIL tb_top_smoke: %0d errors", errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_top_smoke: time limit");
    $finish;
  end

endmodule
