// ----------------------------------------------------------------------
// bsf_recoder.sv: signed window recoding and lane digit select
// ----------------------------------------------------------------------

module bsf_recoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [254:0] scalar,
  input  logic         scalar_valid,
  input  logic         scalar_last,
  input  logic [10:0]  scalar_position,
  input  logic [4:0]   window0,
  input  logic [4:0]   window1,

  input  logic         fetched_valid,
  input  logic         fetched_last,
  input  logic [10:0]  fetched_position,
  input  logic [25:0]  fetched_digits,

  output logic         stored_valid,
  output logic [10:0]  stored_position,
  output logic [25:0]  stored_digits,

  output logic         digit_valid,
  output logic         digit_last,
  output logic [10:0]  digit_position,
  output logic [12:0]  digit0,
  output logic [12:0]  digit1
);

  localparam int WINDOWS = 22;

  // ----------------------------------------------------------------------
  // Window selects
  // ----------------------------------------------------------------------

  // One-hot copies of the lane windows, taken a cycle after the
  // configuration beat and before its first scalar. A window of 22 or more
  // selects nothing, so its raw value and carry read as zero.
  logic [WINDOWS-1:0] select0;
  logic [WINDOWS-1:0] select1;

  always_ff @(posedge clk)
    for (int window = 0; window < WINDOWS; window++) begin
      select0[window] <= window0 == 5'(window);
      select1[window] <= window1 == 5'(window);
    end

  // ----------------------------------------------------------------------
  // Stage 1: window carries and raw values
  // ----------------------------------------------------------------------

  logic [WINDOWS-1:0][11:0] raw;
  logic [21:0]              carry_generate;
  logic [21:0]              carry_propagate;
  logic [21:0]              carry_out;

  always_comb begin
    for (int window = 0; window < WINDOWS - 1; window++)
      raw[window] = scalar[12*window +: 12];
    raw[WINDOWS-1] = {9'd0, scalar[254:252]};
  end

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    assign carry_generate[window]  = raw[window][11];
    assign carry_propagate[window] = raw[window] == 12'd2047;
  end

  // Kogge-Stone prefix over the windows
  always_comb begin
    logic [WINDOWS-1:0] group_generate;
    logic [WINDOWS-1:0] group_propagate;
    logic [WINDOWS-1:0] next_generate;
    logic [WINDOWS-1:0] next_propagate;

    group_generate  = carry_generate;
    group_propagate = carry_propagate;
    for (int distance = 1; distance < WINDOWS; distance = 2 * distance) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int window = distance; window < WINDOWS; window++) begin
        next_generate[window]  = group_generate[window] | (group_propagate[window] & group_generate[window-distance]);
        next_propagate[window] = group_propagate[window] & group_propagate[window-distance];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    carry_out = group_generate;
  end

  // Window 21 never carries out
  logic unused_carry;

  assign unused_carry = carry_out[21];

  // The raw values are selected here, beside the carry prefix, so that
  // stage 2 selects only a carry.
  logic        stage1_clock;
  logic [11:0] raw0;
  logic [11:0] raw1;
  logic [11:0] stage1_raw0;
  logic [11:0] stage1_raw1;
  logic [21:1] stage1_carry;
  logic        stage1_valid;
  logic        stage1_last;
  logic [10:0] stage1_position;

  always_comb begin
    raw0 = '0;
    raw1 = '0;
    for (int window = 0; window < WINDOWS; window++) begin
      raw0 = raw0 | (raw[window] & {12{select0[window]}});
      raw1 = raw1 | (raw[window] & {12{select1[window]}});
    end
  end

  bsf_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (scalar_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_raw0     <= raw0;
    stage1_raw1     <= raw1;
    stage1_carry    <= carry_out[20:0];
    stage1_last     <= scalar_last;
    stage1_position <= scalar_position;
  end

  always_ff @(posedge clk)
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= scalar_valid;

  // ----------------------------------------------------------------------
  // Stage 2: digit selection
  // ----------------------------------------------------------------------

  // Both digits of a window are formed while its carry is selected
  logic [WINDOWS-1:0] window_carry;
  logic               carry0;
  logic               carry1;

  assign window_carry = {stage1_carry, 1'b0};
  assign carry0       = |(window_carry & select0);
  assign carry1       = |(window_carry & select1);

  // Digit {nonzero, sign, bucket} of window value r with carry-in c. The
  // bucket |r + c - 4096| - 1 or r + c - 1 is taken from r - 1, r, ~r or
  // ~(r + 1), so no carry chain follows the sum.
  function automatic logic [12:0] recode(input logic [11:0] value, input logic carry);
    logic        negative;
    logic        zero;
    logic [10:0] bucket;

    negative = value[11] | (carry & (&value[10:0]));
    zero     = carry ? (&value) : (value == 12'd0);
    case ({negative, carry})
      2'b00:   bucket = value[10:0] - 11'd1;
      2'b01:   bucket = value[10:0];
      2'b10:   bucket = ~value[10:0];
      default: bucket = ~(value[10:0] + 11'd1);
    endcase
    return zero ? 13'd0 : {1'b1, negative, bucket};
  endfunction

  logic [12:0] stage2_digit0;
  logic [12:0] stage2_digit1;
  logic        stage2_valid;
  logic        stage2_last;

  always_ff @(posedge clk)
    if (stage1_valid) begin
      stage2_digit0   <= carry0 ? recode(stage1_raw0, 1'b1) : recode(stage1_raw0, 1'b0);
      stage2_digit1   <= carry1 ? recode(stage1_raw1, 1'b1) : recode(stage1_raw1, 1'b0);
      stage2_last     <= stage1_last;
      stored_position <= stage1_position;
    end

  always_ff @(posedge clk)
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;

  assign stored_valid  = stage2_valid;
  assign stored_digits = {stage2_digit1, stage2_digit0};

  // ----------------------------------------------------------------------
  // Digits toward the lanes
  // ----------------------------------------------------------------------

  // Count digits come from stage 2 and scatter digits from the digit
  // buffer, never both in one cycle. The select sits at the source and
  // the lanes register the result.
  assign digit_valid    = stage2_valid | fetched_valid;
  assign digit0         = stage2_valid ? stage2_digit0 : fetched_digits[12:0];
  assign digit1         = stage2_valid ? stage2_digit1 : fetched_digits[25:13];
  assign digit_last     = stage2_valid ? stage2_last : fetched_last;
  assign digit_position = stage2_valid ? stored_position : fetched_position;

endmodule
