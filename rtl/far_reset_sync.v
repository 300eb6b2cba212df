module far_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire far_rst_n,
  input  wire scan_mode,
  output wire synced,
  output wire far_released
);

  reg caught_n;

  // The first stage catches an assertion of any length. The synchronizer behind it passes the
  // assertion on at an edge of clk, so that it never cuts a transfer of this domain short.
  always @(posedge clk or negedge far_rst_n) begin
    if (!far_rst_n)
      caught_n <= 1'b0;
    else
      caught_n <= 1'b1;
  end

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (caught_n),
    .q     (synced)
  );

  // scan controls every reset from its port
  assign far_released = scan_mode ? far_rst_n : synced;

endmodule
