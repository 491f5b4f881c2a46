module cfg_regs
  import juliaca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [5:0]           strap_hn_id,

  input  logic                 hs_req,
  input  logic                 hs_write,
  input  logic [6:0]           hs_addr,
  input  logic [31:0]          hs_wdata,
  output logic                 hs_ack,
  output logic [31:0]          hs_rdata,
  output logic                 hs_error,

  output logic [ADDR_W-7:0]    range_base [RANGES],
  output logic [ADDR_W-7:0]    range_limit [RANGES],
  output logic [1:0]           range_op [RANGES],
  output logic [RANGES-1:0]    range_start,
  input  logic [RANGES-1:0]    range_active,
  input  logic [RANGES-1:0]    range_done,
  input  logic [31:0]          range_progress [RANGES],

  input  logic                 err_valid [BANKS],
  input  logic                 err_uncorrectable [BANKS],
  input  logic [3:0]           err_corrected [BANKS],
  input  logic [SET_W-1:0]     err_set [BANKS],
  input  logic [3:0]           err_way [BANKS],

  output logic                 inj_arm [BANKS],
  output logic [3:0]           inj_way,
  output logic [5:0]           inj_bit0,
  output logic [5:0]           inj_bit1,
  output logic                 inj_double,
  input  logic                 inj_fired [BANKS],

  input  logic                 init_done,
  input  logic                 rx_run,
  input  logic                 tx_run,
  input  logic [3:0]           held_count,
  input  logic [3:0]           reserved_count,
  input  logic [7:0]           owed_total,
  input  logic [1:0]           requester_errors,
  input  logic                 rsp_dropped,
  input  logic                 dat_dropped
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_STATUS        = 7'h01;
  localparam logic [6:0] ADDR_ECC_STATUS    = 7'h02;
  localparam logic [6:0] ADDR_ECC_CORRECTED = 7'h03;
  localparam logic [6:0] ADDR_ERR_INJECT    = 7'h04;
  localparam logic [6:0] ADDR_CREDITS       = 7'h05;
  localparam logic [2:0] RANGE_BASE_LO      = 3'd0;
  localparam logic [2:0] RANGE_BASE_HI      = 3'd1;
  localparam logic [2:0] RANGE_LIMIT_LO     = 3'd2;
  localparam logic [2:0] RANGE_LIMIT_HI     = 3'd3;
  localparam logic [2:0] RANGE_CMD          = 3'd4;
  localparam logic [2:0] RANGE_STATUS       = 3'd5;
  localparam logic [2:0] RANGE_PROGRESS     = 3'd6;

  // strap register
  logic [5:0] hn_id;

  always_ff @(posedge clk) begin
    hn_id <= strap_hn_id;
  end

  // handshake from the ring domain
  // The synchronizer resets to 1, so a request left high across a mesh reset is seen low first.
  logic req_sync;
  logic req_seen_low;
  logic access;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  assign access = req_sync && req_seen_low && !hs_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_ack <= 1'b0;
    end else if (access) begin
      hs_ack <= 1'b1;
    end else if (!req_sync) begin
      hs_ack <= 1'b0;
    end
  end

  // address decode
  logic       in_map;
  logic       range_select;
  logic [1:0] range_index;
  logic [2:0] range_field;

  assign range_select = (hs_addr[6:3] >= 4'd2) && (hs_addr[6:3] <= 4'd5);
  assign range_index = 2'(hs_addr[6:3] - 4'd2);
  assign range_field = hs_addr[2:0];
  assign in_map = (hs_addr <= ADDR_CREDITS) || (range_select && range_field <= RANGE_PROGRESS);

  logic write_access;

  assign write_access = access && hs_write && in_map;

  // status inputs
  logic [7:0] dropped;
  logic [8:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped} + 9'(rsp_dropped) + 9'(dat_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_sum[8]) begin
      dropped <= '1;
    end else begin
      dropped <= dropped_sum[7:0];
    end
  end

  logic [7:0] protocol_errors;
  logic [8:0] protocol_sum;

  assign protocol_sum = {1'b0, protocol_errors} + 9'(requester_errors);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_errors <= '0;
    end else if (protocol_sum[8]) begin
      protocol_errors <= '1;
    end else begin
      protocol_errors <= protocol_sum[7:0];
    end
  end

  // error reports, registered at the band
  logic             ecc_event [BANKS];
  logic             ecc_uncorrectable [BANKS];
  logic [3:0]       ecc_corrected [BANKS];
  logic [SET_W-1:0] ecc_set [BANKS];
  logic [3:0]       ecc_way [BANKS];
  logic             fired [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        ecc_event[b] <= 1'b0;
        fired[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        ecc_event[b] <= err_valid[b];
        fired[b] <= inj_fired[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      ecc_uncorrectable[b] <= err_uncorrectable[b];
      ecc_corrected[b] <= err_corrected[b];
      ecc_set[b] <= err_set[b];
      ecc_way[b] <= err_way[b];
    end
  end

  // ECC_STATUS keeps the first uncorrectable way, the lowest bank first within a cycle
  logic             ecc_valid;
  logic [1:0]       ecc_bank_reg;
  logic [SET_W-1:0] ecc_set_reg;
  logic [3:0]       ecc_way_reg;
  logic             ecc_new;
  logic [1:0]       ecc_new_bank;
  logic             ecc_clear;

  always_comb begin
    ecc_new = 1'b0;
    ecc_new_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (ecc_event[b] && ecc_uncorrectable[b]) begin
        ecc_new = 1'b1;
        ecc_new_bank = 2'(b);
      end
    end
  end

  assign ecc_clear = write_access && (hs_addr == ADDR_ECC_STATUS) && hs_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
      ecc_bank_reg <= '0;
      ecc_set_reg <= '0;
      ecc_way_reg <= '0;
    end else if ((!ecc_valid || ecc_clear) && ecc_new) begin
      ecc_valid <= 1'b1;
      ecc_bank_reg <= ecc_new_bank;
      ecc_set_reg <= ecc_set[ecc_new_bank];
      ecc_way_reg <= ecc_way[ecc_new_bank];
    end else if (ecc_clear) begin
      ecc_valid <= 1'b0;
    end
  end

  // ECC_CORRECTED, saturating
  logic [31:0] corrected_count;
  logic [5:0]  corrected_now;
  logic [32:0] corrected_sum;

  always_comb begin
    corrected_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (ecc_event[b]) begin
        corrected_now = corrected_now + 6'(ecc_corrected[b]);
      end
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + 33'(corrected_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else if (corrected_sum[32]) begin
      corrected_count <= '1;
    end else begin
      corrected_count <= corrected_sum[31:0];
    end
  end

  // ERR_INJECT
  logic       inject_arm;
  logic [1:0] inject_bank;
  logic       inject_write;

  assign inject_write = write_access && (hs_addr == ADDR_ERR_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_bank <= '0;
      inj_way <= '0;
      inj_bit0 <= '0;
      inj_bit1 <= '0;
      inj_double <= 1'b0;
    end else if (inject_write) begin
      inject_arm <= hs_wdata[0];
      inject_bank <= hs_wdata[2:1];
      inj_way <= hs_wdata[6:3];
      inj_bit0 <= hs_wdata[12:7];
      inj_bit1 <= hs_wdata[18:13];
      inj_double <= hs_wdata[19];
    end else if (fired[inject_bank]) begin
      inject_arm <= 1'b0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_inject
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inj_arm[b] <= 1'b0;
      end else begin
        inj_arm[b] <= inject_arm && (inject_bank == 2'(b)) && !(fired[b] && !inject_write);
      end
    end
  end

  // range registers
  // Writes to an active range are dropped, so the guard and the splitter see one range for the whole
  // operation.
  for (genvar r = 0; r < RANGES; r++) begin : g_range
    logic range_write;

    assign range_write = write_access && range_select && (range_index == 2'(r)) && !range_active[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        range_base[r] <= '0;
        range_limit[r] <= '0;
        range_op[r] <= '0;
        range_start[r] <= 1'b0;
      end else begin
        range_start[r] <= range_write && (range_field == RANGE_CMD) && hs_wdata[31]
                       && (hs_wdata[1:0] != 2'd0);
        if (range_write) begin
          case (range_field)
            RANGE_BASE_LO:  range_base[r][31:0] <= hs_wdata;
            RANGE_BASE_HI:  range_base[r][41:32] <= hs_wdata[9:0];
            RANGE_LIMIT_LO: range_limit[r][31:0] <= hs_wdata;
            RANGE_LIMIT_HI: range_limit[r][41:32] <= hs_wdata[9:0];
            RANGE_CMD:      range_op[r] <= hs_wdata[1:0];
            default: ;
          endcase
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (range_select) begin
      case (range_field)
        RANGE_BASE_LO:  read_value = range_base[range_index][31:0];
        RANGE_BASE_HI:  read_value = 32'(range_base[range_index][41:32]);
        RANGE_LIMIT_LO: read_value = range_limit[range_index][31:0];
        RANGE_LIMIT_HI: read_value = 32'(range_limit[range_index][41:32]);
        RANGE_CMD:      read_value = 32'(range_op[range_index]);
        RANGE_STATUS:   read_value = {30'd0, range_done[range_index], range_active[range_index]};
        RANGE_PROGRESS: read_value = range_progress[range_index];
        default:        read_value = '0;
      endcase
    end else begin
      case (hs_addr)
        ADDR_ID:            read_value = {16'h4A43, 10'd0, hn_id};
        ADDR_STATUS:        read_value = {protocol_errors, dropped, 4'd0, held_count, 5'd0, tx_run, rx_run, init_done};
        ADDR_ECC_STATUS:    read_value = {17'd0, ecc_way_reg, ecc_set_reg, ecc_bank_reg, ecc_valid};
        ADDR_ECC_CORRECTED: read_value = corrected_count;
        ADDR_ERR_INJECT:    read_value = {12'd0, inj_double, inj_bit1, inj_bit0, inj_way, inject_bank, inject_arm};
        ADDR_CREDITS:       read_value = {16'd0, owed_total, 4'd0, reserved_count};
        default:            read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      hs_rdata <= hs_write ? hs_wdata : read_value;
      hs_error <= !in_map;
    end
  end

endmodule
