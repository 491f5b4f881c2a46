module rx_link_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic linkactivereq,
  output logic linkactiveack,

  input  logic init_done,
  input  logic req_credits_idle,
  input  logic rsp_credits_idle,
  input  logic dat_credits_idle,

  output logic grant_enable,
  output logic run
);

  typedef enum logic [1:0] {
    LINK_STOP,
    LINK_ACTIVATE,
    LINK_RUN,
    LINK_DEACTIVATE
  } link_state_t;

  link_state_t state;
  logic        activereq_q;
  logic        all_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activereq_q <= 1'b0;
    end else begin
      activereq_q <= linkactivereq;
    end
  end

  assign all_idle = req_credits_idle && rsp_credits_idle && dat_credits_idle;

  // the ack is a state bit, so it comes straight from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_STOP;
    end else begin
      case (state)
        LINK_STOP: begin
          if (activereq_q) begin
            state <= LINK_ACTIVATE;
          end
        end
        LINK_ACTIVATE: begin
          if (!activereq_q) begin
            state <= LINK_STOP;
          end else if (init_done) begin
            state <= LINK_RUN;
          end
        end
        LINK_RUN: begin
          if (!activereq_q) begin
            state <= LINK_DEACTIVATE;
          end
        end
        default: begin
          if (all_idle) begin
            state <= LINK_STOP;
          end
        end
      endcase
    end
  end

  assign linkactiveack = state[1];

  // credits go out only in RUN and while the request is still seen high
  assign grant_enable = (state == LINK_RUN) && activereq_q;
  assign run = (state == LINK_RUN);

endmodule
