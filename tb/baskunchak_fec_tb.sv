module baskunchak_fec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fec_bench_pkg::*;

  // CASE SETS
  localparam int WORKLOAD = 0;
  localparam int SHORT = 1;
  localparam int LIMIT = 2;
  localparam int NOISE = 3;
  localparam int GARBAGE = -1;

  // ENTRY STATES
  localparam int PENDING = 0;
  localparam int PRESENT = 1;
  localparam int ABSENT = 2;
  localparam int FLUSHED = 3;
  localparam int DROPPED = 4;

  // RING OUTCOMES
  localparam int NO_OUTCOME = 0;
  localparam int SLOT_ERROR = 1;
  localparam int ANSWERED = 2;
  localparam int LATE_ERROR = 3;
  localparam int IGNORED = 4;
  localparam int LOST = 5;

  // DOMAIN STATES SEEN FROM ONE PORT
  localparam int OUT_OF_RESET = 0;
  localparam int UNSURE = 1;
  localparam int IN_RESET = 2;

  // Outputs may still move for this many cycles after a reset is asserted
  localparam int CORE_GRACE = 5;
  localparam int RING_GRACE = 4;
  localparam int RESPONSE_TIMEOUT = 80;

  // The node stays busy until the handshake's acknowledge has fallen, a few cycles after its response
  localparam int BUSY_TAIL = 5;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         clk_lane = 1'b0;
  logic         rst_lane_n = 1'b0;
  logic         lane_valid = 1'b0;
  logic         lane_sof = 1'b0;
  logic [63:0]  lane_data = '0;
  logic         pay_valid;
  logic         pay_sof;
  logic         pay_eof;
  logic         pay_fail;
  logic [63:0]  pay_data;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [127:0] rec_data;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  baskunchak_fec dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_lane       (clk_lane),
    .rst_lane_n     (rst_lane_n),
    .lane_valid     (lane_valid),
    .lane_sof       (lane_sof),
    .lane_data      (lane_data),
    .pay_valid      (pay_valid),
    .pay_sof        (pay_sof),
    .pay_eof        (pay_eof),
    .pay_fail       (pay_fail),
    .pay_data       (pay_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string test_names [$];
  string case_root = "tests/cases";
  int    seed = 1;
  real   core_ns = 1.176;
  real   lane_ns = 5.767;
  real   ring_ns = 10.0;
  real   watchdog_ns = 200000.0;
  bit    clocks_on = 1'b0;
  bit    trace_ring = 1'b0;

  // ERRORS
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  // CLOCKS
  // Each half period is rounded to the picosecond and the low half takes the remainder.
  function automatic real high_half(real period_ns);
    return real'(int'(period_ns * 1000.0) / 2) / 1000.0;
  endfunction

  function automatic real low_half(real period_ns);
    return real'(int'(period_ns * 1000.0)) / 1000.0 - high_half(period_ns);
  endfunction

  initial begin
    wait (clocks_on);
    forever begin
      #(low_half(core_ns)) clk_core = 1'b1;
      #(high_half(core_ns)) clk_core = 1'b0;
    end
  end

  // The lane clock stops low after the cycle in progress while lane_clock_held is set
  bit      lane_clock_held = 1'b0;
  realtime lane_rise_time = -1.0e9;

  initial begin
    wait (clocks_on);
    #0.211;
    forever begin
      wait (!lane_clock_held);
      #(low_half(lane_ns)) clk_lane = 1'b1;
      lane_rise_time = $realtime;
      #(high_half(lane_ns)) clk_lane = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #0.537;
    forever begin
      #(low_half(ring_ns)) clk_ring = 1'b1;
      #(high_half(ring_ns)) clk_ring = 1'b0;
    end
  end

  // CASE LIBRARY
  localparam logic [63:0] EMPTY_WORD = 64'hdead_beef_0bad_f00d;

  logic [63:0]  workload_lane [MAX_CODEWORDS * LANE_WORDS];
  logic [63:0]  workload_payload [MAX_CODEWORDS * PAYLOAD_WORDS];
  logic [127:0] workload_record [MAX_CODEWORDS];
  logic [31:0]  workload_settings [4];
  logic [31:0]  workload_count [1];
  logic [63:0]  short_lane [MAX_CODEWORDS * LANE_WORDS];
  logic [63:0]  short_payload [MAX_CODEWORDS * PAYLOAD_WORDS];
  logic [127:0] short_record [MAX_CODEWORDS];
  logic [31:0]  short_settings [4];
  logic [31:0]  short_count [1];
  logic [63:0]  limit_lane [MAX_CODEWORDS * LANE_WORDS];
  logic [63:0]  limit_payload [MAX_CODEWORDS * PAYLOAD_WORDS];
  logic [127:0] limit_record [MAX_CODEWORDS];
  logic [31:0]  limit_settings [4];
  logic [31:0]  limit_count [1];
  logic [63:0]  noise_lane [MAX_CODEWORDS * LANE_WORDS];
  logic [63:0]  noise_payload [MAX_CODEWORDS * PAYLOAD_WORDS];
  logic [127:0] noise_record [MAX_CODEWORDS];
  logic [31:0]  noise_settings [4];
  logic [31:0]  noise_count [1];
  int           set_size [4];

  function automatic string set_name(int set);
    case (set)
      WORKLOAD: return "workload";
      SHORT:    return "short";
      LIMIT:    return "limit";
      NOISE:    return "noise";
      default:  return "garbage";
    endcase
  endfunction

  function automatic logic [63:0] library_lane(int set, int index, int word);
    case (set)
      WORKLOAD: return workload_lane[index * LANE_WORDS + word];
      SHORT:    return short_lane[index * LANE_WORDS + word];
      NOISE:    return noise_lane[index * LANE_WORDS + word];
      default:  return limit_lane[index * LANE_WORDS + word];
    endcase
  endfunction

  function automatic logic [63:0] library_payload(int set, int index, int word);
    case (set)
      WORKLOAD: return workload_payload[index * PAYLOAD_WORDS + word];
      SHORT:    return short_payload[index * PAYLOAD_WORDS + word];
      NOISE:    return noise_payload[index * PAYLOAD_WORDS + word];
      default:  return limit_payload[index * PAYLOAD_WORDS + word];
    endcase
  endfunction

  function automatic logic [127:0] model_record(int set, int index);
    case (set)
      WORKLOAD: return workload_record[index];
      SHORT:    return short_record[index];
      NOISE:    return noise_record[index];
      default:  return limit_record[index];
    endcase
  endfunction

  function automatic logic [31:0] set_setting(int set, int index);
    case (set)
      WORKLOAD: return workload_settings[index];
      SHORT:    return short_settings[index];
      NOISE:    return noise_settings[index];
      default:  return limit_settings[index];
    endcase
  endfunction

  // A short file leaves the sentinel in its last expected line, a long one overwrites the line after it
  function automatic void check_loaded(string what, int lines, int capacity, bit last_empty, bit next_empty);
    if (last_empty)
      fail($sformatf("%s has fewer than %0d lines or is missing", what, lines));
    if (lines < capacity && !next_empty)
      fail($sformatf("%s has more than %0d lines", what, lines));
  endfunction

  task automatic load_set(int set);
    string folder;
    int count;
    folder = {case_root, "/", set_name(set)};
    case (set)
      WORKLOAD: begin
        workload_count[0] = '1;
        foreach (workload_lane[i]) workload_lane[i] = EMPTY_WORD;
        foreach (workload_payload[i]) workload_payload[i] = EMPTY_WORD;
        foreach (workload_record[i]) workload_record[i] = {2{EMPTY_WORD}};
        foreach (workload_settings[i]) workload_settings[i] = EMPTY_WORD[31:0];
        $readmemh({folder, "/count.hex"}, workload_count);
        count = int'(workload_count[0]);
      end
      SHORT: begin
        short_count[0] = '1;
        foreach (short_lane[i]) short_lane[i] = EMPTY_WORD;
        foreach (short_payload[i]) short_payload[i] = EMPTY_WORD;
        foreach (short_record[i]) short_record[i] = {2{EMPTY_WORD}};
        foreach (short_settings[i]) short_settings[i] = EMPTY_WORD[31:0];
        $readmemh({folder, "/count.hex"}, short_count);
        count = int'(short_count[0]);
      end
      NOISE: begin
        noise_count[0] = '1;
        foreach (noise_lane[i]) noise_lane[i] = EMPTY_WORD;
        foreach (noise_payload[i]) noise_payload[i] = EMPTY_WORD;
        foreach (noise_record[i]) noise_record[i] = {2{EMPTY_WORD}};
        foreach (noise_settings[i]) noise_settings[i] = EMPTY_WORD[31:0];
        $readmemh({folder, "/count.hex"}, noise_count);
        count = int'(noise_count[0]);
      end
      default: begin
        limit_count[0] = '1;
        foreach (limit_lane[i]) limit_lane[i] = EMPTY_WORD;
        foreach (limit_payload[i]) limit_payload[i] = EMPTY_WORD;
        foreach (limit_record[i]) limit_record[i] = {2{EMPTY_WORD}};
        foreach (limit_settings[i]) limit_settings[i] = EMPTY_WORD[31:0];
        $readmemh({folder, "/count.hex"}, limit_count);
        count = int'(limit_count[0]);
      end
    endcase
    if (count < 1 || count > MAX_CODEWORDS) begin
      fail($sformatf("%s/count.hex is missing or holds %0d codewords (1 to %0d allowed)", folder, count,
                     MAX_CODEWORDS));
      set_size[set] = 0;
      return;
    end
    set_size[set] = count;
    case (set)
      WORKLOAD: begin
        $readmemh({folder, "/lane.hex"}, workload_lane);
        $readmemh({folder, "/payload.hex"}, workload_payload);
        $readmemh({folder, "/record.hex"}, workload_record);
        $readmemh({folder, "/settings.hex"}, workload_settings);
      end
      SHORT: begin
        $readmemh({folder, "/lane.hex"}, short_lane);
        $readmemh({folder, "/payload.hex"}, short_payload);
        $readmemh({folder, "/record.hex"}, short_record);
        $readmemh({folder, "/settings.hex"}, short_settings);
      end
      NOISE: begin
        $readmemh({folder, "/lane.hex"}, noise_lane);
        $readmemh({folder, "/payload.hex"}, noise_payload);
        $readmemh({folder, "/record.hex"}, noise_record);
        $readmemh({folder, "/settings.hex"}, noise_settings);
      end
      default: begin
        $readmemh({folder, "/lane.hex"}, limit_lane);
        $readmemh({folder, "/payload.hex"}, limit_payload);
        $readmemh({folder, "/record.hex"}, limit_record);
        $readmemh({folder, "/settings.hex"}, limit_settings);
      end
    endcase
    check_loaded({folder, "/lane.hex"}, count * LANE_WORDS, MAX_CODEWORDS * LANE_WORDS,
                 library_lane(set, count - 1, LANE_WORDS - 1) === EMPTY_WORD,
                 count == MAX_CODEWORDS || library_lane(set, count, 0) === EMPTY_WORD);
    check_loaded({folder, "/payload.hex"}, count * PAYLOAD_WORDS, MAX_CODEWORDS * PAYLOAD_WORDS,
                 library_payload(set, count - 1, PAYLOAD_WORDS - 1) === EMPTY_WORD,
                 count == MAX_CODEWORDS || library_payload(set, count, 0) === EMPTY_WORD);
    check_loaded({folder, "/record.hex"}, count, MAX_CODEWORDS,
                 model_record(set, count - 1) === {2{EMPTY_WORD}},
                 count == MAX_CODEWORDS || model_record(set, count) === {2{EMPTY_WORD}});
    check_loaded({folder, "/settings.hex"}, 4, 4, set_setting(set, 3) === EMPTY_WORD[31:0], 1'b1);
    for (int i = 0; i < count; i++) begin
      if (model_record(set, i)[SEQUENCE_LSB +: 16] !== 16'd0 || model_record(set, i)[FRAMING_BIT] !== 1'b0 ||
          model_record(set, i)[DROPPED_BIT] !== 1'b0 || record_cycles(model_record(set, i)) !== 12'd0)
        fail($sformatf("%s/record.hex line %0d has a tag or cycles field that is not zero", folder, i));
    end
    note($sformatf("loaded %0d codewords from %s", count, folder));
  endtask

  // Index of the first codeword of a set that has the given converged flag, or -1
  function automatic int find_codeword(int set, bit converged, int minimum_iterations);
    for (int i = 0; i < set_size[set]; i++) begin
      if (model_record(set, i)[CONVERGED_BIT] == converged &&
          int'(model_record(set, i)[ITERATIONS_LSB +: 5]) >= minimum_iterations)
        return i;
    end
    return -1;
  endfunction

  // EXPECTED CODEWORDS
  typedef struct {
    int set;
    int index;
    int sequence_number;
    int framing;          // 0 or 1, or -1 when either is allowed
    bit optional;         // may have been ignored by a port that was still in reset
    int epoch;
    int state;
    bit payload_done;
    bit record_done;
    int commit_cycle;     // core cycle of the lane edge that took word 509
    int sof_cycle;
    int eof_cycle;
    realtime sof_time;
  } entry_t;

  entry_t entries [$];
  int     epoch = 0;
  bit     flexible = 1'b0;   // codeword and record drops allowed (record FIFO run)

  // LANE DRIVER
  typedef struct {
    bit          valid;
    bit          sof;
    logic [63:0] data;
    int          set;
    int          index;
    int          word;
  } beat_t;

  beat_t lane_queue [$];
  beat_t lane_current;
  int    lane_driven = 0;

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.sof = 1'($urandom_range(1));
    beat.data = {$urandom(), $urandom()};
    beat.set = GARBAGE;
    beat.index = 0;
    beat.word = 0;
    return beat;
  endfunction

  function automatic void drive_beat(beat_t beat);
    lane_current = beat;
    lane_valid = beat.valid;
    lane_sof = beat.sof;
    lane_data = beat.data;
  endfunction

  always @(negedge clk_lane) begin
    if (lane_queue.size() != 0)
      drive_beat(lane_queue.pop_front());
    else
      drive_beat(idle_beat());
    lane_driven++;
  end

  task automatic queue_codeword(int set, int index, bit with_sof = 1'b1, int words = LANE_WORDS);
    beat_t beat;
    for (int w = 0; w < words; w++) begin
      beat.valid = 1'b1;
      beat.sof = with_sof && w == 0;
      beat.data = library_lane(set, index, w);
      beat.set = set;
      beat.index = index;
      beat.word = w;
      lane_queue.push_back(beat);
    end
  endtask

  task automatic queue_garbage(int words);
    beat_t beat;
    for (int w = 0; w < words; w++) begin
      beat.valid = 1'b1;
      beat.sof = 1'b0;
      beat.data = {$urandom(), $urandom()};
      beat.set = GARBAGE;
      beat.index = 0;
      beat.word = w;
      lane_queue.push_back(beat);
    end
  endtask

  task automatic queue_idle(int beats);
    for (int i = 0; i < beats; i++)
      lane_queue.push_back(idle_beat());
  endtask

  // The word of the current lane cycle is replaced at once if the cycle's capture edge is still ahead
  task automatic start_codeword_now(int set, int index);
    lane_queue.delete();
    queue_codeword(set, index);
    if (clk_lane == 1'b0)
      drive_beat(lane_queue.pop_front());
  endtask

  task automatic wait_lane_empty();
    while (lane_queue.size() != 0)
      @(negedge clk_lane);
    @(posedge clk_lane);
    @(negedge clk_lane);
  endtask

  // LANE FRAMING MODEL
  // Applied at each lane capture edge, in the order in which the framer sees the words.
  localparam int HUNT = 0;
  localparam int INSIDE = 1;
  localparam int AFTER = 2;

  int      frame_state = HUNT;
  int      frame_count = 0;
  int      frame_set = GARBAGE;
  int      frame_index = 0;
  bit      frame_proper = 1'b0;
  bit      frame_optional = 1'b0;
  bit      error_run = 1'b0;
  int      framing_pending = 0;
  int      next_sequence = 0;
  int      framing_minimum = 0;
  int      framing_maximum = 0;
  realtime lane_release_time = -1.0e9;
  realtime last_commit_time = -1.0e9;
  int      commits = 0;

  function automatic void commit_codeword();
    entry_t entry;
    if (!frame_proper) begin
      fail("bench: a committed codeword was not composed from one library codeword");
      return;
    end
    entry.set = frame_set;
    entry.index = frame_index;
    entry.sequence_number = next_sequence;
    entry.framing = framing_pending;
    entry.optional = frame_optional;
    entry.epoch = epoch;
    entry.state = PENDING;
    entry.payload_done = 1'b0;
    entry.record_done = 1'b0;
    entry.commit_cycle = core_cycle;
    entry.sof_cycle = -1;
    entry.eof_cycle = -1;
    entry.sof_time = -1.0;
    entries.push_back(entry);
    next_sequence++;
    framing_pending = 0;
    last_commit_time = $realtime;
    commits++;
  endfunction

  function automatic void framing_error();
    framing_minimum++;
    framing_maximum++;
    framing_pending = 1;
  endfunction

  always @(posedge clk_lane) begin
    beat_t beat;
    bit unsure;
    beat = lane_current;
    if (beat.valid && rst_lane_n && rst_core_n) begin
      unsure = ($realtime - lane_release_time) < (6.0 * lane_ns + 8.0 * core_ns);
      if (beat.sof) begin
        if (frame_state == INSIDE)
          framing_error();
        frame_state = INSIDE;
        frame_count = 1;
        frame_set = beat.set;
        frame_index = beat.index;
        frame_proper = beat.set != GARBAGE && beat.word == 0;
        frame_optional = unsure;
        error_run = 1'b0;
      end else if (frame_state == INSIDE) begin
        frame_count++;
        if (beat.set != frame_set || beat.index != frame_index || beat.word != frame_count - 1)
          frame_proper = 1'b0;
      end else if (frame_state == AFTER) begin
        if (!error_run)
          framing_error();
        error_run = 1'b1;
      end
      if (frame_state == INSIDE && frame_count == LANE_WORDS) begin
        commit_codeword();
        frame_state = AFTER;
        error_run = 1'b0;
      end
    end
  end

  // SCOREBOARD STATE
  int     payload_head = 0;
  int     payload_word = 0;
  int     chien_width = 64;
  int     payload_errors = 0;
  int     last_payload_cycle = 0;
  int     record_head = 0;
  int     records_taken = 0;
  int     records_before_gap = -1;
  int     largest_cycles = 0;
  int     histogram [256];
  int     core_cycle = 0;
  int     latency_minimum = 0;
  int     latency_maximum = -1;

  // Every record taken, with the index of the codeword that the scoreboard matched it to
  logic [127:0] record_log [$];
  int           record_log_entry [$];

  function automatic logic [127:0] expected_record(int i, bit dropped_flag, logic [127:0] actual);
    logic [127:0] record;
    bit framing;
    framing = (entries[i].framing < 0) ? actual[FRAMING_BIT] : 1'(entries[i].framing);
    record = with_tag(model_record(entries[i].set, entries[i].index), entries[i].sequence_number, framing, dropped_flag);
    return without_cycles(record);
  endfunction

  // An optional codeword that was ignored takes no sequence number
  function automatic int merge_framing(int first, int second);
    if (first == 1 || second == 1)
      return 1;
    if (first < 0 || second < 0)
      return -1;
    return 0;
  endfunction

  // An ignored codeword passes its framing flag on to the next one
  function automatic void resolve_absent(int i);
    bit passed;
    entries[i].state = ABSENT;
    passed = 1'b0;
    for (int j = i + 1; j < entries.size(); j++) begin
      if (entries[j].epoch == entries[i].epoch) begin
        entries[j].sequence_number--;
        if (!passed)
          entries[j].framing = merge_framing(entries[i].framing, entries[j].framing);
        passed = 1'b1;
      end
    end
    if (entries[i].epoch == epoch) begin
      next_sequence--;
      if (!passed)
        framing_pending = merge_framing(entries[i].framing, framing_pending);
    end
    note($sformatf("codeword %s %0d sent in the first cycles after a reset was ignored",
                   set_name(entries[i].set), entries[i].index));
  endfunction

  function automatic string describe(int i);
    return $sformatf("codeword %0d (set %s index %0d, sequence %0d)", i, set_name(entries[i].set),
                     entries[i].index, entries[i].sequence_number);
  endfunction

  // Entries of an earlier epoch were lost in a core reset
  function automatic void flush_epoch();
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].epoch < epoch && !(entries[i].payload_done && entries[i].record_done) &&
          entries[i].state != ABSENT && entries[i].state != DROPPED)
        entries[i].state = FLUSHED;
    end
    while (payload_head < entries.size() && entries[payload_head].epoch < epoch)
      payload_head++;
    while (record_head < entries.size() && entries[record_head].epoch < epoch)
      record_head++;
    payload_word = 0;
  endfunction

  // DRAIN TIMING
  // The decode of a codeword lasts 277 + 256 i cycles with one column a cycle (150 + 128 i with two),
  // and a drain's first payload word leaves 997 cycles after its start (1,476 at a width of 32). A
  // drain starts two cycles after the previous drain's end at the earliest.
  function automatic int decode_cycles(logic [127:0] record);
    int iterations;
    iterations = int'(record[ITERATIONS_LSB +: 5]);
    if (control_reset == CONTROL_RESET_ONE)
      return 277 + 256 * iterations;
    return 150 + 128 * iterations;
  endfunction

  function automatic int first_word_delay();
    return (chien_width == 64) ? 997 : 1476;
  endfunction

  // A codeword that finds the engine idle at its commit and the drain idle at its decode's end
  // leaves its first payload word a fixed time after the commit plus its decode; one that waits
  // for the drain follows the previous codeword's last word as early as allowed. Only the lane
  // crossing moves the commit seen here against the core, by a cycle or two.
  localparam int LATENCY_SPREAD = 3;

  function automatic void check_drain_timing(int i);
    int previous;
    int latency;
    previous = i - 1;
    while (previous >= 0 && !(entries[previous].payload_done && entries[previous].epoch == entries[i].epoch))
      previous--;
    if (previous >= 0 && entries[i].sof_cycle - entries[previous].eof_cycle < first_word_delay() + 2) begin
      fail($sformatf("%s first payload word %0d cycles after the previous codeword's last, at least %0d allowed",
                     describe(i), entries[i].sof_cycle - entries[previous].eof_cycle, first_word_delay() + 2));
      return;
    end
    if (previous >= 0 && entries[i].commit_cycle < entries[previous].sof_cycle - first_word_delay())
      return;
    if (previous >= 0 && entries[i].sof_cycle - entries[previous].eof_cycle == first_word_delay() + 2)
      return;
    latency = entries[i].sof_cycle - entries[i].commit_cycle -
              decode_cycles(model_record(entries[i].set, entries[i].index));
    if (latency_maximum >= 0 &&
        (latency > latency_minimum + LATENCY_SPREAD || latency < latency_maximum - LATENCY_SPREAD))
      fail($sformatf("%s first payload word %0d cycles after its commit and decode; earlier codewords took %0d to %0d",
                     describe(i), latency, latency_minimum, latency_maximum));
    if (latency_maximum < 0 || latency < latency_minimum)
      latency_minimum = latency;
    if (latency > latency_maximum)
      latency_maximum = latency;
  endfunction

  function automatic void check_payload_word();
    int skips;
    logic [63:0] expected;
    bit expected_fail;
    skips = 0;
    if (payload_word == 0) begin
      while (1) begin
        if (payload_head >= entries.size()) begin
          fail($sformatf("payload word %h with no codeword expected", pay_data));
          return;
        end
        if (entries[payload_head].state == ABSENT || entries[payload_head].state == FLUSHED ||
            entries[payload_head].state == DROPPED) begin
          payload_head++;
          continue;
        end
        if (entries[payload_head].state == PENDING &&
            pay_data !== library_payload(entries[payload_head].set, entries[payload_head].index, 0)) begin
          if (entries[payload_head].optional) begin
            resolve_absent(payload_head);
            payload_head++;
            continue;
          end
          if (flexible && skips < 3) begin
            entries[payload_head].state = DROPPED;
            payload_head++;
            skips++;
            continue;
          end
        end
        break;
      end
      entries[payload_head].state = PRESENT;
      entries[payload_head].sof_cycle = core_cycle;
      entries[payload_head].sof_time = $realtime;
      payload_errors = 0;
      check_drain_timing(payload_head);
    end else if (core_cycle - last_payload_cycle != 64 / chien_width) begin
      fail($sformatf("%s payload word %0d came %0d cycles after the previous one, expected %0d with CHIEN_WIDTH %0d",
                     describe(payload_head), payload_word, core_cycle - last_payload_cycle, 64 / chien_width,
                     chien_width));
    end
    last_payload_cycle = core_cycle;
    expected = library_payload(entries[payload_head].set, entries[payload_head].index, payload_word);
    expected_fail = (payload_word == PAYLOAD_WORDS - 1) &&
                    record_fail(model_record(entries[payload_head].set, entries[payload_head].index));
    if (pay_data !== expected || pay_sof !== (payload_word == 0) || pay_eof !== (payload_word == PAYLOAD_WORDS - 1) ||
        pay_fail !== expected_fail) begin
      payload_errors++;
      if (payload_errors <= 3)
        fail($sformatf("%s payload word %0d: data %h sof %b eof %b fail %b, expected %h %b %b %b",
                       describe(payload_head), payload_word, pay_data, pay_sof, pay_eof, pay_fail, expected,
                       payload_word == 0, payload_word == PAYLOAD_WORDS - 1, expected_fail));
    end
    payload_word++;
    if (payload_word == PAYLOAD_WORDS) begin
      entries[payload_head].payload_done = 1'b1;
      entries[payload_head].eof_cycle = core_cycle;
      payload_head++;
      payload_word = 0;
    end
  endfunction

  function automatic void check_record(logic [127:0] data);
    logic [127:0] expected;
    logic [127:0] actual;
    bit dropped_flag;
    int cycles;
    int gap;
    records_taken++;
    while (1) begin
      if (record_head >= entries.size()) begin
        fail($sformatf("record %h with no codeword expected", data));
        return;
      end
      if (entries[record_head].state == ABSENT || entries[record_head].state == FLUSHED ||
          entries[record_head].state == DROPPED) begin
        record_head++;
        continue;
      end
      if (entries[record_head].state == PENDING && entries[record_head].optional &&
          without_cycles(data) !== expected_record(record_head, data[DROPPED_BIT], data)) begin
        resolve_absent(record_head);
        record_head++;
        continue;
      end
      if (flexible) begin
        gap = int'(16'(data[15:0] - entries[record_head].sequence_number[15:0]));
        if (gap != 0 && gap < 64) begin
          if (records_before_gap < 0)
            records_before_gap = records_taken - 1;
          record_head++;
          continue;
        end
      end
      break;
    end
    if (entries[record_head].state == PENDING)
      entries[record_head].state = PRESENT;
    record_log.push_back(data);
    record_log_entry.push_back(record_head);
    dropped_flag = 1'b0;
    if (flexible && record_head > 0 && entries[record_head - 1].epoch == entries[record_head].epoch &&
        (entries[record_head - 1].state == DROPPED ||
         (entries[record_head - 1].state == PENDING && !entries[record_head - 1].payload_done))) begin
      entries[record_head - 1].state = DROPPED;
      dropped_flag = 1'b1;
    end
    actual = without_cycles(data);
    expected = expected_record(record_head, dropped_flag, data);
    if (actual !== expected)
      fail($sformatf("%s record %h, expected %h (cycles masked)", describe(record_head), actual, expected));
    cycles = int'(record_cycles(data));
    if (cycles != decode_cycles(expected))
      fail($sformatf("%s record cycles field %0d, expected %0d for %0d iterations", describe(record_head), cycles,
                     decode_cycles(expected), expected[ITERATIONS_LSB +: 5]));
    if (cycles > largest_cycles)
      largest_cycles = cycles;
    histogram[histogram_bin(expected)]++;
    entries[record_head].record_done = 1'b1;
    record_head++;
  endfunction

  // CORE-SIDE MONITOR
  int           ready_percent = 100;
  bit           core_checking = 1'b0;
  int           core_reset_cycles = 0;
  int           assert_cycles = 1000000;  // core cycles since rst_core_n was last asserted
  int           core_reset_count = 0;
  int           seen_reset_count = 0;
  bit           record_waiting = 1'b0;
  logic [127:0] record_held;
  longint       pay_valid_cycles = 0;

  always @(negedge clk_core) begin
    bit ready;
    bit stable;
    core_cycle++;
    assert_cycles++;
    if (!rst_core_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    ready = $urandom_range(99) < ready_percent;
    rec_ready = ready;
    if (core_checking) begin
      // A reset of four cycles has ended by then, so its flush is counted from the assertion
      if (assert_cycles == CORE_GRACE + 1)
        flush_epoch();

      // PAYLOAD
      if (pay_valid === 1'b1) begin
        pay_valid_cycles++;
        if (core_reset_cycles > CORE_GRACE)
          fail("pay_valid high while the core is in reset");
        else
          check_payload_word();
      end else if (pay_valid !== 1'b0) begin
        fail($sformatf("pay_valid is %b", pay_valid));
      end else if ({pay_sof, pay_eof, pay_fail, pay_data} !== '0) begin
        fail($sformatf("payload outputs not zero while pay_valid is low: sof %b eof %b fail %b data %h",
                       pay_sof, pay_eof, pay_fail, pay_data));
      end

      // RECORDS
      stable = core_reset_cycles == 0 && seen_reset_count == core_reset_count;
      if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
        fail($sformatf("rec_valid is %b", rec_valid));
      if (record_waiting && stable && (rec_valid !== 1'b1 || rec_data !== record_held))
        fail($sformatf("record %h withdrawn or changed before it was taken (rec_valid %b, rec_data %h)",
                       record_held, rec_valid, rec_data));
      if (rec_valid === 1'b1 && core_reset_cycles > CORE_GRACE)
        fail("rec_valid high while the core is in reset");
      else if (rec_valid === 1'b1 && ready)
        check_record(rec_data);
      record_waiting = rec_valid === 1'b1 && !ready;
      record_held = rec_data;
      seen_reset_count = core_reset_count;
    end
  end

  // DRAIN READS
  // With +drain_reads, each drain that shows pay_sof is held to the specification's read sequence
  // at the pins of its store's macros, once its drain_done cycle is in the access log. The pins
  // are logged by probes bound to the macros (tb/frame_store_probe.sv), which the sign-off's
  // bench may not contain, so tools/drain_reads.sh compiles them in. Cycle 0 is the cycle of
  // drain_start, first_word_delay() cycles before pay_sof. A drain within reach of a core reset
  // is left out, since the reset may cut it short.
  bit      drain_reads = 1'b0;
  int      drains_checked = 0;
  int      drains_cut = 0;
  realtime drain_sof_times [$];

  function automatic int pass2_first_read();
    return (chien_width == 64) ? 992 : 1471;
  endfunction

  function automatic int pass2_last_read();
    return pass2_first_read() + (64 / chien_width) * (PAYLOAD_WORDS - 1);
  endfunction

  function automatic int drain_done_cycle();
    return pass2_last_read() + 5;
  endfunction

  // Macro within the store (0 for even rows) and address as one number, with 128 added for a write
  function automatic int row_key(int row);
    return 64 * (row % 2) + row / 2;
  endfunction

  function automatic int access_key(macro_access_t access);
    return 64 * (access.macro % 2) + access.address + 128 * access.write;
  endfunction

  function automatic string drain_phase(int cycle);
    if (cycle == 0)
      return "start";
    if (cycle <= PAYLOAD_WORDS)
      return "pass 1";
    if (cycle < pass2_first_read())
      return "locators and root search";
    if (cycle <= pass2_last_read())
      return "pass 2";
    return "end of the payload";
  endfunction

  function automatic void check_drain_reads(realtime sof_time);
    int      expected_row [int];
    int      expected_key [int];
    bit      matched [int];
    int      score [4];
    int      store;
    int      cycle;
    int      key;
    int      extra;
    int      extra_by_phase [string];
    int      missing;
    string   access_kind;
    string   phases;
    string   summary;
    int      reads [2];
    string   messages [$];
    string   message_phases [$];
    bit      phase_shown [string];
    realtime start_time;

    // EXPECTED READS
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      expected_row[1 + w] = w / 4;
      expected_row[pass2_first_read() + (64 / chien_width) * w] = w / 4;
    end
    foreach (expected_row[c])
      expected_key[c] = row_key(expected_row[c]);

    // DRAINING STORE
    // The store with the most accesses on the expected reads; every other access on it is an error
    score = '{default: 0};
    foreach (macro_accesses[i]) begin
      cycle = drain_cycle(macro_accesses[i].edge_time, sof_time);
      key = access_key(macro_accesses[i]);
      if (cycle >= 0 && cycle <= drain_done_cycle() && expected_key.exists(cycle) && expected_key[cycle] == key)
        score[macro_accesses[i].macro / 2]++;
    end
    store = 0;
    for (int s = 1; s < 4; s++) begin
      if (score[s] > score[store])
        store = s;
    end

    // ACCESSES OF THE DRAIN
    extra = 0;
    reads = '{default: 0};
    foreach (macro_accesses[i]) begin
      cycle = drain_cycle(macro_accesses[i].edge_time, sof_time);
      if (macro_accesses[i].macro / 2 != store || cycle < 0 || cycle > drain_done_cycle())
        continue;
      key = access_key(macro_accesses[i]);
      if (expected_key.exists(cycle) && expected_key[cycle] == key && !matched.exists(cycle)) begin
        matched[cycle] = 1'b1;
        reads[cycle < pass2_first_read() ? 0 : 1]++;
      end else begin
        extra++;
        if (!extra_by_phase.exists(drain_phase(cycle)))
          extra_by_phase[drain_phase(cycle)] = 0;
        extra_by_phase[drain_phase(cycle)]++;
        if (macro_accesses[i].write)
          access_kind = "written";
        else
          access_kind = "read";
        messages.push_back($sformatf("FS%0d macro %s address %0d %s in cycle %0d (%s)%s", store,
                                     (macro_accesses[i].macro % 2) ? "B" : "A", macro_accesses[i].address,
                                     access_kind, cycle, drain_phase(cycle),
                                     expected_key.exists(cycle) ? "" : ", where no access is specified"));
        message_phases.push_back(drain_phase(cycle));
      end
    end
    missing = 0;
    foreach (expected_row[c]) begin
      if (!matched.exists(c)) begin
        missing++;
        messages.push_back($sformatf("FS%0d row %0d not read in cycle %0d (%s)", store, expected_row[c], c,
                                     drain_phase(c)));
        message_phases.push_back({"missing in ", drain_phase(c)});
      end
    end

    drains_checked++;
    if (extra == 0 && missing == 0)
      return;
    start_time = sof_time - real'(first_word_delay()) * core_ns;
    // The first error of each phase
    foreach (messages[i]) begin
      if (!phase_shown.exists(message_phases[i])) begin
        phase_shown[message_phases[i]] = 1'b1;
        fail($sformatf("drain from %0.3f ns: %s", start_time, messages[i]));
      end
    end
    phases = "";
    foreach (extra_by_phase[phase])
      phases = {phases, $sformatf(", %0d in %s", extra_by_phase[phase], phase)};
    summary = $sformatf("drain from %0.3f ns on FS%0d: %0d and %0d reads in passes 1 and 2 as specified, %0d missing",
                        start_time, store, reads[0], reads[1], missing);
    $error("%s, %0d other accesses%s", summary, extra, phases);
  endfunction

  // An access logged at a rising edge belongs to the cycle that the edge ends
  function automatic int drain_cycle(realtime edge_time, realtime sof_time);
    return first_word_delay() + int'((edge_time - sof_time - low_half(core_ns)) / core_ns);
  endfunction

  always @(negedge clk_core) begin
    if (drain_reads && core_checking && pay_valid === 1'b1 && pay_sof === 1'b1)
      drain_sof_times.push_back($realtime);
    while (drain_sof_times.size() > 0 &&
           $realtime > drain_sof_times[0] + real'(drain_done_cycle() - first_word_delay() + 1) * core_ns) begin
      if (assert_cycles > drain_done_cycle() + 16)
        check_drain_reads(drain_sof_times[0]);
      else
        drains_cut++;
      void'(drain_sof_times.pop_front());
    end
    while (macro_accesses.size() > 0 &&
           macro_accesses[0].edge_time < $realtime - real'(drain_done_cycle() + 16) * core_ns)
      void'(macro_accesses.pop_front());
  end

  // RESET CONTROL
  realtime core_assert_time = -1.0e9;
  realtime core_release_time = -1.0e9;
  realtime ring_assert_time = -1.0e9;
  realtime ring_release_time = -1.0e9;

  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    assert_cycles = 0;
    core_reset_count++;
    epoch++;
    next_sequence = 0;
    framing_pending = 0;
    framing_minimum = 0;
    framing_maximum = 0;
    frame_state = HUNT;
    foreach (histogram[i]) histogram[i] = 0;
    core_reset_hits_request();
    note("rst_core_n asserted");
  endfunction

  function automatic void release_core_reset();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    lane_release_time = $realtime;
    note("rst_core_n released");
  endfunction

  // A partial codeword dropped by a lane reset may or may not count as a framing error
  function automatic void assert_lane_reset();
    rst_lane_n = 1'b0;
    if (frame_state == INSIDE) begin
      framing_maximum++;
      if (framing_pending == 0)
        framing_pending = -1;
    end
    if ($realtime - last_commit_time < 6.0 * lane_ns + 8.0 * core_ns && entries.size() != 0)
      entries[entries.size() - 1].optional = 1'b1;
    frame_state = HUNT;
    note("rst_lane_n asserted");
  endfunction

  function automatic void release_lane_reset();
    rst_lane_n = 1'b1;
    lane_release_time = $realtime;
    note("rst_lane_n released");
  endfunction

  // RING DRIVER AND MONITOR
  typedef struct {
    bit          valid;
    logic [47:0] word;
    int          request;
    int          ring_state;
    int          core_state;
  } slot_t;

  typedef struct {
    logic [47:0] word;
    bit          allow_response;
    bit          allow_late_error;
    bit          check_data;
    logic [31:0] expected;
    int          outcome;
    logic [31:0] data;
    int          claimed_cycle;
    realtime     core_reset_time;
    bit          maybe_ignored;
    bit          late;
    bit          retry;
    realtime     driven_time;
    realtime     claimed_time;
    realtime     response_time;
  } request_t;

  slot_t    ring_queue [$];
  slot_t    ring_history [4];
  request_t requests [$];
  int       ring_cycle = 0;
  int       ring_reset_cycles = 0;
  int       pending = -1;
  int       abandoned = -1;
  int       timed_out = -1;
  int       last_response_cycle = -100;
  bit       ring_checking = 1'b0;
  int       forwarded_words = 0;
  int       empty_slot_words = 0;

  function automatic int core_view(realtime capture);
    if (!rst_core_n)
      return (capture - core_assert_time >= 6.0 * ring_ns + 6.0 * core_ns) ? IN_RESET : UNSURE;
    if (capture - core_release_time < 8.0 * ring_ns + 40.0 * core_ns)
      return UNSURE;
    if (capture - core_assert_time < 6.0 * ring_ns + 6.0 * core_ns)
      return UNSURE;
    return OUT_OF_RESET;
  endfunction

  function automatic int ring_view(realtime capture);
    if (!rst_ring_n)
      return (capture - ring_assert_time >= 1.5 * ring_ns) ? IN_RESET : UNSURE;
    if (capture - ring_release_time < (RING_GRACE + 0.5) * ring_ns)
      return UNSURE;
    return OUT_OF_RESET;
  endfunction

  function automatic void core_reset_hits_request();
    if (pending >= 0) begin
      requests[pending].core_reset_time = $realtime;
      requests[pending].allow_late_error = 1'b1;
    end
  endfunction

  function automatic logic [47:0] error_word(logic [47:0] request);
    return ring_word(ERROR_RESPONSE, 6'd0, ring_address(request), 32'd0);
  endfunction

  function automatic void take_response(logic [47:0] word);
    request_t r;
    empty_slot_words++;
    if (pending < 0 && timed_out >= 0 && !is_request(word) &&
        ring_address(word) == ring_address(requests[timed_out].word)) begin
      fail($sformatf("response %h to request %h arrived %0d ring cycles after the claim", word,
                     requests[timed_out].word, ring_cycle - requests[timed_out].claimed_cycle));
      timed_out = -1;
      last_response_cycle = ring_cycle;
      return;
    end
    if (pending < 0) begin
      if (abandoned >= 0 && ring_reset_cycles <= RING_GRACE && !rst_ring_n && !is_request(word) &&
          ring_address(word) == ring_address(requests[abandoned].word))
        return;
      fail($sformatf("ring word %h in an empty slot with no response due", word));
      return;
    end
    r = requests[pending];
    if (is_request(word)) begin
      fail($sformatf("request word %h in an empty slot while a response was due", word));
      return;
    end
    if (ring_hop(word) != 6'd0 || ring_address(word) != ring_address(r.word))
      fail($sformatf("response %h to request %h has the wrong hop or address", word, r.word));
    if (ring_kind(word) == RESPONSE) begin
      if (!r.allow_response)
        fail($sformatf("response %h to request %h, expected an error response", word, r.word));
      else if (r.core_reset_time > 0.0 && $realtime - r.core_reset_time > 4.0 * ring_ns)
        fail($sformatf("normal response %h to request %h after a core reset during the request", word, r.word));
      else if (r.check_data && ring_data(word) !== r.expected)
        fail($sformatf("response %h to request %h, expected data %h", word, r.word, r.expected));
      requests[pending].outcome = ANSWERED;
    end else begin
      if (!r.allow_late_error)
        fail($sformatf("error response %h to request %h, expected a response", word, r.word));
      if (ring_data(word) != 32'd0)
        fail($sformatf("error response %h carries data", word));
      requests[pending].outcome = LATE_ERROR;
    end
    requests[pending].data = ring_data(word);
    requests[pending].response_time = $realtime;
    pending = -1;
    last_response_cycle = ring_cycle;
  endfunction

  function automatic void check_own_request(slot_t slot, bit out_valid, logic [47:0] word);
    bit busy;
    bit ambiguous;
    busy = pending >= 0 && !requests[pending].maybe_ignored;
    ambiguous = (ring_cycle - last_response_cycle <= BUSY_TAIL) || (pending >= 0 && requests[pending].maybe_ignored);
    if (out_valid && word === error_word(slot.word)) begin
      if (!busy && !ambiguous && slot.core_state == OUT_OF_RESET && slot.ring_state == OUT_OF_RESET)
        fail($sformatf("request %h refused in its slot while the node was idle and the core out of reset",
                       slot.word));
      requests[slot.request].retry = !busy && ambiguous && slot.core_state == OUT_OF_RESET;
      requests[slot.request].outcome = SLOT_ERROR;
      requests[slot.request].data = 32'd0;
    end else if (!out_valid) begin
      if (busy)
        fail($sformatf("request %h to a busy node not answered with an error in its own slot", slot.word));
      else if (slot.core_state == IN_RESET)
        fail($sformatf("request %h during core reset not answered with an error in its own slot", slot.word));
      else begin
        if (pending >= 0) begin
          requests[pending].outcome = IGNORED;
          pending = -1;
        end
        pending = slot.request;
        requests[slot.request].claimed_cycle = ring_cycle;
        requests[slot.request].claimed_time = $realtime;
        if (slot.core_state != OUT_OF_RESET)
          requests[slot.request].allow_late_error = 1'b1;
        if (!rst_core_n || $realtime - core_assert_time < 6.0 * ring_ns) begin
          requests[slot.request].allow_late_error = 1'b1;
          requests[slot.request].core_reset_time = core_assert_time;
        end
        if (slot.ring_state != OUT_OF_RESET)
          requests[slot.request].maybe_ignored = 1'b1;
      end
    end else begin
      fail($sformatf("word %h in the slot of request %h, expected an error response or an empty slot", word,
                     slot.word));
      requests[slot.request].outcome = LOST;
    end
  endfunction

  function automatic void check_ring_output();
    slot_t slot;
    bit out_valid;
    logic [47:0] word;
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
      return;
    end
    out_valid = ring_out_valid;
    word = ring_out_data;
    if (!rst_ring_n && ring_reset_cycles > RING_GRACE) begin
      if (out_valid)
        fail($sformatf("ring word %h sent during ring reset", word));
      return;
    end
    if (out_valid && $isunknown(word)) begin
      fail($sformatf("ring_out_data %h unknown", word));
      return;
    end
    slot = ring_history[ring_cycle % 4];
    if (slot.ring_state == IN_RESET) begin
      if (out_valid)
        fail($sformatf("ring word %h sent in the slot of a word given during ring reset", word));
      return;
    end
    if (!slot.valid) begin
      if (out_valid)
        take_response(word);
      else if (pending >= 0 && !rst_core_n && requests[pending].core_reset_time > 0.0 &&
               $realtime - requests[pending].core_reset_time > 6.0 * ring_ns && !requests[pending].late) begin
        fail($sformatf("request %h: no error response in the first empty slot %0.0f ns after the core reset began",
                       requests[pending].word, $realtime - requests[pending].core_reset_time));
        requests[pending].late = 1'b1;
      end
      return;
    end
    if (!is_request(slot.word) || ring_hop(slot.word) != 6'd0) begin
      if (out_valid && word === forwarded(slot.word)) begin
        forwarded_words++;
        return;
      end
      if (!out_valid && slot.ring_state == UNSURE)
        return;
      fail($sformatf("ring word %h not forwarded two cycles later (saw valid %b word %h, expected %h)",
                     slot.word, out_valid, word, forwarded(slot.word)));
      return;
    end
    check_own_request(slot, out_valid, word);
  endfunction

  // The history holds what was driven two cycles ago in the entry that this cycle reads
  always @(negedge clk_ring) begin
    slot_t slot;
    realtime capture;
    ring_cycle++;
    if (!rst_ring_n)
      ring_reset_cycles++;
    else
      ring_reset_cycles = 0;
    if (trace_ring)
      $display("RING %0d at %0.3f: out %b %h, in two cycles ago %b %h", ring_cycle, $realtime, ring_out_valid,
               ring_out_data, ring_history[ring_cycle % 4].valid, ring_history[ring_cycle % 4].word);
    if (ring_checking)
      check_ring_output();
    if (pending >= 0 && ring_cycle - requests[pending].claimed_cycle > RESPONSE_TIMEOUT) begin
      if (requests[pending].maybe_ignored) begin
        requests[pending].outcome = IGNORED;
      end else begin
        fail($sformatf("no response to request %h within %0d ring cycles", requests[pending].word,
                       RESPONSE_TIMEOUT));
        requests[pending].outcome = LOST;
        timed_out = pending;
      end
      pending = -1;
    end
    capture = $realtime + ring_ns / 2.0;
    if (ring_queue.size() != 0) begin
      slot = ring_queue.pop_front();
    end else begin
      slot.valid = 1'b0;
      slot.word = 48'({$urandom(), $urandom()});
      slot.request = -1;
    end
    slot.ring_state = ring_view(capture);
    slot.core_state = core_view(capture);
    if (slot.request >= 0)
      requests[slot.request].driven_time = $realtime;
    ring_in_valid = slot.valid;
    ring_in_data = slot.word;
    ring_history[(ring_cycle + 2) % 4] = slot;
  end

  // The request replaces the idle word of the current ring cycle if its capture edge is still ahead
  function automatic int new_request(logic [1:0] kind, logic [7:0] address, logic [31:0] data, bit allow_response,
                                     bit allow_late_error, bit check_data, logic [31:0] expected);
    request_t r;
    r.word = ring_word(kind, 6'd0, address, data);
    r.allow_response = allow_response;
    r.allow_late_error = allow_late_error;
    r.check_data = check_data;
    r.expected = expected;
    r.outcome = NO_OUTCOME;
    r.data = 32'd0;
    r.claimed_cycle = 0;
    r.core_reset_time = -1.0;
    r.maybe_ignored = 1'b0;
    r.late = 1'b0;
    r.retry = 1'b0;
    r.driven_time = -1.0;
    r.claimed_time = -1.0;
    r.response_time = -1.0;
    requests.push_back(r);
    return requests.size() - 1;
  endfunction

  function automatic void queue_slot(bit valid, logic [47:0] word, int request);
    slot_t slot;
    slot.valid = valid;
    slot.word = word;
    slot.request = request;
    slot.ring_state = OUT_OF_RESET;
    slot.core_state = OUT_OF_RESET;
    ring_queue.push_back(slot);
  endfunction

  task automatic wait_request(int id, output int outcome, output logic [31:0] data);
    while (requests[id].outcome == NO_OUTCOME)
      @(negedge clk_ring);
    outcome = requests[id].outcome;
    data = requests[id].data;
  endtask

  task automatic ring_access(logic [1:0] kind, logic [7:0] address, logic [31:0] data, bit allow_response,
                             bit allow_late_error, bit check_data, logic [31:0] expected, output int outcome,
                             output logic [31:0] result);
    int id;
    for (int attempt = 0; attempt < 3; attempt++) begin
      id = new_request(kind, address, data, allow_response, allow_late_error, check_data, expected);
      queue_slot(1'b1, requests[id].word, id);
      wait_request(id, outcome, result);
      if (!(outcome == SLOT_ERROR && requests[id].retry))
        break;
      repeat (BUSY_TAIL) @(negedge clk_ring);
    end
  endtask

  task automatic read_register(logic [7:0] address, bit check_data, logic [31:0] expected,
                               output logic [31:0] result);
    int outcome;
    ring_access(READ_REQUEST, address, 32'd0, 1'b1, 1'b0, check_data, expected, outcome, result);
    if (outcome != ANSWERED)
      fail($sformatf("read of register %h not answered (outcome %0d)", address, outcome));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] result;
    read_register(address, 1'b1, expected, result);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, logic [31:0] expected);
    int outcome;
    logic [31:0] result;
    ring_access(WRITE_REQUEST, address, value, 1'b1, 1'b0, 1'b1, expected, outcome, result);
    if (outcome != ANSWERED)
      fail($sformatf("write of %h to register %h not answered (outcome %0d)", value, address, outcome));
  endtask

  task automatic expect_error(logic [1:0] kind, logic [7:0] address, logic [31:0] value);
    int outcome;
    logic [31:0] result;
    ring_access(kind, address, value, 1'b0, 1'b1, 1'b0, 32'd0, outcome, result);
    if (outcome != LATE_ERROR)
      fail($sformatf("access %0d to register %h gave outcome %0d, expected an error response", kind, address,
                     outcome));
  endtask

  // The node captures a word at the rising edge after it is driven and raises its request line at
  // the next one; the core side takes the request after its two-flop synchronizer. The request is
  // driven at the falling edge that brings this closest to the target time.
  function automatic realtime core_arrival(realtime driven);
    return driven + 1.5 * ring_ns + 2.5 * core_ns;
  endfunction

  task automatic request_at(int id, realtime target);
    @(negedge clk_ring);
    #0.001;
    while (ring_queue.size() != 0 || core_arrival($realtime - 0.001 + ring_ns) < target - ring_ns / 2.0) begin
      @(negedge clk_ring);
      #0.001;
    end
    queue_slot(1'b1, requests[id].word, id);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() != 0 || pending >= 0)
      @(negedge clk_ring);
    repeat (3) @(negedge clk_ring);
  endtask

  // Pass-through traffic: requests for later nodes and responses of any node
  function automatic logic [47:0] random_passing_word();
    logic [47:0] word;
    word = 48'({$urandom(), $urandom()});
    if (word[47] == 1'b0 && word[45:40] == 6'd0)
      word[45:40] = 6'(1 + $urandom_range(62));
    return word;
  endfunction

  task automatic queue_passing(int words, int idle_percent);
    for (int i = 0; i < words; i++) begin
      if ($urandom_range(99) < idle_percent)
        queue_slot(1'b0, 48'({$urandom(), $urandom()}), -1);
      else
        queue_slot(1'b1, random_passing_word(), -1);
    end
  endtask

  // REGISTER MODEL
  logic [31:0] control_reset;
  logic [31:0] weight_reset [3];

  task automatic detect_configuration();
    logic [31:0] control;
    read_register(ADDR_CONTROL, 1'b0, 32'd0, control);
    if (control == CONTROL_RESET_TWO) begin
      control_reset = CONTROL_RESET_TWO;
      weight_reset[0] = WEIGHT0_RESET_TWO;
      weight_reset[1] = WEIGHT1_RESET_TWO;
      weight_reset[2] = WEIGHT2_RESET_TWO;
    end else begin
      if (control != CONTROL_RESET_ONE)
        fail($sformatf("CONTROL reset value %0d is neither 18 nor 8", control));
      control_reset = CONTROL_RESET_ONE;
      weight_reset[0] = WEIGHT0_RESET_ONE;
      weight_reset[1] = WEIGHT1_RESET_ONE;
      weight_reset[2] = WEIGHT2_RESET_ONE;
    end
    if (set_size[SHORT] != 0 && (short_settings[0] !== control_reset || short_settings[1] !== weight_reset[0] ||
                                 short_settings[2] !== weight_reset[1] || short_settings[3] !== weight_reset[2]))
      fail("the short set was decoded with settings other than the reset values");
    if (set_size[WORKLOAD] != 0 && (workload_settings[0] !== control_reset ||
                                    workload_settings[1] !== weight_reset[0] ||
                                    workload_settings[2] !== weight_reset[1] ||
                                    workload_settings[3] !== weight_reset[2]))
      fail("the workload set was decoded with settings other than the reset values");
  endtask

  task automatic check_reset_registers();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, control_reset);
    expect_register(ADDR_WEIGHT0, weight_reset[0]);
    expect_register(ADDR_WEIGHT1, weight_reset[1]);
    expect_register(ADDR_WEIGHT2, weight_reset[2]);
    expect_register(ADDR_HIST_INDEX, 32'd0);
  endtask

  task automatic write_settings(int set);
    write_register(ADDR_CONTROL, set_setting(set, 0), set_setting(set, 0) & 32'h1f);
    write_register(ADDR_WEIGHT0, set_setting(set, 1), set_setting(set, 1));
    write_register(ADDR_WEIGHT1, set_setting(set, 2), set_setting(set, 2));
    write_register(ADDR_WEIGHT2, set_setting(set, 3), set_setting(set, 3) & 32'hff);
  endtask

  // Polls STATUS until the histogram sweep is done; histogram reads before it must give errors
  task automatic wait_sweep_done();
    int outcome;
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      ring_access(READ_REQUEST, ADDR_STATUS, 32'd0, 1'b1, 1'b1, 1'b0, 32'd0, outcome, status);
      if (outcome == ANSWERED && status[0])
        return;
      if (outcome == ANSWERED && status[16:8] != 9'd0)
        fail($sformatf("STATUS %h shows records waiting right after a core reset", status));
      repeat (4) @(negedge clk_ring);
    end
    fail("histogram sweep not done 40 status reads after the core reset");
  endtask

  // Between STATUS reads that show the sweep still running, a read-and-clear goes to the core. One
  // that reaches the histogram before the sweep ends gets an error response, one after it the bin's
  // count. The sweep ends about 259 cycles after the release (two synchronizer stages and 256 bins),
  // and the request reaches the histogram about six cycles after the node raises its request line.
  task automatic clear_during_sweep();
    int id;
    int outcome;
    int refused;
    logic [31:0] status;
    logic [31:0] count;
    realtime reached;
    refused = 0;
    for (int i = 0; i < 40; i++) begin
      ring_access(READ_REQUEST, ADDR_STATUS, 32'd0, 1'b1, 1'b1, 1'b0, 32'd0, outcome, status);
      if (outcome == ANSWERED && status[0])
        break;
      if (outcome != ANSWERED) begin
        repeat (2) @(negedge clk_ring);
        continue;
      end
      id = new_request(READ_REQUEST, ADDR_HIST_READ_CLEAR, 32'd0, 1'b1, 1'b1, 1'b0, 32'd0);
      queue_slot(1'b1, requests[id].word, id);
      wait_request(id, outcome, count);
      if (outcome != ANSWERED && outcome != LATE_ERROR) begin
        repeat (2) @(negedge clk_ring);
        continue;
      end
      reached = requests[id].claimed_time - ring_ns / 2.0 + 6.0 * core_ns - core_release_time;
      if (outcome == ANSWERED && reached < 250.0 * core_ns)
        fail($sformatf("HIST_READ_CLEAR answered with %0d, reaching the core %0.0f cycles after the reset, in the sweep",
                       count, reached / core_ns));
      if (outcome == LATE_ERROR && reached > 268.0 * core_ns)
        fail($sformatf("HIST_READ_CLEAR refused, reaching the core %0.0f cycles after the reset, after the sweep",
                       reached / core_ns));
      if (outcome == ANSWERED && count !== 32'(histogram[0]))
        fail($sformatf("HIST_READ_CLEAR of bin 0 right after the sweep reads %0d, expected %0d", count, histogram[0]));
      if (outcome == ANSWERED)
        histogram[0] = 0;
      refused += outcome == LATE_ERROR;
    end
    if (refused == 0)
      fail("bench: no HIST_READ_CLEAR reached the core during the histogram sweep");
  endtask

  task automatic read_clear_bin(int bin, output logic [31:0] count);
    int outcome;
    write_register(ADDR_HIST_INDEX, 32'(bin), 32'(bin));
    ring_access(READ_REQUEST, ADDR_HIST_READ_CLEAR, 32'd0, 1'b1, 1'b0, 1'b0, 32'd0, outcome, count);
    if (outcome != ANSWERED)
      fail($sformatf("HIST_READ_CLEAR of bin %0d not answered (outcome %0d)", bin, outcome));
  endtask

  // Every bin counted by the records seen, and a few others, must read back and then read zero
  task automatic check_histogram(int extra_bins);
    logic [31:0] count;
    int bin_list [$];
    foreach (histogram[i]) begin
      if (histogram[i] != 0)
        bin_list.push_back(i);
    end
    bin_list.push_back(255);
    for (int i = 0; i < extra_bins; i++)
      bin_list.push_back($urandom_range(255));
    foreach (bin_list[k]) begin
      read_clear_bin(bin_list[k], count);
      if (count !== 32'(histogram[bin_list[k]]))
        fail($sformatf("histogram bin %0d reads %0d, expected %0d", bin_list[k], count, histogram[bin_list[k]]));
      histogram[bin_list[k]] = 0;
    end
    if (bin_list.size() != 0) begin
      read_clear_bin(bin_list[0], count);
      if (count !== 32'd0)
        fail($sformatf("histogram bin %0d reads %0d after it was cleared", bin_list[0], count));
    end
  endtask

  // COUNTERS
  task automatic check_counters();
    int decoded;
    int unconverged;
    int bch_failures;
    int dropped_codewords;
    int dropped_records;
    logic [127:0] record;
    logic [31:0] value;
    decoded = 0;
    unconverged = 0;
    bch_failures = 0;
    dropped_codewords = 0;
    dropped_records = 0;
    foreach (entries[i]) begin
      if (entries[i].epoch != epoch)
        continue;
      if (entries[i].state == PRESENT) begin
        record = model_record(entries[i].set, entries[i].index);
        decoded++;
        unconverged += !record[CONVERGED_BIT];
        bch_failures += int'(record[BCH0_FAIL_BIT]) + int'(record[BCH1_FAIL_BIT]);
        dropped_records += !entries[i].record_done;
      end else if (entries[i].state == DROPPED || entries[i].state == PENDING) begin
        dropped_codewords++;
      end
    end
    expect_register(ADDR_CODEWORDS, 32'(decoded));
    expect_register(ADDR_UNCONVERGED, 32'(unconverged));
    expect_register(ADDR_BCH_FAILURES, 32'(bch_failures));
    expect_register(ADDR_DROPPED_CODEWORDS, 32'(dropped_codewords));
    expect_register(ADDR_DROPPED_RECORDS, 32'(dropped_records));
    read_register(ADDR_FRAMING_ERRORS, 1'b0, 32'd0, value);
    if (int'(value) < framing_minimum || int'(value) > framing_maximum)
      fail($sformatf("FRAMING_ERRORS %0d, expected %0d to %0d", value, framing_minimum, framing_maximum));
    note($sformatf("counters: %0d decoded, %0d unconverged, %0d BCH failures, %0d framing errors, %0d and %0d dropped",
                   decoded, unconverged, bch_failures, value, dropped_codewords, dropped_records));
  endtask

  // WAITING FOR OUTPUTS
  function automatic bit outputs_complete();
    foreach (entries[i]) begin
      if (entries[i].state == PENDING && !flexible)
        return 1'b0;
      if (entries[i].state == PRESENT && !(entries[i].payload_done && entries[i].record_done) && !flexible)
        return 1'b0;
    end
    return payload_word == 0;
  endfunction

  task automatic wait_outputs(real limit_ns);
    realtime start;
    start = $realtime;
    while (!outputs_complete() && $realtime - start < limit_ns)
      @(negedge clk_core);
    if (!outputs_complete()) begin
      foreach (entries[i]) begin
        if ((entries[i].state == PENDING && !entries[i].optional) ||
            (entries[i].state == PRESENT && !(entries[i].payload_done && entries[i].record_done)))
          fail($sformatf("%s: payload %s, record %s after %0.0f ns", describe(i),
                         entries[i].payload_done ? "seen" : "missing", entries[i].record_done ? "seen" : "missing",
                         limit_ns));
      end
    end
    foreach (entries[i]) begin
      if (entries[i].state == PENDING && entries[i].optional)
        resolve_absent(i);
    end
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // RESET SEQUENCE
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_lane_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(negedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
    @(negedge clk_lane);
    rst_lane_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    lane_release_time = $realtime;
    core_checking = 1'b1;
    ring_checking = 1'b1;
    repeat (6) @(negedge clk_ring);
  endtask

  // TESTS
  task automatic test_workload();
    int limit_bound;
    ready_percent = 90;
    limit_bound = find_codeword(WORKLOAD, 1'b0, int'(control_reset));
    if (limit_bound < 0)
      fail("the workload set has no codeword that runs to the iteration limit");
    else if (limit_bound + 1 >= set_size[WORKLOAD] || !model_record(WORKLOAD, limit_bound + 1)[CONVERGED_BIT])
      fail("the limit-bound codeword of the workload set is not followed by a converging one");
    if (find_codeword(WORKLOAD, 1'b1, 0) < 0)
      fail("the workload set has no converging codeword");
    begin
      bit uncorrectable;
      uncorrectable = 1'b0;
      for (int i = 0; i < set_size[WORKLOAD]; i++)
        uncorrectable |= record_fail(workload_record[i]) && workload_record[i][CONVERGED_BIT];
      if (!uncorrectable)
        fail("the workload set has no converged codeword with an uncorrectable BCH word");
    end
    for (int i = 0; i < set_size[WORKLOAD]; i++)
      queue_codeword(WORKLOAD, i);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    check_histogram(2);
    $display("FIGURE decode_cycles %0d", largest_cycles);
  endtask

  task automatic test_framing();
    ready_percent = 80;
    queue_garbage(7);
    queue_codeword(SHORT, 0);
    queue_codeword(SHORT, 1, 1'b1, 100);
    queue_codeword(SHORT, 1);
    queue_codeword(SHORT, 2);
    queue_garbage(5);
    queue_codeword(SHORT, 3);
    queue_codeword(SHORT, 0, 1'b0);
    queue_codeword(SHORT, 2);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    if (framing_minimum != 3)
      fail($sformatf("bench: framing model counted %0d errors, expected 3", framing_minimum));
    check_counters();
    check_histogram(0);
  endtask

  // rst_lane_n in mid-codeword while the codeword before it is still being decoded
  task automatic test_lane_reset();
    int start;
    int slow;
    ready_percent = 85;
    slow = 0;
    for (int i = 0; i < set_size[SHORT]; i++) begin
      if (short_record[i][ITERATIONS_LSB +: 5] > short_record[slow][ITERATIONS_LSB +: 5])
        slow = i;
    end
    queue_codeword(SHORT, slow);
    start = lane_driven + lane_queue.size();
    queue_codeword(SHORT, (slow + 1) % set_size[SHORT]);
    while (lane_driven < start + 200)
      @(negedge clk_lane);
    @(posedge clk_lane);
    #0.2;
    if (entries.size() != 1 || entries[0].payload_done)
      fail("bench: the first codeword is not in decode or drain at the lane reset");
    assert_lane_reset();
    repeat (6) @(posedge clk_lane);
    #(lane_ns * 0.6);
    release_lane_reset();
    #0.001;
    start_codeword_now(SHORT, (slow + 2) % set_size[SHORT]);
    queue_codeword(SHORT, (slow + 3) % set_size[SHORT]);
    queue_codeword(SHORT, slow);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();

    // A CODEWORD THAT STARTS DURING THE LANE RESET
    // Its sof and first words are driven while the lane is in reset, so the words after the
    // release belong to no codeword and are dropped without a framing error.
    assert_lane_reset();
    start_codeword_now(SHORT, slow);
    repeat (6) @(posedge clk_lane);
    #(lane_ns * 0.6);
    release_lane_reset();
    queue_codeword(SHORT, (slow + 1) % set_size[SHORT]);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
  endtask

  // The k-th bin that no codeword of the short and limit sets counts in
  function automatic int quiet_bin(int k);
    bit used;
    int found;
    found = 0;
    for (int bin = 0; bin < 256; bin++) begin
      used = 1'b0;
      for (int i = 0; i < set_size[SHORT]; i++)
        used |= histogram_bin(model_record(SHORT, i)) == bin;
      for (int i = 0; i < set_size[LIMIT]; i++)
        used |= histogram_bin(model_record(LIMIT, i)) == bin;
      if (!used && found == k)
        return bin;
      if (!used)
        found++;
    end
    return 255;
  endfunction

  // After a core reset: outputs idle, sequence from zero, registers at reset values, histogram swept
  task automatic after_core_reset(int set, int index, int next_index, logic [7:0] first_ring_address);
    int id;
    int outcome;
    logic [31:0] result;
    int touched [$];
    logic [31:0] count;
    ready_percent = 100;
    release_core_reset();

    // Step past clock edges of this instant so that the drivers have acted
    #0.001;
    start_codeword_now(set, index);
    queue_codeword(set, next_index);
    id = new_request(READ_REQUEST, first_ring_address, 32'd0, first_ring_address != ADDR_HIST_READ_CLEAR, 1'b1,
                     1'b0, 32'd0);
    if (clk_ring == 1'b0) begin
      ring_in_valid = 1'b1;
      ring_in_data = requests[id].word;
      ring_history[(ring_cycle + 2) % 4].valid = 1'b1;
      ring_history[(ring_cycle + 2) % 4].word = requests[id].word;
      ring_history[(ring_cycle + 2) % 4].request = id;
      ring_history[(ring_cycle + 2) % 4].core_state = UNSURE;
    end else begin
      queue_slot(1'b1, requests[id].word, id);
    end
    wait_request(id, outcome, result);
    if (first_ring_address == ADDR_HIST_READ_CLEAR && outcome == ANSWERED)
      fail("histogram read answered right after a core reset, before the sweep can be done");
    clear_during_sweep();
    wait_sweep_done();
    check_reset_registers();
    expect_register(ADDR_CODEWORDS, 32'd0);
    expect_register(ADDR_FRAMING_ERRORS, 32'd0);
    for (int b = 0; b < 4; b++) begin
      read_clear_bin(quiet_bin(b), count);
      if (count !== 32'd0)
        fail($sformatf("histogram bin %0d reads %0d after the sweep", quiet_bin(b), count));
    end
  endtask

  task automatic test_core_reset();
    ready_percent = 100;

    // MID-DECODE
    // Decoded under the limit set's settings, which the reset must undo
    write_settings(LIMIT);
    queue_codeword(LIMIT, 0);
    queue_codeword(LIMIT, 1);
    queue_codeword(LIMIT, 2, 1'b1, 300);
    while (entries.size() < 2)
      @(negedge clk_core);
    #(150.0);
    assert_core_reset();
    #(60.0);
    after_core_reset(SHORT, 3, 0, ADDR_HIST_READ_CLEAR);
    wait_lane_empty();

    // MID-DRAIN
    while (!(payload_head == entries.size() - 1 && payload_word > 100))
      @(negedge clk_core);
    assert_core_reset();
    queue_codeword(SHORT, 2, 1'b1, 200);
    #(45.0);
    after_core_reset(SHORT, 1, 2, ADDR_ID);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);

    // MID-RECORD OUTPUT
    ready_percent = 0;
    queue_codeword(SHORT, 3);
    queue_codeword(SHORT, 0);
    wait_lane_empty();
    while (!(entries[entries.size() - 1].payload_done && rec_valid === 1'b1))
      @(negedge clk_core);
    wait_core_cycles(40);
    if (rec_valid !== 1'b1)
      fail("bench: no record waiting before the mid-record reset");
    assert_core_reset();
    #(80.0);
    after_core_reset(SHORT, 2, 3, ADDR_STATUS);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    check_histogram(1);
  endtask

  // R6: a core reset while every unit is idle between records
  task automatic test_idle_reset();
    ready_percent = 100;
    queue_codeword(SHORT, 0);
    queue_codeword(SHORT, 1);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    wait_core_cycles(300);
    assert_core_reset();
    wait_core_cycles(12);
    after_core_reset(SHORT, 2, 3, ADDR_CODEWORDS);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    check_histogram(1);

    // TWO CORE RESETS CLOSE TOGETHER
    // The second reset meets the lane's hold acknowledge of the first one rising, high or falling
    for (int gap = 8; gap <= 32; gap += 8) begin
      assert_core_reset();
      wait_core_cycles(4);
      release_core_reset();
      wait_core_cycles(gap);
      assert_core_reset();
      wait_core_cycles(4);
      after_core_reset(SHORT, 1, 0, ADDR_ID);
      wait_lane_empty();
      wait_outputs(4.0 * SLOT_CYCLES * core_ns);
      check_counters();
    end
    check_histogram(1);
  endtask

  // rst_ring_n alone: the outstanding request is abandoned, registers keep their values, traffic goes on
  task automatic test_ring_reset();
    int id;
    logic [31:0] result;
    ready_percent = 100;
    queue_codeword(SHORT, 0);
    queue_codeword(SHORT, 1);
    write_register(ADDR_HIST_INDEX, 32'h5a, 32'h5a);

    // RESET WITH A REQUEST IN PROGRESS
    id = new_request(WRITE_REQUEST, ADDR_HIST_INDEX, 32'ha5, 1'b1, 1'b0, 1'b1, 32'ha5);
    queue_slot(1'b1, requests[id].word, id);
    queue_passing(4, 0);
    while (requests[id].claimed_cycle == 0 && requests[id].outcome == NO_OUTCOME)
      @(negedge clk_ring);
    #(ring_ns * 0.2);
    ring_reset_hits();
    repeat (2) @(negedge clk_ring);
    queue_passing(5, 0);
    repeat (6) @(negedge clk_ring);
    #(ring_ns * 0.7);
    release_ring_reset_with_request(ADDR_HIST_INDEX);
    read_register(ADDR_HIST_INDEX, 1'b0, 32'd0, result);
    if (result !== 32'h5a && result !== 32'ha5)
      fail($sformatf("HIST_INDEX %h after a ring reset, expected 5a or a5", result));
    expect_register(ADDR_CONTROL, control_reset);

    // RESET WITH A RESPONSE WAITING FOR AN EMPTY SLOT
    id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b0, 1'b1, ID_VALUE);
    queue_slot(1'b1, requests[id].word, id);
    queue_passing(30, 0);
    repeat (12) @(negedge clk_ring);
    #(ring_ns * 0.3);
    ring_reset_hits();
    ring_queue.delete();
    repeat (7) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
    note("rst_ring_n released");
    repeat (RING_GRACE + 2) @(negedge clk_ring);
    queue_passing(20, 30);
    expect_register(ADDR_ID, ID_VALUE);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
  endtask

  function automatic void ring_reset_hits();
    rst_ring_n = 1'b0;
    ring_assert_time = $realtime;
    if (pending >= 0) begin
      abandoned = pending;
      requests[pending].outcome = LOST;
      pending = -1;
    end
    for (int i = 0; i < 4; i++) begin
      if (ring_history[i].ring_state == OUT_OF_RESET)
        ring_history[i].ring_state = UNSURE;
    end
    note("rst_ring_n asserted");
  endfunction

  task automatic release_ring_reset_with_request(logic [7:0] address);
    int id;
    int outcome;
    logic [31:0] result;
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
    note("rst_ring_n released");
    ring_queue.delete();
    #0.001;
    id = new_request(READ_REQUEST, address, 32'd0, 1'b1, 1'b0, 1'b0, 32'd0);
    requests[id].maybe_ignored = 1'b1;
    if (clk_ring == 1'b0) begin
      ring_in_valid = 1'b1;
      ring_in_data = requests[id].word;
      ring_history[(ring_cycle + 2) % 4].valid = 1'b1;
      ring_history[(ring_cycle + 2) % 4].word = requests[id].word;
      ring_history[(ring_cycle + 2) % 4].request = id;
      ring_history[(ring_cycle + 2) % 4].ring_state = UNSURE;
    end else begin
      queue_slot(1'b1, requests[id].word, id);
    end
    wait_request(id, outcome, result);
    note($sformatf("request in the first ring cycle after the ring reset: outcome %0d", outcome));
    repeat (RING_GRACE) @(negedge clk_ring);
  endtask

  task automatic test_ring();
    int first;
    int second;
    int outcome;
    logic [31:0] result;
    logic [31:0] count;
    int bin;
    int chosen;
    int cleared [256];
    ready_percent = 95;

    // REGISTER MAP
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_CONTROL, 32'hffff_ffe5, 32'h5);
    expect_register(ADDR_CONTROL, 32'h5);
    write_register(ADDR_WEIGHT2, 32'hdead_beef, 32'hef);
    write_register(ADDR_WEIGHT0, 32'h1234_abcd, 32'h1234_abcd);
    write_register(ADDR_WEIGHT1, 32'h0f0f_0f0f, 32'h0f0f_0f0f);
    write_register(ADDR_HIST_INDEX, 32'hffff_ff17, 32'h17);
    expect_error(WRITE_REQUEST, ADDR_ID, 32'h0);
    expect_error(WRITE_REQUEST, ADDR_STATUS, 32'h0);
    expect_error(WRITE_REQUEST, ADDR_CODEWORDS, 32'h5);
    expect_error(WRITE_REQUEST, ADDR_BCH_FAILURES, 32'h5);
    expect_error(WRITE_REQUEST, ADDR_HIST_READ_CLEAR, 32'h5);
    expect_error(READ_REQUEST, 8'h06, 32'h0);
    expect_error(WRITE_REQUEST, 8'h07, 32'h1);
    expect_error(READ_REQUEST, 8'h0e, 32'h0);
    expect_error(READ_REQUEST, 8'h12, 32'h0);
    expect_error(WRITE_REQUEST, 8'hff, 32'h1);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CODEWORDS, 32'd0);
    expect_register(ADDR_HIST_INDEX, 32'h17);
    expect_register(ADDR_WEIGHT2, 32'hef);

    // BACK-TO-BACK REQUESTS
    first = new_request(READ_REQUEST, ADDR_WEIGHT0, 32'd0, 1'b1, 1'b0, 1'b1, 32'h1234_abcd);
    second = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b0, 1'b0, 1'b0, 32'd0);
    queue_slot(1'b1, requests[first].word, first);
    queue_slot(1'b1, requests[second].word, second);
    wait_request(first, outcome, result);
    if (outcome != ANSWERED)
      fail("first of back-to-back requests not answered");
    wait_request(second, outcome, result);
    if (outcome != SLOT_ERROR)
      fail("second of back-to-back requests not refused in its slot");
    expect_register(ADDR_CONTROL, 32'h5);

    // A RESPONSE WAITS FOR AN EMPTY SLOT
    first = new_request(READ_REQUEST, ADDR_WEIGHT1, 32'd0, 1'b1, 1'b0, 1'b1, 32'h0f0f_0f0f);
    queue_slot(1'b1, requests[first].word, first);
    queue_passing(40, 0);
    second = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b0, 1'b0, 1'b0, 32'd0);
    queue_slot(1'b1, requests[second].word, second);
    queue_passing(10, 50);
    wait_request(first, outcome, result);
    wait_request(second, outcome, result);
    if (outcome != SLOT_ERROR)
      fail("request while a response waited for an empty slot not refused in its slot");
    wait_ring_idle();

    // PASS-THROUGH MIXED WITH OWN REQUESTS
    for (int i = 0; i < 6; i++) begin
      queue_passing(6, 40);
      expect_register(ADDR_WEIGHT0, 32'h1234_abcd);
    end

    // SETTINGS TAKE EFFECT AT THE NEXT DECODE
    // A codeword that decodes differently under the limit set's settings, first with the reset settings
    write_settings(SHORT);
    chosen = -1;
    for (int i = 0; i < set_size[SHORT] && i < set_size[LIMIT]; i++) begin
      if (short_record[i] !== limit_record[i] &&
          (chosen < 0 || short_record[i][ITERATIONS_LSB +: 5] > short_record[chosen][ITERATIONS_LSB +: 5]))
        chosen = i;
    end
    if (chosen < 0) begin
      fail("no codeword of the short set decodes differently under the limit set's settings");
      chosen = 0;
    end
    queue_codeword(SHORT, chosen);
    first = commits;
    queue_codeword(LIMIT, chosen);
    queue_codeword(LIMIT, (chosen + 1) % set_size[LIMIT]);

    // The limit set's own codewords run to the limit through every threshold class
    for (int i = set_size[SHORT]; i < set_size[LIMIT]; i++)
      queue_codeword(LIMIT, i);
    while (commits == first)
      @(negedge clk_core);
    write_settings(LIMIT);

    // HISTOGRAM READ-AND-CLEAR MEETING THE UPDATES
    cleared = '{default: 0};
    while (lane_queue.size() != 0 || !outputs_complete()) begin
      queue_passing(4, 50);
      bin = histogram_bin(model_record(SHORT, chosen));
      if ($urandom_range(1) == 1)
        bin = histogram_bin(model_record(LIMIT, chosen));
      read_clear_bin(bin, count);
      cleared[bin] += int'(count);
      read_register(ADDR_CODEWORDS, 1'b0, 32'd0, result);
      repeat (20) @(negedge clk_ring);
    end
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    foreach (cleared[i]) histogram[i] -= cleared[i];
    check_counters();
    check_histogram(2);
    foreach (histogram[i]) begin
      if (histogram[i] < 0)
        fail($sformatf("histogram bin %0d returned %0d more counts than records", i, -histogram[i]));
    end

    // RANDOM RECEIVED WORDS
    // One iteration that flips nothing leaves about half the checks unsatisfied, so the residual
    // count sees dense rows
    write_settings(NOISE);
    for (int i = 0; i < set_size[NOISE]; i++)
      queue_codeword(NOISE, i);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();

    // CORE RESET DURING A REGISTER WRITE
    first = new_request(WRITE_REQUEST, ADDR_CONTROL, 32'd7, 1'b1, 1'b1, 1'b0, 32'd0);
    queue_slot(1'b1, requests[first].word, first);
    while (ring_queue.size() != 0)
      @(negedge clk_ring);
    @(posedge clk_ring);
    #2.0;
    assert_core_reset();
    #(8.0 * core_ns);
    release_core_reset();
    wait_request(first, outcome, result);
    if (outcome != LATE_ERROR)
      fail($sformatf("write interrupted by a short core reset gave outcome %0d, expected an error response",
                     outcome));
    wait_sweep_done();
    expect_register(ADDR_CONTROL, control_reset);

    // CORE RESET WHILE THE CORE SIDE HOLDS AN ACCESS
    // A read-and-clear keeps the core side busy for about ten cycles. The reset lands two cycles
    // later each time, from before the core takes the request to after it has answered, and the
    // core side must take the next requests as usual.
    for (int k = 0; k < 8; k++) begin
      first = new_request(READ_REQUEST, ADDR_HIST_READ_CLEAR, 32'd0, 1'b1, 1'b1, 1'b0, 32'd0);
      queue_slot(1'b1, requests[first].word, first);
      while (requests[first].driven_time < 0.0)
        @(negedge clk_ring);
      #(requests[first].driven_time + 1.5 * ring_ns + 2.0 * k * core_ns - $realtime);
      assert_core_reset();
      #(6.0 * core_ns);
      release_core_reset();
      wait_request(first, outcome, result);
      if (outcome != LATE_ERROR && outcome != ANSWERED)
        fail($sformatf("read-and-clear met by a core reset gave outcome %0d", outcome));
      wait_sweep_done();
      expect_register(ADDR_HIST_INDEX, 32'd0);
    end

    // PASS-THROUGH WHILE THE CORE IS IN RESET
    first = new_request(WRITE_REQUEST, ADDR_WEIGHT0, 32'h1111_2222, 1'b1, 1'b1, 1'b0, 32'd0);
    queue_slot(1'b1, requests[first].word, first);
    while (ring_queue.size() != 0)
      @(negedge clk_ring);
    repeat (1) @(negedge clk_ring);
    assert_core_reset();
    queue_passing(12, 20);
    wait_request(first, outcome, result);
    if (outcome != LATE_ERROR)
      fail($sformatf("write interrupted by a core reset gave outcome %0d, expected an error response", outcome));
    for (int i = 0; i < 4; i++) begin
      ring_access(READ_REQUEST, ADDR_ID, 32'd0, 1'b0, 1'b0, 1'b0, 32'd0, outcome, result);
      if (outcome != SLOT_ERROR)
        fail("request during core reset not refused in its slot");
      queue_passing(3, 0);
    end
    repeat (4) @(negedge clk_ring);
    after_core_reset(SHORT, 0, 1, ADDR_WEIGHT0);
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    check_histogram(1);
    requests_on_updates();
  endtask

  // Codewords 2,501 core cycles apart meet the ring clock about a core cycle later in its phase each
  // time (half a cycle earlier with a 7.3 ns ring clock). For each codeword, a HIST_READ_CLEAR of its
  // bin (first half) or a BCH_FAILURES read (second half) is timed to reach the core with its last
  // payload word, where the histogram update and the failure count are made, so that over the run
  // the arrival moves across a whole ring cycle around those cycles.
  localparam int UPDATE_CODEWORDS = 24;

  task automatic requests_on_updates();
    int failing;
    int base;
    int bin;
    int id;
    int outcome;
    int failures;
    int fails;
    int cleared [256];
    realtime last_word;
    realtime offset;
    logic [31:0] result;
    failing = -1;
    for (int i = 0; i < set_size[WORKLOAD] && failing < 0; i++) begin
      if (record_fail(workload_record[i]) && workload_record[i][CONVERGED_BIT])
        failing = i;
    end
    if (failing < 0) begin
      fail("the workload set has no converged codeword with an uncorrectable BCH word");
      return;
    end
    bin = histogram_bin(workload_record[failing]);
    fails = int'(workload_record[failing][BCH0_FAIL_BIT]) + int'(workload_record[failing][BCH1_FAIL_BIT]);
    write_register(ADDR_HIST_INDEX, 32'(bin), 32'(bin));
    cleared = '{default: 0};
    base = entries.size();
    for (int k = 0; k < UPDATE_CODEWORDS; k++)
      queue_codeword(WORKLOAD, failing);
    for (int k = 0; k < UPDATE_CODEWORDS; k++) begin
      while (entries.size() <= base + k || entries[base + k].sof_time < 0.0)
        @(negedge clk_core);
      last_word = entries[base + k].sof_time + real'((PAYLOAD_WORDS - 1) * (64 / chien_width)) * core_ns;
      failures = 0;
      foreach (entries[i]) begin
        if (entries[i].epoch == epoch && entries[i].payload_done)
          failures += int'(model_record(entries[i].set, entries[i].index)[BCH0_FAIL_BIT]) +
                      int'(model_record(entries[i].set, entries[i].index)[BCH1_FAIL_BIT]);
      end
      if (k < UPDATE_CODEWORDS / 2) begin
        id = new_request(READ_REQUEST, ADDR_HIST_READ_CLEAR, 32'd0, 1'b1, 1'b0, 1'b0, 32'd0);
        request_at(id, last_word + 2.0 * core_ns);
        wait_request(id, outcome, result);
        offset = core_arrival(requests[id].driven_time) - last_word;
        note($sformatf("HIST_READ_CLEAR reached the core about %0.1f cycles after the last payload word and read %0d",
                       offset / core_ns, result));
        if (outcome != ANSWERED)
          fail($sformatf("HIST_READ_CLEAR on the update cycle not answered (outcome %0d)", outcome));
        else
          cleared[bin] += int'(result);
      end else begin
        id = new_request(READ_REQUEST, ADDR_BCH_FAILURES, 32'd0, 1'b1, 1'b0, 1'b0, 32'd0);
        request_at(id, last_word);
        wait_request(id, outcome, result);
        offset = core_arrival(requests[id].driven_time) - last_word;
        note($sformatf("BCH_FAILURES read reached the core about %0.1f cycles after the last payload word and read %0d",
                       offset / core_ns, result));
        if (outcome != ANSWERED)
          fail($sformatf("BCH_FAILURES read on the increment cycle not answered (outcome %0d)", outcome));
        else if (int'(result) != failures && int'(result) != failures + fails)
          fail($sformatf("BCH_FAILURES reads %0d next to its increment, expected %0d or %0d", result, failures,
                         failures + fails));
        else if ((offset < -6.0 * core_ns && int'(result) != failures) ||
                 (offset > 6.0 * core_ns && int'(result) != failures + fails))
          fail($sformatf("BCH_FAILURES reads %0d for a read %0.1f cycles from the increment", result, offset / core_ns));
      end
    end
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    foreach (cleared[i]) histogram[i] -= cleared[i];
    foreach (histogram[i]) begin
      if (histogram[i] < 0)
        fail($sformatf("histogram bin %0d returned %0d more counts than records", i, -histogram[i]));
    end
    check_counters();
    check_histogram(0);
  endtask

  // SHORTEST CORE RESET DURING A CLAIMED READ
  // A read of ID is claimed, and a core reset of four core cycles is asserted one core cycle
  // later in each round, from the edge that captures the request to after the acknowledge has
  // been seen. Exactly one response must leave for the request: an error, or the register value
  // when the core had already answered. The node must then answer the next requests without a
  // ring reset.
  localparam int CLAIM_STEPS = 44;

  task automatic test_ring_core_reset();
    int id;
    int outcome;
    int words_before;
    int late_errors;
    int answers;
    logic [31:0] result;
    logic [31:0] count;
    realtime raised;
    realtime target;
    realtime offset;
    ready_percent = 100;
    late_errors = 0;
    answers = 0;
    for (int k = 0; k < CLAIM_STEPS; k++) begin
      wait_ring_idle();
      words_before = empty_slot_words;
      id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b1, 1'b1, ID_VALUE);
      queue_slot(1'b1, requests[id].word, id);

      // The driver may take the slot at this very edge
      #0.001;
      while (requests[id].driven_time < 0.0) begin
        @(negedge clk_ring);
        #0.001;
      end

      // The node captures the word half a ring cycle after it is driven and raises its request
      // line one ring cycle after that
      raised = requests[id].driven_time + 1.5 * ring_ns;
      target = requests[id].driven_time + 0.5 * ring_ns + real'(k) * core_ns;
      #(target - $realtime);
      @(negedge clk_core);
      assert_core_reset();
      repeat (4) @(negedge clk_core);
      release_core_reset();
      wait_request(id, outcome, result);
      offset = core_assert_time - raised;
      note($sformatf("4-cycle core reset %0.3f ns after the request line rose: outcome %0d, response %0.1f ns after the reset",
                     offset, outcome, requests[id].response_time - core_assert_time));
      if (requests[id].claimed_cycle == 0)
        fail($sformatf("read of ID with a core reset %0.3f ns after the request line rose was not claimed (outcome %0d)",
                       offset, outcome));
      if (outcome == ANSWERED) begin
        answers++;
        if (offset < 2.0 * core_ns)
          fail($sformatf("read of ID answered normally although the core reset began %0.3f ns after the request line rose, before the core could answer",
                         offset));
      end else if (outcome == LATE_ERROR) begin
        late_errors++;
      end else begin
        fail($sformatf("read of ID met by a 4-cycle core reset %0.3f ns after the request line rose gave outcome %0d, expected an error response or the register value",
                       offset, outcome));
      end
      // The node sees the reset within about three ring cycles and sends the error in the next empty slot
      if (requests[id].response_time - core_assert_time > 5.0 * ring_ns + 4.0 * core_ns)
        fail($sformatf("response to the read of ID came %0.1f ns after the core reset began, later than five ring cycles and four core cycles",
                       requests[id].response_time - core_assert_time));

      // EXACTLY ONE RESPONSE, THEN THE NODE ANSWERS AGAIN
      while ($realtime < core_release_time + 8.0 * ring_ns + 40.0 * core_ns)
        @(negedge clk_ring);
      if (empty_slot_words - words_before != 1)
        fail($sformatf("%0d words left in empty slots for one read of ID met by a core reset, expected one",
                       empty_slot_words - words_before));
      words_before = empty_slot_words;
      id = new_request(READ_REQUEST, ADDR_ID, 32'd0, 1'b1, 1'b0, 1'b1, ID_VALUE);
      queue_slot(1'b1, requests[id].word, id);
      wait_request(id, outcome, result);
      if (outcome != ANSWERED)
        fail($sformatf("first read of ID after the core reset gave outcome %0d, expected the register value", outcome));
      id = new_request(READ_REQUEST, ADDR_CONTROL, 32'd0, 1'b1, 1'b0, 1'b1, control_reset);
      queue_slot(1'b1, requests[id].word, id);
      wait_request(id, outcome, result);
      if (outcome != ANSWERED)
        fail($sformatf("second read after the core reset (CONTROL) gave outcome %0d, expected the register value",
                       outcome));
      if (empty_slot_words - words_before != 2)
        fail($sformatf("%0d words left in empty slots for two reads, expected two", empty_slot_words - words_before));

      // The histogram answers once its sweep is done
      wait_sweep_done();
      read_clear_bin(k % 256, count);
      if (count !== 32'd0)
        fail($sformatf("histogram bin %0d reads %0d after a core reset", k % 256, count));
    end
    note($sformatf("%0d rounds: %0d error responses, %0d register values", CLAIM_STEPS, late_errors, answers));
    if (late_errors == 0 || answers == 0)
      fail("bench: the core reset offsets did not reach both sides of the acknowledge");
  endtask

  // LANE CLOCK CONTROL
  // The clock stops low after the cycle in progress, and the word on the port waits for the
  // first edge after the restart.
  task automatic stop_lane_clock();
    lane_clock_held = 1'b1;
    @(negedge clk_lane);
    note("clk_lane stopped");
  endtask

  // Words of the first lane cycles after the restart may still be dropped by the core's hold of
  // the lane, as after a reset release, so the bench's window for them starts here.
  task automatic start_lane_clock();
    lane_clock_held = 1'b0;
    lane_release_time = $realtime;
    note("clk_lane restarted");
  endtask

  // Checks that the codewords committed since the last core reset were decoded, output and
  // recorded with sequence numbers from zero and no framing or dropped flag
  task automatic expect_clean_epoch(int codewords, string what);
    int seen;
    int taken;
    seen = 0;
    foreach (entries[i]) begin
      if (entries[i].epoch != epoch)
        continue;
      if (entries[i].state != PRESENT || !entries[i].payload_done || !entries[i].record_done || entries[i].optional)
        fail($sformatf("%s: %s not decoded, output and recorded (state %0d, payload %b, record %b, optional %b)", what,
                       describe(i), entries[i].state, entries[i].payload_done, entries[i].record_done,
                       entries[i].optional));
      seen++;
    end
    if (seen != codewords)
      fail($sformatf("%s: %0d codewords committed after the core reset, expected %0d", what, seen, codewords));
    taken = 0;
    foreach (record_log[r]) begin
      if (entries[record_log_entry[r]].epoch != epoch)
        continue;
      if (int'(record_log[r][SEQUENCE_LSB +: 16]) != taken || record_log[r][FRAMING_BIT] !== 1'b0 ||
          record_log[r][DROPPED_BIT] !== 1'b0)
        fail($sformatf("%s: record %0d after the core reset has sequence %0d framing %b dropped %b, expected %0d 0 0",
                       what, taken, record_log[r][SEQUENCE_LSB +: 16], record_log[r][FRAMING_BIT],
                       record_log[r][DROPPED_BIT], taken));
      taken++;
    end
    if (taken != codewords)
      fail($sformatf("%s: %0d records after the core reset, expected %0d", what, taken, codewords));
  endtask

  // CORE RESET THAT THE LANE MAY NOT SAMPLE
  // Codeword O is in decode and P in mid-transfer when rst_core_n is low for four core cycles
  // that fall between two rising clk_lane edges. The rest of P is dropped silently, and Q and R
  // must decode and come out as the first codewords after the reset. At the first position P's
  // sof has just been captured at the lane port, and at the next two it is among the last sixteen
  // words written to the lane FIFO.
  localparam int CUT_POSITIONS [7] = '{1, 3, 11, 97, 203, 330, 461};

  task automatic test_lane_core_reset();
    int base;
    realtime lane_edge;
    ready_percent = 100;
    for (int k = 0; k < 7; k++) begin
      base = lane_driven + lane_queue.size();
      for (int c = 0; c < 4; c++)
        queue_codeword(SHORT, (k + c) % set_size[SHORT]);
      while (lane_driven < base + LANE_WORDS + CUT_POSITIONS[k])
        @(negedge clk_lane);
      while (1) begin
        @(posedge clk_lane);
        lane_edge = $realtime;
        @(negedge clk_core);
        if ($realtime - lane_edge + 4.0 * core_ns < lane_ns - 0.05)
          break;
      end
      assert_core_reset();
      repeat (4) @(negedge clk_core);
      release_core_reset();
      if (lane_rise_time != lane_edge)
        fail("bench: a clk_lane edge fell inside the short core reset");
      note($sformatf("core reset from %0.3f to %0.3f ns after a clk_lane edge, at word %0d of codeword P",
                     core_assert_time - lane_edge, core_release_time - lane_edge, CUT_POSITIONS[k]));
      wait_lane_empty();
      wait_outputs(4.0 * SLOT_CYCLES * core_ns);
      check_counters();
      expect_clean_epoch(2, "short core reset between lane edges");
    end

    // CORE RESET WHILE THE LANE CLOCK IS STOPPED
    // The lane clock stops in mid-codeword with lane traffic paused, a long and then a short
    // core reset comes and goes, and the clock restarts some microseconds later. The short one
    // comes six words after P's sof.
    for (int k = 0; k < 2; k++) begin
      base = lane_driven + lane_queue.size();
      for (int c = 0; c < 4; c++)
        queue_codeword(SHORT, (k + c + 1) % set_size[SHORT]);
      while (lane_driven < base + LANE_WORDS + ((k == 0) ? 150 : 6))
        @(negedge clk_lane);
      stop_lane_clock();
      #(1500.0);
      @(negedge clk_core);
      assert_core_reset();
      repeat ((k == 0) ? 300 : 4) @(negedge clk_core);
      release_core_reset();
      #(1500.0);
      start_lane_clock();
      wait_lane_empty();
      wait_outputs(4.0 * SLOT_CYCLES * core_ns);
      check_counters();
      expect_clean_epoch(2, (k == 0) ? "long core reset with clk_lane stopped" : "short core reset with clk_lane stopped");
    end
    check_histogram(1);
  endtask

  // RECORDS AROUND A CODEWORD CUT SHORT
  // Codewords cut short by an early lane_sof (after 509, 1 and 257 words) take no sequence
  // number and leave no record; the next committed codeword carries the framing flag.
  task automatic test_cut_records();
    int first_record;
    int expected_index [5];
    bit expected_framing [5];
    logic [127:0] record;
    logic [127:0] model;
    logic [31:0] value;
    ready_percent = 100;
    first_record = record_log.size();
    queue_codeword(SHORT, 2);
    queue_codeword(SHORT, 1, 1'b1, 509);
    queue_codeword(SHORT, 3);
    queue_codeword(SHORT, 0, 1'b1, 1);
    queue_codeword(SHORT, 1);
    queue_codeword(SHORT, 2, 1'b1, 257);
    queue_codeword(SHORT, 0);
    queue_codeword(SHORT, 3);
    expected_index = '{2, 3, 1, 0, 3};
    expected_framing = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    if (record_log.size() - first_record != 5)
      fail($sformatf("%0d records for five complete codewords and three cut short, expected five",
                     record_log.size() - first_record));
    for (int r = 0; r < 5 && first_record + r < record_log.size(); r++) begin
      record = record_log[first_record + r];
      model = model_record(SHORT, expected_index[r]);
      if (without_cycles(with_tag(record, 0, 1'b0, 1'b0)) !== without_cycles(model))
        fail($sformatf("record %0d after the cuts is not that of short codeword %0d: %h", r, expected_index[r], record));
      if (r > 0 && record[SEQUENCE_LSB +: 16] !== 16'(record_log[first_record + r - 1][SEQUENCE_LSB +: 16] + 16'd1))
        fail($sformatf("record %0d has sequence %0d after %0d; a codeword cut short takes no sequence number", r,
                       record[SEQUENCE_LSB +: 16], record_log[first_record + r - 1][SEQUENCE_LSB +: 16]));
      if (record[FRAMING_BIT] !== expected_framing[r])
        fail($sformatf("record %0d (sequence %0d) framing flag %b, expected %b", r, record[SEQUENCE_LSB +: 16],
                       record[FRAMING_BIT], expected_framing[r]));
      if (record[DROPPED_BIT] !== 1'b0)
        fail($sformatf("record %0d (sequence %0d) has the dropped flag", r, record[SEQUENCE_LSB +: 16]));
    end
    read_register(ADDR_FRAMING_ERRORS, 1'b0, 32'd0, value);
    if (value !== 32'd3)
      fail($sformatf("FRAMING_ERRORS %0d after three codewords cut short, expected 3", value));
    read_register(ADDR_CODEWORDS, 1'b0, 32'd0, value);
    if (value !== 32'd5)
      fail($sformatf("CODEWORDS %0d, expected 5", value));
    check_histogram(0);
  endtask

  // RECORDS AROUND DROPPED CODEWORDS
  // Slow codewords sent at four core cycles a word outrun the frame stores. Each dropped codeword
  // takes a sequence number and leaves no payload and no record, and the next record skips by the
  // number dropped and carries the dropped flag. A last codeword, sent once the engine has caught
  // up, closes the run with a record.
  task automatic test_drop_records();
    int slow [2];
    int first_record;
    int first_entry;
    int skipped;
    int between;
    int drops;
    int gaps;
    int wait_count;
    logic [127:0] record;
    logic [127:0] previous;
    logic [31:0] value;
    flexible = 1'b1;
    ready_percent = 100;
    slow[0] = find_codeword(WORKLOAD, 1'b0, int'(control_reset));
    slow[1] = -1;
    for (int i = 0; i < set_size[WORKLOAD]; i++) begin
      if (i != slow[0] && workload_record[i][CONVERGED_BIT] && !record_fail(workload_record[i]) &&
          (slow[1] < 0 || workload_record[i][ITERATIONS_LSB +: 5] > workload_record[slow[1]][ITERATIONS_LSB +: 5]))
        slow[1] = i;
    end
    if (slow[0] < 0 || slow[1] < 0) begin
      fail("the workload set lacks the slow codewords of the drop run");
      return;
    end
    first_record = record_log.size();
    first_entry = entries.size();
    for (int i = 0; i < 12; i++)
      queue_codeword(WORKLOAD, slow[i % 2]);
    wait_lane_empty();
    wait_core_cycles(3 * SLOT_CYCLES);
    queue_codeword(SHORT, 0);
    wait_lane_empty();
    wait_core_cycles(SLOT_CYCLES);
    wait_count = 0;
    while (!entries[entries.size() - 1].record_done && wait_count < 3 * SLOT_CYCLES) begin
      @(negedge clk_core);
      wait_count++;
    end
    check_counters();

    // Each record against the one before: the entries between them must be exactly the codewords
    // that left no payload and no record
    drops = 0;
    gaps = 0;
    for (int r = first_record; r < record_log.size(); r++) begin
      record = record_log[r];
      if (r == first_record) begin
        between = record_log_entry[r] - first_entry;
        skipped = int'(record[SEQUENCE_LSB +: 16]) - entries[first_entry].sequence_number;
      end else begin
        previous = record_log[r - 1];
        between = record_log_entry[r] - record_log_entry[r - 1] - 1;
        skipped = int'(16'(record[SEQUENCE_LSB +: 16] - previous[SEQUENCE_LSB +: 16])) - 1;
      end
      for (int i = record_log_entry[r] - between; i < record_log_entry[r]; i++) begin
        if (entries[i].payload_done || entries[i].record_done)
          fail($sformatf("%s skipped by the records but output", describe(i)));
      end
      if (skipped != between)
        fail($sformatf("record sequence %0d skips %0d numbers, but %0d complete codewords were dropped before it",
                       record[SEQUENCE_LSB +: 16], skipped, between));
      if (record[DROPPED_BIT] !== (between > 0))
        fail($sformatf("record sequence %0d has dropped flag %b after %0d dropped codewords", record[SEQUENCE_LSB +: 16],
                       record[DROPPED_BIT], between));
      if (record[FRAMING_BIT] !== 1'b0)
        fail($sformatf("record sequence %0d has the framing flag", record[SEQUENCE_LSB +: 16]));
      if (between > 0)
        note($sformatf("record sequence %0d follows %0d dropped codewords, dropped flag %b", record[SEQUENCE_LSB +: 16],
                       between, record[DROPPED_BIT]));
      drops += between;
      gaps += between > 0;
    end
    if (record_log.size() == first_record || record_log_entry[record_log.size() - 1] != entries.size() - 1)
      fail("the last codeword, sent after the engine caught up, has no record");
    else if (int'(record_log[record_log.size() - 1][SEQUENCE_LSB +: 16]) != entries.size() - first_entry - 1)
      fail($sformatf("the last record has sequence %0d after %0d complete codewords",
                     record_log[record_log.size() - 1][SEQUENCE_LSB +: 16], entries.size() - first_entry));
    read_register(ADDR_DROPPED_CODEWORDS, 1'b0, 32'd0, value);
    if (int'(value) != drops)
      fail($sformatf("DROPPED_CODEWORDS %0d, the records skip %0d sequence numbers", value, drops));
    if (drops == 0)
      fail("no codeword dropped although the engine fell behind the lane");
    note($sformatf("%0d codewords, %0d records, %0d dropped in %0d runs", entries.size() - first_entry,
                   record_log.size() - first_record, drops, gaps));
    foreach (histogram[i]) histogram[i] = 0;
    foreach (entries[i]) begin
      if (i >= first_entry && entries[i].state == PRESENT)
        histogram[histogram_bin(model_record(entries[i].set, entries[i].index))]++;
    end
    check_histogram(0);
  endtask

  // R3: fill the record FIFO with rec_ready low, see a record dropped, then drain with random rec_ready
  task automatic test_record_full();
    int sent;
    logic [31:0] dropped;
    logic [31:0] status;
    flexible = 1'b1;
    ready_percent = 0;
    sent = 0;
    dropped = 0;
    while (sent < 320 && dropped < 2) begin
      while (lane_queue.size() > LANE_WORDS)
        @(negedge clk_lane);
      queue_codeword(SHORT, sent % set_size[SHORT]);
      sent++;
      if (sent >= 256)
        read_register(ADDR_DROPPED_RECORDS, 1'b0, 32'd0, dropped);
    end
    wait_lane_empty();
    wait_core_cycles(3 * SLOT_CYCLES);
    read_register(ADDR_DROPPED_RECORDS, 1'b0, 32'd0, dropped);
    read_register(ADDR_STATUS, 1'b0, 32'd0, status);
    note($sformatf("%0d codewords sent, %0d records dropped, STATUS %h", sent, dropped, status));
    if (dropped == 0)
      fail("no record dropped at a full record FIFO");
    if (status[16:8] != 9'd256)
      fail($sformatf("STATUS shows %0d records waiting in a full record FIFO, expected 256", status[16:8]));
    if (records_taken != 0)
      fail("records taken while rec_ready was low");

    // DRAIN
    ready_percent = 50;
    while (rec_valid === 1'b1 || records_taken < 250) begin
      wait_core_cycles(200);
      ready_percent = 20 + $urandom_range(70);
    end
    queue_codeword(SHORT, 1);
    queue_codeword(SHORT, 2);
    wait_lane_empty();
    ready_percent = 60;
    wait_core_cycles(2 * SLOT_CYCLES);
    flexible = 1'b1;
    if (records_before_gap != 258)
      fail($sformatf("%0d records held before the first drop, expected 258 (macro and two registers)",
                     records_before_gap));
    read_register(ADDR_STATUS, 1'b0, 32'd0, status);
    if (status[16:8] != 9'd0)
      fail($sformatf("STATUS shows %0d records waiting after the drain", status[16:8]));
    check_counters();
    if (entries[entries.size() - 1].record_done == 1'b0 || entries[entries.size() - 2].record_done == 1'b0)
      fail("records of the codewords sent after the drain are missing");

    // Every decoded codeword is counted, dropped records included
    foreach (histogram[i]) histogram[i] = 0;
    foreach (entries[i]) begin
      if (entries[i].state == PRESENT)
        histogram[histogram_bin(model_record(entries[i].set, entries[i].index))]++;
    end
    check_histogram(0);
  endtask

  // Codewords that outlast their lane slot, sent at four core cycles a word, run out of stores
  task automatic test_drops();
    int slow [2];
    logic [31:0] dropped;
    flexible = 1'b1;
    ready_percent = 90;
    slow[0] = find_codeword(WORKLOAD, 1'b0, int'(control_reset));
    slow[1] = -1;
    for (int i = 0; i < set_size[WORKLOAD]; i++) begin
      if (i != slow[0] && workload_record[i][CONVERGED_BIT] &&
          (slow[1] < 0 || workload_record[i][ITERATIONS_LSB +: 5] > workload_record[slow[1]][ITERATIONS_LSB +: 5]))
        slow[1] = i;
    end
    if (slow[0] < 0 || slow[1] < 0) begin
      fail("the workload set lacks the slow codewords of the drop run");
      return;
    end
    for (int i = 0; i < 16; i++)
      queue_codeword(WORKLOAD, slow[i % 2]);
    wait_lane_empty();
    wait_core_cycles(3 * SLOT_CYCLES);
    read_register(ADDR_DROPPED_CODEWORDS, 1'b0, 32'd0, dropped);
    if (dropped == 0)
      fail("no codeword dropped although the engine fell behind the lane");
    check_counters();
    foreach (entries[i]) begin
      if (entries[i].state == PRESENT && !entries[i].record_done)
        fail($sformatf("%s decoded but its record is missing", describe(i)));
    end
    foreach (histogram[i]) histogram[i] = 0;
    foreach (entries[i]) begin
      if (entries[i].state == PRESENT)
        histogram[histogram_bin(model_record(entries[i].set, entries[i].index))]++;
    end
    check_histogram(0);
  endtask

  // RUN
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    // The record FIFO run sends codewords faster than nominal, still four core cycles a word
    // A run can chain tests, as in +test=framing:cut_records, with a core reset between them
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ":") begin
          test_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    if (test_names[0] == "record_full" || test_names[0] == "drops" || test_names[0] == "drop_records")
      lane_ns = 4.8;
    if ($value$plusargs("lane_ns=%f", lane_ns)) begin
    end
    if ($value$plusargs("ring_ns=%f", ring_ns)) begin
    end
    if ($value$plusargs("period_ns=%f", core_ns)) begin
    end
    if ($value$plusargs("chien_width=%d", chien_width)) begin
    end
    if (chien_width != 64 && chien_width != 32)
      fail($sformatf("+chien_width=%0d, the design allows 64 or 32", chien_width));
    trace_ring = $test$plusargs("trace_ring");
    drain_reads = $test$plusargs("drain_reads");
    void'($urandom(seed));
    $display("NOTE test %s seed %0d clk_core %0.3f ns clk_lane %0.3f ns clk_ring %0.3f ns", test_name, seed, core_ns,
             lane_ns, ring_ns);
    load_set(WORKLOAD);
    load_set(SHORT);
    load_set(LIMIT);
    load_set(NOISE);
    watchdog_ns = 0.0;
    foreach (test_names[i])
      watchdog_ns += test_watchdog_ns(test_names[i]);
    foreach (histogram[i]) histogram[i] = 0;
    foreach (ring_history[i]) begin
      ring_history[i].valid = 1'b0;
      ring_history[i].ring_state = IN_RESET;
      ring_history[i].core_state = IN_RESET;
      ring_history[i].request = -1;
    end
    clocks_on = 1'b1;
    if (error_count == 0) begin
      reset_all();
      if (drain_reads && frame_probes != 8)
        fail($sformatf("+drain_reads with %0d frame store probes bound, 8 macros expected", frame_probes));
      detect_configuration();
      check_reset_registers();
      wait_sweep_done();
      foreach (test_names[i]) begin
        if (i > 0)
          between_tests();
        run_test(test_names[i]);
      end
      wait_ring_idle();
    end
    finish_run(1'b1);
  end

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "framing":     test_framing();
      "lane_reset":  test_lane_reset();
      "core_reset":  test_core_reset();
      "idle_reset":  test_idle_reset();
      "ring_reset":  test_ring_reset();
      "ring":        test_ring();
      "ring_core_reset": test_ring_core_reset();
      "lane_core_reset": test_lane_core_reset();
      "cut_records": test_cut_records();
      "drop_records": test_drop_records();
      "record_full": test_record_full();
      "drops":       test_drops();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Outputs idle, then a core reset, so that the next test starts from sequence zero with the
  // registers at their reset values
  task automatic between_tests();
    wait_ring_idle();
    wait_lane_empty();
    wait_outputs(4.0 * SLOT_CYCLES * core_ns);
    check_counters();
    assert_core_reset();
    wait_core_cycles(8);
    release_core_reset();
    wait_sweep_done();
    check_reset_registers();
    note("core reset between tests");
  endtask

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
    finish_run(1'b0);
  end

  function automatic real test_watchdog_ns(string name);
    case (name)
      "workload":    return 20000.0 + 4000.0 * set_size[WORKLOAD];
      "record_full": return 800000.0;
      "drops":       return 90000.0;
      "ring":        return 200000.0;
      "ring_core_reset": return 100000.0;
      "lane_core_reset": return 200000.0;
      "drop_records": return 90000.0;
      "idle_reset":  return 120000.0;
      default:       return 60000.0;
    endcase
  endfunction

  function automatic void finish_run(bit completed);
    if (finished)
      return;
    finished = 1'b1;
    $display("NOTE %0d records taken, %0d payload cycles, %0d ring words forwarded, %0d errors", records_taken,
             pay_valid_cycles, forwarded_words, error_count);
    if (drain_reads)
      $display("NOTE store reads checked on %0d drains, %0d left out at core resets", drains_checked, drains_cut);
    else
      $display("NOTE store reads not checked, which needs +drain_reads and the frame store probes");
    if (completed && error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

endmodule
