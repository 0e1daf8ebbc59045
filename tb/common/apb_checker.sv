`timescale 1ns/1ps

module apb_checker #(
  parameter int ADDR_WIDTH = 12
) (
  input logic                  pclk,
  input logic                  presetn,
  input logic                  psel,
  input logic                  penable,
  input logic                  pwrite,
  input logic [ADDR_WIDTH-1:0] paddr,
  input logic [31:0]           pwdata,
  input logic [31:0]           prdata,
  input logic                  pready,
  input logic                  pslverr
);

  // SETUP IS FOLLOWED BY ACCESS
  property setup_then_access;
    @(posedge pclk) disable iff (!presetn)
      psel && !penable |=> psel && penable;
  endproperty
  assert property (setup_then_access)
    else $error("apb: setup phase not followed by an access phase");

  // ENABLE ONLY WITH SELECT
  property enable_with_select;
    @(posedge pclk) disable iff (!presetn)
      penable |-> psel;
  endproperty
  assert property (enable_with_select)
    else $error("apb: penable without psel");

  // REQUEST HOLDS THROUGH WAIT STATES
  property request_held;
    @(posedge pclk) disable iff (!presetn)
      psel && penable && !pready |=> psel && penable && $stable({paddr, pwrite, pwdata});
  endproperty
  assert property (request_held)
    else $error("apb: request changed during a wait state");

  // ACCESS ENDS WITH READY
  property access_ends;
    @(posedge pclk) disable iff (!presetn)
      psel && penable && pready |=> !penable;
  endproperty
  assert property (access_ends)
    else $error("apb: penable held after the transfer ended");

  // NO UNKNOWN RESPONSE
  property ready_known;
    @(posedge pclk) disable iff (!presetn)
      psel && penable |-> !$isunknown(pready);
  endproperty
  assert property (ready_known)
    else $error("apb: pready is unknown in an access phase");

  property response_known;
    @(posedge pclk) disable iff (!presetn)
      psel && penable && pready |-> !$isunknown(pslverr) && (pwrite || pslverr || !$isunknown(prdata));
  endproperty
  assert property (response_known)
    else $error("apb: response is unknown at the end of a transfer");

endmodule
