// Four frame stores of two SRAM macros each, with their port multiplexers and role control.
module frame_stores
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // LOAD PORT
  output logic                load_available,
  input  logic                load_write,
  input  logic [6:0]          load_row,
  input  logic [255:0]        load_data,
  input  logic                load_commit,
  input  logic [TAG_BITS-1:0] load_tag,

  // ENGINE PORTS
  output logic                decode_ready,
  input  logic                decode_start,
  input  logic                decode_done,
  input  logic                y_read,
  input  logic [6:0]          y_row,
  output logic [255:0]        y_data,
  input  logic                d_read,
  input  logic [6:0]          d_row,
  output logic [255:0]        d_data,
  input  logic                d_write,
  input  logic [6:0]          d_write_row,
  input  logic [255:0]        d_write_data,

  // DRAIN PORT
  output logic                drain_ready,
  input  logic                drain_start,
  input  logic                drain_done,
  input  logic                q_read,
  input  logic [6:0]          q_row,
  output logic [255:0]        q_data,
  output logic [TAG_BITS-1:0] drain_tag
);

  localparam int STORES = 4;
  localparam int MACROS = 2 * STORES;

  // ROLES
  logic [3:0] loading;
  logic [3:0] received;
  logic [3:0] working;
  logic [3:0] draining;

  store_control u_control (
    .clk            (clk),
    .reset          (reset),
    .load_commit    (load_commit),
    .load_tag       (load_tag),
    .decode_start   (decode_start),
    .decode_done    (decode_done),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .load_available (load_available),
    .decode_ready   (decode_ready),
    .drain_ready    (drain_ready),
    .drain_tag      (drain_tag),
    .loading        (loading),
    .received       (received),
    .working        (working),
    .draining       (draining)
  );

  // MACRO ACCESSES
  // Macro 2s holds the even rows of store s and macro 2s+1 the odd rows, at address row/2.
  // Every access is a unit's request flop gated by a role flop, so the macro pins see one
  // level of multiplexing.
  logic [MACROS-1:0] load_hit;
  logic [MACROS-1:0] y_hit;
  logic [MACROS-1:0] d_read_hit;
  logic [MACROS-1:0] d_write_hit;
  logic [MACROS-1:0] q_hit;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [5:0]        macro_address [MACROS];
  logic [255:0]      store_write_data [STORES];
  logic [255:0]      macro_read_data [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      load_hit[m] = loading[m / 2] && load_write && (load_row[0] == m[0]);
      y_hit[m] = received[m / 2] && y_read && (y_row[0] == m[0]);
      d_read_hit[m] = working[m / 2] && d_read && (d_row[0] == m[0]);
      d_write_hit[m] = working[m / 2] && d_write && (d_write_row[0] == m[0]);
      q_hit[m] = draining[m / 2] && q_read && (q_row[0] == m[0]);
      macro_enable[m] = load_hit[m] || y_hit[m] || d_read_hit[m] || d_write_hit[m] || q_hit[m];
      macro_write[m] = load_hit[m] || d_write_hit[m];
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (loading[m / 2]) begin
        macro_address[m] = load_row[6:1];
      end else if (received[m / 2]) begin
        macro_address[m] = y_row[6:1];
      end else if (working[m / 2]) begin
        macro_address[m] = d_write_hit[m] ? d_write_row[6:1] : d_row[6:1];
      end else begin
        macro_address[m] = q_row[6:1];
      end
    end
  end

  // Only the loading and the working store write, so both macros of a store share one
  // write data multiplexer.
  always_comb begin
    for (int s = 0; s < STORES; s++) begin
      store_write_data[s] = working[s] ? d_write_data : load_data;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_frame u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (macro_enable[m]),
      .write       (macro_write[m]),
      .address     (macro_address[m]),
      .write_data  (store_write_data[m / 2]),
      .read_data   (macro_read_data[m])
    );
  end

  // READ RETURN
  // A read requested in cycle t is in the macro's output during t+1 and in the port's
  // register during t+2.
  logic [MACROS-1:0] y_return;
  logic [MACROS-1:0] d_return;
  logic [MACROS-1:0] q_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      y_return <= '0;
      d_return <= '0;
      q_return <= '0;
    end else begin
      y_return <= y_hit;
      d_return <= d_read_hit;
      q_return <= q_hit;
    end
  end

  logic [255:0] y_selected;
  logic [255:0] d_selected;
  logic [255:0] q_selected;

  always_comb begin
    y_selected = '0;
    d_selected = '0;
    q_selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      y_selected = y_selected | (macro_read_data[m] & {256{y_return[m]}});
      d_selected = d_selected | (macro_read_data[m] & {256{d_return[m]}});
      q_selected = q_selected | (macro_read_data[m] & {256{q_return[m]}});
    end
  end

  always_ff @(posedge clk) begin
    y_data <= y_selected;
    d_data <= d_selected;
    q_data <= q_selected;
  end

  // ACCESS CHECKS
  // The working store is read and written in one cycle only on different macros, and no
  // macro takes two accesses in one cycle.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(d_read && d_write) || (d_row[0] != d_write_row[0]));
      for (int m = 0; m < MACROS; m++) begin
        assert ($countones({load_hit[m], y_hit[m], d_read_hit[m], d_write_hit[m], q_hit[m]}) <= 1);
      end
      assert (!load_write || loading != 4'b0000);
      assert (!y_read || received != 4'b0000);
      assert (!(d_read || d_write) || working != 4'b0000);
      assert (!q_read || draining != 4'b0000);
    end
  end

endmodule
