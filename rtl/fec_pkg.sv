// Sizes, record layout and register map shared by the units.
package fec_pkg;

  // CODEWORD
  localparam int WORD_BITS = 64;
  localparam int ROW_BITS = 256;
  localparam int COLUMN_BITS = 128;
  localparam int COLUMNS = 255;
  localparam int BLOCK_ROWS = 16;
  localparam int STORE_ROWS = 128;
  localparam int CODEWORD_WORDS = 510;
  localparam int PAYLOAD_WORDS = 478;
  localparam int BCH_WORD_WORDS = 239;

  // CODEWORD TAG
  // Carried with a codeword from its commit to its record: {dropped, framing, sequence}
  localparam int TAG_BITS = 18;

  // RECORD FIELDS
  localparam int RECORD_BITS = 128;
  localparam int REC_SEQUENCE_LSB = 0;
  localparam int REC_ITERATIONS_LSB = 16;
  localparam int REC_CONVERGED = 21;
  localparam int REC_FLIPS_LSB = 22;
  localparam int REC_RESIDUAL_LSB = 42;
  localparam int REC_CORRECTIONS_LSB = 54;
  localparam int REC_BCH0_COUNT_LSB = 70;
  localparam int REC_BCH1_COUNT_LSB = 72;
  localparam int REC_BCH0_FAIL = 74;
  localparam int REC_BCH1_FAIL = 75;
  localparam int REC_FRAMING = 76;
  localparam int REC_DROPPED = 77;
  localparam int REC_CYCLES_LSB = 78;

  // RING WORD
  localparam logic [1:0] RING_READ = 2'b00;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_RESPONSE = 2'b10;
  localparam logic [1:0] RING_ERROR = 2'b11;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_WEIGHT0 = 8'h02;
  localparam logic [7:0] REG_WEIGHT1 = 8'h03;
  localparam logic [7:0] REG_WEIGHT2 = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_CODEWORDS = 8'h08;
  localparam logic [7:0] REG_UNCONVERGED = 8'h09;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h0a;
  localparam logic [7:0] REG_DROPPED_CODEWORDS = 8'h0b;
  localparam logic [7:0] REG_DROPPED_RECORDS = 8'h0c;
  localparam logic [7:0] REG_BCH_FAILURES = 8'h0d;
  localparam logic [7:0] REG_HIST_INDEX = 8'h10;
  localparam logic [7:0] REG_HIST_READ_CLEAR = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'hbfec_0001;

endpackage
