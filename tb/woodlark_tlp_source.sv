// TLP receive driver: offers queued TLPs, lets posted ones pass a blocked non-posted one
`timescale 1ns/1ps

module woodlark_tlp_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic         sop,
  output logic         eop,
  output logic [127:0] hdr,
  output logic [255:0] data,
  output logic [7:0]   dwen,
  input  logic         np_ready,
  input  logic         links_up
);
  import woodlark_tb_pkg::*;
  import woodlark_ref_pkg::*;

  woodlark_ref_model model;

  tlp_item queue[$];
  tlp_item current;
  int current_index;
  int beat;
  bit started;

  // Knobs
  int gap_permille = 0;
  int bubble_permille = 0;
  bit idle_noise = 0;
  bit hold = 0;
  bit check_posted_flow = 0;
  bit [255:0] idle_data = '0;

  // Statistics
  longint beats_taken = 0;
  longint posted_beats_taken = 0;
  longint cycles = 0;
  longint refused_posted = 0;
  longint last_taken_cycle = 0;
  longint non_posted_taken = 0;
  longint np_take_cycles[$];
  longint last_np_cycle = -1;
  int np_in_row = 0;
  real sop_taken_time = 0;
  int links_up_cycles = 0;
  longint cycles_since_full = 1 << 30;
  bit refusal_reported = 0;

  bit offered_non_posted;
  bit offered_sop;

  initial begin
    valid = 0;
    sop = 0;
    eop = 0;
    hdr = '0;
    data = '0;
    dwen = '0;
    current = null;
    started = 0;
    beat = 0;
    offered_non_posted = 0;
    offered_sop = 0;
  end

  function automatic int pick();
    for (int i = 0; i < queue.size(); i++) begin
      if (!queue[i].non_posted || np_ready) return i;
      for (int j = i + 1; j < queue.size(); j++) if (!queue[j].non_posted) return j;
      return -1;
    end
    return -1;
  endfunction

  function automatic int posted_queued();
    int count = 0;
    foreach (queue[i]) if (!queue[i].non_posted) count++;
    return count;
  endfunction

  function automatic bit busy();
    return queue.size() != 0;
  endfunction

  function automatic void push(tlp_item item);
    queue.push_back(item);
  endfunction

  // Taken beats: valid, ready and rst_n before the edge
  always @(posedge clk) begin
    cycles++;
    links_up_cycles = links_up ? links_up_cycles + 1 : 0;
    if (!rst_n) begin
      started = 0;
      beat = 0;
      current = null;
    end else if (valid && ready) begin
      if (sop && offered_non_posted && !np_ready)
        fail("bench rule: a non-posted TLP started while tlp_rx_np_ready was low");
      beats_taken++;
      if (!current.non_posted) posted_beats_taken++;
      last_taken_cycle = cycles;
      // The flag for cycle n + 2 cannot yet reflect a non-posted TLP taken in cycle n, so at most
      // two start back to back
      if (sop && current.non_posted) begin
        np_in_row = last_np_cycle == cycles - 1 ? np_in_row + 1 : 1;
        if (np_in_row > 2) fail("three non-posted TLPs started in consecutive cycles");
        last_np_cycle = cycles;
        non_posted_taken++;
        np_take_cycles.push_back(cycles);
      end
      if (sop) begin
        sop_taken_time = $realtime;
        current.sop_cycle = cycles;
        // The bridge may issue a line before the eop, and the bench knows the whole TLP
        model.accept(current);
        if (trace) $display("[%0.1f] rx take %s hdr %h beats %0d", $realtime, current.name, current.hdr, current.data.size());
      end
      foreach (current.line_start_beats[i]) if (current.line_start_beats[i] == beat) model.line_taken(1);
      started = 1;
      if (eop) begin
        current.eop_cycle = cycles;
        foreach (queue[i])
          if (queue[i] == current) begin
            queue.delete(i);
            break;
          end
        current = null;
        started = 0;
        beat = 0;
      end else begin
        beat++;
      end
    end else if (valid && !ready && check_posted_flow && !offered_non_posted && links_up_cycles > 16) begin
      refused_posted++;
      // One failure for each stall, so that a stall does not end the run
      if (cycles_since_full != 0 && !refusal_reported) begin
        fail($sformatf("posted beat refused with %0d of %0d write ring entries held, %s", model.ring_held(), TRACKER_DEPTH,
                       cycles_since_full >= 1 << 30 ? "the ring not yet full in this run" :
                       $sformatf("%0d cycles after the ring was last full", cycles_since_full)));
        refusal_reported = 1;
      end
    end
    if (valid && ready) refusal_reported = 0;
  end

  // Cycles since the write ring was last full, as counted at the ports
  always @(negedge clk) begin
    if (model != null) cycles_since_full = model.ring_held() >= TRACKER_DEPTH ? 0 : cycles_since_full + 1;
  end

  // Next beat, decided mid-cycle from the registered ready and np_ready
  always @(negedge clk) begin
    bit offer;
    offer = 0;
    if (!started) begin
      int index;
      // A posted sop stays offered until taken, a non-posted one only while np_ready is high
      bit holding;
      holding = current != null;
      if (holding) holding = !current.non_posted;
      if (holding && valid) begin
        offer = 1;
      end else begin
        current = null;
        index = hold || chance(gap_permille) ? -1 : pick();
        if (index >= 0) begin
          current = queue[index];
          beat = 0;
          offer = 1;
        end
      end
    end else begin
      offer = !chance(bubble_permille);
    end

    if (offer) begin
      valid <= 1;
      sop <= beat == 0;
      eop <= beat == current.data.size() - 1;
      hdr <= beat == 0 || steady_header ? current.hdr : (idle_noise ? {rand64(), rand64()} : current.hdr);
      data <= current.data[beat];
      dwen <= current.dwen[beat];
      offered_non_posted = current.non_posted;
      offered_sop = beat == 0;
    end else begin
      valid <= 0;
      sop <= idle_noise ? rand32() : 0;
      eop <= idle_noise ? rand32() : 0;
      hdr <= idle_noise ? {rand64(), rand64()} : '0;
      data <= idle_noise ? rand256() : idle_data;
      dwen <= idle_noise ? 8'(rand32()) : '0;
      offered_non_posted = 0;
      offered_sop = 0;
    end
  end

endmodule
