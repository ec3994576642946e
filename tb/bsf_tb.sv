// ----------------------------------------------------------------------
// bsf_tb.sv: self-checking top-level testbench of Lunette-BSF
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bsf_tb;

  import bsf_ref_pkg::*;

  // ---- ports ---------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  wire  [7:0]   scan_out;

  logic [255:0] s_axis_tdata   = '0;
  logic         s_axis_tuser   = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  wire          s_axis_tready;

  wire  [39:0]  m_axis0_tdata;
  wire          m_axis0_tlast;
  wire          m_axis0_tvalid;
  wire  [39:0]  m_axis1_tdata;
  wire          m_axis1_tlast;
  wire          m_axis1_tvalid;
  logic [1:0]   lane_ready     = 2'b00;

  wire  [39:0]  lane_data [2];
  wire  [1:0]   lane_last;
  wire  [1:0]   lane_valid;

  assign lane_data[0] = m_axis0_tdata;
  assign lane_data[1] = m_axis1_tdata;
  assign lane_last    = {m_axis1_tlast, m_axis0_tlast};
  assign lane_valid   = {m_axis1_tvalid, m_axis0_tvalid};

  bsf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis0_tdata  (m_axis0_tdata),
    .m_axis0_tlast  (m_axis0_tlast),
    .m_axis0_tvalid (m_axis0_tvalid),
    .m_axis0_tready (lane_ready[0]),
    .m_axis1_tdata  (m_axis1_tdata),
    .m_axis1_tlast  (m_axis1_tlast),
    .m_axis1_tvalid (m_axis1_tvalid),
    .m_axis1_tready (lane_ready[1])
  );

  // ---- clock ---------------------------------------------------------

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---- run settings --------------------------------------------------

  localparam longint MAX_CYCLES = 400_000;
  localparam int     IDLE_LIMIT = 25_000;
  localparam int     READY_WAIT = 300;
  localparam int     PASS_LIMIT = 6_200;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_REACTIVE} ready_mode_t;

  string       test_name         = "";
  int          seed              = 1;
  ready_mode_t ready_mode [2]    = '{READY_ALWAYS, READY_ALWAYS};
  int          ready_percent [2] = '{100, 100};
  longint      stall_until [2]   = '{0, 0};
  int          gap_percent       = 0;
  int          junk_percent      = 0;
  int          user_percent      = 0;
  bit          noise             = 1'b0;

  // ---- failures ------------------------------------------------------

  longint cycle       = 0;
  int     error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("BENCH FAIL: %s (test %s, seed %0d, cycle %0d)", message, test_name, seed, cycle);
  endfunction

  // ---- north stream driver -------------------------------------------

  typedef struct packed {
    bit [255:0] data;
    bit         user;
  } beat_t;

  beat_t north_queue [$];
  bit    north_presenting = 1'b0;
  int    reset_left       = 0;

  function automatic bit [255:0] random_bits();
    bit [255:0] value;

    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // The head of the queue is held until it transfers.  Where the run
  // asks for it, a beat that cannot transfer (s_axis_tready already 0
  // for the coming edge) is replaced by a random one or withdrawn.
  always @(negedge clk) begin
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    scan_in = 8'($urandom);

    if (!north_presenting && north_queue.size() > 0)
      north_presenting = (gap_percent == 0) || ($urandom_range(99) >= gap_percent);

    if (!s_axis_tready && junk_percent > 0 && $urandom_range(99) < junk_percent) begin
      s_axis_tdata  = random_bits();
      s_axis_tuser  = 1'($urandom);
      s_axis_tvalid = 1'($urandom);
    end else if (north_presenting) begin
      s_axis_tdata  = north_queue[0].data;
      s_axis_tuser  = north_queue[0].user;
      s_axis_tvalid = 1'b1;
    end else begin
      if (noise) begin
        s_axis_tdata = random_bits();
        s_axis_tuser = 1'($urandom);
      end
      s_axis_tvalid = 1'b0;
    end
  end

  // ---- south receivers -----------------------------------------------

  int valid_age [2] = '{0, 0};

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      case (ready_mode[lane])
        READY_ALWAYS:   lane_ready[lane] = 1'b1;
        READY_RANDOM:   lane_ready[lane] = ($urandom_range(99) < ready_percent[lane]);
        READY_REACTIVE: lane_ready[lane] = (valid_age[lane] > 0);
        default:        lane_ready[lane] = 1'b0;
      endcase
      if (cycle < stall_until[lane])
        lane_ready[lane] = 1'b0;
    end
  end

  // ---- monitor state -------------------------------------------------

  typedef enum int {NORTH_WAIT_CONFIG, NORTH_DATA} north_state_t;

  event           edge_done;
  bit             armed               = 1'b0;
  int             reset_edges         = 0;
  int             release_edges       = 0;
  bit             ready_since_release = 1'b1;
  bit             waiting_ready       = 1'b0;
  bit             after_last_scalar   = 1'b0;
  int             last_complete_id    = 0;
  int             idle_cycles         = 0;

  north_state_t   north_state         = NORTH_WAIT_CONFIG;
  pass_config_t   pass_config;
  scalar_t        pass_scalars [$];
  int             passes_started      = 0;
  int             passes_complete     = 0;
  int             beats_discarded     = 0;
  int             resets_seen         = 0;
  longint         config_cycle [$];

  lane_scoreboard board [2];
  longint         entries_checked     = 0;
  longint         counted [2]         = '{0, 0};
  bit             hold_valid [2]      = '{0, 0};
  entry_t         hold_data [2]       = '{0, 0};
  bit             hold_last [2]       = '{0, 0};
  bit             lane_sent [2]       = '{0, 0};
  longint         lane_sent_count [2] = '{0, 0};
  int             lane_sent_pass [2]  = '{0, 0};
  bit             bucket_sent [2][BUCKETS];
  longint         bucket_count [2][BUCKETS];
  longint         drain_first [2][int];
  longint         drain_last [2][int];

  function automatic void clear_spacing();
    for (int lane = 0; lane < 2; lane++) begin
      lane_sent[lane] = 1'b0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        bucket_sent[lane][bucket]  = 1'b0;
        bucket_count[lane][bucket] = 0;
      end
    end
  endfunction

  // Reset throws away the pass in progress and every entry still due.
  function automatic void discard_state();
    north_state       = NORTH_WAIT_CONFIG;
    waiting_ready     = 1'b0;
    after_last_scalar = 1'b0;
    pass_scalars.delete();
    for (int lane = 0; lane < 2; lane++) begin
      board[lane].clear();
      hold_valid[lane] = 1'b0;
      valid_age[lane]  = 0;
    end
    clear_spacing();
  endfunction

  // ---- north checks --------------------------------------------------

  function automatic void check_north();
    if (!ready_since_release) begin
      if (s_axis_tready)
        ready_since_release = 1'b1;
      else if (release_edges > READY_WAIT) begin
        fail($sformatf("s_axis_tready still 0 %0d cycles after reset", READY_WAIT));
        ready_since_release = 1'b1;
      end
    end

    // The next scatter waits for both lanes to send the previous pass,
    // and s_axis_tready stays 0 until that scatter is over.
    if (north_state == NORTH_WAIT_CONFIG) begin
      if (s_axis_tready) begin
        if (after_last_scalar)
          fail("s_axis_tready at 1 on the edge after the last scalar beat");
        for (int lane = 0; lane < 2; lane++)
          if (!waiting_ready && board[lane].passes.size() > 0 && board[lane].passes[0].id < last_complete_id)
            fail($sformatf("s_axis_tready rose while m_axis%0d still owes %0d entries of pass %0d",
                           lane, board[lane].passes[0].left(), board[lane].passes[0].id));
        waiting_ready = 1'b1;
      end else if (waiting_ready) begin
        fail("s_axis_tready fell while the block waits for a configuration beat");
      end
    end
    after_last_scalar = 1'b0;

    if (!(s_axis_tvalid && s_axis_tready))
      return;

    idle_cycles = 0;
    if (north_presenting) begin
      void'(north_queue.pop_front());
      north_presenting = 1'b0;
    end

    if (north_state == NORTH_WAIT_CONFIG) begin
      if (s_axis_tuser) begin
        pass_config   = decode_config(s_axis_tdata);
        north_state   = NORTH_DATA;
        waiting_ready = 1'b0;
        passes_started++;
        config_cycle.push_back(cycle);
        pass_scalars.delete();
      end else begin
        beats_discarded++;
      end
      return;
    end

    pass_scalars.push_back(s_axis_tdata[254:0]);
    if (pass_scalars.size() == pass_config.length) begin
      board[0].push(expected_lane(passes_started, pass_config.window0, pass_config.base, pass_scalars));
      board[1].push(expected_lane(passes_started, pass_config.window1, pass_config.base, pass_scalars));
      north_state       = NORTH_WAIT_CONFIG;
      waiting_ready     = 1'b0;
      after_last_scalar = 1'b1;
      last_complete_id  = passes_started;
      passes_complete++;
    end
  endfunction

  // ---- south checks --------------------------------------------------

  function automatic void check_lane(int lane);
    bit     valid;
    bit     ready;
    bit     last;
    entry_t entry;
    string  problem;
    int     pass_id;
    int     bucket;
    longint gap;

    valid = lane_valid[lane];
    ready = lane_ready[lane];
    last  = lane_last[lane];
    entry = lane_data[lane];

    if (!(valid && !ready))
      counted[lane]++;

    if (hold_valid[lane]) begin
      if (!valid)
        fail($sformatf("m_axis%0d_tvalid fell before its transfer", lane));
      else if (entry != hold_data[lane] || last != hold_last[lane])
        fail($sformatf("m_axis%0d entry changed from %s tlast %0d to %s tlast %0d before its transfer",
                       lane, describe(hold_data[lane]), hold_last[lane], describe(entry), last));
    end
    hold_valid[lane] = valid && !ready;
    hold_data[lane]  = entry;
    hold_last[lane]  = last;
    valid_age[lane]  = (valid && !ready) ? valid_age[lane] + 1 : 0;

    if (valid && board[lane].pending() == 0)
      fail($sformatf("m_axis%0d_tvalid at 1 with no entry due (%s)", lane, describe(entry)));

    if (!(valid && ready))
      return;

    idle_cycles = 0;
    problem = board[lane].take(entry, last, pass_id);
    if (problem != "")
      fail($sformatf("m_axis%0d: %s", lane, problem));

    bucket = int'(entry[33:23]);
    gap    = counted[lane] - bucket_count[lane][bucket];
    if (bucket_sent[lane][bucket] && gap < longint'(SPACING))
      fail($sformatf("m_axis%0d: bucket %0d sent again after %0d counted cycles", lane, bucket, gap));
    gap = counted[lane] - lane_sent_count[lane];
    if (lane_sent[lane] && pass_id != lane_sent_pass[lane] && gap < longint'(SPACING))
      fail($sformatf("m_axis%0d: first entry of pass %0d only %0d counted cycles after pass %0d",
                     lane, pass_id, gap, lane_sent_pass[lane]));

    bucket_sent[lane][bucket]  = 1'b1;
    bucket_count[lane][bucket] = counted[lane];
    lane_sent[lane]            = 1'b1;
    lane_sent_count[lane]      = counted[lane];
    lane_sent_pass[lane]       = pass_id;
    if (!drain_first[lane].exists(pass_id))
      drain_first[lane][pass_id] = counted[lane];
    drain_last[lane][pass_id] = counted[lane];
    entries_checked++;
  endfunction

  // ---- monitor -------------------------------------------------------

  // Every port is judged at the rising edge.  Nothing is judged before
  // the first edge that samples rst_n at 0, because the design starts
  // from a random state.
  always @(posedge clk) begin
    cycle++;
    idle_cycles++;

    if (!rst_n) begin
      reset_edges++;
      idle_cycles = 0;
      if (reset_edges == 1) begin
        if (armed) begin
          check_lane(0);
          check_lane(1);
          resets_seen++;
        end
        discard_state();
        armed = 1'b1;
      end else begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready at 1 on reset edge %0d", reset_edges));
        for (int lane = 0; lane < 2; lane++)
          if (lane_valid[lane])
            fail($sformatf("m_axis%0d_tvalid at 1 on reset edge %0d", lane, reset_edges));
      end
    end else if (armed) begin
      if (reset_edges > 0) begin
        release_edges       = 0;
        ready_since_release = 1'b0;
        if (s_axis_tready)
          fail("s_axis_tready at 1 on the edge that releases reset");
        if (lane_valid != 2'b00)
          fail("m_axis tvalid at 1 on the edge that releases reset");
      end else begin
        release_edges++;
      end
      reset_edges = 0;
      check_north();
      check_lane(0);
      check_lane(1);
    end

    if (idle_cycles > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (lane entries due %0d, %0d)",
                     IDLE_LIMIT, board[0].pending(), board[1].pending()));
      $finish;
    end
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      $finish;
    end

    -> edge_done;
  end

  // ---- sequencer helpers ---------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(edge_done);
  endtask

  function automatic scalar_t random_scalar();
    bit [255:0] value;

    value = random_bits();
    return value[254:0];
  endfunction

  function automatic void push_beat(bit [255:0] data, bit user);
    beat_t beat;

    beat.data = data;
    beat.user = user;
    north_queue.push_back(beat);
  endfunction

  function automatic void push_pass(int window0, int window1, bit [22:0] base,
                                    const ref scalar_t scalars[$]);
    bit [255:0] filler;
    bit [255:0] data;
    bit         user;

    filler = noise ? random_bits() : '0;
    push_beat(config_beat(window0, window1, scalars.size(), base, filler), 1'b1);
    foreach (scalars[p]) begin
      data  = {noise ? 1'($urandom) : 1'b0, scalars[p]};
      user  = (user_percent > 0) && ($urandom_range(99) < user_percent);
      push_beat(data, user);
    end
  endfunction

  function automatic void random_scalars(int length, ref scalar_t scalars[$]);
    scalars.delete();
    repeat (length)
      scalars.push_back(random_scalar());
  endfunction

  function automatic void push_random_pass(int length, int window0, int window1);
    scalar_t scalars [$];

    random_scalars(length, scalars);
    push_pass(window0, window1, 23'($urandom), scalars);
  endfunction

  // ---- dense passes --------------------------------------------------

  // A lane's entries come from a bucket list.  A drawn list gives each
  // point a bucket at random, so a bucket listed n times gets n shares.
  // A dealt list holds one bucket per point, in any order, and a bucket
  // of -1 gives a zero digit.
  typedef int bucket_list_t [$];

  function automatic bucket_list_t some_buckets(int count, bit contiguous, int copies);
    bucket_list_t buckets;
    int           first;
    int           bucket;
    bit           used [int];

    first = $urandom_range(BUCKETS - count);
    for (int i = 0; i < count; i++) begin
      if (contiguous)
        bucket = first + i;
      else
        do
          bucket = $urandom_range(BUCKETS - 1);
        while (used.exists(bucket));
      used[bucket] = 1'b1;
      repeat (copies)
        buckets.push_back(bucket);
    end
    return buckets;
  endfunction

  // Bucket 2047 holds only the digit -2048
  function automatic int bucket_digit(int bucket);
    if (bucket < 0)
      return 0;
    if (bucket == BUCKETS - 1 || $urandom_range(1) == 1)
      return -(bucket + 1);
    return bucket + 1;
  endfunction

  // Both windows must be 20 or less, because compose() needs a window-21
  // digit of 1 to 7
  function automatic void dense_scalars(int length, int window0, int window1, bit deal,
                                        int buckets0[$], int buckets1[$], ref scalar_t scalars[$]);
    int digits [WINDOWS];

    if (deal) begin
      buckets0.shuffle();
      buckets1.shuffle();
    end
    scalars.delete();
    for (int p = 0; p < length; p++) begin
      for (int i = 0; i < WINDOWS - 1; i++)
        digits[i] = int'($urandom_range(4095)) - 2048;
      digits[WINDOWS - 1] = $urandom_range(7, 1);
      if (deal) begin
        digits[window0] = bucket_digit(buckets0[p]);
        digits[window1] = bucket_digit(buckets1[p]);
      end else begin
        digits[window0] = bucket_digit(buckets0[$urandom_range(buckets0.size() - 1)]);
        digits[window1] = bucket_digit(buckets1[$urandom_range(buckets1.size() - 1)]);
      end
      scalars.push_back(compose(digits));
    end
  endfunction

  task automatic push_dense_pass(int length, bit deal, int buckets0[$], int buckets1[$]);
    scalar_t scalars [$];
    int      window0;
    int      window1;

    window0 = $urandom_range(20);
    do
      window1 = $urandom_range(20);
    while (window1 == window0);
    dense_scalars(length, window0, window1, deal, buckets0, buckets1, scalars);
    push_pass(window0, window1, 23'($urandom), scalars);
  endtask

  // Entries for which the given cursor drains the lane's only bucket of
  // several entries.  By the Lunette-BSF plan, section 3.4, a region
  // closes once it holds more than T = floor(E / CURSORS) entries, and the
  // last cursor takes the rest.  So the cursor gets the bucket when every
  // region below it holds T + 1 single entries.
  function automatic bucket_list_t lone_bucket(int cursor);
    bucket_list_t buckets;
    bucket_list_t chosen;
    int           singles;
    int           size;

    size = 0;
    for (int threshold = 0; size == 0; threshold++)
      for (int entries = 3; entries >= 2 && size == 0; entries--)
        if ((cursor * (threshold + 1) + entries) / CURSORS == threshold
            && (entries > threshold || cursor == CURSORS - 1)) begin
          singles = cursor * (threshold + 1);
          size    = entries;
        end

    chosen = some_buckets(singles + 1, 1'b0, 1);
    chosen.sort();
    for (int i = 0; i < singles; i++)
      buckets.push_back(chosen[i]);
    repeat (size)
      buckets.push_back(chosen[singles]);
    return buckets;
  endfunction

  task automatic wait_sent();
    while (north_queue.size() > 0)
      step();
  endtask

  task automatic wait_drained();
    while (north_queue.size() > 0 || north_state != NORTH_WAIT_CONFIG
           || board[0].pending() > 0 || board[1].pending() > 0)
      step();
  endtask

  // The sequencer runs just after an edge, so the reset reaches the
  // block from the next edge on.  The queue is replaced at the last
  // reset edge and its head is offered in the first cycle after reset.
  task automatic reset_block(int edges);
    reset_left = edges;
    step(edges);
    north_queue.delete();
    north_presenting = 1'b0;
  endtask

  task automatic finish_run();
    wait_drained();
    step(200);
    $display("SUMMARY test %s seed %0d: %0d passes, %0d entries checked (%0d in round-robin order), %0d beats discarded, %0d resets, %0d cycles",
             test_name, seed, passes_complete, entries_checked, board[0].in_order + board[1].in_order,
             beats_discarded, resets_seen, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ---- run: workload -------------------------------------------------

  // Two batches of 2,048 random scalars, back to back, both lanes
  // always ready: all eleven window pairs of the first batch, then (0, 1)
  // and (2, 3) of the second.  pass_cycles is the mean of the eleven
  // intervals from the configuration of pass (2, 3) of the first batch
  // to that of the second, which include the interval after (20, 21).
  // Interval 11, that of pass (0, 1) of the second batch, is exempt from
  // the per-pass limit, because its scatter waits for the window-21 drain.
  task automatic run_workload();
    scalar_t   first [$];
    scalar_t   second [$];
    bit [22:0] base;
    longint    interval;
    longint    longest;
    longint    normal;
    longint    pass_cycles;

    base = 23'($urandom);
    random_scalars(MAX_LENGTH, first);
    random_scalars(MAX_LENGTH, second);
    for (int pair = 0; pair < 11; pair++)
      push_pass(2 * pair, 2 * pair + 1, base, first);
    push_pass(0, 1, base + 23'(MAX_LENGTH), second);
    push_pass(2, 3, base + 23'(MAX_LENGTH), second);
    wait_drained();

    if (config_cycle.size() != 13) begin
      fail($sformatf("workload saw %0d configuration beats, expected 13", config_cycle.size()));
      return;
    end

    longest = 0;
    normal  = 0;
    for (int i = 0; i < 12; i++) begin
      interval = config_cycle[i + 1] - config_cycle[i];
      $display("pass %0d (%0d, %0d): %0d cycles", i, 2 * (i % 11), 2 * (i % 11) + 1, interval);
      if (i > 0 && interval > longest)
        longest = interval;
      if (i != 11 && interval > normal)
        normal = interval;
    end
    pass_cycles = (config_cycle[12] - config_cycle[1] + 5) / 11;
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE max_pass_cycles %0d", longest);
    $display("FIGURE normal_pass_cycles %0d", normal);

    if (normal > PASS_LIMIT)
      fail($sformatf("a pass of windows 0 to 20 took %0d cycles, above the limit of %0d",
                     normal, PASS_LIMIT));
    if (pass_cycles > PASS_LIMIT)
      fail($sformatf("pass_cycles %0d above the limit of %0d", pass_cycles, PASS_LIMIT));
  endtask

  // ---- run: backpressure ---------------------------------------------

  // Now and then a window of 22 or more, which leaves its lane empty
  function automatic int any_window();
    return ($urandom_range(9) == 0) ? $urandom_range(31, 22) : $urandom_range(21);
  endfunction

  task automatic run_backpressure();
    noise        = 1'b1;
    gap_percent  = 30;
    ready_mode   = '{READY_RANDOM, READY_RANDOM};
    for (int pass = 0; pass < 8; pass++) begin
      ready_percent[0] = $urandom_range(80, 40);
      ready_percent[1] = $urandom_range(35, 10);
      if (pass % 2 == 1)
        ready_percent = '{ready_percent[1], ready_percent[0]};
      push_random_pass($urandom_range(7) == 0 ? $urandom_range(12, 1) : $urandom_range(600, 100),
                       any_window(), any_window());
      if ($urandom_range(1) == 1)
        wait_sent();
      else
        wait_drained();
    end
  endtask

  // ---- run: stall ----------------------------------------------------

  task automatic run_stall();
    noise = 1'b1;

    // lane 0 held through the drain of a full pass, so that its drain
    // spans the configuration and count of the next pass
    stall_until[0] = MAX_CYCLES;
    push_random_pass(MAX_LENGTH, $urandom_range(19), $urandom_range(19));
    push_random_pass(1, 20, $urandom_range(19));
    push_random_pass(300, $urandom_range(21), $urandom_range(21));
    while (passes_complete < 2)
      step();
    step($urandom_range(5000, 3000));
    stall_until[0] = 0;
    wait_drained();

    // lane 1 drains long after lane 0 in three passes back to back
    ready_mode[1]    = READY_RANDOM;
    ready_percent[1] = 12;
    gap_percent      = 10;
    push_random_pass(400, $urandom_range(20), $urandom_range(20));
    push_random_pass(400, $urandom_range(20), $urandom_range(20));
    push_random_pass(200, 9, 9);
    wait_drained();
  endtask

  // ---- run: limits ---------------------------------------------------

  localparam int ODD_LENGTHS [6] = '{3, 7, 33, 257, 1023, 2047};

  task automatic run_limits();
    scalar_t   scalars [$];
    scalar_t   special [$];
    bit [22:0] base;
    int        long_pass;

    noise       = 1'b1;
    gap_percent = 10;

    special.push_back('0);
    special.push_back('1);
    special.push_back(255'hFFF);
    special.push_back(255'h800);
    special.push_back(255'h7FF);

    push_random_pass(1, $urandom_range(19), $urandom_range(21));
    push_random_pass(MAX_LENGTH, 20, 31);

    random_scalars(300, scalars);
    foreach (special[i])
      scalars[$urandom_range(299)] = special[i];
    push_pass(21, 22, 23'($urandom), scalars);
    push_random_pass(64, 22, 31);
    wait_drained();

    base = 23'(POINT_SPAN - $urandom_range(150, 1));
    random_scalars(200, scalars);
    push_pass(7, 7, base, scalars);
    push_pass(7, 7, base, scalars);

    // bit 255 set on the all-ones beat: it must read as 2^255 - 1
    noise = 1'b0;
    scalars.delete();
    scalars.push_back('0);
    scalars.push_back('1);
    push_pass(0, 21, 23'($urandom), scalars);
    push_beat(config_beat(21, 0, 1, 23'(POINT_SPAN - 1), '0), 1'b1);
    push_beat('1, 1'b0);
    push_beat(config_beat(31, 21, 3, 23'(POINT_SPAN - 2), '1), 1'b1);
    push_beat('1, 1'b0);
    push_beat('0, 1'b0);
    push_beat({1'b1, 255'(1) << 252}, 1'b0);
    wait_drained();

    // one lane empty, then both busy, then passes of one and two points
    noise = 1'b1;
    push_random_pass($urandom_range(400, 100), $urandom_range(31, 22), $urandom_range(20));
    push_random_pass($urandom_range(400, 100), $urandom_range(20), $urandom_range(20));
    push_random_pass($urandom_range(400, 100), $urandom_range(20), $urandom_range(31, 22));
    push_random_pass(1, $urandom_range(20), $urandom_range(20));
    push_random_pass(2, $urandom_range(20), $urandom_range(20));
    push_random_pass(1, $urandom_range(31, 22), $urandom_range(20));
    push_random_pass(2, $urandom_range(20), $urandom_range(31, 22));
    push_random_pass(2, $urandom_range(20), $urandom_range(20));
    push_random_pass(1, $urandom_range(20), $urandom_range(20));

    // odd lengths
    foreach (ODD_LENGTHS[i])
      push_random_pass(ODD_LENGTHS[i], $urandom_range(20), $urandom_range(20));
    wait_drained();

    // The next configuration while only one lane still drains.  That lane
    // then stalls before its last entry, while the short pass behind it
    // waits to scatter.
    for (int lane = 0; lane < 2; lane++) begin
      long_pass = passes_started + 1;
      if (lane == 0)
        push_random_pass(256, 21, $urandom_range(20));
      else
        push_random_pass(256, $urandom_range(20), 21);
      push_random_pass($urandom_range(3, 1), $urandom_range(20), $urandom_range(20));
      push_random_pass($urandom_range(200, 20), $urandom_range(31), $urandom_range(31));

      while (!(board[lane].passes.size() > 0 && board[lane].passes[0].id == long_pass
               && board[lane].passes[0].left() == 1))
        step();
      stall_until[lane] = cycle + 200;
      wait_drained();
    end
  endtask

  // ---- run: buckets --------------------------------------------------

  task automatic run_buckets();
    scalar_t scalars [$];
    scalar_t choices [$];
    int      digits [WINDOWS];
    int      window0;
    int      window1;
    int      magnitude;
    int      lists [2][$];

    noise       = 1'b1;
    gap_percent = 5;

    // one bucket per lane
    do begin
      choices.delete();
      choices.push_back(random_scalar());
      window0 = $urandom_range(20);
      window1 = $urandom_range(20);
    end while (digit(choices[0], window0) == 0 || digit(choices[0], window1) == 0);
    scalars.delete();
    repeat (64)
      scalars.push_back(choices[0]);
    push_pass(window0, window1, 23'($urandom), scalars);

    // three buckets per lane
    choices.delete();
    repeat (3)
      choices.push_back(random_scalar());
    scalars.delete();
    repeat (120)
      scalars.push_back(choices[$urandom_range(2)]);
    push_pass($urandom_range(20), $urandom_range(20), 23'($urandom), scalars);

    // every digit of both windows odd in magnitude, so every bucket is even
    window0 = $urandom_range(20);
    window1 = $urandom_range(20);
    scalars.delete();
    repeat (512) begin
      for (int i = 0; i < WINDOWS - 1; i++)
        digits[i] = int'($urandom_range(4095)) - 2048;
      digits[WINDOWS - 1] = $urandom_range(7, 1);
      magnitude        = 2 * int'($urandom_range(1023)) + 1;
      digits[window0]  = ($urandom_range(1) == 1) ? magnitude : -magnitude;
      magnitude        = 2 * int'($urandom_range(1023)) + 1;
      digits[window1]  = ($urandom_range(1) == 1) ? magnitude : -magnitude;
      scalars.push_back(compose(digits));
    end
    push_pass(window0, window1, 23'($urandom), scalars);
    wait_drained();

    // a long window-21 drain with a short pass behind it
    push_random_pass(1024, 21, $urandom_range(20));
    push_random_pass(8, $urandom_range(20), 21);
    wait_drained();

    // Dense passes keep most cursors on hold at once.  Over 2,048 points,
    // 40 buckets give regions of one bucket of about 50 entries, with
    // region starts up to about 2,000, and 200 to 300 buckets give regions
    // of several buckets of about 8 entries.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        ready_mode       = '{READY_RANDOM, READY_RANDOM};
        ready_percent[0] = $urandom_range(70, 30);
        ready_percent[1] = $urandom_range(70, 30);
      end

      lists[0] = some_buckets(40, round == 0, 1);
      lists[1] = some_buckets(40, round == 1, 1);
      push_dense_pass(MAX_LENGTH, 1'b0, lists[0], lists[1]);

      lists[0] = some_buckets($urandom_range(300, 200), round == 1, 1);
      lists[1] = some_buckets($urandom_range(300, 200), round == 0, 1);
      push_dense_pass(MAX_LENGTH, 1'b0, lists[0], lists[1]);

      // a few large buckets among single entries
      lists[0] = {some_buckets(8, 1'b0, 100), some_buckets(800, 1'b0, 1)};
      lists[1] = {some_buckets(12, 1'b1, 60), some_buckets(600, 1'b0, 1)};
      push_dense_pass(MAX_LENGTH, 1'b0, lists[0], lists[1]);
      wait_drained();
    end
    ready_mode = '{READY_ALWAYS, READY_ALWAYS};
  endtask

  // ---- run: cursors --------------------------------------------------

  // One bucket per cursor: all buckets of the given size but the highest,
  // which is one entry short, so that every region closes after one bucket
  function automatic bucket_list_t bucket_per_cursor(int size);
    bucket_list_t buckets;
    bucket_list_t chosen;

    chosen = some_buckets(CURSORS, 1'b0, 1);
    chosen.sort();
    foreach (chosen[i])
      repeat ((i == CURSORS - 1) ? size - 1 : size)
        buckets.push_back(chosen[i]);
    return buckets;
  endfunction

  // Single entries in regions of T + 1, with 1 to T left for the last
  // cursor.  The last cursor runs out first, and the round-robin then
  // wraps after cursor CURSORS - 2.
  function automatic bucket_list_t short_last_cursor();
    int threshold;

    threshold = $urandom_range(20, 4);
    return some_buckets((CURSORS - 1) * (threshold + 1) + $urandom_range(threshold, 1), 1'b0, 1);
  endfunction

  // Lists of unequal length, the shorter one padded with zero digits
  task automatic push_dealt_pass(int buckets0[$], int buckets1[$]);
    int length;

    length = (buckets0.size() > buckets1.size()) ? buckets0.size() : buckets1.size();
    while (buckets0.size() < length)
      buckets0.push_back(-1);
    while (buckets1.size() < length)
      buckets1.push_back(-1);
    push_dense_pass(length, 1'b1, buckets0, buckets1);
  endtask

  // In sweep pass j, lane 0's cursor j and lane 1's cursor CURSORS - 1 - j
  // drain the only bucket of several entries.  A held cursor then sees no other
  // hold end while it waits, and under backpressure its next entry would
  // queue right behind the last if it were released early.
  task automatic run_cursors();
    int     lists [2][$];
    int     length;
    int     size;
    longint budget;
    longint span;

    noise      = 1'b1;
    ready_mode = '{READY_RANDOM, READY_RANDOM};
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      ready_percent[0] = $urandom_range(95, 50);
      ready_percent[1] = $urandom_range(95, 50);
      lists[0] = lone_bucket(cursor);
      lists[1] = lone_bucket(CURSORS - 1 - cursor);
      length = (lists[0].size() > lists[1].size()) ? lists[0].size() : lists[1].size();
      for (int lane = 0; lane < 2; lane++)
        while (lists[lane].size() < length)
          lists[lane].push_back(-1);
      push_dense_pass(length, 1'b1, lists[0], lists[1]);
      wait_sent();
    end
    wait_drained();

    // round-robin order with the last cursor empty, under backpressure
    // and then with both lanes always ready
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        ready_mode = '{READY_ALWAYS, READY_ALWAYS};
      push_dealt_pass(short_last_cursor(), short_last_cursor());
      wait_drained();
    end

    // Every cursor of both lanes on hold at once, both lanes always ready.
    // A repeat in one bucket then leaves 49 counted cycles after the last,
    // so the lane's last entry is due 49 cycles per repeat after its first.
    // Two rounds of the cursors are allowed on top.
    size   = 32;
    budget = longint'((SPACING + 1) * (size - 1) + 2 * CURSORS);
    lists[0] = bucket_per_cursor(size);
    lists[1] = bucket_per_cursor(size);
    push_dense_pass(lists[0].size(), 1'b1, lists[0], lists[1]);
    wait_drained();
    for (int lane = 0; lane < 2; lane++) begin
      span = drain_last[lane][passes_started] - drain_first[lane][passes_started];
      $display("m_axis%0d: buckets of %0d in pass %0d sent over %0d counted cycles, budget %0d",
               lane, size, passes_started, span, budget);
      if (span > budget)
        fail($sformatf("m_axis%0d: buckets of %0d in pass %0d sent over %0d counted cycles, above %0d",
                       lane, size, passes_started, span, budget));
    end
  endtask

  // ---- run: protocol -------------------------------------------------

  task automatic run_protocol();
    scalar_t scalars [$];

    noise        = 1'b1;
    gap_percent  = 30;
    junk_percent = 50;
    user_percent = 20;
    ready_mode   = '{READY_REACTIVE, READY_REACTIVE};
    for (int pass = 0; pass < 5; pass++) begin
      repeat ($urandom_range(4))
        push_beat(random_bits(), 1'b0);
      if (pass == 2) begin
        push_random_pass(250, 21, $urandom_range(20));
      end else if (pass == 4) begin
        scalars.delete();
        scalars.push_back(random_scalar());
        repeat (39)
          scalars.push_back(scalars[0]);
        push_pass($urandom_range(20), 21, 23'($urandom), scalars);
      end else
        push_random_pass($urandom_range(400, 100), $urandom_range(21), $urandom_range(21));
    end
    wait_drained();
  endtask

  // ---- run: reset ----------------------------------------------------

  typedef enum int {AT_CLEAR, AT_WAIT, AT_DATA, AT_SORT, AT_DRAIN, AT_DRAIN_COUNT, AT_HOLD} reset_phase_t;

  task automatic push_any_pass();
    push_random_pass($urandom_range(400, 100), $urandom_range(20), $urandom_range(20));
  endtask

  // A reset drops the entries in flight of cursors that are on hold.
  // Every cursor gets one bucket of two entries, and with the round-robin
  // starting from cursor 0 after reset, a lane stalled after n transfers
  // holds the first entries of about cursors n to n + 8.  A reset every
  // eight cursors reaches them all, and the full drain at the end needs
  // every cursor again.
  task automatic reset_held();
    int     lists [2][$];
    longint start [2];
    bit     stalled [2];

    reset_block(2);
    for (int first = 0; first < CURSORS; first += 8) begin
      lists[0] = bucket_per_cursor(2);
      lists[1] = bucket_per_cursor(2);
      start[0] = board[0].matched;
      start[1] = board[1].matched;
      push_dense_pass(lists[0].size(), 1'b1, lists[0], lists[1]);

      stalled = '{1'b0, 1'b0};
      while (!(stalled[0] && stalled[1] && lane_valid == 2'b11)) begin
        for (int lane = 0; lane < 2; lane++)
          if (!stalled[lane] && board[lane].matched - start[lane] >= first) begin
            stall_until[lane] = MAX_CYCLES;
            stalled[lane]     = 1'b1;
          end
        step();
      end
      step(30);
      reset_block(2);
      stall_until = '{0, 0};
    end

    lists[0] = bucket_per_cursor(2);
    lists[1] = bucket_per_cursor(2);
    push_dense_pass(lists[0].size(), 1'b1, lists[0], lists[1]);
    wait_drained();
  endtask

  task automatic run_reset();
    reset_phase_t phases [$];
    int           long_reset;
    int           edges;
    int           target;
    longint       entries;

    noise            = 1'b1;
    gap_percent      = 15;
    ready_mode[1]    = READY_RANDOM;
    ready_percent[1] = 40;

    phases = '{AT_CLEAR, AT_WAIT, AT_DATA, AT_SORT, AT_DRAIN, AT_DRAIN_COUNT, AT_HOLD};
    phases.shuffle();
    long_reset = $urandom_range(phases.size() - 1);

    push_any_pass();
    wait_drained();

    foreach (phases[i]) begin
      case (phases[i])
        AT_CLEAR: begin
          reset_block(2);
          step($urandom_range(20, 1));
        end
        AT_WAIT: begin
          step($urandom_range(30, 1));
        end
        AT_DATA: begin
          push_random_pass($urandom_range(800, 300), $urandom_range(20), $urandom_range(20));
          target = $urandom_range(250, 1);
          while (!(north_state == NORTH_DATA && pass_scalars.size() >= target))
            step();
        end
        AT_SORT: begin
          target  = passes_complete + 1;
          entries = longint'($urandom_range(150));
          push_any_pass();
          while (passes_complete < target)
            step();
          step();
          while (entries > 0 && !s_axis_tready) begin
            step();
            entries--;
          end
        end
        AT_DRAIN: begin
          target = passes_complete + 1;
          push_any_pass();
          while (passes_complete < target)
            step();
          entries = entries_checked + longint'($urandom_range(60, 1));
          while (entries_checked < entries && board[1].pending() > 0)
            step();
        end
        AT_DRAIN_COUNT: begin
          push_any_pass();
          push_random_pass(600, $urandom_range(20), $urandom_range(20));
          target  = passes_started + 2;
          entries = longint'($urandom_range(200, 1));
          while (!(passes_started == target && longint'(pass_scalars.size()) >= entries))
            step();
        end
        AT_HOLD: begin
          reset_held();
        end
      endcase

      edges = (i == long_reset) ? $urandom_range(40, 3) : 2;
      $display("reset %s for %0d edges at cycle %0d: s_axis_tready %0d, tvalid %b, entries due %0d and %0d",
               phases[i].name(), edges, cycle, s_axis_tready, lane_valid, board[0].pending(),
               board[1].pending());
      reset_block(edges);
      push_any_pass();
      wait_drained();
    end
  endtask

  // ---- sequencer -----------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    board[0] = new(0);
    board[1] = new(1);
    clear_spacing();

    reset_left = 3;
    step(3);

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "stall":        run_stall();
      "limits":       run_limits();
      "buckets":      run_buckets();
      "protocol":     run_protocol();
      "reset":        run_reset();
      "cursors":      run_cursors();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
