// ----------------------------------------------------------------------
// reset_x_tb.sv: four-state reset check of the control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // ---- settings -----------------------------------------------------

  localparam real PERIOD_NS     = 1.0;
  localparam int  RESET_EDGES   = 2;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  READY_TIMEOUT = 1000;
  localparam int  PASS_LENGTH   = 6;
  localparam int  DRAIN_CYCLES  = 800;

  // ---- ports --------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [39:0]  m_axis0_tdata;
  wire          m_axis0_tlast;
  wire          m_axis0_tvalid;
  logic         m_axis0_tready;
  wire  [39:0]  m_axis1_tdata;
  wire          m_axis1_tlast;
  wire          m_axis1_tvalid;
  logic         m_axis1_tready;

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
    .m_axis0_tready (m_axis0_tready),
    .m_axis1_tdata  (m_axis1_tdata),
    .m_axis1_tlast  (m_axis1_tlast),
    .m_axis1_tvalid (m_axis1_tvalid),
    .m_axis1_tready (m_axis1_tready)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---- sampling -----------------------------------------------------

  // Outputs come straight from registers, so the value at a falling edge
  // is the one that the next rising edge samples.
  int edges;
  int samples;
  int tlast0_samples;
  int tlast1_samples;
  int unknown [5];
  int entries0;
  int entries1;
  bit failed;

  initial edges = 0;
  always @(posedge clk) edges <= edges + 1;

  always @(posedge clk) begin
    if (m_axis0_tvalid === 1'b1 && m_axis0_tready === 1'b1) entries0++;
    if (m_axis1_tvalid === 1'b1 && m_axis1_tready === 1'b1) entries1++;
  end

  localparam int TREADY  = 0;
  localparam int TVALID0 = 1;
  localparam int TVALID1 = 2;
  localparam int TLAST0  = 3;
  localparam int TLAST1  = 4;

  function automatic void note_unknown(int index, string name, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("reset_x: first unknown on %-15s at edge %0d (%b)", name, edges + 1, value);
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (edges >= RESET_EDGES) begin
      samples++;
      note_unknown(TREADY,  "s_axis_tready",  s_axis_tready);
      note_unknown(TVALID0, "m_axis0_tvalid", m_axis0_tvalid);
      note_unknown(TVALID1, "m_axis1_tvalid", m_axis1_tvalid);
      if (m_axis0_tvalid === 1'b1) begin
        tlast0_samples++;
        note_unknown(TLAST0,  "m_axis0_tlast",  m_axis0_tlast);
      end
      if (m_axis1_tvalid === 1'b1) begin
        tlast1_samples++;
        note_unknown(TLAST1,  "m_axis1_tlast",  m_axis1_tlast);
      end
    end
  end

  // ---- stimulus -----------------------------------------------------

  // Starts just after a falling edge and returns after the transfer edge
  task automatic send_beat(input logic [255:0] data, input logic user);
    int waited;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        $display("reset_x: s_axis_tready not 1 within %0d cycles", READY_TIMEOUT);
        failed = 1'b1;
        s_axis_tvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [255:0] config_beat(int window0, int window1, int length, int base);
    logic [255:0] beat;
    beat        = '0;
    beat[4:0]   = window0[4:0];
    beat[12:8]  = window1[4:0];
    beat[26:16] = 11'(length - 1);
    beat[54:32] = 23'(base);
    return beat;
  endfunction

  function automatic logic [255:0] random_scalar();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32 * word +: 32] = $urandom;
    value[255] = 1'b0;
    return value;
  endfunction

  int seed = 7;

  initial begin
    void'($urandom(seed));
    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axis_tdata   = '0;
    s_axis_tuser   = 1'b0;
    s_axis_tvalid  = 1'b0;
    m_axis0_tready = 1'b1;
    m_axis1_tready = 1'b1;

    // Reset for the minimum number of edges, released after the last one
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Idle, then one short pass
    repeat (IDLE_CYCLES) @(negedge clk);
    send_beat(config_beat(0, 1, PASS_LENGTH, 100), 1'b1);
    for (int position = 0; position < PASS_LENGTH && !failed; position++)
      send_beat(random_scalar(), 1'b0);
    repeat (DRAIN_CYCLES) @(negedge clk);

    // ---- summary ----------------------------------------------------

    $display("reset_x: rst_n low for %0d edges, %0d idle cycles, one pass of %0d scalars",
             RESET_EDGES, IDLE_CYCLES, PASS_LENGTH);
    $display("%-16s samples %6d  unknown %6d", "s_axis_tready",  samples,        unknown[TREADY]);
    $display("%-16s samples %6d  unknown %6d", "m_axis0_tvalid", samples,        unknown[TVALID0]);
    $display("%-16s samples %6d  unknown %6d", "m_axis1_tvalid", samples,        unknown[TVALID1]);
    $display("%-16s samples %6d  unknown %6d", "m_axis0_tlast",  tlast0_samples, unknown[TLAST0]);
    $display("%-16s samples %6d  unknown %6d", "m_axis1_tlast",  tlast1_samples, unknown[TLAST1]);
    $display("%-16s lane 0 %6d  lane 1  %6d", "entries sent",   entries0,       entries1);

    if (samples == 0)
      failed = 1'b1;
    foreach (unknown[index])
      if (unknown[index] != 0)
        failed = 1'b1;
    if (failed)
      $display("FAIL");
    else
      $display("PASS");
    $finish;
  end

endmodule
