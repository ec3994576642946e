// ----------------------------------------------------------------------
// scan_shift_tb.sv: shift a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  // ---- settings -----------------------------------------------------

  localparam real PERIOD_NS   = 5.0;
  localparam int  EXTRA_BITS  = 300;
  localparam int  MAX_LENGTH  = 4096;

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

  // ---- pattern and comparison ---------------------------------------

  // Bit n of chain k enters on rising edge n and leaves the last stage on
  // edge n + length - 1, inverted once for every inverting stage.
  logic [7:0] sent [0:MAX_LENGTH + EXTRA_BITS];
  int         checked    [CHAINS];
  int         mismatches [CHAINS];
  int         longest;
  int         seed = 11;

  function automatic int chain_length(int chain);
    return CHAIN_LENGTHS[32 * chain +: 32];
  endfunction

  initial begin
    rst_n          = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    s_axis_tdata   = '0;
    s_axis_tuser   = 1'b0;
    s_axis_tvalid  = 1'b0;
    m_axis0_tready = 1'b1;
    m_axis1_tready = 1'b1;
    void'($urandom(seed));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
    if (longest > MAX_LENGTH) begin
      $display("scan_shift: chain of %0d flip-flops is longer than the bench allows", longest);
      $display("FAIL");
      $finish;
    end

    for (int edge_number = 1; edge_number <= longest + EXTRA_BITS; edge_number++) begin
      scan_in = 8'($urandom);
      sent[edge_number] = scan_in;
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = edge_number - chain_length(chain) + 1;
        if (first < 1)
          continue;
        expected = sent[first][chain] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            $display("scan_shift: chain %0d first mismatch at edge %0d: %b, expected %b",
                     chain, edge_number, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    // ---- summary ----------------------------------------------------

    begin
      bit failed;
      failed = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d  length %5d  inverts %-3s  checked %5d  mismatches %5d", chain,
                 chain_length(chain), CHAIN_INVERTS[chain] ? "yes" : "no",
                 checked[chain], mismatches[chain]);
        if (checked[chain] == 0 || mismatches[chain] != 0)
          failed = 1'b1;
      end
      if (failed)
        $display("FAIL");
      else
        $display("PASS");
    end
    $finish;
  end

endmodule
