// The most bursts that the marker queue and the most codes that the code queue hold at once, with the
// cycle of each start push after its slot's wake and of each end-word read after the end word's own
// timer cycle, which the east port gives as eq_burst_end's cycle less D_ACTIVE + 7. Each stretch
// between core resets gets a line. The checker fails on a marker queue that holds more bursts than it
// has entries, and on a run that never holds more than 8, which shows nothing of the deeper queue.
module bmrx_queue_depth_check (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       tag_wake,
  input int         marker_entries,
  input logic [4:0] marker_count,
  input logic [3:0] marker_head,
  input logic [3:0] marker_tail,
  input logic [5:0] code_count,
  input logic [7:0] delay_active,
  input logic       eq_burst_end
);
  timeunit 1ns;
  timeprecision 1fs;

  longint rel = -1, timer = -1, cycle, wake = -1;
  logic [3:0] head_seen = '0, tail_seen = '0;
  logic [7:0] delay_seen = '0;
  longint reads[$];
  int markers_most = 0, over = 0;

  // figures of the stretch since the last core reset
  int markers = 0, codes = 0, bursts = 0;
  longint push_first, push_last, read_first, read_last;

  function automatic void widen(ref longint first, ref longint last, input longint value);
    if (first < 0 || value < first) first = value;
    if (last < 0 || value > last) last = value;
  endfunction

  function automatic void report();
    if (bursts > 0)
      $display("QUEUE DEPTH D_ACTIVE %0d: markers %0d of %0d, codes %0d; start push at W + %0d to W + %0d, end read at n_end + %0d to n_end + %0d, %0d bursts",
               delay_seen, markers, marker_entries, codes, push_first, push_last, read_first, read_last, bursts);
    markers = 0;
    codes = 0;
    bursts = 0;
    push_first = -1;
    push_last = -1;
    read_first = -1;
    read_last = -1;
  endfunction

  initial report();

  // values of the cycle that this edge ends; a register that changes at an edge moved in the cycle before
  always @(posedge clk_core) begin
    cycle = timer;
    if (rst_core_n !== 1'b1) rel = -1;
    else rel = rel + 1;
    timer = (rel >= 1) ? rel - 1 : -1;

    if (rst_core_n !== 1'b1 || $isunknown({marker_count, marker_head, marker_tail, code_count})) begin
      if (bursts > 0) report();
      head_seen = '0;
      tail_seen = '0;
      wake = -1;
      reads.delete();
    end else begin
      if (tag_wake === 1'b1) wake = cycle;
      if (marker_tail != tail_seen) begin
        if (wake >= 0) widen(push_first, push_last, cycle - 1 - wake);
        tail_seen = marker_tail;
      end
      if (marker_head != head_seen) begin
        reads.push_back(cycle - 1);
        head_seen = marker_head;
      end
      if (eq_burst_end === 1'b1 && reads.size() > 0) begin
        widen(read_first, read_last, reads.pop_front() - (cycle - longint'(delay_active) - 7));
        delay_seen = delay_active;
        bursts++;
      end
      if (int'(marker_count) > markers) markers = int'(marker_count);
      if (int'(marker_count) > markers_most) markers_most = int'(marker_count);
      if (int'(code_count) > codes) codes = int'(code_count);
      if (int'(marker_count) > marker_entries) begin
        over++;
        if (over == 1)
          $display("ERROR at %0.3f ns: the marker queue holds %0d bursts in cycle %0d, more than its %0d entries",
                   $realtime, marker_count, cycle, marker_entries);
      end
    end
  end

  final begin
    report();
    $display("QUEUE DEPTH most %0d bursts in a marker queue of %0d entries, %0d cycles over them", markers_most,
             marker_entries, over);
    if (markers_most <= 8) $display("ERROR: the marker queue never held more than 8 bursts, so the run shows nothing");
  end
endmodule

bind bmrx bmrx_queue_depth_check u_queue_depth_check (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .tag_wake       (tag_wake),
  .marker_entries ($bits(u_back.u_replay.u_markers.end_known)),
  .marker_count   (u_back.u_replay.u_markers.count),
  .marker_head    (u_back.u_replay.u_markers.head),
  .marker_tail    (u_back.u_replay.u_markers.tail),
  .code_count     (u_back.u_codeq.count),
  .delay_active   (u_back.delay_active),
  .eq_burst_end   (eq_burst_end)
);
