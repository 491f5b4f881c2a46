module bank_ids
  import juliaca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // completions from the top
  input  logic [TRK_PER_BANK-1:0]  trk_free,
  input  logic [LINE_PER_BANK-1:0] line_free,

  // ids for the next issue
  output logic                     ids_ready,
  output logic [2:0]               pick_trk0,
  output logic [2:0]               pick_trk1,
  output logic [3:0]               pick_line,
  input  logic                     take,

  // decision of a read, and the lines that it made outstanding
  input  logic                     record_read,
  input  logic                     record_trk0_valid,
  input  logic [2:0]               record_trk0_id,
  input  logic                     record_trk1_valid,
  input  logic [2:0]               record_trk1_id,
  input  logic [SET_W-1:0]         record_trk1_set,
  input  logic [TAG_W-1:0]         record_trk1_tag,
  input  logic                     record_line_valid,
  input  logic [3:0]               record_line_id,
  input  logic [SET_W-1:0]         record_line_set,
  input  logic [TAG_W-1:0]         record_line_tag,
  input  logic [SET_W-1:0]         record_set,
  input  logic [TAG_W-1:0]         record_tag,

  // request lookup
  input  logic [SET_W-1:0]         query_set,
  input  logic [TAG_W-1:0]         query_tag,
  output logic                     query_match
);

  localparam int ADDRESS_W = SET_W + TAG_W;

  logic [TRK_PER_BANK-1:0]  trk_free_q;
  logic [LINE_PER_BANK-1:0] line_free_q;
  logic [TRK_PER_BANK-1:0]  trk_idle;
  logic [LINE_PER_BANK-1:0] line_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_free_q  <= '0;
      line_free_q <= '0;
    end else begin
      trk_free_q  <= trk_free;
      line_free_q <= line_free;
    end
  end

  // lowest two free tracker ids and the lowest free line
  logic [TRK_PER_BANK-1:0]  trk_first;
  logic [TRK_PER_BANK-1:0]  trk_second;
  logic [LINE_PER_BANK-1:0] line_first;

  always_comb begin
    logic [TRK_PER_BANK-1:0] rest;
    trk_first = trk_idle & (~trk_idle + TRK_PER_BANK'(1));
    rest      = trk_idle & ~trk_first;
    trk_second = rest & (~rest + TRK_PER_BANK'(1));
    line_first = line_idle & (~line_idle + LINE_PER_BANK'(1));
    pick_trk0 = '0;
    pick_trk1 = '0;
    pick_line = '0;
    for (int i = 0; i < TRK_PER_BANK; i++) begin
      if (trk_first[i])
        pick_trk0 = 3'(i);
      if (trk_second[i])
        pick_trk1 = 3'(i);
    end
    for (int i = 0; i < LINE_PER_BANK; i++)
      if (line_first[i])
        pick_line = 4'(i);
  end

  assign ids_ready = (|trk_second) & (|line_first);

  // ids that a decision left unused come back from the decision registers, one cycle after it
  logic [TRK_PER_BANK-1:0]  return_trk;
  logic [LINE_PER_BANK-1:0] return_line;

  always_comb begin
    return_trk  = '0;
    return_line = '0;
    if (record_read) begin
      if (!record_trk0_valid)
        return_trk[record_trk0_id] = 1'b1;
      if (!record_trk1_valid)
        return_trk[record_trk1_id] = 1'b1;
      if (!record_line_valid)
        return_line[record_line_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_idle  <= '1;
      line_idle <= '1;
    end else begin
      trk_idle  <= (trk_idle & ~({TRK_PER_BANK{take}} & (trk_first | trk_second)))
                 | return_trk | trk_free_q;
      line_idle <= (line_idle & ~({LINE_PER_BANK{take}} & line_first))
                 | return_line | line_free_q;
    end
  end

  // outstanding-line table
  logic [TRK_PER_BANK-1:0]  trk_busy;
  logic [LINE_PER_BANK-1:0] line_busy;
  logic [ADDRESS_W-1:0]     trk_address  [TRK_PER_BANK];
  logic [ADDRESS_W-1:0]     line_address [LINE_PER_BANK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_busy  <= '0;
      line_busy <= '0;
    end else begin
      for (int i = 0; i < TRK_PER_BANK; i++) begin
        if ((record_trk0_valid && record_trk0_id == 3'(i)) || (record_trk1_valid && record_trk1_id == 3'(i)))
          trk_busy[i] <= 1'b1;
        else if (trk_free_q[i])
          trk_busy[i] <= 1'b0;
      end
      for (int i = 0; i < LINE_PER_BANK; i++) begin
        if (record_line_valid && record_line_id == 4'(i))
          line_busy[i] <= 1'b1;
        else if (line_free_q[i])
          line_busy[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRK_PER_BANK; i++) begin
      if (record_trk0_valid && record_trk0_id == 3'(i))
        trk_address[i] <= {record_set, record_tag};
      else if (record_trk1_valid && record_trk1_id == 3'(i))
        trk_address[i] <= {record_trk1_set, record_trk1_tag};
    end
    for (int i = 0; i < LINE_PER_BANK; i++)
      if (record_line_valid && record_line_id == 4'(i))
        line_address[i] <= {record_line_set, record_line_tag};
  end

  always_comb begin
    query_match = 1'b0;
    for (int i = 0; i < TRK_PER_BANK; i++)
      query_match = query_match | (trk_busy[i] & (trk_address[i] == {query_set, query_tag}));
    for (int i = 0; i < LINE_PER_BANK; i++)
      query_match = query_match | (line_busy[i] & (line_address[i] == {query_set, query_tag}));
  end

endmodule
