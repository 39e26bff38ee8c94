// Record FIFO on one 256-entry macro, with write priority over the prefetch read.
module record_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         prefetch_empty,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  output logic         record_dropped,
  output logic [8:0]   level
);

  // POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       full;
  logic       write_accept;
  logic       read_issue;

  assign full = level[8];
  assign write_accept = write_valid & ~full;

  // A read is issued only when the prefetch register is empty and no read is in flight,
  // so that the returning record always has a place to land.
  assign read_issue = ~write_valid & (level != 9'd0) & prefetch_empty & ~fill_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 9'd0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (write_accept) begin
        level <= level + 9'd1;
      end else if (read_issue) begin
        level <= level - 9'd1;
      end
    end
  end

  // MACRO
  sram_record u_macro (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (write_accept | read_issue),
    .write       (write_valid),
    .address     (write_valid ? write_pointer : read_pointer),
    .write_data  (write_data),
    .read_data   (fill_data)
  );

  // READ RETURN AND DROP
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      fill_valid <= read_issue;
      record_dropped <= write_valid & full;
    end
  end

endmodule
