module range_splitter
  import juliaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  strap_hn_id,

  input  logic [3:0]  range_start,
  input  logic [1:0]  range_op [RANGES],
  input  logic [41:0] range_base [RANGES],
  input  logic [41:0] range_limit [RANGES],

  // requests that passed the guard, and their decisions
  input  logic        dec_pass_valid,
  input  logic [3:0]  dec_seq,
  input  logic        res_valid [BANKS],
  input  logic        res_request [BANKS],
  input  logic [3:0]  res_seq [BANKS],

  // one group of four probes, one per bank port
  input  logic [3:0]  probe_space,
  output logic        probe_push,
  output logic [3:0]  probe_empty,
  output logic        probe_last,
  output logic [1:0]  probe_range,
  output logic [6:0]  probe_opcode,
  output logic [7:0]  probe_set,
  output logic [25:0] probe_tag
);

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_DRAIN,
    SWEEP_WALK
  } sweep_state_t;

  logic [5:0] hn_id;

  always_ff @(posedge clk) begin
    hn_id <= strap_hn_id;
  end

  // requests passed and not yet decided, by age stamp
  logic [15:0] pending;
  logic [15:0] pending_next;
  logic [15:0] decided;
  logic [15:0] passed;
  logic        decision_valid [BANKS];
  logic [3:0]  decision_seq [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        decision_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        decision_valid[b] <= res_valid[b] && res_request[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      decision_seq[b] <= res_seq[b];
    end
  end

  always_comb begin
    decided = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (decision_valid[b]) begin
        decided[decision_seq[b]] = 1'b1;
      end
    end
  end

  always_comb begin
    passed = '0;
    if (dec_pass_valid) begin
      passed[dec_seq] = 1'b1;
    end
  end

  assign pending_next = (pending | passed) & ~decided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // range selection, in turn
  sweep_state_t state [RANGES];
  logic [15:0]  wait_mask [RANGES];
  logic [33:0]  group [RANGES];
  logic [3:0]   walking;
  logic [1:0]   turn;
  logic [1:0]   chosen;
  logic         any_walking;
  logic         take;

  for (genvar r = 0; r < RANGES; r++) begin : g_walking
    assign walking[r] = (state[r] == SWEEP_WALK);
  end

  assign any_walking = |walking;

  always_comb begin
    chosen = turn;
    for (int k = RANGES - 1; k >= 0; k--) begin
      if (walking[2'(turn + 2'(k))]) begin
        chosen = 2'(turn + 2'(k));
      end
    end
  end

  // two group registers: the chosen group, then its probes with their empty flags. Each is
  // refilled in the cycle that the next one takes its group, so a sweep keeps one group per cycle.
  logic group_valid;
  logic group_move;
  logic probe_valid;
  logic probe_drain;

  assign probe_drain = probe_valid && (&probe_space);
  assign group_move = group_valid && (!probe_valid || probe_drain);
  assign take = any_walking && (!group_valid || group_move);

  // where each range's pointer stands: its first group, its last group, a group past the limit
  logic [RANGES-1:0] first;
  logic [RANGES-1:0] last;
  logic [RANGES-1:0] beyond;

  // chosen group register
  logic        chosen_clk;
  logic [33:0] group_q;
  logic [1:0]  range_q;
  logic [1:0]  op_q;
  logic        first_q;
  logic        last_q;
  logic        beyond_q;
  logic [7:0]  base_q;
  logic [7:0]  limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (take) begin
      group_valid <= 1'b1;
    end else if (group_move) begin
      group_valid <= 1'b0;
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    group_q  <= group[chosen];
    range_q  <= chosen;
    op_q     <= range_op[chosen];
    first_q  <= first[chosen];
    last_q   <= last[chosen];
    beyond_q <= beyond[chosen];
    base_q   <= range_base[chosen][7:0];
    limit_q  <= range_limit[chosen][7:0];
  end

  // probes of the group
  // The walk goes from the base's group to the limit's, so pages outside the range lie only in the first
  // and the last group, or in the single group of a base past the limit. Within them the bank bits and the
  // line offset decide.
  logic [3:0] group_empty;
  logic [6:0] group_opcode;
  logic [3:0] banks_below_base;
  logic [3:0] banks_above_limit;

  assign banks_below_base = (4'd1 << base_q[7:6]) - 4'd1;
  assign banks_above_limit = ~((4'd2 << limit_q[7:6]) - 4'd1);

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    logic [35:0] page;
    logic [5:0]  offset;
    logic        below;
    logic        above;

    assign page   = {group_q, 2'(b)};
    assign offset = line_offset(page, hn_id);
    assign below  = first_q && (banks_below_base[b] || ((base_q[7:6] == 2'(b)) && (offset < base_q[5:0])));
    assign above  = beyond_q
                 || (last_q && (banks_above_limit[b] || ((limit_q[7:6] == 2'(b)) && (offset > limit_q[5:0]))));
    assign group_empty[b] = below || above || (op_q == 2'd0);
  end

  always_comb begin
    case (op_q)
      2'd2:    group_opcode = OP_CLEANINVALID;
      2'd3:    group_opcode = OP_MAKEINVALID;
      default: group_opcode = OP_CLEANSHARED;
    endcase
  end

  // probe group register, the only source of the bank ports' probe queues
  logic probe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else if (group_move) begin
      probe_valid <= 1'b1;
    end else if (probe_drain) begin
      probe_valid <= 1'b0;
    end
  end

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (group_move),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_empty  <= group_empty;
    probe_last   <= last_q;
    probe_range  <= range_q;
    probe_opcode <= group_opcode;
    probe_set    <= group_q[7:0];
    probe_tag    <= group_q[33:8];
  end

  assign probe_push = probe_drain;

  // per-range walk
  for (genvar r = 0; r < RANGES; r++) begin : g_sweep
    logic advance;
    logic group_clk;

    assign advance = take && (chosen == 2'(r));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[r] <= SWEEP_IDLE;
      end else begin
        case (state[r])
          SWEEP_DRAIN: begin
            if (wait_mask[r] == '0) begin
              state[r] <= SWEEP_WALK;
            end
          end
          SWEEP_WALK: begin
            if (advance && last[r]) begin
              state[r] <= SWEEP_IDLE;
            end
          end
          default: begin
          end
        endcase
        if (range_start[r]) begin
          state[r] <= SWEEP_DRAIN;
        end
      end
    end

    // first probe only after every request passed before the start is decided
    always_ff @(posedge clk) begin
      if (range_start[r]) begin
        wait_mask[r] <= pending_next;
      end else begin
        wait_mask[r] <= wait_mask[r] & ~decided;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (range_start[r] || advance),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // Base against limit in two halves, registered every cycle. The start pulse follows the command
    // write, and the base and the limit are written by earlier writes, so the registers hold their
    // compare when the start comes.
    logic upper_above;
    logic upper_equal;
    logic lower_above;
    logic lower_equal;
    logic base_beyond;
    logic base_at_limit;

    always_ff @(posedge clk) begin
      upper_above <= (range_base[r][41:25] > range_limit[r][41:25]);
      upper_equal <= (range_base[r][41:25] == range_limit[r][41:25]);
      lower_above <= (range_base[r][24:8] > range_limit[r][24:8]);
      lower_equal <= (range_base[r][24:8] == range_limit[r][24:8]);
    end

    assign base_beyond = upper_above || (upper_equal && lower_above);
    assign base_at_limit = base_beyond || (upper_equal && lower_equal);

    // The flags follow the pointer without a magnitude compare. The limit holds while the range is
    // active, and the walk stops at the first group that reaches it, so a step reaches the limit
    // exactly when the next pointer equals it and never passes it.
    logic [33:0] pointer;
    logic [33:0] pointer_next;
    logic        at_base;
    logic        at_limit;
    logic        past_limit;
    logic [34:0] differ;
    logic [33:0] step_bit;
    logic        step_to_limit;

    assign pointer_next = pointer + 1'b1;

    // pointer + 1 == limit without the increment's carry chain: the bits that differ form one run from
    // bit 0, and the pointer has ones below the run's top bit and a zero at it
    assign differ = {1'b0, pointer ^ range_limit[r][41:8]};

    for (genvar i = 0; i < 34; i++) begin : g_step
      assign step_bit[i] = differ[i] ? (pointer[i] == differ[i+1]) : !differ[i+1];
    end

    assign step_to_limit = differ[0] && (&step_bit);

    always_ff @(posedge group_clk) begin
      if (range_start[r]) begin
        pointer <= range_base[r][41:8];
        at_base <= 1'b1;
        at_limit <= base_at_limit;
        past_limit <= base_beyond;
      end else begin
        pointer <= pointer_next;
        at_base <= 1'b0;
        at_limit <= at_limit || step_to_limit;
        past_limit <= 1'b0;
      end
    end

    assign group[r] = pointer;
    assign first[r] = at_base;
    assign last[r] = at_limit;
    assign beyond[r] = past_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (take) begin
      turn <= chosen + 1'b1;
    end
  end

endmodule
