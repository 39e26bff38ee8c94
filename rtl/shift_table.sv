// Circulant shift lookup for the slots of the coming step, registered for the read and write rotators.
module shift_table #(
  parameter int COLS_PER_CYCLE = 2
) (
  input  logic                                 clk,
  input  logic [6:0]                           step,   // step at the vote stage in the next cycle
  input  logic                                 phase,  // second column of the step, one column per cycle only
  output logic [5*COLS_PER_CYCLE-1:0][6:0]     read_shift,
  output logic [5*COLS_PER_CYCLE-1:0][6:0]     write_shift
);

  import ldpc_code_pkg::SHIFTS;

  localparam int SLOTS = 5 * COLS_PER_CYCLE;
  localparam int ENTRIES = 256;

  // The table is addressed by {step, phase}. With two columns per cycle phase is zero and
  // slots 5 to 9 take the odd column; column 255 does not exist and reads as shift 0.
  function automatic int column_of(int entry, int slot);
    return entry + slot / 5;
  endfunction

  function automatic logic [ENTRIES-1:0] bit_mask(int slot, int position);
    logic [ENTRIES-1:0] mask;
    mask = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (column_of(entry, slot) < 255) begin
        mask[entry] = SHIFTS[(5 * column_of(entry, slot) + slot % 5) * 7 + position];
      end
    end
    return mask;
  endfunction

  // ENTRY
  logic [7:0] entry;

  assign entry = {step, phase};

  // CONSTANT TABLE
  logic [SLOTS-1:0][6:0] lookup;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar b = 0; b < 7; b++) begin : g_bit
      localparam logic [ENTRIES-1:0] MASK = bit_mask(k, b);
      assign lookup[k][b] = MASK[entry];
    end
  end

  // SHIFT REGISTERS
  // The write rotator turns the flips back toward higher indices by rotating the other way
  // round by 128 - s.
  always_ff @(posedge clk) begin
    read_shift <= lookup;
    for (int k = 0; k < SLOTS; k++) begin
      write_shift[k] <= 7'd0 - read_shift[k];
    end
  end

endmodule
