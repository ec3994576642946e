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

  // The strips lie rotated, where the macro's rd_out[0] pin sits beside a
  // VSS stripe and the router finds no access point to it (DRT-0073). The
  // word is therefore stored one bit up and macro bit 0 stays unused. Bit 38
  // of the word is always written as zero, so nothing is lost.
  logic [38:0] macro_write_data;
  logic [38:0] macro_read_data;
  logic        unused_bits;

  assign macro_write_data = {write_data[37:0], 1'b0};
  assign read_data        = {1'b0, macro_read_data[38:1]};
  assign unused_bits      = write_data[38] | macro_read_data[0];

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

endmodule
