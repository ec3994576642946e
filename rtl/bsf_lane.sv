// ----------------------------------------------------------------------
// bsf_lane.sv: one window's count, prefix, scatter and drain
// ----------------------------------------------------------------------

module bsf_lane #(
  parameter int CURSORS     = 64,
  parameter int CURSOR_BITS = $clog2(CURSORS)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        parity,
  input  logic [4:0]  window,
  input  logic [22:0] base,

  input  logic        digit_valid,
  input  logic        digit_last,
  input  logic [10:0] digit_position,
  input  logic [12:0] digit,

  output logic        clear_done,
  output logic        almost_full,
  output logic        lane_ready,
  output logic        lane_idle,
  output logic        drain_busy,

  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // ----------------------------------------------------------------------
  // Lane input registers
  // ----------------------------------------------------------------------

  // Every signal from the ingress and recoder is registered here, so that
  // the wire across the die is a whole cycle and the lane's logic sees only
  // its own copy. This register is also the digit stream's wire stage.
  logic        lane_pass_start;
  logic        lane_parity;
  logic [4:0]  lane_window;
  logic [22:0] lane_base;
  logic        lane_digit_valid;
  logic        lane_digit_last;
  logic [10:0] lane_digit_position;
  logic [12:0] lane_digit;

  always_ff @(posedge clk)
    if (reset) begin
      lane_pass_start  <= 1'b0;
      lane_parity      <= 1'b0;
      lane_digit_valid <= 1'b0;
    end
    else begin
      lane_pass_start  <= pass_start;
      lane_parity      <= parity;
      lane_digit_valid <= digit_valid;
    end

  always_ff @(posedge clk) begin
    lane_window         <= window;
    lane_base           <= base;
    lane_digit_last     <= digit_last;
    lane_digit_position <= digit_position;
    lane_digit          <= digit;
  end

  // ----------------------------------------------------------------------
  // Lane phases
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COUNT,
    PHASE_COUNT_FLUSH,
    PHASE_PREFIX,
    PHASE_READY,
    PHASE_SCATTER_FLUSH
  } phase_t;

  phase_t phase;
  phase_t next_phase;
  logic   count_idle;
  logic   prefix_done;
  logic   scatter_busy;
  logic   prefix_start;
  logic   drain_load;
  logic   scatter;
  logic   entry;

  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_IDLE:
        if (lane_pass_start)
          next_phase = PHASE_COUNT;
      PHASE_COUNT:
        if (lane_digit_valid & lane_digit_last)
          next_phase = PHASE_COUNT_FLUSH;
      PHASE_COUNT_FLUSH:
        if (count_idle)
          next_phase = PHASE_PREFIX;
      PHASE_PREFIX:
        if (prefix_done & ~prefix_start)
          next_phase = PHASE_READY;
      PHASE_READY:
        if (lane_digit_valid & lane_digit_last)
          next_phase = PHASE_SCATTER_FLUSH;
      PHASE_SCATTER_FLUSH:
        if (count_idle & ~scatter_busy)
          next_phase = PHASE_IDLE;
      default:
        next_phase = PHASE_IDLE;
    endcase
  end

  // The status toward the ingress leaves from registers that follow the
  // phase, so it takes no cycle at this end
  always_ff @(posedge clk)
    if (reset) begin
      phase        <= PHASE_IDLE;
      prefix_start <= 1'b0;
      drain_load   <= 1'b0;
      lane_ready   <= 1'b0;
      lane_idle    <= 1'b1;
    end
    else begin
      phase        <= next_phase;
      prefix_start <= (phase == PHASE_COUNT_FLUSH) & (next_phase == PHASE_PREFIX);
      drain_load   <= (phase == PHASE_SCATTER_FLUSH) & (next_phase == PHASE_IDLE);
      lane_ready   <= next_phase == PHASE_READY;
      lane_idle    <= next_phase == PHASE_IDLE;
    end

  assign scatter = (phase == PHASE_READY) | (phase == PHASE_SCATTER_FLUSH);

  // The entry strobe is registered beside the entry counters, so that the
  // digit stream's fanout does not lead into their carry chains. The count
  // settles two cycles after the last digit, and the prefix starts later,
  // once the bank pipelines have emptied.
  always_ff @(posedge clk)
    if (reset)
      entry <= 1'b0;
    else
      entry <= (phase == PHASE_COUNT) & lane_digit_valid & lane_digit[12];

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

  // The checks start once the reset has acted
  always_ff @(posedge clk)
    if (!(reset | port_reset | scan_en | scan_test)) begin
      assert (!(lane_pass_start & (phase != PHASE_IDLE)));
      assert (!(lane_digit_valid & ((phase == PHASE_IDLE) | (phase == PHASE_COUNT_FLUSH) | (phase == PHASE_PREFIX))));
    end

  // ----------------------------------------------------------------------
  // Count banks
  // ----------------------------------------------------------------------

  logic             prefix_read;
  logic             prefix_write;
  logic [7:0]       prefix_address;
  logic [1:0][63:0] prefix_data;
  logic [1:0][63:0] bank_word;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;
  logic             result_valid;
  logic [11:0]      result_offset;
  logic             result_first;
  logic [10:0]      result_position;
  logic [10:0]      result_bucket;
  logic             result_sign;

  bsf_count u_count (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .parity          (lane_parity),
    .scatter         (scatter),
    .digit_valid     (lane_digit_valid),
    .digit           (lane_digit),
    .digit_position  (lane_digit_position),
    .prefix_read     (prefix_read),
    .prefix_write    (prefix_write),
    .prefix_address  (prefix_address),
    .prefix_data     (prefix_data),
    .bank_word       (bank_word),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .clear_done      (clear_done),
    .almost_full     (almost_full),
    .idle            (count_idle),
    .result_valid    (result_valid),
    .result_offset   (result_offset),
    .result_first    (result_first),
    .result_position (result_position),
    .result_bucket   (result_bucket),
    .result_sign     (result_sign)
  );

  bsf_sram_256x64 u_bank_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  bsf_sram_256x64 u_bank_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // ----------------------------------------------------------------------
  // Prefix
  // ----------------------------------------------------------------------

  logic                   region_write;
  logic [CURSOR_BITS-1:0] region_index;
  logic [11:0]            region_start;
  logic [11:0]            pass_entries;
  logic [CURSOR_BITS:0]   pass_regions;

  bsf_prefix #(
    .CURSORS     (CURSORS),
    .CURSOR_BITS (CURSOR_BITS)
  ) u_prefix (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .parity       (lane_parity),
    .pass_start   (lane_pass_start),
    .entry        (entry),
    .start        (prefix_start),
    .bank_word    (bank_word),
    .read         (prefix_read),
    .write        (prefix_write),
    .address      (prefix_address),
    .write_data   (prefix_data),
    .region_write (region_write),
    .region_index (region_index),
    .region_start (region_start),
    .entries      (pass_entries),
    .regions      (pass_regions),
    .done         (prefix_done)
  );

  // ----------------------------------------------------------------------
  // Scatter and index list
  // ----------------------------------------------------------------------

  logic        list_read;
  logic [10:0] list_address;
  logic        list_enable;
  logic        list_write;
  logic [10:0] list_port_address;
  logic [38:0] list_write_data;
  logic [38:0] list_data;

  bsf_scatter u_scatter (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .result_valid      (result_valid),
    .result_offset     (result_offset),
    .result_first      (result_first),
    .result_position   (result_position),
    .result_bucket     (result_bucket),
    .result_sign       (result_sign),
    .list_read         (list_read),
    .list_address      (list_address),
    .list_enable       (list_enable),
    .list_write        (list_write),
    .list_port_address (list_port_address),
    .list_write_data   (list_write_data),
    .busy              (scatter_busy)
  );

  bsf_sram_2048x39 u_index_list (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_port_address),
    .write_data (list_write_data),
    .read_data  (list_data)
  );

  // ----------------------------------------------------------------------
  // Streamer
  // ----------------------------------------------------------------------

  bsf_streamer #(
    .CURSORS (CURSORS)
  ) u_streamer (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .region_write  (region_write),
    .region_index  (region_index),
    .region_start  (region_start),
    .drain_load    (drain_load),
    .pass_window   (lane_window),
    .pass_base     (lane_base),
    .pass_entries  (pass_entries),
    .pass_regions  (pass_regions),
    .drain_busy    (drain_busy),
    .list_read     (list_read),
    .list_address  (list_address),
    .list_data     (list_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
