// Syndrome ring of 16 block-row positions of 128 checks, with its zero test and residual row.
module syndrome_ring #(
  parameter int          COLS_PER_CYCLE = 2,
  parameter logic [15:0] HELD = '0           // positions written while the ring holds
) (
  input  logic                 clk,
  input  logic                 move_clk,     // clock of the cycles at whose end the ring moves
  input  logic                 sweep,        // clear the rows that leave positions 0 and 8
  input  logic                 phase,        // second cycle of a step, one column per cycle only
  input  logic [15:0][127:0]   update,       // rotated flips, already on their target positions
  output logic [15:0][127:0]   rows,
  output logic [127:0]         residual_row,
  output logic                 nonzero       // ring state of two cycles ago was not zero
);

  // RING STATE
  // Position p holds block row (p + step) mod 16, so the ring moves one position per step:
  // every cycle with two columns per cycle, at the end of the second cycle with one. With one
  // column per cycle a position that only moves runs on the clock of the moving cycles, and
  // only the positions that take flips while the ring holds need a hold multiplexer.
  //
  // The sweep clears the ring in the 16 cycles in which the residual weight is counted: the row
  // counted at position 0 (or 8) is zeroed as it moves on.
  for (genvar p = 0; p < 16; p++) begin : g_position
    localparam int FOLLOWING = (p + 1) % 16;
    localparam bit SWEPT = (p == 15) || ((COLS_PER_CYCLE == 1) && (p == 7));
    logic [127:0] moved;
    logic [127:0] row;

    if (SWEPT) begin : g_swept
      assign moved = rows[FOLLOWING] & ~{128{sweep}};
    end else begin : g_kept
      assign moved = rows[FOLLOWING];
    end

    if (HELD[p]) begin : g_held
      always_ff @(posedge clk) begin
        row <= phase ? moved : (row ^ update[p]);
      end
    end else begin : g_moving
      always_ff @(posedge move_clk) begin
        row <= moved ^ update[p];
      end
    end

    assign rows[p] = row;
  end

  // ZERO TEST
  logic [15:0] row_nonzero;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      row_nonzero[p] <= |rows[p];
    end
    nonzero <= |row_nonzero;
  end

  // RESIDUAL ROW
  // With one column per cycle the ring holds for two cycles, so positions 0 and 8 alternate.
  assign residual_row = ((COLS_PER_CYCLE == 1) & phase) ? rows[8] : rows[0];

endmodule
