// Register ring node: forwards ring words in two cycles and claims the requests addressed to it.
module ring_node
  import fec_pkg::*;
(
  // RING DOMAIN
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // CROSSING
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        core_ready;
  logic        response_error;
  logic [31:0] response_data;
  logic        acknowledge_seen;
  logic        core_ready_seen;

  ring_core_handshake u_core_side (
    .clk             (clk_core),
    .reset           (core_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .ready           (core_ready),
    .response_error  (response_error),
    .response_data   (response_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata)
  );

  sync_bit #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // The core side's ready flag stands for the core reset here. It is low during the reset
  // and for a while after it, so that even a short core reset is seen.
  sync_bit #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk (clk_ring),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // INPUT STAGE
  logic        in_valid;
  logic [47:0] in_data;
  logic [5:0]  in_hop;
  logic [7:0]  in_address;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
  end

  assign in_hop = in_data[45:40];
  assign in_address = in_data[39:32];

  // CLAIM
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } node_t;

  node_t state;
  logic  is_request;
  logic  for_node;
  logic  node_free;
  logic  claim;
  logic  refuse;
  logic  send_response;

  assign is_request = in_valid & ~in_data[47];
  assign for_node = is_request & (in_hop == 6'd0);
  assign node_free = (state == IDLE) & ~acknowledge_seen & core_ready_seen;
  assign claim = for_node & node_free;
  assign refuse = for_node & ~node_free;
  assign send_response = (state == RESPOND) & ~in_valid;

  // REQUEST AND RESPONSE
  logic [1:0]  response_type;
  logic [31:0] response_value;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (claim) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready_seen || acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (send_response) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    if (claim) begin
      request_write <= in_data[46];
      request_address <= in_address;
      request_data <= in_data[31:0];
    end
  end

  // A core reset seen in the same cycle as the acknowledge takes precedence.
  always_ff @(posedge clk_ring) begin
    if (state == WAIT && !core_ready_seen) begin
      response_type <= RING_ERROR;
      response_value <= 32'd0;
    end else if (state == WAIT && acknowledge_seen) begin
      response_type <= response_error ? RING_ERROR : RING_RESPONSE;
      response_value <= response_error ? 32'd0 : response_data;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (in_valid & ~claim) | send_response;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (send_response) begin
      ring_out_data <= {response_type, 6'd0, request_address, response_value};
    end else if (refuse) begin
      ring_out_data <= {RING_ERROR, 6'd0, in_address, 32'd0};
    end else if (is_request) begin
      ring_out_data <= {in_data[47:46], in_hop - 6'd1, in_data[39:0]};
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
