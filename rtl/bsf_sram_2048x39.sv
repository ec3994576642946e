// ----------------------------------------------------------------------
// bsf_sram_2048x39.sv: wrapper of the 2048x39 single-port SRAM
// ----------------------------------------------------------------------

module bsf_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // The macro stays idle while scan shifts
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
