module chi_tx_link #(
  parameter int FLIT_W = 96
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              run,
  input  logic              lcrdv,

  output logic              credit_available,
  input  logic              credit_take,
  input  logic              flit_valid,
  input  logic [FLIT_W-1:0] flit,

  output logic              flitv,
  output logic [FLIT_W-1:0] flit_out
);

  localparam logic [3:0] CREDITS_MAX = 4'(juliaca_pkg::TX_CREDITS_MAX);

  logic       lcrdv_q;
  logic [3:0] credits;
  logic       credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcrdv_q <= 1'b0;
    end else begin
      lcrdv_q <= lcrdv;
    end
  end

  // credit counter
  assign credit_in = lcrdv_q && (credits != CREDITS_MAX);
  assign credit_available = (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(credit_in) - 4'(credit_take);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flitv <= 1'b0;
    end else begin
      flitv <= flit_valid;
    end
  end

  logic flit_clk;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_out <= flit;
  end

endmodule
