module tb_tag_bank;
  import juliaca_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                     rst_n;
  logic                     scan_en = 1'b0;
  logic [3:0]               scan_in = '0;
  logic [3:0]               scan_out;
  logic [1:0]               bank_id = 2'd2;
  logic                     req_valid = 1'b0;
  logic                     req_probe = 1'b0;
  logic                     req_empty = 1'b0;
  logic                     req_last = 1'b0;
  logic [1:0]               req_range = '0;
  logic [6:0]               req_opcode = '0;
  logic                     req_noretry = 1'b0;
  logic [6:0]               req_srcid = '0;
  logic [11:0]              req_txnid = '0;
  logic [3:0]               req_seq = '0;
  logic [SET_W-1:0]         req_set = '0;
  logic [TAG_W-1:0]         req_tag = '0;
  logic                     req_credit;
  logic [TRK_PER_BANK-1:0]  trk_free = '0;
  logic [LINE_PER_BANK-1:0] line_free = '0;
  logic                     inj_arm = 1'b0;
  logic [3:0]               inj_way = '0;
  logic [5:0]               inj_bit0 = '0;
  logic [5:0]               inj_bit1 = '0;
  logic                     inj_double = 1'b0;
  logic                     inj_fired;
  logic                     init_done;
  logic                     res_valid;
  logic                     res_request;
  logic [3:0]               res_seq;
  logic [TAGRES_W-1:0]      res_tagres;
  logic [1:0]               res_probe_range;
  logic                     res_probe_last;
  logic                     res_trk0_valid;
  logic [2:0]               res_trk0_id;
  logic [SET_W-1:0]         res_trk0_set;
  logic [TAG_W-1:0]         res_trk0_tag;
  logic [4:0]               res_trk0_snoops;
  logic                     res_trk0_compack;
  logic                     res_trk0_wait;
  logic                     res_trk0_line_valid;
  logic                     res_trk0_victim;
  logic [3:0]               res_trk0_line;
  logic                     res_trk1_valid;
  logic [2:0]               res_trk1_id;
  logic [SET_W-1:0]         res_trk1_set;
  logic [TAG_W-1:0]         res_trk1_tag;
  logic [4:0]               res_trk1_snoops;
  logic                     res_trk1_line_valid;
  logic [3:0]               res_trk1_line;
  logic                     res_line_valid;
  logic [3:0]               res_line_id;
  logic [SET_W-1:0]         res_line_set;
  logic [TAG_W-1:0]         res_line_tag;
  logic                     wb_valid;
  logic [TAGRES_W-1:0]      wb_tagres;
  logic                     wb_ready = 1'b0;
  logic                     snp_valid;
  logic [4:0]               snp_opcode;
  logic [SET_W-1:0]         snp_set;
  logic [TAG_W-1:0]         snp_tag;
  logic [RNF-1:0]           snp_targets;
  logic [2:0]               snp_trk;
  logic                     snp_line_valid;
  logic [3:0]               snp_line;
  logic                     snp_ready = 1'b0;
  logic                     err_valid;
  logic                     err_uncorrectable;
  logic [3:0]               err_corrected;
  logic [SET_W-1:0]         err_set;
  logic [3:0]               err_way;

  tag_bank #(.QUEUE_DEPTH(8)) u_dut (.*);

  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h expected %h", what, got, expected);
    end
  endtask

  // reference code, built from the position rule rather than the package
  function automatic logic [63:0] reference_encode(input logic [56:0] payload);
    logic [5:0] check_bits;
    int index;
    check_bits = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (payload[index])
          check_bits = check_bits ^ 6'(position);
        index++;
      end
    end
    return {^{check_bits, payload}, check_bits, payload};
  endfunction

  function automatic logic [56:0] payload(input logic [25:0] tag, input logic [1:0] state,
                                          input logic [15:0] presence, input logic unique_bit,
                                          input logic [2:0] age);
    return {9'd0, age, unique_bit, presence, state, tag};
  endfunction

  function automatic logic [63:0] stored(input int set, input int way);
    logic [127:0] word;
    case (way / 2)
      0: word = u_dut.g_sram[0].u_sram.u_macro.memory[set];
      1: word = u_dut.g_sram[1].u_sram.u_macro.memory[set];
      2: word = u_dut.g_sram[2].u_sram.u_macro.memory[set];
      3: word = u_dut.g_sram[3].u_sram.u_macro.memory[set];
      4: word = u_dut.g_sram[4].u_sram.u_macro.memory[set];
      default: word = u_dut.g_sram[5].u_sram.u_macro.memory[set];
    endcase
    return word[64*(way%2) +: 64];
  endfunction

  // results, sampled on the falling edge after the decision register loads
  typedef struct {
    int                  at;
    logic                request;
    logic [63:0]         tagres;
    logic                trk0_valid;
    logic [2:0]          trk0_id;
    logic [4:0]          trk0_snoops;
    logic                trk0_compack;
    logic                trk0_wait;
    logic                trk0_line_valid;
    logic                trk1_valid;
    logic [2:0]          trk1_id;
    logic [25:0]         trk1_tag;
    logic [4:0]          trk1_snoops;
    logic                trk1_line_valid;
    logic                line_valid;
    logic [3:0]          line_id;
    logic [25:0]         line_tag;
    logic                trk0_victim;
    logic                err_valid;
    logic                err_uncorrectable;
    logic [3:0]          err_corrected;
    logic [3:0]          err_way;
  } result_t;

  result_t results [$];

  always @(negedge clk) begin
    if (res_valid) begin
      result_t r;
      r.at = edge_count;
      r.request = res_request;
      r.tagres = res_tagres;
      r.trk0_valid = res_trk0_valid;
      r.trk0_id = res_trk0_id;
      r.trk0_snoops = res_trk0_snoops;
      r.trk0_compack = res_trk0_compack;
      r.trk0_wait = res_trk0_wait;
      r.trk0_line_valid = res_trk0_line_valid;
      r.trk1_valid = res_trk1_valid;
      r.trk1_id = res_trk1_id;
      r.trk1_tag = res_trk1_tag;
      r.trk1_snoops = res_trk1_snoops;
      r.trk1_line_valid = res_trk1_line_valid;
      r.line_valid = res_line_valid;
      r.line_id = res_line_id;
      r.line_tag = res_line_tag;
      r.trk0_victim = res_trk0_victim;
      r.err_valid = err_valid;
      r.err_uncorrectable = err_uncorrectable;
      r.err_corrected = err_corrected;
      r.err_way = err_way;
      results.push_back(r);
    end
  end

  int fired_count = 0;
  always @(negedge clk)
    if (inj_fired) begin
      fired_count++;
      inj_arm <= 1'b0;
    end

  int sent_at;

  task automatic send(input logic probe, input logic [6:0] opcode, input logic [6:0] srcid,
                      input logic [11:0] txnid, input logic [7:0] set, input logic [25:0] tag,
                      input logic noretry = 1'b0);
    @(negedge clk);
    req_valid   = 1'b1;
    req_probe   = probe;
    req_empty   = 1'b0;
    req_noretry = noretry;
    req_opcode  = opcode;
    req_srcid   = srcid;
    req_txnid   = txnid;
    req_set     = set;
    req_tag     = tag;
    sent_at     = edge_count + 1;
    @(negedge clk);
    req_valid   = 1'b0;
    req_noretry = 1'b0;
  endtask

  task automatic result(output result_t r);
    int guard;
    guard = 0;
    while (results.size() == 0 && guard < 50) begin
      @(negedge clk);
      guard++;
    end
    if (results.size() == 0) begin
      failed++;
      $display("FAIL no result");
      r = '{default: '0};
    end else begin
      r = results.pop_front();
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic free_trk(input int id);
    @(negedge clk);
    trk_free[id] = 1'b1;
    @(negedge clk);
    trk_free = '0;
  endtask

  task automatic free_line(input int id);
    @(negedge clk);
    line_free[id] = 1'b1;
    @(negedge clk);
    line_free = '0;
  endtask

  // a stored word whose syndrome is not zero with even overall parity
  function automatic logic uncorrectable_word(input logic [63:0] word);
    logic [63:0] recoded;
    recoded = reference_encode(word[56:0]);
    return (recoded[62:57] != word[62:57]) && !(^word);
  endfunction

  typedef logic [63:0] set_words_t [12];

  function automatic set_words_t set_words(input int set);
    set_words_t words;
    for (int w = 0; w < 12; w++)
      words[w] = stored(set, w);
    return words;
  endfunction

  // a read hit by a new requester rewrites the way's word, which takes the armed double error
  task automatic break_way(input int set, input int way, input logic [25:0] tag, input logic [6:0] srcid);
    result_t hit;
    int fired_before;
    fired_before = fired_count;
    inj_way    = 4'(way);
    inj_bit0   = 6'd40;
    inj_bit1   = 6'd41;
    inj_double = 1'b1;
    inj_arm    = 1'b1;
    send(0, OP_READSHARED, srcid, 12'(12'h500 + way), 8'(set), tag);
    result(hit);
    check($sformatf("set %0d way %0d hit before its error", set, way), hit.tagres[3:0], TR_DATA_LLC);
    free_trk(hit.trk0_id);
    idle(3);
    check($sformatf("set %0d way %0d injection fired", set, way), fired_count, fired_before + 1);
    check($sformatf("set %0d way %0d uncorrectable", set, way), uncorrectable_word(stored(set, way)), 1);
  endtask

  // LLC ways 0 to 7 of a set filled by requester 2 with tags base + way
  task automatic fill_llc(input int set, input logic [25:0] base);
    result_t fill;
    for (int w = 0; w < 8; w++) begin
      send(0, OP_READSHARED, 7'd2, 12'(12'h400 + w), 8'(set), base + 26'(w));
      result(fill);
      check($sformatf("set %0d fill way", set), fill.tagres[35:33], 64'(w));
      free_trk(fill.trk0_id);
    end
  endtask

  localparam logic [25:0] TAG_A = 26'h2a5_5a5a;
  localparam logic [25:0] TAG_B = 26'h155_1234;
  localparam logic [25:0] TAG_C = 26'h0f0_0f0f;
  localparam logic [25:0] TAG_D = 26'h3c3_c3c3;
  localparam logic [25:0] TAG_E = 26'h001_0001;

  result_t r;
  int wait_cycles;

  initial begin
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // initialization sweep
    wait_cycles = 0;
    while (!init_done && wait_cycles < 400) begin
      @(negedge clk);
      wait_cycles++;
    end
    check("init_done", init_done, 1);
    check("init cycles", 64'(wait_cycles >= 255 && wait_cycles <= 258), 1);
    check("set 200 way 7 zero", stored(200, 7), 0);

    // ReadShared miss fills way 0
    send(0, OP_READSHARED, 7'd1, 12'h011, 8'd5, TAG_A);
    result(r);
    check("latency", 64'(r.at - sent_at), 3);
    check("rs miss kind", r.tagres[3:0], TR_FILL_MEM);
    check("rs miss way", r.tagres[35:33], 0);
    check("rs miss dbidv", r.tagres[50], 1);
    check("rs miss dbid", r.tagres[49:45], {2'd2, 3'd0});
    check("rs miss txnid", r.tagres[22:11], 12'h011);
    check("rs miss bank set", r.tagres[32:23], {8'd5, 2'd2});
    check("rs miss trk0", {r.trk0_valid, r.trk0_compack, r.trk0_snoops}, {1'b1, 1'b1, 5'd0});
    check("rs miss no line", r.line_valid, 0);
    check("rs miss no wait", {r.tagres[63], r.trk0_wait}, 2'b00);
    check("rs miss trace tag", r.tagres[62:51], TAG_A[11:0]);
    idle(3);
    check("rs miss word", stored(5, 0), reference_encode(payload(TAG_A, ST_SC, 16'h0002, 0, 0)));

    // outstanding line gives a retry
    send(0, OP_READSHARED, 7'd2, 12'h012, 8'd5, TAG_A);
    result(r);
    check("retry kind", r.tagres[3:0], TR_RETRY);
    check("retry no trk", r.trk0_valid, 0);
    idle(3);
    check("retry unchanged", stored(5, 0), reference_encode(payload(TAG_A, ST_SC, 16'h0002, 0, 0)));
    free_trk(0);
    idle(2);

    // hit on the data way
    send(0, OP_READSHARED, 7'd2, 12'h013, 8'd5, TAG_A);
    result(r);
    check("rs hit kind", r.tagres[3:0], TR_DATA_LLC);
    check("rs hit way", r.tagres[35:33], 0);
    check("rs hit no wait", {r.tagres[63], r.trk0_wait}, 2'b00);
    idle(3);
    check("rs hit word", stored(5, 0), reference_encode(payload(TAG_A, ST_SC, 16'h0006, 0, 0)));
    free_trk(r.trk0_id);
    idle(2);

    // ReadUnique of a shared data way snoops the other holders
    send(0, OP_READUNIQUE, 7'd3, 12'h014, 8'd5, TAG_A);
    result(r);
    check("ru kind", r.tagres[3:0], TR_DATA_LLC);
    check("ru unique", r.tagres[36], 1);
    check("ru passdirty", r.tagres[37], 0);
    check("ru trk0", {r.trk0_valid, r.trk0_compack, r.trk0_snoops}, {1'b1, 1'b1, 5'd2});
    check("ru waits for its snoops", {r.tagres[63], r.trk0_wait}, 2'b11);
    idle(2);
    check("ru snoop valid", snp_valid, 1);
    check("ru snoop opcode", snp_opcode, OP_SNPMAKEINVALID);
    check("ru snoop targets", snp_targets, 16'h0006);
    check("ru snoop line", {snp_set, snp_tag}, {8'd5, TAG_A});
    check("ru snoop trk", snp_trk, r.trk0_id);
    check("ru snoop no data line", snp_line_valid, 0);
    check("ru word", stored(5, 0), reference_encode(payload(TAG_A, ST_I, 16'h0008, 1, 0)));
    @(negedge clk);
    snp_ready = 1'b1;
    @(negedge clk);
    snp_ready = 1'b0;
    check("snoop head kept while ready is registered", snp_valid, 1);
    @(negedge clk);
    check("snoop popped", snp_valid, 0);
    free_trk(r.trk0_id);
    idle(2);

    // WriteBackFull from the unique holder
    send(0, OP_WRITEBACKFULL, 7'd3, 12'h015, 8'd5, TAG_A);
    result(r);
    check("wb kind", r.tagres[3:0], TR_WB_WRITE);
    check("wb way", r.tagres[35:33], 0);
    check("wb no trk", r.trk0_valid | r.trk1_valid, 0);
    idle(3);
    check("wb word", stored(5, 0), reference_encode(payload(TAG_A, ST_SD, 16'h0000, 0, 0)));

    // probe CleanInvalid reads the dirty victim through the writeback queue
    send(1, OP_CLEANINVALID, 7'd0, 12'h000, 8'd5, TAG_A);
    result(r);
    check("probe no request", r.request, 0);
    check("probe line", {r.line_valid, r.line_tag, r.trk0_valid}, {1'b1, TAG_A, 1'b0});
    idle(2);
    check("victim read queued", wb_valid, 1);
    check("victim read kind", wb_tagres[3:0], TR_VICTIM_READ);
    check("victim read way set", {wb_tagres[35:33], wb_tagres[32:25]}, {3'd0, 8'd5});
    check("victim read line", wb_tagres[44:39], {2'd2, r.line_id});
    check("victim read ids zero", wb_tagres[22:4], 0);
    check("probe freed way", stored(5, 0), 0);

    // a way with a victim read waiting is not allocated
    send(0, OP_READSHARED, 7'd4, 12'h016, 8'd5, TAG_B);
    result(r);
    check("alloc skips pending way", r.tagres[35:33], 1);
    check("alloc kind", r.tagres[3:0], TR_FILL_MEM);
    free_trk(r.trk0_id);
    @(negedge clk);
    wb_ready = 1'b1;
    @(negedge clk);
    wb_ready = 1'b0;
    check("victim read kept while ready is registered", wb_valid, 1);
    @(negedge clk);
    check("victim read popped", wb_valid, 0);
    free_line(0);
    idle(2);

    // single error injected into the presence of way 1, then corrected on the next read
    inj_way  = 4'd1;
    inj_bit0 = 6'd32;
    inj_double = 1'b0;
    inj_arm  = 1'b1;
    send(0, OP_READSHARED, 7'd5, 12'h017, 8'd5, TAG_B);
    result(r);
    check("rs hit b", r.tagres[3:0], TR_DATA_LLC);
    idle(3);
    check("inject fired once", fired_count, 1);
    check("injected word", stored(5, 1),
          reference_encode(payload(TAG_B, ST_SC, 16'h0030, 0, 0)) ^ (64'd1 << 32));
    free_trk(r.trk0_id);
    idle(2);
    send(0, OP_EVICT, 7'd4, 12'h018, 8'd5, TAG_B);
    result(r);
    check("evict kind", r.tagres[3:0], TR_COMP);
    check("evict corrected", {r.err_valid, r.err_uncorrectable, r.err_corrected}, {1'b1, 1'b0, 4'd1});
    idle(3);
    check("evict word", stored(5, 1), reference_encode(payload(TAG_B, ST_SC, 16'h0020, 0, 0)));

    // single error inside the tag still hits
    inj_way  = 4'd1;
    inj_bit0 = 6'd3;
    inj_arm  = 1'b1;
    send(0, OP_READSHARED, 7'd6, 12'h019, 8'd5, TAG_B);
    result(r);
    free_trk(r.trk0_id);
    idle(3);
    check("tag error injected", stored(5, 1),
          reference_encode(payload(TAG_B, ST_SC, 16'h0060, 0, 0)) ^ (64'd1 << 3));
    send(0, OP_READSHARED, 7'd7, 12'h01a, 8'd5, TAG_B);
    result(r);
    check("tag error hit", r.tagres[3:0], TR_DATA_LLC);
    check("tag error corrected", {r.err_valid, r.err_corrected}, {1'b1, 4'd1});
    free_trk(r.trk0_id);
    idle(3);
    check("tag error rewritten", stored(5, 1), reference_encode(payload(TAG_B, ST_SC, 16'h00e0, 0, 0)));

    // double error on an allocation of way 2, then a miss in that set is an error
    send(0, OP_READSHARED, 7'd1, 12'h01b, 8'd5, TAG_C);
    result(r);
    check("alloc c way", r.tagres[35:33], 0);
    free_trk(r.trk0_id);
    inj_way    = 4'd2;
    inj_bit0   = 6'd40;
    inj_bit1   = 6'd41;
    inj_double = 1'b1;
    inj_arm    = 1'b1;
    send(0, OP_READSHARED, 7'd1, 12'h01c, 8'd5, TAG_D);
    result(r);
    check("alloc d way", r.tagres[35:33], 2);
    free_trk(r.trk0_id);
    idle(3);
    check("double injected", stored(5, 2),
          reference_encode(payload(TAG_D, ST_SC, 16'h0002, 0, 0)) ^ (64'd3 << 40));
    send(0, OP_READSHARED, 7'd1, 12'h01d, 8'd5, TAG_E);
    result(r);
    check("double miss error", r.tagres[3:0], TR_ERROR);
    check("double report", {r.err_valid, r.err_uncorrectable, r.err_way}, {1'b1, 1'b1, 4'd2});
    send(0, OP_READSHARED, 7'd1, 12'h01e, 8'd5, TAG_D);
    result(r);
    check("uncorrectable never hits", r.tagres[3:0], TR_ERROR);
    send(0, OP_READSHARED, 7'd2, 12'h01f, 8'd5, TAG_C);
    result(r);
    check("other way still hits", r.tagres[3:0], TR_DATA_LLC);
    free_trk(r.trk0_id);
    idle(3);
    check("raw word kept", stored(5, 2),
          reference_encode(payload(TAG_D, ST_SC, 16'h0002, 0, 0)) ^ (64'd3 << 40));

    check("age of way 0", stored(5, 0), reference_encode(payload(TAG_C, ST_SC, 16'h0006, 0, 1)));
    check("age of way 1", stored(5, 1), reference_encode(payload(TAG_B, ST_SC, 16'h00e0, 0, 2)));

    // an uncorrectable way beside a rewritten way is written back raw
    inj_way    = 4'd1;
    inj_bit0   = 6'd50;
    inj_bit1   = 6'd60;
    inj_double = 1'b1;
    inj_arm    = 1'b1;
    send(0, OP_READSHARED, 7'd3, 12'h020, 8'd5, TAG_C);
    result(r);
    free_trk(r.trk0_id);
    idle(3);
    check("double on way 1", stored(5, 1),
          reference_encode(payload(TAG_B, ST_SC, 16'h00e0, 0, 2)) ^ (64'd1 << 50) ^ (64'd1 << 60));
    send(0, OP_READSHARED, 7'd4, 12'h021, 8'd5, TAG_C);
    result(r);
    check("hit beside uncorrectable", r.tagres[3:0], TR_DATA_LLC);
    check("uncorrectable reported", {r.err_valid, r.err_uncorrectable, r.err_way}, {1'b1, 1'b1, 4'd1});
    free_trk(r.trk0_id);
    idle(3);
    check("way 0 rewritten", stored(5, 0), reference_encode(payload(TAG_C, ST_SC, 16'h001e, 0, 1)));
    check("way 1 kept raw", stored(5, 1),
          reference_encode(payload(TAG_B, ST_SC, 16'h00e0, 0, 2)) ^ (64'd1 << 50) ^ (64'd1 << 60));

    // a full set evicts its oldest way and back-invalidates its holder
    for (int i = 0; i < 8; i++) begin
      send(0, OP_READSHARED, 7'(i + 1), 12'(16'h100 + i), 8'd9, 26'h100 + 26'(i));
      result(r);
      check("fill set 9 way", r.tagres[35:33], 64'(i));
      free_trk(r.trk0_id);
    end
    idle(3);
    check("oldest age", stored(9, 0), reference_encode(payload(26'h100, ST_SC, 16'h0002, 0, 7)));
    check("newest age", stored(9, 7), reference_encode(payload(26'h107, ST_SC, 16'h0100, 0, 0)));
    send(0, OP_READSHARED, 7'd12, 12'h200, 8'd9, 26'h200);
    result(r);
    check("eviction kind", r.tagres[3:0], TR_FILL_MEM);
    check("eviction way", r.tagres[35:33], 0);
    check("eviction no victim read", r.tagres[38], 0);
    check("eviction trk1", {r.trk1_valid, r.trk1_snoops, r.trk1_tag}, {1'b1, 5'd1, 26'h100});
    check("eviction trk0", {r.trk0_valid, r.trk0_compack}, 2'b11);
    idle(2);
    check("back-invalidation snoop", {snp_valid, snp_opcode, snp_targets, snp_tag, snp_trk},
          {1'b1, OP_SNPMAKEINVALID, 16'h0002, 26'h100, r.trk1_id});
    check("aged way 1", stored(9, 1), reference_encode(payload(26'h101, ST_SC, 16'h0004, 0, 7)));
    check("aged way 7", stored(9, 7), reference_encode(payload(26'h107, ST_SC, 16'h0100, 0, 1)));
    check("new way 0", stored(9, 0), reference_encode(payload(26'h200, ST_SC, 16'h1000, 0, 0)));
    @(negedge clk);
    snp_ready = 1'b1;
    @(negedge clk);
    snp_ready = 1'b0;
    free_trk(r.trk0_id);
    free_trk(r.trk1_id);

    // ReadUnique miss takes a snoop-filter way, a second reader snoops the holder and waits
    send(0, OP_READUNIQUE, 7'd1, 12'h300, 8'd30, TAG_A);
    result(r);
    check("ru miss kind", r.tagres[3:0], TR_DATA_MEM);
    check("ru miss unique", {r.tagres[36], r.tagres[50]}, 2'b11);
    check("ru miss no wait", {r.tagres[63], r.trk0_wait}, 2'b00);
    free_trk(r.trk0_id);
    idle(2);
    check("sf way", stored(30, 8), reference_encode(payload(TAG_A, 2'd1, 16'h0002, 1, 0)));
    send(0, OP_READSHARED, 7'd2, 12'h301, 8'd30, TAG_A);
    result(r);
    check("shared from unique kind", r.tagres[3:0], TR_DATA_MEM);
    check("shared from unique waits", {r.tagres[63], r.tagres[50], r.trk0_wait}, 3'b111);
    check("shared from unique trk0", {r.trk0_valid, r.trk0_compack, r.trk0_snoops, r.trk0_line_valid}, {1'b1, 1'b1, 5'd1, 1'b1});
    check("shared from unique line", {r.line_valid, r.trk0_victim, r.line_tag}, {1'b1, 1'b0, TAG_A});
    idle(2);
    check("shared from unique snoop", {snp_valid, snp_opcode, snp_targets, snp_line_valid, snp_line},
          {1'b1, OP_SNPSHARED, 16'h0002, 1'b1, r.line_id});
    check("shared from unique sf way", stored(30, 8), reference_encode(payload(TAG_A, 2'd1, 16'h0006, 0, 0)));
    @(negedge clk);
    snp_ready = 1'b1;
    @(negedge clk);
    snp_ready = 1'b0;
    free_trk(r.trk0_id);
    free_line(r.line_id);
    idle(2);

    // WriteBackFull of a snoop-filter line moves it into the LLC
    send(0, OP_WRITEBACKFULL, 7'd1, 12'h302, 8'd30, TAG_A);
    result(r);
    check("wb sf kind", r.tagres[3:0], TR_WB_WRITE);
    check("wb sf way", {r.tagres[35:33], r.tagres[38]}, {3'd0, 1'b0});
    idle(3);
    check("wb sf freed", stored(30, 8), 0);
    check("wb sf llc way", stored(30, 0), reference_encode(payload(TAG_A, ST_SD, 16'h0004, 0, 0)));

    // a kept request's re-entry on an outstanding line is sent back to the guard
    begin
      set_words_t words_before;
      int owner_trk;
      send(0, OP_READSHARED, 7'd1, 12'h600, 8'd100, TAG_A);
      result(r);
      check("noretry owner kind", r.tagres[3:0], TR_FILL_MEM);
      owner_trk = r.trk0_id;
      idle(3);
      words_before = set_words(100);
      send(0, OP_READSHARED, 7'd2, 12'h601, 8'd100, TAG_A, 1'b1);
      result(r);
      check("outstanding bounce kind", r.tagres[3:0], TR_BOUNCE);
      check("outstanding bounce is a request result", r.request, 1);
      check("outstanding bounce ids", {r.tagres[22:11], r.tagres[10:4]}, {12'h601, 7'd2});
      check("outstanding bounce takes nothing", {r.trk0_valid, r.trk1_valid, r.line_valid}, 0);
      idle(3);
      check("outstanding bounce changes no way", 64'(set_words(100) == words_before), 1);
      check("outstanding bounce queues nothing", {wb_valid, snp_valid}, 0);
      send(0, OP_READSHARED, 7'd3, 12'h602, 8'd100, TAG_B, 1'b1);
      result(r);
      check("noretry without a cause is decided", r.tagres[3:0], TR_FILL_MEM);
      free_trk(r.trk0_id);
      free_trk(owner_trk);
      idle(2);
      send(0, OP_READSHARED, 7'd2, 12'h601, 8'd100, TAG_A, 1'b1);
      result(r);
      check("re-entry after the completion", r.tagres[3:0], TR_DATA_LLC);
      free_trk(r.trk0_id);
      idle(2);
    end

    // a WriteBackFull from an SF way with no LLC way to choose but one whose victim read waits:
    // RETRY, or a bounce for a kept request, and a way once the victim read has left
    begin
      set_words_t words_before;
      int probe_line;
      send(0, OP_READUNIQUE, 7'd1, 12'h610, 8'd110, TAG_C);
      result(r);
      check("no-way sf line", r.tagres[3:0], TR_DATA_MEM);
      free_trk(r.trk0_id);
      fill_llc(110, 26'h80);
      send(0, OP_WRITEBACKFULL, 7'd2, 12'h611, 8'd110, 26'h87);
      result(r);
      check("no-way dirty way 7", {r.tagres[3:0], r.tagres[35:33]}, {TR_WB_WRITE, 3'd7});
      for (int w = 0; w < 7; w++)
        break_way(110, w, 26'h80 + 26'(w), 7'd3);
      send(1, OP_CLEANINVALID, 7'd0, 12'h000, 8'd110, 26'h87);
      result(r);
      check("no-way probe reserves a line", {r.request, r.line_valid}, 2'b01);
      probe_line = r.line_id;
      idle(2);
      check("no-way victim read waits", {wb_valid, wb_tagres[35:33]}, {1'b1, 3'd7});
      words_before = set_words(110);
      send(0, OP_WRITEBACKFULL, 7'd1, 12'h612, 8'd110, TAG_C);
      result(r);
      check("no-way retry", r.tagres[3:0], TR_RETRY);
      send(0, OP_WRITEBACKFULL, 7'd1, 12'h613, 8'd110, TAG_C, 1'b1);
      result(r);
      check("no-way bounce kind", r.tagres[3:0], TR_BOUNCE);
      check("no-way bounce is a request result", r.request, 1);
      check("no-way bounce takes nothing", {r.trk0_valid, r.trk1_valid, r.line_valid}, 0);
      idle(3);
      check("no-way bounce changes no way", 64'(set_words(110) == words_before), 1);
      check("no-way bounce queues nothing", {wb_valid, wb_tagres[35:33], snp_valid}, {1'b1, 3'd7, 1'b0});
      @(negedge clk);
      wb_ready = 1'b1;
      @(negedge clk);
      wb_ready = 1'b0;
      idle(2);
      check("no-way victim read left", wb_valid, 0);
      send(0, OP_WRITEBACKFULL, 7'd1, 12'h613, 8'd110, TAG_C, 1'b1);
      result(r);
      check("no-way re-entry takes way 7", {r.tagres[3:0], r.tagres[35:33]}, {TR_WB_WRITE, 3'd7});
      idle(3);
      check("no-way re-entry frees the sf way", stored(110, 8), 0);
      free_line(probe_line);
      idle(2);
    end

    // a WriteBackFull from an SF way when every LLC way is uncorrectable loses its data
    begin
      set_words_t words_before;
      send(0, OP_READUNIQUE, 7'd1, 12'h620, 8'd120, TAG_D);
      result(r);
      free_trk(r.trk0_id);
      send(0, OP_READUNIQUE, 7'd4, 12'h621, 8'd120, TAG_E);
      result(r);
      check("lost sf ways", {stored(120, 8) != 0, stored(120, 9) != 0}, 2'b11);
      free_trk(r.trk0_id);
      fill_llc(120, 26'h90);
      for (int w = 0; w < 8; w++)
        break_way(120, w, 26'h90 + 26'(w), 7'd3);
      words_before = set_words(120);
      send(0, OP_WRITEBACKFULL, 7'd1, 12'h622, 8'd120, TAG_D);
      result(r);
      check("lost kind", r.tagres[3:0], TR_ERROR);
      check("lost takes nothing", {r.trk0_valid, r.trk1_valid, r.line_valid}, 0);
      idle(3);
      check("lost frees the sf way", stored(120, 8), 0);
      words_before[8] = '0;
      check("lost changes nothing else", 64'(set_words(120) == words_before), 1);
      check("lost queues nothing", {wb_valid, snp_valid}, 0);
      send(0, OP_READSHARED, 7'd5, 12'h623, 8'd120, TAG_D);
      result(r);
      check("lost line misses with error", r.tagres[3:0], TR_ERROR);
      send(0, OP_WRITEBACKFULL, 7'd4, 12'h624, 8'd120, TAG_E, 1'b1);
      result(r);
      check("lost kept request gets error", r.tagres[3:0], TR_ERROR);
      idle(3);
      check("lost kept request frees its sf way", stored(120, 9), 0);
      words_before[9] = '0;
      check("lost set keeps its llc ways", 64'(set_words(120) == words_before), 1);
    end

    // empty probes and a sweep that misses, at one probe per cycle
    begin
      int credits;
      int sent;
      int first_issue;
      int last_result;
      int probe_results;
      credits = 4;
      sent = 0;
      probe_results = 0;
      results.delete();
      first_issue = edge_count + 1;
      while (sent < 64) begin
        @(negedge clk);
        if (req_credit)
          credits++;
        if (credits > 0) begin
          req_valid  = 1'b1;
          req_probe  = 1'b1;
          req_empty  = (sent % 4 == 3);
          req_last   = (sent == 63);
          req_range  = 2'd1;
          req_opcode = OP_CLEANINVALID;
          req_set    = 8'(sent + 20);
          req_tag    = 26'h3ff_0000 + 26'(sent);
          credits--;
          sent++;
        end else begin
          req_valid = 1'b0;
        end
      end
      @(negedge clk);
      req_valid = 1'b0;
      req_empty = 1'b0;
      req_last  = 1'b0;
      idle(8);
      last_result = 0;
      while (results.size() > 0) begin
        r = results.pop_front();
        if (!r.request)
          probe_results++;
        last_result = r.at;
      end
      check("sweep results", probe_results, 64);
      check("sweep one per cycle", 64'(last_result - first_issue <= 64 + 4), 1);
      check("sweep left no entries", {wb_valid, snp_valid}, 0);
    end

    $display("edges %0d", edge_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
