module range_tracker
  import juliaca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [RANGES-1:0] range_start,

  input  logic              res_valid [BANKS],
  input  logic              res_request [BANKS],
  input  logic [1:0]        res_probe_range [BANKS],
  input  logic              res_probe_last [BANKS],

  output logic [RANGES-1:0] mark,
  input  logic [RANGES-1:0] trk_marked,
  input  logic [RANGES-1:0] line_marked,

  output logic [RANGES-1:0] range_active,
  output logic [RANGES-1:0] range_done,
  output logic [31:0]       range_progress [RANGES]
);

  // probe decisions, registered at the east end
  logic       probe_valid [BANKS];
  logic [1:0] probe_range [BANKS];
  logic       probe_last [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        probe_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        probe_valid[b] <= res_valid[b] && !res_request[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      probe_range[b] <= res_probe_range[b];
      probe_last[b] <= res_probe_last[b];
    end
  end

  // per range: sweep, then one cycle of marking, then wait for the marked entries
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SWEEP,
    PHASE_MARK,
    PHASE_DRAIN
  } phase_t;

  for (genvar r = 0; r < RANGES; r++) begin : g_range
    phase_t           phase;
    logic [BANKS-1:0] last_seen;
    logic [BANKS-1:0] last_now;
    logic [2:0]       decided;
    logic [32:0]      progress_sum;

    always_comb begin
      decided = '0;
      for (int b = 0; b < BANKS; b++) begin
        last_now[b] = probe_valid[b] && (probe_range[b] == 2'(r)) && probe_last[b];
        decided = decided + 3'(probe_valid[b] && (probe_range[b] == 2'(r)));
      end
    end

    assign progress_sum = {1'b0, range_progress[r]} + 33'(decided);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= PHASE_IDLE;
        last_seen <= '0;
        range_done[r] <= 1'b0;
        range_progress[r] <= '0;
      end else begin
        case (phase)
          PHASE_SWEEP: begin
            last_seen <= last_seen | last_now;
            if ((last_seen | last_now) == '1) begin
              phase <= PHASE_MARK;
            end
          end
          PHASE_MARK: begin
            phase <= PHASE_DRAIN;
          end
          PHASE_DRAIN: begin
            if (!trk_marked[r] && !line_marked[r]) begin
              phase <= PHASE_IDLE;
              range_done[r] <= 1'b1;
            end
          end
          default: begin
            if (range_start[r]) begin
              phase <= PHASE_SWEEP;
              last_seen <= '0;
              range_done[r] <= 1'b0;
            end
          end
        endcase

        // saturating count of decided probes
        if (phase == PHASE_IDLE && range_start[r]) begin
          range_progress[r] <= '0;
        end else if (progress_sum[32]) begin
          range_progress[r] <= '1;
        end else begin
          range_progress[r] <= progress_sum[31:0];
        end
      end
    end

    assign mark[r] = (phase == PHASE_MARK);
    assign range_active[r] = (phase != PHASE_IDLE);
  end

endmodule
