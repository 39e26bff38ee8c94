// Sixteen-entry asynchronous FIFO in flops with Gray pointers, carrying lane words into the core domain.
module lane_fifo #(
  parameter int WIDTH = 65
) (
  // WRITE SIDE
  input  logic             clk_write,
  input  logic             write_hold,   // write pointer held at zero, words dropped
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_word,

  // READ SIDE
  input  logic             clk_read,
  input  logic             read_hold,    // read pointer held at zero, alignment forgotten
  output logic             read_valid,
  output logic [WIDTH-1:0] read_word
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  // WRITE POINTER AND ENTRIES
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [WIDTH-1:0]        entries [DEPTH];

  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk_write) begin
    if (write_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // There is no full check. The read side takes one word in every core cycle, so at the
  // specified clocks the FIFO holds at most two words; a seventeenth unread word would
  // overwrite the oldest one.
  always_ff @(posedge clk_write) begin
    if (!write_hold && write_valid) begin
      entries[write_pointer[3:0]] <= write_word;
    end
  end

  // WRITE POINTER INTO THE READ DOMAIN
  logic [POINTER_BITS-1:0] write_gray_synced;

  sync_bit #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk (clk_read),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // READ POINTER AND ALIGNMENT
  // After a hold the read side waits until it sees the write pointer at zero, so that the
  // two pointers start together however the two sides left their holds.
  logic                    aligned;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    read_enable;

  assign read_pointer_next = read_pointer + POINTER_BITS'(1);
  assign read_enable = aligned && !read_hold && (write_gray_synced != read_gray);

  always_ff @(posedge clk_read) begin
    if (read_hold) begin
      aligned <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (write_gray_synced == '0) begin
        aligned <= 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // READ WORD
  always_ff @(posedge clk_read) begin
    if (read_hold) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_enable) begin
      read_word <= entries[read_pointer[3:0]];
    end
  end

endmodule
