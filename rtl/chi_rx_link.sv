module chi_rx_link #(
  parameter int FLIT_W    = 64,
  parameter int CREDITS   = 4,
  parameter int DEPTH     = 4,
  parameter int OPCODE_LO = 30,
  parameter int OPCODE_W  = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              flitv,
  input  logic [FLIT_W-1:0] flit,
  output logic              lcrdv,

  input  logic              grant_enable,
  output logic              credits_idle,

  output logic              out_valid,
  output logic [FLIT_W-1:0] out_flit,
  input  logic              out_ready
);

  localparam int CREDIT_CNT_W = $clog2(CREDITS + 1);
  localparam int FILL_W = $clog2(CREDITS + DEPTH + 2);

  // ingress register
  logic              ingress_valid;
  logic [FLIT_W-1:0] ingress_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= flitv;
    end
  end

  always_ff @(posedge clk) begin
    ingress_flit <= flit;
  end

  // credit returns are consumed here and never reach the buffer
  logic ingress_return;
  logic ingress_data;

  assign ingress_return = ingress_valid && (ingress_flit[OPCODE_LO +: OPCODE_W] == '0);
  assign ingress_data = ingress_valid && !ingress_return;

  logic [FILL_W-1:0] buffer_fill;
  logic              released;

  // credit grant
  logic [CREDIT_CNT_W-1:0] credits_out;
  logic                    grant;
  logic [FILL_W-1:0]       occupancy;

  assign occupancy = FILL_W'(credits_out) + buffer_fill - FILL_W'(released);
  assign grant = grant_enable && (occupancy < FILL_W'(CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcrdv <= 1'b0;
      credits_out <= '0;
    end else begin
      lcrdv <= grant;
      credits_out <= credits_out + CREDIT_CNT_W'(grant) - CREDIT_CNT_W'(ingress_valid);
    end
  end

  assign credits_idle = (credits_out == '0);

  if (DEPTH == 0) begin : g_direct

    // the consumer takes every flit in the cycle after capture
    assign buffer_fill = '0;
    assign released = ingress_valid;
    assign out_valid = ingress_data;
    assign out_flit = ingress_flit;

    logic unused_inputs;
    assign unused_inputs = out_ready || scan_en;

  end else begin : g_fifo

    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic [FLIT_W-1:0]  head;
    logic [COUNT_W-1:0] count;
    logic               empty;
    logic               push;
    logic               pop;

    assign released = ingress_return;
    assign buffer_fill = FILL_W'(count);

    // bypass the buffer when it is empty
    assign out_valid = !empty || ingress_data;
    assign out_flit = empty ? ingress_flit : head;

    assign pop = !empty && out_ready;
    assign push = ingress_data && !(empty && out_ready);

    fifo_gated #(
      .WIDTH (FLIT_W),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .push    (push),
      .data_in (ingress_flit),
      .pop     (pop),
      .head    (head),
      .empty   (empty),
      .count   (count)
    );

  end

endmodule
