module tb_ring;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_port = 1'b0;
  logic ring_rst_n_port = 1'b0;
  always #5 clk = ~clk;
  always #19 ring_clk = ~ring_clk;

  localparam logic [5:0] HN = 6'h15;

  logic              rst_n;
  logic              ring_rst_n;
  logic              ring_in_valid;
  logic [RING_W-1:0] ring_in_data;
  logic              ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic              hs_req;
  logic              hs_write;
  logic [6:0]        hs_addr;
  logic [31:0]       hs_wdata;
  logic              hs_ack;
  logic [31:0]       hs_rdata;
  logic              hs_error;

  logic [ADDR_W-7:0] range_base [RANGES];
  logic [ADDR_W-7:0] range_limit [RANGES];
  logic [1:0]        range_op [RANGES];
  logic [RANGES-1:0] range_start;
  logic              err_valid [BANKS];
  logic              err_uncorrectable [BANKS];
  logic [3:0]        err_corrected [BANKS];
  logic [SET_W-1:0]  err_set [BANKS];
  logic [3:0]        err_way [BANKS];
  logic              inj_arm [BANKS];
  logic [3:0]        inj_way;
  logic [5:0]        inj_bit0;
  logic [5:0]        inj_bit1;
  logic              inj_double;
  logic              inj_fired [BANKS];
  logic [31:0]       range_progress [RANGES];
  logic [3:0]        reserved_count = 4'd3;
  logic [7:0]        owed_total = 8'd42;
  logic [1:0]        requester_errors = 2'd0;

  reset_sync u_mesh_reset (.clk (clk), .rst_in_n (rst_n_port), .test_mode (1'b0), .rst_out_n (rst_n));
  reset_sync u_ring_reset (.clk (ring_clk), .rst_in_n (ring_rst_n_port), .test_mode (1'b0), .rst_out_n (ring_rst_n));

  ring_node u_node (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .mesh_rst_n (rst_n), .strap_hn_id (HN),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .hs_req (hs_req), .hs_write (hs_write), .hs_addr (hs_addr), .hs_wdata (hs_wdata),
    .hs_ack (hs_ack), .hs_rdata (hs_rdata), .hs_error (hs_error)
  );

  cfg_regs u_regs (
    .clk (clk), .rst_n (rst_n), .strap_hn_id (HN),
    .hs_req (hs_req), .hs_write (hs_write), .hs_addr (hs_addr), .hs_wdata (hs_wdata),
    .hs_ack (hs_ack), .hs_rdata (hs_rdata), .hs_error (hs_error),
    .range_base (range_base), .range_limit (range_limit), .range_op (range_op),
    .range_start (range_start), .range_active (4'b0010), .range_done (4'b0100),
    .range_progress (range_progress),
    .err_valid (err_valid), .err_uncorrectable (err_uncorrectable), .err_corrected (err_corrected),
    .err_set (err_set), .err_way (err_way),
    .inj_arm (inj_arm), .inj_way (inj_way), .inj_bit0 (inj_bit0), .inj_bit1 (inj_bit1),
    .inj_double (inj_double), .inj_fired (inj_fired),
    .init_done (1'b1), .rx_run (1'b0), .tx_run (1'b1), .held_count (4'd5),
    .reserved_count (reserved_count), .owed_total (owed_total), .requester_errors (requester_errors),
    .rsp_dropped (1'b0), .dat_dropped (1'b0)
  );

  int errors;
  int ring_cycle;
  int forwarded;
  int responses;
  int error_responses;

  // forwarded traffic: packets for other nodes, checked in order two ring cycles later
  logic [RING_W-1:0] forward_q [$];
  int                forward_due [$];
  logic [RING_W-1:0] response_q [$];

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // the synchronous reset takes effect at the first ring clock edge after it asserts
  logic ring_rst_seen_n;
  always @(posedge ring_clk) ring_rst_seen_n <= ring_rst_n;

  // ring clock edges since the reset port fell
  int port_low_edges = 0;
  always @(posedge ring_clk) port_low_edges = ring_rst_n_port ? 0 : port_low_edges + 1;

  always @(posedge ring_clk) begin
    #1;
    if (!ring_rst_seen_n && ring_out_valid !== 1'b0) begin
      $display("ERROR ring_out_valid high in ring reset");
      errors++;
    end
    if (port_low_edges >= 4 && ring_out_valid !== 1'b0) begin
      $display("ERROR ring cycle %0d ring_out_valid high %0d edges after the ring reset port fell", ring_cycle,
               port_low_edges);
      errors++;
    end
    if (ring_out_valid) begin
      if (ring_out_data[40] && ring_out_data[47:42] == HN) begin
        response_q.push_back(ring_out_data);
      end else if (forward_q.size() == 0 || forward_q[0] != ring_out_data) begin
        $display("ERROR ring cycle %0d unexpected packet %h (head %h, rst %b)", ring_cycle, ring_out_data, forward_q.size() ? forward_q[0] : 0, ring_rst_n);
        errors++;
      end else begin
        if (forward_due[0] != ring_cycle) begin
          $display("ERROR ring cycle %0d packet forwarded late or early (due %0d)", ring_cycle, forward_due[0]);
          errors++;
        end
        void'(forward_q.pop_front());
        void'(forward_due.pop_front());
        forwarded++;
      end
    end
    // The node's reset follows the port through the synchronizer, so a packet already in its output
    // register still leaves, and what is in the input register when the reset reaches it is dropped.
    if (!ring_rst_n) begin
      forward_q.delete();
      forward_due.delete();
    end
  end

  function automatic logic [RING_W-1:0] other_packet();
    logic [RING_W-1:0] p;
    p = {$urandom, 16'($urandom)};
    if (p[47:42] == HN) p[47:42] = HN + 6'd1;
    return p;
  endfunction

  // drive one ring cycle: a request of our own, or other traffic now and then
  task automatic ring_send(bit valid, logic [RING_W-1:0] packet);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = packet;
    if (valid && !(packet[47:42] == HN && !packet[40]) && ring_rst_n) begin
      forward_q.push_back(packet);
      forward_due.push_back(ring_cycle + 2);
    end
    @(posedge ring_clk);
    #2;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_idle();
    if (($urandom % 3) == 0) ring_send(1'b1, other_packet());
    else ring_send(1'b0, '0);
  endtask

  // one access, returns the response
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data,
                        output logic [RING_W-1:0] response);
    int waited;
    ring_send(1'b1, {HN, write, 1'b0, 1'b0, address, data});
    waited = 0;
    while (response_q.size() == 0 && waited < 400) begin
      ring_idle();
      waited++;
    end
    if (response_q.size() == 0) begin
      $display("ERROR no response to access of %h", address);
      errors++;
      response = '0;
    end else begin
      response = response_q.pop_front();
      responses++;
      if (response[39]) error_responses++;
      if (response[41] != write || response[38:32] != address) begin
        $display("ERROR response %h does not match access of %h", response, address);
        errors++;
      end
    end
  endtask

  task automatic expect_read(logic [6:0] address, logic [31:0] value, string what);
    logic [RING_W-1:0] r;
    access(1'b0, address, 32'd0, r);
    if (r[39] || r[31:0] != value) begin
      $display("ERROR %s: read %h error %0b, expected %h", what, r[31:0], r[39], value);
      errors++;
    end
  endtask

  task automatic expect_write(logic [6:0] address, logic [31:0] value, string what);
    logic [RING_W-1:0] r;
    access(1'b1, address, value, r);
    if (r[39] || r[31:0] != value) begin
      $display("ERROR %s: write answered %h error %0b", what, r[31:0], r[39]);
      errors++;
    end
  endtask

  // retry until the node answers without error, as a ring master would
  task automatic read_when_ready(logic [6:0] address, output logic [31:0] value);
    logic [RING_W-1:0] r;
    for (int i = 0; i < 50; i++) begin
      access(1'b0, address, 32'd0, r);
      if (!r[39]) break;
    end
    if (r[39]) begin
      $display("ERROR node never answered without error");
      errors++;
    end
    value = r[31:0];
  endtask

  initial begin
    logic [RING_W-1:0] r;
    logic [31:0]       value;
    errors = 0;
    ring_cycle = 0;
    forwarded = 0;
    responses = 0;
    error_responses = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      err_valid[b] = 1'b0;
      err_uncorrectable[b] = 1'b0;
      err_corrected[b] = '0;
      err_set[b] = '0;
      err_way[b] = '0;
      inj_fired[b] = 1'b0;
    end
    for (int i = 0; i < RANGES; i++) range_progress[i] = 32'h1000 + i;

    // both resets held, then released apart
    repeat (20) @(posedge ring_clk);
    ring_rst_n_port = 1'b1;
    repeat (10) ring_idle();
    // mesh still in reset: every access to this node is refused
    access(1'b0, 7'h00, 32'd0, r);
    if (!r[39]) begin
      $display("ERROR access answered without error while the mesh is in reset");
      errors++;
    end
    rst_n_port = 1'b1;
    read_when_ready(7'h00, value);
    if (value != {16'h4A43, 10'd0, HN}) begin
      $display("ERROR ID reads %h", value);
      errors++;
    end

    // register map
    expect_read(7'h01, 32'h00000505, "STATUS");
    expect_write(7'h10, 32'hdeadbeef, "BASE_LO 0");
    expect_write(7'h11, 32'hffffffff, "BASE_HI 0");
    expect_read(7'h10, 32'hdeadbeef, "BASE_LO 0");
    expect_read(7'h11, 32'h000003ff, "BASE_HI 0");
    expect_write(7'h2a, 32'h12345678, "LIMIT_LO 3");
    expect_read(7'h2a, 32'h12345678, "LIMIT_LO 3");
    expect_read(7'h26, 32'h00001002, "PROGRESS 2");
    expect_read(7'h25, 32'h00000002, "RANGE_STATUS 2");
    // range 1 is active, so its registers do not change
    expect_write(7'h18, 32'h11111111, "BASE_LO 1 while active");
    expect_read(7'h18, 32'h00000000, "BASE_LO 1 while active");
    expect_write(7'h04, 32'h000fffff, "ERR_INJECT");
    expect_read(7'h04, 32'h000fffff, "ERR_INJECT");
    if (!inj_arm[3] || inj_arm[0] || inj_arm[1] || inj_arm[2] || inj_way != 4'hf || inj_bit0 != 6'h3f
        || inj_bit1 != 6'h3f || !inj_double) begin
      $display("ERROR injection outputs");
      errors++;
    end
    // the bank applies it: the arm bit clears, the other fields stay
    @(negedge clk);
    inj_fired[3] = 1'b1;
    @(negedge clk);
    inj_fired[3] = 1'b0;
    repeat (3) @(negedge clk);
    if (inj_arm[3]) begin
      $display("ERROR inj_arm still high after inj_fired");
      errors++;
    end
    expect_read(7'h04, 32'h000ffffe, "ERR_INJECT after firing");

    // ECC reports: the first uncorrectable way is kept, corrected ways are counted
    @(negedge clk);
    err_valid[1] = 1'b1;
    err_corrected[1] = 4'd2;
    err_valid[2] = 1'b1;
    err_uncorrectable[2] = 1'b1;
    err_corrected[2] = 4'd3;
    err_set[2] = 8'h5a;
    err_way[2] = 4'd7;
    err_valid[3] = 1'b1;
    err_uncorrectable[3] = 1'b1;
    err_set[3] = 8'h11;
    err_way[3] = 4'd1;
    @(negedge clk);
    err_valid[1] = 1'b0;
    err_valid[2] = 1'b0;
    err_valid[3] = 1'b1;
    err_set[3] = 8'h22;
    @(negedge clk);
    err_valid[3] = 1'b0;
    expect_read(7'h02, 32'h00003ad5, "ECC_STATUS");
    expect_read(7'h03, 32'd5, "ECC_CORRECTED");
    expect_write(7'h02, 32'h00000001, "ECC_STATUS clear");
    expect_read(7'h02, 32'h00003ad4, "ECC_STATUS after clear");

    // CREDITS shows the reservations and the owed count and ignores writes
    expect_read(7'h05, 32'h00002a03, "CREDITS");
    access(1'b1, 7'h05, 32'hffffffff, r);
    if (r[39]) begin
      $display("ERROR write to CREDITS answered with error");
      errors++;
    end
    expect_read(7'h05, 32'h00002a03, "CREDITS after a write");
    reserved_count = 4'd8;
    owed_total = 8'hf0;
    expect_read(7'h05, 32'h0000f008, "CREDITS at full count");

    // requester protocol errors, up to three a cycle, saturate in STATUS 31:24
    @(negedge clk);
    requester_errors = 2'd2;
    @(negedge clk);
    requester_errors = 2'd1;
    @(negedge clk);
    requester_errors = 2'd0;
    expect_read(7'h01, 32'h03000505, "STATUS protocol errors");
    @(negedge clk);
    requester_errors = 2'd3;
    repeat (90) @(negedge clk);
    requester_errors = 2'd0;
    expect_read(7'h01, 32'hff000505, "STATUS protocol errors saturated");

    access(1'b0, 7'h06, 32'd0, r);
    if (!r[39]) begin
      $display("ERROR unmapped address 0x06 answered without error");
      errors++;
    end
    access(1'b1, 7'h17, 32'h5, r);
    if (!r[39]) begin
      $display("ERROR unmapped address 0x17 answered without error");
      errors++;
    end
    // a start while the range is idle pulses range_start once, op 0 does not start
    fork
      expect_write(7'h1c + 7'h8, 32'h80000002, "CMD 2 start");
      begin
        int pulses;
        pulses = 0;
        repeat (2000) begin
          @(posedge clk);
          if (range_start != 4'b0000) begin
            if (range_start != 4'b0100) begin
              $display("ERROR range_start %b", range_start);
              errors++;
            end
            pulses++;
          end
        end
        if (pulses != 1) begin
          $display("ERROR %0d range_start pulses", pulses);
          errors++;
        end
      end
    join
    expect_write(7'h14, 32'h80000000, "CMD 0 start with op 0");

    // a ring access while the node is busy is refused: send two requests back to back
    ring_send(1'b1, {HN, 1'b0, 1'b0, 1'b0, 7'h00, 32'd0});
    ring_send(1'b1, {HN, 1'b0, 1'b0, 1'b0, 7'h01, 32'd0});
    repeat (300) ring_idle();
    if (response_q.size() != 2) begin
      $display("ERROR %0d responses to two back-to-back requests", response_q.size());
      errors++;
    end else begin
      // the refusal of the second comes first, in its own slot
      r = response_q.pop_front();
      if (!r[39] || r[38:32] != 7'h01) begin
        $display("ERROR busy refusal %h", r);
        errors++;
      end
      r = response_q.pop_front();
      if (r[39] || r[31:0] != {16'h4A43, 10'd0, HN}) begin
        $display("ERROR first access after the refusal %h", r);
        errors++;
      end
    end
    response_q.delete();

    // mesh reset in the middle of a write, at many points of the handshake: the write never
    // lands after the reset (the register reads its reset value or the write never happened)
    for (int k = 0; k < 40; k++) begin
      expect_write(7'h20, 32'h0, "BASE_LO 2 clear");
      fork
        access(1'b1, 7'h20, 32'hcafe0000 + k, r);
        begin
          repeat (k) @(posedge clk);
          @(negedge clk);
          rst_n_port = 1'b0;
          repeat (16 + (k % 5)) @(posedge clk);
          rst_n_port = 1'b1;
        end
      join
      read_when_ready(7'h20, value);
      if (value != 32'h0) begin
        $display("ERROR mesh reset at %0d: write landed after the reset (%h)", k, value);
        errors++;
      end
      // an access in the first cycle after the reset ends is answered (error or value)
    end

    // access in the first mesh cycle after the reset ends
    for (int k = 0; k < 8; k++) begin
      rst_n_port = 1'b0;
      repeat (20) @(posedge clk);
      @(negedge ring_clk);
      repeat (k) @(posedge clk);
      rst_n_port = 1'b1;
      access(1'b0, 7'h00, 32'd0, r);
      if (!r[39] && r[31:0] != {16'h4A43, 10'd0, HN}) begin
        $display("ERROR first access after mesh reset read %h", r[31:0]);
        errors++;
      end
      read_when_ready(7'h00, value);
    end

    expect_read(7'h01, 32'h00000505, "STATUS protocol errors after the mesh resets");

    // ring reset: registers keep their values, forwarding stops and resumes
    expect_write(7'h28, 32'h0badf00d, "BASE_LO 3");
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          ring_send(1'b1, {HN, 1'b1, 1'b0, 1'b0, 7'h28, 32'h0badf00d});
          repeat (60) ring_idle();
        end
        begin
          repeat (k) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n_port = 1'b0;
          repeat (16) @(posedge ring_clk);
          ring_rst_n_port = 1'b1;
        end
      join
      repeat (4) @(posedge ring_clk);
      response_q.delete();
      read_when_ready(7'h28, value);
      if (value != 32'h0badf00d) begin
        $display("ERROR ring reset changed BASE_LO 3 to %h", value);
        errors++;
      end
    end

    // an access in the first ring cycle after the ring reset ends
    ring_rst_n_port = 1'b0;
    repeat (16) @(posedge ring_clk);
    ring_rst_n_port = 1'b1;
    @(posedge ring_clk iff ring_rst_n);
    access(1'b0, 7'h28, 32'd0, r);
    $display("first access after ring reset answered %s", r[39] ? "with error" : "with data");
    read_when_ready(7'h28, value);
    if (value != 32'h0badf00d) begin
      $display("ERROR BASE_LO 3 after ring reset %h", value);
      errors++;
    end

    repeat (20) ring_idle();
    if (errors == 0 && forwarded > 500 && responses > 100) begin
      $display("PASS tb_ring forwarded %0d responses %0d (errors answered %0d)", forwarded, responses, error_responses);
    end else begin
      $display("FAIL tb_ring errors %0d forwarded %0d responses %0d", errors, forwarded, responses);
    end
    $finish;
  end

endmodule
