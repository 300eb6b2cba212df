`timescale 1ns/1ps

module power_tb;

  localparam int HOP = 24;
  localparam int HOP_CYCLES = 768;
  localparam int HOP_SAMPLES = 128;
  localparam int WORKLOAD = 1;
  localparam int ZEROS = 4;
  localparam int GROUP_SIZE = 5;
  localparam int BIST_CYCLES = 1941;

  jacksnipe_tb bench ();

  // memory accesses, counted by a monitor bound into every SRAM
  bit counting = 1'b0;
  int accesses = 0;
  int bist_accesses = 0;

  string test_name = "workload";
  string vcd = "activity.vcd";
  int bist_offset = (BIST_CYCLES - HOP_CYCLES) / 2;
  int outputs = 0;
  longint start;
  realtime opened;

  // Both counters sample at the falling edge, away from the edges that open and close the window.
  always @(negedge bench.clk)
    if (counting && bench.out_valid === 1'b1)
      outputs++;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("bist_offset=%d", bist_offset));

    // window start
    if (test_name == "workload") begin
      do
        @(negedge bench.clk);
      while (!(bench.feed_on && bench.feed_set == WORKLOAD && bench.feed_index >= HOP * HOP_SAMPLES));
    end else if (test_name == "mbist") begin
      // The testbench feeds zeros from the falling edge after the TAP update that starts BIST, so
      // its cycle count there marks the start of the run, a few cycles ahead of the core.
      do
        @(negedge bench.clk);
      while (!(bench.feed_set == ZEROS && bench.quiet_until != 0));
      start = bench.cycle;
      while (bench.cycle < start + bist_offset)
        @(negedge bench.clk);
    end else begin
      $display("POWER WINDOW FAIL: no window for test %s", test_name);
      $finish;
    end

    // one hop of activity
    @(posedge bench.clk);
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    opened = $realtime;
    counting = 1'b1;
    repeat (HOP_CYCLES)
      @(posedge bench.clk);
    counting = 1'b0;
    #0.05;
    $dumpflush;
    $display("POWER WINDOW %s: from %0.3f ns, %0d cycles, %0d outputs, %0d memory accesses, %0d of them BIST",
             test_name, opened, HOP_CYCLES, outputs, accesses, bist_accesses);

    // the workload window holds one hop of output and no BIST, the BIST window one group at every cycle
    if (bench.errors != 0)
      $display("POWER WINDOW %s FAIL: %0d testbench errors", test_name, bench.errors);
    else if (test_name == "workload" && (outputs != HOP_SAMPLES || bist_accesses != 0))
      $display("POWER WINDOW %s FAIL: not a hop of steady output", test_name);
    else if (test_name == "mbist" && (outputs != 0 || accesses != bist_accesses || bist_accesses < GROUP_SIZE * (HOP_CYCLES - 1)))
      $display("POWER WINDOW %s FAIL: not inside the March run", test_name);
    else
      $display("POWER WINDOW %s PASS", test_name);
    $finish;
  end

endmodule

module sram_activity (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_BIST_EN,
  input wire A_BIST_MEN
);

  always @(negedge A_CLK)
    if (power_tb.counting) begin
      if (A_BIST_EN ? A_BIST_MEN : A_MEN)
        power_tb.accesses++;
      if (A_BIST_EN && A_BIST_MEN)
        power_tb.bist_accesses++;
    end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_activity activity (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN)
);
