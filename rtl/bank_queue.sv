module bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] valid,
  output logic [WIDTH-1:0] data [DEPTH]
);

  logic [DEPTH:0]   valid_low;
  logic [DEPTH:0]   valid_high;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] valid_next;

  // entry 0 is the head, entries shift toward it on a pop
  assign valid_low  = {valid, 1'b1};
  assign valid_high = {1'b0, valid};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = pop & valid_high[i + 1];
      if (pop)
        load[i] = push & valid_high[i] & ~valid_high[i + 1];
      else
        load[i] = push & valid_low[i] & ~valid_high[i];
      if (pop & ~push)
        valid_next[i] = valid_high[i + 1];
      else if (push & ~pop)
        valid_next[i] = valid_low[i];
      else
        valid_next[i] = valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_next;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (load[i])
        data[i] <= push_data;
      else if (shift[i])
        data[i] <= data[(i + 1) % DEPTH];
    end
  end

endmodule
