module bank_port #(
  parameter int REQ_DEPTH   = 2,
  parameter int PROBE_DEPTH = 2,
  parameter int CREDITS     = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request in the decode register, passed and for this bank
  input  logic        dec_valid,
  input  logic [6:0]  dec_opcode,
  input  logic        dec_noretry,
  input  logic [6:0]  dec_srcid,
  input  logic [11:0] dec_txnid,
  input  logic [3:0]  dec_seq,
  input  logic [7:0]  dec_set,
  input  logic [25:0] dec_tag,
  output logic        req_space,

  // probe from the splitter
  input  logic        probe_push,
  input  logic        probe_empty,
  input  logic        probe_last,
  input  logic [1:0]  probe_range,
  input  logic [6:0]  probe_opcode,
  input  logic [7:0]  probe_set,
  input  logic [25:0] probe_tag,
  output logic        probe_space,

  // bank input queue
  output logic        req_valid,
  output logic        req_probe,
  output logic        req_empty,
  output logic        req_last,
  output logic [1:0]  req_range,
  output logic [6:0]  req_opcode,
  output logic        req_noretry,
  output logic [6:0]  req_srcid,
  output logic [11:0] req_txnid,
  output logic [3:0]  req_seq,
  output logic [7:0]  req_set,
  output logic [25:0] req_tag,
  input  logic        req_credit
);

  localparam int REQ_W   = 7 + 1 + 7 + 12 + 4 + 8 + 26;
  localparam int PROBE_W = 1 + 1 + 2 + 7 + 8 + 26;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int REQ_COUNT_W = $clog2(REQ_DEPTH + 1);
  localparam int PROBE_COUNT_W = $clog2(PROBE_DEPTH + 1);

  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;

  assign credit_ok = (credits != '0);

  // request queue
  logic             req_queue_empty;
  logic             req_push;
  logic             req_pop;
  logic [REQ_W-1:0] req_head;
  logic [REQ_W-1:0] dec_request;
  logic [REQ_COUNT_W-1:0] req_count;

  assign dec_request = {dec_opcode, dec_noretry, dec_srcid, dec_txnid, dec_seq, dec_set, dec_tag};

  // room for the request now in decode and one more behind it
  assign req_space = ({1'b0, req_count} + (REQ_COUNT_W + 1)'(dec_valid)) < (REQ_COUNT_W + 1)'(REQ_DEPTH);

  // probe queue
  logic               probe_queue_empty;
  logic               probe_pop;
  logic [PROBE_W-1:0] probe_head;
  logic [PROBE_W-1:0] probe_entry;
  logic [PROBE_COUNT_W-1:0] probe_count;

  assign probe_entry = {probe_empty, probe_last, probe_range, probe_opcode, probe_set, probe_tag};
  assign probe_space = (probe_count < PROBE_COUNT_W'(PROBE_DEPTH));

  // requests go first; an uncontended request goes straight from decode
  logic send_request;
  logic send_probe;

  assign send_request = credit_ok && (!req_queue_empty || dec_valid);
  assign send_probe = credit_ok && req_queue_empty && !dec_valid && !probe_queue_empty;

  assign req_pop = credit_ok && !req_queue_empty;
  assign req_push = dec_valid && !(req_queue_empty && credit_ok);
  assign probe_pop = send_probe;

  fifo_gated #(
    .WIDTH (REQ_W),
    .DEPTH (REQ_DEPTH)
  ) u_req_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (req_push),
    .data_in (dec_request),
    .pop     (req_pop),
    .head    (req_head),
    .empty   (req_queue_empty),
    .count   (req_count)
  );

  fifo_gated #(
    .WIDTH (PROBE_W),
    .DEPTH (PROBE_DEPTH)
  ) u_probe_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (probe_push),
    .data_in (probe_entry),
    .pop     (probe_pop),
    .head    (probe_head),
    .empty   (probe_queue_empty),
    .count   (probe_count)
  );

  // bank credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(req_valid) + CREDIT_W'(req_credit);
    end
  end

  logic [REQ_W-1:0] request;

  assign request = req_queue_empty ? dec_request : req_head;

  assign req_valid = send_request || send_probe;
  assign req_probe = !send_request;

  always_comb begin
    if (send_request) begin
      {req_opcode, req_noretry, req_srcid, req_txnid, req_seq, req_set, req_tag} = request;
      req_empty = 1'b0;
      req_last = 1'b0;
      req_range = '0;
    end else begin
      {req_empty, req_last, req_range, req_opcode, req_set, req_tag} = probe_head;
      req_noretry = 1'b0;
      req_srcid = '0;
      req_txnid = '0;
      req_seq = '0;
    end
  end

endmodule
