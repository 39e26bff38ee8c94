module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // Bits shifted beyond the longest chain, each compared at its chain's output
  localparam int EXTRA_BITS = 200;

  // PORTS
  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         pay_valid;
  logic         pay_sof;
  logic         pay_eof;
  logic         pay_fail;
  logic [63:0]  pay_data;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  // Shift mode: scan enable high and every clock at 10 ns, here one clock for all three domains
  baskunchak_fec dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_lane       (clk),
    .rst_lane_n     (1'b1),
    .lane_valid     (1'b0),
    .lane_sof       (1'b0),
    .lane_data      (64'd0),
    .pay_valid      (pay_valid),
    .pay_sof        (pay_sof),
    .pay_eof        (pay_eof),
    .pay_fail       (pay_fail),
    .pay_data       (pay_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b0),
    .rec_data       (rec_data),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHAIN TABLE
  // One line per chain from the netlist trace: chain, length in flops, and 1 where the chain
  // inverts (every SDFH stage inverts, and so does each inverter on the way).
  int length [CHAINS];
  bit inversion [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int flip_chain = -1;
  int seed = 1;
  int longest = 0;
  int error_count = 0;

  task automatic read_table(string path);
    int file;
    int chain;
    int flops;
    int inverts;
    int lines;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN ERROR chain table %s cannot be read", path);
      error_count++;
      return;
    end
    foreach (length[i]) length[i] = -1;
    lines = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, inverts) == 3) begin
      lines++;
      if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] >= 0) begin
        $display("SCAN ERROR chain table line %0d: chain %0d, %0d flops", lines, chain, flops);
        error_count++;
        continue;
      end
      length[chain] = flops;
      inversion[chain] = inverts[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] < 0) begin
        $display("SCAN ERROR chain %0d missing from the chain table", i);
        error_count++;
      end
    end
  endtask

  // SHIFT
  // The bit driven before rising edge e reaches the last flop of a chain of length L at edge
  // e + L - 1, so after edge m the output shows the bit of edge m - L + 1.
  initial begin
    string path;
    int cycles;
    int bit_index;
    bit expected;
    path = "build/scan_shift/chains.txt";
    if ($value$plusargs("chains=%s", path)) begin
    end
    if ($value$plusargs("flip_chain=%d", flip_chain)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    read_table(path);
    if (error_count != 0) begin
      $display("SCAN FAIL");
      $finish;
    end
    cycles = longest + EXTRA_BITS;
    $display("SCAN shifting %0d bits into %0d chains at %0.1f ns, longest chain %0d flops", cycles, CHAINS,
             PERIOD_NS, longest);
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      if (m > 0) begin
        for (int i = 0; i < CHAINS; i++) begin
          bit_index = m - 1 - length[i] + 1;
          if (bit_index < 0)
            continue;
          expected = pattern[i][bit_index] ^ inversion[i] ^ (i == flip_chain);
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("SCAN ERROR chain %0d after edge %0d: scan_out %b, expected %b (bit %0d)", i, m - 1,
                       scan_out[i], expected, bit_index);
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i].push_back(1'($urandom_range(1)));
        scan_in[i] = pattern[i][m];
      end
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", i, length[i],
               inversion[i] ? "inverting" : "not inverting", compared[i], mismatches[i]);
      error_count += mismatches[i];
      if (compared[i] < EXTRA_BITS) begin
        $display("SCAN ERROR chain %0d: only %0d bits compared", i, compared[i]);
        error_count++;
      end
    end
    if (error_count == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
