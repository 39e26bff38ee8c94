// Error locator of each BCH word from its syndromes, by Peterson's closed form on one multiplier.
module bch_solver
  import bch_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic                   syndrome_valid,
  input  logic                   syndrome_half,
  input  logic [41:0]            syndrome,          // {S5, S3, S1}
  output logic [1:0]             solved,
  output logic [1:0][41:0]       start_terms,       // Chien terms at bit 0, {T3, T2, T1}
  output logic [1:0][13:0]       start_constant,    // sigma0
  output logic [1:0][1:0]        locator_degree,
  output logic [1:0]             syndrome_nonzero
);

  // PROGRAM
  // The locator is scaled by D = S1^3 + S3, which keeps its roots and needs no inverse:
  //   sigma0 = D, sigma1 = S1 D, sigma2 = S1^2 S3 + S5, sigma3 = D^2 + S1 sigma2.
  // With D = 0 only a single error fits, and sigma2 is then S1^5 + S5. The locator is 1 + S1 x
  // when sigma2 is zero and 1 otherwise, a degree of zero that fails the word. Each operation
  // is destination = a b + addend over three cycles (operands, product, write). Registers:
  // 0 S1, 1 S3 then sigma1, 2 S5 then sigma3, 3 S1^2, 4 D then sigma0, 5 sigma2. Operations 7
  // to 9 scale sigma1..3 by alpha^(-15295 k), the Chien terms of bit 0, and write them to the
  // word's result.
  localparam int OPERATION_SELECT = 6;
  localparam int OPERATION_LAST = 9;
  localparam gf_element START_SCALE1 = gf_power(-BCH_LAST_EXPONENT);
  localparam gf_element START_SCALE2 = gf_power(-2 * BCH_LAST_EXPONENT);
  localparam gf_element START_SCALE3 = gf_power(-3 * BCH_LAST_EXPONENT);

  // STATE
  logic      busy;
  logic      half;
  logic [3:0] operation;
  logic [1:0] phase;
  gf_element value [6];
  gf_element operand_left;
  gf_element operand_right;
  gf_element product_next;
  gf_element product;
  gf_element addend;
  gf_element result;
  logic      d_nonzero;
  logic [1:0] degree;

  assign d_nonzero = |value[4];
  assign result = product ^ addend;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      solved <= 2'b00;
      operation <= '0;
      phase <= '0;
    end else begin
      if (clear) begin
        solved <= 2'b00;
      end
      if (syndrome_valid) begin
        busy <= 1'b1;
        operation <= '0;
        phase <= '0;
      end else if (busy) begin
        if (operation == 4'(OPERATION_SELECT) || phase == 2'd2) begin
          phase <= '0;
          operation <= operation + 4'd1;
          if (operation == 4'(OPERATION_LAST)) begin
            busy <= 1'b0;
            solved[half] <= 1'b1;
          end
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (busy && phase == 2'd0) begin
      case (operation)
        4'd0: begin
          operand_left <= value[0];
          operand_right <= value[0];
        end
        4'd1: begin
          operand_left <= value[3];
          operand_right <= value[0];
        end
        4'd2: begin
          operand_left <= value[3];
          operand_right <= value[1];
        end
        4'd3: begin
          operand_left <= value[0];
          operand_right <= value[4];
        end
        4'd4: begin
          operand_left <= value[4];
          operand_right <= value[4];
        end
        4'd5: begin
          operand_left <= value[0];
          operand_right <= value[5];
        end
        4'd7: begin
          operand_left <= value[1];
          operand_right <= START_SCALE1;
        end
        4'd8: begin
          operand_left <= value[5];
          operand_right <= START_SCALE2;
        end
        default: begin
          operand_left <= value[2];
          operand_right <= START_SCALE3;
        end
      endcase
    end
  end

  // MULTIPLIER
  gf_multiply u_multiply (
    .left    (operand_left),
    .right   (operand_right),
    .product (product_next)
  );

  always_ff @(posedge clk) begin
    if (busy && phase == 2'd1) begin
      product <= product_next;
    end
  end

  always_comb begin
    case (operation)
      4'd1: addend = value[1];
      4'd2: addend = value[2];
      4'd5: addend = value[2];
      default: addend = '0;
    endcase
  end

  // REGISTERS
  // The capture comes last and wins. It never meets an operation, because a word takes 29
  // cycles and the two words' syndromes arrive 239 cycles apart.
  always_ff @(posedge clk) begin
    if (busy && operation == 4'(OPERATION_SELECT) && !d_nonzero) begin
      value[1] <= (value[5] == '0) ? value[0] : '0;
      value[2] <= '0;
      value[4] <= 14'd1;
      value[5] <= '0;
    end
    if (busy && phase == 2'd2) begin
      case (operation)
        4'd0: value[3] <= result;
        4'd1: value[4] <= result;
        4'd2: value[5] <= result;
        4'd3: value[1] <= result;
        4'd4: value[2] <= result;
        4'd5: value[2] <= result;
        default: begin
        end
      endcase
    end
    if (syndrome_valid) begin
      value[0] <= syndrome[13:0];
      value[1] <= syndrome[27:14];
      value[2] <= syndrome[41:28];
      half <= syndrome_half;
    end
  end

  // RESULTS
  always_comb begin
    if (value[2] != '0) begin
      degree = 2'd3;
    end else if (value[5] != '0) begin
      degree = 2'd2;
    end else if (value[1] != '0) begin
      degree = 2'd1;
    end else begin
      degree = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      syndrome_nonzero[syndrome_half] <= |syndrome;
    end
    if (busy && phase == 2'd2) begin
      case (operation)
        4'd7: start_terms[half][13:0] <= result;
        4'd8: start_terms[half][27:14] <= result;
        4'd9: begin
          start_terms[half][41:28] <= result;
          start_constant[half] <= value[4];
          locator_degree[half] <= degree;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
