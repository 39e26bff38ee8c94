// Core side of the ring node: takes a held request across the crossing and acknowledges it.
module ring_core_handshake (
  input  logic        clk,
  input  logic        reset,

  // RING SIDE
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        ready,
  output logic        response_error,
  output logic [31:0] response_data,

  // REGISTER ACCESS
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_bit #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // READY
  // After a core reset, ready stays low until the request line has been low for 24 cycles.
  // The ring side can still claim a request on the old ready level for two ring cycles, and
  // the wait makes sure that such a request is seen here, and left alone, before ready rises.
  localparam int READY_DELAY = 24;

  logic [4:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_cycles <= 5'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      if (request_seen) begin
        quiet_cycles <= 5'd0;
      end else begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
      ready <= ~request_seen & (quiet_cycles == 5'(READY_DELAY - 1));
    end
  end

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } handshake_t;

  handshake_t state;
  logic       take;

  assign take = (state == IDLE) & ready & request_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= take;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (reg_done) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // HELD DATA
  // The ring side holds its request fields from before the request line rises until the
  // acknowledge returns, so they are stable when sampled here.
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && reg_done) begin
      response_error <= reg_error;
      response_data <= reg_rdata;
    end
  end

endmodule
