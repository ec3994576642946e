// ----------------------------------------------------------------------
// scan_test_tb.sv: scan test, reset and checked passes
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_test_tb;

  parameter int CURSORS = 48;

  // ---- settings -----------------------------------------------------

  localparam real CORE_NS      = 1.0;
  localparam real SHIFT_NS     = 5.0;
  localparam int  WINDOWS      = 22;
  localparam int  BUCKETS      = 2048;
  localparam int  MAX_LENGTH   = 2048;
  localparam int  SPACING      = 48;
  localparam int  READY_LIMIT  = 300;
  localparam int  IDLE_CYCLES  = 100;
  localparam int  QUIET_CYCLES = 100;
  localparam int  CHECK_FLAGS  = 10;
  localparam int  REPORT_LIMIT = 20;

  // ---- ports --------------------------------------------------------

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

  bsf #(
    .CURSORS (CURSORS)
  ) dut (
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

  // ---- failures -----------------------------------------------------

  int     seed     = 1;
  string  step     = "start";
  longint cycle    = 0;
  int     failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("scan_test: cursors %0d seed %0d, %s, edge %0d: %s", CURSORS, seed, step, cycle, message);
  endfunction

  // ---- model --------------------------------------------------------

  // One pass at a time: every pass in this bench drains or is cut off by
  // a reset before the next one starts.
  logic [254:0] scalars [MAX_LENGTH];
  int           length;
  int           window [2];
  logic [22:0]  base;

  logic [39:0]  expected [2][MAX_LENGTH];
  bit           due [2][MAX_LENGTH];
  int           left [2];
  int           total [2];
  bit           draining [2];
  int           bucket_left [2][BUCKETS];
  bit           bucket_sent [2][BUCKETS];
  longint       bucket_counted [2][BUCKETS];
  longint       counted [2];
  longint       entries_checked;

  function automatic int digit(logic [254:0] scalar, int number);
    logic [263:0] wide;
    int           carry;
    int           value;

    if (number >= WINDOWS)
      return 0;
    wide  = {9'd0, scalar};
    carry = 0;
    for (int i = 0; i <= number; i++) begin
      value = wide[12 * i +: 12] + carry;
      carry = (value >= 2048) ? 1 : 0;
      if (carry == 1)
        value = value - 4096;
    end
    return value;
  endfunction

  function automatic logic [39:0] make_entry(int number, int value, logic [22:0] point);
    int magnitude;

    magnitude = (value < 0) ? -value : value;
    return {5'(number), value < 0 ? 1'b1 : 1'b0, 11'(magnitude - 1), point};
  endfunction

  function automatic void clear_model();
    for (int lane = 0; lane < 2; lane++) begin
      for (int p = 0; p < MAX_LENGTH; p++)
        due[lane][p] = 1'b0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        bucket_left[lane][bucket] = 0;
        bucket_sent[lane][bucket] = 1'b0;
      end
      left[lane]     = 0;
      total[lane]    = 0;
      draining[lane] = 1'b0;
    end
  endfunction

  // ---- north driver -------------------------------------------------

  int           beats_taken;
  bit           sending     = 1'b0;
  bit           presenting  = 1'b0;
  int           gap_percent = 0;
  logic [255:0] filler;

  function automatic logic [255:0] random_bits();
    logic [255:0] value;

    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  // Bits outside the fields are random, since the block ignores them
  function automatic logic [255:0] beat(int index);
    logic [255:0] data;

    if (index == 0) begin
      data        = filler;
      data[4:0]   = 5'(window[0]);
      data[12:8]  = 5'(window[1]);
      data[26:16] = 11'(length - 1);
      data[54:32] = base;
    end
    else
      data = {filler[255], scalars[index - 1]};
    return data;
  endfunction

  function automatic int any_window();
    return ($urandom_range(9) == 0) ? $urandom_range(31, WINDOWS) : $urandom_range(WINDOWS - 1);
  endfunction

  function automatic void start_pass(int pass_length, int number0, int number1);
    int          value;
    int          bucket;
    logic [22:0] point;

    clear_model();
    length    = pass_length;
    window[0] = number0;
    window[1] = number1;
    base      = 23'($urandom);
    filler    = random_bits();
    for (int p = 0; p < length; p++)
      scalars[p] = random_bits();

    for (int lane = 0; lane < 2; lane++)
      for (int p = 0; p < length; p++) begin
        value = digit(scalars[p], window[lane]);
        if (value != 0) begin
          point  = base + 23'(p);
          bucket = ((value < 0) ? -value : value) - 1;
          expected[lane][p] = make_entry(window[lane], value, point);
          due[lane][p]      = 1'b1;
          bucket_left[lane][bucket]++;
          total[lane]++;
        end
      end
    left[0]     = total[0];
    left[1]     = total[1];
    beats_taken = 0;
    sending     = 1'b1;
    presenting  = 1'b0;
  endfunction

  // ---- drive and observe --------------------------------------------

  typedef enum int {MODE_FUNCTION, MODE_SCAN_IDLE, MODE_SCAN_TRAFFIC} mode_t;

  mode_t mode             = MODE_FUNCTION;
  int    ready_percent [2] = '{100, 100};

  // Inputs for the coming edge, set just after the falling edge
  function automatic void drive();
    scan_in = 8'($urandom);

    if (mode == MODE_SCAN_IDLE) begin
      s_axis_tvalid = 1'b0;
      lane_ready    = 2'b00;
      return;
    end
    if (mode == MODE_SCAN_TRAFFIC) begin
      s_axis_tdata  = random_bits();
      s_axis_tuser  = 1'($urandom);
      s_axis_tvalid = 1'($urandom);
      lane_ready    = 2'($urandom);
      return;
    end

    if (sending && !presenting)
      presenting = ($urandom_range(99) >= gap_percent);
    if (presenting) begin
      s_axis_tdata  = beat(beats_taken);
      s_axis_tuser  = (beats_taken == 0) ? 1'b1 : 1'($urandom);
      s_axis_tvalid = 1'b1;
    end
    else begin
      s_axis_tdata  = random_bits();
      s_axis_tuser  = 1'($urandom);
      s_axis_tvalid = 1'b0;
    end
    for (int lane = 0; lane < 2; lane++)
      lane_ready[lane] = ($urandom_range(99) < ready_percent[lane]);
  endfunction

  bit          checking       = 1'b0;
  int          reset_edges    = 0;
  int          release_edges  = 0;
  bit          awaiting_ready = 1'b0;
  bit          holding [2]    = '{1'b0, 1'b0};
  logic [40:0] held [2];

  function automatic void check_lane(int lane, logic valid, logic ready, logic last, logic [39:0] data);
    logic [22:0] position;
    int          bucket;
    bit          want_last;
    longint      gap;

    if ($isunknown(valid)) begin
      fail($sformatf("m_axis%0d_tvalid unknown", lane));
      return;
    end
    if (!(valid && !ready))
      counted[lane]++;

    if (holding[lane] && (!valid || {last, data} !== held[lane]))
      fail($sformatf("m_axis%0d entry withdrawn or changed before its transfer", lane));
    holding[lane] = valid && !ready;
    held[lane]    = {last, data};
    if (!valid)
      return;

    if (!draining[lane] || left[lane] == 0) begin
      fail($sformatf("m_axis%0d_tvalid with no entry due (%h)", lane, data));
      return;
    end
    // Apart, since Icarus finds unknown bits in a concatenation of arguments
    if ($isunknown(last) || $isunknown(data)) begin
      fail($sformatf("m_axis%0d entry unknown (tlast %b, tdata %h)", lane, last, data));
      return;
    end
    if (!ready)
      return;

    position = data[22:0] - base;
    if (position >= 23'(length) || !due[lane][position]) begin
      fail($sformatf("m_axis%0d entry %h not due", lane, data));
      return;
    end
    if (data !== expected[lane][position]) begin
      fail($sformatf("m_axis%0d entry %h, expected %h", lane, data, expected[lane][position]));
      return;
    end

    bucket = data[33:23];
    due[lane][position] = 1'b0;
    left[lane]--;
    bucket_left[lane][bucket]--;
    want_last = (bucket_left[lane][bucket] == 0);
    if (last !== want_last)
      fail($sformatf("m_axis%0d tlast %b on entry %h, expected %b", lane, last, data, want_last));

    gap = counted[lane] - bucket_counted[lane][bucket];
    if (bucket_sent[lane][bucket] && gap < SPACING)
      fail($sformatf("m_axis%0d bucket %0d sent again after %0d counted cycles", lane, bucket, gap));
    bucket_sent[lane][bucket]    = 1'b1;
    bucket_counted[lane][bucket] = counted[lane];
    entries_checked++;
  endfunction

  // What the coming edge samples
  function automatic void observe();
    cycle++;

    // The first reset edge may still complete a transfer; from the second
    // one on, no handshake output may be 1 or unknown.
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2 && {s_axis_tready, m_axis1_tvalid, m_axis0_tvalid} !== 3'b000)
        fail($sformatf("reset edge %0d: s_axis_tready %b, tvalid %b%b", reset_edges, s_axis_tready,
                       m_axis1_tvalid, m_axis0_tvalid));
      return;
    end
    if (reset_edges > 0) begin
      if ({s_axis_tready, m_axis1_tvalid, m_axis0_tvalid} !== 3'b000)
        fail($sformatf("release edge: s_axis_tready %b, tvalid %b%b", s_axis_tready,
                       m_axis1_tvalid, m_axis0_tvalid));
      reset_edges    = 0;
      release_edges  = 0;
      awaiting_ready = 1'b1;
      holding        = '{1'b0, 1'b0};
      return;
    end
    if (!checking)
      return;

    release_edges++;
    if ($isunknown(s_axis_tready))
      fail("s_axis_tready unknown");
    if (awaiting_ready) begin
      if (s_axis_tready === 1'b1)
        awaiting_ready = 1'b0;
      else if (release_edges > READY_LIMIT) begin
        fail($sformatf("s_axis_tready still 0 %0d cycles after reset", READY_LIMIT));
        awaiting_ready = 1'b0;
      end
    end

    // Entries become due with the last scalar beat
    if (s_axis_tvalid && s_axis_tready === 1'b1 && presenting) begin
      presenting = 1'b0;
      beats_taken++;
      if (beats_taken == length + 1) begin
        sending  = 1'b0;
        draining = '{1'b1, 1'b1};
      end
    end

    check_lane(0, m_axis0_tvalid, lane_ready[0], m_axis0_tlast, m_axis0_tdata);
    check_lane(1, m_axis1_tvalid, lane_ready[1], m_axis1_tlast, m_axis1_tdata);
  endfunction

  task automatic tick(real period_ns);
    #(period_ns / 2.0);
    observe();
    clk = 1'b1;
    #(period_ns / 2.0);
    clk = 1'b0;
    drive();
  endtask

  // ---- check flags --------------------------------------------------

  // The RTL's own flags that hold its checks off through a scan test. With
  // SCAN_TEST_NO_FLAGS the bench builds against RTL without them.
  function automatic int flags_set();
`ifdef SCAN_TEST_NO_FLAGS
    return -1;
`else
    logic [CHECK_FLAGS-1:0] flags;

    flags = {dut.u_lane0.scan_test, dut.u_lane0.u_count.scan_test, dut.u_lane0.u_prefix.scan_test,
             dut.u_lane0.u_scatter.scan_test, dut.u_lane0.u_streamer.scan_test,
             dut.u_lane1.scan_test, dut.u_lane1.u_count.scan_test, dut.u_lane1.u_prefix.scan_test,
             dut.u_lane1.u_scatter.scan_test, dut.u_lane1.u_streamer.scan_test};
    if ($isunknown(flags))
      return -2;
    return $countones(flags);
`endif
  endfunction

  function automatic void check_flags(int want);
    int set;

    set = flags_set();
    if (set == -2)
      fail("check flags unknown");
    else if (set != -1 && set != want)
      fail($sformatf("%0d of %0d check flags set, expected %0d", set, CHECK_FLAGS, want));
  endfunction

  // ---- sequences ----------------------------------------------------

  task automatic core(int count);
    repeat (count)
      tick(CORE_NS);
  endtask

  // rst_n low from the next edge on; the model and the driver start afresh
  task automatic reset_block(int edges);
    rst_n = 1'b0;
    core(edges);
    rst_n      = 1'b1;
    sending    = 1'b0;
    presenting = 1'b0;
    mode       = MODE_FUNCTION;
    clear_model();
    tick(CORE_NS);
    checking = 1'b1;
    check_flags(0);
  endtask

  task automatic finish(string verdict);
    $display("scan_test: cursors %0d seed %0d: %0d entries checked, %0d edges, %0d failures",
             CURSORS, seed, entries_checked, cycle, failures);
    $display("%s", verdict);
    $finish;
  endtask

  // Waits for every entry of the pass, then for a quiet spell
  task automatic drain_pass(string name);
    longint deadline;
    longint first;

    first    = entries_checked;
    deadline = cycle + 4000 + 40 * length;
    while (sending || left[0] > 0 || left[1] > 0) begin
      if (cycle > deadline) begin
        fail($sformatf("pass not drained: %0d of %0d beats taken, entries due %0d and %0d",
                       beats_taken, length + 1, left[0], left[1]));
        finish("FAIL");
      end
      core(1);
    end
    core(QUIET_CYCLES);
    check_flags(0);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready not back at 1 after the drain");
    $display("scan_test: cursors %0d seed %0d, %-15s windows %2d %2d, %3d scalars, %4d entries checked",
             CURSORS, seed, name, window[0], window[1], length, entries_checked - first);
    if (entries_checked - first != total[0] + total[1])
      fail("entries checked and entries due differ");
  endtask

  task automatic checked_pass(string name, int lowest, int highest);
    step = name;
    start_pass($urandom_range(highest, lowest), any_window(), any_window());
    drain_pass(name);
  endtask

  // Shift at 200 MHz, then one or two capture edges at the core rate,
  // a few times over, and a few functional cycles before the reset
  task automatic scan_test(mode_t scan_mode, output string summary);
    int rounds;
    int shifts;
    int captures;

    checking = 1'b0;
    mode     = scan_mode;
    rounds   = $urandom_range(4, 2);
    summary  = $sformatf("from %0t: shift", $realtime);
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        scan_en  = 1'b0;
        captures = $urandom_range(2, 1);
        core(captures);
        summary  = $sformatf("%s, capture %0d, shift", summary, captures);
      end
      scan_en = 1'b1;
      shifts  = $urandom_range(700, 10);
      repeat (shifts)
        tick(SHIFT_NS);
      check_flags(CHECK_FLAGS);
      summary = $sformatf("%s %0d", summary, shifts);
    end
    scan_en = 1'b0;
    core($urandom_range(8));
    check_flags(CHECK_FLAGS);
  endtask

  task automatic after_scan(string name, string summary);
    int edges;

    edges = $urandom_range(6, 2);
    $display("scan_test: cursors %0d seed %0d, %-15s %s; rst_n 0 for %0d edges",
             CURSORS, seed, name, summary, edges);
    step = {name, " reset"};
    reset_block(edges);
    checked_pass({name, " pass"}, 1, 200);
  endtask

  // ---- run ----------------------------------------------------------

  initial begin
    string  summary;
    int     seed_state;
    int     target;
    longint entries_before;
    longint deadline;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    // $urandom takes its seed by reference, and each build gets its own stream
    seed_state = seed + 1000 * CURSORS;
    void'($urandom(seed_state));
    clear_model();
    entries_checked = 0;
    counted         = '{0, 0};
    drive();

    // Reset from an unknown state, then a pass with both lanes ready
    step = "first reset";
    reset_block($urandom_range(5, 2));
    checked_pass("first pass", 1, 200);

    // Idle scan test
    step = "idle";
    core(IDLE_CYCLES);
    step = "idle scan";
    scan_test(MODE_SCAN_IDLE, summary);
    after_scan("idle scan", summary);

    // Scan test while entries flow, and again while scalars are counted
    for (int round = 0; round < 2; round++) begin
      ready_percent[0] = $urandom_range(95, 40);
      ready_percent[1] = $urandom_range(95, 40);
      gap_percent      = $urandom_range(30);
      step = (round == 0) ? "drain" : "count";
      start_pass($urandom_range(300, 100), $urandom_range(WINDOWS - 2), $urandom_range(WINDOWS - 2));
      deadline = cycle + 4000 + 40 * length;
      if (round == 0) begin
        target         = $urandom_range((total[0] + total[1]) / 2, 1);
        entries_before = entries_checked;
        while (entries_checked - entries_before < target && cycle < deadline)
          core(1);
      end
      else begin
        target = $urandom_range(length, 1);
        while (beats_taken < target && cycle < deadline)
          core(1);
      end
      if (cycle >= deadline) begin
        fail("the pass did not reach the point of the scan test");
        finish("FAIL");
      end
      step = {step, " scan"};
      scan_test(MODE_SCAN_TRAFFIC, summary);
      after_scan(round == 0 ? "drain scan" : "count scan", summary);
    end

    finish(failures == 0 ? "PASS" : "FAIL");
  end

endmodule
