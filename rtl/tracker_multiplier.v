module tracker_multiplier #(
  parameter WIDTH = 32
) (
  input  wire [15:0]      multiplicand,
  input  wire [5:0]       single,
  input  wire [5:0]       double,
  input  wire [5:0]       negative,
  input  wire             round,
  input  wire [WIDTH-1:0] addend,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  // sum + carry = multiplicand * (sum of the signed radix-4 digits) + round * 2^11 + addend, modulo 2^WIDTH
  localparam        DIGITS      = 6;
  localparam [63:0] SIGN_OFFSET = 64'd0 - (64'd1365 << 16);

  wire [16:0]      single_multiple;
  wire [16:0]      double_multiple;
  wire [WIDTH-1:0] row [0:DIGITS];
  wire [11:0]      negatives;

  assign single_multiple = {multiplicand[15], multiplicand};
  assign double_multiple = {multiplicand, 1'b0};

  // radix-4 partial products
  genvar k;
  generate
    for (k = 0; k < DIGITS; k = k + 1) begin : gen_digit
      wire [16:0] magnitude;
      wire [16:0] partial;
      wire [31:0] aligned;

      assign magnitude = ({17{single[k]}} & single_multiple) | ({17{double[k]}} & double_multiple);
      assign partial   = magnitude ^ {17{negative[k]}};

      // sign bit inverted, its weight moves into the offset row
      assign aligned            = {15'd0, ~partial[16], partial[15:0]} << (2 * k);
      assign row[k]             = aligned[WIDTH-1:0];
      assign negatives[2*k]     = negative[k];
      assign negatives[2*k+1]   = 1'b0;
    end
  endgenerate

  // offset row: sign weights, negation carries and rounding bit
  assign row[DIGITS] = SIGN_OFFSET[WIDTH-1:0] | {{(WIDTH-12){1'b0}}, negatives} | ({{(WIDTH-1){1'b0}}, round} << 11);

  // reduction tree, eight rows to two
  wire [WIDTH-1:0] level1 [0:3];
  wire [WIDTH-1:0] level2 [0:3];
  wire [WIDTH-1:0] level3 [0:1];

  carry_save_adder #(.WIDTH(WIDTH)) u_level1_0 (.a(row[0]), .b(row[1]), .c(row[2]), .sum(level1[0]), .carry(level1[1]));
  carry_save_adder #(.WIDTH(WIDTH)) u_level1_1 (.a(row[3]), .b(row[4]), .c(row[5]), .sum(level1[2]), .carry(level1[3]));

  carry_save_adder #(.WIDTH(WIDTH)) u_level2_0 (.a(level1[0]), .b(level1[1]), .c(level1[2]), .sum(level2[0]), .carry(level2[1]));
  carry_save_adder #(.WIDTH(WIDTH)) u_level2_1 (.a(level1[3]), .b(row[DIGITS]), .c(addend), .sum(level2[2]), .carry(level2[3]));

  carry_save_adder #(.WIDTH(WIDTH)) u_level3 (.a(level2[0]), .b(level2[1]), .c(level2[2]), .sum(level3[0]), .carry(level3[1]));

  carry_save_adder #(.WIDTH(WIDTH)) u_level4 (.a(level3[0]), .b(level3[1]), .c(level2[3]), .sum(sum), .carry(carry));

endmodule
