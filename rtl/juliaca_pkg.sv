package juliaca_pkg;

  // sizes
  localparam int ADDR_W        = 48;
  localparam int PAGE_W        = 36;
  localparam int TAG_W         = 26;
  localparam int SET_W         = 8;
  localparam int BANKS         = 4;
  localparam int LLC_WAYS      = 8;
  localparam int SF_WAYS       = 4;
  localparam int WAYS          = LLC_WAYS + SF_WAYS;
  localparam int RNF           = 16;
  localparam int RANGES        = 4;
  localparam int TRK_PER_BANK  = 8;
  localparam int TRK_ENTRIES   = TRK_PER_BANK * BANKS;
  localparam int LINE_PER_BANK = 16;
  localparam int LINES         = LINE_PER_BANK * BANKS;
  localparam int HELD_ENTRIES  = 8;
  localparam int ECC_DATA_W    = 57;
  localparam int ECC_CHECK_W   = 7;
  localparam int WAY_W         = ECC_DATA_W + ECC_CHECK_W;

  // flit widths
  localparam int REQ_FLIT_W = 128;
  localparam int RSP_FLIT_W = 64;
  localparam int DAT_FLIT_W = 640;
  localparam int SNP_FLIT_W = 96;
  localparam int TAGRES_W   = 64;
  localparam int RING_W     = 48;

  // credits
  localparam int RXREQ_CREDITS = 8;
  localparam int RXRSP_CREDITS = 4;
  localparam int RXDAT_CREDITS = 4;
  localparam int TX_CREDITS_MAX = 15;

  // REQ flit fields (low bit, width)
  localparam int REQ_TGTID_LO   = 4;   localparam int REQ_TGTID_W   = 7;
  localparam int REQ_SRCID_LO   = 11;  localparam int REQ_SRCID_W   = 7;
  localparam int REQ_TXNID_LO   = 18;  localparam int REQ_TXNID_W   = 12;
  localparam int REQ_OPCODE_LO  = 30;  localparam int REQ_OPCODE_W  = 7;
  localparam int REQ_SIZE_LO    = 37;  localparam int REQ_SIZE_W    = 3;
  localparam int REQ_ADDR_LO    = 40;  localparam int REQ_ADDR_W    = 48;
  localparam int REQ_NS_LO      = 88;
  localparam int REQ_ALLOWRETRY_LO = 89;
  localparam int REQ_ORDER_LO   = 90;  localparam int REQ_ORDER_W   = 2;
  localparam int REQ_MEMATTR_LO = 92;  localparam int REQ_MEMATTR_W = 4;
  localparam int REQ_COUNT_LO   = 96;  localparam int REQ_COUNT_W   = 3;

  // RSP flit fields
  localparam int RSP_TGTID_LO   = 4;   localparam int RSP_TGTID_W   = 7;
  localparam int RSP_SRCID_LO   = 11;  localparam int RSP_SRCID_W   = 7;
  localparam int RSP_TXNID_LO   = 18;  localparam int RSP_TXNID_W   = 12;
  localparam int RSP_OPCODE_LO  = 30;  localparam int RSP_OPCODE_W  = 5;
  localparam int RSP_RESPERR_LO = 35;  localparam int RSP_RESPERR_W = 2;
  localparam int RSP_RESP_LO    = 37;  localparam int RSP_RESP_W    = 3;
  localparam int RSP_FWDSTATE_LO = 40; localparam int RSP_FWDSTATE_W = 3;
  localparam int RSP_DBID_LO    = 43;  localparam int RSP_DBID_W    = 12;

  // DAT flit fields; data is the top 512 bits
  localparam int DAT_TGTID_LO   = 4;   localparam int DAT_TGTID_W   = 7;
  localparam int DAT_SRCID_LO   = 11;  localparam int DAT_SRCID_W   = 7;
  localparam int DAT_TXNID_LO   = 18;  localparam int DAT_TXNID_W   = 12;
  localparam int DAT_HOMENID_LO = 30;  localparam int DAT_HOMENID_W = 7;
  localparam int DAT_OPCODE_LO  = 37;  localparam int DAT_OPCODE_W  = 4;
  localparam int DAT_RESPERR_LO = 41;  localparam int DAT_RESPERR_W = 2;
  localparam int DAT_RESP_LO    = 43;  localparam int DAT_RESP_W    = 3;
  localparam int DAT_DBID_LO    = 46;  localparam int DAT_DBID_W    = 12;
  localparam int DAT_DATAID_LO  = 58;  localparam int DAT_DATAID_W  = 2;
  localparam int DAT_DATA_LO    = 128; localparam int DAT_DATA_W    = 512;

  // SNP flit fields
  localparam int SNP_TGTID_LO    = 0;  localparam int SNP_TGTID_W    = 7;
  localparam int SNP_SRCID_LO    = 7;  localparam int SNP_SRCID_W    = 7;
  localparam int SNP_TXNID_LO    = 14; localparam int SNP_TXNID_W    = 12;
  localparam int SNP_FWDNID_LO   = 26; localparam int SNP_FWDNID_W   = 7;
  localparam int SNP_FWDTXNID_LO = 33; localparam int SNP_FWDTXNID_W = 12;
  localparam int SNP_OPCODE_LO   = 45; localparam int SNP_OPCODE_W   = 5;
  localparam int SNP_ADDR_LO     = 50; localparam int SNP_ADDR_W     = 42;
  localparam int SNP_NS_LO       = 92;
  localparam int SNP_RETTOSRC_LO = 93;

  // REQ opcodes
  localparam logic [6:0] OP_REQ_LCRDRETURN   = 7'h00;
  localparam logic [6:0] OP_READSHARED       = 7'h01;
  localparam logic [6:0] OP_READCLEAN        = 7'h02;
  localparam logic [6:0] OP_PCRDRETURN       = 7'h05;
  localparam logic [6:0] OP_READUNIQUE       = 7'h07;
  localparam logic [6:0] OP_CLEANSHARED      = 7'h08;
  localparam logic [6:0] OP_CLEANINVALID     = 7'h09;
  localparam logic [6:0] OP_MAKEINVALID      = 7'h0A;
  localparam logic [6:0] OP_CLEANUNIQUE      = 7'h0B;
  localparam logic [6:0] OP_EVICT            = 7'h0D;
  localparam logic [6:0] OP_WRITEBACKFULL    = 7'h1B;
  localparam logic [6:0] OP_WRITENOSNPFULL   = 7'h1D;

  // RSP opcodes
  localparam logic [4:0] OP_RSP_LCRDRETURN   = 5'h00;
  localparam logic [4:0] OP_SNPRESP          = 5'h01;
  localparam logic [4:0] OP_COMPACK          = 5'h02;
  localparam logic [4:0] OP_COMP             = 5'h04;
  localparam logic [4:0] OP_SNPRESPFWDED     = 5'h09;

  // DAT opcodes
  localparam logic [3:0] OP_DAT_LCRDRETURN   = 4'h0;
  localparam logic [3:0] OP_SNPRESPDATA      = 4'h1;
  localparam logic [3:0] OP_COPYBACKWRDATA   = 4'h2;
  localparam logic [3:0] OP_NONCOPYBACKWRDATA = 4'h3;
  localparam logic [3:0] OP_SNPRESPDATAFWDED = 4'h6;

  // SNP opcodes
  localparam logic [4:0] OP_SNP_LCRDRETURN   = 5'h00;
  localparam logic [4:0] OP_SNPSHARED        = 5'h01;
  localparam logic [4:0] OP_SNPUNIQUE        = 5'h07;
  localparam logic [4:0] OP_SNPCLEANSHARED   = 5'h08;
  localparam logic [4:0] OP_SNPCLEANINVALID  = 5'h09;
  localparam logic [4:0] OP_SNPMAKEINVALID   = 5'h0A;
  localparam logic [4:0] OP_SNPSHAREDFWD     = 5'h11;
  localparam logic [4:0] OP_SNPUNIQUEFWD     = 5'h17;

  // directory way payload (57 bits)
  localparam int WAY_TAG_LO      = 0;   // 26 bits
  localparam int WAY_STATE_LO    = 26;  // 2 bits
  localparam int WAY_PRESENCE_LO = 28;  // 16 bits
  localparam int WAY_UNIQUE_LO   = 44;  // 1 bit
  localparam int WAY_AGE_LO      = 45;  // 3 bits
  localparam int WAY_PAYLOAD_USED = 48; // bits 56:48 are zero

  localparam logic [1:0] ST_I  = 2'd0;
  localparam logic [1:0] ST_SC = 2'd1;
  localparam logic [1:0] ST_SD = 2'd2;

  // tag result kinds
  localparam logic [3:0] TR_DATA_LLC    = 4'd0;
  localparam logic [3:0] TR_DATA_MEM    = 4'd1;
  localparam logic [3:0] TR_FILL_MEM    = 4'd2;
  // a bounce never leaves the block: the merge retires it and the guard holds the request again
  localparam logic [3:0] TR_BOUNCE      = 4'd3;
  localparam logic [3:0] TR_COMP        = 4'd4;
  localparam logic [3:0] TR_WB_WRITE    = 4'd5;
  localparam logic [3:0] TR_WB_DROP     = 4'd6;
  localparam logic [3:0] TR_RETRY       = 4'd7;
  localparam logic [3:0] TR_ERROR       = 4'd8;
  localparam logic [3:0] TR_VICTIM_READ = 4'd9;
  localparam logic [3:0] TR_SNOOPS_DONE = 4'd10;
  localparam logic [3:0] TR_CREDIT      = 4'd11;

  // tag result fields
  localparam int TR_KIND_LO     = 0;   // 4
  localparam int TR_SRCID_LO    = 4;   // 7
  localparam int TR_TXNID_LO    = 11;  // 12
  localparam int TR_BANK_LO     = 23;  // 2
  localparam int TR_SET_LO      = 25;  // 8
  localparam int TR_WAY_LO      = 33;  // 3
  localparam int TR_UNIQUE_LO   = 36;  // 1
  localparam int TR_PASSDIRTY_LO = 37; // 1
  localparam int TR_VICTIM_LO   = 38;  // 1
  localparam int TR_LINE_LO     = 39;  // 6
  localparam int TR_DBID_LO     = 45;  // 5
  localparam int TR_DBIDV_LO    = 50;  // 1
  localparam int TR_TAG_LO      = 51;  // 12, low bits of the tag, for tracing
  localparam int TR_TAG_W       = 12;
  localparam int TR_WAIT_LO     = 63;  // 1

  // line and page helpers
  function automatic logic [5:0] hash_hn(input logic [ADDR_W-1:0] a);
    hash_hn = a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ a[35:30] ^ a[41:36] ^ a[47:42];
  endfunction

  function automatic logic [5:0] line_offset(input logic [PAGE_W-1:0] page, input logic [5:0] hn_id);
    line_offset = hn_id ^ page[5:0] ^ page[11:6] ^ page[17:12] ^ page[23:18] ^ page[29:24] ^ page[35:30];
  endfunction

  // directory code: payload bit i sits at hamming position ecc_position(i)
  function automatic logic [5:0] ecc_position(input int index);
    if (index < 1)
      ecc_position = 6'(index + 3);
    else if (index < 4)
      ecc_position = 6'(index + 4);
    else if (index < 11)
      ecc_position = 6'(index + 5);
    else if (index < 26)
      ecc_position = 6'(index + 6);
    else
      ecc_position = 6'(index + 7);
  endfunction

  // syndrome value that flags codeword bit b (payload, check bits, then p)
  function automatic logic [5:0] ecc_bit_syndrome(input int b);
    if (b < ECC_DATA_W)
      ecc_bit_syndrome = ecc_position(b);
    else if (b < WAY_W - 1)
      ecc_bit_syndrome = 6'(1 << (b - ECC_DATA_W));
    else
      ecc_bit_syndrome = 6'd0;
  endfunction

  function automatic logic [5:0] ecc_check(input logic [ECC_DATA_W-1:0] payload);
    ecc_check = '0;
    for (int i = 0; i < ECC_DATA_W; i++)
      ecc_check = ecc_check ^ ({6{payload[i]}} & ecc_position(i));
  endfunction

  // overall parity straight from the payload: bit i counts once itself and once per check bit
  // it feeds, so only positions of even weight remain, and the tree is not stacked on the check bits
  function automatic logic ecc_parity(input logic [ECC_DATA_W-1:0] payload);
    ecc_parity = 1'b0;
    for (int i = 0; i < ECC_DATA_W; i++)
      if (!(^ecc_position(i)))
        ecc_parity = ecc_parity ^ payload[i];
  endfunction

  function automatic logic [WAY_W-1:0] ecc_encode(input logic [ECC_DATA_W-1:0] payload);
    ecc_encode = {ecc_parity(payload), ecc_check(payload), payload};
  endfunction

endpackage
