module config_registers #(
  parameter TRACKERS = 3
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   access_strobe,
  input  wire [16:0]            access_data,
  output wire [7:0]             access_read_data,

  input  wire                   strobe_error,
  input  wire                   input_clipped,
  input  wire                   output_valid,
  input  wire                   hold,
  input  wire                   bist_active,
  input  wire [8:0]             excised_bins,
  input  wire [TRACKERS-1:0]    tracker_dump,
  input  wire [11*TRACKERS-1:0] tracker_amplitude,
  input  wire [32*TRACKERS-1:0] tracker_frequency,
  input  wire [31:0]            notch_coefficient_i,
  input  wire [31:0]            notch_coefficient_q,

  output wire [1:0]             notch_enable,
  output wire [5:0]             notch_pole_shift,
  output wire [9:0]             notch_step_shift,
  output wire [31:0]            notch_start_i,
  output wire [31:0]            notch_start_q,
  output wire                   excision_enable,
  output wire [15:0]            threshold,
  output wire [TRACKERS-1:0]    tracker_enable,
  output wire [32*TRACKERS-1:0] start_frequency,
  output wire [32*TRACKERS-1:0] start_chirp,
  output wire [16*TRACKERS-1:0] phase_gain,
  output wire [5*TRACKERS-1:0]  phase_shift,
  output wire [16*TRACKERS-1:0] frequency_gain,
  output wire [5*TRACKERS-1:0]  frequency_shift,
  output wire [16*TRACKERS-1:0] chirp_gain,
  output wire [5*TRACKERS-1:0]  chirp_shift,
  output wire [16*TRACKERS-1:0] amplitude_gain,
  output wire [5*TRACKERS-1:0]  amplitude_shift
);

  localparam [7:0] IDENT = 8'ha5;
  localparam [7:0] COUNT = TRACKERS[7:0];

  wire       read;
  wire [7:0] address;
  wire       bank_clk;

  assign read    = access_strobe & ~access_data[16];
  assign address = access_data[15:8];

  // A write lands one cycle after its strobe, from the registered address and data, so that
  // the decode does not follow the crossing in the same cycle. Reads and snapshots stay at the
  // strobe. Accesses are at least six ring cycles apart, so a read never meets an earlier write.
  reg       write;
  reg [7:0] write_address;
  reg [7:0] data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write         <= 1'b0;
      write_address <= 8'd0;
      data          <= 8'd0;
    end else begin
      write <= access_strobe & access_data[16];
      if (access_strobe) begin
        write_address <= access_data[15:8];
        data          <= access_data[7:0];
      end
    end
  end

  // the bank is clocked only by ring accesses
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (access_strobe | write),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // unit registers
  reg [2:0]          control;
  reg [TRACKERS-1:0] enable;
  reg [7:0]          threshold_shadow;
  reg [15:0]         threshold_pending;
  reg                excised_snapshot;

  always @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      control           <= 3'd0;
      enable            <= {TRACKERS{1'b0}};
      threshold_shadow  <= 8'd0;
      threshold_pending <= 16'd0;
      excised_snapshot  <= 1'b0;
    end else if (write) begin
      case (write_address)
        8'h02: control           <= data[2:0];
        8'h03: enable            <= data[TRACKERS-1:0];
        8'h06: threshold_shadow  <= data;
        8'h07: threshold_pending <= {data, threshold_shadow};
        default: ;
      endcase
    end else if (read && address == 8'h08) begin
      excised_snapshot <= excised_bins[8];
    end
  end

  assign notch_enable    = control[1:0];
  assign excision_enable = control[2];
  assign threshold       = threshold_pending;
  assign tracker_enable  = enable;

  // status flags
  reg strobe_error_flag;
  reg output_active;
  reg input_clipped_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_error_flag  <= 1'b0;
      output_active      <= 1'b0;
      input_clipped_flag <= 1'b0;
    end else begin
      strobe_error_flag  <= strobe_error | (strobe_error_flag & ~(write & write_address == 8'h04 & data[0]));
      output_active      <= ~hold & (output_active | output_valid);
      input_clipped_flag <= input_clipped | (input_clipped_flag & ~(write & write_address == 8'h04 & data[3]));
    end
  end

  reg [7:0] unit_read;

  always @* begin
    case (address)
      8'h00:   unit_read = IDENT;
      8'h01:   unit_read = COUNT;
      8'h02:   unit_read = {5'd0, control};
      8'h03:   unit_read = {{8-TRACKERS{1'b0}}, enable};
      8'h04:   unit_read = {4'd0, input_clipped_flag, bist_active, output_active, strobe_error_flag};
      8'h06:   unit_read = threshold_shadow;
      8'h07:   unit_read = threshold_pending[15:8];
      8'h08:   unit_read = excised_bins[7:0];
      8'h09:   unit_read = {7'd0, excised_snapshot};
      default: unit_read = 8'd0;
    endcase
  end

  // notch sections
  wire [15:0] notch_read;

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : gen_notch
      localparam [4:0] SLOT = 5'h02 + k;

      wire       hit;
      wire       write_hit;
      reg [7:0]  shifts;
      reg [7:0]  start_i_shadow;
      reg [15:0] start_i_pending;
      reg [7:0]  start_q_shadow;
      reg [15:0] start_q_pending;
      reg [7:0]  read_value;

      assign hit       = address[7:3] == SLOT;
      assign write_hit = write_address[7:3] == SLOT;

      always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          shifts          <= 8'd0;
          start_i_shadow  <= 8'd0;
          start_i_pending <= 16'd0;
          start_q_shadow  <= 8'd0;
          start_q_pending <= 16'd0;
        end else if (write && write_hit) begin
          case (write_address[2:0])
            3'h0: shifts          <= data;
            3'h1: start_i_shadow  <= data;
            3'h2: start_i_pending <= {data, start_i_shadow};
            3'h3: start_q_shadow  <= data;
            3'h4: start_q_pending <= {data, start_q_shadow};
            default: ;
          endcase
        end
      end

      always @* begin
        case (address[2:0])
          3'h0:    read_value = shifts;
          3'h1:    read_value = start_i_shadow;
          3'h2:    read_value = start_i_pending[15:8];
          3'h3:    read_value = start_q_shadow;
          3'h4:    read_value = start_q_pending[15:8];
          3'h5:    read_value = notch_coefficient_i[16*k+8 +: 8];
          3'h6:    read_value = notch_coefficient_q[16*k+8 +: 8];
          default: read_value = 8'd0;
        endcase
      end

      assign notch_read[8*k +: 8]       = hit ? read_value : 8'd0;
      assign notch_pole_shift[3*k +: 3] = shifts[2:0];
      assign notch_step_shift[5*k +: 5] = shifts[7:3];
      assign notch_start_i[16*k +: 16]  = start_i_pending;
      assign notch_start_q[16*k +: 16]  = start_q_pending;
    end
  endgenerate

  // trackers
  wire [8*TRACKERS-1:0] tracker_read;

  generate
    for (k = 0; k < TRACKERS; k = k + 1) begin : gen_tracker
      localparam [2:0] SLOT = 3'd2 + k;

      wire        hit;
      wire        write_hit;
      wire [10:0] amplitude;
      wire [31:0] frequency;
      reg  [23:0] frequency_shadow;
      reg  [31:0] frequency_pending;
      reg  [23:0] chirp_shadow;
      reg  [31:0] chirp_pending;
      reg  [7:0]  phase_gain_shadow;
      reg  [15:0] phase_gain_pending;
      reg  [4:0]  phase_shift_pending;
      reg  [7:0]  frequency_gain_shadow;
      reg  [15:0] frequency_gain_pending;
      reg  [4:0]  frequency_shift_pending;
      reg  [7:0]  chirp_gain_shadow;
      reg  [15:0] chirp_gain_pending;
      reg  [4:0]  chirp_shift_pending;
      reg  [7:0]  amplitude_gain_shadow;
      reg  [15:0] amplitude_gain_pending;
      reg  [4:0]  amplitude_shift_pending;
      reg  [2:0]  amplitude_snapshot;
      reg  [23:0] frequency_snapshot;
      reg  [7:0]  read_value;

      assign hit       = address[7:5] == SLOT;
      assign write_hit = write_address[7:5] == SLOT;
      assign amplitude = tracker_amplitude[11*k +: 11];
      assign frequency = tracker_frequency[32*k +: 32];

      always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          frequency_shadow        <= 24'd0;
          frequency_pending       <= 32'd0;
          chirp_shadow            <= 24'd0;
          chirp_pending           <= 32'd0;
          phase_gain_shadow       <= 8'd0;
          phase_gain_pending      <= 16'd0;
          phase_shift_pending     <= 5'd0;
          frequency_gain_shadow   <= 8'd0;
          frequency_gain_pending  <= 16'd0;
          frequency_shift_pending <= 5'd0;
          chirp_gain_shadow       <= 8'd0;
          chirp_gain_pending      <= 16'd0;
          chirp_shift_pending     <= 5'd0;
          amplitude_gain_shadow   <= 8'd0;
          amplitude_gain_pending  <= 16'd0;
          amplitude_shift_pending <= 5'd0;
          amplitude_snapshot      <= 3'd0;
          frequency_snapshot      <= 24'd0;
        end else if (write && write_hit) begin
          case (write_address[4:0])
            5'h00: frequency_shadow[7:0]   <= data;
            5'h01: frequency_shadow[15:8]  <= data;
            5'h02: frequency_shadow[23:16] <= data;
            5'h03: frequency_pending       <= {data, frequency_shadow};
            5'h04: chirp_shadow[7:0]       <= data;
            5'h05: chirp_shadow[15:8]      <= data;
            5'h06: chirp_shadow[23:16]     <= data;
            5'h07: chirp_pending           <= {data, chirp_shadow};
            5'h08: phase_gain_shadow       <= data;
            5'h09: phase_gain_pending      <= {data, phase_gain_shadow};
            5'h0a: phase_shift_pending     <= data[4:0];
            5'h0b: frequency_gain_shadow   <= data;
            5'h0c: frequency_gain_pending  <= {data, frequency_gain_shadow};
            5'h0d: frequency_shift_pending <= data[4:0];
            5'h0e: chirp_gain_shadow       <= data;
            5'h0f: chirp_gain_pending      <= {data, chirp_gain_shadow};
            5'h10: chirp_shift_pending     <= data[4:0];
            5'h11: amplitude_gain_shadow   <= data;
            5'h12: amplitude_gain_pending  <= {data, amplitude_gain_shadow};
            5'h13: amplitude_shift_pending <= data[4:0];
            default: ;
          endcase
        end else if (read && hit) begin
          if (address[4:0] == 5'h14)
            amplitude_snapshot <= amplitude[10:8];
          if (address[4:0] == 5'h16)
            frequency_snapshot <= frequency[31:8];
        end
      end

      always @* begin
        case (address[4:0])
          5'h00:   read_value = frequency_shadow[7:0];
          5'h01:   read_value = frequency_shadow[15:8];
          5'h02:   read_value = frequency_shadow[23:16];
          5'h03:   read_value = frequency_pending[31:24];
          5'h04:   read_value = chirp_shadow[7:0];
          5'h05:   read_value = chirp_shadow[15:8];
          5'h06:   read_value = chirp_shadow[23:16];
          5'h07:   read_value = chirp_pending[31:24];
          5'h08:   read_value = phase_gain_shadow;
          5'h09:   read_value = phase_gain_pending[15:8];
          5'h0a:   read_value = {3'd0, phase_shift_pending};
          5'h0b:   read_value = frequency_gain_shadow;
          5'h0c:   read_value = frequency_gain_pending[15:8];
          5'h0d:   read_value = {3'd0, frequency_shift_pending};
          5'h0e:   read_value = chirp_gain_shadow;
          5'h0f:   read_value = chirp_gain_pending[15:8];
          5'h10:   read_value = {3'd0, chirp_shift_pending};
          5'h11:   read_value = amplitude_gain_shadow;
          5'h12:   read_value = amplitude_gain_pending[15:8];
          5'h13:   read_value = {3'd0, amplitude_shift_pending};
          5'h14:   read_value = amplitude[7:0];
          5'h15:   read_value = {5'd0, amplitude_snapshot};
          5'h16:   read_value = frequency[7:0];
          5'h17:   read_value = frequency_snapshot[7:0];
          5'h18:   read_value = frequency_snapshot[15:8];
          5'h19:   read_value = frequency_snapshot[23:16];
          default: read_value = 8'd0;
        endcase
      end

      assign tracker_read[8*k +: 8]     = hit ? read_value : 8'd0;
      assign start_frequency[32*k +: 32] = frequency_pending;
      assign start_chirp[32*k +: 32]     = chirp_pending;

      // gains commit at each dump, and at every cycle while disabled
      wire       commit_clk;
      reg [15:0] phase_gain_committed;
      reg [4:0]  phase_shift_committed;
      reg [15:0] frequency_gain_committed;
      reg [4:0]  frequency_shift_committed;
      reg [15:0] chirp_gain_committed;
      reg [4:0]  chirp_shift_committed;
      reg [15:0] amplitude_gain_committed;
      reg [4:0]  amplitude_shift_committed;

      clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (tracker_dump[k] | ~enable[k]),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
      );

      always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
          phase_gain_committed      <= 16'd0;
          phase_shift_committed     <= 5'd0;
          frequency_gain_committed  <= 16'd0;
          frequency_shift_committed <= 5'd0;
          chirp_gain_committed      <= 16'd0;
          chirp_shift_committed     <= 5'd0;
          amplitude_gain_committed  <= 16'd0;
          amplitude_shift_committed <= 5'd0;
        end else begin
          phase_gain_committed      <= phase_gain_pending;
          phase_shift_committed     <= phase_shift_pending;
          frequency_gain_committed  <= frequency_gain_pending;
          frequency_shift_committed <= frequency_shift_pending;
          chirp_gain_committed      <= chirp_gain_pending;
          chirp_shift_committed     <= chirp_shift_pending;
          amplitude_gain_committed  <= amplitude_gain_pending;
          amplitude_shift_committed <= amplitude_shift_pending;
        end
      end

      assign phase_gain[16*k +: 16]     = phase_gain_committed;
      assign phase_shift[5*k +: 5]      = phase_shift_committed;
      assign frequency_gain[16*k +: 16] = frequency_gain_committed;
      assign frequency_shift[5*k +: 5]  = frequency_shift_committed;
      assign chirp_gain[16*k +: 16]     = chirp_gain_committed;
      assign chirp_shift[5*k +: 5]      = chirp_shift_committed;
      assign amplitude_gain[16*k +: 16] = amplitude_gain_committed;
      assign amplitude_shift[5*k +: 5]  = amplitude_shift_committed;
    end
  endgenerate

  // read data
  reg [7:0] read_data;
  integer   t;

  always @* begin
    read_data = unit_read | notch_read[7:0] | notch_read[15:8];
    for (t = 0; t < TRACKERS; t = t + 1)
      read_data = read_data | tracker_read[8*t +: 8];
  end

  assign access_read_data = read_data;

endmodule
