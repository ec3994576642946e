// ----------------------------------------------------------------------
// bsf_prefix.sv: bucket counts to start offsets and cursor regions
// ----------------------------------------------------------------------

module bsf_prefix #(
  parameter int CURSORS     = 64,
  parameter int CURSOR_BITS = $clog2(CURSORS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,
  input  logic                   parity,
  input  logic                   pass_start,
  input  logic                   entry,
  input  logic                   start,

  input  logic [1:0][63:0]       bank_word,
  output logic                   read,
  output logic                   write,
  output logic [7:0]             address,
  output logic [1:0][63:0]       write_data,

  output logic                   region_write,
  output logic [CURSOR_BITS-1:0] region_index,
  output logic [11:0]            region_start,

  output logic [11:0]            entries,
  output logic [CURSOR_BITS:0]   regions,
  output logic                   done
);

  // A step holds a credit for seven cycles or more, and three more for
  // each region that starts in it. With both scan registers full, the
  // queue ahead of them holds at most CREDITS - 2 steps.
  localparam int CREDITS    = 6;
  localparam int FIFO_DEPTH = CREDITS - 2;

  // ----------------------------------------------------------------------
  // Entries and region size
  // ----------------------------------------------------------------------

  // The region size floor(E / CURSORS) is kept as a quotient and remainder
  // that follow every entry, so no divider is needed.
  logic [11:0]            quotient;
  logic [CURSOR_BITS-1:0] remainder;

  always_ff @(posedge clk)
    if (reset | pass_start) begin
      entries   <= '0;
      quotient  <= '0;
      remainder <= '0;
    end
    else if (entry) begin
      entries <= entries + 12'd1;
      if (remainder == CURSOR_BITS'(CURSORS - 1)) begin
        remainder <= '0;
        quotient  <= quotient + 12'd1;
      end
      else
        remainder <= remainder + 1'b1;
    end

  // ----------------------------------------------------------------------
  // Word walk
  // ----------------------------------------------------------------------

  // Reads go out on even cycles of the walk and their writes five cycles
  // later, so the two never meet on a bank port. A step holds a credit from
  // its read until the region scan releases it.
  logic       walking;
  logic       read_phase;
  logic [7:0] read_word;
  logic [5:1] step_valid;
  logic [7:0] step_word [5:1];
  logic [2:0] occupancy;
  logic       scan_release;

  assign read = walking & read_phase & (occupancy < 3'(CREDITS));

  // The word counter is reset as well as cleared on start. Synthesis can
  // build its clear as Q & ~Q, which a four-state netlist simulation keeps
  // unknown when the counter has never been written.
  always_ff @(posedge clk)
    if (reset) begin
      walking    <= 1'b0;
      read_phase <= 1'b0;
      read_word  <= '0;
      step_valid <= '0;
      occupancy  <= '0;
    end
    else begin
      if (start) begin
        walking    <= 1'b1;
        read_phase <= 1'b1;
        read_word  <= '0;
      end
      else begin
        read_phase <= ~read_phase;
        if (read) begin
          read_word <= read_word + 8'd1;
          if (read_word == 8'd255)
            walking <= 1'b0;
        end
      end
      step_valid <= {step_valid[4:1], read};
      occupancy  <= occupancy + 3'(read) - 3'(scan_release);
    end

  always_ff @(posedge clk) begin
    step_word[1] <= read_word;
    for (int stage = 2; stage <= 5; stage++)
      step_word[stage] <= step_word[stage-1];
  end

  // ----------------------------------------------------------------------
  // Stage 3: partial sums within each half word
  // ----------------------------------------------------------------------

  // Buckets 8w+j: even j in the even bank, odd j in the odd bank. The count
  // path clears fields of the other parity as it loads the word.
  logic [7:0][11:0] counts;
  logic [7:0]       flags;

  for (genvar bucket = 0; bucket < 8; bucket++) begin : g_count
    logic [15:0] field;

    assign field          = bank_word[bucket % 2][16*(bucket / 2) +: 16];
    assign counts[bucket] = field[11:0];
    assign flags[bucket]  = ^field[15:12];
  end

  // The parity and first-write flags are not needed here
  logic unused_flags;

  assign unused_flags = ^flags;

  // Two adder levels here and one in stage 4, so that no stage carries
  // more than two chained adders
  logic [4:1][11:0] low;
  logic [4:1][11:0] high;
  logic [11:0]      pair01;
  logic [11:0]      pair45;

  assign pair01 = counts[0] + counts[1];
  assign pair45 = counts[4] + counts[5];

  always_ff @(posedge clk)
    if (step_valid[3]) begin
      low[1]  <= counts[0];
      low[2]  <= pair01;
      low[3]  <= pair01 + counts[2];
      low[4]  <= pair01 + (counts[2] + counts[3]);
      high[1] <= counts[4];
      high[2] <= pair45;
      high[3] <= pair45 + counts[6];
      high[4] <= pair45 + (counts[6] + counts[7]);
    end

  // ----------------------------------------------------------------------
  // Stage 4: start offsets
  // ----------------------------------------------------------------------

  // The upper half adds the running sum and the lower half's total in
  // carry-save form ahead of its one carry-propagate adder
  logic [11:0]      running;
  logic [11:0]      next_running;
  logic [7:0][11:0] offset;
  logic [4:1][11:0] base_sum;
  logic [4:1][11:0] base_carry;

  for (genvar bucket = 1; bucket <= 4; bucket++) begin : g_carry_save
    assign base_sum[bucket]   = running ^ low[4] ^ high[bucket];
    assign base_carry[bucket] = {(running[10:0] & low[4][10:0]) | (running[10:0] & high[bucket][10:0]) | (low[4][10:0] & high[bucket][10:0]), 1'b0};
  end

  assign next_running = base_sum[4] + base_carry[4];

  always_ff @(posedge clk)
    if (start)
      running <= '0;
    else if (step_valid[4])
      running <= next_running;

  always_ff @(posedge clk)
    if (step_valid[4]) begin
      offset[0] <= running;
      for (int bucket = 1; bucket <= 3; bucket++)
        offset[bucket] <= running + low[bucket];
      offset[4] <= running + low[4];
      for (int bucket = 5; bucket <= 7; bucket++)
        offset[bucket] <= base_sum[bucket-4] + base_carry[bucket-4];
    end

  // ----------------------------------------------------------------------
  // Stage 5: write back
  // ----------------------------------------------------------------------

  assign write   = step_valid[5];
  assign address = read ? read_word : step_word[5];

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign write_data[0][16*field +: 16] = {parity, 3'b000, offset[2*field]};
    assign write_data[1][16*field +: 16] = {parity, 3'b000, offset[2*field+1]};
  end

  // ----------------------------------------------------------------------
  // Region scan
  // ----------------------------------------------------------------------

  // The queue shifts toward entry 0, so a scan register loads from a fixed
  // entry
  logic [7:0][11:0] fifo_offset [FIFO_DEPTH];
  logic [2:0]       fifo_count;
  logic [2:0]       fifo_slot;
  logic             fifo_pop;

  assign fifo_slot = fifo_pop ? fifo_count - 3'd1 : fifo_count;

  always_ff @(posedge clk)
    for (int slot = 0; slot < FIFO_DEPTH; slot++)
      if (step_valid[5] & (fifo_slot == 3'(slot)))
        fifo_offset[slot] <= offset;
      else if (fifo_pop & (slot < FIFO_DEPTH - 1))
        fifo_offset[slot] <= fifo_offset[slot+1];

  always_ff @(posedge clk)
    if (reset | start)
      fifo_count <= '0;
    else
      fifo_count <= fifo_count + 3'(step_valid[5]) - 3'(fifo_pop);

  // Two scan registers take turns. The next step loads into the idle one,
  // so the load never waits for the scan result.
  logic [1:0]             buffer_valid;
  logic [7:0][11:0]       buffer_offset [2];
  logic                   current;
  logic                   target;
  logic                   scan_valid;
  logic [7:0]             scan_mask;

  assign target   = buffer_valid[current] ? ~current : current;
  assign fifo_pop = (fifo_count != 3'd0) & ~buffer_valid[target];

  always_ff @(posedge clk)
    for (int buffer = 0; buffer < 2; buffer++)
      if (fifo_pop & (target == buffer[0]))
        buffer_offset[buffer] <= fifo_offset[0];

  always_ff @(posedge clk)
    if (reset | start) begin
      buffer_valid <= '0;
      current      <= 1'b0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++)
        if (fifo_pop & (target == buffer[0]))
          buffer_valid[buffer] <= 1'b1;
        else if (scan_release & (current == buffer[0]))
          buffer_valid[buffer] <= 1'b0;
      if (scan_release)
        current <= ~current;
    end

  assign scan_valid = buffer_valid[current];

  // A new region starts at the first unscanned bucket whose start offset
  // lies more than the region size above the current region's start. The
  // compares against the threshold are registered, so a region start takes
  // a scan cycle, an update cycle that moves the threshold and a refresh
  // cycle that compares again, and a step without a start takes one cycle.
  logic [12:0]            threshold;
  logic [CURSOR_BITS-1:0] region;
  logic                   region_full;
  logic [7:0]             above [2];
  logic [7:0]             buffer_above [2];
  logic [7:0][11:0]       scan_offset;
  logic [7:0]             head_above;
  logic                   compare;
  logic                   update;
  logic                   refresh;
  logic [7:0]             candidate;
  logic [7:0]             below;
  logic                   seen;
  logic                   found;
  logic [7:0]             first;
  logic [7:0]             after_first;
  logic [11:0]            found_offset;
  logic [12:0]            found_limit;

  for (genvar bucket = 0; bucket < 8; bucket++) begin : g_compare
    assign head_above[bucket]      = {1'b0, fifo_offset[0][bucket]} > threshold;
    assign buffer_above[0][bucket] = {1'b0, buffer_offset[0][bucket]} > threshold;
    assign buffer_above[1][bucket] = {1'b0, buffer_offset[1][bucket]} > threshold;
  end

  // A step loaded while the threshold moves is compared again in the
  // refresh cycle with the other scan register
  always_ff @(posedge clk)
    for (int buffer = 0; buffer < 2; buffer++)
      if (fifo_pop & (target == buffer[0]))
        above[buffer] <= head_above;
      else if (refresh)
        above[buffer] <= buffer_above[buffer];

  always_comb begin
    compare   = scan_valid & ~update & ~refresh;
    candidate = scan_mask & above[current];
    seen      = 1'b0;
    for (int bucket = 0; bucket < 8; bucket++) begin
      below[bucket] = seen;
      seen          = seen | candidate[bucket];
    end
    found = compare & (|candidate) & ~region_full;
  end

  assign scan_release = update ? first[7] : compare & ~found;

  always_ff @(posedge clk)
    if (reset | start) begin
      update  <= 1'b0;
      refresh <= 1'b0;
    end
    else begin
      update  <= found;
      refresh <= update;
    end

  always_ff @(posedge clk)
    if (found) begin
      first       <= candidate & ~below;
      after_first <= below;
    end

  assign scan_offset = buffer_offset[current];

  always_comb begin
    found_offset = '0;
    for (int bucket = 0; bucket < 8; bucket++)
      found_offset = found_offset | (scan_offset[bucket] & {12{first[bucket]}});
  end

  assign found_limit = {1'b0, found_offset} + {1'b0, quotient};

  always_ff @(posedge clk)
    if (start | scan_release)
      scan_mask <= '1;
    else if (update)
      scan_mask <= after_first;

  always_ff @(posedge clk)
    if (reset)
      region_write <= 1'b0;
    else
      region_write <= start | update;

  always_ff @(posedge clk)
    if (start) begin
      region       <= '0;
      region_full  <= 1'b0;
      region_index <= '0;
      region_start <= '0;
      threshold    <= {1'b0, quotient};
    end
    else if (update) begin
      region       <= region + 1'b1;
      region_full  <= region == CURSOR_BITS'(CURSORS - 2);
      region_index <= region + 1'b1;
      region_start <= found_offset;
      threshold    <= found_limit;
    end

  // ----------------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------------

  always_ff @(posedge clk)
    if (reset | start)
      done <= 1'b0;
    else
      done <= ~walking & (occupancy == 3'd0);

  assign regions = (entries != 12'd0) ? {1'b0, region} + 1'b1 : '0;

  // Simulation only: a scan test leaves the state undefined until the next
  // reset (Lunette-BSF interface, section 6), so the checks stay off from the
  // first edge with scan_en at 1 until rst_n is next 0. Synthesis removes the
  // checks, and with them this flag, which then drives nothing.
  logic scan_test = 1'b0;

  always_ff @(posedge clk)
    if (port_reset)
      scan_test <= 1'b0;
    else if (scan_en)
      scan_test <= 1'b1;

  always_ff @(posedge clk)
    if (!(reset | port_reset | scan_en | scan_test)) begin
      assert (!(read & write));
      assert (!(step_valid[5] & (fifo_count == 3'(FIFO_DEPTH))));
    end

endmodule
