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
  // Constants and types
  // ----------------------------------------------------------------------

  // Hold limits in counted cycles. A pick reaches the port six cycles later
  // at the earliest, and a head load needs two more counted cycles.
  localparam int SPACING     = 48;
  localparam int HOLD_LIMIT  = SPACING - 2;
  localparam int PICK_LIMIT  = SPACING - 7;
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
  // Pipeline registers seen by the cursors
  // ----------------------------------------------------------------------

  // Cursor load, the cycle after drain_load
  logic                   loading;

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
  // Port handshake and pass gap
  // ----------------------------------------------------------------------

  logic transfer;
  logic counted;

  assign transfer = m_axis_tvalid & m_axis_tready;
  assign counted  = ~m_axis_tvalid | m_axis_tready;

  // The live handshake steers only the output stage. Everything else works
  // from these copies of the last edge, one cycle behind the port.
  logic                   sampled_valid;
  logic                   sampled_ready;
  logic                   sampled_transfer;
  logic                   sampled_counted;
  logic                   departed_last;
  logic [CURSOR_BITS-1:0] departed_cursor;

  always_ff @(posedge clk) begin
    sampled_valid   <= m_axis_tvalid;
    sampled_ready   <= m_axis_tready;
    departed_last   <= m_axis_tlast;
    departed_cursor <= output_cursor;
  end

  assign sampled_transfer = sampled_valid & sampled_ready;
  assign sampled_counted  = ~sampled_valid | sampled_ready;

  logic [5:0] quiet_count;
  logic       pass_open;
  logic       pick_gate;

  // Reset keeps the count defined in four-state simulation, where no
  // transfer would ever clear it
  always_ff @(posedge clk) begin
    if (reset)
      quiet_count <= '0;
    else if (sampled_transfer)
      quiet_count <= '0;
    else if (sampled_counted && quiet_count < 6'(PICK_LIMIT))
      quiet_count <= quiet_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (drain_load)
      pass_open <= 1'b0;
    else if (quiet_count == 6'(PICK_LIMIT))
      pass_open <= 1'b1;
  end

  // The output stage stays empty from the last transfer of a pass to the
  // first load of the next, so every cycle of the gap is counted. The first
  // pick therefore needs no check at the queue head.
  assign pick_gate = pass_open || quiet_count == 6'(PICK_LIMIT);

  // ----------------------------------------------------------------------
  // Hold timeline
  // ----------------------------------------------------------------------

  // Stage i holds the cursor whose entry without the first flag left i
  // counted cycles before the last edge. The timeline lags the port by one
  // edge, so it never records more counted cycles than have passed and a
  // hold can only end late.
  logic [HOLD_LIMIT-1:0]  line_valid;
  logic [CURSOR_BITS-1:0] line_cursor [HOLD_LIMIT];
  logic                   line_shifted;

  // No reset: m_axis_tvalid is low during and after reset, so the timeline
  // has emptied before the first pick can arrive at the head
  always_ff @(posedge clk)
    if (sampled_counted) begin
      line_valid     <= {line_valid[HOLD_LIMIT-2:0], sampled_transfer && !departed_last};
      line_cursor[0] <= departed_cursor;
      for (int i = 1; i < HOLD_LIMIT; i++)
        line_cursor[i] <= line_cursor[i - 1];
    end

  // Marks the cycle after a shift, so that a stage is seen once per entry
  always_ff @(posedge clk)
    line_shifted <= sampled_counted;

  // ----------------------------------------------------------------------
  // Pass record
  // ----------------------------------------------------------------------

  logic                 record_clock;
  logic [4:0]           window;
  logic [22:0]          base;
  logic [11:0]          entries;
  logic [CURSOR_BITS:0] regions;

  bsf_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (drain_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    window  <= pass_window;
    base    <= pass_base;
    entries <= pass_entries;
    regions <= pass_regions;
  end

  // The cursors load from the record a cycle later, so that drain_load
  // itself drives only a few registers
  always_ff @(posedge clk) begin
    if (reset)
      loading <= 1'b0;
    else
      loading <= drain_load;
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
  logic [CURSORS-1:0] eligible;

  for (genvar k = 0; k < CURSORS; k++) begin : g_cursor
    logic        bounds_clock;
    logic [11:0] top;
    logic [11:0] bottom;
    logic        nonempty;

    // Bounds of region k
    logic [11:0] load_top;
    logic        load_used;

    if (k == CURSORS - 1) begin : g_last
      assign load_top = entries;
    end else begin : g_inner
      assign load_top = (regions == (CURSOR_BITS + 1)'(k + 1)) ? entries : region_table[k + 1];
    end

    assign load_used = regions > (CURSOR_BITS + 1)'(k);

    // Top and bottom, written at the load and by the pointer write-back
    logic        write_back;
    logic [11:0] next_top;
    logic [11:0] next_bottom;

    assign write_back  = list_read && read_cursor == CURSOR_BITS'(k);
    assign next_top    = loading ? load_top : {1'b0, list_address};
    assign next_bottom = loading ? region_table[k] : bottom;

    bsf_clock_gate u_bounds_gate (
      .clk       (clk),
      .enable    (loading | write_back),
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
        nonempty <= (load_used || !loading) && next_top != next_bottom;
    end

    // Same-bucket hold
    logic waiting;
    logic status_clock;
    logic release_hold;

    assign release_hold = (return_valid && return_first && return_cursor == CURSOR_BITS'(k))
                       || (line_shifted && line_valid[PICK_LIMIT-1] && line_cursor[PICK_LIMIT-1] == CURSOR_BITS'(k));

    bsf_clock_gate u_status_gate (
      .clk       (clk),
      .enable    (loading | picked[k] | release_hold),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (status_clock)
    );

    always_ff @(posedge status_clock) begin
      if (loading)
        waiting <= 1'b0;
      else if (picked[k])
        waiting <= 1'b1;
      else if (release_hold)
        waiting <= 1'b0;
    end

    // A held cursor is released seven counted cycles early, so that its
    // entry reaches the queue head as the hold ends. The head check then
    // keeps the entry back until the full spacing has passed.
    assign eligible[k]        = nonempty && !waiting && !picked[k];
    assign cursor_top[k]      = top;
    assign cursor_nonempty[k] = nonempty;
    assign cursor_waiting[k]  = waiting;
  end

  // ----------------------------------------------------------------------
  // Round-robin pick
  // ----------------------------------------------------------------------

  // Binary tree over the cursors above the last pick followed by all the
  // cursors, so that the lowest requester in that order wins
  localparam int LEAVES    = 2 * CURSORS;
  localparam int LEAF_BITS = $clog2(LEAVES);

  logic [QUEUE_BITS:0] occupancy;
  logic                pick_enable;
  logic [CURSORS-1:0]  priority_mask;
  logic [LEAVES-1:0]   leaf_grant;
  logic                eligible_any;
  logic [CURSORS-1:0]  pick;

  for (genvar level = 0; level <= LEAF_BITS; level++) begin : g_tree
    localparam int NODES    = ((LEAVES - 1) >> (LEAF_BITS - level)) + 1;
    localparam int CHILDREN = level < LEAF_BITS ? ((LEAVES - 1) >> (LEAF_BITS - level - 1)) + 1 : 0;

    logic [NODES-1:0] any;
    logic [NODES-1:0] grant;

    if (level == LEAF_BITS) begin : g_leaf
      assign any = {eligible, eligible & priority_mask};
    end else begin : g_node
      for (genvar node = 0; node < NODES; node++) begin : g_any
        if (2 * node + 1 < CHILDREN) begin : g_pair
          assign any[node] = g_tree[level + 1].any[2 * node] | g_tree[level + 1].any[2 * node + 1];
        end else begin : g_single
          assign any[node] = g_tree[level + 1].any[2 * node];
        end
      end
    end

    if (level == 0) begin : g_root
      assign grant = 1'b1;
    end else begin : g_branch
      for (genvar node = 0; node < NODES; node++) begin : g_grant
        if (node % 2 == 0) begin : g_low
          assign grant[node] = g_tree[level - 1].grant[node / 2] & any[node];
        end else begin : g_high
          assign grant[node] = g_tree[level - 1].grant[node / 2] & ~any[node - 1];
        end
      end
    end
  end

  assign leaf_grant   = g_tree[LEAF_BITS].grant & g_tree[LEAF_BITS].any;
  assign eligible_any = g_tree[0].any[0];
  assign pick         = leaf_grant[CURSORS-1:0] | leaf_grant[LEAVES-1:CURSORS];

  // Room for one more entry besides those in flight and queued
  assign pick_enable = pick_gate && occupancy + (QUEUE_BITS + 1)'(picked_valid) < (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      picked       <= '0;
      picked_valid <= 1'b0;
    end else begin
      picked       <= pick & {CURSORS{pick_enable}};
      picked_valid <= eligible_any && pick_enable;
    end
  end

  // The mask follows the pick a cycle late, which keeps it off the pick
  // path. The cursor just picked is held off by its own flag.
  logic [CURSOR_BITS-1:0] selected_cursor;

  always_ff @(posedge clk) begin
    if (reset)
      priority_mask <= '0;
    else if (picked_valid)
      for (int k = 0; k < CURSORS; k++)
        priority_mask[k] <= selected_cursor < CURSOR_BITS'(k);
  end

  // ----------------------------------------------------------------------
  // Index list read
  // ----------------------------------------------------------------------

  logic [11:0]            selected_top;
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
  entry_t              oldest;
  logic                queue_empty;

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
  assign oldest      = queue_slot[queue_head[QUEUE_BITS-1:0]];

  // Head register
  logic   head_valid;
  entry_t head;
  logic   head_held;
  logic   head_ready;
  logic   head_load;
  logic   head_take;
  logic   spare_valid;

  // The head waits while its cursor is still on the hold timeline
  always_comb begin
    head_held = 1'b0;
    for (int i = 0; i < HOLD_LIMIT; i++)
      head_held = head_held | (line_valid[i] && line_cursor[i] == head.cursor);
  end

  assign head_ready = head_valid && !head_held;
  assign head_load  = head_ready && !spare_valid;
  assign head_take  = head_load || !head_valid;

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (head_take)
      head_valid <= !queue_empty;

    if (head_take)
      head <= oldest;
  end

  // Occupancy counts entries from the address stage to the head register
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      occupancy  <= '0;
    end else begin
      if (head_take && !queue_empty)
        queue_head <= queue_head + 1'b1;
      if (data_valid)
        queue_tail <= queue_tail + 1'b1;
      occupancy <= occupancy + (QUEUE_BITS + 1)'(picked_valid) - (QUEUE_BITS + 1)'(head_load);
    end
  end

  // ----------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------

  logic [39:0]            head_data;
  logic [39:0]            spare_data;
  logic                   spare_last;
  logic [CURSOR_BITS-1:0] spare_cursor;

  assign head_data = {window, head.sign, head.bucket, base + 23'(head.position)};

  // The spare register takes the head while the output register waits for
  // m_axis_tready, so the head leaves on registered signals alone
  always_ff @(posedge clk) begin
    if (reset)
      spare_valid <= 1'b0;
    else
      spare_valid <= !counted && (spare_valid || head_load);

    if (head_load) begin
      spare_data   <= head_data;
      spare_last   <= head.first;
      spare_cursor <= head.cursor;
    end
  end

  // Output register, held whenever m_axis_tvalid is high and not accepted
  always_ff @(posedge clk) begin
    if (port_reset || reset)
      m_axis_tvalid <= 1'b0;
    else if (counted)
      m_axis_tvalid <= spare_valid || head_load;

    if (counted) begin
      m_axis_tdata  <= spare_valid ? spare_data : head_data;
      m_axis_tlast  <= spare_valid ? spare_last : head.first;
      output_cursor <= spare_valid ? spare_cursor : head.cursor;
    end
  end

  // ----------------------------------------------------------------------
  // Drain status
  // ----------------------------------------------------------------------

  logic drain_empty;
  logic drain_done;

  assign drain_empty = !loading && cursor_nonempty == '0 && occupancy == '0;
  assign drain_done  = drain_empty && !m_axis_tvalid;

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

  logic               pass_tag;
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

  always_ff @(posedge clk) begin
    if (!(reset | port_reset | scan_en | scan_test)) begin
      assert (!(drain_load && drain_busy));
      assert (!(data_valid && queue_tail == {!queue_head[QUEUE_BITS], queue_head[QUEUE_BITS-1:0]}));
      assert (occupancy <= (QUEUE_BITS + 1)'(QUEUE_DEPTH));
      assert ((picked & (picked - 1'b1)) == '0);
      assert (!spare_valid || m_axis_tvalid);
      assert (!picked_valid || !read_offset[11]);
      assert (!data_valid || list_data[38:24] == '0);
      for (int k = 0; k < CURSORS; k++) begin
        if (picked[k])
          assert (cursor_nonempty[k] && !cursor_waiting[k]);
      end
      if (drain_busy && pick_gate && line_shifted && line_valid[PICK_LIMIT-1])
        assert (cursor_waiting[line_cursor[PICK_LIMIT-1]] || !cursor_nonempty[line_cursor[PICK_LIMIT-1]]);
      if (transfer) begin
        for (int i = 0; i < HISTORY; i++) begin
          if (history_valid[i])
            assert (history_tag[i] == pass_tag && history_bucket[i] != m_axis_tdata[33:23]);
        end
      end
    end
  end

endmodule
