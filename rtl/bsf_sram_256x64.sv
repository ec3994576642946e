// ----------------------------------------------------------------------
// bsf_sram_256x64.sv: wrapper of the 256x64 single-port SRAM
// ----------------------------------------------------------------------

module bsf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro stays idle while scan shifts
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
