// ----------------------------------------------------------------------
// bsf_count.sv: bank queues and count read-modify-write
// ----------------------------------------------------------------------

module bsf_count (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             scan_en,
  input  logic             parity,
  input  logic             scatter,

  input  logic             digit_valid,
  input  logic [12:0]      digit,
  input  logic [10:0]      digit_position,

  input  logic             prefix_read,
  input  logic             prefix_write,
  input  logic [7:0]       prefix_address,
  input  logic [1:0][63:0] prefix_data,
  output logic [1:0][63:0] bank_word,

  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_address,
  output logic [1:0][63:0] bank_write_data,
  input  logic [1:0][63:0] bank_read_data,

  output logic             clear_done,
  output logic             almost_full,
  output logic             idle,

  output logic             result_valid,
  output logic [11:0]      result_offset,
  output logic             result_first,
  output logic [10:0]      result_position,
  output logic [10:0]      result_bucket,
  output logic             result_sign
);

  // A queue takes 8 digits plus the 6 that can still arrive once the stall
  // is raised: the ingress stall register, the tready register, the input
  // register, both recoder stages and the lane input register.
  localparam int QUEUE_DEPTH = 14;
  localparam int STALL_LEVEL = 8;

  // prompt and stamp serve only the latency assertion
  typedef struct packed {
    logic [10:0] position;
    logic        sign;
    logic [7:0]  word;
    logic [1:0]  field;
    logic        prompt;
    logic [3:0]  stamp;
  } request_t;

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

  // ----------------------------------------------------------------------
  // Slots and bank clear
  // ----------------------------------------------------------------------

  // The even bank reads while slot is 0 and the odd bank while it is 1.
  // A read issued in its slot writes back three cycles later, which is
  // always the bank's other slot.
  logic       slot;
  logic [3:0] cycle;
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk)
    if (reset) begin
      slot  <= 1'b0;
      cycle <= '0;
    end
    else begin
      slot  <= ~slot;
      cycle <= cycle + 4'd1;
    end

  always_ff @(posedge clk)
    if (reset) begin
      clearing      <= 1'b1;
      clear_done    <= 1'b0;
      clear_address <= '0;
    end
    else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end

  // ----------------------------------------------------------------------
  // Per-bank engine
  // ----------------------------------------------------------------------

  logic [1:0] fill_high;
  logic [1:0] bank_idle;
  logic [1:0] modify_valid;

  request_t [1:0]   modify_request;
  logic [1:0][11:0] modify_count;
  logic [1:0]       modify_first;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // ---- queue ---------------------------------------------------------

    request_t   queue [QUEUE_DEPTH];
    request_t   incoming;
    request_t   issued;
    logic [3:0] head;
    logic [3:0] tail;
    logic [3:0] count;
    logic [3:0] next_count;
    logic       arrive;
    logic       issue;
    logic       push;
    logic       pop;

    assign arrive = digit_valid & digit[12] & (digit[0] == bank[0]);

    assign incoming.position = digit_position;
    assign incoming.sign     = digit[11];
    assign incoming.word     = digit[10:3];
    assign incoming.field    = digit[2:1];
    assign incoming.prompt   = count == 4'd0;
    assign incoming.stamp    = cycle;

    assign issue  = (slot == bank[0]) & ~clearing & ((count != 4'd0) | arrive);
    assign issued = (count != 4'd0) ? queue[head] : incoming;
    assign pop    = issue & (count != 4'd0);
    assign push   = arrive & ~(issue & (count == 4'd0));

    assign next_count = count + {3'd0, push} - {3'd0, pop};

    always_ff @(posedge clk)
      if (push)
        queue[tail] <= incoming;

    always_ff @(posedge clk)
      if (reset) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
      end
      else begin
        if (pop)
          head <= (head == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : head + 4'd1;
        if (push)
          tail <= (tail == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : tail + 4'd1;
        count <= next_count;
      end

    assign fill_high[bank] = next_count >= 4'(STALL_LEVEL);

    // ---- port register -------------------------------------------------

    logic        port_enable;
    logic        port_write;
    logic [7:0]  port_address;
    logic [63:0] port_data;
    logic [63:0] modified_word;
    logic        modify;
    request_t    modify_entry;

    always_ff @(posedge clk)
      if (reset)
        port_enable <= 1'b0;
      else
        port_enable <= clearing | prefix_read | prefix_write | modify | issue;

    always_ff @(posedge clk)
      if (clearing) begin
        port_write   <= 1'b1;
        port_address <= clear_address;
        port_data    <= '0;
      end
      else if (prefix_read | prefix_write) begin
        port_write   <= prefix_write;
        port_address <= prefix_address;
        port_data    <= prefix_data[bank];
      end
      else if (modify) begin
        port_write   <= 1'b1;
        port_address <= modify_entry.word;
        port_data    <= modified_word;
      end
      else begin
        port_write   <= 1'b0;
        port_address <= issued.word;
      end

    assign bank_enable[bank]     = port_enable;
    assign bank_write[bank]      = port_write;
    assign bank_address[bank]    = port_address;
    assign bank_write_data[bank] = port_data;

    // ---- read, fetch and modify stages ---------------------------------

    request_t    port_request;
    request_t    fetch_request;
    logic        port_valid;
    logic        fetch_valid;
    logic        fetch_read;
    logic [7:0]  fetch_address;
    logic        forward;
    logic        word_clock;

    always_ff @(posedge clk)
      if (reset) begin
        port_valid  <= 1'b0;
        fetch_valid <= 1'b0;
        fetch_read  <= 1'b0;
        modify      <= 1'b0;
      end
      else begin
        port_valid  <= issue;
        fetch_valid <= port_valid;
        fetch_read  <= port_enable & ~port_write;
        modify      <= fetch_valid;
      end

    always_ff @(posedge clk) begin
      if (issue)
        port_request <= issued;
      if (port_valid)
        fetch_request <= port_request;
      if (fetch_valid)
        modify_entry <= fetch_request;
      fetch_address <= port_address;
    end

    assign modify_valid[bank]   = modify;
    assign modify_request[bank] = modify_entry;

    // A read that follows a write to the same word by one cycle sees the
    // old word, so the data register takes the write in flight instead.
    assign forward = port_enable & port_write & (port_address == fetch_address);

    bsf_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (fetch_read),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    // A field of the other pass parity is cleared as the word is loaded,
    // so that it reads as a zero count without the first-write flag. It
    // is written back as zero, which any later pass also reads as zero.
    logic [63:0] fetched_word;
    logic [63:0] word;
    logic [3:0]  fetched_current;
    logic [3:0]  word_current;

    assign fetched_word = forward ? port_data : bank_read_data[bank];

    for (genvar field_index = 0; field_index < 4; field_index++) begin : g_current
      assign fetched_current[field_index] = fetched_word[16*field_index+15] == parity;
    end

    always_ff @(posedge word_clock)
      for (int field_index = 0; field_index < 4; field_index++) begin
        word[16*field_index +: 16] <= fetched_word[16*field_index +: 16] & {16{fetched_current[field_index]}};
        word_current[field_index]  <= fetched_current[field_index];
      end

    assign bank_word[bank] = word;

    logic [15:0] field;
    logic        current;
    logic [11:0] old_count;

    assign field     = word[16*modify_entry.field +: 16];
    assign current   = word_current[modify_entry.field];
    assign old_count = field[11:0];

    assign modify_count[bank] = old_count;
    assign modify_first[bank] = ~field[14];

    // Bits 13:12 of a field are always zero
    logic unused_field_bits;

    assign unused_field_bits = ^field[13:12];

    // Every field has its own increment and select, so the field number
    // only steers the last mux. Yosys reads a variable part-select on the
    // left of an assignment in always_comb as a zero field.
    for (genvar field_index = 0; field_index < 4; field_index++) begin : g_field
      logic [15:0] old_field;
      logic [15:0] new_field;

      assign old_field = word[16*field_index +: 16];
      assign new_field = {parity, scatter, 2'b00, old_field[11:0] + 12'd1};

      assign modified_word[16*field_index +: 16] = (modify_entry.field == 2'(field_index)) ? new_field : old_field;
    end

    assign bank_idle[bank] = (count == 4'd0) & ~port_valid & ~fetch_valid & ~modify;

    // ---- invariants ----------------------------------------------------

    // A digit that found its queue empty has its write in the port register
    // at most five cycles after the lane input register took it, which with
    // the three stages ahead of that register puts it at t + 8 for a scalar
    // accepted at t.
    logic [3:0] latency;

    assign latency = cycle - modify_entry.stamp;

    always_ff @(posedge clk)
      if (!(reset | port_reset | scan_en | scan_test)) begin
        assert (!(push & ~pop & (count == 4'(QUEUE_DEPTH))));
        assert (!(modify & (slot == bank[0])));
        assert (!(modify & modify_entry.prompt & (latency > 4'd4)));
        assert (!(modify & scatter & ~current));
        assert (!((modify | issue) & (prefix_read | prefix_write | clearing)));
      end

  end

  // ----------------------------------------------------------------------
  // Status and scatter results
  // ----------------------------------------------------------------------

  assign idle = &bank_idle;

  always_ff @(posedge clk)
    if (reset)
      almost_full <= 1'b0;
    else
      almost_full <= |fill_high;

  // The two banks modify on alternate cycles, so at most one result is live
  logic result_bank;

  assign result_bank     = modify_valid[1];
  assign result_valid    = scatter & |modify_valid;
  assign result_offset   = modify_count[result_bank];
  assign result_first    = modify_first[result_bank];
  assign result_position = modify_request[result_bank].position;
  assign result_sign     = modify_request[result_bank].sign;
  assign result_bucket   = {modify_request[result_bank].word, modify_request[result_bank].field, result_bank};

  always_ff @(posedge clk)
    if (!(reset | port_reset | scan_en | scan_test))
      assert (!(&modify_valid));

endmodule
