module result_merge
  import juliaca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                res_valid [BANKS],
  input  logic                res_request [BANKS],
  input  logic [3:0]          res_seq [BANKS],
  input  logic [TAGRES_W-1:0] res_tagres [BANKS],

  input  logic                retry_valid,
  input  logic [3:0]          retry_seq,
  input  logic [TAGRES_W-1:0] retry_tagres,

  input  logic                wb_valid [BANKS],
  input  logic [TAGRES_W-1:0] wb_tagres [BANKS],
  output logic                wb_ready [BANKS],

  input  logic                done_valid,
  input  logic [4:0]          done_entry,
  output logic                done_take,

  input  logic                credit_valid,
  input  logic [6:0]          credit_srcid,
  output logic                credit_busy,

  output logic                tagres_valid,
  output logic [TAGRES_W-1:0] tagres_data,
  output logic                req_retired,
  output logic [3:0]          retired_seq,
  output logic                retired_bounce
);

  localparam int SOURCES = BANKS + 1;
  localparam int DEPTH = 8;
  localparam int FORCE_WAIT = 16;

  // merge input register, the retry result is the last source
  logic                arrival_valid [SOURCES];
  logic [3:0]          arrival_seq [SOURCES];
  logic [TAGRES_W-1:0] arrival_data [SOURCES];
  logic                source_valid [SOURCES];
  logic [3:0]          source_seq [SOURCES];
  logic [TAGRES_W-1:0] source_data [SOURCES];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_source
    assign source_valid[b] = res_valid[b] && res_request[b];
    assign source_seq[b] = res_seq[b];
    assign source_data[b] = res_tagres[b];
  end

  assign source_valid[BANKS] = retry_valid;
  assign source_seq[BANKS] = retry_seq;
  assign source_data[BANKS] = retry_tagres;

  for (genvar i = 0; i < SOURCES; i++) begin : g_arrival
    logic arrival_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_valid[i] <= 1'b0;
      end else begin
        arrival_valid[i] <= source_valid[i];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (arrival_clk)
    );

    logic [3:0]          seq_stored;
    logic [TAGRES_W-1:0] data_stored;

    always_ff @(posedge arrival_clk) begin
      seq_stored <= source_seq[i];
      data_stored <= source_data[i];
    end

    assign arrival_seq[i] = seq_stored;
    assign arrival_data[i] = data_stored;
  end

  // age order among the arrivals of one cycle
  // Decode stamps seq s only after seq s - 8 has retired, so a forward distance of 1 to 7 means older.
  logic                     goes_before [SOURCES][SOURCES];
  logic [2:0]               rank [SOURCES];
  logic [SOURCES-1:0]       arrival_first;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        logic [3:0] distance;
        distance = arrival_seq[j] - arrival_seq[i];
        if (i == j) begin
          goes_before[i][j] = 1'b0;
        end else if (distance == 4'd0) begin
          goes_before[i][j] = (i < j);
        end else begin
          goes_before[i][j] = !distance[3];
        end
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && arrival_valid[j] && goes_before[j][i]) begin
          rank[i] = rank[i] + 3'd1;
        end
      end
      arrival_first[i] = arrival_valid[i] && (rank[i] == 3'd0);
    end
  end

  // victim read waiting to go out
  logic                vic_valid;
  logic [TAGRES_W-1:0] vic_data;
  logic [1:0]          vic_bank;
  logic [4:0]          vic_wait;
  logic                vic_force;

  // SNOOPS_DONE result waiting to go out
  logic                dn_valid;
  logic [4:0]          dn_entry;
  logic [4:0]          dn_wait;
  logic                dn_force;
  logic [TAGRES_W-1:0] dn_data;

  // request results of one bank still to be sent, which a forced result must not pass
  logic [3:0] count;
  logic [2:0] head;
  logic [2:0] tail;
  logic [TAGRES_W-1:0] entry [DEPTH];
  logic [3:0]          entry_seq [DEPTH];
  logic [DEPTH-1:0]    entry_full;
  logic [BANKS-1:0]    bank_pending;

  always_comb begin
    bank_pending = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (entry_full[s]) begin
        bank_pending[entry[s][TR_BANK_LO +: 2]] = 1'b1;
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (arrival_valid[i]) begin
        bank_pending[arrival_data[i][TR_BANK_LO +: 2]] = 1'b1;
      end
    end
  end

  // CREDIT result waiting to go out
  logic                cr_valid;
  logic [6:0]          cr_srcid;
  logic [4:0]          cr_wait;
  logic                cr_force;
  logic [TAGRES_W-1:0] cr_data;

  assign vic_force = vic_valid && (vic_wait >= 5'(FORCE_WAIT)) && !bank_pending[vic_bank];
  assign dn_force = dn_valid && (dn_wait >= 5'(FORCE_WAIT)) && !bank_pending[dn_entry[4:3]];
  assign cr_force = cr_valid && (cr_wait >= 5'(FORCE_WAIT));

  // choice of the output: forced SNOOPS_DONE, forced CREDIT, forced victim read, request results,
  // SNOOPS_DONE, CREDIT, victim read
  logic       fifo_empty;
  logic       any_arrival;
  logic       send_head;
  logic       bypass;
  logic       send_done;
  logic       send_credit;
  logic       send_victim;

  assign fifo_empty = (count == 4'd0);

  always_comb begin
    any_arrival = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      any_arrival = any_arrival || arrival_valid[i];
    end
  end

  assign send_head = !fifo_empty && !dn_force && !cr_force && !vic_force;
  assign bypass = fifo_empty && any_arrival && !dn_force && !cr_force && !vic_force;
  assign send_done = dn_valid && (dn_force || (fifo_empty && !any_arrival && !cr_force && !vic_force));
  assign send_credit = cr_valid && !send_done && (cr_force || (fifo_empty && !any_arrival && !vic_force));
  assign send_victim = vic_valid && !send_done && !send_credit && (vic_force || (fifo_empty && !any_arrival));

  logic [TAGRES_W-1:0] bypass_data;
  logic [3:0]          bypass_seq;

  always_comb begin
    bypass_data = '0;
    bypass_seq = '0;
    for (int i = 0; i < SOURCES; i++) begin
      bypass_data = bypass_data | ({TAGRES_W{arrival_first[i]}} & arrival_data[i]);
      bypass_seq = bypass_seq | ({4{arrival_first[i]}} & arrival_seq[i]);
    end
  end

  // a bounce is retired in its turn but never put on tagres
  logic [SOURCES-1:0] arrival_bounce;
  logic               head_bounce;
  logic               send_bounce;

  for (genvar i = 0; i < SOURCES; i++) begin : g_arrival_bounce
    assign arrival_bounce[i] = (arrival_data[i][TR_KIND_LO +: 4] == TR_BOUNCE);
  end

  assign head_bounce = (entry[head][TR_KIND_LO +: 4] == TR_BOUNCE);
  assign send_bounce = send_head ? head_bounce : (bypass && (|(arrival_first & arrival_bounce)));

  // output register (edge 8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagres_valid <= 1'b0;
      req_retired <= 1'b0;
    end else begin
      tagres_valid <= ((send_head || bypass) && !send_bounce) || send_done || send_credit || send_victim;
      req_retired <= send_head || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (send_head) begin
      retired_seq <= entry_seq[head];
    end else if (bypass) begin
      retired_seq <= bypass_seq;
    end
    retired_bounce <= send_bounce;
  end

  always_ff @(posedge clk) begin
    if (send_head) begin
      tagres_data <= entry[head];
    end else if (bypass) begin
      tagres_data <= bypass_data;
    end else if (send_done) begin
      tagres_data <= dn_data;
    end else if (send_credit) begin
      tagres_data <= cr_data;
    end else if (send_victim) begin
      tagres_data <= vic_data;
    end
  end

  // ordered result buffer
  logic       arrival_write [SOURCES];
  logic [2:0] write_slot [SOURCES];
  logic [2:0] write_count;

  always_comb begin
    write_count = '0;
    for (int i = 0; i < SOURCES; i++) begin
      arrival_write[i] = arrival_valid[i] && !(bypass && arrival_first[i]);
      write_slot[i] = tail + rank[i] - 3'(bypass);
      write_count = write_count + 3'(arrival_write[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 3'(send_head);
      tail <= tail + write_count;
      count <= count + 4'(write_count) - 4'(send_head);
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic                slot_write;
    logic [TAGRES_W-1:0] slot_data;
    logic [3:0]          slot_seq;
    logic                slot_clk;

    always_comb begin
      slot_write = 1'b0;
      slot_data = '0;
      slot_seq = '0;
      for (int i = 0; i < SOURCES; i++) begin
        if (arrival_write[i] && write_slot[i] == 3'(s)) begin
          slot_write = 1'b1;
          slot_data = slot_data | arrival_data[i];
          slot_seq = slot_seq | arrival_seq[i];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [TAGRES_W-1:0] stored;
    logic [3:0]          seq_stored;

    always_ff @(posedge slot_clk) begin
      stored <= slot_data;
      seq_stored <= slot_seq;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_full[s] <= 1'b0;
      end else if (slot_write) begin
        entry_full[s] <= 1'b1;
      end else if (send_head && head == 3'(s)) begin
        entry_full[s] <= 1'b0;
      end
    end

    assign entry[s] = stored;
    assign entry_seq[s] = seq_stored;
  end

  // victim reads, round robin over the writeback queue heads
  // wb_ready rises only after the victim read is on tagres, so the bank frees the way for allocation
  // behind it. The sent entry stays at the bank's head until the pop and is recognized by its buffer
  // line, which cannot return before that line has been written to memory.
  logic       sent_valid [BANKS];
  logic [5:0] sent_line [BANKS];
  logic [BANKS-1:0] eligible;
  logic [1:0] rr_next;
  logic       pick_valid;
  logic [1:0] pick_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = wb_valid[b]
                 && !(sent_valid[b] && wb_tagres[b][TR_LINE_LO +: 6] == sent_line[b]);
    end
    pick_valid = 1'b0;
    pick_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic [1:0] candidate;
      candidate = rr_next + 2'(k);
      if (eligible[candidate]) begin
        pick_valid = 1'b1;
        pick_bank = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_valid <= 1'b0;
      vic_wait <= '0;
      rr_next <= '0;
    end else if (send_victim) begin
      vic_valid <= 1'b0;
      rr_next <= vic_bank + 2'd1;
    end else if (vic_valid) begin
      vic_wait <= vic_wait + 5'(vic_wait < 5'(FORCE_WAIT));
    end else if (pick_valid) begin
      vic_valid <= 1'b1;
      vic_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!vic_valid && pick_valid) begin
      vic_data <= wb_tagres[pick_bank];
      vic_bank <= pick_bank;
    end
  end

  // SNOOPS_DONE results from the tracker, one at a time
  assign done_take = done_valid && !dn_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_wait <= '0;
    end else if (send_done) begin
      dn_valid <= 1'b0;
    end else if (dn_valid) begin
      dn_wait <= dn_wait + 5'(dn_wait < 5'(FORCE_WAIT));
    end else if (done_valid) begin
      dn_valid <= 1'b1;
      dn_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_take) begin
      dn_entry <= done_entry;
    end
  end

  always_comb begin
    dn_data = '0;
    dn_data[TR_KIND_LO +: 4] = TR_SNOOPS_DONE;
    dn_data[TR_BANK_LO +: 2] = dn_entry[4:3];
    dn_data[TR_DBID_LO +: 5] = dn_entry;
    dn_data[TR_DBIDV_LO] = 1'b1;
  end

  // CREDIT results from the guard, one at a time
  logic credit_take;

  assign credit_busy = cr_valid;
  assign credit_take = credit_valid && !cr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
      cr_wait <= '0;
    end else if (send_credit) begin
      cr_valid <= 1'b0;
    end else if (cr_valid) begin
      cr_wait <= cr_wait + 5'(cr_wait < 5'(FORCE_WAIT));
    end else if (credit_valid) begin
      cr_valid <= 1'b1;
      cr_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_take) begin
      cr_srcid <= credit_srcid;
    end
  end

  always_comb begin
    cr_data = '0;
    cr_data[TR_KIND_LO +: 4] = TR_CREDIT;
    cr_data[TR_SRCID_LO +: 7] = cr_srcid;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_wb
    logic sending;

    assign sending = send_victim && (vic_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_ready[b] <= 1'b0;
        sent_valid[b] <= 1'b0;
      end else begin
        wb_ready[b] <= sending;
        if (sending) begin
          sent_valid[b] <= 1'b1;
        end else if (!wb_valid[b] || wb_tagres[b][TR_LINE_LO +: 6] != sent_line[b]) begin
          sent_valid[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sending) begin
        sent_line[b] <= vic_data[TR_LINE_LO +: 6];
      end
    end
  end

endmodule
