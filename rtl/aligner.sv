// Common read pointer of both delay buffers, with one read decision every two cycles.
module aligner #(
  parameter int GUARD = 4,
  parameter int FULL  = 2037
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             read_slot,        // the SRAM pins carry a read in this cycle
  input  logic [1:0]       path_locked,
  input  logic [1:0]       path_fail,
  input  logic [1:0]       path_relock,
  input  logic [1:0]       known,
  input  logic [1:0]       written_several,
  input  logic [1:0][24:0] commit_index,
  input  logic [1:0][24:0] first_index,
  input  logic             room,             // the egress has room for a read
  input  logic             selected,
  input  logic             pause,            // forced switch drains the read pipeline
  output logic [1:0]       restart,
  output logic [1:0]       rd_request,
  output logic [10:0]      rd_address,
  output logic             tag_valid,
  output logic [1:0]       tag_mask,
  output logic             tag_cut,
  output logic             tag_discard,
  output logic [8:0]       tag_position,
  output logic [1:0]       usable,
  output logic [1:0]       margin,
  output logic [1:0]       beyond,           // current and more than a buffer behind R
  output logic             full,
  output logic             read_valid
);

  localparam logic signed [24:0] REACH = -25'sd2048;
  localparam logic signed [24:0] DEEP  = -25'sd4096;   // beyond the largest delay that is waited for
  localparam logic signed [24:0] ALIGN = 25'(FULL - GUARD - 1);
  localparam int EARLY = 6144;   // words, above every first word of a restart at sequence 0 to 7
  localparam int WAIT  = 8191;   // cycles, more than a lap of the line

  logic [24:0] read_pointer;

  assign rd_address = read_pointer[10:0];

  // DIFFERENCES
  // R and W change only at the end of a decision cycle, so differences taken
  // in the read slot between decisions are exact. The zones are compared in
  // the decision cycle, so that each cycle has one carry chain.
  logic [1:0][24:0] distance;   // d = W - R
  logic [1:0]       reached;    // R - F >= 0
  logic [1:0][24:0] target;
  logic [1:0]       lap;        // W - F >= 2048
  logic [1:0][24:0] spread;     // W of the other path - W
  logic [24:0]      next_pointer;

  always_ff @(posedge clk) begin
    if (read_slot) begin
      for (int p = 0; p < 2; p++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [24:0] lead;   // only its sign is used
        logic [24:0] span;   // only bits 24 to 11 are used
        /* verilator lint_on UNUSEDSIGNAL */
        lead        = read_pointer - first_index[p];
        span        = commit_index[p] - first_index[p];
        distance[p] <= commit_index[p] - read_pointer;
        reached[p]  <= !lead[24];
        lap[p]      <= !span[24] && (span[23:11] != '0);
        target[p]   <= written_several[p] ? (commit_index[p] - 25'(GUARD + 1)) : first_index[p];
        spread[p]   <= commit_index[1 - p] - commit_index[p];
      end
      next_pointer <= read_pointer + 25'd1;
    end
  end

  // ZONES
  logic [1:0] far;        // d <= -2048
  logic [1:0] behind;     // -2048 < d <= GUARD
  logic [1:0] at_full;    // d >= FULL
  logic [1:0] deep;       // d <= -4096
  logic [1:0] later;      // the other path's W at least a buffer ahead
  logic [1:0] close;      // the other path's W less than ALIGN ahead

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      far[p]     = ($signed(distance[p]) <= REACH);
      behind[p]  = ($signed(distance[p]) > REACH) && ($signed(distance[p]) <= $signed(25'(GUARD)));
      at_full[p] = ($signed(distance[p]) >= $signed(25'(FULL)));
      deep[p]    = ($signed(distance[p]) <= DEEP);
      later[p]   = ($signed(spread[p]) >= -REACH);
      close[p]   = ($signed(spread[p]) < ALIGN);
    end
  end

  // CURRENT LOCK
  // The demapper raises locked when a lock completes but pulses relock only
  // with the next block, and until then F, W, the started flag and the
  // stream bit are those of the old lock. A path therefore counts only from
  // its relock pulse.
  logic [1:0] relocked;   // relock seen since the last loss of lock

  always_ff @(posedge clk) begin
    if (reset) begin
      relocked <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!path_locked[p]) begin
          relocked[p] <= 1'b0;
        end else if (path_relock[p]) begin
          relocked[p] <= 1'b1;
        end
      end
    end
  end

  // PATH STATE
  logic [1:0] started;
  logic [1:0] fresh;
  logic [1:0] probation;   // first word in, stream not yet decided
  logic [1:0] renew;       // restart due after the other path started a stream
  logic [1:0] ok;
  logic [1:0] now_started;
  logic [1:0] use_now;
  logic [1:0] read_mask;
  logic [1:0] candidate;
  logic       any_full;
  logic       blocked;
  logic       do_read;
  logic       jump;
  logic       jump_path;
  logic       stream_changed;
  logic [1:0] stream;
  logic       read_stream;
  logic       cut_next;
  logic [1:0] early;       // first word below word 6,144

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ok[p]          = path_locked[p] && relocked[p] && !path_fail[p] && !path_relock[p] && !probation[p];
      now_started[p] = started[p] || reached[p];
      use_now[p]     = read_valid && ok[p] && known[p] && now_started[p] && !margin[p] && !far[p];
      read_mask[p]   = use_now[p] && !behind[p];
    end
  end

  // READ DECISION
  // A path behind R holds it, unless the other path's buffer is at FULL.
  assign any_full  = |(use_now & at_full);
  assign blocked   = |(use_now & behind) && !any_full;
  assign do_read   = read_valid && (|read_mask) && !blocked && (any_full || (room && !pause));
  assign stream_changed = |(read_mask & (stream ^ {2{read_stream}}));

  // JUMPS AND RELOADS
  // With no usable path, R goes to a path that is not started, is at FULL,
  // or has relocked beyond reach behind R on a new stream that a far-end
  // restart gives: a first word below EARLY, or one more than DEEP behind.
  // Any other path beyond reach is only later than a buffer holds, and R
  // waits for it, so no word is read twice.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      early[p] = (first_index[p] < 25'(EARLY));
    end

    for (int p = 0; p < 2; p++) begin
      if (!read_valid) begin
        candidate[p] = ok[p] && known[p];
      end else begin
        candidate[p] = ok[p] && known[p] && !(|use_now)
                       && (!now_started[p] || at_full[p] || (far[p] && fresh[p] && (stream[p] != read_stream) && (early[p] || deep[p])));
      end
    end
  end

  assign jump      = |candidate;
  assign jump_path = candidate[selected] ? selected : !selected;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      restart[p]    = !read_slot && ((jump && (jump_path != 1'(p))) || renew[p])
                      && path_locked[p] && relocked[p] && known[p];
      rd_request[p] = !read_slot && do_read && read_mask[p];
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_valid   <= 1'b0;
      cut_next     <= 1'b0;
      read_stream  <= 1'b0;
    end else if (!read_slot) begin
      if (jump) begin
        read_pointer <= target[jump_path];
        read_valid   <= 1'b1;
        cut_next     <= 1'b1;
      end else if (do_read) begin
        read_pointer <= next_pointer;
        cut_next     <= 1'b0;
        read_stream  <= read_mask[1] ? stream[1] : stream[0];
      end
    end
  end

  // MARGIN, STARTED AND FRESH
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= '0;
      margin  <= '0;
      fresh   <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (path_relock[p]) begin
          started[p] <= 1'b0;
          margin[p]  <= 1'b0;
          fresh[p]   <= 1'b1;
        end else if (!read_slot) begin
          if (jump && (jump_path == 1'(p))) begin
            started[p] <= 1'b1;
            margin[p]  <= 1'b0;
          end else begin
            if (read_valid && path_locked[p] && relocked[p] && known[p]) begin
              started[p] <= now_started[p];
              if (!far[p] && !behind[p] && !at_full[p]) begin
                margin[p] <= 1'b0;
              end else if (behind[p] && !path_fail[p] && use_now[1 - p] && close[p]) begin
                margin[p] <= 1'b0;
              end else if (far[p] || (at_full[p] && !use_now[p]) || (behind[p] && use_now[p] && any_full)) begin
                margin[p] <= 1'b1;
              end
            end
            if (restart[p]) begin
              started[p] <= 1'b0;
            end
          end
          if (do_read && read_mask[p]) begin
            fresh[p] <= 1'b0;
          end
        end
      end
    end
  end

  // STREAM CONTINUITY
  // A path that relocks takes the stream bit of the other path only if that
  // path is steady (current, not in signal fail, past its own first word).
  // Otherwise a far-end restart cannot be told from a longer outage, since
  // the old words of a path say nothing once the far end has restarted, so
  // both paths are taken as a new stream. A read whose paths are on another
  // stream than the last read is a cut.
  //
  // A restart reaches the two lines up to the tolerated delay apart, so the
  // other path can still be steady on the old stream at the first word of
  // the new one. Such a first word lies below EARLY, and the path is held
  // on probation, unused, until it has written a whole lap. If the other
  // path was on the old stream it is in signal fail by then, and the path
  // starts a new stream instead. A first word at EARLY or above takes a
  // steady path's bit at once, but only while no stream is recent, since an
  // old stream's first word beside a new one comes less than WAIT cycles
  // after the new one started, and only within a buffer of that path's W,
  // since a far end that restarts at another sequence lands farther away.
  // A first word without a steady other path less than WAIT cycles after a
  // stream started can still be of the old stream, so it is held on
  // probation as well. A path that holds a lock
  // when the other one starts a stream is restarted and held on probation.
  //
  // A path on probation has no stream of its own yet, so it vouches for
  // nothing, and when both paths would start a stream at once the selected
  // one goes first.

  logic [1:0]  known_before;
  logic [1:0]  first_word;
  logic [1:0]  witness;        // current, not in signal fail, first word in
  logic [1:0]  steady;         // the same, first word in an earlier cycle
  logic [1:0]  vouch;          // steady and not on probation
  logic [1:0]  near;           // first word within a buffer of the other path's W
  logic [1:0]  remote;         // first word two buffers or more from the other path's W
  logic [1:0]  distant;        // the probation's first word was remote
  logic [1:0]  doubt;          // the other path was not steady during the probation
  logic [1:0]  doubt_now;
  logic [1:0]  alone;          // first word that may start a stream at once
  logic [1:0]  begin_now;
  logic [1:0]  join_now;       // first word that copies the other path's bit at once
  logic        first_choice;   // the path that starts a stream when both would
  logic [1:0]  trial;          // first word that goes on probation
  logic [1:0]  settle;         // probation ends
  logic [1:0]  start;          // new stream
  logic [1:0]  copy;
  logic        any_start;
  logic [12:0] age;            // cycles since a stream started, up to WAIT
  logic        recent;

  assign recent = (age != 13'(WAIT));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      first_word[p] = known[p] && !known_before[p];
      witness[p]    = path_locked[p] && relocked[p] && !path_fail[p] && known[p];
      steady[p]     = witness[p] && known_before[p];
      vouch[p]      = steady[p] && !probation[p];
    end

    for (int p = 0; p < 2; p++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [24:0] gap;   // only bits 24 to 11 are used
      /* verilator lint_on UNUSEDSIGNAL */
      gap     = first_index[p] - commit_index[1 - p];
      near[p]   = (gap[24:11] == '0) || (gap[24:11] == '1);
      remote[p] = (gap[24:12] != '0) && (gap[24:12] != '1);
    end

    for (int p = 0; p < 2; p++) begin
      doubt_now[p]  = doubt[p] || !witness[1 - p] || probation[1 - p];
      alone[p]      = first_word[p] && !vouch[1 - p] && !recent;
      join_now[p]   = first_word[p] && vouch[1 - p] && !early[p] && near[p] && !recent;
      settle[p]     = !read_slot && probation[p] && !renew[p] && steady[p]
                      && (lap[p] || (doubt_now[p] && !recent));
      copy[p]       = join_now[p] || (settle[p] && !doubt_now[p] && !distant[p]);
      begin_now[p]  = alone[p] || (settle[p] && (doubt_now[p] || distant[p]));
    end

    // Both would start a stream: the selected path starts it, and the other
    // one is restarted with it as its witness.
    first_choice = begin_now[selected] ? selected : !selected;
    for (int p = 0; p < 2; p++) begin
      start[p] = begin_now[p] && (first_choice == 1'(p));
      trial[p] = first_word[p] && !start[p] && !join_now[p];
    end
    any_start = |start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream       <= '0;
      known_before <= '0;
      probation    <= '0;
      renew        <= '0;
      doubt        <= '0;
      distant      <= '0;
      age          <= 13'(WAIT);
    end else begin
      if (any_start) begin
        age <= '0;
      end else if (recent) begin
        age <= age + 13'd1;
      end

      for (int p = 0; p < 2; p++) begin
        known_before[p] <= known[p];

        if (any_start) begin
          stream[p] <= !read_stream;
        end else if (copy[p]) begin
          stream[p] <= stream[1 - p];
        end

        if (restart[p]) begin
          renew[p] <= 1'b0;
        end
        if (!path_locked[p]) begin
          probation[p] <= 1'b0;
          renew[p]     <= 1'b0;
        end else if (trial[p]) begin
          probation[p] <= 1'b1;
          doubt[p]     <= !(vouch[1 - p] || start[1 - p]);
          distant[p]   <= remote[p] && vouch[1 - p];
        end else if (any_start && !start[p] && relocked[p] && known[p]) begin
          probation[p] <= 1'b1;
          doubt[p]     <= 1'b0;
          distant[p]   <= 1'b0;
          renew[p]     <= 1'b1;
        end else if (settle[p]) begin
          probation[p] <= 1'b0;
        end else if (probation[p]) begin
          doubt[p] <= doubt_now[p];
        end
      end
    end
  end

  // READ TAGS AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
      usable    <= '0;
      beyond    <= '0;
      full      <= 1'b0;
    end else if (read_slot) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= do_read && !jump;
      usable    <= use_now;
      for (int p = 0; p < 2; p++) begin
        beyond[p] <= path_locked[p] && relocked[p] && known[p]
                     && ((read_valid && far[p]) || (path_locked[1 - p] && relocked[1 - p] && known[1 - p] && later[p]));
      end
      full      <= any_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_slot) begin
      tag_mask     <= read_mask;
      tag_cut      <= cut_next || stream_changed;
      tag_discard  <= !room;
      tag_position <= read_pointer[8:0];
    end
  end

endmodule
