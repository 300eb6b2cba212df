`timescale 1ns/1ps

module jacksnipe_bist_fault_tb;

  localparam real RESET_NS = 150.0;
  localparam int BIST_CYCLES_MAX = 6000;
  localparam logic [31:0] IDCODE = 32'h25A17001;

  int errors = 0;
  string memory_name = "spec_bank_a2";
  int fault_address = 0;
  int expected_index = -1;

  real clk_period_ns = 6.944;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 6.944;
    #1.37;
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    #11.3;
    forever begin
      ring_clk = 1'b1;
      #25.0;
      ring_clk = 1'b0;
      #25.0;
    end
  end

  initial begin
    #23.9;
    forever begin
      jtag_tck = 1'b1;
      #20.0;
      jtag_tck = 1'b0;
      #20.0;
    end
  end

  logic out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic [7:0] scan_out;

  jacksnipe dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_i(12'h000),
    .in_q(12'h000),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  jtag_driver tap (
    .tck(jtag_tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  function automatic void fail(input string what);
    errors++;
    $display("BENCH FAIL bist_fault: %s (at %0.1f ns)", what, $realtime);
  endfunction

  // memory indices of the MBIST_STATUS fields
  function automatic int memory_index(input string name);
    string names [0:14] = '{"in_bank_0", "in_bank_1", "in_bank_2",
                            "spec_bank_a0", "spec_bank_a1", "spec_bank_a2", "spec_bank_a3",
                            "spec_bank_b0", "spec_bank_b1", "spec_bank_b2", "spec_bank_b3",
                            "ola_bank_0", "ola_bank_1", "ola_bank_2", "ola_bank_3"};
    foreach (names[i])
      if (names[i] == name)
        return i;
    return -1;
  endfunction

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.scan_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic read_status(output logic [106:0] status);
    logic [127:0] out;
    instruction(4'h9);
    tap.scan_dr(107, '0, out);
    status = out[106:0];
  endtask

  task automatic run_bist(output logic [106:0] status);
    logic [127:0] out;
    int waited;
    instruction(4'h8);
    tap.scan_dr(1, 128'h1, out);
    waited = 0;
    read_status(status);
    while (!status[0] && waited < BIST_CYCLES_MAX) begin
      repeat (400) @(negedge clk);
      waited += 400;
      read_status(status);
    end
  endtask

  // every memory fails under +fault_memory=all, memory i first at word +fault_address + 3i
  function automatic void check_status(input logic [106:0] status, input string what);
    logic [14:0] expected_fail;
    expected_fail = memory_name == "all" ? 15'h7FFF : 15'd1 << expected_index;
    if (status[0] !== 1'b1)
      fail($sformatf("DONE not set %s", what));
    if (status[1] !== 1'b0)
      fail($sformatf("PASS set with a faulty memory %s", what));
    if (status[16:2] !== expected_fail)
      fail($sformatf("FAIL bits %015b, expected %015b %s", status[16:2], expected_fail, what));
    for (int i = 0; i < 15; i++) begin
      logic [5:0] first;
      logic [5:0] expected;
      first = status[17 + 6 * i +: 6];
      expected = expected_fail[i] ? 6'((fault_address + (memory_name == "all" ? 3 * i : 0)) % 64) : 6'd0;
      if (first !== expected)
        fail($sformatf("memory %0d first failing address %0d, expected %0d %s", i, first, expected, what));
    end
  endfunction

  initial begin
    #(real'(BIST_CYCLES_MAX) * 3.0 * 6.944 + 20000.0);
    $display("BENCH FAIL bist_fault: watchdog");
    $finish;
  end

  initial begin
    logic [127:0] out;
    logic [106:0] status;
    void'($value$plusargs("fault_memory=%s", memory_name));
    void'($value$plusargs("fault_address=%d", fault_address));
    expected_index = memory_index(memory_name);
    if (expected_index < 0 && memory_name != "all")
      fail($sformatf("unknown memory %s", memory_name));

    $assertoff;
    #200.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #1.0;
    $asserton;
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    @(posedge jtag_tck);
    tap.steps(1'b0, 1);
    tap.scan_dr(32, '0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %08x", out[31:0]));

    run_bist(status);
    check_status(status, "after the first run");

    // a second run reports the same, and DONE clears while it runs
    instruction(4'h8);
    tap.scan_dr(1, 128'h1, out);
    read_status(status);
    if (status[0] !== 1'b0)
      fail("DONE still set after a new run started");
    run_bist(status);
    check_status(status, "after the second run");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL bist_fault: %0d errors", errors);
    $finish;
  end

endmodule
