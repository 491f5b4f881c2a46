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
  logic         push;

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

  assign push = any_walking && (&probe_space);

  // probes of the chosen group
  logic [33:0] chosen_group;
  logic [41:0] chosen_base;
  logic [41:0] chosen_limit;
  logic [1:0]  chosen_op;
  logic        chosen_last;

  assign chosen_group = group[chosen];
  assign chosen_base = range_base[chosen];
  assign chosen_limit = range_limit[chosen];
  assign chosen_op = range_op[chosen];
  assign chosen_last = (chosen_group >= chosen_limit[41:8]);

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    logic [35:0] page;
    logic [41:0] line;

    assign page = {chosen_group, 2'(b)};
    assign line = {page, line_offset(page, hn_id)};
    assign probe_empty[b] = (line < chosen_base) || (line > chosen_limit) || (chosen_op == 2'd0);
  end

  assign probe_push = push;
  assign probe_last = chosen_last;
  assign probe_range = chosen;
  assign probe_set = chosen_group[7:0];
  assign probe_tag = chosen_group[33:8];

  always_comb begin
    case (chosen_op)
      2'd2:    probe_opcode = OP_CLEANINVALID;
      2'd3:    probe_opcode = OP_MAKEINVALID;
      default: probe_opcode = OP_CLEANSHARED;
    endcase
  end

  // per-range walk
  for (genvar r = 0; r < RANGES; r++) begin : g_sweep
    logic advance;
    logic group_clk;

    assign advance = push && (chosen == 2'(r));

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
            if (advance && chosen_last) begin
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

    logic [33:0] pointer;

    always_ff @(posedge group_clk) begin
      if (range_start[r]) begin
        pointer <= range_base[r][41:8];
      end else begin
        pointer <= pointer + 1'b1;
      end
    end

    assign group[r] = pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (push) begin
      turn <= chosen + 1'b1;
    end
  end

endmodule
