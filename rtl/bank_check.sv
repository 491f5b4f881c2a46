module bank_check
  import juliaca_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // read in flight, and decision of a read op in progress
  input  logic                 read_pending,
  input  logic                 decide_pending,
  input  logic [TAG_W-1:0]     request_tag,
  input  logic [127:0]         read_data,

  // checked ways for the decision
  output logic [1:0]           match,
  output logic [1:0]           uncorrectable,
  output logic [1:0]           corrected,
  output logic [47:0]          fields [2],
  output logic [4:0]           count [2],

  // rewrite
  input  logic                 rewrite_valid,
  input  logic [1:0]           rewrite_select0,
  input  logic [WAY_W-1:0]     rewrite_code0,
  input  logic [1:0]           rewrite_select1,
  input  logic                 rewrite_age_llc,
  input  logic                 rewrite_age_sf,
  input  logic                 inject_armed,
  input  logic [3:0]           inject_way,
  input  logic [5:0]           inject_bit0,
  input  logic [5:0]           inject_bit1,
  input  logic                 inject_double,
  input  logic                 clear,
  output logic                 write_enable,
  output logic [127:0]         write_data,
  output logic                 inject_hit
);

  localparam logic [3:0] WAY_LOW = 4'(2 * INDEX);

  logic read_clk;
  logic decide_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_pending),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  // syndrome and tag mismatch class, edge 5
  logic [WAY_W-1:0] raw_word      [2];
  logic [5:0]       syndrome_next [2];
  logic [1:0]       parity_next;
  logic [1:0]       same_next;
  logic [1:0]       one_next;
  // tag bits sit below hamming position 32
  logic [5:0]       position_next [2];
  logic [3:0]       low_next      [2];
  logic [3:0]       high_next     [2];

  logic [WAY_W-1:0] raw_q      [2];
  logic [5:0]       syndrome_q [2];
  logic [1:0]       parity_q;
  logic [1:0]       same_q;
  logic [1:0]       one_q;
  logic [4:0]       position_q [2];
  logic [3:0]       low_q      [2];
  logic [3:0]       high_q     [2];

  for (genvar w = 0; w < 2; w++) begin : g_way_read
    logic [TAG_W-1:0] difference;
    logic [6:0]       group_any;
    logic [6:0]       group_many;
    logic             many;

    assign raw_word[w]      = read_data[64*w +: 64];
    assign syndrome_next[w] = ecc_check(raw_word[w][ECC_DATA_W-1:0]) ^ raw_word[w][WAY_W-2:ECC_DATA_W];
    assign parity_next[w]   = ^raw_word[w];

    // presence count of the raw word in two halves, which the next stage adds, to keep the read stage short
    always_comb begin
      low_next[w] = '0;
      high_next[w] = '0;
      for (int i = 0; i < RNF / 2; i++) begin
        low_next[w] = low_next[w] + 4'(raw_word[w][WAY_PRESENCE_LO + i]);
        high_next[w] = high_next[w] + 4'(raw_word[w][WAY_PRESENCE_LO + RNF / 2 + i]);
      end
    end
    assign difference       = raw_word[w][TAG_W-1:0] ^ request_tag;

    // zero, one or more differing tag bits, in groups of four
    always_comb begin
      logic [27:0] padded;
      padded = {2'b00, difference};
      for (int g = 0; g < 7; g++) begin
        logic [3:0] nibble;
        nibble        = padded[4*g +: 4];
        group_any[g]  = |nibble;
        group_many[g] = (nibble[0] & (nibble[1] | nibble[2] | nibble[3]))
                      | (nibble[1] & (nibble[2] | nibble[3]))
                      | (nibble[2] & nibble[3]);
      end
      many = |group_many;
      for (int g = 1; g < 7; g++)
        for (int h = 0; h < g; h++)
          many = many | (group_any[g] & group_any[h]);
      same_next[w] = ~|group_any;
      one_next[w]  = ~same_next[w] & ~many;
      position_next[w] = '0;
      for (int i = 0; i < TAG_W; i++)
        position_next[w] = position_next[w] | ({6{difference[i]}} & ecc_position(i));
    end
  end

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < 2; w++) begin
      raw_q[w]      <= raw_word[w];
      syndrome_q[w] <= syndrome_next[w];
      position_q[w] <= position_next[w][4:0];
      low_q[w]      <= low_next[w];
      high_q[w]     <= high_next[w];
    end
    parity_q <= parity_next;
    same_q   <= same_next;
    one_q    <= one_next;
  end

  // correction and hit class, edge 5 to 6
  logic [WAY_W-1:0] corrected_word [2];

  for (genvar w = 0; w < 2; w++) begin : g_way_check
    logic [WAY_W-1:0] flip;
    logic             tag_error;
    logic [5:0]       syndrome;

    assign syndrome = syndrome_q[w];

    for (genvar b = 0; b < WAY_W; b++) begin : g_flip
      localparam logic [5:0] FLAG = ecc_bit_syndrome(b);
      assign flip[b] = parity_q[w] & (syndrome == FLAG);
    end

    // a single error inside the tag: syndrome below 32, not zero and not a power of two
    assign tag_error = parity_q[w] & ~syndrome[5] & (syndrome != 6'd0)
                     & ((syndrome & (syndrome - 6'd1)) != 6'd0);

    assign corrected_word[w] = raw_q[w] ^ flip;
    assign uncorrectable[w]  = ~parity_q[w] & (syndrome != 6'd0);
    assign corrected[w]      = parity_q[w];
    assign match[w]          = tag_error ? (one_q[w] & (syndrome == {1'b0, position_q[w]})) : same_q[w];
    assign fields[w]         = corrected_word[w][47:0];

    // a corrected presence bit moves the count by one
    logic       raised;
    logic       lowered;
    logic [4:0] count_step;

    assign raised     = |(flip[WAY_PRESENCE_LO +: RNF] & ~raw_q[w][WAY_PRESENCE_LO +: RNF]);
    assign lowered    = |(flip[WAY_PRESENCE_LO +: RNF] & raw_q[w][WAY_PRESENCE_LO +: RNF]);
    assign count_step = raised ? 5'd1 : (lowered ? 5'h1f : 5'd0);
    assign count[w]   = 5'(low_q[w]) + 5'(high_q[w]) + count_step;
  end

  // corrected words stay beside the macro for the rewrite
  logic [WAY_W-1:0] word_q        [2];
  logic [1:0]       corrected_q;
  logic [1:0]       uncorrectable_q;

  always_ff @(posedge decide_clk) begin
    for (int w = 0; w < 2; w++)
      word_q[w] <= corrected_word[w];
    corrected_q     <= corrected;
    uncorrectable_q <= uncorrectable;
  end

  // rewrite data, edge 6 to 7
  logic [1:0] changed;
  logic [1:0] inject_match;

  for (genvar w = 0; w < 2; w++) begin : g_way_write
    localparam logic [3:0] WAY = WAY_LOW + 4'(w);
    localparam bit SNOOP_FILTER = (WAY >= 4'(LLC_WAYS));

    logic [1:0]       state;
    logic [15:0]      presence;
    logic [2:0]       age;
    logic [2:0]       age_delta;
    logic             free;
    logic             is_way0;
    logic             is_way1;
    logic             age_step;
    logic [WAY_W-1:0] kept_word;
    logic [WAY_W-1:0] inject_mask;
    logic             take_code;
    logic [WAY_W-1:0] other_bits;

    assign state     = word_q[w][WAY_STATE_LO +: 2];
    assign presence  = word_q[w][WAY_PRESENCE_LO +: RNF];
    assign age       = word_q[w][WAY_AGE_LO +: 3];
    assign age_delta = age ^ (age + 3'd1);

    if (SNOOP_FILTER) begin : g_sf
      assign free     = (state == ST_I);
      assign age_step = rewrite_age_sf;
    end else begin : g_llc
      assign free     = (state == ST_I) & (presence == '0);
      assign age_step = rewrite_age_llc;
    end

    assign is_way0 = rewrite_select0[w];
    assign is_way1 = rewrite_select1[w];

    // ages move by adding the code of the changed bits, so no full encode is needed
    always_comb begin
      logic increment;
      increment = age_step & ~free & ~uncorrectable_q[w] & (age != 3'd7) & ~is_way0 & ~is_way1;
      if (is_way0 | is_way1 | clear)
        kept_word = '0;
      else if (increment)
        kept_word = word_q[w] ^ ecc_encode(ECC_DATA_W'({age_delta, 45'd0}));
      else
        kept_word = word_q[w];
      changed[w] = is_way0 | is_way1 | increment | corrected_q[w];
    end

    always_comb begin
      inject_mask = '0;
      inject_mask[inject_bit0] = 1'b1;
      if (inject_double)
        inject_mask[inject_bit1] = inject_mask[inject_bit1] ^ 1'b1;
    end

    assign inject_match[w] = inject_armed & (inject_way == WAY);

    // The new code word comes through the encoder and arrives last, so it enters at the final XOR. The
    // clear, the kept word and the injected bits settle before it.
    assign take_code = is_way0 & ~clear;
    assign other_bits = kept_word ^ ((inject_match[w] & ~clear) ? inject_mask : '0);
    assign write_data[64*w +: 64] = ({WAY_W{take_code}} & rewrite_code0) ^ other_bits;
  end

  assign write_enable = rewrite_valid & (|changed);
  assign inject_hit   = write_enable & (|inject_match);

endmodule
