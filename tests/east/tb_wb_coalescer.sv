module tb_wb_coalescer;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic [5:0]            strap_hn_id = 6'h2d;
  logic                  res_line_valid [BANKS];
  logic [3:0]            res_line_id [BANKS];
  logic [SET_W-1:0]      res_line_set [BANKS];
  logic [TAG_W-1:0]      res_line_tag [BANKS];
  logic [LINE_PER_BANK-1:0] line_free [BANKS];
  logic                  dat_valid;
  logic [DAT_FLIT_W-1:0] dat_flit;
  logic                  rsp_valid;
  logic [RSP_FLIT_W-1:0] rsp_flit;
  logic                  release_valid;
  logic [5:0]            release_line;
  logic                  line_valid [LINES];
  logic [SET_W-1:0]      line_set [LINES];
  logic [TAG_W-1:0]      line_tag [LINES];
  logic [RANGES-1:0]     mark;
  logic [RANGES-1:0]     marked;
  logic                  req_credit_available;
  logic                  req_credit_take;
  logic                  req_flit_valid;
  logic [REQ_FLIT_W-1:0] req_flit;
  logic                  dat_credit_available;
  logic                  dat_credit_take;
  logic                  dat_flit_valid;
  logic [DAT_FLIT_W-1:0] dat_flit_out;

  wb_coalescer dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .strap_hn_id (strap_hn_id),
    .res_line_valid (res_line_valid), .res_line_id (res_line_id), .res_line_set (res_line_set),
    .res_line_tag (res_line_tag), .line_free (line_free),
    .dat_valid (dat_valid), .dat_flit (dat_flit), .rsp_valid (rsp_valid), .rsp_flit (rsp_flit),
    .release_valid (release_valid), .release_line (release_line),
    .line_valid (line_valid), .line_set (line_set), .line_tag (line_tag),
    .mark (mark), .marked (marked),
    .req_credit_available (req_credit_available), .req_credit_take (req_credit_take),
    .req_flit_valid (req_flit_valid), .req_flit (req_flit),
    .dat_credit_available (dat_credit_available), .dat_credit_take (dat_credit_take),
    .dat_flit_valid (dat_flit_valid), .dat_flit_out (dat_flit_out)
  );

  // model of the lines
  typedef enum int { FREE, RESERVED, WAITING, SENT } state_t;
  state_t           m_state [LINES];
  logic [35:0]      m_page [LINES];
  logic [511:0]     m_data [LINES];
  bit               m_free_seen [LINES];
  int               waiting [$];
  // a line joins the arrival order in the second cycle after its data
  int               joining [$];
  int               joining_cycle [$];
  int               arrival [LINES];
  int               errors;
  int               cycle;
  int               bursts;
  int               burst_lines;
  int               size_count [5];
  int               lone_wait;
  int               timed_bursts;
  int               timed_exact;
  int               repeat_percent;
  int               same_address_holds;
  bit               delayed [LINES];

  // bursts sent, waiting for their data and then their Comp
  int               burst_first_q [$];
  int               burst_size_q [$];
  int               burst_seen [$];
  int               burst_lines_q [$][$];
  int               comp_due [$];
  int               comp_line [$];
  int               comp_release [$];

  int               dat_credit_percent;
  int               req_credit_percent;

  function automatic logic [511:0] random_line();
    logic [511:0] d;
    for (int i = 0; i < 16; i++) d[32 * i +: 32] = $urandom;
    return d;
  endfunction

  task automatic idle_inputs();
    for (int b = 0; b < BANKS; b++) res_line_valid[b] = 1'b0;
    dat_valid = 1'b0;
    rsp_valid = 1'b0;
    release_valid = 1'b0;
    mark = '0;
  endtask

  // reserve the line for a page in its bank
  function automatic int reserve_page(logic [35:0] page);
    int b;
    b = int'(page[1:0]);
    if (res_line_valid[b]) return -1;
    for (int i = 0; i < 16; i++) begin
      int l;
      l = b * 16 + i;
      if (m_state[l] == FREE && m_free_seen[l]) begin
        m_state[l] = RESERVED;
        m_page[l] = page;
        res_line_valid[b] = 1'b1;
        res_line_id[b] = 4'(i);
        res_line_set[b] = page[9:2];
        res_line_tag[b] = page[35:10];
        return l;
      end
    end
    return -1;
  endfunction

  // expected burst of the current waiting list
  function automatic int expected_size();
    int n;
    n = 1;
    while (n < 4 && n < waiting.size() && m_page[waiting[n]] == m_page[waiting[n - 1]] + 36'd1) n++;
    return n;
  endfunction

  // a line of the same address sent earlier and still waiting for its Comp
  function automatic bit in_flight(logic [35:0] page);
    for (int l = 0; l < LINES; l++) begin
      if (m_state[l] == SENT && m_page[l] == page) return 1;
    end
    return 0;
  endfunction

  task automatic watch_head();
    int size;
    if (waiting.size() == 0) return;
    size = expected_size();
    for (int k = 0; k < size; k++) begin
      if (in_flight(m_page[waiting[k]])) begin
        if (!delayed[waiting[0]]) same_address_holds++;
        delayed[waiting[0]] = 1;
      end
    end
  endtask

  task automatic check_req();
    int first;
    int size;
    logic [47:0] address;
    if (!req_flit_valid) return;
    if (!req_credit_available || !req_credit_take) begin
      $display("ERROR cycle %0d request without credit", cycle);
      errors++;
    end
    if (waiting.size() == 0) begin
      $display("ERROR cycle %0d burst with nothing waiting", cycle);
      errors++;
      return;
    end
    first = waiting[0];
    size = expected_size();
    // sent only with four waiting or after the first line waited 16 cycles
    if (!(waiting.size() >= 4 || cycle - arrival[first] >= 16)) begin
      $display("ERROR cycle %0d burst early: %0d waiting, first waited %0d", cycle, waiting.size(), cycle - arrival[first]);
      errors++;
    end
    if (waiting.size() == 1 && cycle - arrival[first] > lone_wait) lone_wait = cycle - arrival[first];
    for (int k = 0; k < size; k++) begin
      if (in_flight(m_page[waiting[k]])) begin
        $display("ERROR cycle %0d line %0d sent while a line of its address waits for its Comp", cycle, waiting[k]);
        errors++;
      end
    end
    if (waiting.size() < 4 && !delayed[first]) begin
      timed_bursts++;
      if (cycle - arrival[first] == 16) timed_exact++;
    end
    address = {m_page[first], line_offset(m_page[first], strap_hn_id), 6'd0};
    if (req_flit[REQ_OPCODE_LO +: 7] != OP_WRITENOSNPFULL
        || req_flit[REQ_SRCID_LO +: 7] != {1'b1, strap_hn_id}
        || req_flit[REQ_TGTID_LO +: 7] != 7'd0
        || req_flit[REQ_TXNID_LO +: 12] != 12'(first)
        || req_flit[REQ_SIZE_LO +: 3] != 3'd6
        || req_flit[REQ_ADDR_LO +: 48] != address
        || req_flit[REQ_COUNT_LO +: 3] != 3'(size - 1)
        || req_flit[127:99] != '0 || req_flit[3:0] != '0 || req_flit[95:88] != '0) begin
      $display("ERROR cycle %0d request flit %h, expected first %0d size %0d address %h", cycle, req_flit, first, size, address);
      errors++;
    end
    burst_first_q.push_back(first);
    burst_size_q.push_back(size);
    burst_seen.push_back(0);
    begin
      int members [$];
      for (int k = 0; k < size; k++) begin
        members.push_back(waiting[0]);
        m_state[waiting[0]] = SENT;
        void'(waiting.pop_front());
      end
      burst_lines_q.push_back(members);
    end
    bursts++;
    burst_lines += size;
    size_count[size]++;
  endtask

  // the data flits follow in address order
  task automatic check_dat();
    int line;
    if (!dat_flit_valid) return;
    if (burst_first_q.size() == 0) begin
      $display("ERROR cycle %0d data flit without a burst", cycle);
      errors++;
      return;
    end
    for (int i = 0; i < burst_first_q.size(); i++) begin
      if (burst_seen[i] < burst_size_q[i]) begin
        line = burst_lines_q[i][burst_seen[i]];
        if (dat_flit_out[DAT_TXNID_LO +: 12] != 12'(burst_first_q[i])
            || dat_flit_out[DAT_DATAID_LO +: 2] != 2'(burst_seen[i])
            || dat_flit_out[DAT_OPCODE_LO +: 4] != OP_NONCOPYBACKWRDATA
            || dat_flit_out[DAT_SRCID_LO +: 7] != {1'b1, strap_hn_id}
            || dat_flit_out[DAT_DATA_LO +: 512] != m_data[line]) begin
          $display("ERROR cycle %0d data flit of line %0d wrong (txnid %0d dataid %0d)", cycle, line,
                   dat_flit_out[DAT_TXNID_LO +: 12], dat_flit_out[DAT_DATAID_LO +: 2]);
          errors++;
        end
        burst_seen[i]++;
        if (burst_seen[i] == burst_size_q[i]) begin
          comp_due.push_back(cycle + 1 + ($urandom % 30));
          comp_line.push_back(burst_first_q[i]);
        end
        return;
      end
    end
    $display("ERROR cycle %0d data flit beyond the bursts", cycle);
    errors++;
  endtask

  // line_free pulses must match the model's releases
  bit expect_free [LINES];

  bit tb_accept;
  always @(posedge clk) begin
    if (rst_n && dut.dat_accept != tb_accept) begin
      $display("ERROR cycle %0d data accept %0b for line %0d", cycle, dut.dat_accept, dut.dat_line);
      errors++;
    end
  end

  task automatic check_free();
    for (int l = 0; l < LINES; l++) begin
      if (line_free[l / 16][l % 16] !== expect_free[l]) begin
        $display("ERROR cycle %0d line %0d free %0b expected %0b", cycle, l, line_free[l / 16][l % 16], expect_free[l]);
        errors++;
      end
      if (line_free[l / 16][l % 16]) m_free_seen[l] = 1;
      if (line_valid[l] !== (m_state[l] != FREE)) begin
        $display("ERROR cycle %0d line %0d valid %0b", cycle, l, line_valid[l]);
        errors++;
      end
      if (m_state[l] != FREE && (line_set[l] != m_page[l][9:2] || line_tag[l] != m_page[l][35:10])) begin
        $display("ERROR cycle %0d line %0d address", cycle, l);
        errors++;
      end
    end
  endtask

  logic [35:0] next_page;
  int          reserved_order [$];
  int          shuffle_percent;
  int          reserve_percent;
  int          data_percent;
  int          release_percent;

  task automatic stimulus();
    bit free_now [LINES];
    idle_inputs();
    tb_accept = 0;
    for (int l = 0; l < LINES; l++) free_now[l] = 0;
    while (comp_release.size() != 0) begin
      int l;
      l = comp_release.pop_front();
      m_state[l] = FREE;
      m_free_seen[l] = 0;
      free_now[l] = 1;
    end

    // reservations for consecutive pages, now and then a jump
    if (($urandom % 100) < reserve_percent) begin
      int l;
      if (($urandom % 100) < 10) next_page = {$urandom, 4'($urandom)};
      // now and then an address that may still be in the buffer
      if (($urandom % 100) < repeat_percent) next_page = 36'h0abcdef00 + 36'($urandom % 6);
      l = reserve_page(next_page);
      if (l >= 0) begin
        arrival_block[l] = cycle;
        reserved_order.push_back(l);
        next_page = next_page + 36'd1;
      end
    end

    // data into reserved lines, mostly in reservation order
    if (reserved_order.size() != 0 && ($urandom % 100) < data_percent) begin
      int pick;
      int l;
      pick = (($urandom % 100) < shuffle_percent) ? ($urandom % reserved_order.size()) : 0;
      l = reserved_order[pick];
      if (m_state[l] == RESERVED && cycle > arrival_block[l]) begin
        if (($urandom % 100) < release_percent) begin
          // the snoop was answered without data
          release_valid = 1'b1;
          release_line = 6'(l);
          m_state[l] = FREE;
          free_now[l] = 1;
        end else begin
          logic [511:0] d;
          d = random_line();
          dat_valid = 1'b1;
          dat_flit = {d, 128'(0)};
          dat_flit[DAT_TXNID_LO +: 12] = {$urandom % 2 ? 1'b0 : 1'b0, 5'($urandom), 6'(l)};
          dat_flit[DAT_OPCODE_LO +: 4] = ($urandom % 2) ? OP_COPYBACKWRDATA : OP_SNPRESPDATA;
          m_data[l] = d;
          tb_accept = 1;
          m_state[l] = WAITING;
          arrival[l] = cycle;
          delayed[l] = 0;
          joining.push_back(l);
          joining_cycle.push_back(cycle + 2);
        end
        reserved_order.delete(pick);
      end
    end else if (($urandom % 100) < 3) begin
      // data for a line that is not reserved is ignored
      int l;
      l = $urandom % 64;
      if (m_state[l] != RESERVED) begin
        dat_valid = 1'b1;
        dat_flit = {random_line(), 128'(0)};
        dat_flit[DAT_TXNID_LO +: 12] = 12'(l);
        dat_flit[DAT_OPCODE_LO +: 4] = OP_SNPRESPDATAFWDED;
      end
    end

    // memory completions
    if (comp_due.size() != 0 && comp_due[0] <= cycle) begin
      int first;
      first = comp_line.pop_front();
      void'(comp_due.pop_front());
      rsp_valid = 1'b1;
      rsp_flit = {$urandom, $urandom};
      rsp_flit[RSP_OPCODE_LO +: 5] = OP_COMP;
      rsp_flit[RSP_TXNID_LO +: 12] = 12'(first);
      for (int i = 0; i < burst_first_q.size(); i++) begin
        if (burst_first_q[i] == first && burst_seen[i] == burst_size_q[i]) begin
          // the completion is registered before it releases the lines
          foreach (burst_lines_q[i][k]) comp_release.push_back(burst_lines_q[i][k]);
          burst_first_q.delete(i);
          burst_size_q.delete(i);
          burst_seen.delete(i);
          burst_lines_q.delete(i);
          break;
        end
      end
    end

    for (int l = 0; l < LINES; l++) begin
      expect_free_next[l] = free_now[l];
      if (free_now[l]) m_free_seen[l] = 0;
    end
  endtask

  bit expect_free_next [LINES];
  int arrival_block [LINES];

  task automatic run_phase(string name, int cycles, int reserve, int data, int shuffle, int release_p,
                           int req_credit, int dat_credit);
    reserve_percent = reserve;
    data_percent = data;
    shuffle_percent = shuffle;
    release_percent = release_p;
    req_credit_percent = req_credit;
    dat_credit_percent = dat_credit;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      check_free();
      check_dat();
      // credits first: the request decision of this cycle depends on them
      req_credit_available = ($urandom % 100) < req_credit_percent;
      dat_credit_available = ($urandom % 100) < dat_credit_percent;
      #1;
      while (joining.size() != 0 && joining_cycle[0] <= cycle) begin
        waiting.push_back(joining.pop_front());
        void'(joining_cycle.pop_front());
      end
      watch_head();
      check_req();
      stimulus();
      @(posedge clk);
      #1;
      cycle++;
      for (int l = 0; l < LINES; l++) expect_free[l] = expect_free_next[l];
    end
    $display("%s: bursts %0d lines %0d sizes 1:%0d 2:%0d 3:%0d 4:%0d", name, bursts, burst_lines,
             size_count[1], size_count[2], size_count[3], size_count[4]);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    bursts = 0;
    burst_lines = 0;
    lone_wait = 0;
    timed_bursts = 0;
    timed_exact = 0;
    for (int s = 0; s < 5; s++) size_count[s] = 0;
    for (int l = 0; l < LINES; l++) begin
      m_state[l] = FREE;
      m_free_seen[l] = 1;
      expect_free[l] = 0;
      arrival_block[l] = 0;
    end
    idle_inputs();
    repeat_percent = 0;
    same_address_holds = 0;
    next_page = 36'h123456780;
    req_credit_available = 1'b0;
    dat_credit_available = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    run_phase("sequential, credits plenty", 20000, 60, 70, 0, 0, 100, 100);
    run_phase("shuffled, snoop releases, credits short", 20000, 60, 70, 30, 10, 50, 40);
    run_phase("sparse data, lone lines", 20000, 5, 50, 50, 0, 100, 100);
    run_phase("dense, all lines busy", 20000, 100, 100, 5, 2, 30, 30);
    repeat_percent = 30;
    run_phase("repeated addresses", 20000, 60, 70, 10, 5, 100, 100);
    run_phase("repeated addresses, credits short", 20000, 80, 80, 30, 5, 50, 50);
    repeat_percent = 0;
    // finish every burst
    run_phase("drain", 2000, 0, 100, 0, 0, 100, 100);

    if (burst_first_q.size() != 0 || waiting.size() != 0) begin
      $display("ERROR %0d bursts and %0d lines left", burst_first_q.size(), waiting.size());
      errors++;
    end
    $display("longest wait of a lone line: %0d cycles", lone_wait);
    $display("bursts sent by age: %0d, of them %0d exactly 16 cycles after the first line's data",
             timed_bursts, timed_exact);
    if (timed_exact * 2 < timed_bursts) begin
      $display("ERROR most bursts sent by age miss the 16-cycle point");
      errors++;
    end
    $display("bursts held by a write of the same address: %0d", same_address_holds);
    if (errors == 0 && size_count[4] > 100 && size_count[1] > 100 && size_count[2] > 10 && same_address_holds > 100) begin
      $display("PASS tb_wb_coalescer");
    end else begin
      $display("FAIL tb_wb_coalescer errors %0d", errors);
    end
    $finish;
  end

endmodule
