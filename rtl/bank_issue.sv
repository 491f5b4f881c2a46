module bank_issue
  import juliaca_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // queue head
  input  logic             head_valid,
  input  logic             head_empty,
  input  logic [SET_W-1:0] head_set,

  // operations in the pipe
  input  logic             read_edge4,
  input  logic [SET_W-1:0] set_edge4,
  input  logic             read_edge5,
  input  logic [SET_W-1:0] set_edge5,
  input  logic             read_edge6,
  input  logic             rewrite_valid,
  input  logic [SET_W-1:0] rewrite_set,

  // resources
  input  logic [3:0]       wb_tail,
  input  logic [3:0]       snp_tail,
  input  logic             ids_ready,

  output logic             issue,
  output logic             issue_read,
  output logic             init_done,
  output logic             sram_enable,
  output logic             sram_clear,
  output logic [SET_W-1:0] sram_address
);

  // initialization sweep
  logic [SET_W-1:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + SET_W'(1);
      if (init_set == '1)
        init_done <= 1'b1;
    end
  end

  // queue entries still free once the operations in flight have written theirs
  logic [1:0] in_flight;
  logic       space;

  assign in_flight = 2'(read_edge4) + 2'(read_edge5) + 2'(read_edge6);
  assign space     = ~wb_tail[in_flight] & ~snp_tail[in_flight];

  // set interlock over the two previous issues, no read in a rewrite cycle
  logic interlock;

  assign interlock = (read_edge4 & (set_edge4 == head_set)) | (read_edge5 & (set_edge5 == head_set));

  assign issue      = head_valid & init_done
                    & (head_empty | (~rewrite_valid & ~interlock & space & ids_ready));
  assign issue_read = issue & ~head_empty;

  assign sram_enable  = issue_read | ~init_done;
  assign sram_clear   = ~init_done;
  assign sram_address = ~init_done ? init_set : (rewrite_valid ? rewrite_set : head_set);

endmodule
