module tx_link_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic init_done,
  input  logic linkactiveack,
  output logic linkactivereq,

  output logic run
);

  logic activeack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activeack_q <= 1'b0;
    end else begin
      activeack_q <= linkactiveack;
    end
  end

  // the request is never dropped outside a mesh reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linkactivereq <= 1'b0;
    end else if (init_done) begin
      linkactivereq <= 1'b1;
    end
  end

  assign run = linkactivereq && activeack_q;

endmodule
