// Reliability-weighted flip vote of one 128-bit column, with the flips and gains in flops.
module flip_vote (
  input  logic              clk,
  input  logic [4:0][127:0] unsatisfied,  // one row per slot, rotated to column order
  input  logic [127:0]      decision,
  input  logic [127:0]      received,
  input  logic [1:0]        same_rule,    // d == y: flip at u >= 4, at u = 5
  input  logic [3:0]        differ_rule,  // d != y: flip always, at u >= 1, 2, 3
  output logic [127:0]      flips,
  output logic [127:0]      gains,        // flips that make d differ from y
  output logic [127:0]      next_decision
);

  // UNSATISFIED COUNT
  // Bitwise full adders give u = 4 * high + 2 * middle + low for every bit of the column.
  logic [127:0] first_sum;
  logic [127:0] first_carry;
  logic [127:0] second_carry;
  logic [127:0] low;
  logic [127:0] middle;
  logic [127:0] high;

  assign first_sum = unsatisfied[0] ^ unsatisfied[1] ^ unsatisfied[2];
  assign first_carry = (unsatisfied[0] & unsatisfied[1]) | (unsatisfied[2] & (unsatisfied[0] | unsatisfied[1]));
  assign low = unsatisfied[3] ^ unsatisfied[4] ^ first_sum;
  assign second_carry = (unsatisfied[3] & unsatisfied[4]) | (first_sum & (unsatisfied[3] | unsatisfied[4]));
  assign middle = first_carry ^ second_carry;
  assign high = first_carry & second_carry;

  // THRESHOLDS
  logic [127:0] at_least_one;
  logic [127:0] at_least_two;
  logic [127:0] at_least_three;
  logic [127:0] all_five;

  assign at_least_one = unsatisfied[0] | unsatisfied[1] | unsatisfied[2] | unsatisfied[3] | unsatisfied[4];
  assign at_least_two = high | middle;
  assign at_least_three = high | (middle & low);
  assign all_five = high & low;

  // VOTE
  logic [127:0] differs;
  logic [127:0] flip_if_same;
  logic [127:0] flip_if_differ;
  logic [127:0] flip_now;

  assign differs = decision ^ received;
  assign flip_if_same = (high & {128{same_rule[0]}}) | (all_five & {128{same_rule[1]}});
  assign flip_if_differ = {128{differ_rule[0]}} | (at_least_one & {128{differ_rule[1]}}) | (at_least_two & {128{differ_rule[2]}}) | (at_least_three & {128{differ_rule[3]}});
  assign flip_now = (differs & flip_if_differ) | (~differs & flip_if_same);
  assign next_decision = decision ^ flip_now;

  // FLIP REGISTERS
  always_ff @(posedge clk) begin
    flips <= flip_now;
    gains <= flip_if_same & ~differs;
  end

endmodule
