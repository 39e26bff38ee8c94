package fec_bench_pkg;

  // CODEWORD SIZES
  localparam int LANE_WORDS = 510;
  localparam int PAYLOAD_WORDS = 478;
  localparam int SLOT_CYCLES = 2500;
  localparam int MAX_CODEWORDS = 128;

  // RECORD FIELDS
  localparam int SEQUENCE_LSB = 0;
  localparam int ITERATIONS_LSB = 16;
  localparam int CONVERGED_BIT = 21;
  localparam int CORRECTIONS_LSB = 54;
  localparam int BCH0_COUNT_LSB = 70;
  localparam int BCH1_COUNT_LSB = 72;
  localparam int BCH0_FAIL_BIT = 74;
  localparam int BCH1_FAIL_BIT = 75;
  localparam int FRAMING_BIT = 76;
  localparam int DROPPED_BIT = 77;
  localparam int CYCLES_LSB = 78;

  // RING WORD TYPES
  localparam logic [1:0] READ_REQUEST = 2'b00;
  localparam logic [1:0] WRITE_REQUEST = 2'b01;
  localparam logic [1:0] RESPONSE = 2'b10;
  localparam logic [1:0] ERROR_RESPONSE = 2'b11;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_WEIGHT0 = 8'h02;
  localparam logic [7:0] ADDR_WEIGHT1 = 8'h03;
  localparam logic [7:0] ADDR_WEIGHT2 = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_CODEWORDS = 8'h08;
  localparam logic [7:0] ADDR_UNCONVERGED = 8'h09;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h0a;
  localparam logic [7:0] ADDR_DROPPED_CODEWORDS = 8'h0b;
  localparam logic [7:0] ADDR_DROPPED_RECORDS = 8'h0c;
  localparam logic [7:0] ADDR_BCH_FAILURES = 8'h0d;
  localparam logic [7:0] ADDR_HIST_INDEX = 8'h10;
  localparam logic [7:0] ADDR_HIST_READ_CLEAR = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'hbfec_0001;

  // RESET VALUES BY COLUMNS PER CYCLE
  localparam logic [31:0] CONTROL_RESET_TWO = 32'd18;
  localparam logic [31:0] WEIGHT0_RESET_TWO = 32'h5666_7788;
  localparam logic [31:0] WEIGHT1_RESET_TWO = 32'h2233_3445;
  localparam logic [31:0] WEIGHT2_RESET_TWO = 32'h0000_0011;
  localparam logic [31:0] CONTROL_RESET_ONE = 32'd8;
  localparam logic [31:0] WEIGHT0_RESET_ONE = 32'h1234_5678;
  localparam logic [31:0] WEIGHT1_RESET_ONE = 32'h0000_0000;
  localparam logic [31:0] WEIGHT2_RESET_ONE = 32'h0000_0000;

  // RING WORD FIELDS
  function automatic logic [47:0] ring_word(logic [1:0] kind, logic [5:0] hop, logic [7:0] address,
                                           logic [31:0] data);
    return {kind, hop, address, data};
  endfunction

  function automatic logic [1:0] ring_kind(logic [47:0] word);
    return word[47:46];
  endfunction

  function automatic logic [5:0] ring_hop(logic [47:0] word);
    return word[45:40];
  endfunction

  function automatic logic [7:0] ring_address(logic [47:0] word);
    return word[39:32];
  endfunction

  function automatic logic [31:0] ring_data(logic [47:0] word);
    return word[31:0];
  endfunction

  function automatic bit is_request(logic [47:0] word);
    return word[47] == 1'b0;
  endfunction

  // A request passes on with its hop count less one, a response unchanged
  function automatic logic [47:0] forwarded(logic [47:0] word);
    if (is_request(word))
      return {word[47:46], word[45:40] - 6'd1, word[39:0]};
    return word;
  endfunction

  // FRAME STORE MACRO ACCESSES
  // Filled by the probes bound into the frame store macros, one entry for each enabled cycle
  typedef struct {
    realtime edge_time;
    int      macro;
    bit      write;
    int      address;
  } macro_access_t;

  macro_access_t macro_accesses [$];
  int            frame_probes = 0;

  // RECORD HELPERS
  function automatic logic [127:0] with_tag(logic [127:0] record, int sequence_number, bit framing, bit dropped);
    logic [127:0] result;
    result = record;
    result[SEQUENCE_LSB +: 16] = sequence_number[15:0];
    result[FRAMING_BIT] = framing;
    result[DROPPED_BIT] = dropped;
    return result;
  endfunction

  function automatic logic [11:0] record_cycles(logic [127:0] record);
    return record[CYCLES_LSB +: 12];
  endfunction

  function automatic logic [127:0] without_cycles(logic [127:0] record);
    logic [127:0] result;
    result = record;
    result[CYCLES_LSB +: 12] = '0;
    return result;
  endfunction

  function automatic bit record_fail(logic [127:0] record);
    return record[BCH0_FAIL_BIT] | record[BCH1_FAIL_BIT];
  endfunction

  function automatic int histogram_bin(logic [127:0] record);
    int total;
    total = int'(record[CORRECTIONS_LSB +: 16]) + int'(record[BCH0_COUNT_LSB +: 2]) +
            int'(record[BCH1_COUNT_LSB +: 2]);
    return (total > 255) ? 255 : total;
  endfunction

endpackage
