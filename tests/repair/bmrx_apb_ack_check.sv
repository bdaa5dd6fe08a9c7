// The pclk half captures ack_rdata and ack_error as qualified data, so they must hold still from the
// acknowledge toggle until the pclk half has taken it. A two-state simulation cannot show a capture
// while they change, so this checker fails on the change itself, and on a run in which no core-half
// reset met an acknowledge on its way.
module bmrx_apb_ack_check (
  input logic        clk_core,
  input logic        rst_apb_core,
  input logic        rst_core_core,
  input logic        rst_pclk_half,
  input logic        ack,
  input logic        ack_seen,
  input logic [31:0] ack_rdata,
  input logic        ack_error
);
  timeunit 1ns;
  timeprecision 1fs;

  int met = 0, changes = 0;
  bit on_way = 0, meeting = 0;
  logic [32:0] held = '0;

  // values before the edge; the change is seen at the next edge
  always @(posedge clk_core) begin
    if (on_way && {ack_error, ack_rdata} !== held) begin
      changes++;
      $display("ERROR at %0.3f ns: u_apb.ack_rdata or u_apb.ack_error changed from %h to %h while an acknowledge was on its way",
               $realtime, held, {ack_error, ack_rdata});
    end
    on_way = rst_pclk_half === 1'b0 && !$isunknown({ack, ack_seen}) && ack !== ack_seen;
    if (on_way && (rst_apb_core === 1'b1 || rst_core_core === 1'b1)) begin
      if (!meeting) met++;
      meeting = 1;
    end else begin
      meeting = 0;
    end
    held = {ack_error, ack_rdata};
  end

  final begin
    $display("APB ACK %0d resets met an acknowledge on its way, %0d response changes while one was", met, changes);
    if (met == 0) $display("ERROR: no reset met an acknowledge on its way, so the run shows nothing");
  end
endmodule

bind bmrx_apb bmrx_apb_ack_check u_ack_check (.*);
