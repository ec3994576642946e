// ----------------------------------------------------------------------
// bsf_streamer.sv: cursor drain of the index list to one lane
// ----------------------------------------------------------------------

module bsf_streamer #(
  parameter  int CURSORS     = 64,
  localparam int CURSOR_BITS = $clog2(CURSORS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  input  logic                   region_write,
  input  logic [CURSOR_BITS-1:0] region_index,
  input  logic [11:0]            region_start,

  input  logic                   drain_load,
  input  logic [4:0]             pass_window,
  input  logic [22:0]            pass_base,
  input  logic [11:0]            pass_entries,
  input  logic [CURSOR_BITS:0]   pass_regions,
  output logic                   drain_busy,

  output logic                   list_read,
  output logic [10:0]            list_address,
  input  logic [38:0]            list_data,

  output logic [39:0]            m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int SPACING     = 48;
  localparam int HOLD_LIMIT  = SPACING - 2;
  localparam int PICK_LIMIT  = SPACING - 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [CURSOR_BITS-1:0] cursor;
    logic                   first;
    logic                   sign;
    logic [10:0]            bucket;
    logic [10:0]            position;
  } entry_t;

  // ----------------------------------------------------------------------
  // Pipeline registers shared with the cursors
  // ----------------------------------------------------------------------

  // Pick
  logic [CURSORS-1:0]     picked;
  logic                   picked_valid;

  // Address stage, also the pointer write-back
  logic [CURSOR_BITS-1:0] read_cursor;

  // Data stage
  logic                   data_valid;
  logic [CURSOR_BITS-1:0] data_cursor;

  // First flag of the returned word
  logic                   return_valid;
  logic                   return_first;
  logic [CURSOR_BITS-1:0] return_cursor;

  // Output register
  logic [CURSOR_BITS-1:0] output_cursor;

  // ----------------------------------------------------------------------
  // Port handshake and counted cycles
  // ----------------------------------------------------------------------

  logic transfer;
  logic counted;

  assign transfer = m_axis_tvalid & m_axis_tready;
  assign counted  = ~m_axis_tvalid | m_axis_tready;

  // Gap between passes
  logic [5:0] quiet_count;
  logic       pass_open;
  logic       pick_gate;

  // Reset keeps the count defined in four-state simulation, where no
  // transfer would ever clear it
  always_ff @(posedge clk) begin
    if (reset)
      quiet_count <= '0;
    else if (transfer)
      quiet_count <= '0;
    else if (counted && quiet_count < 6'(PICK_LIMIT))
      quiet_count <= quiet_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (drain_load)
      pass_open <= 1'b0;
    else if (quiet_count == 6'(PICK_LIMIT))
      pass_open <= 1'b1;
  end

  // The output register stays empty from the last transfer of a pass to the
  // first load of the next, so every cycle of the gap is counted. The first
  // pick therefore needs no check at the queue head.
  assign pick_gate = pass_open || quiet_count == 6'(PICK_LIMIT);

  // ----------------------------------------------------------------------
  // Hold timeline
  // ----------------------------------------------------------------------

  // Stage i holds the cursor whose entry without the first flag left i
  // counted cycles ago. The timeline only shifts on counted cycles.
  logic                   line_clock;
  logic [HOLD_LIMIT-1:0]  line_valid;
  logic [CURSOR_BITS-1:0] line_cursor [HOLD_LIMIT];
  logic                   pick_tap;
  logic                   settle_tap;

  bsf_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (counted),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (reset)
      line_valid <= '0;
    else
      line_valid <= {line_valid[HOLD_LIMIT-2:0], transfer && !m_axis_tlast};
    line_cursor[0] <= output_cursor;
    for (int i = 1; i < HOLD_LIMIT; i++)
      line_cursor[i] <= line_cursor[i - 1];
  end

  assign pick_tap   = counted && line_valid[PICK_LIMIT-1];
  assign settle_tap = counted && line_valid[HOLD_LIMIT-1];

  // ----------------------------------------------------------------------
  // Pass record
  // ----------------------------------------------------------------------

  logic        record_clock;
  logic [4:0]  window;
  logic [22:0] base;

  bsf_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (drain_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    window <= pass_window;
    base   <= pass_base;
  end

  // ----------------------------------------------------------------------
  // Region table
  // ----------------------------------------------------------------------

  logic [11:0] region_table [CURSORS];

  for (genvar k = 0; k < CURSORS; k++) begin : g_region
    logic        entry_clock;
    logic [11:0] start;

    bsf_clock_gate u_gate (
      .clk       (clk),
      .enable    (region_write && region_index == CURSOR_BITS'(k)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock)
      start <= region_start;

    assign region_table[k] = start;
  end

  // ----------------------------------------------------------------------
  // Cursors
  // ----------------------------------------------------------------------

  logic [11:0]        cursor_top [CURSORS];
  logic [CURSORS-1:0] cursor_nonempty;
  logic [CURSORS-1:0] cursor_waiting;
  logic [CURSORS-1:0] cursor_settling;
  logic [CURSORS-1:0] eligible;

  for (genvar k = 0; k < CURSORS; k++) begin : g_cursor
    logic        bounds_clock;
    logic [11:0] top;
    logic [11:0] bottom;
    logic        nonempty;

    // Bounds at drain_load
    logic [11:0] load_top;
    logic        load_used;

    if (k == CURSORS - 1) begin : g_last
      assign load_top = pass_entries;
    end else begin : g_inner
      assign load_top = (pass_regions == (CURSOR_BITS + 1)'(k + 1)) ? pass_entries : region_table[k + 1];
    end

    assign load_used = pass_regions > (CURSOR_BITS + 1)'(k);

    // Top and bottom, written at drain_load and by the pointer write-back
    logic        write_back;
    logic [11:0] next_top;
    logic [11:0] next_bottom;

    assign write_back  = list_read && read_cursor == CURSOR_BITS'(k);
    assign next_top    = drain_load ? load_top : {1'b0, list_address};
    assign next_bottom = drain_load ? region_table[k] : bottom;

    bsf_clock_gate u_bounds_gate (
      .clk       (clk),
      .enable    (drain_load | write_back),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (bounds_clock)
    );

    always_ff @(posedge bounds_clock) begin
      top    <= next_top;
      bottom <= next_bottom;
      if (reset)
        nonempty <= 1'b0;
      else
        nonempty <= (load_used || !drain_load) && next_top != next_bottom;
    end

    // Same-bucket hold
    logic waiting;
    logic settling;
    logic status_clock;
    logic release_hold;
    logic restart_hold;
    logic settle_hold;

    assign release_hold = (return_valid && return_first && return_cursor == CURSOR_BITS'(k))
                       || (pick_tap && line_cursor[PICK_LIMIT-1] == CURSOR_BITS'(k));
    assign restart_hold = transfer && !m_axis_tlast && output_cursor == CURSOR_BITS'(k);
    assign settle_hold  = settle_tap && line_cursor[HOLD_LIMIT-1] == CURSOR_BITS'(k);

    bsf_clock_gate u_status_gate (
      .clk       (clk),
      .enable    (drain_load | picked[k] | release_hold | restart_hold | settle_hold),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (status_clock)
    );

    always_ff @(posedge status_clock) begin
      if (drain_load)
        waiting <= 1'b0;
      else if (picked[k])
        waiting <= 1'b1;
      else if (release_hold)
        waiting <= 1'b0;

      if (reset)
        settling <= 1'b0;
      else if (restart_hold)
        settling <= 1'b1;
      else if (settle_hold)
        settling <= 1'b0;
    end

    // A held cursor is released six counted cycles early, so that its entry
    // reaches the queue head as the hold ends. The head check then keeps the
    // entry back until the full spacing has passed.
    assign eligible[k]        = nonempty && !waiting && !picked[k];
    assign cursor_top[k]      = top;
    assign cursor_nonempty[k] = nonempty;
    assign cursor_waiting[k]  = waiting;
    assign cursor_settling[k] = settling;
  end

  // ----------------------------------------------------------------------
  // Round-robin pick
  // ----------------------------------------------------------------------

  logic [QUEUE_BITS:0] occupancy;
  logic                pick_room;
  logic [CURSORS-1:0]  request;
  logic [CURSORS-1:0]  priority_mask;
  logic [CURSORS-1:0]  masked_scan [CURSOR_BITS + 1];
  logic [CURSORS-1:0]  full_scan   [CURSOR_BITS + 1];
  logic [CURSORS-1:0]  masked_above;
  logic [CURSORS-1:0]  full_above;
  logic                masked_any;
  logic                request_any;
  logic [CURSORS-1:0]  pick;
  logic [CURSORS-1:0]  next_mask;

  // Room for one more entry besides those in flight and queued
  assign pick_room = occupancy + (QUEUE_BITS + 1)'(picked_valid) < (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign request   = eligible & {CURSORS{pick_room && pick_gate}};

  // Prefix OR, Kogge-Stone
  assign masked_scan[0] = request & priority_mask;
  assign full_scan[0]   = request;

  for (genvar level = 0; level < CURSOR_BITS; level++) begin : g_scan
    assign masked_scan[level + 1] = masked_scan[level] | (masked_scan[level] << (1 << level));
    assign full_scan[level + 1]   = full_scan[level] | (full_scan[level] << (1 << level));
  end

  assign masked_above = masked_scan[CURSOR_BITS] << 1;
  assign full_above   = full_scan[CURSOR_BITS] << 1;
  assign masked_any   = masked_scan[CURSOR_BITS][CURSORS - 1];
  assign request_any  = full_scan[CURSOR_BITS][CURSORS - 1];
  assign pick         = masked_any ? masked_scan[0] & ~masked_above : request & ~full_above;
  assign next_mask    = masked_any ? masked_above : full_above;

  always_ff @(posedge clk) begin
    if (reset) begin
      picked        <= '0;
      picked_valid  <= 1'b0;
      priority_mask <= '0;
    end else begin
      picked       <= pick;
      picked_valid <= request_any;
      if (request_any)
        priority_mask <= next_mask;
    end
  end

  // ----------------------------------------------------------------------
  // Index list read
  // ----------------------------------------------------------------------

  logic [11:0]            selected_top;
  logic [CURSOR_BITS-1:0] selected_cursor;
  logic [11:0]            read_offset;

  always_comb begin
    selected_top    = '0;
    selected_cursor = '0;
    for (int k = 0; k < CURSORS; k++) begin
      selected_top    = selected_top | (cursor_top[k] & {12{picked[k]}});
      selected_cursor = selected_cursor | (CURSOR_BITS'(k) & {CURSOR_BITS{picked[k]}});
    end
  end

  assign read_offset = selected_top - 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_read    <= 1'b0;
      data_valid   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      list_read    <= picked_valid;
      data_valid   <= list_read;
      return_valid <= data_valid;
    end
    list_address  <= read_offset[10:0];
    read_cursor   <= selected_cursor;
    data_cursor   <= read_cursor;
    return_cursor <= data_cursor;
    return_first  <= list_data[23];
  end

  // ----------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------

  logic [QUEUE_BITS:0] queue_head;
  logic [QUEUE_BITS:0] queue_tail;
  entry_t              queue_slot [QUEUE_DEPTH];
  entry_t              head;
  logic                queue_empty;
  logic                head_load;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic   slot_clock;
    entry_t entry;

    bsf_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_valid && queue_tail[QUEUE_BITS-1:0] == QUEUE_BITS'(slot)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock)
      entry <= {data_cursor, list_data[23:0]};

    assign queue_slot[slot] = entry;
  end

  assign queue_empty = queue_head == queue_tail;
  assign head        = queue_slot[queue_head[QUEUE_BITS-1:0]];
  assign head_load   = !queue_empty && !cursor_settling[head.cursor] && counted;

  // Occupancy counts entries from the address stage to the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      occupancy  <= '0;
    end else begin
      if (head_load)
        queue_head <= queue_head + 1'b1;
      if (data_valid)
        queue_tail <= queue_tail + 1'b1;
      occupancy <= occupancy + (QUEUE_BITS + 1)'(picked_valid) - (QUEUE_BITS + 1)'(head_load);
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (port_reset || reset)
      m_axis_tvalid <= 1'b0;
    else if (head_load)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;

    if (head_load) begin
      m_axis_tdata  <= {window, head.sign, head.bucket, base + 23'(head.position)};
      m_axis_tlast  <= head.first;
      output_cursor <= head.cursor;
    end
  end

  // ----------------------------------------------------------------------
  // Drain status
  // ----------------------------------------------------------------------

  logic drain_done;

  assign drain_done = cursor_nonempty == '0 && occupancy == '0 && counted;

  always_ff @(posedge clk) begin
    if (reset)
      drain_busy <= 1'b0;
    else if (drain_load)
      drain_busy <= pass_entries != '0;
    else if (drain_done)
      drain_busy <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Port spacing, over the last SPACING - 1 counted cycles
  localparam int HISTORY = SPACING - 1;

  logic              pass_tag;
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0] history_tag;
  logic [10:0]        history_bucket [HISTORY];

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_tag      <= 1'b0;
      history_valid <= '0;
    end else begin
      if (drain_load)
        pass_tag <= !pass_tag;
      if (counted) begin
        history_valid     <= {history_valid[HISTORY-2:0], transfer};
        history_tag       <= {history_tag[HISTORY-2:0], pass_tag};
        history_bucket[0] <= m_axis_tdata[33:23];
        for (int i = 1; i < HISTORY; i++)
          history_bucket[i] <= history_bucket[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && !port_reset) begin
      assert (!(drain_load && drain_busy));
      assert (!(data_valid && queue_tail == {!queue_head[QUEUE_BITS], queue_head[QUEUE_BITS-1:0]}));
      assert (occupancy <= (QUEUE_BITS + 1)'(QUEUE_DEPTH));
      assert ((picked & (picked - 1'b1)) == '0);
      assert (!picked_valid || !read_offset[11]);
      assert (!data_valid || list_data[38:24] == '0);
      for (int k = 0; k < CURSORS; k++) begin
        if (picked[k])
          assert (cursor_nonempty[k] && !cursor_waiting[k]);
      end
      if (transfer) begin
        for (int i = 0; i < HISTORY; i++) begin
          if (history_valid[i])
            assert (history_tag[i] == pass_tag && history_bucket[i] != m_axis_tdata[33:23]);
        end
      end
    end
  end

endmodule
