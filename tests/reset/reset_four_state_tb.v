`timescale 1ns / 1ps

module reset_four_state_tb;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         jtag_tck = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         jtag_trst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [11:0] in_i = 12'd0;
  reg  [11:0] in_q = 12'd0;
  wire        out_valid;
  wire [11:0] out_i;
  wire [11:0] out_q;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire        jtag_tdo;
  wire [7:0]  scan_out;

  always #3.472 clk = ~clk;
  always #25.0 ring_clk = ~ring_clk;
  always #20.0 jtag_tck = ~jtag_tck;

  jacksnipe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (jtag_tdo),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // samples every sixth cycle once the core reset has ended
  integer cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= rst_n && (cycle % 6 == 0);
    in_i <= cycle * 37;
    in_q <= cycle * 91;
  end

  // every output known in every core cycle after the checks start
  // scan_out is left out: it shows the last flop of each chain, which may be one of the ring
  // crossing's held data registers, which have no reset, and it is read only in scan shift.
  integer checked = 0;
  integer unknown = 0;
  integer strobes = 0;
  reg checking = 1'b0;
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      strobes = strobes + (out_valid === 1'b1);
      if (^{out_valid, ring_out_valid, jtag_tdo, out_i, out_q, ring_out_data} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("%0t ns: unknown output out_valid=%b ring_out_valid=%b jtag_tdo=%b out_i=%b out_q=%b ring_out_data=%b",
                   $time, out_valid, ring_out_valid, jtag_tdo, out_i, out_q, ring_out_data);
      end
    end
  end

  // the specified minimum reset, 150 ns, on all three domains, then three slow cycles for the
  // synchronizers before the checks start, and on past the first outputs
  initial begin
    #150.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #150.0;
    checking = 1'b1;
    #17000.0;
    checking = 1'b0;
    if (checked == 0 || strobes == 0) begin
      $display("RESET FAIL: %0d cycles checked, %0d output strobes", checked, strobes);
    end else if (unknown != 0) begin
      $display("RESET FAIL: %0d of %0d cycles with an unknown output", unknown, checked);
    end else begin
      $display("RESET PASS: %0d cycles and %0d output strobes, every output known", checked, strobes);
    end
    $finish;
  end

endmodule
