module jacksnipe #(
  parameter TRACKERS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [11:0] in_i,
  input  wire [11:0] in_q,
  output wire        out_valid,
  output wire [11:0] out_i,
  output wire [11:0] out_q,

  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,

  input  wire        jtag_tck,
  input  wire        jtag_trst_n,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,

  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  wire core_reset_n;
  wire ring_reset_n;
  wire tap_reset_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_reset_n)
  );

  reset_sync u_tap_reset (
    .clk        (jtag_tck),
    .rst_n      (jtag_trst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tap_reset_n)
  );

  // input stage
  wire        input_valid;
  wire [11:0] input_i;
  wire [11:0] input_q;
  wire        strobe_error;
  wire        input_clipped;
  wire        bist_hold;
  wire        hold;

  input_stage u_input (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .in_valid     (in_valid),
    .hold         (hold),
    .in_i         (in_i),
    .in_q         (in_q),
    .out_valid    (input_valid),
    .out_i        (input_i),
    .out_q        (input_q),
    .strobe_error (strobe_error),
    .clipped      (input_clipped)
  );

  assign hold = strobe_error | bist_hold;

  // configuration
  wire [1:0]             notch_enable;
  wire [5:0]             notch_pole_shift;
  wire [9:0]             notch_step_shift;
  wire [31:0]            notch_start_i;
  wire [31:0]            notch_start_q;
  wire [31:0]            notch_coefficient_i;
  wire [31:0]            notch_coefficient_q;
  wire                   excision_enable;
  wire [15:0]            threshold;
  wire [8:0]             excised_bins;
  wire [TRACKERS-1:0]    tracker_enable;
  wire [32*TRACKERS-1:0] start_frequency;
  wire [32*TRACKERS-1:0] start_chirp;
  wire [16*TRACKERS-1:0] phase_gain;
  wire [5*TRACKERS-1:0]  phase_shift;
  wire [16*TRACKERS-1:0] frequency_gain;
  wire [5*TRACKERS-1:0]  frequency_shift;
  wire [16*TRACKERS-1:0] chirp_gain;
  wire [5*TRACKERS-1:0]  chirp_shift;
  wire [16*TRACKERS-1:0] amplitude_gain;
  wire [5*TRACKERS-1:0]  amplitude_shift;
  wire [TRACKERS-1:0]    tracker_dump;
  wire [11*TRACKERS-1:0] tracker_amplitude;
  wire [32*TRACKERS-1:0] tracker_frequency;

  // tracker chain
  wire [TRACKERS:0]      chain_valid;
  wire [12*TRACKERS+11:0] chain_i;
  wire [12*TRACKERS+11:0] chain_q;

  assign chain_valid[0]  = input_valid;
  assign chain_i[11:0]   = input_i;
  assign chain_q[11:0]   = input_q;

  genvar t;
  generate
    for (t = 0; t < TRACKERS; t = t + 1) begin : gen_tracker
      chirp_tracker u_tracker (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .hold            (hold),
        .enable          (tracker_enable[t]),
        .start_frequency (start_frequency[32*t +: 32]),
        .start_chirp     (start_chirp[32*t +: 32]),
        .phase_gain      (phase_gain[16*t +: 16]),
        .phase_shift     (phase_shift[5*t +: 5]),
        .frequency_gain  (frequency_gain[16*t +: 16]),
        .frequency_shift (frequency_shift[5*t +: 5]),
        .chirp_gain      (chirp_gain[16*t +: 16]),
        .chirp_shift     (chirp_shift[5*t +: 5]),
        .amplitude_gain  (amplitude_gain[16*t +: 16]),
        .amplitude_shift (amplitude_shift[5*t +: 5]),
        .in_valid        (chain_valid[t]),
        .in_i            (chain_i[12*t +: 12]),
        .in_q            (chain_q[12*t +: 12]),
        .out_valid       (chain_valid[t+1]),
        .out_i           (chain_i[12*(t+1) +: 12]),
        .out_q           (chain_q[12*(t+1) +: 12]),
        .dump            (tracker_dump[t]),
        .amplitude       (tracker_amplitude[11*t +: 11]),
        .frequency       (tracker_frequency[32*t +: 32])
      );
    end
  endgenerate

  // notch sections
  wire        notch_valid;
  wire [11:0] notch_i;
  wire [11:0] notch_q;
  wire        excision_valid;
  wire [11:0] excision_i;
  wire [11:0] excision_q;

  notch_section u_notch_0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hold          (hold),
    .enable        (notch_enable[0]),
    .pole_shift    (notch_pole_shift[2:0]),
    .step_shift    (notch_step_shift[4:0]),
    .start_i       (notch_start_i[15:0]),
    .start_q       (notch_start_q[15:0]),
    .in_valid      (chain_valid[TRACKERS]),
    .in_i          (chain_i[12*TRACKERS +: 12]),
    .in_q          (chain_q[12*TRACKERS +: 12]),
    .out_valid     (notch_valid),
    .out_i         (notch_i),
    .out_q         (notch_q),
    .coefficient_i (notch_coefficient_i[15:0]),
    .coefficient_q (notch_coefficient_q[15:0])
  );

  notch_section u_notch_1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hold          (hold),
    .enable        (notch_enable[1]),
    .pole_shift    (notch_pole_shift[5:3]),
    .step_shift    (notch_step_shift[9:5]),
    .start_i       (notch_start_i[31:16]),
    .start_q       (notch_start_q[31:16]),
    .in_valid      (notch_valid),
    .in_i          (notch_i),
    .in_q          (notch_q),
    .out_valid     (excision_valid),
    .out_i         (excision_i),
    .out_q         (excision_q),
    .coefficient_i (notch_coefficient_i[31:16]),
    .coefficient_q (notch_coefficient_q[31:16])
  );

  // excision stage and its memories
  wire [14:0]      mem_enable;
  wire [14:0]      mem_write;
  wire [15*6-1:0]  mem_address;
  wire [15*64-1:0] mem_write_data;
  wire [15*64-1:0] mem_write_mask;
  wire [15*64-1:0] mem_read_data;

  frequency_excision u_excision (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .hold            (hold),
    .excision_enable (excision_enable),
    .threshold       (threshold),
    .in_valid        (excision_valid),
    .in_i            (excision_i),
    .in_q            (excision_q),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .excised_bins    (excised_bins),
    .frame_start     (),
    .mem_enable      (mem_enable),
    .mem_write       (mem_write),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_write_mask  (mem_write_mask),
    .mem_read_data   (mem_read_data)
  );

  // memory test
  wire        bist_start;
  wire        bist_done;
  wire        bist_active;
  wire        bist_enable;
  wire        bist_clear;
  wire [1:0]  bist_group;
  wire        bist_memory_enable;
  wire        bist_write;
  wire [5:0]  bist_address;
  wire        bist_value;
  wire [14:0] bist_fail;
  wire [89:0] bist_first_address;

  mbist_controller u_mbist (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .start             (bist_start),
    .hold              (bist_hold),
    .done              (bist_done),
    .bus_active        (bist_active),
    .bus_enable        (bist_enable),
    .bus_clear         (bist_clear),
    .bus_group         (bist_group),
    .bus_memory_enable (bist_memory_enable),
    .bus_write         (bist_write),
    .bus_address       (bist_address),
    .bus_value         (bist_value)
  );

  // groups of five spread along the strip; the input and overlap-add
  // banks sit over a millimetre from the controller and get a relay stage

  mbist_collar #(
    .GROUP (0),
    .RELAY (1)
  ) in_bank_0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[0]),
    .write              (mem_write[0]),
    .address            (mem_address[5:0]),
    .write_data         (mem_write_data[63:0]),
    .write_mask         (mem_write_mask[63:0]),
    .read_data          (mem_read_data[63:0]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[0]),
    .first_address      (bist_first_address[5:0])
  );

  mbist_collar #(
    .GROUP (1),
    .RELAY (1)
  ) in_bank_1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[1]),
    .write              (mem_write[1]),
    .address            (mem_address[11:6]),
    .write_data         (mem_write_data[127:64]),
    .write_mask         (mem_write_mask[127:64]),
    .read_data          (mem_read_data[127:64]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[1]),
    .first_address      (bist_first_address[11:6])
  );

  mbist_collar #(
    .GROUP (2),
    .RELAY (1)
  ) in_bank_2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[2]),
    .write              (mem_write[2]),
    .address            (mem_address[17:12]),
    .write_data         (mem_write_data[191:128]),
    .write_mask         (mem_write_mask[191:128]),
    .read_data          (mem_read_data[191:128]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[2]),
    .first_address      (bist_first_address[17:12])
  );

  mbist_collar #(
    .GROUP (0),
    .RELAY (0)
  ) spec_bank_a0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[3]),
    .write              (mem_write[3]),
    .address            (mem_address[23:18]),
    .write_data         (mem_write_data[255:192]),
    .write_mask         (mem_write_mask[255:192]),
    .read_data          (mem_read_data[255:192]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[3]),
    .first_address      (bist_first_address[23:18])
  );

  mbist_collar #(
    .GROUP (1),
    .RELAY (0)
  ) spec_bank_a1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[4]),
    .write              (mem_write[4]),
    .address            (mem_address[29:24]),
    .write_data         (mem_write_data[319:256]),
    .write_mask         (mem_write_mask[319:256]),
    .read_data          (mem_read_data[319:256]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[4]),
    .first_address      (bist_first_address[29:24])
  );

  mbist_collar #(
    .GROUP (2),
    .RELAY (0)
  ) spec_bank_a2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[5]),
    .write              (mem_write[5]),
    .address            (mem_address[35:30]),
    .write_data         (mem_write_data[383:320]),
    .write_mask         (mem_write_mask[383:320]),
    .read_data          (mem_read_data[383:320]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[5]),
    .first_address      (bist_first_address[35:30])
  );

  mbist_collar #(
    .GROUP (0),
    .RELAY (0)
  ) spec_bank_a3 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[6]),
    .write              (mem_write[6]),
    .address            (mem_address[41:36]),
    .write_data         (mem_write_data[447:384]),
    .write_mask         (mem_write_mask[447:384]),
    .read_data          (mem_read_data[447:384]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[6]),
    .first_address      (bist_first_address[41:36])
  );

  mbist_collar #(
    .GROUP (0),
    .RELAY (0)
  ) spec_bank_b0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[7]),
    .write              (mem_write[7]),
    .address            (mem_address[47:42]),
    .write_data         (mem_write_data[511:448]),
    .write_mask         (mem_write_mask[511:448]),
    .read_data          (mem_read_data[511:448]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[7]),
    .first_address      (bist_first_address[47:42])
  );

  mbist_collar #(
    .GROUP (1),
    .RELAY (0)
  ) spec_bank_b1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[8]),
    .write              (mem_write[8]),
    .address            (mem_address[53:48]),
    .write_data         (mem_write_data[575:512]),
    .write_mask         (mem_write_mask[575:512]),
    .read_data          (mem_read_data[575:512]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[8]),
    .first_address      (bist_first_address[53:48])
  );

  mbist_collar #(
    .GROUP (2),
    .RELAY (0)
  ) spec_bank_b2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[9]),
    .write              (mem_write[9]),
    .address            (mem_address[59:54]),
    .write_data         (mem_write_data[639:576]),
    .write_mask         (mem_write_mask[639:576]),
    .read_data          (mem_read_data[639:576]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[9]),
    .first_address      (bist_first_address[59:54])
  );

  mbist_collar #(
    .GROUP (1),
    .RELAY (0)
  ) spec_bank_b3 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[10]),
    .write              (mem_write[10]),
    .address            (mem_address[65:60]),
    .write_data         (mem_write_data[703:640]),
    .write_mask         (mem_write_mask[703:640]),
    .read_data          (mem_read_data[703:640]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[10]),
    .first_address      (bist_first_address[65:60])
  );

  mbist_collar #(
    .GROUP (0),
    .RELAY (1)
  ) ola_bank_0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[11]),
    .write              (mem_write[11]),
    .address            (mem_address[71:66]),
    .write_data         (mem_write_data[767:704]),
    .write_mask         (mem_write_mask[767:704]),
    .read_data          (mem_read_data[767:704]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[11]),
    .first_address      (bist_first_address[71:66])
  );

  mbist_collar #(
    .GROUP (1),
    .RELAY (1)
  ) ola_bank_1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[12]),
    .write              (mem_write[12]),
    .address            (mem_address[77:72]),
    .write_data         (mem_write_data[831:768]),
    .write_mask         (mem_write_mask[831:768]),
    .read_data          (mem_read_data[831:768]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[12]),
    .first_address      (bist_first_address[77:72])
  );

  mbist_collar #(
    .GROUP (2),
    .RELAY (1)
  ) ola_bank_2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[13]),
    .write              (mem_write[13]),
    .address            (mem_address[83:78]),
    .write_data         (mem_write_data[895:832]),
    .write_mask         (mem_write_mask[895:832]),
    .read_data          (mem_read_data[895:832]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[13]),
    .first_address      (bist_first_address[83:78])
  );

  mbist_collar #(
    .GROUP (2),
    .RELAY (1)
  ) ola_bank_3 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (mem_enable[14]),
    .write              (mem_write[14]),
    .address            (mem_address[89:84]),
    .write_data         (mem_write_data[959:896]),
    .write_mask         (mem_write_mask[959:896]),
    .read_data          (mem_read_data[959:896]),
    .bist_active        (bist_active),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_group         (bist_group),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_value         (bist_value),
    .fail               (bist_fail[14]),
    .first_address      (bist_first_address[89:84])
  );

  // test access port
  wire bist_request;
  wire bist_ready;

  jtag_tap u_tap (
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .rst_n              (tap_reset_n),
    .scan_mode          (scan_mode),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .bist_request       (bist_request),
    .bist_ready         (bist_ready),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_first_address (bist_first_address)
  );

  toggle_crossing #(
    .REQUEST_WIDTH  (1),
    .RESPONSE_WIDTH (1)
  ) u_bist_crossing (
    .scan_mode            (scan_mode),
    .source_clk           (jtag_tck),
    .source_rst_n         (tap_reset_n),
    .source_request       (bist_request),
    .source_data          (1'b0),
    .source_ready         (bist_ready),
    .source_answered      (),
    .source_response      (),
    .destination_clk      (clk),
    .destination_rst_n    (core_reset_n),
    .destination_strobe   (bist_start),
    .destination_data     (),
    .destination_response (1'b0)
  );

  // register ring
  wire        access_request;
  wire [16:0] access_data;
  wire        access_answered;
  wire [7:0]  access_read_data;
  wire        access_strobe;
  wire [16:0] access_held;
  wire [7:0]  register_read_data;

  ring_node u_ring (
    .ring_clk         (ring_clk),
    .rst_n            (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .access_request   (access_request),
    .access_data      (access_data),
    .access_answered  (access_answered),
    .access_read_data (access_read_data)
  );

  toggle_crossing #(
    .REQUEST_WIDTH  (17),
    .RESPONSE_WIDTH (8)
  ) u_ring_crossing (
    .scan_mode            (scan_mode),
    .source_clk           (ring_clk),
    .source_rst_n         (ring_reset_n),
    .source_request       (access_request),
    .source_data          (access_data),
    .source_ready         (),
    .source_answered      (access_answered),
    .source_response      (access_read_data),
    .destination_clk      (clk),
    .destination_rst_n    (core_reset_n),
    .destination_strobe   (access_strobe),
    .destination_data     (access_held),
    .destination_response (register_read_data)
  );

  config_registers #(
    .TRACKERS (TRACKERS)
  ) u_config (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .access_strobe       (access_strobe),
    .access_data         (access_held),
    .access_read_data    (register_read_data),
    .strobe_error        (strobe_error),
    .input_clipped       (input_clipped),
    .output_valid        (out_valid),
    .hold                (hold),
    .bist_active         (bist_hold),
    .excised_bins        (excised_bins),
    .tracker_dump        (tracker_dump),
    .tracker_amplitude   (tracker_amplitude),
    .tracker_frequency   (tracker_frequency),
    .notch_coefficient_i (notch_coefficient_i),
    .notch_coefficient_q (notch_coefficient_q),
    .notch_enable        (notch_enable),
    .notch_pole_shift    (notch_pole_shift),
    .notch_step_shift    (notch_step_shift),
    .notch_start_i       (notch_start_i),
    .notch_start_q       (notch_start_q),
    .excision_enable     (excision_enable),
    .threshold           (threshold),
    .tracker_enable      (tracker_enable),
    .start_frequency     (start_frequency),
    .start_chirp         (start_chirp),
    .phase_gain          (phase_gain),
    .phase_shift         (phase_shift),
    .frequency_gain      (frequency_gain),
    .frequency_shift     (frequency_shift),
    .chirp_gain          (chirp_gain),
    .chirp_shift         (chirp_shift),
    .amplitude_gain      (amplitude_gain),
    .amplitude_shift     (amplitude_shift)
  );

endmodule
