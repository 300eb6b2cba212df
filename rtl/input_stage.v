module input_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        hold,
  input  wire [11:0] in_i,
  input  wire [11:0] in_q,
  output reg         out_valid,
  output reg  [11:0] out_i,
  output reg  [11:0] out_q,
  output reg         strobe_error,
  output reg         clipped
);

  localparam SLOT = 3'd6;

  reg        pin_valid;
  reg [11:0] pin_i;
  reg [11:0] pin_q;
  reg        delay_valid;
  reg [11:0] delay_i;
  reg [11:0] delay_q;
  reg        started;
  reg [2:0]  gap;

  wire early;
  wire missing;
  wire full_scale;

  // pin registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_i     <= 12'd0;
      pin_q     <= 12'd0;
    end else begin
      pin_valid <= in_valid;
      pin_i     <= in_i;
      pin_q     <= in_q;
    end
  end

  // strobe check
  assign early   = pin_valid & started & (gap < SLOT);
  assign missing = ~pin_valid & started & (gap == SLOT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      gap          <= 3'd0;
      strobe_error <= 1'b0;
    end else begin
      strobe_error <= early | missing;
      if (pin_valid) begin
        started <= 1'b1;
        gap     <= 3'd1;
      end else if (missing) begin
        started <= 1'b0;
      end else if (started) begin
        gap <= gap + 3'd1;
      end
    end
  end

  // the error pulse restarts the data path one cycle ahead of the
  // sample that opens the new stream, so the sample waits one stage
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_i     <= 12'd0;
      delay_q     <= 12'd0;
      out_valid   <= 1'b0;
      out_i       <= 12'd0;
      out_q       <= 12'd0;
    end else begin
      delay_valid <= pin_valid;
      delay_i     <= pin_i;
      delay_q     <= pin_q;
      out_valid   <= delay_valid;
      out_i       <= delay_i;
      out_q       <= delay_q;
    end
  end

  // full-scale sample, counted only when the data path takes it
  assign full_scale = out_i == 12'h800 | out_i == 12'h7ff | out_q == 12'h800 | out_q == 12'h7ff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clipped <= 1'b0;
    else
      clipped <= out_valid & ~hold & full_scale;
  end

endmodule
