// Pipelined count of the ones in a vector, result two cycles after the input.
module popcount #(
  parameter int WIDTH = 256,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic                  clk,
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int GROUPS = WIDTH / 16;
  localparam int LEVELS = $clog2(GROUPS);

  // GROUPS OF SIXTEEN
  logic [GROUPS-1:0][4:0] group_now;
  logic [GROUPS-1:0][4:0] group_count;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;

    for (genvar i = 0; i < 8; i++) begin : g_pair
      assign pairs[i] = 2'(bits[16*g+2*i]) + 2'(bits[16*g+2*i+1]);
    end

    for (genvar i = 0; i < 4; i++) begin : g_quad
      assign quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end

    for (genvar i = 0; i < 2; i++) begin : g_octet
      assign octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end

    assign group_now[g] = 5'(octets[0]) + 5'(octets[1]);
  end

  always_ff @(posedge clk) begin
    group_count <= group_now;
  end

  // SUM OF GROUPS
  logic [LEVELS:0][GROUPS-1:0][COUNT_BITS-1:0] level;

  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    assign level[0][g] = COUNT_BITS'(group_count[g]);
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < GROUPS; i++) begin : g_node
      if (i < (GROUPS >> (l + 1))) begin : g_add
        assign level[l+1][i] = level[l][2*i] + level[l][2*i+1];
      end else begin : g_unused
        assign level[l+1][i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    count <= level[LEVELS][0];
  end

endmodule
