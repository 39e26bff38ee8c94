// Lane port capture and the crossing of lane words into the core domain.
module lane_input (
  // LANE DOMAIN
  input  logic        clk_lane,
  input  logic        lane_reset,
  input  logic        lane_valid,
  input  logic        lane_sof,
  input  logic [63:0] lane_data,

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        word_valid,
  output logic        word_sof,
  output logic [63:0] word_data,
  output logic        lane_in_reset
);

  // PORT CAPTURE
  logic        captured_valid;
  logic        captured_sof;
  logic [63:0] captured_data;

  always_ff @(posedge clk_lane) begin
    captured_valid <= lane_valid;
    captured_sof <= lane_sof;
    captured_data <= lane_data;
  end

  // CORE HOLD HANDSHAKE
  // A core reset can be shorter than one lane cycle, so the core does not rely on the lane
  // seeing core_reset itself. It raises hold_request and keeps it up until the lane
  // acknowledges that its write pointer is at zero, then drops it and waits for the
  // acknowledge to fall. An acknowledge still high from an earlier handshake is let fall
  // before the request rises again, since it would not prove that the lane saw the new one.
  typedef enum logic [1:0] {
    HOLD_WAIT_IDLE,
    HOLD_REQUEST,
    HOLD_RELEASE,
    HOLD_RUNNING
  } hold_state_t;

  hold_state_t hold_state;
  hold_state_t hold_state_next;
  logic        hold_request;
  logic        hold_acknowledge;
  logic        core_hold_acknowledge;

  always_comb begin
    hold_state_next = hold_state;
    if (core_reset) begin
      if (!core_hold_acknowledge) begin
        hold_state_next = HOLD_REQUEST;
      end else if (hold_state != HOLD_REQUEST) begin
        hold_state_next = HOLD_WAIT_IDLE;
      end
    end else begin
      case (hold_state)
        HOLD_WAIT_IDLE: begin
          if (!core_hold_acknowledge) begin
            hold_state_next = HOLD_REQUEST;
          end
        end
        HOLD_REQUEST: begin
          if (core_hold_acknowledge) begin
            hold_state_next = HOLD_RELEASE;
          end
        end
        HOLD_RELEASE: begin
          if (!core_hold_acknowledge) begin
            hold_state_next = HOLD_RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    hold_state <= hold_state_next;
    hold_request <= (hold_state_next == HOLD_REQUEST);
  end

  // LANE SIDE OF THE HANDSHAKE
  // The acknowledge rises on the edge that zeroes the write pointer, and the lane keeps
  // dropping words for one more cycle after it falls, so that the core finds the pointer
  // still at zero when it sees the acknowledge low. A lane reset holds the acknowledge low
  // so that the handshake starts from a known level after power-up.
  logic lane_hold_request;
  logic write_hold;

  sync_bit u_hold_request_sync (
    .clk (clk_lane),
    .d   (hold_request),
    .q   (lane_hold_request)
  );

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      hold_acknowledge <= 1'b0;
    end else begin
      hold_acknowledge <= lane_hold_request;
    end
  end

  assign write_hold = lane_reset || lane_hold_request || hold_acknowledge;

  sync_bit u_hold_acknowledge_sync (
    .clk (clk_core),
    .d   (hold_acknowledge),
    .q   (core_hold_acknowledge)
  );

  // LANE RESET INTO THE CORE DOMAIN
  sync_bit u_lane_reset_sync (
    .clk (clk_core),
    .d   (lane_reset),
    .q   (lane_in_reset)
  );

  // WORD FIFO
  logic read_hold;

  assign read_hold = core_reset || lane_in_reset || (hold_state != HOLD_RUNNING);

  lane_fifo #(
    .WIDTH (65)
  ) u_fifo (
    .clk_write   (clk_lane),
    .write_hold  (write_hold),
    .write_valid (captured_valid),
    .write_word  ({captured_sof, captured_data}),
    .clk_read    (clk_core),
    .read_hold   (read_hold),
    .read_valid  (word_valid),
    .read_word   ({word_sof, word_data})
  );

endmodule
