module fifo_gated #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] data_in,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];

  assign empty = (count == '0);

  // the read pointer is one-hot, so the head is an AND-OR of the entries with no select decode
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_select <= (read_select << 1) | (read_select >> (DEPTH - 1));
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= data_in;
    end

    assign entry[i] = stored;
  end

endmodule
