`timescale 1ns/1ps

module stream_checker #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  // VALID HOLDS UNTIL TAKEN
  property valid_held;
    @(posedge clk) disable iff (!rst_n)
      valid && !ready |=> valid;
  endproperty
  assert property (valid_held)
    else $error("stream: valid fell without a transfer");

  // PAYLOAD HOLDS UNTIL TAKEN
  property payload_held;
    @(posedge clk) disable iff (!rst_n)
      valid && !ready |=> $stable(payload);
  endproperty
  assert property (payload_held)
    else $error("stream: payload changed while valid and not ready");

  // NO UNKNOWN HANDSHAKE
  property valid_known;
    @(posedge clk) disable iff (!rst_n)
      !$isunknown(valid);
  endproperty
  assert property (valid_known)
    else $error("stream: valid is unknown");

  property payload_known;
    @(posedge clk) disable iff (!rst_n)
      valid |-> !$isunknown(payload);
  endproperty
  assert property (payload_known)
    else $error("stream: payload is unknown while valid");

endmodule
