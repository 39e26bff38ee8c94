module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fec_bench_pkg::*;

  // Checking starts this many cycles of each clock after its reset is asserted
  localparam int SETTLE_CYCLES = 10;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         clk_lane = 1'b0;
  logic         rst_lane_n = 1'b0;
  logic         lane_valid = 1'b0;
  logic         lane_sof = 1'b0;
  logic [63:0]  lane_data = '0;
  logic         pay_valid;
  logic         pay_sof;
  logic         pay_eof;
  logic         pay_fail;
  logic [63:0]  pay_data;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [127:0] rec_data;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  // UNDRIVEN INPUT
  // +undriven=NAME leaves that input floating, to show that the check catches an unknown.
  string undriven = "";
  wire   rst_core_n_port = (undriven == "rst_core_n") ? 1'bz : rst_core_n;
  wire   rst_lane_n_port = (undriven == "rst_lane_n") ? 1'bz : rst_lane_n;
  wire   rst_ring_n_port = (undriven == "rst_ring_n") ? 1'bz : rst_ring_n;
  wire   lane_valid_port = (undriven == "lane_valid") ? 1'bz : lane_valid;
  wire   rec_ready_port = (undriven == "rec_ready") ? 1'bz : rec_ready;
  wire   ring_in_valid_port = (undriven == "ring_in_valid") ? 1'bz : ring_in_valid;
  wire   scan_en_port = (undriven == "scan_en") ? 1'bz : scan_en;

  baskunchak_fec dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n_port),
    .scan_en        (scan_en_port),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_lane       (clk_lane),
    .rst_lane_n     (rst_lane_n_port),
    .lane_valid     (lane_valid_port),
    .lane_sof       (lane_sof),
    .lane_data      (lane_data),
    .pay_valid      (pay_valid),
    .pay_sof        (pay_sof),
    .pay_eof        (pay_eof),
    .pay_fail       (pay_fail),
    .pay_data       (pay_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready_port),
    .rec_data       (rec_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n_port),
    .ring_in_valid  (ring_in_valid_port),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  initial forever #0.588 clk_core = ~clk_core;

  initial begin
    #0.211;
    forever begin
      #2.884 clk_lane = 1'b1;
      #2.883 clk_lane = 1'b0;
    end
  end

  initial begin
    #0.537;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // UNKNOWN CHECKS
  int unknowns = 0;
  int core_cycles = 0;
  int lane_cycles = 0;
  int ring_cycles = 0;
  int payload_words = 0;
  int records = 0;
  int ring_words = 0;

  function automatic void unknown(string name, logic [15:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("XCHECK UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
  endfunction

  // rec_ready is set before the count, so that a transfer is counted with the values that the
  // next rising edge samples
  always @(negedge clk_core) begin
    core_cycles++;
    rec_ready = core_cycles % 3 != 0;
    if (core_cycles > SETTLE_CYCLES) begin
      if ($isunknown(pay_valid))
        unknown("pay_valid", 16'(pay_valid));
      if ($isunknown(pay_sof))
        unknown("pay_sof", 16'(pay_sof));
      if ($isunknown(pay_eof))
        unknown("pay_eof", 16'(pay_eof));
      if ($isunknown(pay_fail))
        unknown("pay_fail", 16'(pay_fail));
      if ($isunknown(rec_valid))
        unknown("rec_valid", 16'(rec_valid));
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out);
      payload_words += (pay_valid === 1'b1);
      records += (rec_valid === 1'b1 && rec_ready === 1'b1);
    end
  end

  always @(negedge clk_ring) begin
    ring_cycles++;
    if (ring_cycles > SETTLE_CYCLES) begin
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", 16'(ring_out_valid));
      ring_words += (ring_out_valid === 1'b1);
    end
  end

  // STIMULUS
  logic [63:0] lane_words [4 * LANE_WORDS];

  task automatic ring_send(logic [47:0] word);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    if ($value$plusargs("undriven=%s", undriven))
      $display("XCHECK input %s left undriven", undriven);
    $readmemh("tests/cases/short/lane.hex", lane_words);
    repeat (SETTLE_CYCLES + 2) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_ring);

    // One codeword, a few ring words and random rec_ready
    fork
      begin
        for (int w = 0; w < LANE_WORDS; w++) begin
          @(negedge clk_lane);
          lane_valid = 1'b1;
          lane_sof = w == 0;
          lane_data = lane_words[w];
        end
        @(negedge clk_lane);
        lane_valid = 1'b0;
        lane_sof = 1'b0;
      end
      begin
        ring_send(ring_word(READ_REQUEST, 6'd0, ADDR_ID, 32'd0));
        repeat (20) @(negedge clk_ring);
        ring_send(ring_word(WRITE_REQUEST, 6'd3, ADDR_CONTROL, 32'd5));
        ring_send(ring_word(RESPONSE, 6'd0, ADDR_STATUS, 32'd1));
        ring_send(ring_word(READ_REQUEST, 6'd0, ADDR_STATUS, 32'd0));
        ring_send(ring_word(READ_REQUEST, 6'd0, ADDR_STATUS, 32'd0));
      end
    join
    while (records == 0 && core_cycles < 12000)
      @(negedge clk_core);
    repeat (20) @(negedge clk_core);
    $display("XCHECK %0d core cycles, %0d payload words, %0d records, %0d ring words out, %0d unknowns",
             core_cycles, payload_words, records, ring_words, unknowns);
    if (unknowns == 0 && payload_words == PAYLOAD_WORDS && records == 1 && ring_words >= 3)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
