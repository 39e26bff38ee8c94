// Corrected-bit histogram in a 256x32 macro, updated and read-and-cleared by read-modify-write.
module histogram (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [15:0] update_corrections,
  input  logic [1:0]  update_bch0,
  input  logic [1:0]  update_bch1,
  input  logic        hist_request,
  input  logic [7:0]  hist_index,
  output logic        hist_done,
  output logic        hist_error,
  output logic [31:0] hist_count,
  output logic        sweep_done,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    MODIFY,
    WRITE
  } step_t;

  step_t step;

  // BIN OF AN UPDATE
  logic [16:0] bin_sum;
  logic [7:0]  update_bin;
  logic        update_pending;

  assign bin_sum = {1'b0, update_corrections} + {15'd0, update_bch0} + {15'd0, update_bch1};

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_bin <= (bin_sum[16:8] != 9'd0) ? 8'd255 : bin_sum[7:0];
    end
  end

  // PENDING WORK
  // One update and one read-and-clear can wait at a time. They are performed one after the
  // other, the update first when both wait.
  logic request_pending;
  logic start_update;
  logic start_clear;
  logic refuse_request;

  assign start_update = (step == IDLE) & sweep_done & update_pending;
  assign start_clear = (step == IDLE) & sweep_done & ~update_pending & request_pending;
  assign refuse_request = (step == IDLE) & ~sweep_done & request_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      if (update_valid) begin
        update_pending <= 1'b1;
      end else if (start_update) begin
        update_pending <= 1'b0;
      end
      if (hist_request) begin
        request_pending <= 1'b1;
      end else if (start_clear || refuse_request) begin
        request_pending <= 1'b0;
      end
    end
  end

  // SWEEP
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_address <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_done <= (sweep_address == 8'd255);
    end
  end

  // READ-MODIFY-WRITE
  logic        clearing;
  logic [7:0]  access_bin;
  logic [31:0] stored_count;
  logic        saturated;
  logic [31:0] read_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE:    step <= (start_update || start_clear) ? READ : IDLE;
        READ:    step <= CAPTURE;
        CAPTURE: step <= MODIFY;
        MODIFY:  step <= WRITE;
        default: step <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_update) begin
      clearing <= 1'b0;
      access_bin <= update_bin;
    end
    if (start_clear) begin
      clearing <= 1'b1;
      access_bin <= hist_index;
    end
    if (step == CAPTURE) begin
      stored_count <= read_count;
      saturated <= (read_count == 32'hffff_ffff);
    end
  end

  // MACRO COMMAND
  // The macro inputs come from flops. Read data is valid two cycles after the command is set.
  logic        command_enable;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable <= 1'b0;
    end else begin
      command_enable <= ~sweep_done | start_update | start_clear | (step == MODIFY);
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_done) begin
      command_write <= 1'b1;
      command_address <= sweep_address;
      command_data <= 32'd0;
    end else if (start_update) begin
      command_write <= 1'b0;
      command_address <= update_bin;
    end else if (start_clear) begin
      command_write <= 1'b0;
      command_address <= hist_index;
    end else if (step == MODIFY) begin
      command_write <= 1'b1;
      command_address <= access_bin;
      if (clearing) begin
        command_data <= 32'd0;
      end else if (saturated) begin
        command_data <= stored_count;
      end else begin
        command_data <= stored_count + 32'd1;
      end
    end
  end

  sram_histogram u_macro (
    .clk        (clk),
    .enable     (command_enable),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data),
    .read_data  (read_count)
  );

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_done <= 1'b0;
      hist_error <= 1'b0;
    end else begin
      hist_done <= refuse_request | ((step == WRITE) & clearing);
      hist_error <= refuse_request;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse_request) begin
      hist_count <= 32'd0;
    end else if (step == WRITE && clearing) begin
      hist_count <= stored_count;
    end
  end

  assign busy = ~sweep_done | update_pending | request_pending | (step != IDLE) | hist_done | command_enable;

endmodule
