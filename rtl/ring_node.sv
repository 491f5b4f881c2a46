module ring_node
  import juliaca_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              mesh_rst_n,
  input  logic [5:0]        strap_hn_id,

  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  output logic              hs_req,
  output logic              hs_write,
  output logic [6:0]        hs_addr,
  output logic [31:0]       hs_wdata,
  input  logic              hs_ack,
  input  logic [31:0]       hs_rdata,
  input  logic              hs_error
);

  localparam int NODE_LO     = 42;
  localparam int WRITE_BIT   = 41;
  localparam int RESPONSE_BIT = 40;
  localparam int ERROR_BIT   = 39;
  localparam int ADDRESS_LO  = 32;

  // strap register
  logic [5:0] hn_id;

  always_ff @(posedge ring_clk) begin
    hn_id <= strap_hn_id;
  end

  // input register
  logic              in_valid;
  logic [RING_W-1:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // mesh reset state and acknowledge from the mesh domain
  // The acknowledge synchronizer resets to 1, so a new handshake waits until it is seen low.
  logic mesh_up;
  logic ack_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mesh_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (mesh_rst_n),
    .q     (mesh_up)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (hs_ack),
    .q     (ack_sync)
  );

  // handshake states
  typedef enum logic [1:0] {
    HS_CLEAR,
    HS_IDLE,
    HS_REQUEST,
    HS_RELEASE
  } hs_state_t;

  hs_state_t state;

  logic              response_pending;
  logic [RING_W-1:0] response;

  // packet decode
  logic for_this_node;
  logic busy;
  logic start;
  logic refuse;

  assign for_this_node = in_valid && !in_data[RESPONSE_BIT]
                      && (in_data[NODE_LO +: 6] == hn_id);
  assign busy = (state != HS_IDLE) || response_pending;
  assign start = for_this_node && !busy && mesh_up;
  assign refuse = for_this_node && !start;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= HS_CLEAR;
      hs_req <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      case (state)
        HS_IDLE: begin
          if (start) begin
            state <= HS_REQUEST;
            hs_req <= 1'b1;
          end else if (refuse && !mesh_up) begin
            state <= HS_CLEAR;
          end
        end
        HS_REQUEST: begin
          if (!mesh_up) begin
            state <= HS_CLEAR;
            hs_req <= 1'b0;
            response_pending <= 1'b1;
          end else if (ack_sync) begin
            state <= HS_RELEASE;
            hs_req <= 1'b0;
          end
        end
        HS_RELEASE: begin
          if (!ack_sync) begin
            state <= HS_IDLE;
            response_pending <= 1'b1;
          end
        end
        default: begin
          if (!ack_sync && mesh_up) begin
            state <= HS_IDLE;
          end
        end
      endcase
      if (response_pending && !in_valid) begin
        response_pending <= 1'b0;
      end
    end
  end

  // access held stable while the request is high, then the response
  always_ff @(posedge ring_clk) begin
    if (start) begin
      hs_write <= in_data[WRITE_BIT];
      hs_addr <= in_data[ADDRESS_LO +: 7];
      hs_wdata <= in_data[31:0];
    end
  end

  logic        response_error;
  logic [31:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (state == HS_REQUEST && !mesh_up) begin
      response_error <= 1'b1;
      response_data <= hs_wdata;
    end else if (state == HS_REQUEST && ack_sync) begin
      response_error <= hs_error;
      response_data <= hs_rdata;
    end
  end

  assign response = {hn_id, hs_write, 1'b1, response_error, hs_addr, response_data};

  // output slot: forward, refuse in place, or the pending response in an empty slot
  logic [RING_W-1:0] refusal;

  always_comb begin
    refusal = in_data;
    refusal[NODE_LO +: 6] = hn_id;
    refusal[RESPONSE_BIT] = 1'b1;
    refusal[ERROR_BIT] = 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (in_valid && !start) || response_pending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      ring_out_data <= refusal;
    end else if (in_valid && !start) begin
      ring_out_data <= in_data;
    end else if (response_pending) begin
      ring_out_data <= response;
    end
  end

endmodule
