`default_nettype none

module chirp_tracker (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hold,
  input  wire        enable,
  input  wire [31:0] start_frequency,
  input  wire [31:0] start_chirp,
  input  wire [15:0] phase_gain,
  input  wire [4:0]  phase_shift,
  input  wire [15:0] frequency_gain,
  input  wire [4:0]  frequency_shift,
  input  wire [15:0] chirp_gain,
  input  wire [4:0]  chirp_shift,
  input  wire [15:0] amplitude_gain,
  input  wire [4:0]  amplitude_shift,
  input  wire        in_valid,
  input  wire [11:0] in_i,
  input  wire [11:0] in_q,
  output reg         out_valid,
  output reg  [11:0] out_i,
  output reg  [11:0] out_q,
  output reg         dump,
  output wire [10:0] amplitude,
  output wire [31:0] frequency
);

  `include "tables.vh"

  localparam [10:0] COSINE_AT_ZERO = REPLICA_TABLE[255*11 +: 11];
  localparam [10:0] SINE_AT_ZERO   = REPLICA_TABLE[10:0];

  // tracker state
  reg [31:0] phase_state;
  reg [31:0] frequency_state;
  reg [31:0] chirp_state;
  reg [10:0] amplitude_state;
  reg [17:0] sum_i;
  reg [17:0] sum_q;
  reg [4:0]  count;
  reg        active;
  reg        pending;
  reg        correct;

  // slot pipeline
  reg [5:1]  step;
  reg [10:0] cosine;
  reg [10:0] sine;
  reg        cosine_negative;
  reg        sine_negative;
  reg [11:0] replica_i;
  reg [11:0] replica_q;
  reg [31:0] product_sum_0;
  reg [31:0] product_carry_0;
  reg [31:0] product_sum_1;
  reg [31:0] product_carry_1;
  reg        product_shifted;
  reg [15:0] low_total;
  reg        low_carry;
  reg [15:0] high_sum;
  reg [15:0] high_carry;
  reg [31:0] resolved;
  reg [15:0] error_i;
  reg [15:0] error_q;
  reg [31:0] phase_increment;
  reg [31:0] frequency_increment;
  reg [31:0] chirp_increment;
  reg [11:0] amplitude_increment;
  reg [4:0]  shift;

  // multiplier operands, registered a cycle ahead of the tree
  reg [15:0] multiplicand_0;
  reg [5:0]  single_0;
  reg [5:0]  double_0;
  reg [5:0]  negative_0;
  reg [17:0] integrator_base;
  reg [15:0] multiplicand_1;
  reg [5:0]  single_1;
  reg [5:0]  double_1;
  reg [5:0]  negative_1;

  // one-hot operand selects, decoded a cycle ahead
  reg gain_chirp;
  reg gain_amplitude;
  reg gain_frequency;
  reg gain_phase;
  reg gain_any;
  reg load_chirp;
  reg load_amplitude;
  reg load_frequency;
  reg load_phase;

  assign amplitude = amplitude_state;
  assign frequency = frequency_state;

  // sample boundary
  wire run     = in_valid & enable;
  wire drop    = in_valid & ~enable;
  wire restart = hold | drop;
  wire first   = (count == 5'd0);
  wire second  = (count == 5'd1);
  wire last    = (count == 5'd31);

  // residual against the replica resolved in the slot before
  wire [12:0] difference_i    = {in_i[11], in_i} - {replica_i[11], replica_i};
  wire [12:0] difference_q    = {in_q[11], in_q} - {replica_q[11], replica_q};
  wire        residual_i_fits = (difference_i[12] == difference_i[11]);
  wire        residual_q_fits = (difference_q[12] == difference_q[11]);
  wire [11:0] cleaned_i       = residual_i_fits ? difference_i[11:0] : {difference_i[12], {11{~difference_i[12]}}};
  wire [11:0] cleaned_q       = residual_q_fits ? difference_q[11:0] : {difference_q[12], {11{~difference_q[12]}}};
  wire        subtract        = enable & active;

  // next state of the operand sources
  wire [5:1]  step_next            = hold ? 5'd0 : {step[4:1], run};
  wire [11:0] out_i_next           = hold ? 12'd0 : (in_valid ? (subtract ? cleaned_i : in_i) : out_i);
  wire [11:0] out_q_next           = hold ? 12'd0 : (in_valid ? (subtract ? cleaned_q : in_q) : out_q);
  wire [10:0] amplitude_state_next;
  wire [17:0] sum_i_next;
  wire [17:0] sum_q_next;
  wire [10:0] cosine_next;
  wire [10:0] sine_next;
  wire        cosine_negative_next;
  wire        sine_negative_next;
  wire [15:0] error_i_next;
  wire [15:0] error_q_next;

  // operand selects of the next cycle
  wire integrate_i_next    = run & ~first;
  wire integrate_q_next    = step[1] & ~first;
  wire gain_chirp_next     = step[5] & last;
  wire gain_amplitude_next = step[3] & first;
  wire gain_frequency_next = step[4] & first;
  wire gain_phase_next     = step[5] & first;
  wire gain_any_next       = gain_chirp_next | gain_amplitude_next | gain_frequency_next | gain_phase_next;

  // sample operands, scaled by 2 so that the rounding bit lands on 2^11
  wire [15:0] residual_i = {{3{out_i_next[11]}}, out_i_next, 1'b0};
  wire [15:0] residual_q = {{3{out_q_next[11]}}, out_q_next, 1'b0};
  wire [15:0] scale      = {4'd0, amplitude_state_next, 1'b0};

  // the error split into bytes across the two multipliers
  wire [15:0] error = gain_amplitude_next ? error_i_next : error_q_next;

  // multiplier 0: dechirp cosine terms, in-phase replica, low error byte
  wire [15:0] multiplicand_0_next = ({16{step_next[1]}} & residual_i)
                                  | ({16{step_next[2]}} & residual_q)
                                  | ({16{step_next[3]}} & scale);
  wire [11:0] multiplier_0_next   = gain_any_next ? {4'd0, error[7:0]} : {1'b0, cosine_next};
  wire        negate_0_next       = ~gain_any_next & cosine_negative_next;

  // multiplier 1: dechirp sine terms, quadrature replica, high error byte
  wire [15:0] multiplicand_1_next = ({16{step_next[1]}} & residual_q)
                                  | ({16{step_next[2]}} & residual_i)
                                  | ({16{step_next[3]}} & scale);
  wire [11:0] multiplier_1_next   = gain_any_next ? {{4{error[15]}}, error[15:8]} : {1'b0, sine_next};
  wire        negate_1_next       = ~gain_any_next & (sine_negative_next ^ step_next[2]);

  // radix-4 digits of both multipliers, as {negative, double, single}
  function [17:0] recode;
    input [11:0] multiplier;
    input        negate;
    reg   [12:0] bits;
    integer      digit;
    begin
      bits = {multiplier, 1'b0};
      for (digit = 0; digit < 6; digit = digit + 1) begin
        recode[digit]      = bits[2*digit+1] ^ bits[2*digit];
        recode[6 + digit]  = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                           | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
        recode[12 + digit] = bits[2*digit+2] ^ negate;
      end
    end
  endfunction

  wire [17:0] digits_0 = recode(multiplier_0_next, negate_0_next);
  wire [17:0] digits_1 = recode(multiplier_1_next, negate_1_next);

  // integrator base, cleared on the first sample after a dump
  wire [17:0] integrator_base_next = ({18{integrate_i_next}} & sum_i_next) | ({18{integrate_q_next}} & sum_q_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_0  <= 16'd0;
      single_0        <= 6'd0;
      double_0        <= 6'd0;
      negative_0      <= 6'd0;
      multiplicand_1  <= 16'd0;
      single_1        <= 6'd0;
      double_1        <= 6'd0;
      negative_1      <= 6'd0;
      integrator_base <= 18'd0;
    end else begin
      multiplicand_0  <= multiplicand_0_next;
      single_0        <= digits_0[5:0];
      double_0        <= digits_0[11:6];
      negative_0      <= digits_0[17:12];
      multiplicand_1  <= multiplicand_1_next;
      single_1        <= digits_1[5:0];
      double_1        <= digits_1[11:6];
      negative_1      <= digits_1[17:12];
      integrator_base <= integrator_base_next;
    end
  end

  // The gains are read from the ports in the cycle of their product, because the values
  // committed at a dump only appear after that edge.
  wire [15:0] gain = ({16{gain_chirp}} & chirp_gain)
                   | ({16{gain_amplitude}} & amplitude_gain)
                   | ({16{gain_frequency}} & frequency_gain)
                   | ({16{gain_phase}} & phase_gain);

  wire [31:0] integrator_row = {{2{integrator_base[17]}}, integrator_base, 12'd0};

  wire [31:0] tree_sum_0;
  wire [31:0] tree_carry_0;
  wire [31:0] tree_sum_1;
  wire [31:0] tree_carry_1;

  tracker_multiplier #(
    .WIDTH (32)
  ) u_multiplier_0 (
    .multiplicand (multiplicand_0 | gain),
    .single       (single_0),
    .double       (double_0),
    .negative     (negative_0),
    .round        (~gain_any),
    .addend       (integrator_row),
    .sum          (tree_sum_0),
    .carry        (tree_carry_0)
  );

  tracker_multiplier #(
    .WIDTH (32)
  ) u_multiplier_1 (
    .multiplicand (multiplicand_1 | gain),
    .single       (single_1),
    .double       (double_1),
    .negative     (negative_1),
    .round        (step[3]),
    .addend       (32'd0),
    .sum          (tree_sum_1),
    .carry        (tree_carry_1)
  );

  // the high error byte weighs 2^8
  wire [31:0] row_sum_1   = product_shifted ? {product_sum_1[23:0], 8'd0} : product_sum_1;
  wire [31:0] row_carry_1 = product_shifted ? {product_carry_1[23:0], 8'd0} : product_carry_1;

  // product resolution, low half then high half
  wire [31:0] inner_sum;
  wire [31:0] inner_carry;
  wire [31:0] outer_sum;
  wire [31:0] outer_carry;

  carry_save_adder #(.WIDTH(32)) u_inner (.a(product_sum_0), .b(product_carry_0), .c(row_sum_1), .sum(inner_sum), .carry(inner_carry));
  carry_save_adder #(.WIDTH(32)) u_outer (.a(inner_sum), .b(inner_carry), .c(row_carry_1), .sum(outer_sum), .carry(outer_carry));

  wire [16:0] low_next   = {1'b0, outer_sum[15:0]} + {1'b0, outer_carry[15:0]};
  wire [15:0] high_next  = high_sum + high_carry + {15'd0, low_carry};
  wire [31:0] total      = {high_next, low_total};
  wire [17:0] integrated = total[29:12];

  // replicas, each product resolved alone
  wire [23:0] replica_total_i;
  wire [23:0] replica_total_q;

  carry_select_adder #(
    .WIDTH (24),
    .BLOCK (12)
  ) u_replica_i (
    .a   (product_sum_0[23:0]),
    .b   (product_carry_0[23:0]),
    .sum (replica_total_i)
  );

  carry_select_adder #(
    .WIDTH (24),
    .BLOCK (12)
  ) u_replica_q (
    .a   (row_sum_1[23:0]),
    .b   (row_carry_1[23:0]),
    .sum (replica_total_q)
  );

  // increments, the phase product carrying eight more fraction bits
  wire signed [39:0] shift_input    = load_phase ? {resolved, 8'd0} : {{8{resolved[31]}}, resolved};
  wire        [39:0] shift_output   = shift_input >>> shift;
  wire        [31:0] scaled         = shift_output[31:0];
  wire               scaled_fits    = (scaled[31:11] == 21'd0) | (scaled[31:11] == {21{1'b1}});
  wire        [11:0] amplitude_step = scaled_fits ? scaled[11:0] : {scaled[31], {11{~scaled[31]}}};

  // dump saturation
  wire        sum_i_fits     = (sum_i[17:15] == 3'b000) | (sum_i[17:15] == 3'b111);
  wire        sum_q_fits     = (sum_q[17:15] == 3'b000) | (sum_q[17:15] == 3'b111);
  wire [15:0] saturated_i    = sum_i_fits ? sum_i[15:0] : {sum_i[17], {15{~sum_i[17]}}};
  wire [15:0] saturated_q    = sum_q_fits ? sum_q[15:0] : {sum_q[17], {15{~sum_q[17]}}};

  assign error_i_next = dump ? saturated_i : error_i;
  assign error_q_next = dump ? saturated_q : error_q;

  // propagation and correction
  // Each register has an adder for its propagation step and one for its correction, and the
  // correction cycle selects between the sums, so that the select does not lie ahead of an adder.
  wire [31:0] phase_run_sum;
  wire [31:0] phase_correct_sum;
  wire [31:0] frequency_run_sum;
  wire [31:0] frequency_correct_sum;
  wire [31:0] chirp_next;

  carry_select_adder #(
    .WIDTH (32),
    .BLOCK (4)
  ) u_phase_run (
    .a   (phase_state),
    .b   (frequency_state),
    .sum (phase_run_sum)
  );

  carry_select_adder #(
    .WIDTH (32),
    .BLOCK (4)
  ) u_phase_correct (
    .a   (phase_state),
    .b   (phase_increment),
    .sum (phase_correct_sum)
  );

  carry_select_adder #(
    .WIDTH (32),
    .BLOCK (4)
  ) u_frequency_run (
    .a   (frequency_state),
    .b   (chirp_state),
    .sum (frequency_run_sum)
  );

  carry_select_adder #(
    .WIDTH (32),
    .BLOCK (4)
  ) u_frequency_correct (
    .a   (frequency_state),
    .b   (frequency_increment),
    .sum (frequency_correct_sum)
  );

  wire [31:0] phase_next     = correct ? phase_correct_sum : phase_run_sum;
  wire [31:0] frequency_next = correct ? frequency_correct_sum : frequency_run_sum;

  carry_select_adder #(
    .WIDTH (32),
    .BLOCK (4)
  ) u_chirp (
    .a   (chirp_state),
    .b   (chirp_increment),
    .sum (chirp_next)
  );

  wire [12:0] amplitude_sum  = {2'b00, amplitude_state} + {amplitude_increment[11], amplitude_increment};
  wire [10:0] amplitude_next = amplitude_sum[12] ? 11'd0 : (amplitude_sum[11] ? 11'h7ff : amplitude_sum[10:0]);
  wire        propagate      = run | correct;
  wire        follow         = restart | (~active & ~run);

  assign amplitude_state_next = restart ? 11'd0 : (correct ? amplitude_next : amplitude_state);

  // replica table, both quarter-wave entries of an offset in one read
  wire [1:0]  quadrant   = phase_state[31:30];
  wire [7:0]  offset     = phase_state[29:22];
  wire [21:0] table_pair [0:255];
  wire [21:0] pair       = table_pair[offset];
  wire [10:0] pair_low   = pair[21:11];
  wire [10:0] pair_high  = pair[10:0];

  genvar entry;
  generate
    for (entry = 0; entry < 256; entry = entry + 1) begin : gen_table
      assign table_pair[entry] = {REPLICA_TABLE[entry*11 +: 11], REPLICA_TABLE[(255-entry)*11 +: 11]};
    end
  endgenerate

  // sample registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= 12'd0;
      out_q     <= 12'd0;
      step      <= 5'd0;
      active    <= 1'b0;
    end else begin
      out_valid <= in_valid & ~hold;
      out_i     <= out_i_next;
      out_q     <= out_q_next;
      step      <= step_next;
      if (hold) begin
        active <= 1'b0;
      end else if (in_valid) begin
        active <= enable;
      end
    end
  end

  // Multiplier slots: dechirp in steps 1 and 2, replica in step 3, and after a dump the four gain
  // products in steps 0, 4 and 5 of the next sample and step 0 of the one after. The resolution
  // takes two cycles and the shift one more, so every increment is ready before its correction.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_chirp     <= 1'b0;
      gain_amplitude <= 1'b0;
      gain_frequency <= 1'b0;
      gain_phase     <= 1'b0;
      gain_any       <= 1'b0;
      load_chirp     <= 1'b0;
      load_amplitude <= 1'b0;
      load_frequency <= 1'b0;
      load_phase     <= 1'b0;
    end else begin
      gain_chirp     <= gain_chirp_next;
      gain_amplitude <= gain_amplitude_next;
      gain_frequency <= gain_frequency_next;
      gain_phase     <= gain_phase_next;
      gain_any       <= gain_any_next;
      load_chirp     <= step[2] & first;
      load_amplitude <= run & second;
      load_frequency <= step[1] & second;
      load_phase     <= step[2] & second;
    end
  end

  // shift of the product resolved next cycle
  wire [4:0] shift_next = ({5{step[2] & first}} & chirp_shift)
                        | ({5{run & second}} & amplitude_shift)
                        | ({5{step[1] & second}} & frequency_shift)
                        | ({5{step[2] & second}} & phase_shift);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 5'd0;
    end else begin
      shift <= shift_next;
    end
  end

  // product pipeline, rewritten before every use, so a restart leaves it alone
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum_0   <= 32'd0;
      product_carry_0 <= 32'd0;
      product_sum_1   <= 32'd0;
      product_carry_1 <= 32'd0;
      product_shifted <= 1'b0;
      low_total       <= 16'd0;
      low_carry       <= 1'b0;
      high_sum        <= 16'd0;
      high_carry      <= 16'd0;
      resolved        <= 32'd0;
    end else begin
      product_sum_0   <= tree_sum_0;
      product_carry_0 <= tree_carry_0;
      product_sum_1   <= tree_sum_1;
      product_carry_1 <= tree_carry_1;
      product_shifted <= gain_any;
      low_total       <= low_next[15:0];
      low_carry       <= low_next[16];
      high_sum        <= outer_sum[31:16];
      high_carry      <= outer_carry[31:16];
      resolved        <= total;
    end
  end

  // correction operands, formed again after every dump before they are used
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i             <= 16'd0;
      error_q             <= 16'd0;
      phase_increment     <= 32'd0;
      frequency_increment <= 32'd0;
      chirp_increment     <= 32'd0;
      amplitude_increment <= 12'd0;
    end else begin
      error_i <= error_i_next;
      error_q <= error_q_next;
      if (load_chirp) begin
        chirp_increment <= scaled;
      end
      if (load_amplitude) begin
        amplitude_increment <= amplitude_step;
      end
      if (load_frequency) begin
        frequency_increment <= scaled;
      end
      if (load_phase) begin
        phase_increment <= scaled;
      end
    end
  end

  // start values are loaded while the tracker is idle, so the first enabled strobe
  // must come at least one cycle after rst_n rises, as the registers ahead of it ensure
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_state     <= 32'd0;
      frequency_state <= 32'd0;
      chirp_state     <= 32'd0;
    end else begin
      if (restart) begin
        phase_state <= 32'd0;
      end else if (propagate) begin
        phase_state <= phase_next;
      end

      if (follow) begin
        frequency_state <= start_frequency;
        chirp_state     <= start_chirp;
      end else begin
        if (propagate) begin
          frequency_state <= frequency_next;
        end
        if (correct) begin
          chirp_state <= chirp_next;
        end
      end
    end
  end

  // amplitude
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_state <= 11'd0;
    end else begin
      amplitude_state <= amplitude_state_next;
    end
  end

  // integrate
  assign sum_i_next = restart ? 18'd0 : (step[3] ? integrated : sum_i);
  assign sum_q_next = restart ? 18'd0 : (step[4] ? integrated : sum_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 18'd0;
      sum_q <= 18'd0;
    end else begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
    end
  end

  // dump
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= 5'd0;
      dump    <= 1'b0;
      pending <= 1'b0;
      correct <= 1'b0;
    end else if (restart) begin
      count   <= 5'd0;
      dump    <= 1'b0;
      pending <= 1'b0;
      correct <= 1'b0;
    end else begin
      if (step[5]) begin
        count <= count + 5'd1;
      end
      dump    <= step[4] & last;
      correct <= run & (count == 5'd2) & pending;
      if (dump) begin
        pending <= 1'b1;
      end else if (correct) begin
        pending <= 1'b0;
      end
    end
  end

  // replica point, looked up once the correction has landed
  wire [10:0] cosine_lookup = quadrant[0] ? pair_low : pair_high;
  wire [10:0] sine_lookup   = quadrant[0] ? pair_high : pair_low;

  assign cosine_next          = follow ? COSINE_AT_ZERO : (step[2] ? cosine_lookup : cosine);
  assign sine_next            = follow ? SINE_AT_ZERO : (step[2] ? sine_lookup : sine);
  assign cosine_negative_next = ~follow & (step[2] ? quadrant[1] ^ quadrant[0] : cosine_negative);
  assign sine_negative_next   = ~follow & (step[2] ? quadrant[1] : sine_negative);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine          <= 11'd0;
      sine            <= 11'd0;
      cosine_negative <= 1'b0;
      sine_negative   <= 1'b0;
    end else begin
      cosine          <= cosine_next;
      sine            <= sine_next;
      cosine_negative <= cosine_negative_next;
      sine_negative   <= sine_negative_next;
    end
  end

  // replica
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_i <= 12'd0;
      replica_q <= 12'd0;
    end else if (follow) begin
      replica_i <= 12'd0;
      replica_q <= 12'd0;
    end else if (step[4]) begin
      replica_i <= replica_total_i[23:12];
      replica_q <= replica_total_q[23:12];
    end
  end

  // correction distance check, judged only while the strobes keep their slot
  reg [4:0] dump_window;
  reg       slot_end;
  reg       regular;

  wire early_strobe = in_valid & (step != 5'd0);
  wire late_strobe  = slot_end & ~in_valid;
  wire irregular    = early_strobe | late_strobe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_window <= 5'd0;
      slot_end    <= 1'b0;
      regular     <= 1'b0;
    end else if (restart) begin
      dump_window <= 5'd0;
      slot_end    <= 1'b0;
      regular     <= 1'b0;
    end else begin
      slot_end <= step[5];
      if (dump) begin
        dump_window <= 5'd18;
        regular     <= 1'b1;
      end else begin
        if (dump_window != 5'd0) begin
          dump_window <= dump_window - 5'd1;
        end
        if (irregular) begin
          regular <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (correct && regular && !irregular) begin
      assert (dump_window != 5'd0);
      assert (!run);
    end
  end

endmodule

`default_nettype wire
