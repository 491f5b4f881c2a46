module wb_coalescer
  import juliaca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [5:0]            strap_hn_id,

  input  logic                  res_line_valid [BANKS],
  input  logic [3:0]            res_line_id [BANKS],
  input  logic [SET_W-1:0]      res_line_set [BANKS],
  input  logic [TAG_W-1:0]      res_line_tag [BANKS],
  output logic [LINE_PER_BANK-1:0] line_free [BANKS],

  input  logic                  dat_valid,
  input  logic [DAT_FLIT_W-1:0] dat_flit,
  input  logic                  rsp_valid,
  input  logic [RSP_FLIT_W-1:0] rsp_flit,

  input  logic                  release_valid,
  input  logic [5:0]            release_line,

  output logic                  line_valid [LINES],
  output logic [SET_W-1:0]      line_set [LINES],
  output logic [TAG_W-1:0]      line_tag [LINES],

  input  logic [RANGES-1:0]     mark,
  output logic [RANGES-1:0]     marked,

  input  logic                  req_credit_available,
  output logic                  req_credit_take,
  output logic                  req_flit_valid,
  output logic [REQ_FLIT_W-1:0] req_flit,

  input  logic                  dat_credit_available,
  output logic                  dat_credit_take,
  output logic                  dat_flit_valid,
  output logic [DAT_FLIT_W-1:0] dat_flit_out
);

  localparam int BURST_WAIT = 16;
  localparam int AGE_STAGES = BURST_WAIT - 2;

  typedef enum logic [1:0] {
    LINE_FREE,
    LINE_RESERVED,
    LINE_WAITING,
    LINE_SENT
  } line_state_t;

  line_state_t state [LINES];

  // strap register
  logic [5:0] hn_id;

  always_ff @(posedge clk) begin
    hn_id <= strap_hn_id;
  end

  // incoming data, written into its reserved line in the cycle it arrives
  logic [DAT_OPCODE_W-1:0] dat_opcode;
  logic [5:0]              dat_line;
  logic                    dat_for_line;
  logic                    dat_accept;

  assign dat_opcode = dat_flit[DAT_OPCODE_LO +: DAT_OPCODE_W];
  assign dat_line = dat_flit[DAT_TXNID_LO +: 6];
  assign dat_for_line = dat_valid
                     && (dat_opcode == OP_SNPRESPDATA || dat_opcode == OP_SNPRESPDATAFWDED
                         || dat_opcode == OP_COPYBACKWRDATA);
  assign dat_accept = dat_for_line && (state[dat_line] == LINE_RESERVED);

  // memory completion, registered because it comes from the west end of the band
  logic       comp_valid;
  logic [5:0] comp_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
    end else begin
      comp_valid <= rsp_valid && (rsp_flit[RSP_OPCODE_LO +: RSP_OPCODE_W] == OP_COMP);
    end
  end

  always_ff @(posedge clk) begin
    comp_first <= rsp_flit[RSP_TXNID_LO +: 6];
  end

  // order of arrival, one slot per waiting line
  logic [5:0] slot_line [LINES];
  logic       slot_cont [LINES];
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] count;
  logic       pop;
  logic [5:0] head_line;
  logic [5:0] second_line;

  // push one cycle after the data, with the page compared to the previous arrival
  logic              push_valid;
  logic [5:0]        push_line;
  logic [PAGE_W-1:0] lookup_page;
  logic [PAGE_W-1:0] lookup_step;
  logic [PAGE_W-1:0] next_page;
  logic              push_cont;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= dat_accept;
    end
  end

  always_ff @(posedge clk) begin
    push_line <= dat_line;
  end

  // one read port on the line addresses serves the push and, in cycles without a push, the head.
  // A push follows each data write by one cycle, and data writes hold off the burst reads as well.
  logic [5:0] lookup_line;

  assign lookup_line = push_valid ? push_line : head_line;
  assign lookup_page = {line_tag[lookup_line], line_set[lookup_line], lookup_line[5:4]};
  assign push_cont = (lookup_page == next_page);

  // one increment: the page after a pushed line, or in cycles without a push the head's page group plus one
  assign lookup_step = (push_valid ? lookup_page : {lookup_page[PAGE_W-1:2], 2'b11}) + PAGE_W'(1);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      next_page <= lookup_step;
    end
  end

  for (genvar s = 0; s < LINES; s++) begin : g_slot
    logic       slot_clk;
    logic [5:0] line_stored;
    logic       cont_stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && tail == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_stored <= push_line;
      cont_stored <= push_cont;
    end

    assign slot_line[s] = line_stored;
    assign slot_cont[s] = cont_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 6'(pop);
      tail <= tail + 6'(push_valid);
      count <= count + 7'(push_valid) - 7'(pop);
    end
  end

  // the head slot's line in a register of its own, written as the slot is, so that the lookup and
  // the burst start from a register
  assign second_line = slot_line[head + 6'd1];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_line <= (push_valid && tail == head + 6'd1) ? push_line : second_line;
    end else if (push_valid && tail == head) begin
      head_line <= push_line;
    end
  end

  // age of the oldest waiting line
  // Each push leaves a mark that comes out of the pipe when that line has waited the full time.
  // Lines sent before that are counted in skip, so that their marks are dropped.
  logic [AGE_STAGES-1:0] age_pipe;
  logic [6:0]            aged;
  logic [4:0]            skip;
  logic                  age_event;
  logic                  aged_up;
  logic [6:0]            aged_after_event;

  assign age_event = age_pipe[AGE_STAGES-1];
  assign aged_up = age_event && (skip == '0);
  assign aged_after_event = aged + 7'(aged_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_pipe <= '0;
      aged <= '0;
      skip <= '0;
    end else begin
      age_pipe <= {age_pipe[AGE_STAGES-2:0], push_valid};
      if (pop && aged_after_event != '0) begin
        aged <= aged_after_event - 7'd1;
        skip <= skip - 5'(age_event && !aged_up);
      end else if (pop) begin
        aged <= aged_after_event;
        skip <= skip - 5'(age_event && !aged_up) + 5'd1;
      end else begin
        aged <= aged_after_event;
        skip <= skip - 5'(age_event && !aged_up);
      end
    end
  end

  // page of the head line, and the group of four pages after it
  logic [PAGE_W-1:0] head_page;
  logic [PAGE_W-3:0] head_group_next;
  logic              head_page_valid;

  always_ff @(posedge clk) begin
    if (!push_valid) begin
      head_page <= lookup_page;
      head_group_next <= lookup_step[PAGE_W-1:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      head_page_valid <= 1'b0;
    end else if (!push_valid) begin
      head_page_valid <= (count != '0);
    end
  end

  // burst composition: the head and the following arrivals that continue the page by one
  logic       join1;
  logic       join2;
  logic       join3;
  logic [2:0] burst_size;
  logic       send_burst;
  logic [2:0] burst_left;
  logic [5:0] burst_first;

  // writes of one address in flight
  // The four pages from the head page on fall in four different banks, so each line is compared
  // only with the page of its own bank. The compare is registered and taken one cycle after the
  // head page is loaded, and a line counts from the cycle in which its data is read.
  logic [LINES-1:0]  line_in_flight;
  logic [BANKS-1:0]  bank_in_flight;
  logic [BANKS-1:0]  bank_in_flight_q;
  logic              head_checked;
  logic              burst_blocked;

  always_comb begin
    bank_in_flight = '0;
    for (int l = 0; l < LINES; l++) begin
      logic [1:0]        bank;
      logic [PAGE_W-3:0] upper;
      bank = 2'(l / LINE_PER_BANK);
      upper = (bank < head_page[1:0]) ? head_group_next : head_page[PAGE_W-1:2];
      if (line_in_flight[l] && {line_tag[l], line_set[l]} == upper) begin
        bank_in_flight[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_in_flight_q <= bank_in_flight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_checked <= 1'b0;
    end else begin
      head_checked <= head_page_valid && !pop;
    end
  end

  assign burst_blocked = bank_in_flight_q[head_page[1:0]]
                      || (join1 && bank_in_flight_q[head_page[1:0] + 2'd1])
                      || (join2 && bank_in_flight_q[head_page[1:0] + 2'd2])
                      || (join3 && bank_in_flight_q[head_page[1:0] + 2'd3]);

  assign join1 = (count >= 7'd2) && slot_cont[head + 6'd1];
  assign join2 = join1 && (count >= 7'd3) && slot_cont[head + 6'd2];
  assign join3 = join2 && (count >= 7'd4) && slot_cont[head + 6'd3];
  assign burst_size = 3'd1 + 3'(join1) + 3'(join2) + 3'(join3);

  logic [1:0] burst_position;

  assign send_burst = (burst_left == '0) && head_page_valid && head_checked && !burst_blocked
                   && ((count >= 7'd4) || (aged != '0))
                   && req_credit_available;

  assign req_credit_take = send_burst;
  assign req_flit_valid = send_burst;

  always_comb begin
    req_flit = '0;
    req_flit[REQ_SRCID_LO +: REQ_SRCID_W] = {1'b1, hn_id};
    req_flit[REQ_TXNID_LO +: REQ_TXNID_W] = {6'd0, head_line};
    req_flit[REQ_OPCODE_LO +: REQ_OPCODE_W] = OP_WRITENOSNPFULL;
    req_flit[REQ_SIZE_LO +: REQ_SIZE_W] = 3'd6;
    req_flit[REQ_ADDR_LO +: REQ_ADDR_W] = {head_page, line_offset(head_page, hn_id), 6'd0};
    req_flit[REQ_COUNT_LO +: REQ_COUNT_W] = burst_size - 3'd1;
  end

  // data of the burst, one line per cycle in cycles without an incoming write
  logic read_issue;

  assign read_issue = (burst_left != '0) && !dat_accept && dat_credit_available;
  assign pop = read_issue;
  assign dat_credit_take = read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_left <= '0;
    end else if (send_burst) begin
      burst_left <= burst_size;
    end else begin
      burst_left <= burst_left - 3'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (send_burst) begin
      burst_first <= head_line;
      burst_position <= '0;
    end else if (read_issue) begin
      burst_position <= burst_position + 2'd1;
    end
  end

  // buffer memory, bits 255:0 of the line in the first macro
  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [511:0] sram_read;

  assign sram_enable = dat_accept || read_issue;
  assign sram_address = dat_accept ? dat_line : head_line;

  for (genvar m = 0; m < 2; m++) begin : g_sram
    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (dat_accept),
      .address    (sram_address),
      .write_data (dat_flit[DAT_DATA_LO + 256 * m +: 256]),
      .read_data  (sram_read[256 * m +: 256])
    );
  end

  logic       read_valid;
  logic [1:0] read_position;
  logic [5:0] read_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_position <= burst_position;
      read_first <= burst_first;
    end
  end

  assign dat_flit_valid = read_valid;

  always_comb begin
    dat_flit_out = '0;
    dat_flit_out[DAT_SRCID_LO +: DAT_SRCID_W] = {1'b1, hn_id};
    dat_flit_out[DAT_TXNID_LO +: DAT_TXNID_W] = {6'd0, read_first};
    dat_flit_out[DAT_OPCODE_LO +: DAT_OPCODE_W] = OP_NONCOPYBACKWRDATA;
    dat_flit_out[DAT_DATAID_LO +: DAT_DATAID_W] = read_position;
    dat_flit_out[DAT_DATA_LO +: DAT_DATA_W] = sram_read;
  end

  // line records
  logic [RANGES-1:0] line_mark [LINES];

  for (genvar l = 0; l < LINES; l++) begin : g_line
    localparam int BANK = l / LINE_PER_BANK;
    localparam int LOCAL = l % LINE_PER_BANK;

    logic       reserve;
    logic       fill;
    logic       sent;
    logic       freed;
    logic [5:0] first;

    assign reserve = res_line_valid[BANK] && (res_line_id[BANK] == 4'(LOCAL));
    assign fill = dat_accept && (dat_line == 6'(l));
    assign sent = read_issue && (head_line == 6'(l));
    assign freed = ((state[l] == LINE_RESERVED) && release_valid && (release_line == 6'(l)))
                || ((state[l] == LINE_SENT) && comp_valid && (comp_first == first));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[l] <= LINE_FREE;
        line_mark[l] <= '0;
        line_free[BANK][LOCAL] <= 1'b0;
      end else begin
        line_free[BANK][LOCAL] <= freed && !reserve;
        if (reserve) begin
          state[l] <= LINE_RESERVED;
          line_mark[l] <= '0;
        end else if (freed) begin
          state[l] <= LINE_FREE;
          line_mark[l] <= '0;
        end else begin
          if (fill) begin
            state[l] <= LINE_WAITING;
          end else if (sent) begin
            state[l] <= LINE_SENT;
          end
          if (state[l] != LINE_FREE) begin
            line_mark[l] <= line_mark[l] | mark;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sent) begin
        first <= burst_first;
      end
    end

    // the address loads once per reservation
    logic             address_clk;
    logic [SET_W-1:0] set_stored;
    logic [TAG_W-1:0] tag_stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reserve),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      set_stored <= res_line_set[BANK];
      tag_stored <= res_line_tag[BANK];
    end

    assign line_set[l] = set_stored;
    assign line_tag[l] = tag_stored;
    assign line_valid[l] = (state[l] != LINE_FREE);
    assign line_in_flight[l] = (state[l] == LINE_SENT) || sent;
  end

  always_comb begin
    marked = '0;
    for (int l = 0; l < LINES; l++) begin
      marked = marked | line_mark[l];
    end
  end

endmodule
