// ----------------------------------------------------------------------
// bsf_clock_gate.sv: integrated clock gate wrapper
// ----------------------------------------------------------------------

module bsf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // A gated register sees its synchronous reset only through its clock,
  // so the reset opens the gate as well.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
