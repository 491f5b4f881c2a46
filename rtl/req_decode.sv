module req_decode
  import juliaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // rxreq link, FIFO head or ingress register
  input  logic        link_valid,
  input  logic [6:0]  link_srcid,
  input  logic [11:0] link_txnid,
  input  logic [6:0]  link_opcode,
  input  logic [41:0] link_line,
  input  logic        link_allow_retry,
  output logic        link_ready,

  // held request chosen for re-entry
  input  logic        reentry_valid,
  input  logic [6:0]  reentry_srcid,
  input  logic [11:0] reentry_txnid,
  input  logic [6:0]  reentry_opcode,
  input  logic [41:0] reentry_line,
  input  logic        reentry_keep,
  output logic        reentry_taken,

  // candidate to the guard and its verdict
  output logic        cand_reentry,
  output logic [41:0] cand_line,
  output logic        cand_alloc,
  output logic        cand_noretry,
  input  logic        guard_hold,
  input  logic        guard_retry,
  input  logic [3:0]  guard_range_mask,
  input  logic        guard_line_hold,
  input  logic        guard_held_hold,
  input  logic        guard_woken,
  input  logic        guard_held_woken,
  input  logic        guard_reserved,

  input  logic [3:0]  bank_space,
  input  logic        req_retired,
  input  logic [3:0]  retired_seq,

  // decode register
  output logic        dec_valid,
  output logic        dec_pass,
  output logic        dec_hold,
  output logic        dec_retry,
  output logic [3:0]  dec_bank_pass,
  output logic        dec_reentry,
  output logic [6:0]  dec_srcid,
  output logic [11:0] dec_txnid,
  output logic [6:0]  dec_opcode,
  output logic [41:0] dec_line,
  output logic [3:0]  dec_seq,
  output logic [3:0]  dec_range_mask,
  output logic        dec_line_hold,
  output logic        dec_held_hold,
  output logic        dec_woken,
  output logic        dec_held_woken,
  output logic        dec_noretry,
  output logic        dec_reserved,
  output logic        dec_keep,
  output logic        dec_credit_return
);

  // candidate: a held request re-enters ahead of new ones
  logic        cand_valid;
  logic [6:0]  cand_srcid;
  logic [11:0] cand_txnid;
  logic [6:0]  cand_opcode;
  logic [1:0]  cand_bank;

  assign cand_reentry = reentry_valid;
  assign cand_valid = reentry_valid || link_valid;
  assign cand_srcid = reentry_valid ? reentry_srcid : link_srcid;
  assign cand_txnid = reentry_valid ? reentry_txnid : link_txnid;
  assign cand_opcode = reentry_valid ? reentry_opcode : link_opcode;
  assign cand_line = reentry_valid ? reentry_line : link_line;
  assign cand_bank = cand_line[7:6];

  // requests with AllowRetry 0, and credit returns, which take no stamp
  logic cand_credit_return;

  assign cand_noretry = !reentry_valid && !link_allow_retry;
  assign cand_credit_return = !reentry_valid && link_valid && (link_opcode == OP_PCRDRETURN);

  // opcode class
  always_comb begin
    case (cand_opcode)
      OP_READSHARED,
      OP_READCLEAN,
      OP_READUNIQUE,
      OP_CLEANUNIQUE,
      OP_WRITEBACKFULL: cand_alloc = 1'b1;
      default:          cand_alloc = 1'b0;
    endcase
  end

  // stamp s waits until s - 8 has retired, so the merge can order stamps modulo 16
  logic [15:0] outstanding;
  logic [15:0] stamped;
  logic [15:0] finished;
  logic [3:0]  seq;
  logic        load;

  assign load = cand_valid && !cand_credit_return && bank_space[cand_bank] && !outstanding[seq ^ 4'd8];
  assign reentry_taken = load && reentry_valid;
  assign link_ready = (load && !reentry_valid) || cand_credit_return;

  always_comb begin
    stamped = '0;
    finished = '0;
    if (load) begin
      stamped[seq] = 1'b1;
    end
    if (dec_valid && dec_hold) begin
      finished[dec_seq] = 1'b1;
    end
    if (req_retired) begin
      finished[retired_seq] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      seq <= '0;
    end else begin
      outstanding <= (outstanding & ~finished) | stamped;
      if (load) begin
        seq <= seq + 1'b1;
      end
    end
  end

  // decode register
  logic cand_pass;

  assign cand_pass = !guard_hold && !guard_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_bank_pass <= '0;
      dec_credit_return <= 1'b0;
    end else begin
      dec_valid <= load;
      dec_credit_return <= cand_credit_return;
      for (int b = 0; b < BANKS; b++) begin
        dec_bank_pass[b] <= load && cand_pass && (cand_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dec_pass <= cand_pass;
      dec_hold <= guard_hold;
      dec_retry <= guard_retry;
      dec_reentry <= reentry_valid;
      dec_srcid <= cand_srcid;
      dec_txnid <= cand_txnid;
      dec_opcode <= cand_opcode;
      dec_line <= cand_line;
      dec_seq <= seq;
      dec_range_mask <= guard_range_mask;
      dec_line_hold <= guard_line_hold;
      dec_held_hold <= guard_held_hold;
      dec_woken <= guard_woken;
      dec_held_woken <= guard_held_woken;
      dec_noretry <= cand_noretry;
      dec_reserved <= guard_reserved;
      dec_keep <= reentry_valid && reentry_keep;
    end
  end

endmodule
