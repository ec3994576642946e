// ----------------------------------------------------------------------
// bsf_scatter.sv: index-list writes and list port sharing
// ----------------------------------------------------------------------

module bsf_scatter (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [11:0] result_offset,
  input  logic        result_first,
  input  logic [10:0] result_position,
  input  logic [10:0] result_bucket,
  input  logic        result_sign,

  input  logic        list_read,
  input  logic [10:0] list_address,

  output logic        list_enable,
  output logic        list_write,
  output logic [10:0] list_port_address,
  output logic [38:0] list_write_data,
  output logic        busy
);

  // ----------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------

  logic [10:0] entry_address;

  always_ff @(posedge clk)
    if (reset)
      list_write <= 1'b0;
    else
      list_write <= result_valid;

  always_ff @(posedge clk)
    if (result_valid) begin
      entry_address   <= result_offset[10:0];
      list_write_data <= {15'd0, result_first, result_sign, result_bucket, result_position};
    end

  // ----------------------------------------------------------------------
  // List port
  // ----------------------------------------------------------------------

  // The streamer reads the list only after the last scatter write
  assign list_enable       = list_write | list_read;
  assign list_port_address = list_write ? entry_address : list_address;
  assign busy              = list_write;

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

  always_ff @(posedge clk)
    if (!(reset | port_reset | scan_en | scan_test)) begin
      assert (!(result_valid & result_offset[11]));
      assert (!(list_write & list_read));
    end

endmodule
