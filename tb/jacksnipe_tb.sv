`timescale 1ns/1ps

module jacksnipe_tb;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam real RESET_NS = 150.0;
  localparam int SLOT = 6;
  localparam int LATENCY_LIMIT = 2600;
  // latency is 2,249 cycles plus one for each tracker built
  localparam int LATENCY_BASE = 2249;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_WORDS = 1024;
  localparam int BIST_CYCLES_MIN = 1900;
  localparam int BIST_CYCLES_MAX = 6000;
  localparam logic [31:0] IDCODE = 32'h25A17001;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam int PASSTHROUGH = 0;
  localparam int WORKLOAD = 1;
  localparam int EXCISION = 2;
  localparam int NOTCH = 3;
  localparam int ZEROS = 4;

  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] TRACKER_COUNT = 8'h01;
  localparam logic [7:0] CONTROL = 8'h02;
  localparam logic [7:0] TRACKER_ENABLE = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] THRESHOLD_0 = 8'h06;
  localparam logic [7:0] THRESHOLD_1 = 8'h07;
  localparam logic [7:0] EXCISED_0 = 8'h08;
  localparam logic [7:0] EXCISED_1 = 8'h09;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  string test_name = "workload";
  logic scan_mode = 1'b0;
  int seed = 1;
  int errors = 0;
  int trackers = 3;

  // clocks, with phases that never line up
  real clk_period_ns = 6.944;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;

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

  // the ring and test clocks can be stopped low, and start again on their own grid
  bit ring_clk_running = 1'b1;
  bit jtag_tck_running = 1'b1;

  initial begin
    #11.3;
    forever begin
      ring_clk = ring_clk_running;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #23.9;
    forever begin
      jtag_tck = jtag_tck_running;
      #(TCK_PERIOD_NS / 2.0);
      jtag_tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // unit under test
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [11:0] in_i = 12'h000;
  logic [11:0] in_q = 12'h000;
  logic out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic [7:0] scan_out;

  jacksnipe dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // ring of host, unit and second node, in either order
  logic dut_first = 1'b1;
  logic node_reset_n = 1'b0;
  logic host_tx_valid;
  logic [7:0] host_tx_data;
  logic host_rx_valid;
  logic [7:0] host_rx_data;
  logic node_in_valid;
  logic [7:0] node_in_data;
  logic node_out_valid;
  logic [7:0] node_out_data;

  assign ring_in_valid = dut_first ? host_tx_valid : node_out_valid;
  assign ring_in_data = dut_first ? host_tx_data : node_out_data;
  assign node_in_valid = dut_first ? ring_out_valid : host_tx_valid;
  assign node_in_data = dut_first ? ring_out_data : host_tx_data;
  assign host_rx_valid = dut_first ? node_out_valid : ring_out_valid;
  assign host_rx_data = dut_first ? node_out_data : ring_out_data;

  ring_host host (
    .clock(ring_clk),
    .tx_valid(host_tx_valid),
    .tx_data(host_tx_data),
    .rx_valid(host_rx_valid),
    .rx_data(host_rx_data)
  );

  ring_node_model node (
    .clock(ring_clk),
    .reset_n(node_reset_n),
    .in_valid(node_in_valid),
    .in_data(node_in_data),
    .out_valid(node_out_valid),
    .out_data(node_out_data)
  );

  jtag_driver tap (
    .tck(jtag_tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  // reporting
  longint cycle = 0;

  function automatic void fail(input string what);
    errors++;
    $display("BENCH FAIL %s: %s (at %0.1f ns, clk cycle %0d)", test_name, what, $realtime, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(input logic condition, input string what);
    if (condition !== 1'b1)
      fail(what);
  endfunction

  // test vectors
  logic [31:0] stim_passthrough [0:MAX_SAMPLES-1];
  logic [31:0] stim_workload [0:MAX_SAMPLES-1];
  logic [31:0] stim_excision [0:MAX_SAMPLES-1];
  logic [31:0] stim_notch [0:MAX_SAMPLES-1];
  logic [31:0] expect_passthrough [0:MAX_SAMPLES-1];
  logic [31:0] expect_workload [0:MAX_SAMPLES-1];
  logic [31:0] expect_excision [0:MAX_SAMPLES-1];
  logic [31:0] expect_notch [0:MAX_SAMPLES-1];
  logic [15:0] config_passthrough [0:MAX_WORDS-1];
  logic [15:0] config_workload [0:MAX_WORDS-1];
  logic [15:0] config_excision [0:MAX_WORDS-1];
  logic [15:0] config_notch [0:MAX_WORDS-1];
  int stim_count [0:4] = '{0, 0, 0, 0, 0};
  int expect_count [0:4] = '{0, 0, 0, 0, 0};
  int config_count [0:4] = '{0, 0, 0, 0, 0};

  function automatic string set_name(input int set);
    case (set)
      PASSTHROUGH: return "passthrough";
      WORKLOAD: return "workload";
      EXCISION: return "excision";
      NOTCH: return "notch";
      default: return "zeros";
    endcase
  endfunction

  function automatic logic [31:0] stim_word(input int set, input int index);
    if (index < 0 || index >= stim_count[set])
      return 32'h0;
    case (set)
      PASSTHROUGH: return stim_passthrough[index];
      WORKLOAD: return stim_workload[index];
      EXCISION: return stim_excision[index];
      NOTCH: return stim_notch[index];
      default: return 32'h0;
    endcase
  endfunction

  // expected output of a sample, or -1 where the model gives none
  function automatic int expect_word(input int set, input int index);
    if (set == ZEROS)
      return 0;
    if (index < 0 || index >= expect_count[set])
      return -1;
    case (set)
      PASSTHROUGH: return int'(expect_passthrough[index]);
      WORKLOAD: return int'(expect_workload[index]);
      EXCISION: return int'(expect_excision[index]);
      NOTCH: return int'(expect_notch[index]);
      default: return -1;
    endcase
  endfunction

  function automatic logic [15:0] config_word(input int set, input int index);
    case (set)
      PASSTHROUGH: return config_passthrough[index];
      WORKLOAD: return config_workload[index];
      EXCISION: return config_excision[index];
      NOTCH: return config_notch[index];
      default: return 16'hFFFF;
    endcase
  endfunction

  // $readmemh leaves the fill word past the end of a file
  task automatic load_set(input int set);
    string base;
    base = {"tests/cases/", set_name(set)};
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      case (set)
        PASSTHROUGH: begin stim_passthrough[i] = '1; expect_passthrough[i] = '1; end
        WORKLOAD: begin stim_workload[i] = '1; expect_workload[i] = '1; end
        EXCISION: begin stim_excision[i] = '1; expect_excision[i] = '1; end
        default: begin stim_notch[i] = '1; expect_notch[i] = '1; end
      endcase
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      case (set)
        PASSTHROUGH: config_passthrough[i] = '1;
        WORKLOAD: config_workload[i] = '1;
        EXCISION: config_excision[i] = '1;
        default: config_notch[i] = '1;
      endcase
    end
    case (set)
      PASSTHROUGH: begin
        $readmemh({base, ".stim"}, stim_passthrough);
        $readmemh({base, ".expect"}, expect_passthrough);
        $readmemh({base, ".config"}, config_passthrough);
      end
      WORKLOAD: begin
        $readmemh({base, ".stim"}, stim_workload);
        $readmemh({base, ".expect"}, expect_workload);
        $readmemh({base, ".config"}, config_workload);
      end
      EXCISION: begin
        $readmemh({base, ".stim"}, stim_excision);
        $readmemh({base, ".expect"}, expect_excision);
        $readmemh({base, ".config"}, config_excision);
      end
      default: begin
        $readmemh({base, ".stim"}, stim_notch);
        $readmemh({base, ".expect"}, expect_notch);
        $readmemh({base, ".config"}, config_notch);
      end
    endcase
    stim_count[set] = 0;
    while (stim_count[set] < MAX_SAMPLES) begin
      logic [31:0] word;
      case (set)
        PASSTHROUGH: word = stim_passthrough[stim_count[set]];
        WORKLOAD: word = stim_workload[stim_count[set]];
        EXCISION: word = stim_excision[stim_count[set]];
        default: word = stim_notch[stim_count[set]];
      endcase
      if (word == '1)
        break;
      stim_count[set]++;
    end
    expect_count[set] = 0;
    while (expect_count[set] < MAX_SAMPLES) begin
      logic [31:0] word;
      case (set)
        PASSTHROUGH: word = expect_passthrough[expect_count[set]];
        WORKLOAD: word = expect_workload[expect_count[set]];
        EXCISION: word = expect_excision[expect_count[set]];
        default: word = expect_notch[expect_count[set]];
      endcase
      if (word == '1)
        break;
      expect_count[set]++;
    end
    config_count[set] = 0;
    while (config_count[set] < MAX_WORDS && config_word(set, config_count[set]) != 16'hFFFF)
      config_count[set]++;
    if (stim_count[set] == 0 || expect_count[set] == 0 || stim_count[set] >= MAX_SAMPLES)
      fail($sformatf("%s vectors missing or too long (%0d samples, %0d expected outputs)",
                     set_name(set), stim_count[set], expect_count[set]));
    if (config_count[set] % 2 != 0)
      fail($sformatf("%s.config has an odd number of words", set_name(set)));
    config_count[set] = config_count[set] / 2;
    $display("vectors %s: %0d samples, %0d expected outputs, %0d register writes",
             set_name(set), stim_count[set], expect_count[set], config_count[set]);
  endtask

  // last value that a configuration writes to an address, or -1
  function automatic int config_value(input int set, input logic [7:0] address);
    int value;
    value = -1;
    for (int i = 0; i < config_count[set]; i++)
      if (config_word(set, 2 * i) == {8'h00, address})
        value = int'(config_word(set, 2 * i + 1));
    return value;
  endfunction

  // sample stream
  typedef struct {
    longint cycle;
    int stream;
    int index;
    int expected;
    bit must;
    longint deadline;
  } sample_t;

  sample_t pending [$];
  bit feed_on = 1'b0;
  int feed_set = ZEROS;
  int feed_index = 0;
  bit feed_fresh = 1'b0;
  bit feed_must = 1'b1;
  bit feed_checked = 1'b1;
  bit feed_forbidden = 1'b0;
  bit probe_request = 1'b0;
  longint next_strobe = 0;
  longint last_strobe = -100;
  longint flush_at = -1;
  int stream = 0;

  // a word that replaces the stimulus of one strobe, after which its stream is no longer checked
  bit inject_pending = 1'b0;
  longint inject_at = -1;
  logic [23:0] inject_word = '0;
  longint injected_cycle = -1;
  bit feed_perturbed = 1'b0;

  // INPUT_CLIPPED reference, as events on the bench's clk edge numbers
  typedef struct {
    longint edge_number;
    bit set;
  } clip_event_t;

  clip_event_t clip_events [$];
  bit clip_base = 1'b0;
  longint clip_base_edge = 0;
  longint clip_candidate = -1;
  bit data_path_held = 1'b0;
  realtime clk_edge_time = 0.0;
  realtime clk_edge_step = 6.944;

  function automatic bit full_scale(input logic [23:0] word);
    return word[23:12] == 12'h800 || word[23:12] == 12'h7FF || word[11:0] == 12'h800 || word[11:0] == 12'h7FF;
  endfunction

  function automatic void clip_push(input longint edge_number, input bit set);
    clip_event_t item;
    item.edge_number = edge_number;
    item.set = set;
    clip_events.push_back(item);
    clip_events.sort(x) with (2 * x.edge_number + longint'(x.set));
    while (clip_events.size() > 64 && clip_events[0].edge_number < cycle - 5000) begin
      clip_base = clip_events[0].set;
      clip_base_edge = clip_events[0].edge_number + 1;
      void'(clip_events.pop_front());
    end
  endfunction

  // Value that a read taken at edge number take_edge returns, or -1 where the bench cannot tell.
  // A set and a clear at one edge leave the bit set, so sets sort after clears.
  function automatic int clip_value(input longint take_edge);
    bit value;
    if (take_edge <= clip_base_edge)
      return -1;
    value = clip_base;
    foreach (clip_events[i])
      if (clip_events[i].edge_number < take_edge)
        value = clip_events[i].set;
    return int'(value);
  endfunction

  // A strobe driven in cycle c is sampled at edge c + 1 and sets the bit at edge c + 5, unless the
  // next strobe comes in the adjacent cycle and restarts the data path under it. A strobe two or
  // more cycles later, or none at all, leaves it counted.
  function automatic void clip_strobe(input bit counts);
    if (clip_candidate >= 0 && cycle == clip_candidate + 1)
      clip_candidate = -1;
    if (counts)
      clip_candidate = cycle;
  endfunction

  function automatic void clip_settle();
    if (clip_candidate >= 0 && cycle >= clip_candidate + 2) begin
      clip_push(clip_candidate + 5, 1'b1);
      clip_candidate = -1;
    end
  endfunction

  // bench cycle of the n-th rising clk edge after time t, and how far t lies from the nearest edge
  function automatic longint clk_edge_after(input realtime t, input int n);
    return cycle + longint'($floor((t - clk_edge_time) / clk_edge_step)) + longint'(n);
  endfunction

  function automatic realtime clk_edge_margin(input realtime t);
    real fraction;
    fraction = (t - clk_edge_time) / clk_edge_step;
    fraction = fraction - $floor(fraction);
    return (fraction < 0.5 ? fraction : 1.0 - fraction) * clk_edge_step;
  endfunction

  // time of the first rising clk edge after t
  function automatic realtime clk_edge_following(input realtime t);
    return clk_edge_time + ($floor((t - clk_edge_time) / clk_edge_step) + 1.0) * clk_edge_step;
  endfunction

  // A sweep places a reset in the middle of each eighth of a clock cycle, counted from an edge of
  // that clock, so that it never meets the edge itself.
  function automatic realtime sweep_point(input realtime origin, input real period, input int index);
    return origin + (real'(index) + 0.5) * period / 8.0;
  endfunction

  // Time of the n-th rising edge after t of a clock that rose at origin, where edge 0 is the last one
  // at or before t, and how far t lies from the nearest edge.
  function automatic realtime edge_after(input realtime origin, input real period, input realtime t, input int n);
    return origin + ($floor((t - origin) / period) + real'(n)) * period;
  endfunction

  function automatic realtime edge_margin(input realtime origin, input real period, input realtime t);
    real fraction;
    fraction = (t - origin) / period;
    fraction = fraction - $floor(fraction);
    return (fraction < 0.5 ? fraction : 1.0 - fraction) * period;
  endfunction

  function automatic bit same_time(input realtime first, input realtime second);
    return first - second < 0.01 && second - first < 0.01;
  endfunction

  // outputs that may still come when the data path restarts are given a deadline
  function automatic void flush(input int grace);
    foreach (pending[i]) begin
      pending[i].must = 1'b0;
      if (pending[i].deadline > cycle + grace)
        pending[i].deadline = cycle + grace;
    end
  endfunction

  always @(posedge clk) begin
    logic [11:0] idle_i;
    logic [11:0] idle_q;
    cycle = cycle + 1;
    clk_edge_step = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    clip_settle();

    // one idle cycle in eight carries full scale, which counts only with in_valid
    idle_i = 12'($urandom);
    idle_q = 12'($urandom);
    in_valid <= 1'b0;
    in_i <= idle_i[3:0] == 4'h0 ? {idle_i[4], {11{!idle_i[4]}}} : idle_i;
    in_q <= idle_q[3:0] == 4'h0 ? {idle_q[4], {11{!idle_q[4]}}} : idle_q;
    if (flush_at == cycle) begin
      flush(8);
      flush_at = -1;
    end
    if (probe_request) begin
      sample_t record;
      probe_request = 1'b0;
      in_valid <= 1'b1;

      // full scale, which a strobe this soon after rst_n must not count
      in_i <= idle_i[5] ? 12'h800 : 12'h7FF;
      in_q <= idle_q[5] ? 12'h800 : 12'h7FF;
      clip_strobe(1'b0);
      record.cycle = cycle;
      record.stream = -1;
      record.index = -1;
      record.expected = -1;
      record.must = 1'b0;
      record.deadline = 0;
      pending.push_back(record);
      last_strobe = cycle;
    end else if (feed_on && cycle >= next_strobe) begin
      sample_t record;
      logic [31:0] word;
      if (feed_fresh) begin
        feed_fresh = 1'b0;
        flush(8);
        stream++;
        feed_index = 0;
        feed_perturbed = 1'b0;
      end
      word = feed_set == ZEROS ? 32'h0 : stim_word(feed_set, feed_index);
      if (inject_pending && (inject_at < 0 || inject_at == cycle)) begin
        word = {8'h00, inject_word};
        inject_pending = 1'b0;
        injected_cycle = cycle;
        feed_perturbed = 1'b1;

        // a frame reaches back over the samples still in flight
        foreach (pending[i])
          if (pending[i].stream == stream)
            pending[i].expected = -1;
      end
      in_valid <= 1'b1;
      in_i <= word[23:12];
      in_q <= word[11:0];
      clip_strobe(full_scale(word[23:0]) && !data_path_held);
      record.cycle = cycle;
      record.stream = stream;
      record.index = feed_index;
      record.expected = feed_checked && !feed_perturbed ? expect_word(feed_set, feed_index) : -1;
      record.must = feed_must && !feed_forbidden;
      record.deadline = feed_forbidden ? 0 : FOREVER;
      pending.push_back(record);
      feed_index++;
      last_strobe = cycle;
      next_strobe = cycle + SLOT;
    end
  end

  task automatic stream_start(input int set);
    @(negedge clk);
    feed_set = set;
    feed_fresh = 1'b1;
    feed_must = 1'b1;
    feed_checked = 1'b1;
    feed_forbidden = 1'b0;
    feed_on = 1'b1;
    next_strobe = cycle + 1;
  endtask

  // no strobe comes where the next one was due, so the unit restarts
  task automatic stream_stop();
    @(negedge clk);
    feed_on = 1'b0;
    flush_at = last_strobe + SLOT;
  endtask

  task automatic stream_gap(input int cycles);
    @(negedge clk);
    next_strobe = last_strobe + cycles;
    feed_fresh = 1'b1;
    flush_at = last_strobe + SLOT;
  endtask

  // the next strobe carries word in place of its stimulus; returns in the strobe's cycle
  task automatic inject_sample(input logic [23:0] word, input bit now = 1'b0);
    if (!now)
      @(negedge clk);
    if (!feed_on)
      fail("bench: a sample was to be replaced with no stream running");
    inject_word = word;
    inject_at = -1;
    inject_pending = 1'b1;
    while (inject_pending && feed_on)
      @(negedge clk);
    inject_pending = 1'b0;
  endtask

  task automatic stream_early(input int cycles, input bit now = 1'b0);
    if (!now)
      @(negedge clk);
    while (cycle != last_strobe)
      @(negedge clk);
    next_strobe = last_strobe + cycles;
    feed_fresh = 1'b1;
  endtask

  // output checker
  realtime core_reset_time = 0.0;
  int latency = 0;
  longint quiet_until = 0;
  bit checker_on = 1'b0;
  logic [23:0] held_output = '0;
  bit output_known = 1'b0;
  int outputs = 0;
  longint first_output = -1;
  longint last_output = -1;
  int stream_checked = 0;
  int checked_stream = 0;
  int promoted_outputs = 0;

  function automatic void promote(input int number);
    foreach (pending[i])
      if (pending[i].stream == number && pending[i].deadline == FOREVER)
        pending[i].must = 1'b1;
    if (number == stream)
      feed_must = 1'b1;
  endfunction

  function automatic void take_output();
    sample_t record;
    longint source;
    logic [23:0] got;
    got = {out_i, out_q};
    if (latency == 0) begin
      while (pending.size() != 0 && !pending[0].must)
        void'(pending.pop_front());
      if (pending.size() == 0) begin
        fail("out_valid with no sample accepted");
        return;
      end
      latency = int'(cycle - pending[0].cycle);
      $display("latency %0d cycles, measured on %s sample %0d", latency, set_name(feed_set), pending[0].index);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles is over the limit of %0d", latency, LATENCY_LIMIT));
      if (latency != LATENCY_BASE + trackers)
        fail($sformatf("latency %0d cycles, specified %0d", latency, LATENCY_BASE + trackers));
    end
    source = cycle - latency;
    while (pending.size() != 0 && pending[0].cycle < source) begin
      if (pending[0].must)
        fail($sformatf("no output for %s sample %0d (in_valid in cycle %0d)",
                       set_name(feed_set), pending[0].index, pending[0].cycle));
      void'(pending.pop_front());
    end
    if (pending.size() == 0 || pending[0].cycle != source) begin
      fail($sformatf("out_valid with no sample accepted %0d cycles earlier (output %06x)", latency, got));
      return;
    end
    record = pending.pop_front();
    if (record.deadline < cycle) begin
      fail($sformatf("output for a sample that the unit had to drop (in_valid in cycle %0d, sample %0d)",
                     record.cycle, record.index));
      return;
    end
    if (cycle < quiet_until && record.deadline == FOREVER)
      fail($sformatf("out_valid %0d cycles before the restart latency had passed", quiet_until - cycle));
    if (!record.must && record.deadline == FOREVER) begin
      promote(record.stream);
      promoted_outputs++;
    end
    if (record.expected >= 0) begin
      if (got !== record.expected[23:0])
        fail($sformatf("sample %0d of stream %0d (in_valid in cycle %0d): expected %06x, got %06x",
                       record.index, record.stream, record.cycle, record.expected[23:0], got));
      if (record.stream == checked_stream)
        stream_checked++;
    end
    outputs++;
    if (first_output < 0)
      first_output = cycle;
    last_output = cycle;
  endfunction

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    clip_events.delete();
    clip_base = 1'b0;
    clip_base_edge = cycle + 1;
    clip_candidate = -1;
  end

  always @(negedge clk) begin
    if (checked_stream != stream) begin
      checked_stream = stream;
      stream_checked = 0;
    end
    if (!checker_on) begin
      output_known = 1'b0;
    end else if (rst_n !== 1'b1) begin
      if (out_valid !== 1'b0 && $realtime > core_reset_time + 0.5)
        fail("out_valid is not low while rst_n is low");
      output_known = 1'b0;
    end else begin
      if (out_valid === 1'b1)
        take_output();
      else if (out_valid !== 1'b0)
        fail("out_valid is unknown");
      else if (output_known && {out_i, out_q} !== held_output)
        fail($sformatf("out_i/out_q changed from %06x to %06x without out_valid", held_output, {out_i, out_q}));
      held_output = {out_i, out_q};
      output_known = 1'b1;
      if (latency != 0) begin
        while (pending.size() != 0 && pending[0].cycle + latency < cycle) begin
          if (pending[0].must)
            fail($sformatf("no output for sample %0d of stream %0d (in_valid in cycle %0d)",
                           pending[0].index, pending[0].stream, pending[0].cycle));
          void'(pending.pop_front());
        end
      end else if (pending.size() != 0 && pending[0].must && cycle - pending[0].cycle > LATENCY_LIMIT) begin
        fail($sformatf("no output within %0d cycles of the first sample", LATENCY_LIMIT));
        pending[0].must = 1'b0;
      end
    end
  end

  task automatic wait_outputs(input int count, input string what = "");
    longint start;
    start = cycle;
    while (stream_checked < count) begin
      @(negedge clk);
      if (cycle - start > LATENCY_LIMIT + SLOT * (count + 16)) begin
        fail($sformatf("only %0d of %0d checked outputs came%s", stream_checked, count, what));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ring monitor, where every packet leaves the unit as it entered with hops less one
  typedef struct {
    int length;
    logic [63:0] bytes;
    longint start;
    bit droppable;
  } ring_packet_t;

  ring_packet_t ring_entering [$];
  ring_packet_t entering;
  ring_packet_t leaving;
  int enter_count = 0;
  int leave_count = 0;
  bit leave_cut = 1'b0;
  longint ring_cycle = 0;
  longint ring_release = -100;
  realtime ring_reset_time = 0.0;
  bit ring_monitor_on = 1'b0;
  int ring_delay = 0;
  int dut_executed = 0;
  int dut_forwarded = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(posedge ring_rst_n)
    ring_release = ring_cycle;

  always @(negedge ring_rst_n) begin
    ring_reset_time = $realtime;
    foreach (ring_entering[i])
      ring_entering[i].droppable = 1'b1;
    entering.droppable = 1'b1;
    leave_cut = 1'b1;
  end

  function automatic bit ring_consistent(input ring_packet_t packet_in, input ring_packet_t packet_out);
    if (packet_out.length != packet_in.length)
      return 1'b0;
    if (packet_out.bytes[7:0] != packet_in.bytes[7:0] - 8'd1)
      return 1'b0;
    if (packet_out.bytes[23:8] != packet_in.bytes[23:8])
      return 1'b0;
    if (packet_in.length == 5 && packet_in.bytes[7:0] == 8'h00)
      return !packet_in.bytes[8] || packet_out.bytes[31:24] == packet_in.bytes[31:24];
    for (int i = 3; i < packet_in.length && i < 8; i++)
      if (packet_out.bytes[8*i +: 8] != packet_in.bytes[8*i +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void ring_match();
    ring_packet_t head;
    while (ring_entering.size() != 0) begin
      head = ring_entering.pop_front();
      if (leave_cut)
        return;
      if (ring_consistent(head, leaving) && (ring_delay == 0 || leaving.start - head.start == ring_delay)) begin
        if (!head.droppable) begin
          if (ring_delay == 0) begin
            ring_delay = int'(leaving.start - head.start);
            $display("ring forwarding delay %0d ring_clk cycles", ring_delay);
            if (ring_delay != 8)
              fail($sformatf("ring forwarding delay %0d cycles, specified 8", ring_delay));
          end else if (leaving.start - head.start != ring_delay) begin
            fail($sformatf("ring forwarding delay %0d cycles, earlier %0d", leaving.start - head.start, ring_delay));
          end
        end
        if (head.length == 5 && head.bytes[7:0] == 8'h00) begin
          if (leaving.bytes[32])
            dut_executed++;
          else if (!head.bytes[8] && leaving.bytes[31:24] != 8'h00)
            fail($sformatf("read of %02x not executed but returned %02x", head.bytes[23:16], leaving.bytes[31:24]));
        end
        dut_forwarded++;
        return;
      end
      if (!head.droppable) begin
        fail($sformatf("ring_out packet %0d bytes %016x does not match ring_in packet %0d bytes %016x",
                       leaving.length, leaving.bytes, head.length, head.bytes));
        return;
      end
    end
    if (!leave_cut)
      fail($sformatf("ring_out carried a packet that never entered whole (%0d bytes %016x)",
                     leaving.length, leaving.bytes));
  endfunction

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if (ring_in_valid === 1'b1) begin
        if (enter_count == 0) begin
          entering.start = ring_cycle;
          entering.bytes = '0;
          entering.droppable = ring_rst_n !== 1'b1 || ring_cycle - ring_release <= 3;
        end
        if (ring_rst_n !== 1'b1)
          entering.droppable = 1'b1;
        if (enter_count < 8)
          entering.bytes[8*enter_count +: 8] = ring_in_data;
        enter_count++;
      end else if (enter_count != 0) begin
        entering.length = enter_count;
        if (ring_rst_n !== 1'b1)
          entering.droppable = 1'b1;
        ring_entering.push_back(entering);
        enter_count = 0;
      end
      if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0 && $realtime > ring_reset_time + 0.5)
        fail("ring_out_valid is not low during ring reset");
      if (ring_rst_n !== 1'b1) begin
        if (leave_count != 0) begin
          leave_cut = 1'b1;
          ring_match();
          leave_count = 0;
        end
      end else if (ring_out_valid === 1'b1) begin
        if (leave_count == 0) begin
          leaving.start = ring_cycle;
          leaving.bytes = '0;
          leave_cut = 1'b0;
        end
        if (leave_count < 8)
          leaving.bytes[8*leave_count +: 8] = ring_out_data;
        leave_count++;
      end else begin
        if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1)
          fail("ring_out_valid is unknown");
        if (leave_count != 0) begin
          leaving.length = leave_count;
          ring_match();
          leave_count = 0;
        end
      end
    end
  end

  // ring accesses from the host
  function automatic logic [7:0] hops_for(input int target);
    return dut_first ? 8'(target) : 8'(1 - target);
  endfunction

  // The unit launches an access six ring_clk cycles after it samples HOPS, reads at the fifth clk
  // edge after the launch and writes at the sixth. The second node adds its forwarding delay.
  realtime access_launch = 0.0;
  longint access_edge = 0;

  task automatic ring_access(input int target, input logic write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] result, output logic executed, output logic ok);
    int length;
    logic [63:0] bytes;
    logic [7:0] hops;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    hops = hops_for(target);
    host.request(hops, write, address, data);
    if (target == 0) begin
      access_launch = host.first_edge + (dut_first ? 7.0 : 15.0) * RING_PERIOD_NS;
      access_edge = clk_edge_after(access_launch, write ? 6 : 5);
    end
    host.next_reply(length, bytes, ok, 80);
    result = bytes[31:24];
    executed = bytes[32];
    if (target == 0 && ok && executed && write && address == STATUS && data[3])
      clip_push(access_edge, 1'b0);
    if (!ok) begin
      fail($sformatf("no reply to %s of %02x at node %0d", kind, address, target));
      return;
    end
    if (length != 5 || bytes[7:0] != hops - 8'd2 || bytes[15:8] != {7'd0, write} || bytes[23:16] != address
        || (write && bytes[31:24] != data)) begin
      fail($sformatf("reply %016x (%0d bytes) to %s of %02x at node %0d", bytes, length, kind, address, target));
      ok = 1'b0;
    end
  endtask

  task automatic dut_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] result;
    logic executed;
    logic ok;
    ring_access(0, 1'b1, address, data, result, executed, ok);
    if (ok && !executed)
      fail($sformatf("write of %02x to %02x not executed", data, address));
  endtask

  task automatic dut_read(input logic [7:0] address, output logic [7:0] result);
    logic executed;
    logic ok;
    ring_access(0, 1'b0, address, 8'h00, result, executed, ok);
    if (ok && !executed)
      fail($sformatf("read of %02x not executed", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] value, input logic [7:0] mask = 8'hFF,
                                 input string what = "");
    logic [7:0] result;
    dut_read(address, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("register %02x reads %02x, expected %02x%s", address, result, value, what));
  endtask

  // accesses sent back to back, one idle cycle apart, with the replies taken afterwards
  typedef struct {
    int target;
    logic write;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] result;
    logic executed;
  } access_t;

  access_t batch [$];

  function automatic void batch_add(input int target, input logic write, input logic [7:0] address, input logic [7:0] data);
    access_t access;
    access.target = target;
    access.write = write;
    access.address = address;
    access.data = data;
    access.result = 8'h00;
    access.executed = 1'b0;
    batch.push_back(access);
  endfunction

  task automatic batch_run();
    int length;
    logic [63:0] bytes;
    logic ok;
    int received;
    received = 0;
    foreach (batch[i]) begin
      host.request(hops_for(batch[i].target), batch[i].write, batch[i].address, batch[i].data);
      while (host.waiting() != 0 && received < batch.size()) begin
        host.next_reply(length, bytes, ok, 1);
        batch[received].result = bytes[31:24];
        batch[received].executed = bytes[32];
        if (length != 5 || bytes[7:0] != hops_for(batch[received].target) - 8'd2 || bytes[23:16] != batch[received].address)
          fail($sformatf("reply %016x (%0d bytes) to access %0d of a batch", bytes, length, received));
        received++;
      end
    end
    while (received < batch.size()) begin
      host.next_reply(length, bytes, ok, 80);
      if (!ok) begin
        fail($sformatf("no reply to access %0d of a batch (address %02x)", received, batch[received].address));
        break;
      end
      batch[received].result = bytes[31:24];
      batch[received].executed = bytes[32];
      if (length != 5 || bytes[7:0] != hops_for(batch[received].target) - 8'd2 || bytes[23:16] != batch[received].address)
        fail($sformatf("reply %016x (%0d bytes) to access %0d of a batch", bytes, length, received));
      received++;
    end
  endtask

  task automatic apply_config(input int set);
    batch.delete();
    for (int i = 0; i < config_count[set]; i++)
      batch_add(0, 1'b1, config_word(set, 2 * i)[7:0], config_word(set, 2 * i + 1)[7:0]);
    batch_run();
    foreach (batch[i])
      if (!batch[i].executed)
        fail($sformatf("%s.config write %0d (%02x to %02x) not executed", set_name(set), i, batch[i].data, batch[i].address));
  endtask

  // a stream after rst_n runs on reset values, which must be those of the passthrough configuration
  task automatic require_reset_config(input int set);
    if (config_value(set, CONTROL) > 0 || config_value(set, TRACKER_ENABLE) > 0)
      fail($sformatf("%s.config enables a stage, so it cannot stand for the reset state", set_name(set)));
  endtask

  function automatic logic [7:0] reset_value(input logic [7:0] address);
    if (address == IDENT)
      return 8'hA5;
    if (address == TRACKER_COUNT)
      return 8'(trackers);
    return 8'h00;
  endfunction

  // unit registers that hold a value, and the bits that read back
  function automatic logic [7:0] writable_mask(input logic [7:0] address);
    logic [7:0] offset;
    if (address == CONTROL)
      return 8'h07;
    if (address == TRACKER_ENABLE)
      return 8'((1 << trackers) - 1);
    if (address == THRESHOLD_0 || address == THRESHOLD_1)
      return 8'hFF;
    if (address >= 8'h10 && address < 8'h20 && address[2:0] <= 3'd4)
      return 8'hFF;
    if (address >= 8'h40 && int'(address) < 8'h40 + 8'h20 * trackers) begin
      offset = {3'b000, address[4:0]};
      if (offset == 8'h0A || offset == 8'h0D || offset == 8'h10 || offset == 8'h13)
        return 8'h1F;
      if (offset < 8'h14)
        return 8'hFF;
    end
    return 8'h00;
  endfunction

  task automatic check_reset_table(input bit every_address, input string what);
    batch.delete();
    for (int address = 0; address < 256; address++)
      if (every_address || address < 8'h20 || writable_mask(8'(address)) != 8'h00)
        if (address != STATUS)
          batch_add(0, 1'b0, 8'(address), 8'h00);
    batch_run();
    foreach (batch[i]) begin
      if (!batch[i].executed)
        fail($sformatf("read of %02x not executed %s", batch[i].address, what));
      else if (batch[i].result !== reset_value(batch[i].address))
        fail($sformatf("register %02x reads %02x %s, reset value %02x", batch[i].address, batch[i].result, what,
                       reset_value(batch[i].address)));
    end
  endtask

  // every register that holds a value, read back to back and taken as the image or compared with it
  logic [7:0] register_image [0:255];

  task automatic check_register_image(input bit take, input string what);
    batch.delete();
    for (int address = 0; address < 256; address++)
      if (writable_mask(8'(address)) != 8'h00)
        batch_add(0, 1'b0, 8'(address), 8'h00);
    batch_run();
    foreach (batch[i]) begin
      if (!batch[i].executed)
        fail($sformatf("read of %02x not executed %s", batch[i].address, what));
      else if (take)
        register_image[batch[i].address] = batch[i].result;
      else if (batch[i].result !== register_image[batch[i].address])
        fail($sformatf("register %02x reads %02x %s, %02x before", batch[i].address, batch[i].result, what,
                       register_image[batch[i].address]));
    end
  endtask

  // test access port
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.scan_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  task automatic tap_check_idcode(input string what);
    logic [127:0] out;
    tap.scan_dr(32, 128'($urandom), out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %08x %s", out[31:0], what));
  endtask

  task automatic tap_check_bypass(input logic [3:0] code);
    logic [127:0] out;
    logic [127:0] pattern;
    pattern = {$urandom, $urandom};
    tap_instruction(code);
    tap.scan_dr(17, pattern, out);
    if (out[0] !== 1'b0 || out[16:1] !== pattern[15:0])
      fail($sformatf("instruction %h does not act as BYPASS: shifted %05x for %04x", code, out[16:0], pattern[15:0]));
  endtask

  task automatic bist_start();
    logic [127:0] out;
    tap_instruction(IR_MBIST_CONTROL);
    tap.scan_dr(1, 128'h1, out);
  endtask

  task automatic bist_status(output logic [106:0] status);
    logic [127:0] out;
    tap_instruction(IR_MBIST_STATUS);
    tap.scan_dr(107, '0, out);
    status = out[106:0];
  endtask

  task automatic bist_wait(output logic [106:0] status);
    longint start;
    start = cycle;
    bist_status(status);
    while (!status[0] && cycle - start < BIST_CYCLES_MAX) begin
      wait_cycles(400);
      bist_status(status);
    end
    if (!status[0])
      fail($sformatf("MBIST_STATUS DONE not set %0d cycles after the start", cycle - start));
  endtask

  task automatic check_bist_pass(input logic [106:0] status, input string what);
    if (status[1:0] !== 2'b11 || status[106:2] !== '0)
      fail($sformatf("MBIST_STATUS %027x %s, expected DONE and PASS with no failure", status, what));
  endtask

  // resets, each exactly the specified minimum
  task automatic assert_resets(input bit core, input bit ring, input bit test);
    if (core) begin
      rst_n = 1'b0;
      feed_forbidden = 1'b1;
      flush(0);
    end
    if (ring)
      ring_rst_n = 1'b0;
    if (test) begin
      tap.abort = 1'b1;
      tap.tms = 1'b1;
      jtag_trst_n = 1'b0;
    end
  endtask

  task automatic release_resets(input bit core, input bit ring, input bit test);
    if (core) begin
      feed_on = 1'b0;
      feed_forbidden = 1'b0;
      rst_n = 1'b1;
    end
    if (ring)
      ring_rst_n = 1'b1;
    if (test) begin
      jtag_trst_n = 1'b1;
      tap.abort = 1'b0;
    end
  endtask

  // strobes stop two cycles before release, so none meets the release synchronizer
  task automatic pulse_resets(input bit core, input bit ring, input bit test, input bit probe = 1'b0);
    assert_resets(core, ring, test);
    #(RESET_NS - 2.5 * clk_period_ns);
    if (core)
      feed_on = 1'b0;
    #(2.5 * clk_period_ns);
    probe_request = probe;
    release_resets(core, ring, test);
  endtask

  // tms high at the first edge after jtag_trst_n, then IDCODE without loading an instruction
  task automatic tap_idcode_after_reset(input string what);
    @(posedge jtag_tck);
    tap.steps(1'b0, 1);
    tap_check_idcode(what);
  endtask

  // status register, where INPUT_CLIPPED must match the samples sent
  int clip_expected = 0;

  task automatic read_status(output logic [7:0] value);
    logic executed;
    logic ok;
    ring_access(0, 1'b0, STATUS, 8'h00, value, executed, ok);
    if (ok && !executed)
      fail("read of 04 not executed");
    clip_expected = clip_value(access_edge);
    if (ok && executed && clip_expected >= 0 && value[3] !== clip_expected[0])
      fail($sformatf("STATUS reads %02x, INPUT_CLIPPED should be %0d from the samples sent (read at clk cycle %0d)",
                     value, clip_expected, access_edge));
  endtask

  function automatic logic [7:0] clip_status();
    return clip_expected > 0 ? 8'h08 : 8'h00;
  endfunction

  task automatic clear_input_clipped(input string what = "");
    logic [7:0] value;
    dut_write(STATUS, 8'h08);
    read_status(value);
    if (value[3] !== 1'b0)
      fail($sformatf("STATUS.INPUT_CLIPPED still set after writing 1 to it%s", what));
  endtask

  // a sample replaced with word, then a read once the bit has settled
  task automatic clip_sample(input logic [23:0] word, output logic [7:0] value);
    inject_sample(word);
    wait_cycles(SLOT);
    read_status(value);
  endtask

  // Launches a STATUS access at the first ring_clk edge that puts the clk edge taking it (the fifth
  // after launch for a read, the sixth for a write) on edge sample_edge of a full-scale sample in the
  // running stream. Launch edges within 1 ns of a clk edge are passed over, because which clk edge
  // comes first there is a race.
  task automatic timed_status_access(input logic write, input logic [7:0] data, input int sample_edge,
                                     input logic [23:0] word, output logic [7:0] result);
    realtime launch;
    longint take_edge;
    longint drive;
    logic executed;
    logic ok;
    bit found;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    found = 1'b0;
    if (!dut_first || !feed_on)
      fail("bench: a timed access needs the unit first on the ring and a running stream");
    for (int tries = 0; tries < 40 && !found; tries++) begin
      @(posedge ring_clk);
      launch = $realtime + 8.0 * RING_PERIOD_NS;
      take_edge = clk_edge_after(launch, write ? 6 : 5);
      drive = take_edge - 1 - sample_edge;
      found = clk_edge_margin(launch) >= 1.0 && drive > cycle + 8 && drive >= next_strobe
              && (drive - last_strobe) % SLOT == 0 && !feed_fresh && !inject_pending;
    end
    if (!found) begin
      fail("bench: no ring_clk edge fits a timed access");
      return;
    end
    $display("timed STATUS %s launched at %0.3f ns (%0.3f ns from a clk edge), taken at clk cycle %0d, edge %0d of the sample driven in cycle %0d",
             kind, launch, clk_edge_margin(launch), take_edge, sample_edge, drive);
    inject_word = word;
    inject_at = drive;
    injected_cycle = -1;
    inject_pending = 1'b1;
    ring_access(0, write, STATUS, data, result, executed, ok);
    inject_pending = 1'b0;
    check(ok && executed, $sformatf("timed STATUS %s not executed", kind));
    check(injected_cycle == drive, $sformatf("bench: the full-scale sample went out in cycle %0d, not %0d", injected_cycle, drive));
    check(access_launch == launch && access_edge == take_edge,
          $sformatf("bench: access launched at %0.3f ns, edge %0d, planned %0.3f ns, edge %0d", access_launch, access_edge,
                    launch, take_edge));
    if (!write)
      check(clip_value(take_edge) == int'(sample_edge >= 5), "bench: INPUT_CLIPPED reference disagrees with the read timing");
  endtask

  task automatic clear_strobe_error();
    logic [7:0] value;
    dut_write(STATUS, 8'h01);
    read_status(value);
    if (value[0] !== 1'b0)
      fail("STATUS.STROBE_ERROR still set after writing 1 to it");
  endtask

  task automatic expect_strobe_error(input string what);
    logic [7:0] value;
    read_status(value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.STROBE_ERROR not set after %s (STATUS %02x)", what, value));
    clear_strobe_error();
  endtask

  // The unit first runs unreset for a few cycles of every clock, so each reset synchronizer settles
  // high and every reset net then falls. A net that started low would make no edge, and a register
  // behind a stopped clock gate would keep its power-up value in simulation. Assertions in the unit
  // stay off until the reset has acted, since they would judge the power-up state.
  task automatic power_up(input bit release_apart);
    $assertoff;
    #(200.0 + (release_apart ? real'($urandom_range(0, 50)) : 0.0));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #1.0;
    $asserton;
    #(RESET_NS - 1.0);
    node_reset_n = 1'b1;
    if (release_apart) begin
      fork
        begin #($urandom_range(0, 40)); rst_n = 1'b1; end
        begin #($urandom_range(0, 40)); ring_rst_n = 1'b1; end
        begin #($urandom_range(0, 40)); jtag_trst_n = 1'b1; end
      join
    end else begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      jtag_trst_n = 1'b1;
    end
    checker_on = 1'b1;
    ring_monitor_on = 1'b1;
    tap_idcode_after_reset("after power-up");
    host.idle(4);
  endtask

  task automatic identify();
    logic [7:0] value;
    dut_read(TRACKER_COUNT, value);
    if (value < 2 || value > 4)
      fail($sformatf("TRACKER_COUNT reads %0d, outside 2 to 4", value));
    else
      trackers = int'(value);
    expect_register(IDENT, 8'hA5);
  endtask

  task automatic finish_run();
    wait_cycles(4);
    if (outputs != 0 && latency != 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // runs

  // sustained full load, with every tracker locked, both notches adapting and excision on
  task automatic run_workload();
    logic [7:0] value;
    logic [7:0] high;
    load_set(WORKLOAD);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(32);
    read_status(value);
    if (value[1] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS reads %02x with the output running", value));
    for (int t = 0; t < trackers; t++)
      if (config_value(WORKLOAD, TRACKER_ENABLE) >= 0 && config_value(WORKLOAD, TRACKER_ENABLE) >> t & 1) begin
        dut_read(8'(8'h54 + 8'h20 * t), value);
        dut_read(8'(8'h55 + 8'h20 * t), high);
        if ({high, value} == 16'h0000)
          fail($sformatf("tracker %0d amplitude reads 0 under load (AMP_0 at %02x)", t, 8'h54 + 8'h20 * t));
      end
    wait_outputs(expect_count[WORKLOAD], " of the workload");
    if (outputs > 1)
      $display("FIGURE output_interval_cycles %0.3f", real'(last_output - first_output) / real'(outputs - 1));
    finish_run();
  endtask

  task automatic run_passthrough();
    logic [7:0] value;
    logic [106:0] status;
    load_set(PASSTHROUGH);
    require_reset_config(PASSTHROUGH);

    // reset values, read-only and unmapped addresses
    check_reset_table(1'b1, "after reset");

    // scan mode takes the resets from their ports, so with the ports high the unit keeps running
    scan_mode = 1'b1;
    wait_cycles(8);
    expect_register(IDENT, 8'hA5);
    scan_mode = 1'b0;
    wait_cycles(8);
    expect_register(IDENT, 8'hA5);
    read_status(value);
    check(value == clip_status(), $sformatf("STATUS reads %02x after reset", value));
    batch.delete();
    for (int address = 0; address < 256; address++)
      if (writable_mask(8'(address)) == 8'h00 && address != STATUS)
        batch_add(0, 1'b1, 8'(address), 8'h5A);
    batch_run();
    foreach (batch[i])
      check(batch[i].executed, $sformatf("write to read-only address %02x not reported as executed", batch[i].address));
    check_reset_table(1'b1, "after writes to read-only and unmapped addresses");

    // every byte that holds a value reads back
    batch.delete();
    for (int address = 0; address < 256; address++)
      if (writable_mask(8'(address)) != 8'h00)
        batch_add(0, 1'b1, 8'(address), 8'(address * 7 + 3));
    for (int address = 0; address < 256; address++)
      if (writable_mask(8'(address)) != 8'h00)
        batch_add(0, 1'b0, 8'(address), 8'h00);
    batch_run();
    for (int i = batch.size() / 2; i < batch.size(); i++)
      if ((batch[i].result & writable_mask(batch[i].address)) !== (8'(batch[i].address * 7 + 3) & writable_mask(batch[i].address)))
        fail($sformatf("register %02x reads back %02x after writing %02x", batch[i].address, batch[i].result,
                       8'(batch[i].address * 7 + 3)));

    // only a five-byte packet executes
    dut_write(CONTROL, 8'h00);
    host.send(4, {32'h0, 8'h07, CONTROL, 8'h01, 8'h00});
    host.send(6, {16'h0, 8'h00, 8'h00, 8'h07, CONTROL, 8'h01, 8'h00});
    for (int i = 0; i < 2; i++) begin
      int length;
      logic [63:0] bytes;
      logic ok;
      host.next_reply(length, bytes, ok, 80);
      check(ok && length == 4 + 2 * i && bytes[7:0] == 8'hFE,
            $sformatf("a %0d-byte packet came back as %0d bytes %016x", 4 + 2 * i, length, bytes));
    end
    expect_register(CONTROL, 8'h00, 8'hFF, " after packets of four and six bytes");

    // a hop count that reaches no node
    dut_write(THRESHOLD_0, 8'h00);
    begin
      int length;
      logic [63:0] bytes;
      logic ok;
      int prior;
      prior = node.executed;
      host.request(8'h02, 1'b1, THRESHOLD_0, 8'h66);
      host.next_reply(length, bytes, ok, 80);
      check(ok && length == 5 && bytes[7:0] == 8'h00 && bytes[39:32] == 8'h00,
            $sformatf("packet with hop count 2 came back as %016x", bytes));
      check(node.executed == prior, "the second node executed a packet with hop count 2");
    end
    expect_register(THRESHOLD_0, 8'h00, 8'hFF, " after a packet for no node");

    // test access port
    tap_instruction(IR_IDCODE);
    tap_check_idcode("with IDCODE loaded");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'h0);
    tap_check_bypass(4'h5);
    tap_check_bypass(4'hE);
    tap.reset_by_tms();
    tap_check_idcode("after Test-Logic-Reset by tms");
    begin
      logic [3:0] captured;
      logic [127:0] out;
      tap.scan_ir_paused(IR_BYPASS, captured);
      check(captured === 4'b0001, $sformatf("instruction register captured %b in a paused scan", captured));
      tap.scan_ir_paused(IR_IDCODE, captured);
      tap.scan_dr_paused(32, '0, out);
      check(out[31:0] === IDCODE, $sformatf("IDCODE reads %08x in a paused scan", out[31:0]));
    end
    bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS reads %027x before any run", status));

    // reset state again, then the stream
    batch.delete();
    for (int address = 0; address < 256; address++)
      if (writable_mask(8'(address)) != 8'h00)
        batch_add(0, 1'b1, 8'(address), 8'h00);
    batch_run();
    apply_config(PASSTHROUGH);
    stream_start(PASSTHROUGH);
    wait_outputs(64);
    read_status(value);
    check(value == (8'h02 | clip_status()), $sformatf("STATUS reads %02x with the output running", value));
    wait_outputs(expect_count[PASSTHROUGH], " of the passthrough");

    // full scale on either input at either polarity sets INPUT_CLIPPED, one step inside does not
    begin
      logic [23:0] words [0:7] = '{24'h800123, 24'h7FF123, 24'h123800, 24'h1237FF,
                                   24'h801123, 24'h7FE123, 24'h123801, 24'h1237FE};
      foreach (words[i]) begin
        clip_sample(words[i], value);
        check(value[3] === full_scale(words[i]),
              $sformatf("STATUS reads %02x after a sample of I %03x, Q %03x, INPUT_CLIPPED should be %0d", value,
                        words[i][23:12], words[i][11:0], full_scale(words[i])));
        if (value[3])
          clear_input_clipped($sformatf(" after I %03x, Q %03x", words[i][23:12], words[i][11:0]));
      end
    end

    // only a 1 in bit 3 clears it
    clip_sample(24'h7FF800, value);
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a sample of I 7ff, Q 800", value));
    begin
      logic [7:0] others [0:2] = '{8'h00, 8'h01, 8'hF7};
      foreach (others[i]) begin
        dut_write(STATUS, others[i]);
        read_status(value);
        check(value[3] === 1'b1, $sformatf("STATUS.INPUT_CLIPPED cleared by a write of %02x to STATUS", others[i]));
      end
    end
    clear_input_clipped();

    // resets in scan mode, from a fresh start
    stream_stop();
    pulse_resets(1'b1, 1'b1, 1'b1);
    tap_idcode_after_reset("before the resets in scan mode");
    run_scan_reset();
  endtask

  task automatic run_excision();
    logic [7:0] low;
    logic [7:0] high;
    int threshold;
    int excised;
    load_set(EXCISION);
    apply_config(EXCISION);
    stream_start(EXCISION);
    wait_outputs(16);

    // EXCISED_1 comes from the snapshot that EXCISED_0 takes
    excised = 0;
    wait_cycles(2 * 128 * SLOT);
    for (int i = 0; i < 6 && excised == 0; i++) begin
      dut_read(EXCISED_0, low);
      dut_read(EXCISED_1, high);
      check(high[7:1] == 7'd0, $sformatf("EXCISED_1 reads %02x", high));
      excised = {high[0], low};
      if (excised == 0)
        wait_cycles(800);
    end
    check(excised != 0, "EXCISED reads 0 on a spectrum with interference");
    check(excised <= 256, $sformatf("EXCISED reads %0d bins", excised));

    // A low threshold byte written alone must change nothing, and the pair then takes effect whole.
    // 40 to C0 changes the zeroed bins of this case, so either half-written value shows in EXCISED.
    threshold = config_value(EXCISION, THRESHOLD_0);
    check(threshold == 8'h40 && config_value(EXCISION, THRESHOLD_1) <= 0,
          "the excision case no longer sets a threshold of 0040");
    dut_write(THRESHOLD_0, 8'hC0);
    for (int hop = 0; hop < 3; hop++) begin
      wait_cycles(128 * SLOT);
      dut_read(EXCISED_0, low);
      dut_read(EXCISED_1, high);
      check({high[0], low} == excised,
            $sformatf("EXCISED reads %0d after a low threshold byte alone, %0d before", {high[0], low}, excised));
    end
    wait_outputs(expect_count[EXCISION], " of the excision case");

    // the same case again, whose output is not checked once the new threshold is committed
    stream_gap(3 * SLOT);
    wait_cycles(4 * 128 * SLOT);
    dut_read(EXCISED_0, low);
    dut_read(EXCISED_1, high);
    check({high[0], low} == excised, $sformatf("EXCISED reads %0d after a restart, %0d before", {high[0], low}, excised));
    feed_checked = 1'b0;
    foreach (pending[i])
      pending[i].expected = -1;
    dut_write(THRESHOLD_1, 8'h00);
    wait_cycles(2 * 128 * SLOT);
    dut_read(EXCISED_0, low);
    dut_read(EXCISED_1, high);
    check({high[0], low} != excised && {high[0], low} != 0,
          $sformatf("EXCISED reads %0d after the threshold changed, %0d before", {high[0], low}, excised));
    finish_run();
  endtask

  task automatic run_notch();
    logic [7:0] coefficient_i;
    logic [7:0] coefficient_q;
    int control;
    load_set(NOTCH);
    apply_config(NOTCH);
    stream_start(NOTCH);
    wait_outputs(expect_count[NOTCH] / 2);
    control = config_value(NOTCH, CONTROL);
    for (int n = 0; n < 2; n++)
      if (control > 0 && (control >> n & 1)) begin
        dut_read(8'(8'h15 + 8 * n), coefficient_i);
        dut_read(8'(8'h16 + 8 * n), coefficient_q);
        if ($signed(coefficient_i) < 8'sd32 && $signed(coefficient_i) > -8'sd32
            && $signed(coefficient_q) < 8'sd32 && $signed(coefficient_q) > -8'sd32)
          fail($sformatf("notch %0d coefficient (%02x.., %02x..) is far from the unit circle", n, coefficient_i, coefficient_q));
      end
    wait_outputs(expect_count[NOTCH], " of the notch case");
    finish_run();
  endtask

  // second node, hop counts and back-to-back packets
  task automatic ring_both_nodes(input string order);
    logic [7:0] result;
    logic executed;
    logic ok;
    int prior;
    logic [7:0] mine;

    // each access runs at its own node only
    prior = node.executed;
    ring_access(1, 1'b0, 8'h33, 8'h00, result, executed, ok);
    check(ok && executed && result == node.registers[8'h33], $sformatf("read at the second node %s", order));
    check(node.executed == prior + 1, $sformatf("the second node did not execute its read %s", order));
    dut_read(THRESHOLD_0, mine);
    ring_access(1, 1'b1, THRESHOLD_0, ~mine, result, executed, ok);
    check(ok && executed && node.registers[THRESHOLD_0] == ~mine, $sformatf("write at the second node %s", order));
    expect_register(THRESHOLD_0, mine, 8'hFF, $sformatf(" after a write to the second node %s", order));
    prior = node.executed;
    dut_write(THRESHOLD_0, mine ^ 8'h0F);
    check(node.executed == prior && node.registers[THRESHOLD_0] == ~mine,
          $sformatf("the second node took a write to the unit %s", order));
    expect_register(THRESHOLD_0, mine ^ 8'h0F);
    dut_write(THRESHOLD_0, mine);
    ring_access(1, 1'b0, IDENT, 8'h00, result, executed, ok);
    check(ok && executed && result == 8'hA5, $sformatf("second node IDENT %s", order));

    // hop counts that reach no node
    for (int hops = 2; hops < 258; hops += 253) begin
      int length;
      logic [63:0] bytes;
      prior = node.executed;
      host.request(8'(hops), 1'b1, THRESHOLD_0, ~mine);
      host.next_reply(length, bytes, ok, 80);
      check(ok && length == 5 && bytes[7:0] == 8'(hops - 2) && bytes[39:32] == 8'h00,
            $sformatf("hop count %0d came back as %016x %s", hops, bytes, order));
      check(node.executed == prior, $sformatf("the second node executed hop count %0d %s", hops, order));
    end
    expect_register(THRESHOLD_0, mine, 8'hFF, $sformatf(" after packets for no node %s", order));

    // back to back, one idle cycle apart, at alternating nodes (F0_0 is unused while its tracker runs)
    dut_read(8'h40, mine);
    batch.delete();
    for (int i = 0; i < 12; i++)
      batch_add(i % 2, i % 4 >= 2, i % 2 ? 8'h70 : 8'h40, 8'(8'h11 * i));
    batch_run();
    dut_write(8'h40, mine);
    foreach (batch[i]) begin
      check(batch[i].executed, $sformatf("back-to-back access %0d not executed %s", i, order));
      if (!batch[i].write && batch[i].target == 1 && i >= 4)
        check(batch[i].result == 8'(8'h11 * (i - 2)), $sformatf("back-to-back read %0d at the second node %s", i, order));
      if (!batch[i].write && batch[i].target == 0 && i >= 4)
        check(batch[i].result == 8'(8'h11 * (i - 2)), $sformatf("back-to-back read %0d at the unit %s", i, order));
    end
  endtask

  // a ring reset released in mid-packet, where the tail would read as a write of 77 to 41
  task automatic ring_reset_mid_packet(input int first_after);
    logic [7:0] prior;
    logic [7:0] after;
    int length;
    logic [63:0] bytes;
    logic ok;
    dut_read(8'h41, prior);
    host.forget();
    fork
      begin
        @(posedge ring_clk);
        #5.0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (3 - first_after) @(posedge ring_clk);
        #1.0;
        host.send(8, {8'h00, 8'h77, 8'h41, 8'h01, 8'h00, 8'h41, 8'h01, 8'h00});
      end
    join
    host.next_reply(length, bytes, ok, 40);
    check(!ok, $sformatf("a packet cut by the ring reset came back as %0d bytes %016x", length, bytes));
    dut_read(8'h41, after);
    check(after == prior, $sformatf("a packet cut by the ring reset wrote %02x to 41", after));
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] gain_low;
    logic [7:0] gain_high;
    load_set(WORKLOAD);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);

    // host, unit, second node
    dut_first = 1'b1;
    ring_both_nodes("with the unit first");

    // host, second node, unit
    host.idle(30);
    dut_first = 1'b0;
    host.idle(2);
    ring_both_nodes("with the unit second");
    host.idle(30);
    dut_first = 1'b1;
    host.idle(2);
    for (int first_after = 1; first_after <= 3; first_after++)
      ring_reset_mid_packet(first_after);
    identify();
    wait_outputs(32);

    // a gain byte written alone is never used, and a whole rewrite meets the dumps anywhere
    for (int t = 0; t < trackers; t++) begin
      dut_read(8'(8'h48 + 8'h20 * t), gain_low);
      dut_read(8'(8'h49 + 8'h20 * t), gain_high);
      dut_write(8'(8'h48 + 8'h20 * t), gain_low ^ 8'h5A);
      dut_read(8'(8'h51 + 8'h20 * t), value);
      dut_write(8'(8'h51 + 8'h20 * t), value ^ 8'hA5);
      wait_cycles(4 * 32 * SLOT);
      dut_write(8'(8'h48 + 8'h20 * t), gain_low);
      dut_write(8'(8'h51 + 8'h20 * t), value);
      for (int i = 0; i < 6; i++) begin
        wait_cycles($urandom_range(0, 200));
        dut_write(8'(8'h48 + 8'h20 * t), gain_low);
        dut_write(8'(8'h49 + 8'h20 * t), gain_high);
      end
    end

    // a status snapshot holds while the live value moves on
    for (int t = 0; t < trackers; t++) begin
      logic [23:0] first;
      logic [23:0] again;
      logic [7:0] amplitude_high;
      dut_read(8'(8'h56 + 8'h20 * t), value);
      for (int i = 0; i < 3; i++)
        dut_read(8'(8'h57 + 8'h20 * t + i), first[8*i +: 8]);
      dut_read(8'(8'h54 + 8'h20 * t), value);
      dut_read(8'(8'h55 + 8'h20 * t), amplitude_high);
      check(amplitude_high[7:3] == 5'd0, $sformatf("AMP_1 of tracker %0d reads %02x", t, amplitude_high));
      wait_cycles(50 * SLOT);
      for (int i = 0; i < 3; i++)
        dut_read(8'(8'h57 + 8'h20 * t + i), again[8*i +: 8]);
      check(again == first, $sformatf("FREQ of tracker %0d moved from %06x.. to %06x.. without a read of FREQ_0", t, first, again));
      dut_read(8'(8'h55 + 8'h20 * t), value);
      check(value == amplitude_high, $sformatf("AMP_1 of tracker %0d moved without a read of AMP_0", t));
    end

    // only a read of its own FREQ_0 renews a snapshot: reads at the same offset elsewhere in
    // the map leave it alone while the live frequency moves on
    for (int t = 0; t < trackers; t++) begin
      logic [23:0] first;
      logic [23:0] again;
      dut_read(8'(8'h56 + 8'h20 * t), value);
      for (int i = 0; i < 3; i++)
        dut_read(8'(8'h57 + 8'h20 * t + i), first[8*i +: 8]);
      for (int j = 0; j < 8; j++)
        if (j != 2 + t) begin
          dut_read(8'(8'h16 + 8'h20 * j), value);
          wait_cycles(4 * SLOT);
        end
      for (int i = 0; i < 3; i++)
        dut_read(8'(8'h57 + 8'h20 * t + i), again[8*i +: 8]);
      check(again == first, $sformatf("FREQ of tracker %0d moved from %06x.. to %06x.. after reads of other registers", t, first, again));
    end
    wait_outputs(600);

    // a read taken at edge 5 of a full-scale sample sees INPUT_CLIPPED, one taken at edge 4 does not
    for (int sample_edge = 4; sample_edge <= 5; sample_edge++) begin
      clear_input_clipped();
      timed_status_access(1'b0, 8'h00, sample_edge, sample_edge == 4 ? 24'h0007FF : 24'h800000, value);
      if (sample_edge == 4)
        check(value[3] === 1'b0, $sformatf("a STATUS read taken at edge 4 of a full-scale sample reads %02x", value));
      else
        check(value[3] === 1'b1, $sformatf("a STATUS read taken at edge 5 of a full-scale sample reads %02x", value));
      read_status(value);
    end

    // a clear taken at the set's edge 4 leaves the bit set, and one taken at edge 5 clears it
    for (int sample_edge = 4; sample_edge <= 5; sample_edge++) begin
      clear_input_clipped();
      timed_status_access(1'b1, 8'h08, sample_edge, sample_edge == 4 ? 24'h7FF000 : 24'h000800, value);
      read_status(value);
      if (sample_edge == 4)
        check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a clear in the cycle of a new clip", value));
      else
        check(value[3] === 1'b0, $sformatf("STATUS reads %02x after a clear one cycle after a clip", value));
    end

    finish_run();
  endtask

  // BIST in mid-traffic stops the output, which restarts from a fresh state and matches the model
  task automatic run_mbist();
    logic [106:0] status;
    logic [7:0] value;
    longint started;
    load_set(WORKLOAD);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(48);

    tap_instruction(IR_MBIST_CONTROL);
    begin
      logic [127:0] out;
      tap.scan_dr(1, 128'h1, out);
    end
    @(negedge clk);
    started = cycle;
    feed_set = ZEROS;
    feed_must = 1'b0;
    promoted_outputs = 0;
    flush(16);
    quiet_until = started + BIST_CYCLES_MIN + latency;

    // registers stay accessible, and DONE is clear while the run goes on
    read_status(value);
    check(value[2] == 1'b1, $sformatf("STATUS reads %02x during BIST", value));

    // full-scale samples that meet the hold leave INPUT_CLIPPED clear
    data_path_held = 1'b1;
    inject_sample(24'h800000);
    inject_sample(24'h7FF000);
    inject_sample(24'h000800);
    inject_sample(24'h0007FF);
    data_path_held = 1'b0;
    check(cycle < started + BIST_CYCLES_MIN - 200, "bench: full-scale samples came too late in the BIST run");
    read_status(value);
    check(value[2] === 1'b1 && value[3] === 1'b0, $sformatf("STATUS reads %02x after full-scale samples during BIST", value));
    expect_register(CONTROL, 8'(config_value(WORKLOAD, CONTROL)), 8'h07, " during BIST");
    bist_status(status);
    check(status[0] == 1'b0, "MBIST_STATUS DONE set while a run goes on");
    bist_wait(status);
    check_bist_pass(status, "after a run in mid-traffic");
    read_status(value);
    check(value[2] == 1'b0, $sformatf("STATUS reads %02x after BIST", value));
    check(value[3] === 1'b0, $sformatf("STATUS reads %02x after BIST, whose full-scale samples set INPUT_CLIPPED", value));

    // zeros from a fresh start give zeros, whatever the memories last held
    while (promoted_outputs == 0 && cycle < started + BIST_CYCLES_MAX + latency)
      @(negedge clk);
    check(promoted_outputs != 0, "no output after BIST");
    wait_cycles(200 * SLOT);

    // a new stream after a gap, with the configuration kept
    stream_stop();
    wait_cycles(20);
    stream_start(WORKLOAD);
    wait_outputs(expect_count[WORKLOAD] < 600 ? expect_count[WORKLOAD] : 600, " after BIST");

    // a start during a run is ignored, so the run takes no longer, and an update with 0 starts nothing
    stream_stop();
    begin
      int alone;
      int repeated;
      bist_duration(1'b0, alone);
      bist_duration(1'b1, repeated);
      check(repeated < alone + 300 && repeated > alone - 300,
            $sformatf("BIST took %0d cycles with a second start during the run, %0d without", repeated, alone));
    end
    begin
      logic [127:0] out;
      tap_instruction(IR_MBIST_CONTROL);
      tap.scan_dr(1, 128'h0, out);
      wait_cycles(100);
      read_status(value);
      check(value[2] == 1'b0, "MBIST_CONTROL updated with 0 started BIST");
      bist_status(status);
      check_bist_pass(status, "after an update with 0");
    end
    finish_run();
  endtask

  // cycles from the start until STATUS.BIST_ACTIVE falls
  task automatic bist_duration(input bit second_start, output int cycles);
    logic [127:0] out;
    logic [7:0] value;
    longint started;
    tap_instruction(IR_MBIST_CONTROL);
    tap.scan_dr(1, 128'h1, out);
    started = cycle;
    if (second_start) begin
      wait_cycles(900);
      tap.scan_dr(1, 128'h1, out);
    end
    value = 8'h04;
    while (value[2] && cycle - started < BIST_CYCLES_MAX)
      read_status(value);
    cycles = int'(cycle - started);
    check(!value[2], "BIST did not end");
  endtask

  // tracker start frequency and the frequency that it reports
  function automatic logic [31:0] configured_start_frequency(input int set, input int tracker);
    logic [31:0] start;
    int value;
    start = '0;
    for (int i = 0; i < 4; i++) begin
      value = config_value(set, 8'(8'h40 + 8'h20 * tracker + i));
      if (value >= 0)
        start[8*i +: 8] = 8'(value);
    end
    return start;
  endfunction

  task automatic write_start_frequency(input int tracker, input logic [31:0] start);
    for (int i = 0; i < 4; i++)
      dut_write(8'(8'h40 + 8'h20 * tracker + i), start[8*i +: 8]);
  endtask

  task automatic expect_tracker_frequency(input int tracker, input logic [31:0] expected, input string what);
    logic [31:0] frequency;
    for (int i = 0; i < 4; i++)
      dut_read(8'(8'h56 + 8'h20 * tracker + i), frequency[8*i +: 8]);
    if (frequency !== expected)
      fail($sformatf("FREQ of tracker %0d reads %08x%s, F0 is %08x", tracker, frequency, what, expected));
  endtask

  // a full-scale sample on an early strobe or on the strobe before it, both of which the unit takes
  task automatic early_clip_case(input int cycles, input bit on_early, input logic [23:0] word);
    logic [7:0] value;
    string where;
    where = on_early ? "the early strobe" : "the strobe before it";
    dut_write(STATUS, 8'h09);
    read_status(value);
    check(value[3] === 1'b0 && value[0] === 1'b0, $sformatf("STATUS reads %02x after writing 1 to bits 3 and 0", value));
    if (on_early) begin
      stream_early(cycles);
      inject_sample(word, 1'b1);
    end else begin
      inject_sample(word);
      stream_early(cycles, 1'b1);
    end
    read_status(value);
    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after a strobe %0d cycles early (STATUS %02x)", SLOT - cycles, value));
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after full scale on %s, with strobes %0d cycles apart", value, where, cycles));
  endtask

  // missing, early and doubled strobes each restart the data path with the configuration kept
  task automatic run_strobe();
    logic [7:0] value;
    load_set(WORKLOAD);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(24);
    read_status(value);
    check(value[0] == 1'b0, $sformatf("STATUS reads %02x with regular strobes", value));

    // INPUT_CLIPPED, set a slot before a missing strobe, survives the error and a write to STROBE_ERROR
    inject_sample(24'h123800);
    wait_cycles(SLOT);
    stream_gap(3 * SLOT);
    wait_cycles(40);
    read_status(value);
    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after a missing strobe (STATUS %02x)", value));
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a full-scale sample and a missing strobe", value));
    dut_write(STATUS, 8'h01);
    read_status(value);
    check(value[0] === 1'b0, "STATUS.STROBE_ERROR still set after writing 1 to it");
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after writing 1 to STROBE_ERROR alone", value));
    wait_outputs(24, " after a missing strobe");

    stream_early(3);
    wait_cycles(40);
    read_status(value);
    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after an early strobe (STATUS %02x)", value));
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after an early strobe, which must keep INPUT_CLIPPED", value));
    dut_write(STATUS, 8'h08);
    read_status(value);
    check(value[3] === 1'b0, "STATUS.INPUT_CLIPPED still set after writing 1 to it");
    check(value[0] === 1'b1, $sformatf("STATUS reads %02x after writing 1 to INPUT_CLIPPED alone", value));
    clear_strobe_error();
    wait_outputs(24, " after an early strobe");

    // full scale on the last strobe before a missing one, which the unit has taken
    clear_input_clipped(" before a missing strobe");
    inject_sample(24'h7FF000);
    stream_gap(3 * SLOT);
    read_status(value);
    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after a missing strobe (STATUS %02x)", value));
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after full scale on the last strobe before a missing one", value));

    // early strobes 2 to 5 cycles on
    for (int cycles = 2; cycles <= 5; cycles++) begin
      early_clip_case(cycles, 1'b0, {cycles[0] ? 12'h800 : 12'h7FF, 12'h123});
      early_clip_case(cycles, 1'b1, {12'h321, cycles[0] ? 12'h7FF : 12'h800});
    end
    dut_write(STATUS, 8'h09);
    read_status(value);
    check(value[3] === 1'b0 && value[0] === 1'b0, $sformatf("STATUS reads %02x after writing 1 to bits 3 and 0", value));

    // the earlier of two strobes in adjacent cycles meets the restart, so its full scale is not taken
    inject_sample(24'h7FF123);
    stream_early(1, 1'b1);
    wait_cycles(40);
    read_status(value);
    check(value[3] === 1'b0, $sformatf("STATUS reads %02x after full scale on the earlier of two strobes in adjacent cycles", value));
    expect_strobe_error("strobes in adjacent cycles");
    wait_outputs(300, " after strobes in adjacent cycles");
    read_status(value);
    check(value[0] == 1'b0, $sformatf("STATUS reads %02x after the stream settled", value));

    // a stream that stops gives one error, not one for every later slot
    stream_stop();
    wait_cycles(40);
    expect_strobe_error("the stream stopping");
    wait_cycles(20 * SLOT);
    read_status(value);
    check(value[0] == 1'b0, $sformatf("STATUS reads %02x with the input idle", value));

    // With the input idle no sample boundary comes, so an enable written now has not yet taken
    // effect and the tracker goes on following F0. The stream then resumes from the configured F0.
    begin
      int enable;
      logic [31:0] start;
      enable = config_value(WORKLOAD, TRACKER_ENABLE);
      if (enable < 0)
        enable = 0;
      start = configured_start_frequency(WORKLOAD, 0);
      dut_write(TRACKER_ENABLE, 8'(enable) & ~8'h01);
      write_start_frequency(0, start ^ 32'h00A5_5A00);
      expect_tracker_frequency(0, start ^ 32'h00A5_5A00, " with tracker 0 disabled and the input idle");
      dut_write(TRACKER_ENABLE, 8'(enable) | 8'h01);
      write_start_frequency(0, start ^ 32'h5A00_00A5);
      expect_tracker_frequency(0, start ^ 32'h5A00_00A5, " after an enable written with the input idle");
      write_start_frequency(0, start);
      expect_tracker_frequency(0, start, " with F0 written back");
      dut_write(TRACKER_ENABLE, 8'(enable));
    end
    stream_start(WORKLOAD);
    wait_outputs(64, " after the input resumed");

    // the later of two strobes in adjacent cycles starts the new stream, so its full scale is taken
    stream_early(1);
    inject_sample(24'h123800, 1'b1);
    wait_cycles(40);
    read_status(value);
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after full scale on the later of two strobes in adjacent cycles", value));
    finish_run();
  endtask

  // rst_n at every eighth of a ring_clk cycle from one cycle before the launch of a read until the
  // edge that places its STATUS byte. The reply carries the read data with bit 0 of STATUS set, or
  // 0 with it clear. Counting the launch edge as edge 0, a reset before edge 1 refuses the read and
  // one after edge 2 lets it execute.
  task automatic sweep_core_reset_read();
    int offsets;
    int executed_count;
    int last_refused;
    int first_executed;
    offsets = 0;
    executed_count = 0;
    last_refused = -100;
    first_executed = 100;
    for (int index = -8; index < 5 * 8; index++) begin
      logic [7:0] written;
      realtime launch;
      realtime when;
      int length;
      logic [63:0] bytes;
      logic got;
      logic executed;
      written = 8'hFF ^ (8'h01 << (index & 7));
      fork
        begin
          host.request(8'h00, 1'b1, THRESHOLD_0, written);
          host.request(8'h00, 1'b0, THRESHOLD_0, 8'h00);
        end
        begin
          @(posedge ring_clk);
          launch = $realtime + 13.0 * RING_PERIOD_NS;
          when = sweep_point(launch, RING_PERIOD_NS, index);
          #(when - $realtime);
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      check(host.first_edge + 7.0 * RING_PERIOD_NS == launch, "bench: the read did not start at the planned ring_clk edge");
      host.next_reply(length, bytes, got, 80);
      check(got && length == 5 && bytes[32] && bytes[31:24] == written,
            $sformatf("reply %016x to the write ahead of a read that met rst_n %0.3f ns after its launch", bytes, when - launch));
      host.next_reply(length, bytes, got, 80);
      if (!got || length != 5 || bytes[23:16] != THRESHOLD_0 || bytes[8] != 1'b0) begin
        fail($sformatf("reply %016x (%0d bytes) to a read that met rst_n %0.3f ns after its launch", bytes, length, when - launch));
        continue;
      end
      offsets++;
      executed = bytes[32];
      if (executed) begin
        executed_count++;
        if (index < first_executed)
          first_executed = index;
        check(bytes[31:24] == written,
              $sformatf("read executed with %02x for %02x, rst_n %0.3f ns after its launch", bytes[31:24], written, when - launch));
      end else begin
        last_refused = index;
        check(bytes[31:24] == 8'h00,
              $sformatf("read not executed returned %02x, rst_n %0.3f ns after its launch", bytes[31:24], when - launch));
      end
      if (when < launch + RING_PERIOD_NS)
        check(!executed, $sformatf("read executed though rst_n fell %0.3f ns after its launch, before ring_clk edge 1", when - launch));
      if (when > launch + 2.0 * RING_PERIOD_NS)
        check(executed, $sformatf("read not executed though rst_n fell %0.3f ns after its launch, after ring_clk edge 2", when - launch));
    end
    $display("sweep rst_n across a ring read: %0d offsets %0.3f ns apart, %0d executed, last refused at eighth %0d and first executed at eighth %0d after the launch edge",
             offsets, RING_PERIOD_NS / 8.0, executed_count, last_refused, first_executed);
    check(offsets == 48, "bench: the rst_n sweep across a ring read did not run every offset");
  endtask

  // rst_n released at sixteen points spread over a TCK cycle. After each release a start leaves
  // Update-DR at rising TCK edge k and a read of IDENT is launched at rising ring_clk edge j, both
  // counted from the core's reset synchronizer releasing (two clk edges after rst_n rises, edge 0 being
  // the last one before it). A start from edge 4 on runs and an earlier one is dropped. A read from
  // edge 4 on is executed and an earlier one is not.
  task automatic sweep_core_release();
    int offsets;
    int runs;
    int last_dropped;
    int first_run;
    int executed_count;
    int last_refused;
    int first_executed;
    offsets = 0;
    runs = 0;
    last_dropped = -100;
    first_run = 100;
    executed_count = 0;
    last_refused = -100;
    first_executed = 100;
    if (!dut_first)
      fail("bench: the release sweep needs the unit first on the ring");
    tap_instruction(IR_MBIST_CONTROL);
    for (int index = 0; index < 16; index++) begin
      int tck_edge;
      int ring_edge;
      realtime ring_origin;
      realtime tck_origin;
      realtime fall;
      realtime release_time;
      realtime update;
      realtime launch;
      realtime shifted;
      int length;
      logic [63:0] bytes;
      logic got;
      logic executed;
      logic started;
      tck_edge = index % 8;
      ring_edge = (index + 4) % 8;
      @(posedge ring_clk);
      ring_origin = $realtime;
      @(posedge jtag_tck);
      tck_origin = $realtime;
      fall = tck_origin + 7.0 * TCK_PERIOD_NS + (real'((index * 5) % 16) + 0.5) * TCK_PERIOD_NS / 16.0;
      if (clk_edge_margin(fall + RESET_NS) < 1.0)
        fall = fall + 2.0;
      release_time = clk_edge_following(fall + RESET_NS) + clk_edge_step;

      // which edge comes first is a race within 1 ns, so such a release is moved on by a clk cycle
      while (edge_margin(tck_origin, TCK_PERIOD_NS, release_time) < 1.0
             || edge_margin(ring_origin, RING_PERIOD_NS, release_time) < 1.0) begin
        fall = fall + clk_edge_step;
        release_time = release_time + clk_edge_step;
      end
      update = edge_after(tck_origin, TCK_PERIOD_NS, release_time, tck_edge);
      launch = edge_after(ring_origin, RING_PERIOD_NS, release_time, ring_edge);

      // a 1-bit scan leaves Update-DR at its sixth edge, and the host's first byte goes out at the
      // next ring_clk edge, seven edges ahead of the launch
      fork
        begin
          #(fall - $realtime);
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
        begin
          logic [127:0] out;
          #(update - 5.75 * TCK_PERIOD_NS - $realtime);
          tap.scan_dr(1, 128'h1, out);
        end
        begin
          @(tap.shift_done);
          shifted = $realtime;
        end
        begin
          #(launch - 7.5 * RING_PERIOD_NS - $realtime);
          host.request(hops_for(0), 1'b0, IDENT, 8'h00);
        end
      join
      check(same_time(shifted + 2.0 * TCK_PERIOD_NS, update), "bench: the start did not leave Update-DR at the planned TCK edge");
      check(same_time(host.first_edge + 7.0 * RING_PERIOD_NS, launch), "bench: the read did not start at the planned ring_clk edge");

      // the read's reply, then STATUS for the start
      host.request(hops_for(0), 1'b0, STATUS, 8'h00);
      host.next_reply(length, bytes, got, 80);
      if (!got || length != 5 || bytes[23:16] != IDENT || bytes[8] != 1'b0) begin
        fail($sformatf("reply %016x (%0d bytes) to a read launched at ring_clk edge %0d after the core's release", bytes, length, ring_edge));
        continue;
      end
      executed = bytes[32];
      check(bytes[31:24] == (executed ? 8'hA5 : 8'h00),
            $sformatf("read of IDENT launched at ring_clk edge %0d after the core's release returned %02x with STATUS %02x",
                      ring_edge, bytes[31:24], bytes[39:32]));
      if (executed != (ring_edge >= 4)) begin
        if (executed)
          fail($sformatf("read launched at ring_clk edge %0d after the core's release executed", ring_edge));
        else
          fail($sformatf("read launched at ring_clk edge %0d after the core's release not executed", ring_edge));
      end
      host.next_reply(length, bytes, got, 80);
      if (!got || length != 5 || bytes[23:16] != STATUS || !bytes[32]) begin
        fail($sformatf("reply %016x (%0d bytes) to a read of STATUS after a start at TCK edge %0d", bytes, length, tck_edge));
        continue;
      end
      started = bytes[26];
      check((bytes[31:24] & 8'hFB) == 8'h00, $sformatf("STATUS reads %02x after rst_n", bytes[31:24]));
      if (started != (tck_edge >= 4)) begin
        if (started)
          fail($sformatf("start that left Update-DR at TCK edge %0d after the core's release ran", tck_edge));
        else
          fail($sformatf("start that left Update-DR at TCK edge %0d after the core's release was dropped", tck_edge));
      end
      offsets++;
      if (executed) begin
        executed_count++;
        first_executed = ring_edge < first_executed ? ring_edge : first_executed;
      end else begin
        last_refused = ring_edge > last_refused ? ring_edge : last_refused;
      end
      if (started) begin
        runs++;
        first_run = tck_edge < first_run ? tck_edge : first_run;
      end else begin
        last_dropped = tck_edge > last_dropped ? tck_edge : last_dropped;
      end
    end

    // the last start ran
    pulse_resets(1'b1, 1'b0, 1'b0);
    $display("sweep rst_n release against a BIST start and a ring read: %0d releases, %0d runs with the last start dropped at TCK edge %0d and the first run at edge %0d, %0d reads executed with the last refused at ring_clk edge %0d and the first executed at edge %0d",
             offsets, runs, last_dropped, first_run, executed_count, last_refused, first_executed);
    check(offsets == 16, "bench: the rst_n release sweep did not run every release");
  endtask

  // rst_n alone, across a ring write and across a BIST start, after odd and even transfer counts
  task automatic run_reset_core();
    logic [7:0] value;
    logic [7:0] result;
    logic executed;
    logic ok;
    logic [106:0] status;
    load_set(PASSTHROUGH);
    load_set(WORKLOAD);
    require_reset_config(PASSTHROUGH);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(16);

    // rst_n in mid-traffic clears INPUT_CLIPPED
    clip_sample(24'h800800, value);
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a full-scale sample", value));
    wait_cycles(2 * SLOT);
    pulse_resets(1'b1, 1'b0, 1'b0);
    read_status(value);
    check(value[3] === 1'b0, $sformatf("STATUS reads %02x after rst_n, which must clear INPUT_CLIPPED", value));
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_cycles(100);

    for (int position = 0; position < 14; position++) begin
      int length;
      logic [63:0] bytes;
      logic got;
      logic [7:0] written;
      for (int i = 0; i <= position % 2; i++)
        dut_write(THRESHOLD_0, 8'h5A ^ 8'(position));
      written = 8'h30 + 8'(position);
      fork
        host.request(8'h00, 1'b1, THRESHOLD_1, written);
        begin
          @(posedge ring_clk);
          repeat (position) @(posedge ring_clk);
          #(real'((position * 13 + seed * 7) % 47) + 1.13);
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      host.next_reply(length, bytes, got, 60);
      check(got && length == 5, $sformatf("no reply to a write that met rst_n at position %0d", position));
      dut_read(THRESHOLD_1, value);
      check(value == 8'h00 || value == written, $sformatf("THRESHOLD_1 reads %02x after rst_n at position %0d", value, position));
      check(value == 8'h00 || bytes[32], $sformatf("a write not executed took effect (position %0d)", position));
      if (got && !bytes[32])
        check(value == 8'h00, "a write reported as not executed changed THRESHOLD_1");
      expect_register(THRESHOLD_0, 8'h00, 8'hFF, $sformatf(" after rst_n at position %0d", position));
      expect_register(CONTROL, 8'h00, 8'hFF, $sformatf(" after rst_n at position %0d", position));
      expect_register(TRACKER_ENABLE, 8'h00, 8'hFF, $sformatf(" after rst_n at position %0d", position));
      dut_write(THRESHOLD_1, 8'h00);
      stream_start(PASSTHROUGH);
    end

    // across the BIST start, which is abandoned or never starts, so DONE stays clear
    tap_instruction(IR_MBIST_CONTROL);
    for (int position = 0; position < 10; position++) begin
      fork
        begin
          logic [127:0] out;
          for (int start = 0; start <= position % 2; start++)
            tap.scan_dr(1, 128'h1, out);
        end
        begin
          if (position % 2)
            @(tap.shift_done);
          @(tap.shift_done);
          #(real'(position) * 17.0 + real'(seed % 5) * 3.1 + 3.0);
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      bist_status(status);
      check(status[0] == 1'b0, $sformatf("MBIST_STATUS DONE set after rst_n met a BIST start (position %0d)", position));
      read_status(value);
      check(value[2] == 1'b0, $sformatf("BIST active after rst_n met a BIST start (position %0d)", position));
      tap_instruction(IR_MBIST_CONTROL);
      stream_start(PASSTHROUGH);
    end
    tap_instruction(IR_MBIST_STATUS);

    // no transfer runs again after odd and even counts, and accesses in the first cycle after release
    for (int count = 1; count <= 2; count++) begin
      logic [127:0] out;
      int length;
      logic [63:0] bytes;
      logic got;
      if (count == 2)
        expect_register(IDENT, 8'hA5);
      dut_write(THRESHOLD_0, 8'h5A);
      wait_cycles(50);
      pulse_resets(1'b1, 1'b0, 1'b0, 1'b1);
      fork
        host.request(8'h00, 1'b0, THRESHOLD_0, 8'h00);
        tap.scan_dr(107, '0, out);
      join
      host.next_reply(length, bytes, got, 60);
      check(got && length == 5 && bytes[31:24] == 8'h00,
            $sformatf("read in the first ring cycle after rst_n came back as %016x", bytes));
      check(out[0] == 1'b0, "MBIST_STATUS DONE set in the first TCK cycle after rst_n");
      expect_register(THRESHOLD_0, 8'h00, 8'hFF, $sformatf(" after rst_n following %0d transfers", count));
      wait_cycles(30);
      read_status(value);
      check(value[7:1] == clip_status() >> 1, $sformatf("STATUS reads %02x after rst_n", value));
      if (value[0])
        clear_strobe_error();
      stream_start(PASSTHROUGH);
    end

    // in a running BIST, which is abandoned and reports not done
    bist_start();
    wait_cycles(800);
    read_status(value);
    check(value[2] == 1'b1, $sformatf("STATUS reads %02x during BIST", value));
    pulse_resets(1'b1, 1'b0, 1'b0);
    bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS reads %027x after rst_n in a running BIST", status));
    read_status(value);
    check(value[2] == 1'b0, $sformatf("STATUS reads %02x after rst_n in a running BIST", value));
    sweep_core_reset_read();
    sweep_core_release();
    wait_cycles(4);
    stream_start(PASSTHROUGH);

    // the first outputs after rst_n, against the model from a fresh start
    check_reset_table(1'b0, "after rst_n");
    wait_outputs(300, " after rst_n");
    finish_run();
  endtask

  // ring_rst_n at every eighth of a clk cycle from two cycles before the launch of a write until two
  // cycles after the sixth clk edge, where it takes effect. The target then holds the new value or
  // its old one, and a reset before the launch or after the sixth edge decides the outcome. Every
  // other register is compared once the sweep is over, since only the sweep writes.
  task automatic sweep_ring_reset_write();
    logic [7:0] previous;
    int offsets;
    int taken;
    int last_refused;
    int first_taken;
    offsets = 0;
    taken = 0;
    last_refused = -100;
    first_taken = 100;
    check_register_image(1'b1, "");
    previous = register_image[THRESHOLD_0];
    for (int index = -2 * 8; index < 8 * 8; index++) begin
      logic [7:0] written;
      logic [7:0] value;
      realtime launch;
      realtime edge_zero;
      realtime when;
      written = ~previous;
      fork
        host.request(8'h00, 1'b1, THRESHOLD_0, written);
        begin
          @(posedge ring_clk);
          launch = $realtime + 7.0 * RING_PERIOD_NS;
          edge_zero = clk_edge_following(launch) - clk_edge_step;
          when = sweep_point(edge_zero, clk_edge_step, index);
          #(when - $realtime);
          pulse_resets(1'b0, 1'b1, 1'b0);
        end
      join
      check(host.first_edge + 7.0 * RING_PERIOD_NS == launch, "bench: the write did not start at the planned ring_clk edge");
      host.idle(4);
      host.forget();
      dut_read(THRESHOLD_0, value);
      offsets++;
      if (value == written) begin
        taken++;
        if (index < first_taken)
          first_taken = index;
      end else begin
        last_refused = index;
        check(value == previous, $sformatf("THRESHOLD_0 reads %02x after ring_rst_n %0.3f ns after the launch of a write of %02x over %02x",
                                         value, when - launch, written, previous));
      end
      if (when < launch)
        check(value == previous, $sformatf("a write took effect though ring_rst_n came %0.3f ns before its launch", launch - when));
      if (when > edge_zero + 6.0 * clk_edge_step)
        check(value == written, $sformatf("a write was lost though ring_rst_n came %0.3f ns after its sixth clk edge",
                                          when - edge_zero - 6.0 * clk_edge_step));
      previous = value;
    end
    register_image[THRESHOLD_0] = previous;
    check_register_image(1'b0, "after the ring_rst_n sweep across writes to 06");
    $display("sweep ring_rst_n across a ring write: %0d offsets %0.3f ns apart, %0d taken, last refused at eighth %0d and first taken at eighth %0d after the last clk edge before the launch",
             offsets, clk_edge_step / 8.0, taken, last_refused, first_taken);
    check(offsets == 80, "bench: the ring_rst_n sweep across a ring write did not run every offset");
  endtask

  // ring_rst_n alone, with the core running on and keeping its registers while the ring recovers
  task automatic run_reset_ring();
    logic [7:0] value;
    logic [7:0] threshold;
    int control;
    load_set(WORKLOAD);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    control = config_value(WORKLOAD, CONTROL);
    dut_read(THRESHOLD_0, threshold);

    for (int position = 0; position < 14; position++) begin
      int length;
      logic [63:0] bytes;
      logic got;
      logic [7:0] written;
      written = threshold ^ 8'(position + 1);
      fork
        host.request(8'h00, 1'b1, THRESHOLD_0, written);
        begin
          @(posedge ring_clk);
          repeat (position) @(posedge ring_clk);
          #(real'((position * 17 + seed * 11) % 43) + 2.3);
          pulse_resets(1'b0, 1'b1, 1'b0);
        end
      join

      // a packet in the first ring cycle after release is taken whole or not at all
      host.request(8'h00, 1'b0, THRESHOLD_0, 8'h00);
      host.idle(40);
      host.forget();
      dut_read(THRESHOLD_0, value);
      check(value == threshold || value == written,
            $sformatf("THRESHOLD_0 reads %02x after a ring reset at position %0d", value, position));
      threshold = value;
      if (control >= 0)
        expect_register(CONTROL, 8'(control), 8'h07, " after a ring reset");
    end

    // after odd and even transfer counts the last write, which clears STROBE_ERROR, must not run again
    for (int count = 1; count <= 4; count++) begin
      for (int i = 1; i < count; i++)
        expect_register(IDENT, 8'hA5);
      dut_write(STATUS, 8'h01);
      if (count == 1) begin
        inject_sample(24'h7FF7FF);
        wait_cycles(SLOT);
      end
      stream_gap(3 * SLOT);
      wait_cycles(60);
      pulse_resets(1'b0, 1'b1, 1'b0);
      host.idle(4);
      read_status(value);
      check(value[0] == 1'b1, $sformatf("STROBE_ERROR cleared by a ring reset after %0d transfers", count));
      check(value[3] === 1'b1, $sformatf("INPUT_CLIPPED cleared by a ring reset after %0d transfers (STATUS %02x)", count, value));
    end
    clear_strobe_error();
    clear_input_clipped(" after the ring resets");

    for (int first_after = 1; first_after <= 3; first_after++)
      ring_reset_mid_packet(first_after);
    sweep_ring_reset_write();
    wait_outputs(400, " across ring resets");
    finish_run();
  endtask

  // rst_n while jtag_tck is stopped, after one start has left the TAP's request toggle set. The core
  // must not take that toggle for a new start, while the clock stays stopped or once it runs again.
  task automatic core_reset_tck_stopped();
    logic [7:0] value;
    logic [127:0] out;
    longint start_cycle;
    pulse_resets(1'b1, 1'b0, 1'b0);
    tap_instruction(IR_MBIST_CONTROL);
    tap.scan_dr(1, 128'h1, out);
    read_status(value);
    check(value[2] === 1'b1, $sformatf("STATUS reads %02x after a start that was to set the request toggle", value));

    @(negedge jtag_tck);
    jtag_tck_running = 1'b0;
    #(TCK_PERIOD_NS);
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_cycles(4);
    stream_start(PASSTHROUGH);
    for (int i = 0; i < 2; i++) begin
      wait_cycles(100);
      read_status(value);
      check(value[2] === 1'b0, $sformatf("STATUS reads %02x %0.0f ns after rst_n fell with jtag_tck stopped", value,
                                         $realtime - core_reset_time));
    end
    jtag_tck_running = 1'b1;
    tap.steps(1'b0, 4);
    read_status(value);
    check(value[2] === 1'b0, $sformatf("STATUS reads %02x after jtag_tck ran again", value));
    wait_outputs(16, " after rst_n with jtag_tck stopped");

    // a new start runs to the end
    bist_begin(start_cycle);
    bist_hold(start_cycle);
    bist_end(start_cycle, "after rst_n with jtag_tck stopped");
  endtask

  // rst_n while ring_clk is stopped, after one write has left the ring's request toggle set. The
  // core must not execute that write again, which would show in the register that rst_n cleared.
  task automatic core_reset_ring_stopped();
    logic [7:0] value;
    pulse_resets(1'b1, 1'b0, 1'b0);
    dut_write(THRESHOLD_0, 8'h5A);

    @(negedge ring_clk);
    ring_clk_running = 1'b0;
    #(RING_PERIOD_NS);
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_cycles(4);
    stream_start(PASSTHROUGH);
    wait_cycles(500);
    ring_clk_running = 1'b1;
    expect_register(THRESHOLD_0, 8'h00, 8'hFF, " after rst_n with ring_clk stopped");
    expect_register(IDENT, 8'hA5);
    dut_write(THRESHOLD_0, 8'hC3);
    expect_register(THRESHOLD_0, 8'hC3, 8'hFF, " after ring_clk ran again");
    wait_outputs(16, " after rst_n with ring_clk stopped");
  endtask

  // jtag_trst_n alone, with the data path and a running BIST going on and the TAP restarting with
  // IDCODE, then rst_n with the test clock and then the ring clock stopped
  task automatic run_reset_tap();
    logic [106:0] status;
    logic [7:0] value;
    int positions [0:10] = '{0, 1, 2, 3, 4, 5, 60, 109, 110, 111, 112};
    load_set(PASSTHROUGH);
    load_set(WORKLOAD);
    require_reset_config(PASSTHROUGH);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(8);

    // across scans of IDCODE and MBIST_STATUS
    foreach (positions[p]) begin
      tap_instruction(p % 2 ? IR_MBIST_STATUS : IR_IDCODE);
      fork
        begin
          logic [127:0] out;
          tap.scan_dr(p % 2 ? 107 : 32, '0, out);
        end
        begin
          @(posedge jtag_tck);
          repeat (positions[p]) @(posedge jtag_tck);
          #(real'((p * 11 + seed * 5) % 37) + 1.5);
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join
      tap_idcode_after_reset($sformatf("after jtag_trst_n at position %0d", positions[p]));
    end
    wait_outputs(200, " across TAP resets");

    // after one and after two complete runs, a TAP reset starts nothing
    // INPUT_CLIPPED, set before the first of these, is kept by the end of BIST and by jtag_trst_n
    for (int runs = 1; runs <= 2; runs++) begin
      if (runs == 1) begin
        inject_sample(24'h8007FF);
        wait_cycles(SLOT);
      end
      stream_stop();
      for (int i = 0; i < runs; i++) begin
        bist_start();
        bist_wait(status);
        check_bist_pass(status, $sformatf("in run %0d", i));
      end
      read_status(value);
      check(value[3] === 1'b1, $sformatf("STATUS reads %02x after BIST, which must keep INPUT_CLIPPED", value));
      stream_start(WORKLOAD);
      wait_outputs(4);
      pulse_resets(1'b0, 1'b0, 1'b1);
      tap_idcode_after_reset($sformatf("after jtag_trst_n following %0d runs", runs));
      read_status(value);
      check(value[3] === 1'b1, $sformatf("INPUT_CLIPPED cleared by jtag_trst_n following %0d runs (STATUS %02x)", runs, value));
      bist_status(status);
      check_bist_pass(status, "kept across jtag_trst_n");
      wait_outputs(120, $sformatf(" after jtag_trst_n following %0d runs", runs));
    end

    clear_input_clipped(" after jtag_trst_n");

    // in a running BIST
    stream_stop();
    bist_start();
    wait_cycles(500);
    pulse_resets(1'b0, 1'b0, 1'b1);
    tap_idcode_after_reset("during BIST");
    read_status(value);
    check(value[2] == 1'b1, "BIST stopped by jtag_trst_n");
    bist_wait(status);
    check_bist_pass(status, "after jtag_trst_n during the run");

    // across the start, where nothing starts before the update and the run goes on well after it
    for (int position = 0; position < 6; position++) begin
      real offset;
      offset = position * 30.0 - 50.0;
      tap_instruction(IR_MBIST_CONTROL);
      fork
        begin
          logic [127:0] out;
          tap.scan_dr(1, 128'h1, out);
        end
        begin
          @(tap.shift_done);
          #(60.0 + offset);
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join
      tap_idcode_after_reset($sformatf("after jtag_trst_n across a BIST start (%0.0f ns)", offset));
      bist_status(status);
      if (offset < -10.0)
        check(status[0] == 1'b1, $sformatf("BIST started though jtag_trst_n came %0.0f ns before the update", -offset));
      if (offset > 60.0)
        check(status[0] == 1'b0, $sformatf("BIST did not start though jtag_trst_n came %0.0f ns after the update", offset));
      if (!status[0])
        bist_wait(status);
      check_bist_pass(status, "after a start that met jtag_trst_n");
    end
    stream_start(WORKLOAD);
    wait_outputs(64, " after the BIST runs");

    core_reset_tck_stopped();
    core_reset_ring_stopped();
    finish_run();
  endtask

  // Outputs due while a start may or may not hold the data path are neither required nor taken as
  // the first of a restart. Once the outcome is known they are dropped or required again.
  localparam longint UNDECIDED = FOREVER - 1;

  function automatic void outputs_undecided();
    foreach (pending[i])
      if (pending[i].must) begin
        pending[i].must = 1'b0;
        pending[i].deadline = UNDECIDED;
      end
  endfunction

  function automatic void outputs_required();
    foreach (pending[i])
      if (pending[i].deadline == UNDECIDED) begin
        pending[i].must = 1'b1;
        pending[i].deadline = FOREVER;
      end
  endfunction

  // A start scanned from Run-Test/Idle with MBIST_CONTROL loaded. The core takes it at the fifth clk
  // edge after the TCK edge that leaves Update-DR, which is 80 ns after the last shift.
  task automatic bist_begin(output longint start_cycle);
    logic [127:0] out;
    fork
      tap.scan_dr(1, 128'h1, out);
      begin
        @(tap.shift_done);
        outputs_undecided();
        start_cycle = clk_edge_after($realtime + 2.0 * TCK_PERIOD_NS, 5);
      end
    join
  endtask

  // the data path is held from the start, and the output restarts from a fresh state on zeros
  task automatic bist_hold(input longint start_cycle);
    while (cycle <= start_cycle)
      @(negedge clk);
    check(last_output <= start_cycle, $sformatf("out_valid %0d cycles after the BIST start", last_output - start_cycle));
    feed_set = ZEROS;
    feed_must = 1'b0;
    promoted_outputs = 0;
    flush(0);
    quiet_until = start_cycle + BIST_CYCLES_MIN + latency;
  endtask

  // the end of a run, with BIST_ACTIVE clear and MBIST_STATUS reading DONE and PASS
  task automatic bist_end(input longint start_cycle, input string what);
    logic [7:0] value;
    logic [127:0] out;
    while (cycle < start_cycle + 1941 + 20)
      @(negedge clk);
    fork
      read_status(value);
      begin
        tap_instruction(IR_MBIST_STATUS);
        tap.scan_dr(2, '0, out);
      end
    join
    check(value[2] === 1'b0, $sformatf("STATUS reads %02x 1,961 cycles after the BIST start %s", value, what));
    check(out[1:0] === 2'b11, $sformatf("MBIST_STATUS DONE and PASS read %b after the run %s", out[1:0], what));
  endtask

  // rst_n at an eighth of a TCK cycle counted from three cycles before the capturing edge of
  // MBIST_STATUS, over two cycles. A capture at the first or second TCK edge after the reset takes the
  // whole result, and one at the third takes it or 0. With every memory passing, the address fields
  // read 0 as the FAIL bits do, so the scan stops after the FAIL bits.
  int capture_offsets = 0;
  int captures_whole = 0;
  int last_capture_zero = -100;
  int first_capture_whole = 100;

  task automatic capture_across_core_reset(input int index);
    logic [127:0] out;
    realtime when;
    @(posedge jtag_tck);
    when = sweep_point($realtime, TCK_PERIOD_NS, index);
    fork
      tap.scan_dr(17, '0, out);
      begin
        #(when - $realtime);
        pulse_resets(1'b1, 1'b0, 1'b0);
      end
    join
    capture_offsets++;
    if (out[16:0] === 17'h3) begin
      captures_whole++;
      if (index < first_capture_whole)
        first_capture_whole = index;
    end else begin
      last_capture_zero = index;
      check(out[16:0] === '0, $sformatf("MBIST_STATUS captured %05x in bits 16 to 0 with rst_n %0.3f ns before the capturing edge",
                                        out[16:0], 3.0 * TCK_PERIOD_NS - (real'(index) + 0.5) * TCK_PERIOD_NS / 8.0));
      check(index < 8, $sformatf("MBIST_STATUS captured 0 with rst_n %0.3f ns before the capturing edge, under two TCK cycles",
                                 3.0 * TCK_PERIOD_NS - (real'(index) + 0.5) * TCK_PERIOD_NS / 8.0));
    end
    wait_cycles(4);
    stream_start(ZEROS);
  endtask

  // jtag_trst_n at every eighth of a clk cycle from three cycles before the TCK edge that leaves
  // Update-DR of a start until the fifth clk edge after it, latest first. Every run but one then
  // gives the known result for one offset of rst_n across Capture-DR of MBIST_STATUS. The last run
  // lets the output restart and leaves its result for the cancelled starts that follow.
  task automatic sweep_tap_reset_start();
    logic [127:0] out;
    logic [1:0] results;
    longint start_cycle;
    bit flowing;
    bit control_loaded;
    int offsets;
    int runs;
    int last_cancelled;
    int first_run;
    results = 2'b00;
    flowing = 1'b1;
    control_loaded = 1'b0;
    offsets = 0;
    runs = 0;
    last_cancelled = -100;
    first_run = 100;
    for (int index = 5 * 8 - 1; index >= -3 * 8; index--) begin
      logic [7:0] value;
      realtime update;
      realtime edge_zero;
      realtime when;
      bit started;
      if (!control_loaded)
        tap_instruction(IR_MBIST_CONTROL);
      fork
        tap.scan_dr(1, 128'h1, out);
        begin
          @(tap.shift_done);
          outputs_undecided();
          update = $realtime + 1.5 * TCK_PERIOD_NS;
          start_cycle = clk_edge_after(update + 0.5 * TCK_PERIOD_NS, 5);
          edge_zero = clk_edge_following(update + 0.5 * TCK_PERIOD_NS) - clk_edge_step;
          when = sweep_point(edge_zero, clk_edge_step, index);
          #(when - $realtime);
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join

      // the outcome, with MBIST_CONTROL loaded again for a next start
      fork
        read_status(value);
        begin
          logic [127:0] poll;
          @(posedge jtag_tck);
          tap.steps(1'b0, 1);
          tap_instruction(IR_MBIST_STATUS);
          tap.scan_dr(2, '0, poll);
          out = poll;
          tap_instruction(IR_MBIST_CONTROL);
        end
      join
      control_loaded = 1'b1;
      offsets++;
      started = value[2];
      if (when < edge_zero + 2.0 * clk_edge_step)
        check(!started, $sformatf("BIST started though jtag_trst_n fell before clk edge 2 (%0.3f ns after the update)", when - update));
      if (when > edge_zero + 3.0 * clk_edge_step)
        check(started, $sformatf("BIST did not start though jtag_trst_n fell after clk edge 3 (%0.3f ns after the update)", when - update));
      if (!started) begin
        last_cancelled = index > last_cancelled ? index : last_cancelled;
        outputs_required();
        check(!flowing || (value[1] === 1'b1 && cycle - last_output <= SLOT),
              $sformatf("the output stopped after a start cancelled by jtag_trst_n %0.3f ns after the update (STATUS %02x, last out_valid %0d cycles ago)",
                        when - update, value, cycle - last_output));
        check(out[1:0] === results,
              $sformatf("MBIST_STATUS reads %b after a start cancelled by jtag_trst_n, %b before", out[1:0], results));
        continue;
      end
      runs++;
      first_run = index;
      control_loaded = 1'b0;
      check(out[0] === 1'b0, "MBIST_STATUS DONE set while a run goes on");
      bist_hold(start_cycle);
      bist_end(start_cycle, $sformatf("that met jtag_trst_n %0.3f ns after the update", when - update));
      if (capture_offsets < 15) begin
        capture_across_core_reset(capture_offsets);
        results = 2'b00;
        flowing = 1'b0;
      end else begin
        int checked;
        results = 2'b11;
        while (promoted_outputs == 0 && cycle < start_cycle + BIST_CYCLES_MAX + latency)
          @(negedge clk);
        check(promoted_outputs != 0, $sformatf("no output after a BIST run that met jtag_trst_n %0.3f ns after the update", when - update));
        checked = stream_checked + 32;
        wait_outputs(checked, " after a BIST run that met jtag_trst_n");
        flowing = 1'b1;
      end
    end
    $display("sweep jtag_trst_n across a BIST start: %0d offsets %0.3f ns apart, %0d runs, last cancelled at eighth %0d and first run at eighth %0d after the last clk edge before the TCK edge that leaves Update-DR",
             offsets, clk_edge_step / 8.0, runs, last_cancelled, first_run);
    check(offsets == 64, "bench: the jtag_trst_n sweep across a BIST start did not run every offset");

    // runs for the capture offsets that the sweep left
    while (capture_offsets < 16) begin
      tap_instruction(IR_MBIST_CONTROL);
      bist_begin(start_cycle);
      bist_hold(start_cycle);
      bist_end(start_cycle, "for the rst_n sweep across Capture-DR");
      capture_across_core_reset(capture_offsets);
    end
    $display("sweep rst_n across Capture-DR of MBIST_STATUS: %0d offsets %0.3f ns apart, %0d whole, last 0 at eighth %0d and first whole at eighth %0d before the capturing edge",
             capture_offsets, TCK_PERIOD_NS / 8.0, captures_whole, 24 - last_capture_zero, 24 - first_capture_whole);
  endtask

  // all three resets together, from a random start and in mid-transfer, then jtag_trst_n across BIST
  // starts and rst_n across captures of their results
  task automatic run_reset_all();
    logic [106:0] status;
    logic [7:0] value;
    load_set(PASSTHROUGH);
    load_set(WORKLOAD);
    require_reset_config(PASSTHROUGH);
    check_reset_table(1'b1, "after power-up");
    bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS reads %027x after power-up", status));
    stream_start(PASSTHROUGH);
    wait_outputs(160, " after power-up");

    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(8);
    clip_sample(24'h0007FF, value);
    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a full-scale sample", value));
    tap_instruction(IR_MBIST_STATUS);
    fork
      host.request(8'h00, 1'b1, CONTROL, 8'h07);
      begin
        logic [127:0] out;
        tap.scan_dr(107, '0, out);
      end
      begin
        @(posedge ring_clk);
        repeat (2) @(posedge ring_clk);
        #7.1;
        pulse_resets(1'b1, 1'b1, 1'b1, 1'b1);
      end
    join
    fork
      begin
        int length;
        logic [63:0] bytes;
        logic got;
        host.request(8'h00, 1'b0, IDENT, 8'h00);
        host.idle(40);
        while (host.waiting() != 0) begin
          host.next_reply(length, bytes, got, 1);
          if (length == 5 && bytes[23:16] == IDENT)
            check(bytes[31:24] == 8'hA5 || !bytes[32],
                  $sformatf("reply %016x to a read in the first ring cycle after reset", bytes));
        end
      end
      tap_idcode_after_reset("after all resets");
    join
    check_reset_table(1'b0, "after all resets");
    read_status(value);
    check(value[7:1] == clip_status() >> 1, $sformatf("STATUS reads %02x after all resets", value));
    if (value[0])
      clear_strobe_error();
    bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS reads %027x after all resets", status));
    stream_start(PASSTHROUGH);
    wait_outputs(200, " after all resets");
    sweep_tap_reset_start();
    finish_run();
  endtask

  // Whether rst_n can fall within reach of center and rise RESET_NS later, each at least ring_margin
  // from a rising ring_clk edge, tck_margin from a rising jtag_tck edge and 1 ns from a rising clk
  // edge, and the time nearest center that does.
  function automatic bit quiet_fall(input realtime center, input real reach, input realtime ring_origin,
                                    input realtime tck_origin, input real ring_margin, input real tck_margin,
                                    output realtime fall);
    for (int step = 0; 0.25 * real'((step + 1) / 2) <= reach; step++) begin
      fall = center + (step % 2 == 1 ? -0.25 : 0.25) * real'((step + 1) / 2);
      if (edge_margin(ring_origin, RING_PERIOD_NS, fall) >= ring_margin
          && edge_margin(ring_origin, RING_PERIOD_NS, fall + RESET_NS) >= ring_margin
          && edge_margin(tck_origin, TCK_PERIOD_NS, fall) >= tck_margin
          && edge_margin(tck_origin, TCK_PERIOD_NS, fall + RESET_NS) >= tck_margin
          && clk_edge_margin(fall) >= 1.0 && clk_edge_margin(fall + RESET_NS) >= 1.0)
        return 1'b1;
    end
    fall = center;
    return 1'b0;
  endfunction

  // Ten ring accesses one idle cycle apart, so one is launched every six ring_clk edges, with rst_n
  // falling about 10 ns after edge position counted from the first launch. Scan mode leaves the
  // outcome of an access that the reset cuts open, so only its reply is taken. One launched while
  // rst_n is low is refused. One launched at the fourth ring_clk edge after the point two clk edges
  // past the rise of rst_n, or later, is executed.
  task automatic scan_reset_traffic(input int position);
    logic write [0:9];
    logic [7:0] address [0:9];
    logic [7:0] data [0:9];
    int model [0:255];
    realtime launch;
    realtime tck_origin;
    realtime fall;
    realtime rise;
    realtime settled;
    realtime offset;
    bit cleared;
    int done;
    int cut;
    int refused;
    int after;
    int required;
    write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    address = '{THRESHOLD_0, THRESHOLD_0, THRESHOLD_1, THRESHOLD_1, THRESHOLD_0, THRESHOLD_0, THRESHOLD_1, THRESHOLD_1,
                CONTROL, THRESHOLD_1};
    data = '{8'h5A ^ 8'(position), 8'h00, 8'hC3 ^ 8'(position), 8'h00, 8'h3C + 8'(position), 8'h00, 8'h00,
             8'h81 + 8'(position), 8'h00, 8'h00};
    foreach (model[i])
      model[i] = -1;
    model[CONTROL] = config_value(WORKLOAD, CONTROL) < 0 ? 0 : config_value(WORKLOAD, CONTROL) & 8'h07;
    cleared = 1'b0;
    done = 0;
    cut = 0;
    refused = 0;
    after = 0;
    required = 0;

    // The phases of the three clocks here depend on what ran before, so the traffic waits for a
    // ring_clk edge that lets rst_n fall within 2 ns of its aim and still keep clear of every edge.
    @(posedge jtag_tck);
    tck_origin = $realtime;
    @(posedge ring_clk);
    for (int edges = 1; !quiet_fall($realtime + real'(8 + position) * RING_PERIOD_NS + 10.0, 2.0, $realtime,
                                    tck_origin, 8.0, 3.0, fall); edges++) begin
      if (edges > 64) begin
        fail("bench: no ring_clk edge lets rst_n fall 8 to 12 ns after it");
        break;
      end
      @(posedge ring_clk);
    end

    fork
      begin
        for (int i = 0; i < 10; i++)
          host.request(hops_for(0), write[i], address[i], data[i]);
      end
      begin
        @(posedge ring_clk);
        launch = $realtime + 7.0 * RING_PERIOD_NS;
        rise = fall + RESET_NS;
        settled = edge_after(launch, RING_PERIOD_NS, rise + 2.0 * clk_edge_step, 4);
        #(fall - $realtime);
        pulse_resets(1'b1, 1'b0, 1'b0);
      end
    join
    check(same_time(host.first_edge + 7.0 * RING_PERIOD_NS, launch + 54.0 * RING_PERIOD_NS),
          "bench: the accesses did not start at the planned ring_clk edges");
    offset = fall - launch - real'(position) * RING_PERIOD_NS;
    check(offset >= 8.0 && offset <= 12.0, $sformatf("bench: rst_n fell %0.3f ns after the ring_clk edge", offset));

    for (int i = 0; i < 10; i++) begin
      int length;
      logic [63:0] bytes;
      logic got;
      logic executed;
      realtime start;
      string what;
      start = launch + real'(6 * i) * RING_PERIOD_NS;
      what = $sformatf("%s of %02x launched %0.3f ns from the fall of rst_n in scan mode", write[i] ? "write" : "read",
                       address[i], start - fall);
      host.next_reply(length, bytes, got, 80);
      if (!got || length != 5 || bytes[7:0] != hops_for(0) - 8'd2 || bytes[15:8] != {7'd0, write[i]}
          || bytes[23:16] != address[i] || (write[i] && bytes[31:24] != data[i])) begin
        fail($sformatf("reply %016x (%0d bytes) to the %s", bytes, length, what));
        continue;
      end
      executed = bytes[32];

      // reply placed before the reset
      if (start + 5.0 * RING_PERIOD_NS < fall) begin
        done++;
        check(executed, {what, " not executed"});
      end else begin
        if (!cleared) begin
          model[THRESHOLD_0] = 0;
          model[THRESHOLD_1] = 0;
          model[CONTROL] = 0;
          cleared = 1'b1;
        end
        if (start < fall) begin
          cut++;
          continue;
        end
        if (start < rise) begin
          refused++;
          check(!executed, {what, " executed while rst_n was low"});
        end else begin
          after++;
          if (start > settled - 0.01) begin
            required++;
            check(executed, $sformatf("%s not executed, %0.3f ns after the release", what, start - rise));
          end
        end
      end

      // outcome against the registers
      if (!executed) begin
        check(write[i] || bytes[31:24] == 8'h00, $sformatf("%s not executed but returned %02x", what, bytes[31:24]));
        continue;
      end
      if (write[i])
        model[address[i]] = int'(data[i]);
      else if (model[address[i]] >= 0)
        check(int'(bytes[31:24]) == model[address[i]],
              $sformatf("%s returned %02x, expected %02x", what, bytes[31:24], model[address[i]]));
    end
    $display("scan mode rst_n %0.3f ns after ring_clk edge %0d of the traffic: %0d accesses before it, %0d cut, %0d refused, %0d after the release, of which %0d required",
             offset, position, done, cut, refused, after, required);
    check(required != 0, "bench: no access came late enough after the release to be required");
    expect_register(THRESHOLD_0, 8'(model[THRESHOLD_0]), 8'hFF, " after rst_n in scan mode and the accesses that followed");
    expect_register(THRESHOLD_1, 8'(model[THRESHOLD_1]), 8'hFF, " after rst_n in scan mode and the accesses that followed");
  endtask

  // rst_n in scan mode across ring traffic, then after a BIST run
  task automatic run_scan_reset();
    logic [7:0] value;
    logic [106:0] status;
    longint start_cycle;
    int positions [0:4] = '{8, 12, 21, 29, 4};
    load_set(PASSTHROUGH);
    load_set(WORKLOAD);
    require_reset_config(PASSTHROUGH);
    if (!dut_first)
      fail("bench: the scan mode run needs the unit first on the ring");

    // every reset high, so the unit runs as in normal operation
    scan_mode = 1'b1;
    wait_cycles(8);
    apply_config(WORKLOAD);
    stream_start(WORKLOAD);
    wait_outputs(64, " in scan mode");

    foreach (positions[i]) begin
      if (i != 0) begin
        stream_stop();
        apply_config(WORKLOAD);
        stream_start(WORKLOAD);
        wait_cycles(60);
      end
      scan_reset_traffic(positions[i]);
      stream_start(PASSTHROUGH);
      read_status(value);
      check(value[7:1] == clip_status() >> 1, $sformatf("STATUS reads %02x after rst_n in scan mode", value));
      if (value[0])
        clear_strobe_error();

      // every register that the workload wrote, apart from the thresholds that the traffic wrote
      batch.delete();
      for (int k = 0; k < config_count[WORKLOAD]; k++)
        if (config_word(WORKLOAD, 2 * k)[7:0] != THRESHOLD_0 && config_word(WORKLOAD, 2 * k)[7:0] != THRESHOLD_1)
          batch_add(0, 1'b0, config_word(WORKLOAD, 2 * k)[7:0], 8'h00);
      batch_run();
      foreach (batch[k]) begin
        if (!batch[k].executed)
          fail($sformatf("read of %02x not executed after rst_n in scan mode", batch[k].address));
        else if (batch[k].result !== reset_value(batch[k].address))
          fail($sformatf("register %02x reads %02x after rst_n in scan mode, reset value %02x", batch[k].address,
                         batch[k].result, reset_value(batch[k].address)));
      end
      wait_outputs(32, " after rst_n in scan mode");
    end

    // the run itself needs scan mode off
    scan_mode = 1'b0;
    wait_cycles(8);
    tap_instruction(IR_MBIST_CONTROL);
    bist_begin(start_cycle);
    bist_hold(start_cycle);
    bist_end(start_cycle, "outside scan mode");
    bist_status(status);
    check_bist_pass(status, "after a run outside scan mode");
    scan_mode = 1'b1;
    wait_cycles(8);
    bist_status(status);
    check_bist_pass(status, "in scan mode with every reset high");

    // rst_n away from every clock edge, after which the TAP reads 0
    begin
      realtime ring_origin;
      realtime tck_origin;
      realtime fall;
      @(posedge ring_clk);
      ring_origin = $realtime;
      @(posedge jtag_tck);
      tck_origin = $realtime;
      if (!quiet_fall($realtime + 2.0 * RING_PERIOD_NS, 2.0 * RING_PERIOD_NS, ring_origin, tck_origin, 8.0, 8.0, fall))
        fail("bench: no time fits rst_n away from the clock edges");
      #(fall - $realtime);
      pulse_resets(1'b1, 1'b0, 1'b0);
    end
    bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS reads %027x after rst_n in scan mode", status));

    stream_start(PASSTHROUGH);
    check_reset_table(1'b0, "after rst_n in scan mode");
    wait_outputs(64, " after rst_n in scan mode");
    finish_run();
  endtask

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 3000;
    #(real'(limit_us) * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0d us", test_name, limit_us);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    power_up(test_name.substr(0, 4) == "reset" && test_name != "reset_all");
    identify();
    case (test_name)
      "workload": run_workload();
      "passthrough": run_passthrough();
      "excision": run_excision();
      "notch": run_notch();
      "ring": run_ring();
      "mbist": run_mbist();
      "strobe": run_strobe();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_tap": run_reset_tap();
      "reset_all": run_reset_all();
      "scan_reset": run_scan_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
