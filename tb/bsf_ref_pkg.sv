// ----------------------------------------------------------------------
// bsf_ref_pkg.sv: reference model and lane scoreboard
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package bsf_ref_pkg;

  // ---- sizes ---------------------------------------------------------

  localparam int WINDOWS      = 22;
  localparam int BUCKETS      = 2048;
  localparam int MAX_LENGTH   = 2048;
  localparam int SPACING      = 48;
  localparam int POINT_SPAN   = 1 << 23;

  // Cursors per lane, the design's CURSORS parameter as built.  The cursor
  // sweep and the round-robin check depend on it.
  localparam int CURSORS      = 48;

  // The round-robin check stands only while this many cursors still have
  // entries, because a cursor's flag returns five cycles after its pick.
  localparam int ROBIN_MIN    = 6;

  typedef bit [254:0] scalar_t;
  typedef bit [39:0]  entry_t;

  typedef struct {
    int        window0;
    int        window1;
    int        length;
    bit [22:0] base;
  } pass_config_t;

  // ---- configuration beat --------------------------------------------

  // Bits outside the fields come from filler, because the block must
  // ignore them.
  function automatic bit [255:0] config_beat(int window0, int window1, int length,
                                             bit [22:0] base, bit [255:0] filler);
    bit [255:0] beat;

    beat        = filler;
    beat[4:0]   = window0[4:0];
    beat[12:8]  = window1[4:0];
    beat[26:16] = 11'(length - 1);
    beat[54:32] = base;
    return beat;
  endfunction

  function automatic pass_config_t decode_config(bit [255:0] beat);
    pass_config_t cfg;

    cfg.window0 = int'(beat[4:0]);
    cfg.window1 = int'(beat[12:8]);
    cfg.length  = int'(beat[26:16]) + 1;
    cfg.base    = beat[54:32];
    return cfg;
  endfunction

  // ---- recoding ------------------------------------------------------

  function automatic void recode(scalar_t scalar, output int digits[WINDOWS]);
    bit [263:0] wide;
    int         carry;
    int         value;

    wide  = {9'b0, scalar};
    carry = 0;
    for (int i = 0; i < WINDOWS; i++) begin
      value = int'(wide[12*i +: 12]) + carry;
      if (value >= 2048) begin
        digits[i] = value - 4096;
        carry     = 1;
      end else begin
        digits[i] = value;
        carry     = 0;
      end
    end
  endfunction

  function automatic int digit(scalar_t scalar, int window);
    int digits[WINDOWS];

    if (window >= WINDOWS)
      return 0;
    recode(scalar, digits);
    return digits[window];
  endfunction

  // Builds the scalar whose recoding is the given digit vector.  Every
  // digit must lie in -2048 to 2047 and digits[21] in 1 to 7.
  function automatic scalar_t compose(int digits[WINDOWS]);
    logic signed [263:0] sum;
    logic signed [263:0] term;

    sum = '0;
    for (int i = 0; i < WINDOWS; i++) begin
      term = 264'(signed'(digits[i]));
      sum  = sum + (term <<< (12 * i));
    end
    return scalar_t'(sum);
  endfunction

  // ---- entries -------------------------------------------------------

  function automatic entry_t make_entry(int window, int value, bit [22:0] point);
    entry_t entry;
    int     magnitude;

    magnitude      = (value < 0) ? -value : value;
    entry[22:0]    = point;
    entry[33:23]   = 11'(magnitude - 1);
    entry[34]      = (value < 0);
    entry[39:35]   = window[4:0];
    return entry;
  endfunction

  function automatic string describe(entry_t entry);
    return $sformatf("{window %0d, sign %0d, bucket %0d, point %0d}",
                     entry[39:35], entry[34], entry[33:23], entry[22:0]);
  endfunction

  // ---- expected entries of one lane in one pass ----------------------

  class lane_pass;
    int        id;
    int        window;
    bit [22:0] base;
    entry_t    expected[int];
    int        bucket_left[int];
    bit        taken[int];
    int        region_of[int];
    int        region_left[CURSORS];
    int        last_region;
    bit        singles;

    function new(int id, int window, bit [22:0] base);
      this.id          = id;
      this.window      = window;
      this.base        = base;
      this.last_region = -1;
    endfunction

    function void add(int position, scalar_t scalar);
      int        value;
      bit [22:0] point;
      int        bucket;

      value = digit(scalar, window);
      if (value == 0)
        return;
      point  = base + 23'(position);
      bucket = ((value < 0) ? -value : value) - 1;
      expected[int'(point)] = make_entry(window, value, point);
      if (bucket_left.exists(bucket))
        bucket_left[bucket]++;
      else
        bucket_left[bucket] = 1;
    endfunction

    function int left();
      return expected.num();
    endfunction

    function int bucket_count();
      return bucket_left.num();
    endfunction

    // Buckets in increasing order, and a new region once the current one
    // holds more than floor(E / CURSORS) entries, up to the last cursor
    function void map_regions();
      int threshold;
      int region;
      int held;

      threshold = left() / CURSORS;
      region    = 0;
      held      = 0;
      singles   = 1'b1;
      foreach (region_left[r])
        region_left[r] = 0;
      foreach (bucket_left[bucket]) begin
        if (held > threshold && region < CURSORS - 1) begin
          region++;
          held = 0;
        end
        region_of[bucket]    = region;
        region_left[region] += bucket_left[bucket];
        held                += bucket_left[bucket];
        if (bucket_left[bucket] != 1)
          singles = 1'b0;
      end
    endfunction

    function int regions_left();
      int count;

      count = 0;
      foreach (region_left[r])
        if (region_left[r] > 0)
          count++;
      return count;
    endfunction

    function int next_region(int region);
      for (int step = 1; step <= CURSORS; step++)
        if (region_left[(region + step) % CURSORS] > 0)
          return (region + step) % CURSORS;
      return -1;
    endfunction
  endclass

  function automatic lane_pass expected_lane(int id, int window, bit [22:0] base,
                                             const ref scalar_t scalars[$]);
    lane_pass pass;

    pass = new(id, window, base);
    foreach (scalars[p])
      pass.add(p, scalars[p]);
    pass.map_regions();
    return pass;
  endfunction

  // ---- lane scoreboard -----------------------------------------------

  // Passes are held in arrival order and a lane must empty the oldest
  // before it sends anything of the next.
  class lane_scoreboard;
    int       lane;
    lane_pass passes[$];
    int       matched;
    int       in_order;

    function new(int lane);
      this.lane     = lane;
      this.matched  = 0;
      this.in_order = 0;
    endfunction

    function void push(lane_pass pass);
      passes.push_back(pass);
      drop_finished();
    endfunction

    function void drop_finished();
      while (passes.size() > 0 && passes[0].left() == 0)
        void'(passes.pop_front());
    endfunction

    function void clear();
      passes.delete();
    endfunction

    function int pending();
      int total;

      total = 0;
      foreach (passes[i])
        total += passes[i].left();
      return total;
    endfunction

    // Returns an empty string when the entry is due, else the reason.
    function string take(entry_t entry, bit last, output int pass_id);
      lane_pass head;
      int       point;
      int       bucket;
      int       region;
      int       expected_region;
      bit       want_last;
      string    problem;

      pass_id = -1;
      if (passes.size() == 0)
        return $sformatf("entry %s with no entry due", describe(entry));

      head    = passes[0];
      pass_id = head.id;
      point   = int'(entry[22:0]);
      bucket  = int'(entry[33:23]);

      if (!head.expected.exists(point)) begin
        if (head.taken.exists(point))
          return $sformatf("duplicate entry %s in pass %0d", describe(entry), head.id);
        for (int i = 1; i < passes.size(); i++)
          if (passes[i].expected.exists(point) && passes[i].expected[point] == entry)
            return $sformatf("entry %s of pass %0d before pass %0d has finished (%0d left)",
                             describe(entry), passes[i].id, head.id, head.left());
        return $sformatf("entry %s not expected in pass %0d", describe(entry), head.id);
      end

      if (head.expected[point] != entry)
        return $sformatf("entry %s in pass %0d, expected %s", describe(entry), head.id,
                         describe(head.expected[point]));

      // Round-robin order where no cursor is ever on hold
      problem = "";
      region  = head.region_of[bucket];
      if (head.singles && head.last_region >= 0 && head.regions_left() >= ROBIN_MIN) begin
        expected_region = head.next_region(head.last_region);
        in_order++;
        if (region != expected_region)
          problem = $sformatf("entry %s of pass %0d from cursor %0d after cursor %0d, expected cursor %0d",
                              describe(entry), head.id, region, head.last_region, expected_region);
      end
      head.region_left[region]--;
      head.last_region = region;

      head.expected.delete(point);
      head.taken[point] = 1'b1;
      head.bucket_left[bucket]--;
      want_last = (head.bucket_left[bucket] == 0);
      matched++;
      drop_finished();

      if (last != want_last)
        return $sformatf("tlast %0d on entry %s of pass %0d, expected %0d", last,
                         describe(entry), head.id, want_last);
      return problem;
    endfunction
  endclass

endpackage
