module toggle_crossing #(
  parameter REQUEST_WIDTH  = 1,
  parameter RESPONSE_WIDTH = 1
) (
  input  wire                      scan_mode,

  input  wire                      source_clk,
  input  wire                      source_rst_n,
  input  wire                      source_request,
  input  wire [REQUEST_WIDTH-1:0]  source_data,
  output wire                      source_ready,
  output wire                      source_answered,
  output wire [RESPONSE_WIDTH-1:0] source_response,

  input  wire                      destination_clk,
  input  wire                      destination_rst_n,
  output wire                      destination_strobe,
  output wire [REQUEST_WIDTH-1:0]  destination_data,
  input  wire [RESPONSE_WIDTH-1:0] destination_response
);

  wire                     destination_synced;
  wire                     destination_released;
  wire                     source_released;
  wire                     source_clearing_n;
  reg                      source_cleared;
  wire                     source_pair_rst_n;
  wire                     destination_pair_rst_n;
  reg                      request_toggle;
  reg                      pending;
  reg [REQUEST_WIDTH-1:0]  held_request;
  wire                     acknowledge_seen;
  reg                      acknowledge_delayed;
  wire                     idle;
  wire                     request_seen;
  reg                      request_delayed_1;
  reg                      request_delayed_2;
  reg                      acknowledge;
  reg [RESPONSE_WIDTH-1:0] held_response;

  // far resets, asserted at an edge of the near clock
  far_reset_sync u_destination_reset (
    .clk          (source_clk),
    .rst_n        (source_rst_n),
    .far_rst_n    (destination_rst_n),
    .scan_mode    (scan_mode),
    .synced       (destination_synced),
    .far_released (destination_released)
  );

  far_reset_sync u_source_reset (
    .clk          (destination_clk),
    .rst_n        (destination_rst_n),
    .far_rst_n    (source_rst_n),
    .scan_mode    (scan_mode),
    .synced       (),
    .far_released (source_released)
  );

  // The destination leaves its reset only once the source has cleared its side, so that a source
  // clock that is slow or stopped never hands over a stale request toggle. The synchronizer has no
  // reset, so it never shows a clear that the source did not make.
  sync_2ff u_clearing_sync (
    .clk   (destination_clk),
    .rst_n (1'b1),
    .d     (destination_synced),
    .q     (source_clearing_n)
  );

  always @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n)
      source_cleared <= 1'b0;
    else if (!source_clearing_n)
      source_cleared <= 1'b1;
  end

  assign source_pair_rst_n      = source_rst_n & destination_released;
  assign destination_pair_rst_n = destination_rst_n & source_released & (source_cleared | scan_mode);

  // source side
  sync_2ff u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_pair_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // one cycle behind the far reset synchronizer, so that an acknowledge cleared by the
  // destination's reset is never taken for an answer
  always @(posedge source_clk or negedge source_pair_rst_n) begin
    if (!source_pair_rst_n)
      acknowledge_delayed <= 1'b0;
    else
      acknowledge_delayed <= acknowledge_seen;
  end

  assign idle            = request_toggle == acknowledge_delayed;
  assign source_ready    = destination_released & idle;
  assign source_answered = pending & idle;

  always @(posedge source_clk or negedge source_pair_rst_n) begin
    if (!source_pair_rst_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
    end else if (source_request) begin
      request_toggle <= request_toggle ^ source_ready;
      pending        <= source_ready;
    end
  end

  // held while the toggle crosses, so no reset
  always @(posedge source_clk) begin
    if (source_request && source_ready)
      held_request <= source_data;
  end

  // destination side
  sync_2ff u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_pair_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // two cycles behind the far reset synchronizer, so a reset that
  // clears the source toggle always blocks the request first
  always @(posedge destination_clk or negedge destination_pair_rst_n) begin
    if (!destination_pair_rst_n) begin
      request_delayed_1 <= 1'b0;
      request_delayed_2 <= 1'b0;
      acknowledge       <= 1'b0;
    end else begin
      request_delayed_1 <= request_seen;
      request_delayed_2 <= request_delayed_1;
      acknowledge       <= request_delayed_2;
    end
  end

  assign destination_strobe = request_delayed_2 ^ acknowledge;

  always @(posedge destination_clk) begin
    if (destination_strobe)
      held_response <= destination_response;
  end

  assign destination_data = held_request;
  assign source_response  = held_response;

  // Outside scan mode, strobe and answer change only in the time step in which the clock that takes
  // them rises, or with that side's own reset. Scan mode takes every reset straight from its port, so
  // a reset acts on both sides at once there. $sampled gives the clock's value from before the time step.
  always @(destination_strobe) begin
    assert (scan_mode || (destination_clk && !$sampled(destination_clk)) || !destination_rst_n);
  end

  always @(source_ready or source_answered) begin
    assert (scan_mode || (source_clk && !$sampled(source_clk)) || !source_rst_n);
  end

endmodule
