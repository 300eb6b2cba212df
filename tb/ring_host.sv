`timescale 1ns/1ps

module ring_host (
  input  logic       clock,
  output logic       tx_valid,
  output logic [7:0] tx_data,
  input  logic       rx_valid,
  input  logic [7:0] rx_data
);

  typedef struct {
    int length;
    logic [63:0] bytes;
    longint cycle;
  } packet_t;

  packet_t replies [$];
  longint cycle = 0;
  logic [63:0] gathering = '0;
  int gathered = 0;
  longint gather_start = 0;

  // time of the clock edge after which the last packet sent began
  realtime first_edge = 0.0;

  initial begin
    tx_valid = 1'b0;
    tx_data = 8'h00;
  end

  always @(posedge clock)
    cycle <= cycle + 1;

  // replies are taken on the falling edge, away from the forwarding node's edge
  always @(negedge clock) begin
    if (rx_valid === 1'b1) begin
      if (gathered == 0) begin
        gather_start = cycle;
        gathering = '0;
      end
      if (gathered < 8)
        gathering[8*gathered +: 8] = rx_data;
      gathered = gathered + 1;
    end else if (gathered != 0) begin
      packet_t reply;
      reply.length = gathered;
      reply.bytes = gathering;
      reply.cycle = gather_start;
      replies.push_back(reply);
      gathered = 0;
    end
  end

  // Sends up to eight bytes, byte 0 first, then gap idle cycles. Inputs change 1 ns after the edge
  // because a blocking write on the edge itself would race the node that samples them.
  task automatic send(input int length, input logic [63:0] bytes, input int gap = 1);
    for (int i = 0; i < length; i++) begin
      @(posedge clock);
      if (i == 0)
        first_edge = $realtime;
      #1.0;
      tx_valid = 1'b1;
      tx_data = bytes[8*i +: 8];
    end
    for (int i = 0; i < gap; i++) begin
      @(posedge clock);
      #1.0;
      tx_valid = 1'b0;
      tx_data = 8'($urandom);
    end
  endtask

  task automatic request(input logic [7:0] hops, input logic write, input logic [7:0] address,
                         input logic [7:0] data, input int gap = 1);
    send(5, {24'h0, 8'h00, data, address, 7'd0, write, hops}, gap);
  endtask

  // the next reply, or ok = 0 after the time-out
  task automatic next_reply(output int length, output logic [63:0] bytes, output logic ok, input int timeout = 64);
    packet_t reply;
    ok = 1'b0;
    length = 0;
    bytes = '0;
    for (int i = 0; i < timeout && replies.size() == 0; i++)
      @(negedge clock);
    if (replies.size() != 0) begin
      reply = replies.pop_front();
      ok = 1'b1;
      length = reply.length;
      bytes = reply.bytes;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  function automatic int waiting();
    return replies.size();
  endfunction

  function automatic void forget();
    replies.delete();
  endfunction

endmodule
