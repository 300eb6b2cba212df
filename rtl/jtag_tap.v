module jtag_tap (
  input  wire        jtag_tck,
  input  wire        jtag_trst_n,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output reg         jtag_tdo,

  output wire        bist_request,
  input  wire        bist_ready,
  input  wire        bist_done,
  input  wire [14:0] bist_fail,
  input  wire [89:0] bist_first_address
);

  localparam IDCODE_VALUE = 32'h25a17001;

  localparam IDCODE        = 4'h1;
  localparam MBIST_CONTROL = 4'h8;
  localparam MBIST_STATUS  = 4'h9;

  localparam EXIT2_DR         = 4'h0;
  localparam EXIT1_DR         = 4'h1;
  localparam SHIFT_DR         = 4'h2;
  localparam PAUSE_DR         = 4'h3;
  localparam SELECT_IR        = 4'h4;
  localparam UPDATE_DR        = 4'h5;
  localparam CAPTURE_DR       = 4'h6;
  localparam SELECT_DR        = 4'h7;
  localparam EXIT2_IR         = 4'h8;
  localparam EXIT1_IR         = 4'h9;
  localparam SHIFT_IR         = 4'ha;
  localparam PAUSE_IR         = 4'hb;
  localparam RUN_TEST_IDLE    = 4'hc;
  localparam UPDATE_IR        = 4'hd;
  localparam CAPTURE_IR       = 4'he;
  localparam TEST_LOGIC_RESET = 4'hf;

  localparam STATUS_BITS = 107;

  // controller
  reg [3:0] state;
  reg [3:0] next_state;

  always @* begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // reset straight from the pin, so the first edge after release counts
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  reg [3:0] instruction_shift;
  reg [3:0] instruction;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      instruction_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
  end

  always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // data registers share one shift register
  wire select_idcode;
  wire select_status;
  wire select_control;
  wire single_bit;

  assign select_idcode  = instruction == IDCODE;
  assign select_status  = instruction == MBIST_STATUS;
  assign select_control = instruction == MBIST_CONTROL;
  assign single_bit     = ~select_idcode & ~select_status;

  // a start clears the results in the core, so they are taken only while
  // done is seen and no start is in flight
  wire                   done_seen;
  reg                    ready_before;
  wire                   results_valid;
  wire [STATUS_BITS-1:0] status_word;

  sync_2ff u_done_sync (
    .clk   (jtag_tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  always @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n)
      ready_before <= 1'b0;
    else
      ready_before <= bist_ready;
  end

  assign results_valid = done_seen & bist_ready & ready_before;
  assign status_word   = {bist_first_address & {90{results_valid}},
                          bist_fail & {15{results_valid}},
                          results_valid & ~|bist_fail,
                          results_valid};

  // Outside scan mode the captured results change only in the time step in which jtag_tck rises, or
  // with the TAP's own reset. In scan mode a core reset reaches bist_ready at once.
  always @(status_word) begin
    assert (scan_mode || (jtag_tck && !$sampled(jtag_tck)) || !rst_n);
  end

  reg  [STATUS_BITS-1:0] data_shift;
  reg  [STATUS_BITS-1:0] shifted;

  always @* begin
    shifted     = {jtag_tdi, data_shift[STATUS_BITS-1:1]};
    shifted[31] = select_idcode ? jtag_tdi : data_shift[32];
    shifted[0]  = single_bit ? jtag_tdi : data_shift[1];
  end

  always @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n)
      data_shift <= {STATUS_BITS{1'b0}};
    else if (state == CAPTURE_DR)
      data_shift <= select_status ? status_word : select_idcode ? {75'd0, IDCODE_VALUE} : {STATUS_BITS{1'b0}};
    else if (state == SHIFT_DR)
      data_shift <= shifted;
  end

  // start update stage
  reg start_toggle;
  reg start_taken;

  always @(negedge jtag_tck or negedge rst_n) begin
    if (!rst_n)
      start_toggle <= 1'b0;
    else if (state == UPDATE_DR && select_control && data_shift[0])
      start_toggle <= ~start_toggle;
  end

  always @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n)
      start_taken <= 1'b0;
    else
      start_taken <= start_toggle;
  end

  assign bist_request = start_toggle ^ start_taken;

  // test data out
  always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      jtag_tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      jtag_tdo <= data_shift[0];
    else
      jtag_tdo <= 1'b0;
  end

endmodule
