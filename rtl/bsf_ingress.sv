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
  output logic [4:0]   config_window0,
  output logic [4:0]   config_window1,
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
  // Port registers
  // ----------------------------------------------------------------------

  // The sequencer takes each beat from these copies a cycle after its
  // transfer, while the scalar register still holds its data. Only
  // s_axis_tready sees the live handshake.
  logic accepted;
  logic accepted_user;

  always_ff @(posedge clk) begin
    if (reset)
      accepted <= 1'b0;
    else
      accepted <= s_axis_tvalid & s_axis_tready;
    accepted_user <= s_axis_tuser;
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
  logic        take_config;
  logic        take_scalar;
  logic        reread_issue;
  logic [10:0] length_m1;
  logic [10:0] position;
  logic [10:0] reread_position;
  logic        final_beat;
  logic        final_reread;

  assign take_config  = accepted & accepted_user & (state == STATE_CONFIG);
  assign take_scalar  = accepted & (state == STATE_DATA);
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
        if (take_config)
          next_state = STATE_DATA;
      STATE_DATA:
        if (take_scalar & final_beat)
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

  // ----------------------------------------------------------------------
  // Handshake register
  // ----------------------------------------------------------------------

  // The sequencer's next state lacks the beat on the port, so that beat is
  // applied here. offer_final marks it as the last scalar of the pass, with
  // the length still in the scalar register after a configuration beat.
  logic   accept;
  logic   offer_final;
  state_t offer_state;

  assign accept      = s_axis_tvalid & s_axis_tready;
  assign offer_final = take_config ? scalar[26:16] == '0
                     : take_scalar ? position + 11'd1 == length_m1
                     : final_beat;

  always_comb begin
    offer_state = next_state;
    if (accept & s_axis_tuser & (next_state == STATE_CONFIG))
      offer_state = STATE_DATA;
    if (accept & offer_final & (next_state == STATE_DATA))
      offer_state = STATE_PREFIX;
  end

  // The pin reset clears the handshake register on its first edge, one
  // edge ahead of the registered reset.
  always_ff @(posedge clk)
    if (port_reset | reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= (offer_state == STATE_CONFIG) | ((offer_state == STATE_DATA) & ~stall);

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  // The fields load from the scalar register, which holds the beat for the
  // cycle after its transfer. The recoder takes its window selects as they
  // load, because the first scalar can follow the same cycle.
  always_ff @(posedge clk)
    if (take_config) begin
      window0   <= scalar[4:0];
      window1   <= scalar[12:8];
      length_m1 <= scalar[26:16];
      base      <= scalar[54:32];
    end

  assign config_window0 = take_config ? scalar[4:0] : window0;
  assign config_window1 = take_config ? scalar[12:8] : window1;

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

  logic scalar_clock;

  always_ff @(posedge clk)
    if (take_config)
      position <= '0;
    else if (take_scalar)
      position <= position + 11'd1;

  // The recoder reads the beat in the cycle after its transfer
  assign scalar_valid    = take_scalar;
  assign scalar_position = position;
  assign scalar_last     = final_beat;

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
