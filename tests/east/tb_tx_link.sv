module tb_tx_link;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        init_done;
  logic        linkactiveack;
  logic        linkactivereq;
  logic        run;
  logic        lcrdv;
  logic        credit_available;
  logic        credit_take;
  logic        flit_valid;
  logic [95:0] flit;
  logic        flitv;
  logic [95:0] flit_out;

  tx_link_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n), .init_done (init_done), .linkactiveack (linkactiveack),
    .linkactivereq (linkactivereq), .run (run)
  );

  chi_tx_link #(.FLIT_W (96)) u_link (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .run (run), .lcrdv (lcrdv),
    .credit_available (credit_available), .credit_take (credit_take),
    .flit_valid (flit_valid), .flit (flit), .flitv (flitv), .flit_out (flit_out)
  );

  int errors;
  int held;
  int sent;
  logic [95:0] last_flit;
  bit          last_valid;

  // receiver: grants credits after ack, never more than 15 outstanding
  task automatic step(bit grant, bit send);
    @(negedge clk);
    // the output register shows the flit handed over in the previous cycle
    if (flitv !== last_valid || (last_valid && flit_out !== last_flit)) begin
      $display("ERROR output register: flitv %0b", flitv);
      errors++;
    end
    if (flitv) begin
      if (held == 0) begin
        $display("ERROR flit sent without a credit");
        errors++;
      end
      held--;
      sent++;
    end
    // held counts credits on the wire too, so the receiver never grants beyond 15
    lcrdv = grant && linkactiveack && held < 15;
    credit_take = send && credit_available;
    flit_valid = credit_take;
    flit = {$urandom, $urandom, $urandom};
    last_valid = flit_valid;
    last_flit = flit;
  endtask

  initial begin
    errors = 0;
    held = 0;
    sent = 0;
    init_done = 1'b0;
    linkactiveack = 1'b0;
    lcrdv = 1'b0;
    credit_take = 1'b0;
    flit_valid = 1'b0;
    flit = '0;
    last_valid = 0;
    repeat (20) @(negedge clk);
    if (linkactivereq !== 1'b0 || flitv !== 1'b0) begin
      $display("ERROR outputs not low in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    if (linkactivereq) begin
      $display("ERROR txlinkactivereq before init_done");
      errors++;
    end
    init_done = 1'b1;
    @(negedge clk);
    init_done = 1'b0;
    @(negedge clk);
    if (!linkactivereq) begin
      $display("ERROR txlinkactivereq not raised after init_done");
      errors++;
    end
    // credits before the ack are not counted
    lcrdv = 1'b1;
    repeat (3) @(negedge clk);
    lcrdv = 1'b0;
    repeat (2) @(negedge clk);
    if (u_link.credits != 4'd0 || credit_available) begin
      $display("ERROR credits counted before RUN");
      errors++;
    end
    linkactiveack = 1'b1;
    for (int i = 0; i < 20000; i++) begin
      bit grant;
      grant = ($urandom % 100) < ((i / 2000) % 2 ? 90 : 30);
      step(grant, ($urandom % 100) < 60);
      if (lcrdv) held++;
      if (credit_available && held == 0) begin
        $display("ERROR credit_available with no credit held");
        errors++;
      end
    end
    // all credits are used up and the counter saturates at 15
    for (int i = 0; i < 40; i++) step(1, 0);
    if (u_link.credits != 4'd15) begin
      $display("ERROR credit count %0d, expected 15", u_link.credits);
      errors++;
    end
    // mesh reset clears the counter and drops txlinkactivereq
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (linkactivereq || u_link.credits != 0 || flitv) begin
      $display("ERROR reset did not clear the link");
      errors++;
    end
    if (errors == 0 && sent > 5000) $display("PASS tb_tx_link flits %0d", sent);
    else $display("FAIL tb_tx_link errors %0d flits %0d", errors, sent);
    $finish;
  end

endmodule
