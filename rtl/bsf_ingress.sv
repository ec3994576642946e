// ----------------------------------------------------------------------
// bsf_ingress.sv: scalar stream slave and pass sequencer
// ----------------------------------------------------------------------

module bsf_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         clear_done,
  input  logic         bank_full,
  input  logic         lanes_ready,
  input  logic         lanes_idle,
  input  logic         drains_idle,

  output logic [254:0] scalar,
  output logic         scalar_valid,
  output logic         scalar_last,
  output logic [10:0]  scalar_position,

  output logic         pass_start,
  output logic         parity,
  output logic [4:0]   window0,
  output logic [4:0]   window1,
  output logic [22:0]  base,

  output logic         reread_valid,
  output logic         reread_last,
  output logic [10:0]  reread_address
);

  // ----------------------------------------------------------------------
  // Lane status registers
  // ----------------------------------------------------------------------

  // The lanes' status comes from their own registers at the far ends of the
  // die and is registered again here before any logic. The stall register
  // adds a cycle to the stall loop, which the bank queues' depth covers.
  logic stall;
  logic banks_clear;
  logic lanes_at_ready;
  logic lanes_at_idle;
  logic drains_done;

  always_ff @(posedge clk)
    if (reset) begin
      stall          <= 1'b0;
      banks_clear    <= 1'b0;
      lanes_at_ready <= 1'b0;
      lanes_at_idle  <= 1'b0;
      drains_done    <= 1'b0;
    end
    else begin
      stall          <= bank_full;
      banks_clear    <= clear_done;
      lanes_at_ready <= lanes_ready;
      lanes_at_idle  <= lanes_idle;
      drains_done    <= drains_idle;
    end

  // ----------------------------------------------------------------------
  // Pass sequencer
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_CONFIG,
    STATE_DATA,
    STATE_PREFIX,
    STATE_SCATTER,
    STATE_FINISH
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        accept;
  logic        reread_issue;
  logic [10:0] length_m1;
  logic [10:0] position;
  logic [10:0] reread_position;
  logic        final_beat;
  logic        final_reread;

  assign accept       = s_axis_tvalid & s_axis_tready;
  assign final_beat   = position == length_m1;
  assign final_reread = reread_position == length_m1;
  assign reread_issue = (state == STATE_SCATTER) & ~stall;

  always_comb begin
    next_state = state;
    case (state)
      STATE_CLEAR:
        if (banks_clear)
          next_state = STATE_CONFIG;
      STATE_CONFIG:
        if (accept & s_axis_tuser)
          next_state = STATE_DATA;
      STATE_DATA:
        if (accept & final_beat)
          next_state = STATE_PREFIX;
      STATE_PREFIX:
        if (lanes_at_ready & drains_done)
          next_state = STATE_SCATTER;
      STATE_SCATTER:
        if (reread_issue & final_reread)
          next_state = STATE_FINISH;
      STATE_FINISH:
        if (lanes_at_idle)
          next_state = STATE_CONFIG;
      default:
        next_state = STATE_CLEAR;
    endcase
  end

  always_ff @(posedge clk)
    if (reset)
      state <= STATE_CLEAR;
    else
      state <= next_state;

  // The pin reset clears the handshake register on its first edge, one
  // edge ahead of the registered reset.
  always_ff @(posedge clk)
    if (port_reset | reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= (next_state == STATE_CONFIG) | ((next_state == STATE_DATA) & ~stall);

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic take_config;

  assign take_config = accept & s_axis_tuser & (state == STATE_CONFIG);

  always_ff @(posedge clk)
    if (take_config) begin
      window0   <= s_axis_tdata[4:0];
      window1   <= s_axis_tdata[12:8];
      length_m1 <= s_axis_tdata[26:16];
      base      <= s_axis_tdata[54:32];
    end

  always_ff @(posedge clk)
    if (reset) begin
      parity     <= 1'b0;
      pass_start <= 1'b0;
    end
    else begin
      parity     <= parity ^ take_config;
      pass_start <= take_config;
    end

  // ----------------------------------------------------------------------
  // Scalar beats
  // ----------------------------------------------------------------------

  logic take_scalar;
  logic scalar_clock;

  assign take_scalar = accept & (state == STATE_DATA);

  always_ff @(posedge clk)
    if (take_config)
      position <= '0;
    else if (take_scalar)
      position <= position + 11'd1;

  always_ff @(posedge clk)
    if (reset)
      scalar_valid <= 1'b0;
    else
      scalar_valid <= take_scalar;

  always_ff @(posedge clk)
    if (take_scalar) begin
      scalar_position <= position;
      scalar_last     <= final_beat;
    end

  // The scalar register loads in every cycle that s_axis_tready is high,
  // and the recoder reads it only after an accepted beat. The gate's enable
  // is then a register, not the late s_axis_tvalid.
  bsf_clock_gate u_scalar_gate (
    .clk       (clk),
    .enable    (s_axis_tready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (scalar_clock)
  );

  always_ff @(posedge scalar_clock)
    scalar <= s_axis_tdata[254:0];

  // ----------------------------------------------------------------------
  // Digit buffer reread
  // ----------------------------------------------------------------------

  always_ff @(posedge clk)
    if (state == STATE_PREFIX)
      reread_position <= '0;
    else if (reread_issue)
      reread_position <= reread_position + 11'd1;

  always_ff @(posedge clk)
    if (reset)
      reread_valid <= 1'b0;
    else
      reread_valid <= reread_issue;

  always_ff @(posedge clk)
    if (reread_issue) begin
      reread_address <= reread_position;
      reread_last    <= final_reread;
    end

  // Bit 255 of a scalar beat is ignored
  logic unused_top_bit;

  assign unused_top_bit = s_axis_tdata[255];

endmodule
