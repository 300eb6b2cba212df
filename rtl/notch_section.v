module notch_section (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hold,
  input  wire        enable,
  input  wire [2:0]  pole_shift,
  input  wire [4:0]  step_shift,
  input  wire [15:0] start_i,
  input  wire [15:0] start_q,
  input  wire        in_valid,
  input  wire [11:0] in_i,
  input  wire [11:0] in_q,
  output reg         out_valid,
  output reg  [11:0] out_i,
  output reg  [11:0] out_q,
  output wire [15:0] coefficient_i,
  output wire [15:0] coefficient_q
);

  // row signs of one multiplier
  localparam [29:0] ROW_SIGNS = -(30'd5461 << 17);
  // the first product step also carries the row signs of the second and the sign extension of x
  localparam [29:0] PRODUCT_SIGNS = -(30'd5461 << 18) - (30'd1 << 25);

  reg  [9:0]  phase;
  reg         active;
  reg         continuing;
  reg  [2:0]  pole;
  reg  [4:0]  step;
  reg  [24:0] update_window;
  reg  [11:0] x_i;
  reg  [11:0] x_q;
  reg  [11:0] x_prev_i;
  reg  [11:0] x_prev_q;
  reg  [15:0] w_i;
  reg  [15:0] w_q;
  reg  [12:0] feedback;
  reg  [6:0]  v_i_one;
  reg  [6:0]  v_i_two;
  reg  [6:0]  v_i_negative;
  reg  [6:0]  v_q_one;
  reg  [6:0]  v_q_two;
  reg  [6:0]  v_q_negative;
  reg  [29:0] sum_a;
  reg  [29:0] carry_a;
  reg  [29:0] sum_b;
  reg  [29:0] carry_b;
  reg  [29:0] forward_sum_a;
  reg  [29:0] forward_carry_a;
  reg  [29:0] forward_sum_b;
  reg  [29:0] forward_carry_b;
  reg  [24:0] coefficient_row;
  reg  [12:0] difference_low;
  reg         difference_carry;
  reg  [11:0] difference_high_zero;
  reg  [11:0] difference_high_one;
  reg         high_step_zero;
  reg         high_step_one;
  reg  [16:0] scaled_high_early;
  reg  [15:0] scaled_high;
  reg  [15:0] scaled_high_step;
  reg         gradient_zero;
  reg  [15:0] update;
  reg  [15:0] operand_a;
  reg  [15:0] operand_b;

  wire        resume;
  wire        load_start;
  wire [11:0] feedback_source;
  wire [12:0] pole_term;
  wire [12:0] v_next;
  wire [14:0] v_window;
  wire [6:0]  v_one;
  wire [6:0]  v_two;
  wire [6:0]  v_negative;
  wire [15:0] w_i_next;
  wire [15:0] w_q_next;
  wire [11:0] out_i_next;
  wire [11:0] out_q_next;
  wire        load_update;
  wire        load_w_i;
  wire        load_w_q;
  wire [15:0] coefficient_next;
  wire [29:0] addend_i;
  wire [29:0] addend_q;
  wire [29:0] first_signs_a;
  wire [29:0] first_signs_b;
  wire [29:0] slot_x_a;
  wire [29:0] slot_y_a;
  wire [29:0] slot_x_b;
  wire [29:0] slot_y_b;
  wire [29:0] next_sum_a;
  wire [29:0] next_carry_a;
  wire [29:0] next_sum_b;
  wire [29:0] next_carry_b;
  wire [15:0] sample_i;
  wire [15:0] sample_q;
  wire [15:0] row_source;
  wire [40:0] row_scaled;
  wire [15:0] high_source;
  wire [40:0] high_scaled;
  wire [26:0] difference_sum;
  wire [26:0] difference_carry_vector;
  wire [26:0] difference_sum_final;
  wire [26:0] difference_carry_final;
  wire [16:0] difference_low_next;
  wire [16:0] high_zero_next;
  wire [16:0] high_one_next;
  wire [40:0] scaled_zero;
  wire [40:0] scaled_one;
  wire        overflow_zero;
  wire        overflow_one;
  wire [40:0] scaled_update;
  wire        update_overflow;
  wire [40:0] update_shifted;
  wire [15:0] update_next;

  genvar side;

  function [29:0] majority;
    input [29:0] a;
    input [29:0] b;
    input [29:0] c;
    begin
      majority = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  function [6:0] booth_one;
    input [14:0] window;
    integer position;
    begin
      for (position = 0; position < 7; position = position + 1)
        booth_one[position] = window[2 * position + 1] ^ window[2 * position];
    end
  endfunction

  function [6:0] booth_two;
    input [14:0] window;
    integer position;
    begin
      for (position = 0; position < 7; position = position + 1)
        booth_two[position] = (window[2 * position + 2] & ~window[2 * position + 1] & ~window[2 * position])
                            | (~window[2 * position + 2] & window[2 * position + 1] & window[2 * position]);
    end
  endfunction

  function [6:0] booth_negative;
    input [14:0] window;
    integer position;
    begin
      for (position = 0; position < 7; position = position + 1)
        booth_negative[position] = window[2 * position + 2];
    end
  endfunction

  // carry select in two segments
  function [16:0] split_add;
    input [15:0] a;
    input [15:0] b;
    input        carry_in;
    reg   [7:0]  low;
    reg   [9:0]  high_zero;
    reg   [9:0]  high_one;
    begin
      low = {1'b0, a[6:0]} + {1'b0, b[6:0]} + {7'd0, carry_in};
      high_zero = {1'b0, a[15:7]} + {1'b0, b[15:7]};
      high_one = {1'b0, a[15:7]} + {1'b0, b[15:7]} + 10'd1;
      split_add = {low[7] ? high_one : high_zero, low[6:0]};
    end
  endfunction

  function [15:0] sample_saturate;
    input [15:0] high;
    begin
      if (|high[15:11] & ~&high[15:11])
        sample_saturate = {{5{high[15]}}, {11{~high[15]}}};
      else
        sample_saturate = {{4{high[11]}}, high[11:0]};
    end
  endfunction

  // sample resolve, carry select with both halves saturated
  function [15:0] sample_resolve;
    input [29:0] sum;
    input [29:0] carry;
    reg   [16:0] low;
    reg   [16:0] high_zero;
    reg   [16:0] high_one;
    begin
      low = split_add({2'd0, sum[13:0]}, {2'd0, carry[13:0]}, 1'b0);
      high_zero = split_add(sum[29:14], carry[29:14], 1'b0);
      high_one = split_add(sum[29:14], carry[29:14], 1'b1);
      sample_resolve = low[14] ? sample_saturate(high_one[15:0]) : sample_saturate(high_zero[15:0]);
    end
  endfunction

  assign coefficient_i = w_i;
  assign coefficient_q = w_q;

  // slot steps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 10'd0;
      out_valid <= 1'b0;
    end else if (hold) begin
      phase     <= 10'd0;
      out_valid <= 1'b0;
    end else begin
      phase     <= {phase[8:0], in_valid};
      out_valid <= phase[5];
    end
  end

  // sample and configuration at the boundary
  assign resume = enable & active;
  assign load_start = in_valid & ~resume;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i        <= 12'd0;
      x_q        <= 12'd0;
      x_prev_i   <= 12'd0;
      x_prev_q   <= 12'd0;
      active     <= 1'b0;
      continuing <= 1'b0;
    end else if (hold) begin
      x_i        <= 12'd0;
      x_q        <= 12'd0;
      x_prev_i   <= 12'd0;
      x_prev_q   <= 12'd0;
      active     <= 1'b0;
      continuing <= 1'b0;
    end else if (in_valid) begin
      x_i        <= in_i;
      x_q        <= in_q;
      x_prev_i   <= x_i;
      x_prev_q   <= x_q;
      active     <= enable;
      continuing <= resume;
    end
  end

  // step shifts above 24 are held as 24, which gives the same update because |g| < 2^24
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole <= 3'd0;
      step <= 5'd0;
    end else if (hold) begin
      pole <= 3'd0;
      step <= 5'd0;
    end else if (load_start) begin
      pole <= pole_shift;
      step <= (step_shift > 5'd24) ? 5'd24 : step_shift;
    end
  end

  // bits above an update that must equal its sign
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_window <= {25{1'b1}};
    end else begin
      update_window <= {25{1'b1}} << step;
    end
  end

  // lattice input v in two steps, y_prev - (y_prev >>> k) first
  // the I part is formed while the output is written and is held until the next strobe
  assign feedback_source = phase[5] ? out_i_next : out_q;
  assign pole_term = $signed({feedback_source[11], feedback_source}) >>> pole;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback <= 13'd0;
    end else if (phase[5] || phase[0]) begin
      feedback <= {feedback_source[11], feedback_source} - pole_term;
    end
  end

  assign v_next = feedback - (phase[1] ? {x_prev_q[11], x_prev_q} : {x_prev_i[11], x_prev_i});
  assign v_window = {v_next[12], v_next, 1'b0};
  assign v_one = booth_one(v_window) & {7{continuing}};
  assign v_two = booth_two(v_window) & {7{continuing}};
  assign v_negative = booth_negative(v_window) & {7{continuing}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_i_one <= 7'd0;
      v_i_two <= 7'd0;
    end else if (hold) begin
      v_i_one <= 7'd0;
      v_i_two <= 7'd0;
    end else if (phase[0]) begin
      v_i_one <= v_one;
      v_i_two <= v_two;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_q_one <= 7'd0;
      v_q_two <= 7'd0;
    end else if (hold) begin
      v_q_one <= 7'd0;
      v_q_two <= 7'd0;
    end else if (phase[1]) begin
      v_q_one <= v_one;
      v_q_two <= v_two;
    end
  end

  // booth signs, flipped for the steps that take a negative product
  // tree a forms -y_i v_i and -y_q v_i, tree b forms -w_q v_q and -y_q v_q
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_i_negative <= 7'd0;
      v_q_negative <= 7'd0;
    end else if (hold) begin
      v_i_negative <= 7'd0;
      v_q_negative <= 7'd0;
    end else begin
      v_i_negative <= phase[0] ? v_negative : v_i_negative ^ {7{phase[4] | phase[6]}};
      v_q_negative <= phase[1] ? v_negative : v_q_negative ^ {7{phase[2] | phase[3] | phase[4] | phase[5]}};
    end
  end

  // next coefficient and output
  assign w_i_next = load_start ? start_i
                  : phase[8] ? update
                  : w_i;
  assign w_q_next = load_start ? start_q
                  : phase[8] ? w_q
                  : phase[9] ? update
                  : w_q;
  assign out_i_next = active ? operand_a[11:0] : x_i;
  assign out_q_next = active ? operand_b[11:0] : x_q;

  // multiplicands, selected and saturated a cycle ahead
  // in a regular stream w is written in the cycle of its product step, which then takes the update being formed
  assign load_update = (phase[1] & phase[7]) | (phase[2] & phase[8]);
  assign load_w_i = phase[1] & ~phase[7];
  assign load_w_q = phase[2] & ~phase[8];
  assign coefficient_next = load_w_i ? w_i_next : w_q_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= 16'd0;
      operand_b <= 16'd0;
    end else if (hold) begin
      operand_a <= 16'd0;
      operand_b <= 16'd0;
    end else if (load_update) begin
      operand_a <= update_next;
      operand_b <= update_next;
    end else if (load_w_i || load_w_q) begin
      operand_a <= coefficient_next;
      operand_b <= coefficient_next;
    end else if (phase[4]) begin
      operand_a <= sample_i;
      operand_b <= sample_q;
    end else if (phase[5]) begin
      operand_a <= {{4{out_q_next[11]}}, out_q_next};
      operand_b <= {{4{out_i_next[11]}}, out_i_next};
    end else begin
      operand_a <= 16'd0;
      operand_b <= 16'd0;
    end
  end

  // extra rows
  // u_i collects in tree b and u_q in tree a
  assign addend_i = {4'd0, ~x_i[11], x_i[10:0], 1'b1, 13'd0};
  assign addend_q = {4'd0, ~x_q[11], x_q[10:0], 1'b1, 13'd0};
  assign first_signs_a = PRODUCT_SIGNS
                       | ({29'd0, v_i_negative[6] ^ ~v_q_negative[6]} << 12)
                       | ({29'd0, v_i_negative[6] & ~v_q_negative[6]} << 13);
  assign first_signs_b = PRODUCT_SIGNS
                       | ({29'd0, v_q_negative[6] ^ v_i_negative[6]} << 12)
                       | ({29'd0, v_q_negative[6] & v_i_negative[6]} << 13);
  assign slot_x_a = forward_sum_b
                  | (phase[2] ? first_signs_a
                  : phase[3] ? 30'd0
                  : ROW_SIGNS | ({29'd0, v_i_negative[6]} << 12));
  assign slot_x_b = forward_sum_a
                  | (phase[2] ? first_signs_b
                  : phase[3] ? 30'd0
                  : ROW_SIGNS | ({29'd0, v_q_negative[6]} << 12));
  assign slot_y_a = forward_carry_b | ({30{phase[2]}} & addend_i) | {5'd0, coefficient_row};
  assign slot_y_b = forward_carry_a | ({30{phase[2]}} & addend_q);

  // booth multipliers
  generate
    for (side = 0; side < 2; side = side + 1) begin : multiplier
      wire [15:0] multiplicand;
      wire [6:0]  one;
      wire [6:0]  two;
      wire [6:0]  negative;
      wire [29:0] row [0:8];
      wire [29:0] level1 [0:5];
      wire [29:0] level2 [0:3];
      wire [29:0] level3 [0:2];
      genvar position;

      assign multiplicand = (side == 0) ? operand_a : operand_b;
      assign one = (side == 0) ? v_i_one : v_q_one;
      assign two = (side == 0) ? v_i_two : v_q_two;
      assign negative = (side == 0) ? v_i_negative : v_q_negative;

      for (position = 0; position < 7; position = position + 1) begin : rows
        wire [16:0] magnitude;
        wire [17:0] signed_row;

        assign magnitude = ({17{one[position]}} & {multiplicand[15], multiplicand})
                         | ({17{two[position]}} & {multiplicand, 1'b0});
        assign signed_row = {magnitude[16], magnitude} ^ {18{negative[position]}};

        if (position == 0) begin : first
          assign row[0] = {12'd0, ~signed_row[17], signed_row[16:0]};
        end else begin : later
          assign row[position] = ({12'd0, ~signed_row[17], signed_row[16:0]} << (2 * position))
                               | ({29'd0, negative[position - 1]} << (2 * position - 2));
        end
      end

      assign row[7] = (side == 0) ? slot_x_a : slot_x_b;
      assign row[8] = (side == 0) ? slot_y_a : slot_y_b;

      assign level1[0] = row[0] ^ row[1] ^ row[2];
      assign level1[1] = majority(row[0], row[1], row[2]);
      assign level1[2] = row[3] ^ row[4] ^ row[5];
      assign level1[3] = majority(row[3], row[4], row[5]);
      assign level1[4] = row[6] ^ row[7] ^ row[8];
      assign level1[5] = majority(row[6], row[7], row[8]);
      assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
      assign level2[1] = majority(level1[0], level1[1], level1[2]);
      assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
      assign level2[3] = majority(level1[3], level1[4], level1[5]);
      assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
      assign level3[1] = majority(level2[0], level2[1], level2[2]);
      assign level3[2] = level2[3];

      if (side == 0) begin : sum_a_out
        assign next_sum_a = level3[0] ^ level3[1] ^ level3[2];
        assign next_carry_a = majority(level3[0], level3[1], level3[2]);
      end else begin : sum_b_out
        assign next_sum_b = level3[0] ^ level3[1] ^ level3[2];
        assign next_carry_b = majority(level3[0], level3[1], level3[2]);
      end
    end
  endgenerate

  // hold leaves the step registers alone, since each is written again before it is read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a   <= 30'd0;
      carry_a <= 30'd0;
      sum_b   <= 30'd0;
      carry_b <= 30'd0;
    end else begin
      sum_a   <= next_sum_a;
      carry_a <= next_carry_a;
      sum_b   <= next_sum_b;
      carry_b <= next_carry_b;
    end
  end

  // first product step, forwarded to the second without a select in front of the trees
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_sum_a   <= 30'd0;
      forward_carry_a <= 30'd0;
      forward_sum_b   <= 30'd0;
      forward_carry_b <= 30'd0;
    end else if (!phase[2]) begin
      forward_sum_a   <= 30'd0;
      forward_carry_a <= 30'd0;
      forward_sum_b   <= 30'd0;
      forward_carry_b <= 30'd0;
    end else begin
      forward_sum_a   <= next_sum_a;
      forward_carry_a <= next_carry_a;
      forward_sum_b   <= next_sum_b;
      forward_carry_b <= next_carry_b;
    end
  end

  // sample resolve into the multiplicands
  assign sample_i = sample_resolve(sum_b, carry_b);
  assign sample_q = sample_resolve(sum_a, carry_a);

  // output, which also holds y_prev
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else if (hold) begin
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else if (phase[5]) begin
      out_i <= out_i_next;
      out_q <= out_q_next;
    end
  end

  // coefficient scaled by 2^m, with the m low bits set
  // w - (g >>> m) is then (w * 2^m + 2^m - 1 - g) >>> m, which needs one carry-propagate add
  assign row_source = phase[4] ? w_i : w_q;
  assign row_scaled = ({{25{row_source[15]}}, row_source} << step) | ~({41{1'b1}} << step);
  assign high_source = phase[5] ? w_i : w_q;
  assign high_scaled = {{25{high_source[15]}}, high_source} << step;

  // low part of the row joins tree a in both gradient steps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_row <= 25'd0;
    end else if (!(phase[4] || phase[5])) begin
      coefficient_row <= 25'd0;
    end else begin
      coefficient_row <= row_scaled[24:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_high_early <= 17'd0;
    end else begin
      scaled_high_early <= high_scaled[40:24];
    end
  end

  // difference resolve, low half and both high candidates
  assign difference_sum = sum_a[26:0] ^ carry_a[26:0] ^ sum_b[26:0];
  assign difference_carry_vector = majority({3'd0, sum_a[26:0]}, {3'd0, carry_a[26:0]}, {3'd0, sum_b[26:0]});
  assign difference_sum_final = difference_sum ^ difference_carry_vector ^ carry_b[26:0];
  assign difference_carry_final = majority({3'd0, difference_sum}, {3'd0, difference_carry_vector}, {3'd0, carry_b[26:0]});
  assign difference_low_next = split_add({3'd0, difference_sum_final[12:0]}, {3'd0, difference_carry_final[12:0]}, 1'b0);
  assign high_zero_next = split_add({2'd0, difference_sum_final[26:13]}, {2'd0, difference_carry_final[26:13]}, 1'b0);
  assign high_one_next = split_add({2'd0, difference_sum_final[26:13]}, {2'd0, difference_carry_final[26:13]}, 1'b1);

  // since |g| < 2^24, the high part of w * 2^m moves by at most one, in the direction that bit 24 of the row allows
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_low       <= 13'd0;
      difference_carry     <= 1'b0;
      difference_high_zero <= 12'd0;
      difference_high_one  <= 12'd0;
      high_step_zero       <= 1'b0;
      high_step_one        <= 1'b0;
      scaled_high          <= 16'd0;
      scaled_high_step     <= 16'd0;
      gradient_zero        <= 1'b0;
    end else begin
      difference_low       <= difference_low_next[12:0];
      difference_carry     <= difference_low_next[13];
      difference_high_zero <= high_zero_next[11:0];
      difference_high_one  <= high_one_next[11:0];
      high_step_zero       <= high_zero_next[13] | high_zero_next[12];
      high_step_one        <= high_one_next[13] | high_one_next[12];
      scaled_high          <= scaled_high_early[16:1];
      scaled_high_step     <= scaled_high_early[0] ? scaled_high_early[16:1] + 16'd1 : scaled_high_early[16:1] - 16'd1;
      gradient_zero        <= ~continuing;
    end
  end

  // update
  assign scaled_zero = {high_step_zero ? scaled_high_step : scaled_high, difference_high_zero, difference_low};
  assign scaled_one = {high_step_one ? scaled_high_step : scaled_high, difference_high_one, difference_low};

  // overflow of either candidate, so the carry waits only at the last select
  assign overflow_zero = |((scaled_zero[39:15] ^ scaled_zero[40:16]) & update_window);
  assign overflow_one = |((scaled_one[39:15] ^ scaled_one[40:16]) & update_window);
  assign scaled_update = difference_carry ? scaled_one : scaled_zero;
  assign update_overflow = difference_carry ? overflow_one : overflow_zero;
  assign update_shifted = scaled_update >> step;

  // no update on a restart
  assign update_next = gradient_zero ? (phase[8] ? w_q : w_i)
                     : update_overflow ? {scaled_update[40], {15{~scaled_update[40]}}}
                     : update_shifted[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 16'd0;
    end else begin
      update <= update_next;
    end
  end

  // coefficient
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_i <= 16'd0;
      w_q <= 16'd0;
    end else if (hold) begin
      w_i <= 16'd0;
      w_q <= 16'd0;
    end else begin
      w_i <= w_i_next;
      w_q <= w_q_next;
    end
  end

endmodule
