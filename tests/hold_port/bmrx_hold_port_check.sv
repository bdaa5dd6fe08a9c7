// Checker bound into the cache unit of release 3.2 (RTL only). The interface specification,
// section "Where requests meet": with CACHE_HOLD at 1 a write-back writes nothing, and in that
// cycle the cache port serves a seed read or an APB cache access as if no write-back were
// requested. From the bench the APB request's arrival at the port is known only within the
// crossing's bracket, so this checker looks at the unit's own ports: an APB cache command that
// waits in the cycle of a held write-back, with no seed read or clear ahead of it, is done in the
// next cycle. It counts those cycles and fails a run that had none.
module bmrx_hold_port_check (
  input logic clk,
  input logic rst,
  input logic clearing,
  input logic wb_req,
  input logic wb_hold,
  input logic seed_req,
  input logic seed_grant,
  input logic apb_req,
  input logic apb_done
);
  int met = 0, seeds = 0, misses = 0;
  bit due = 0, seed_due = 0;

  always @(posedge clk) begin
    if (due && apb_done !== 1'b1) begin
      misses++;
      $display("ERROR at %0t: an APB cache command beside a held write-back was not served in that cycle", $time);
    end
    due = 0;
    if (rst === 1'b0 && clearing === 1'b0 && wb_req === 1'b1 && wb_hold === 1'b1) begin
      if (seed_req === 1'b1) begin
        seeds++;
        if (seed_grant !== 1'b1)
          $display("ERROR at %0t: a seed read beside a held write-back was not granted", $time);
      end else if (apb_req === 1'b1 && apb_done === 1'b0) begin
        met++;
        due = 1;
      end
    end
  end

  final begin
    $display("HOLD PORT %0d APB commands beside a held write-back, %0d seed reads, %0d not served", met, seeds, misses);
    if (met == 0) $display("ERROR: no APB cache command met a held write-back, so the run shows nothing");
  end
endmodule

bind bmrx_cache bmrx_hold_port_check u_hold_port_check (.*);
