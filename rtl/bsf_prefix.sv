// ----------------------------------------------------------------------
// bsf_prefix.sv: bucket counts to start offsets and cursor regions
// ----------------------------------------------------------------------

module bsf_prefix #(
  parameter int CURSORS     = 64,
  parameter int CURSOR_BITS = $clog2(CURSORS)
) (
  input  logic                   clk,
  input  logic                   reset,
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

  localparam int CREDITS = 4;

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
  // later, so the two never meet on a bank port.
  logic       walking;
  logic       read_phase;
  logic [7:0] read_word;
  logic [5:1] step_valid;
  logic [7:0] step_word [5:1];
  logic [2:0] in_flight;
  logic [2:0] fifo_count;

  assign in_flight = 3'(step_valid[1]) + 3'(step_valid[2]) + 3'(step_valid[3]) + 3'(step_valid[4]) + 3'(step_valid[5]);
  assign read      = walking & read_phase & ((in_flight + fifo_count) < 3'(CREDITS));

  always_ff @(posedge clk)
    if (reset) begin
      walking    <= 1'b0;
      read_phase <= 1'b0;
      step_valid <= '0;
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
    end

  always_ff @(posedge clk) begin
    step_word[1] <= read_word;
    for (int stage = 2; stage <= 5; stage++)
      step_word[stage] <= step_word[stage-1];
  end

  // ----------------------------------------------------------------------
  // Stage 3: partial sums of the eight counts
  // ----------------------------------------------------------------------

  // Buckets 8w+j: even j in the even bank, odd j in the odd bank
  logic [7:0][11:0] counts;
  logic [8:1][11:0] partial;

  logic [7:0] flags;

  for (genvar bucket = 0; bucket < 8; bucket++) begin : g_count
    logic [15:0] field;

    assign field          = bank_word[bucket % 2][16*(bucket / 2) +: 16];
    assign counts[bucket] = (field[15] == parity) ? field[11:0] : 12'd0;
    assign flags[bucket]  = ^field[14:12];
  end

  // The first-write flags are not needed here
  logic unused_flags;

  assign unused_flags = ^flags;

  // Three adder levels, as a Sklansky tree
  logic [11:0] pair01;
  logic [11:0] pair23;
  logic [11:0] pair45;
  logic [11:0] pair67;
  logic [11:0] quad0123;

  assign pair01   = counts[0] + counts[1];
  assign pair23   = counts[2] + counts[3];
  assign pair45   = counts[4] + counts[5];
  assign pair67   = counts[6] + counts[7];
  assign quad0123 = pair01 + pair23;

  always_ff @(posedge clk)
    if (step_valid[3]) begin
      partial[1] <= counts[0];
      partial[2] <= pair01;
      partial[3] <= pair01 + counts[2];
      partial[4] <= quad0123;
      partial[5] <= quad0123 + counts[4];
      partial[6] <= quad0123 + pair45;
      partial[7] <= quad0123 + (pair45 + counts[6]);
      partial[8] <= quad0123 + (pair45 + pair67);
    end

  // ----------------------------------------------------------------------
  // Stage 4: start offsets
  // ----------------------------------------------------------------------

  logic [11:0]      running;
  logic [7:0][11:0] offset;

  always_ff @(posedge clk)
    if (start)
      running <= '0;
    else if (step_valid[4])
      running <= running + partial[8];

  always_ff @(posedge clk)
    if (step_valid[4]) begin
      offset[0] <= running;
      for (int bucket = 1; bucket < 8; bucket++)
        offset[bucket] <= running + partial[bucket];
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

  logic [7:0][11:0] fifo [CREDITS];
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic             fifo_pop;

  always_ff @(posedge clk)
    if (step_valid[5])
      fifo[fifo_tail] <= offset;

  always_ff @(posedge clk)
    if (reset) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end
    else begin
      if (step_valid[5])
        fifo_tail <= fifo_tail + 2'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + 3'(step_valid[5]) - 3'(fifo_pop);
    end

  // A new region starts at the first bucket past the scan point whose start
  // offset lies more than the region size above the current region's start.
  logic [7:0][11:0]       scan_offset;
  logic [2:0]             scan_from;
  logic [12:0]            threshold;
  logic [CURSOR_BITS-1:0] region;
  logic [7:0]             candidate;
  logic                   found;
  logic [2:0]             found_bucket;
  logic                   scan_valid;

  assign scan_valid  = fifo_count != 3'd0;
  assign scan_offset = fifo[fifo_head];

  always_comb begin
    for (int bucket = 0; bucket < 8; bucket++)
      candidate[bucket] = (3'(bucket) >= scan_from) & ({1'b0, scan_offset[bucket]} > threshold);
    found        = scan_valid & (|candidate) & (region != CURSOR_BITS'(CURSORS - 1));
    found_bucket = '0;
    for (int bucket = 7; bucket >= 0; bucket--)
      if (candidate[bucket])
        found_bucket = 3'(bucket);
  end

  assign fifo_pop = scan_valid & (~found | (found_bucket == 3'd7));

  always_ff @(posedge clk)
    if (reset)
      region_write <= 1'b0;
    else
      region_write <= start | found;

  always_ff @(posedge clk)
    if (start) begin
      region       <= '0;
      region_index <= '0;
      region_start <= '0;
      threshold    <= {1'b0, quotient};
      scan_from    <= '0;
    end
    else if (found) begin
      region       <= region + 1'b1;
      region_index <= region + 1'b1;
      region_start <= scan_offset[found_bucket];
      threshold    <= {1'b0, scan_offset[found_bucket]} + {1'b0, quotient};
      scan_from    <= found_bucket + 3'd1;
    end
    else if (fifo_pop)
      scan_from <= '0;

  // ----------------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------------

  always_ff @(posedge clk)
    if (reset | start)
      done <= 1'b0;
    else
      done <= ~walking & (step_valid == '0) & ~scan_valid;

  assign regions = (entries != 12'd0) ? {1'b0, region} + 1'b1 : '0;

  always_ff @(posedge clk)
    if (!reset)
      assert (!(read & write));

endmodule
