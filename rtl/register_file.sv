// Ring-visible registers, event counters and the histogram read-and-clear.
module register_file
  import fec_pkg::*;
#(
  parameter int COLS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        reset,

  // ACCESS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // DECODER SETTINGS
  output logic [4:0]  iteration_limit,
  output logic [71:0] weight_table,

  // EVENTS
  input  logic        stats_valid,
  input  logic        stats_converged,
  input  logic        bch_valid,
  input  logic [1:0]  bch_fail,
  input  logic        framing_error,
  input  logic        codeword_dropped,
  input  logic        record_dropped,

  // HISTOGRAM AND STATUS
  output logic        hist_request,
  output logic [7:0]  hist_index,
  input  logic        hist_done,
  input  logic        hist_error,
  input  logic [31:0] hist_count,
  input  logic        sweep_done,
  input  logic [8:0]  record_level
);

  // RESET VALUES
  localparam logic [4:0]  LIMIT_MAX = (COLS_PER_CYCLE == 1) ? 5'd8 : 5'd18;
  localparam logic [31:0] WEIGHT0_RESET = (COLS_PER_CYCLE == 1) ? 32'h1234_5678 : 32'h5666_7788;
  localparam logic [31:0] WEIGHT1_RESET = (COLS_PER_CYCLE == 1) ? 32'h0000_0000 : 32'h2233_3445;
  localparam logic [7:0]  WEIGHT2_RESET = (COLS_PER_CYCLE == 1) ? 8'h00 : 8'h11;

  // SETTINGS REGISTERS
  logic [4:0]  control;
  logic [31:0] weight0;
  logic [31:0] weight1;
  logic [7:0]  weight2;

  // ADDRESS DECODE
  logic writable;
  logic readable;

  always_comb begin
    case (reg_addr)
      REG_CONTROL, REG_WEIGHT0, REG_WEIGHT1, REG_WEIGHT2, REG_HIST_INDEX: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  always_comb begin
    case (reg_addr)
      REG_ID, REG_CONTROL, REG_WEIGHT0, REG_WEIGHT1, REG_WEIGHT2, REG_STATUS,
      REG_CODEWORDS, REG_UNCONVERGED, REG_FRAMING_ERRORS, REG_DROPPED_CODEWORDS,
      REG_DROPPED_RECORDS, REG_BCH_FAILURES, REG_HIST_INDEX, REG_HIST_READ_CLEAR: readable = 1'b1;
      default: readable = 1'b0;
    endcase
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    HISTOGRAM
  } access_t;

  access_t access;
  logic    refused;
  logic    write_now;
  logic    clear_now;

  assign write_now = (access == IDLE) & reg_valid & reg_write & writable;
  assign clear_now = (access == IDLE) & reg_valid & ~reg_write & (reg_addr == REG_HIST_READ_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= IDLE;
      hist_request <= 1'b0;
    end else begin
      hist_request <= clear_now;
      case (access)
        IDLE: begin
          if (clear_now) begin
            access <= HISTOGRAM;
          end else if (reg_valid) begin
            access <= RESPOND;
          end
        end
        RESPOND: access <= IDLE;
        default: access <= hist_done ? IDLE : HISTOGRAM;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access == IDLE && reg_valid) begin
      refused <= ~readable | (reg_write & ~writable);
    end
  end

  // SETTINGS WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      control <= LIMIT_MAX;
      weight0 <= WEIGHT0_RESET;
      weight1 <= WEIGHT1_RESET;
      weight2 <= WEIGHT2_RESET;
      hist_index <= 8'd0;
    end else if (write_now) begin
      case (reg_addr)
        REG_CONTROL:  control <= reg_wdata[4:0];
        REG_WEIGHT0:  weight0 <= reg_wdata;
        REG_WEIGHT1:  weight1 <= reg_wdata;
        REG_WEIGHT2:  weight2 <= reg_wdata[7:0];
        default:      hist_index <= reg_wdata[7:0];
      endcase
    end
  end

  // DECODER SETTINGS
  always_ff @(posedge clk) begin
    if (reset) begin
      iteration_limit <= LIMIT_MAX;
    end else if (control == 5'd0) begin
      iteration_limit <= 5'd1;
    end else if (control > LIMIT_MAX) begin
      iteration_limit <= LIMIT_MAX;
    end else begin
      iteration_limit <= control;
    end
  end

  assign weight_table = {weight2, weight1, weight0};

  // COUNTERS
  logic [31:0] codewords;
  logic [31:0] unconverged;
  logic [31:0] framing_errors;
  logic [31:0] dropped_codewords;
  logic [31:0] dropped_records;
  logic [31:0] bch_failures;
  logic [1:0]  failed_words;

  assign failed_words = bch_valid ? ({1'b0, bch_fail[0]} + {1'b0, bch_fail[1]}) : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      codewords <= 32'd0;
      unconverged <= 32'd0;
      framing_errors <= 32'd0;
      dropped_codewords <= 32'd0;
      dropped_records <= 32'd0;
      bch_failures <= 32'd0;
    end else begin
      if (stats_valid) begin
        codewords <= codewords + 32'd1;
      end
      if (stats_valid && !stats_converged) begin
        unconverged <= unconverged + 32'd1;
      end
      if (framing_error) begin
        framing_errors <= framing_errors + 32'd1;
      end
      if (codeword_dropped) begin
        dropped_codewords <= dropped_codewords + 32'd1;
      end
      if (record_dropped) begin
        dropped_records <= dropped_records + 32'd1;
      end
      bch_failures <= bch_failures + {30'd0, failed_words};
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      REG_ID:                read_value = ID_VALUE;
      REG_CONTROL:           read_value = {27'd0, control};
      REG_WEIGHT0:           read_value = weight0;
      REG_WEIGHT1:           read_value = weight1;
      REG_WEIGHT2:           read_value = {24'd0, weight2};
      REG_STATUS:            read_value = {15'd0, record_level, 7'd0, sweep_done};
      REG_CODEWORDS:         read_value = codewords;
      REG_UNCONVERGED:       read_value = unconverged;
      REG_FRAMING_ERRORS:    read_value = framing_errors;
      REG_DROPPED_CODEWORDS: read_value = dropped_codewords;
      REG_DROPPED_RECORDS:   read_value = dropped_records;
      REG_BCH_FAILURES:      read_value = bch_failures;
      REG_HIST_INDEX:        read_value = {24'd0, hist_index};
      default:               read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // The response is built in the cycle after the access, so that a write returns the
  // value that the register holds after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (access == RESPOND) | ((access == HISTOGRAM) & hist_done);
    end
  end

  always_ff @(posedge clk) begin
    if (access == RESPOND) begin
      reg_error <= refused;
      reg_rdata <= refused ? 32'd0 : read_value;
    end else if (access == HISTOGRAM && hist_done) begin
      reg_error <= hist_error;
      reg_rdata <= hist_error ? 32'd0 : hist_count;
    end
  end

endmodule
