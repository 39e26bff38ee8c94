module frame_store_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  import fec_bench_pkg::*;

  // MACRO INDEX
  // Taken from the instance path, which keeps g_macro[m] in the RTL and in the netlists.
  int macro = -1;

  initial begin
    string path;
    int    digits;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len() && macro < 0; i++) begin
      if (path.substr(i, i + 7) == "g_macro[") begin
        digits = 0;
        for (int k = i + 8; k < path.len() && path[k] >= "0" && path[k] <= "9"; k++)
          digits = 10 * digits + int'(path[k] - "0");
        macro = digits;
      end
    end
    if (macro < 0 || macro > 7)
      $error("frame store probe at %s: no macro index 0 to 7 in its path", path);
    else
      frame_probes++;
  end

  // ACCESS LOG
  always @(posedge clk) begin
    macro_access_t access;
    if (ce_in === 1'b1) begin
      access.edge_time = $realtime;
      access.macro = macro;
      access.write = we_in !== 1'b0;
      access.address = int'(addr_in);
      macro_accesses.push_back(access);
    end
  end

endmodule

// EVERY FRAME STORE MACRO
bind fakeram7_64x256 frame_store_probe u_frame_store_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
