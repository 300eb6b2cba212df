module mbist_collar #(
  parameter GROUP = 0,
  parameter RELAY = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        enable,
  input  wire        write,
  input  wire [5:0]  address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask,
  output wire [63:0] read_data,

  input  wire        bist_active,
  input  wire        bist_enable,
  input  wire        bist_clear,
  input  wire [1:0]  bist_group,
  input  wire        bist_memory_enable,
  input  wire        bist_write,
  input  wire [5:0]  bist_address,
  input  wire        bist_value,

  output reg         fail,
  output reg  [5:0]  first_address
);

  localparam WIDTH = 13;

  wire             bist_clk;
  wire [WIDTH-1:0] bus;
  wire [WIDTH-1:0] last_input;
  wire             last_active;

  // bus fields from the top bit down
  assign bus = {bist_enable, bist_clear, bist_group, bist_memory_enable, bist_write, bist_address, bist_value};

  // relay stage for collars far from the controller
  generate
    if (RELAY) begin : gen_relay
      reg             active_relay;
      reg [WIDTH-1:0] relay;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          active_relay <= 1'b0;
        else
          active_relay <= bist_active;
      end

      always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n)
          relay <= {WIDTH{1'b0}};
        else
          relay <= bus;
      end

      assign last_input  = relay;
      assign last_active = active_relay;
    end else begin : gen_direct
      assign last_input  = bus;
      assign last_active = bist_active;
    end
  endgenerate

  // the activity flag runs ungated and opens the gate for the bus
  // registers, so work on the bus must follow its rise by two cycles
  reg active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active <= 1'b0;
    else
      active <= last_active;
  end

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // macro pin registers
  reg       pin_enable;
  reg       pin_clear;
  reg       pin_memory_enable;
  reg       pin_write;
  reg [5:0] pin_address;
  reg       pin_value;

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable        <= 1'b0;
      pin_clear         <= 1'b0;
      pin_memory_enable <= 1'b0;
      pin_write         <= 1'b0;
      pin_address       <= 6'd0;
      pin_value         <= 1'b0;
    end else begin
      pin_enable        <= last_input[12];
      pin_clear         <= last_input[11];
      pin_memory_enable <= last_input[8] & (last_input[10:9] == GROUP);
      pin_write         <= last_input[7];
      pin_address       <= last_input[6:1];
      pin_value         <= last_input[0];
    end
  end

  sram_64x64 u_sram (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .write              (write),
    .address            (address),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .read_data          (read_data),
    .bist_enable        (pin_enable),
    .bist_memory_enable (pin_memory_enable),
    .bist_write         (pin_write),
    .bist_address       (pin_address),
    .bist_write_data    ({64{pin_value}}),
    .bist_write_mask    ({64{1'b1}})
  );

  // compare two cycles after the read
  reg       compare_1;
  reg       expected_1;
  reg [5:0] address_1;
  reg       compare_2;
  reg       expected_2;
  reg [5:0] address_2;
  wire      mismatch;

  assign mismatch = |(read_data ^ {64{expected_2}});

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_1     <= 1'b0;
      expected_1    <= 1'b0;
      address_1     <= 6'd0;
      compare_2     <= 1'b0;
      expected_2    <= 1'b0;
      address_2     <= 6'd0;
    end else begin
      compare_1  <= pin_memory_enable & ~pin_write;
      expected_1 <= pin_value;
      address_1  <= pin_address;
      compare_2  <= compare_1;
      expected_2 <= expected_1;
      address_2  <= address_1;
    end
  end

  // A core reset leaves the results as they are, because the TAP may be capturing them at that
  // moment. The TAP reads them only after a whole run, and a start clears them.
  always @(posedge bist_clk) begin
    if (pin_clear) begin
      fail          <= 1'b0;
      first_address <= 6'd0;
    end else if (compare_2 && mismatch && !fail) begin
      fail          <= 1'b1;
      first_address <= address_2;
    end
  end

  // no access within two cycles of a change of the test enable
  reg [1:0] access_history;
  reg [1:0] edge_history;
  reg       enable_before;
  wire      access_now;
  wire      edge_now;

  assign access_now = enable | pin_memory_enable;
  assign edge_now   = pin_enable ^ enable_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_before  <= 1'b0;
      access_history <= 2'd0;
      edge_history   <= 2'd0;
    end else begin
      enable_before  <= pin_enable;
      access_history <= {access_history[0], access_now};
      edge_history   <= {edge_history[0], edge_now};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(edge_now && (access_now || access_history != 2'd0)));
      assert (!(access_now && edge_history != 2'd0));
    end
  end

endmodule
