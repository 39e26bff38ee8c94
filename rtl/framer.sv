// Codeword framing of the lane words and their assembly into frame store rows.
module framer
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // LANE WORDS
  input  logic                word_valid,
  input  logic                word_sof,
  input  logic [63:0]         word_data,
  input  logic                lane_in_reset,

  // LOAD PORT
  input  logic                load_available,
  output logic                load_write,
  output logic [6:0]          load_row,
  output logic [255:0]        load_data,
  output logic                load_commit,
  output logic [TAG_BITS-1:0] load_tag,

  // EVENTS
  output logic                framing_error,
  output logic                codeword_dropped
);

  localparam int LAST_WORD = CODEWORD_WORDS - 1;

  // FRAMING STATE
  typedef enum logic [1:0] {
    FRAME_SEARCH,   // no sof since a reset, words dropped silently
    FRAME_WORDS,    // inside a codeword
    FRAME_GAP,      // a codeword has just completed
    FRAME_SURPLUS   // surplus words after a codeword, error already counted
  } frame_state_t;

  frame_state_t frame_state;
  logic [8:0]   word_count;        // index of the next word in the codeword
  logic         storing;           // the codeword has a load store
  logic [15:0]  sequence_number;
  logic         framing_flag;
  logic         dropped_flag;

  logic word_taken;
  logic codeword_start;
  logic codeword_short;
  logic codeword_last;
  logic surplus_first;
  logic [1:0] slot;

  assign word_taken = word_valid && !lane_in_reset;
  assign codeword_start = word_taken && word_sof;
  assign codeword_short = codeword_start && (frame_state == FRAME_WORDS);
  assign codeword_last = word_taken && !word_sof && (frame_state == FRAME_WORDS) && (word_count == 9'(LAST_WORD));
  assign surplus_first = word_taken && !word_sof && (frame_state == FRAME_GAP);
  assign slot = codeword_start ? 2'd0 : word_count[1:0];

  always_ff @(posedge clk) begin
    if (reset || lane_in_reset) begin
      frame_state <= FRAME_SEARCH;
    end else if (codeword_start) begin
      frame_state <= FRAME_WORDS;
    end else if (codeword_last) begin
      frame_state <= FRAME_GAP;
    end else if (surplus_first) begin
      frame_state <= FRAME_SURPLUS;
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_start) begin
      word_count <= 9'd1;
    end else if (word_taken) begin
      word_count <= word_count + 9'd1;
    end
  end

  // STORE DECISION
  // Lane words reach the framer at least four core cycles apart, so a sof never meets
  // the commit of the codeword before it, and load_available already shows the next store.
  always_ff @(posedge clk) begin
    if (reset) begin
      storing <= 1'b0;
    end else if (codeword_start) begin
      storing <= load_available;
    end
  end

  // ROW ASSEMBLY
  // Word 4r+q goes to bits 64q+63:64q of row r. The first word of a row clears the rest,
  // which leaves the upper half of row 127 at zero.
  always_ff @(posedge clk) begin
    if (word_taken) begin
      for (int q = 0; q < 4; q++) begin
        if (slot == 2'(q)) begin
          load_data[64*q +: 64] <= word_data;
        end else if (slot == 2'd0) begin
          load_data[64*q +: 64] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_write <= 1'b0;
    end else begin
      load_write <= word_taken && !word_sof && (frame_state == FRAME_WORDS) && storing
                    && (word_count[1:0] == 2'd3 || word_count == 9'(LAST_WORD));
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      load_row <= word_count[8:2];
    end
  end

  // COMMIT, DROP AND TAG
  always_ff @(posedge clk) begin
    if (reset) begin
      load_commit <= 1'b0;
      codeword_dropped <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      load_commit <= codeword_last && storing;
      codeword_dropped <= codeword_last && !storing;
      framing_error <= codeword_short || surplus_first;
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_last) begin
      load_tag <= {dropped_flag, framing_flag, sequence_number};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
      framing_flag <= 1'b0;
      dropped_flag <= 1'b0;
    end else if (codeword_last && storing) begin
      sequence_number <= sequence_number + 16'd1;
      framing_flag <= 1'b0;
      dropped_flag <= 1'b0;
    end else if (codeword_last) begin
      sequence_number <= sequence_number + 16'd1;
      dropped_flag <= 1'b1;
    end else if (codeword_short || surplus_first) begin
      framing_flag <= 1'b1;
    end
  end

  // RATE CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(codeword_start && load_commit));
    end
  end

endmodule
