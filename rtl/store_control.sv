// Role state machine of the four frame stores, with their age order and codeword tags.
module store_control
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // EVENTS
  input  logic                load_commit,
  input  logic [TAG_BITS-1:0] load_tag,
  input  logic                decode_start,
  input  logic                decode_done,
  input  logic                drain_start,
  input  logic                drain_done,

  // READY AND TAG
  output logic                load_available,
  output logic                decode_ready,
  output logic                drain_ready,
  output logic [TAG_BITS-1:0] drain_tag,

  // ROLES, ONE BIT PER STORE
  output logic [3:0]          loading,
  output logic [3:0]          received,
  output logic [3:0]          working,
  output logic [3:0]          draining
);

  localparam int STORES = 4;

  // ROLE STATE
  // Each store is in exactly one role; every role is a one-hot vector over the stores.
  logic [3:0] free;
  logic [3:0] loaded;
  logic [3:0] spare;
  logic [3:0] done;

  // AGE ORDER
  // For each pair i < j, store_before bit records that store i last changed role before
  // store j. Among the stores of one role, the oldest is the one that entered it first.
  localparam int PAIRS = 6;

  function automatic int pair_index(input int i, input int j);
    int low;
    int high;
    low = (i < j) ? i : j;
    high = (i < j) ? j : i;
    return (low == 0) ? high - 1 : low + high;
  endfunction

  logic [PAIRS-1:0] store_before;
  logic [3:0]       older [STORES];   // older[i][j]: store i is older than store j

  always_comb begin
    for (int i = 0; i < STORES; i++) begin
      for (int j = 0; j < STORES; j++) begin
        if (i == j) begin
          older[i][j] = 1'b0;
        end else if (i < j) begin
          older[i][j] = store_before[pair_index(i, j)];
        end else begin
          older[i][j] = !store_before[pair_index(i, j)];
        end
      end
    end
  end

  function automatic logic [3:0] oldest(input logic [3:0] members, input logic [3:0] order [STORES]);
    logic [3:0] pick;
    for (int i = 0; i < STORES; i++) begin
      pick[i] = members[i];
      for (int j = 0; j < STORES; j++) begin
        if (j != i && members[j] && !order[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // TRANSITIONS
  logic [3:0] commit_pick;
  logic [3:0] receive_pick;
  logic [3:0] oldest_free;
  logic [3:0] work_pick;
  logic [3:0] drain_pick;
  logic [3:0] free_pick;
  logic [3:0] load_candidates;
  logic [3:0] load_pick;
  logic       load_needed;
  logic [3:0] moved;

  assign commit_pick = load_commit ? loading : 4'b0000;
  assign receive_pick = decode_start ? oldest(loaded, older) : 4'b0000;
  assign oldest_free = oldest(free, older);
  assign work_pick = !decode_start ? 4'b0000 : (spare != 4'b0000) ? spare : oldest_free;
  assign drain_pick = drain_start ? oldest(done, older) : 4'b0000;
  assign free_pick = drain_done ? draining : 4'b0000;

  // A decode start that takes a free store has it first; the load store is then the oldest
  // of the free stores that remain.
  assign load_needed = (loading == 4'b0000) || load_commit;
  assign load_candidates = free & ~work_pick;
  assign load_pick = load_needed ? oldest(load_candidates, older) : 4'b0000;

  assign moved = commit_pick | receive_pick | work_pick | drain_pick | free_pick | load_pick
               | (decode_done ? (working | received) : 4'b0000);

  logic [3:0] free_next;
  logic [3:0] loading_next;
  logic [3:0] loaded_next;
  logic [3:0] received_next;
  logic [3:0] working_next;
  logic [3:0] spare_next;
  logic [3:0] done_next;
  logic [3:0] draining_next;

  always_comb begin
    free_next = (free & ~work_pick & ~load_pick) | free_pick;
    loading_next = (loading & ~commit_pick) | load_pick;
    loaded_next = (loaded & ~receive_pick) | commit_pick;
    received_next = decode_done ? receive_pick : (received | receive_pick);
    working_next = decode_done ? work_pick : (working | work_pick);
    spare_next = (spare & ~work_pick) | (decode_done ? received : 4'b0000);
    done_next = (done & ~drain_pick) | (decode_done ? working : 4'b0000);
    draining_next = (draining & ~free_pick) | drain_pick;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 4'b1111;
      loading <= 4'b0000;
      loaded <= 4'b0000;
      received <= 4'b0000;
      working <= 4'b0000;
      spare <= 4'b0000;
      done <= 4'b0000;
      draining <= 4'b0000;
    end else begin
      free <= free_next;
      loading <= loading_next;
      loaded <= loaded_next;
      received <= received_next;
      working <= working_next;
      spare <= spare_next;
      done <= done_next;
      draining <= draining_next;
    end
  end

  // Stores that change role become the newest, and keep their order among themselves.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORES; i++) begin
      for (int j = i + 1; j < STORES; j++) begin
        if (reset) begin
          store_before[pair_index(i, j)] <= 1'b1;
        end else if (moved[i] != moved[j]) begin
          store_before[pair_index(i, j)] <= moved[j];
        end
      end
    end
  end

  // READY FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      load_available <= 1'b0;
      decode_ready <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      load_available <= (loading_next != 4'b0000);
      decode_ready <= (loaded_next != 4'b0000) && ((spare_next != 4'b0000) || (free_next != 4'b0000));
      drain_ready <= (done_next != 4'b0000);
    end
  end

  // TAGS
  logic [TAG_BITS-1:0] tags [STORES];
  logic [TAG_BITS-1:0] received_tag;

  always_comb begin
    received_tag = '0;
    for (int s = 0; s < STORES; s++) begin
      if (receive_pick[s]) begin
        received_tag = received_tag | tags[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STORES; s++) begin
      if (commit_pick[s]) begin
        tags[s] <= load_tag;
      end else if (work_pick[s]) begin
        tags[s] <= received_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      for (int s = 0; s < STORES; s++) begin
        if (drain_pick[s]) begin
          drain_tag <= tags[s];
        end
      end
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!decode_start || decode_ready);
      assert (!drain_start || drain_ready);
      assert (!load_commit || loading != 4'b0000);
      assert (!decode_done || working != 4'b0000);
      assert (!drain_done || draining != 4'b0000);
    end
  end

endmodule
