`timescale 1ns/1ps

module latency_netlist_tb;

  localparam int READ_BOUND = 5;      // address at the SRAM pins to the selector register
  localparam int DECISION_BOUND = 1;  // compare inputs registered to the decision registered
  localparam int GUARD = 4;
  localparam int KEPT = 16;           // reads kept for matching, in cycles
  localparam int ROOM = 16;           // free egress beats that let a read go
  localparam logic [1:0] DRAINING = 2'd1;

  ranchi_mta_tb bench ();

  `include "latency_probes.svh"

  // READS AT THE SRAM PINS
  typedef struct {
    longint      cycle;
    logic [10:0] address;
    logic [65:0] even;
    logic [65:0] odd;
  } read_t;

  read_t       reads [$];
  longint      cycle = 0;
  bit          read_on [2] = '{0, 0};
  logic [10:0] read_address [2];
  int          read_mismatches = 0;
  int          matched_even = 0;
  int          matched_odd = 0;
  int          unmatched = 0;
  int          even_min = 1000;
  int          even_max = -1;
  int          odd_min = 1000;
  int          odd_max = -1;

  function automatic void pins(input int path, output bit enable, output bit write, output logic [10:0] address,
                               output logic [155:0] data);
    int first = 4 * path;
    enable = sram_enable[first];
    write = sram_write[first];
    address = sram_address[first];
    data = {sram_data[first + 3], sram_data[first + 2], sram_data[first + 1], sram_data[first]};
    if (sram_enable[first + 3] !== enable || sram_address[first + 3] !== address) read_mismatches++;
  endfunction

  function automatic void match_block(input logic [9:0] position, input logic [65:0] block);
    int found = -1;
    int latency;
    for (int k = reads.size() - 1; k >= 0; k--) begin
      if (reads[k].address[8:0] == position[9:1] && (position[0] ? reads[k].odd : reads[k].even) === block) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      unmatched++;
      return;
    end
    latency = int'(cycle - reads[found].cycle);
    if (position[0]) begin
      matched_odd++;
      if (latency < odd_min) odd_min = latency;
      if (latency > odd_max) odd_max = latency;
    end else begin
      matched_even++;
      if (latency < even_min) even_min = latency;
      if (latency > even_max) even_max = latency;
    end
  endfunction

  // ALIGNER DECISION
  // The egress room and the forced-switch drain are taken from the registers
  // that the aligner's inputs decode, because the netlist keeps no name for
  // those nets.
  logic [1:0][24:0] distance_before;
  logic [24:0]      pointer_before;
  bit               decision_open = 0;
  longint           decision_from;
  int               decisions = 0;
  int               decision_max = -1;
  int               decision_min = 1000;

  function automatic void follow_decision();
    logic [1:0][24:0] distance_now;
    bit               room;
    bit               pause;
    bit               free;
    int               other;

    distance_now = distance;
    room = (egress_free >= 6'(ROOM));
    pause = (selector_state == DRAINING);
    if (!bench.core_rst_n) begin
      decision_open = 0;
    end else begin
      if (decision_open && read_pointer != pointer_before) begin
        decision_open = 0;
        decisions++;
        if (int'(cycle - decision_from) > decision_max) decision_max = int'(cycle - decision_from);
        if (int'(cycle - decision_from) < decision_min) decision_min = int'(cycle - decision_from);
      end
      for (int p = 0; p < 2; p++) begin
        other = 1 - p;
        free = room && !pause && (!usable[other] || $signed(distance_now[other]) > GUARD);
        if (!decision_open && &usable && free && $signed(distance_before[p]) <= GUARD &&
            $signed(distance_now[p]) == GUARD + 1) begin
          decision_open = 1;
          decision_from = cycle;
        end
      end
    end
    distance_before = distance_now;
    pointer_before = read_pointer;
  endfunction

  // The netlist has no delays, so every register has settled by the falling
  // edge, and each sample there belongs to the cycle that the next rising
  // edge ends.
  always @(negedge core_clock) begin
    bit           enable;
    bit           write;
    logic [10:0]  address;
    logic [155:0] data;
    read_t        read;

    cycle++;
    if (!bench.core_rst_n) begin
      reads.delete();
      read_on = '{0, 0};
    end else begin
      for (int p = 0; p < 2; p++) begin
        pins(p, enable, write, address, data);
        if (read_on[p]) begin
          read.cycle = cycle - 1;
          read.address = read_address[p];
          read.even = data[65:0];
          read.odd = data[131:66];
          reads.push_back(read);
        end
        read_on[p] = enable && !write;
        read_address[p] = address;
      end
      while (reads.size() > 0 && cycle - reads[0].cycle > KEPT) void'(reads.pop_front());

      if (sel_valid === 1'b1) match_block(sel_position, sel_block);
    end
    follow_decision();
  end

  // VERDICT
  final begin
    string why [$];
    $display("FIGURE read_to_selector_even_cycles %0d", even_max);
    $display("FIGURE read_to_selector_odd_cycles %0d", odd_max);
    $display("FIGURE aligner_decision_cycles %0d", decision_max);
    $display("LATENCY NETLIST %0d even and %0d odd blocks matched to their reads (%0d to %0d and %0d to %0d cycles), %0d not matched",
             matched_even, matched_odd, even_min, even_max, odd_min, odd_max, unmatched);
    $display("LATENCY NETLIST %0d decisions after a path became serving (%0d to %0d cycles), %0d core cycles",
             decisions, decision_min, decision_max, cycle);
    if (!bench.bench_done) why.push_back("the bench run did not pass");
    if (read_mismatches > 0) why.push_back($sformatf("%0d cycles with the SRAMs of a buffer on different pins", read_mismatches));
    if (matched_even == 0 || matched_odd == 0) why.push_back("no block in the selector register was matched to a read");
    if (unmatched > 0) why.push_back($sformatf("%0d blocks in the selector register match no read", unmatched));
    if (even_max > READ_BOUND || odd_max > READ_BOUND) why.push_back($sformatf("read latency above %0d cycles", READ_BOUND));
    if (decisions == 0) why.push_back("no decision after a path became serving");
    if (decision_max > DECISION_BOUND) why.push_back($sformatf("decision above %0d cycle", DECISION_BOUND));
    if (why.size() == 0) begin
      $display("LATENCY NETLIST PASS");
    end else begin
      foreach (why[index]) $display("LATENCY NETLIST FAIL: %s", why[index]);
      $error("%0d latency checks failed", why.size());
    end
  end

endmodule
