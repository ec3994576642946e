// ----------------------------------------------------------------------
// bsf.sv: Lunette-BSF bucket-sort front end, top level
// ----------------------------------------------------------------------

module bsf #(
  parameter int CURSORS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [39:0]  m_axis0_tdata,
  output logic         m_axis0_tlast,
  output logic         m_axis0_tvalid,
  input  logic         m_axis0_tready,

  output logic [39:0]  m_axis1_tdata,
  output logic         m_axis1_tlast,
  output logic         m_axis1_tvalid,
  input  logic         m_axis1_tready
);

  // ----------------------------------------------------------------------
  // Reset and scan
  // ----------------------------------------------------------------------

  logic reset;
  logic port_reset;

  assign port_reset = ~rst_n;

  always_ff @(posedge clk)
    reset <= ~rst_n;

  // The scan chains are stitched in the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // ----------------------------------------------------------------------
  // Ingress and recoder
  // ----------------------------------------------------------------------

  logic         clear_done;
  logic         bank_full;
  logic         lanes_ready;
  logic         lanes_idle;
  logic         drains_idle;
  logic [254:0] scalar;
  logic         scalar_valid;
  logic         scalar_last;
  logic [10:0]  scalar_position;
  logic         pass_start;
  logic         parity;
  logic [4:0]   window0;
  logic [4:0]   window1;
  logic [4:0]   config_window0;
  logic [4:0]   config_window1;
  logic [22:0]  base;
  logic         reread_valid;
  logic         reread_last;
  logic [10:0]  reread_address;

  bsf_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .clear_done      (clear_done),
    .bank_full       (bank_full),
    .lanes_ready     (lanes_ready),
    .lanes_idle      (lanes_idle),
    .drains_idle     (drains_idle),
    .scalar          (scalar),
    .scalar_valid    (scalar_valid),
    .scalar_last     (scalar_last),
    .scalar_position (scalar_position),
    .pass_start      (pass_start),
    .parity          (parity),
    .window0         (window0),
    .window1         (window1),
    .config_window0  (config_window0),
    .config_window1  (config_window1),
    .base            (base),
    .reread_valid    (reread_valid),
    .reread_last     (reread_last),
    .reread_address  (reread_address)
  );

  logic        fetched_valid;
  logic        fetched_last;
  logic [10:0] fetched_position;
  logic [25:0] fetched_digits;
  logic        stored_valid;
  logic [10:0] stored_position;
  logic [25:0] stored_digits;
  logic        digit_valid;
  logic        digit_last;
  logic [10:0] digit_position;
  logic [12:0] digit0;
  logic [12:0] digit1;

  bsf_recoder u_recoder (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .scalar           (scalar),
    .scalar_valid     (scalar_valid),
    .scalar_last      (scalar_last),
    .scalar_position  (scalar_position),
    .window0          (config_window0),
    .window1          (config_window1),
    .fetched_valid    (fetched_valid),
    .fetched_last     (fetched_last),
    .fetched_position (fetched_position),
    .fetched_digits   (fetched_digits),
    .stored_valid     (stored_valid),
    .stored_position  (stored_position),
    .stored_digits    (stored_digits),
    .digit_valid      (digit_valid),
    .digit_last       (digit_last),
    .digit_position   (digit_position),
    .digit0           (digit0),
    .digit1           (digit1)
  );

  // ----------------------------------------------------------------------
  // Digit buffer
  // ----------------------------------------------------------------------

  // Count writes and scatter rereads belong to different phases
  logic        buffer_enable;
  logic [10:0] buffer_address;
  logic [38:0] buffer_read_data;
  logic        fetch_valid;
  logic        fetch_last;
  logic [10:0] fetch_position;

  assign buffer_enable  = stored_valid | reread_valid;
  assign buffer_address = stored_valid ? stored_position : reread_address;

  bsf_sram_2048x39 u_digit_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_enable),
    .write      (stored_valid),
    .address    (buffer_address),
    .write_data ({13'd0, stored_digits}),
    .read_data  (buffer_read_data)
  );

  always_ff @(posedge clk)
    if (reset) begin
      fetch_valid   <= 1'b0;
      fetched_valid <= 1'b0;
    end
    else begin
      fetch_valid   <= reread_valid;
      fetched_valid <= fetch_valid;
    end

  always_ff @(posedge clk) begin
    if (reread_valid) begin
      fetch_last     <= reread_last;
      fetch_position <= reread_address;
    end
    if (fetch_valid) begin
      fetched_last     <= fetch_last;
      fetched_position <= fetch_position;
      fetched_digits   <= buffer_read_data[25:0];
    end
  end

  logic unused_buffer_bits;

  assign unused_buffer_bits = ^buffer_read_data[38:26];

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  logic [1:0] lane_clear_done;
  logic [1:0] lane_almost_full;
  logic [1:0] lane_ready;
  logic [1:0] lane_idle;
  logic [1:0] drain_busy;

  assign clear_done  = &lane_clear_done;
  assign bank_full   = |lane_almost_full;
  assign lanes_ready = &lane_ready;
  assign lanes_idle  = &lane_idle;
  assign drains_idle = ~|drain_busy;

  bsf_lane #(
    .CURSORS (CURSORS)
  ) u_lane0 (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .parity         (parity),
    .window         (window0),
    .base           (base),
    .digit_valid    (digit_valid),
    .digit_last     (digit_last),
    .digit_position (digit_position),
    .digit          (digit0),
    .clear_done     (lane_clear_done[0]),
    .almost_full    (lane_almost_full[0]),
    .lane_ready     (lane_ready[0]),
    .lane_idle      (lane_idle[0]),
    .drain_busy     (drain_busy[0]),
    .m_axis_tdata   (m_axis0_tdata),
    .m_axis_tlast   (m_axis0_tlast),
    .m_axis_tvalid  (m_axis0_tvalid),
    .m_axis_tready  (m_axis0_tready)
  );

  bsf_lane #(
    .CURSORS (CURSORS)
  ) u_lane1 (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .parity         (parity),
    .window         (window1),
    .base           (base),
    .digit_valid    (digit_valid),
    .digit_last     (digit_last),
    .digit_position (digit_position),
    .digit          (digit1),
    .clear_done     (lane_clear_done[1]),
    .almost_full    (lane_almost_full[1]),
    .lane_ready     (lane_ready[1]),
    .lane_idle      (lane_idle[1]),
    .drain_busy     (drain_busy[1]),
    .m_axis_tdata   (m_axis1_tdata),
    .m_axis_tlast   (m_axis1_tlast),
    .m_axis_tvalid  (m_axis1_tvalid),
    .m_axis_tready  (m_axis1_tready)
  );

endmodule
