const
  N: 3;            -- buffer words
  M: 12;           -- index modulus
  GUARD: 0;
  FULL: 2;
  DMAX: 2;         -- largest lag of a locked path behind the far end
  BUDGET: 4;       -- failures, relocks, commands and far-end resets in one run
  STALL_LIMIT: 12; -- line words that R may stand still while a path is good
  WAIT_LIMIT: 6;   -- reads that a forced switch may wait
  FORCED_START: 0; -- forced command before the start, 2 for standby
  ONE_DOWN: false; -- start with one path out of lock instead of both locked
  SILENT_RESTART: false; -- a far-end restart leaves previous as the RTL keeps it
  STAGGER: false;  -- the restart reaches one line first, the other up to DMAX words later
  COMMANDS: false; -- forced and manual commands among the events
  RESTARTS: true;  -- a far-end restart among the events
  BEYOND: false;   -- standby may lag up to FAR_LAG words, beyond the buffer
  FAR_LAG: 5;
  ALONE_BEYOND: false; -- then also a stream that a path starts beyond reach
  FAR_SEQUENCE: false; -- the far end restarts at sequence 8 or above
  NEAR_RESTART: false; -- then also within a buffer of the old stream's words
  EARLY: 2 * N;    -- first words below this index wait a lap beside a steady other path
  LATE: EARLY + DMAX; -- the far end's index saturates here
  COUNTED: false;  -- the far end's index is counted, else a first word may lie either side of EARLY

  FIX_START: true;     -- a relocked path starts only when R reaches its first word
  FIX_WAIT_END: true;  -- the forced wait ends when the selected path is not usable
  FIX_RELOAD: true;    -- R is reloaded from a fresh path beyond reach behind it
  FIX_REJOIN: true;    -- a path that rejoins past FULL is held by the margin
  FIX_READ_MASK: true; -- a path still behind R is left out of the word read
  FIX_RESTART_CUT: true;  -- a relock behind the path's old words starts a new stream
  FIX_FIRST_WORD: true;   -- the first word of a lock is written even when the lock is lost
  FIX_SAME_RESTART: true; -- a restarted relock flips the path's own stream, not the stream at R
  FIX_KEEP_STREAM: true;  -- a relock ahead of the old words keeps the path's own stream
  FIX_OTHER_PATH: true; -- a word read without the selected path comes from the other one
  FIX_STALE: true;      -- a relocked path counts only from its relock pulse
  FIX_FIRST_LOCK: true; -- a first lock while the other path is down starts a new stream
  FIX_FORGET: true;     -- that other path's old words are forgotten
  FIX_GUESS: true;      -- old words of a guessed stream count only from a read
  FIX_WITNESS: true;    -- a relock takes its stream from a steady other path or starts a new one
  FIX_LAP: true;        -- a first word beside a steady other path waits a buffer lap
  FIX_RECENT: true;     -- so does a first word less than a lap after a stream started
  FIX_SETTLED: true;    -- a path on probation is no witness
  FIX_SHORTCUT_RECENT: true; -- a first word at or above EARLY waits a lap while a stream is recent
  FIX_SELECTED_FIRST: true;  -- the selected path starts a stream when both would
  FIX_BEYOND: true;     -- a jump goes beyond reach only to another stream than the last read
  FIX_DISTANCE: true;   -- the shortcut only for a first word less than a buffer from the other W

type
  path_t: 0..1;
  index_t: 0..M-1;
  epoch_t: 0..1;
  zone_t: enum { FAR, BEHIND, SERVE, AHEAD };
  command_t: 0..2;  -- 0 none, 1 working, 2 standby
  signed_t: -M..M;

var
  -- FAR END
  tx: index_t;
  tx_epoch: epoch_t;
  sent: 0..DMAX;
  old_tx: index_t;   -- end of the old stream while a line still carries it
  count: 0..LATE;    -- index of tx in the far end's numbering
  old_count: 0..LATE;   -- the same for old_tx
  reached: array [path_t] of boolean;   -- the line carries the stream of tx

  -- PATHS AND BUFFERS
  locked: array [path_t] of boolean;
  fail: array [path_t] of boolean;
  bad_poh: array [path_t] of boolean;   -- locked across a restart, in signal fail
  known: array [path_t] of boolean;
  write_ptr: array [path_t] of index_t;
  first: array [path_t] of index_t;
  written: array [path_t] of 0..GUARD+2;
  session: array [path_t] of epoch_t;
  origin: array [path_t] of index_t;   -- first word of this lock session
  stale: array [path_t] of boolean;    -- locked, relock pulse still to come
  relock_at: array [path_t] of index_t;   -- first word of that lock
  late: array [path_t] of boolean;        -- that first word lies at or above EARLY

  -- ALIGNER
  read_ptr: index_t;
  read_valid: boolean;
  read_epoch: epoch_t;
  started: array [path_t] of boolean;
  margin: array [path_t] of boolean;
  fresh: array [path_t] of boolean;
  stream: array [path_t] of boolean;     -- stream of the current lock as the aligner sees it
  read_stream: boolean;                  -- stream of the last word read
  history: array [path_t] of boolean;    -- has old words whose stream is known
  joining: array [path_t] of boolean;    -- no old words, stream bit set by the first word
  vouch: array [path_t] of 0..N;         -- words of a lap on probation
  doubt: array [path_t] of boolean;      -- the other path was not steady during that lap
  age: 0..N;                             -- words sent since a stream was started
  previous: array [path_t] of index_t;   -- W at the last loss of lock
  prior_stream: array [path_t] of boolean; -- previous lies in the stream before the restart
  cut_next: boolean;
  progress: boolean;
  stall: 0..STALL_LIMIT;
  wait_time: 0..WAIT_LIMIT;

  -- SELECTOR
  selected: path_t;
  forced: command_t;
  manual: command_t;
  waiting: boolean;
  wait_set: boolean;

  -- CLIENT SIDE
  express_open: boolean;
  cut_pending: boolean;
  last_epoch: epoch_t;   -- stream of the last word delivered
  last_old: boolean;     -- R has moved on without delivering
  last_aligned: boolean;
  lock_lost: boolean;    -- a path has lost its lock since the last read
  unproven: boolean;     -- a path was joined without words to compare, no read since
  cut_quiet: boolean;    -- a stream was started after the last loss, signal fail or restart
  after_cut: boolean;    -- the last cut delivered came after it, and none of these since

  budget: 0..BUDGET;
  turn_lost: array [path_t] of boolean;  -- restarted where it would have started the stream itself
  excluded: boolean;    -- the run left the copy's environment
  racing: array [path_t] of boolean;     -- first word in this tick that would start a stream

function sdiff(a: index_t; b: index_t): signed_t;
begin
  return ((a - b + M + M / 2) % M) - M / 2;
end;

-- A line that the restart has not yet reached still carries the old
-- stream, which ends at old_tx.
function line_tx(p: path_t): index_t;
begin
  if reached[p] then return tx; endif;
  return old_tx;
end;

function line_epoch(p: path_t): epoch_t;
begin
  if reached[p] then return tx_epoch; endif;
  return 0;
end;

function line_count(p: path_t): 0..LATE;
begin
  if reached[p] then return count; endif;
  return old_count;
end;

function failing(p: path_t): boolean;
begin
  return fail[p] | bad_poh[p];
end;

function lag_limit(p: path_t): 0..FAR_LAG;
begin
  if BEYOND & p = 1 then return FAR_LAG; endif;
  return DMAX;
end;

function apart(a: index_t; b: index_t): boolean;
begin
  return sdiff(a, b) >= N | sdiff(a, b) <= -N;
end;

function zone(p: path_t): zone_t;
var d: signed_t;
begin
  d := sdiff(write_ptr[p], read_ptr);
  if d <= -N then return FAR; endif;
  if d <= GUARD then return BEHIND; endif;
  if d < FULL then return SERVE; endif;
  return AHEAD;
end;

function is_started(p: path_t): boolean;
begin
  if !(locked[p] & known[p]) then return false; endif;
  if !FIX_START then return true; endif;
  if started[p] then return true; endif;
  return read_valid & sdiff(read_ptr, first[p]) >= 0;
end;

function usable(p: path_t): boolean;
begin
  if !(read_valid & locked[p] & known[p]) then return false; endif;
  if !isundefined(vouch[p]) then return false; endif;
  return !failing(p) & is_started(p) & !margin[p] & zone(p) != FAR;
end;

function target(p: path_t): index_t;
begin
  if written[p] > GUARD + 1 then
    return (write_ptr[p] + M - GUARD - 1) % M;
  endif;
  return first[p];
end;

procedure restart(q: path_t);
begin
  if locked[q] & known[q] then
    first[q] := write_ptr[q];
    written[q] := 0;
    started[q] := false;
    if !isundefined(vouch[q]) then
      vouch[q] := 0;
    endif;
  endif;
end;

function steady(p: path_t): boolean;
begin
  return locked[p] & !stale[p] & known[p] & !failing(p);
end;

-- A path on probation has no stream of its own yet.
function witness(p: path_t): boolean;
begin
  if FIX_SETTLED & !isundefined(vouch[p]) then return false; endif;
  return steady(p);
end;

-- A probation ends only while its own path is steady, after a whole lap,
-- or once its witness is lost and no stream is recent. A path that lost its
-- witness then starts a stream.
function probation_ends(p: path_t): boolean;
begin
  if isundefined(vouch[p]) then return false; endif;
  if !steady(p) then return false; endif;
  if vouch[p] = N then return true; endif;
  return (doubt[p] | !witness(1 - p)) & (!FIX_RECENT | age = N);
end;

-- Nothing shows whether the far end restarted, so the path starts a new
-- stream. Its stream and the other path's are then guesses, and their old
-- words count only once they have been read. With FIX_LAP the other path,
-- if it holds a lock with words, may still be on the old stream, so it is
-- restarted and put on probation with this path as its witness.
procedure start_stream(p: path_t);
var turn: boolean;
begin
  -- A stream started beyond reach of R looks like a far-end restart.
  if BEYOND & !ALONE_BEYOND & read_valid & sdiff(write_ptr[p], read_ptr) <= -N then
    excluded := true;
  endif;
  turn := (probation_ends(1 - p)
           | (!isundefined(racing[1 - p]) & racing[1 - p])) & 1 - p = selected;
  cut_quiet := true;
  stream[p] := !read_stream;
  unproven := true;
  if FIX_RECENT then
    age := 0;
  endif;
  if FIX_FORGET then
    stream[1 - p] := stream[p];
    history[1 - p] := false;
    if locked[1 - p] & !stale[1 - p] & !known[1 - p] then
      joining[1 - p] := true;
    endif;
  endif;
  if FIX_LAP & locked[1 - p] & !stale[1 - p] & known[1 - p] then
    restart(1 - p);
    vouch[1 - p] := 0;
    doubt[1 - p] := false;
  endif;
  if turn then turn_lost[1 - p] := true; endif;
end;

-- CLIENT SIDE OF ONE WORD READ
procedure deliver(epoch: epoch_t; index: index_t; cut: boolean; discard: boolean);
begin
  if !isundefined(last_epoch) then
    assert epoch >= last_epoch "old stream after new stream";
  endif;
  if !cut then
    assert !last_old & epoch = last_epoch "gap without a cut";
  elsif after_cut & !last_old then
    assert epoch != last_epoch "second cut";
  endif;
  -- The first word after the start ends no frame, so it counts as no cut.
  if cut then
    after_cut := !isundefined(cut_quiet) & !isundefined(last_epoch);
    undefine cut_quiet;
  endif;
  last_epoch := epoch;
  last_old := false;
  if cut | discard then
    express_open := false;
  endif;
  if !discard then
    if index % N = 0 then
      express_open := true;
    elsif index % N = N - 1 then
      express_open := false;
    endif;
  endif;
end;

-- READ DECISION
procedure decide(room: boolean);
var
  z: array [path_t] of zone_t;
  u: array [path_t] of boolean;
  read_mask: array [path_t] of boolean;
  candidate: array [path_t] of boolean;
  st: array [path_t] of boolean;
  any_usable: boolean;
  any_ahead: boolean;
  blocked: boolean;
  do_read: boolean;
  j: path_t;
  jump: boolean;
  cut: boolean;
  discard: boolean;
  new_stream: boolean;
  pinned: boolean;
  source: path_t;
begin
  any_usable := false;
  any_ahead := false;
  blocked := false;
  for p: path_t do
    st[p] := is_started(p);
    u[p] := usable(p);
    if read_valid & locked[p] & known[p] then
      z[p] := zone(p);
    else
      z[p] := FAR;
    endif;
    if u[p] then
      any_usable := true;
      if z[p] = AHEAD then any_ahead := true; endif;
    endif;
  endfor;

  for p: path_t do
    if u[p] & z[p] = BEHIND & !any_ahead then blocked := true; endif;
    if FIX_READ_MASK then
      read_mask[p] := u[p] & (z[p] = SERVE | z[p] = AHEAD);
    else
      read_mask[p] := u[p] & (z[p] = SERVE | z[p] = AHEAD | any_ahead);
    endif;
  endfor;

  do_read := read_valid & (read_mask[0] | read_mask[1]) & !blocked
             & (room | any_ahead);

  -- margin and started
  for p: path_t do
    if read_valid & locked[p] & known[p] then
      if z[p] = SERVE then
        margin[p] := false;
      elsif z[p] = FAR then
        margin[p] := true;
      elsif FIX_REJOIN & z[p] = AHEAD & !u[p] then
        margin[p] := true;
      elsif z[p] = BEHIND & u[p] & any_ahead then
        margin[p] := true;
      endif;
      started[p] := st[p];
    endif;
  endfor;

  -- jump or reload
  jump := false;
  for p: path_t do
    if !read_valid then
      candidate[p] := locked[p] & !failing(p) & known[p] & isundefined(vouch[p]);
    elsif !any_usable then
      candidate[p] := locked[p] & !failing(p) & known[p] & isundefined(vouch[p])
                      & (!st[p] | z[p] = AHEAD
                         | (FIX_RELOAD & z[p] = FAR & fresh[p]
                            & (!FIX_BEYOND | stream[p] != read_stream)));
    else
      candidate[p] := false;
    endif;
  endfor;
  if candidate[selected] then
    j := selected;
    jump := true;
  elsif candidate[1 - selected] then
    j := 1 - selected;
    jump := true;
  endif;

  progress := do_read | jump;

  if jump then
    if read_valid & session[j] = read_epoch then
      assert sdiff(target(j), read_ptr) >= 0 "R moves backward in one stream";
    endif;
    read_epoch := session[j];
    last_old := true;
    read_ptr := target(j);
    read_valid := true;
    started[j] := true;
    margin[j] := false;
    cut_next := true;
    last_aligned := false;
    restart(1 - j);
  elsif do_read then
    for p: path_t do
      if read_mask[p] then
        if !isundefined(origin[p]) then
          assert sdiff(read_ptr, origin[p]) >= 0 "word of an older lock read";
        endif;
        assert sdiff(write_ptr[p], read_ptr) >= 1 "unwritten word read";
        assert sdiff(write_ptr[p], read_ptr) <= N "overwritten word read";
        read_epoch := session[p];
      endif;
    endfor;
    new_stream := false;
    for p: path_t do
      if read_mask[p] & stream[p] != read_stream then
        new_stream := true;
      endif;
    endfor;
    cut := cut_next | new_stream;
    discard := !room;

    -- The selector follows the aligner a step later, so the word of a
    -- path just dropped from the mask is taken from the other path.
    pinned := forced != 0 & forced - 1 = selected & !u[selected];
    source := selected;
    if FIX_OTHER_PATH & !read_mask[selected] & !pinned then
      source := 1 - selected;
    endif;
    assert pinned | read_mask[source] "word read but not delivered";
    if read_mask[source] & cut & !cut_next & !cut_pending & !last_old & !unproven then
      assert session[source] != last_epoch "needless cut";
    endif;
    cut_next := false;
    unproven := false;
    if last_aligned & read_mask[0] & read_mask[1] & !lock_lost & !discard then
      assert read_mask[source] & !(cut | cut_pending) "loss while aligned";
    endif;

    -- A word read in drop mode is passed on, so that the decoder can count
    -- its frames, and closes the frames that are open.
    if read_mask[source] then
      deliver(session[source], read_ptr, cut | cut_pending, discard);
      cut_pending := false;
      last_aligned := read_mask[0] & read_mask[1] & !discard;
    else
      assert !turn_lost[selected] "forced hold on a path restarted at its turn";
      cut_pending := true;
      last_aligned := false;
      last_old := true;
    endif;
    for p: path_t do
      if read_mask[p] then
        fresh[p] := false;
        read_stream := stream[p];
        history[p] := true;
      endif;
    endfor;
    lock_lost := false;
    read_ptr := (read_ptr + 1) % M;
  endif;

end;

-- SELECTOR
procedure select();
var
  u: array [path_t] of boolean;
  t: path_t;
  change: boolean;
begin
  for p: path_t do
    u[p] := usable(p);
  endfor;
  change := false;
  if forced != 0 then
    t := forced - 1;
    if t = selected then
      waiting := false;
    elsif (u[0] & u[1]) | (FIX_WAIT_END & !u[selected]) then
      change := true;
    elsif !waiting then
      waiting := true;
      wait_set := express_open;
    else
      wait_set := wait_set & express_open;
      if !wait_set then change := true; endif;
    endif;
  else
    waiting := false;
    if !u[selected] & u[1 - selected] then
      change := true;
    elsif manual != 0 & manual - 1 != selected & u[manual - 1] then
      change := true;
    endif;
  endif;
  if change then
    selected := 1 - selected;
    waiting := false;
  endif;
  if !waiting then
    undefine wait_set;
  endif;
end;

procedure quiet();
begin
  stall := 0;
  wait_time := 0;
end;

-- A loss of lock, a signal fail or the restart may justify one more cut.
procedure disturb();
begin
  undefine cut_quiet;
  after_cut := false;
end;

-- The pulse comes with the first block after the lock, and from it the
-- aligner sees the new lock's pointers.
procedure relock_pulse(p: path_t);
begin
  known[p] := false;
  turn_lost[p] := false;
  write_ptr[p] := relock_at[p];
  first[p] := write_ptr[p];
  origin[p] := write_ptr[p];
  written[p] := 0;
  session[p] := line_epoch(p);
  started[p] := false;
  margin[p] := false;
  fresh[p] := true;
  -- A path without old words, and with FIX_WITNESS every path, gets its
  -- stream bit with its first word.
  if !history[p] | FIX_WITNESS then
    joining[p] := true;
  elsif FIX_RESTART_CUT
        & (isundefined(previous[p]) | sdiff(first[p], previous[p]) < 0) then
    if FIX_SAME_RESTART then
      stream[p] := !stream[p];
    else
      stream[p] := !read_stream;
    endif;
  elsif !FIX_KEEP_STREAM then
    stream[p] := read_stream;
  endif;
  stale[p] := false;
  undefine relock_at[p];
end;

procedure end_probation(p: path_t);
begin
  if !isundefined(vouch[p]) then
    if !witness(1 - p) then
      doubt[p] := true;
    endif;
    if probation_ends(p) then
      turn_lost[p] := false;
      if doubt[p] then
        undefine vouch[p];
        undefine doubt[p];
        start_stream(p);
      else
        undefine vouch[p];
        undefine doubt[p];
        stream[p] := stream[1 - p];
        history[p] := history[1 - p];
      endif;
    endif;
  endif;
end;

-- A path without old words takes the stream of the other path when that
-- path is current, has written its first word and is not in signal fail.
-- With FIX_LAP it is on probation instead, unused, until it has written a
-- whole buffer lap, and takes that stream only if the other path stayed
-- steady until then. A path whose first word comes less than a lap after
-- a stream was started may still be on the old stream, so it is on
-- probation as well. A first word at or above EARLY takes the other path's
-- stream at once, with FIX_SHORTCUT_RECENT only while no stream is recent.
-- Without FIX_SETTLED a path on probation counts as the other path here,
-- as in release 1.2.
procedure first_word(p: path_t);
var alone: boolean;
begin
  -- A restart far from the old stream's words puts no first word of one
  -- stream within a buffer of the other stream's words.
  if FAR_SEQUENCE & !NEAR_RESTART & locked[1 - p] & known[1 - p] & !stale[1 - p]
     & session[1 - p] != line_epoch(p) & !apart(write_ptr[p], write_ptr[1 - p]) then
    excluded := true;
  endif;

  if joining[p] then
    joining[p] := false;

    -- The other path's probation may end in this same decision. It goes
    -- first unless this path is selected and starts a stream itself.
    alone := !witness(1 - p) & (!FIX_RECENT | age = N);
    if FIX_SELECTED_FIRST & probation_ends(1 - p) & (p != selected | !alone) then
      end_probation(1 - p);
    endif;

    if !FIX_FIRST_LOCK then
      stream[p] := stream[1 - p];
      history[p] := true;
    elsif FIX_LAP & witness(1 - p) & late[p] & (!FIX_SHORTCUT_RECENT | age = N)
          & (!FIX_DISTANCE | !apart(write_ptr[p], write_ptr[1 - p])) then
      stream[p] := stream[1 - p];
      history[p] := history[1 - p];
    elsif FIX_LAP & (witness(1 - p) | (FIX_RECENT & age < N)) then
      vouch[p] := 0;
      doubt[p] := !witness(1 - p);
    elsif witness(1 - p) then
      stream[p] := stream[1 - p];
      history[p] := history[1 - p];
    else
      start_stream(p);
    endif;
  endif;
  undefine late[p];
  if !FIX_GUESS then
    history[p] := true;
  endif;
end;

-- A restart reaches every line within the tolerated delay, which is less
-- than a lap, and puts a path on the old stream into signal fail. When both
-- probations end in one decision, the selected path goes first, so that it
-- starts the stream and the other one is restarted beside it.
procedure settle();
begin
  if FIX_SELECTED_FIRST then
    end_probation(selected);
    end_probation(1 - selected);
  else
    end_probation(0);
    end_probation(1);
  endif;
end;

procedure lose_lock(p: path_t);
begin
  if stale[p] then
    relock_pulse(p);
  endif;
  locked[p] := false;
  lock_lost := true;
  turn_lost[p] := false;
  disturb();
  if known[p] then
    previous[p] := write_ptr[p];
    prior_stream[p] := false;
  elsif FIX_FIRST_WORD then
    -- The demapper still writes the first word, with an error block in
    -- place of the block that did not come.
    previous[p] := (write_ptr[p] + 1) % M;
    prior_stream[p] := false;
    first_word(p);
    if !FIX_STALE then
      first[p] := write_ptr[p];
      write_ptr[p] := (write_ptr[p] + 1) % M;
      written[p] := 1;
      known[p] := true;
    endif;
  endif;
  undefine origin[p];
  -- A path that was locked across the restart leaves old words behind on a
  -- line that now carries the new stream.
  if bad_poh[p] & !isundefined(previous[p]) then
    prior_stream[p] := true;
  endif;
  bad_poh[p] := false;
  undefine vouch[p];
  undefine doubt[p];
  undefine late[p];
  -- Without the fix the aligner keeps the old lock's pointers and flags
  -- until the next relock pulse.
  if FIX_STALE | !known[p] then
    started[p] := false;
    margin[p] := false;
    fresh[p] := false;
    known[p] := false;
    undefine write_ptr[p];
    undefine first[p];
    undefine written[p];
    undefine session[p];
  endif;
end;

-- The indices move down by whole buffer laps so that R stays in the
-- first lap. Every check is relative, so this only merges states.
procedure normalize();
var shift: index_t;
begin
  for p: path_t do
    if started[p] & !isundefined(written[p]) then
      if written[p] > GUARD + 1 then
        undefine first[p];
      endif;
    endif;
  endfor;
  if read_valid & read_ptr >= N then
    shift := read_ptr - read_ptr % N;
    read_ptr := read_ptr - shift;
    tx := (tx + M - shift) % M;
    if !isundefined(old_tx) then
      old_tx := (old_tx + M - shift) % M;
    endif;
    for p: path_t do
      if !isundefined(write_ptr[p]) then
        write_ptr[p] := (write_ptr[p] + M - shift) % M;
      endif;
      if !isundefined(first[p]) then
        first[p] := (first[p] + M - shift) % M;
      endif;
      if !isundefined(origin[p]) then
        origin[p] := (origin[p] + M - shift) % M;
      endif;
      if !isundefined(relock_at[p]) then
        relock_at[p] := (relock_at[p] + M - shift) % M;
      endif;
      if !isundefined(previous[p]) then
        previous[p] := (previous[p] + M - shift) % M;
      endif;
    endfor;
  endif;

  -- Without events no path relocks, so the index no longer matters.
  if budget = 0 then
    undefine count;
    undefine old_count;
  endif;

  -- Old words more than DMAX behind the far end are below any relock,
  -- so they are held there.
  for p: path_t do
    if !isundefined(previous[p]) then
      if sdiff(line_tx(p), previous[p]) > lag_limit(p) then
        previous[p] := (line_tx(p) + M - lag_limit(p)) % M;
        prior_stream[p] := false;
      endif;
    endif;
  endfor;
end;

procedure write_word(p: path_t);
begin
  if !known[p] then first_word(p); endif;
  write_ptr[p] := (write_ptr[p] + 1) % M;
  if written[p] < GUARD + 2 then written[p] := written[p] + 1; endif;
  if !isundefined(vouch[p]) then
    if vouch[p] < N then vouch[p] := vouch[p] + 1; endif;
  endif;
  known[p] := true;
  undefine previous[p];
  undefine prior_stream[p];
  -- Once a whole lap has been written the origin no longer matters.
  if !isundefined(origin[p]) then
    if sdiff(write_ptr[p], origin[p]) >= N then
      undefine origin[p];
    endif;
  endif;
end;

function below_old_words(v: index_t): boolean;
begin
  if sdiff(v, tx) >= 0 then return false; endif;
  for p: path_t do
    if stale[p] & FIX_FIRST_WORD then
      if sdiff(v, relock_at[p]) > 0 then return false; endif;
    elsif locked[p] & known[p] & !stale[p] then
      if sdiff(v, write_ptr[p]) >= 0 then return false; endif;
    elsif locked[p] & !stale[p] & FIX_FIRST_WORD then
      if sdiff(v, write_ptr[p]) > 0 then return false; endif;
    elsif !isundefined(previous[p]) then
      if sdiff(v, previous[p]) >= 0 then return false; endif;
    endif;
  endfor;
  return true;
end;

-- The new stream starts at index 0 of the far end's numbering, so it lies
-- count words below tx. A saturated count stands for any index from LATE
-- up, and then also for one just before a wrap, above tx.
function fits_count(v: index_t): boolean;
var distance: -M..M;
begin
  if !COUNTED then return true; endif;
  if read_valid then
    distance := sdiff(tx, read_ptr) + sdiff(read_ptr, v);
  else
    distance := sdiff(tx, v);
  endif;
  if count < LATE then return distance = count; endif;
  return distance >= LATE | distance < 0;
end;

function can_write(p: path_t; send: boolean): boolean;
begin
  if bad_poh[p] then return false; endif;
  if !reached[p] then
    return locked[p] & !stale[p] & write_ptr[p] != old_tx;
  endif;
  return locked[p] & !stale[p] & (write_ptr[p] != tx | send);
end;

function lag_after(p: path_t; send: boolean; write: boolean): signed_t;
var t: index_t;
    w: index_t;
begin
  t := tx;
  if stale[p] then
    w := relock_at[p];
  else
    w := write_ptr[p];
  endif;
  if write then w := (w + 1) % M; endif;
  -- The new words sent so far are still on the line behind the old ones.
  if !reached[p] then
    if send then return sdiff(old_tx, w) + sent + 1; endif;
    return sdiff(old_tx, w) + sent;
  endif;
  if send then t := (t + 1) % M; endif;
  return sdiff(t, w);
end;

-- RULES
-- One tick is one word time: the far end may send a word, each locked
-- path may write one, and the aligner and the selector act once. Reads
-- therefore keep up with writes, as the read slots do in the buffer.
ruleset send: boolean; write0: boolean; write1: boolean; room: boolean do
  rule "tick"
    (!write0 | can_write(0, send)) & (!write1 | can_write(1, send))
    & (!locked[0] | bad_poh[0] | lag_after(0, send, write0) <= lag_limit(0))
    & (!locked[1] | bad_poh[1] | lag_after(1, send, write1) <= lag_limit(1))
    & (!send | forall p: path_t do reached[p] | sent < DMAX endforall)
    & (!send | !read_valid | sdiff(tx, read_ptr) < M / 2 - 1)
  ==>
  begin
    if send then
      tx := (tx + 1) % M;
      if sent < DMAX then sent := sent + 1; endif;
      if !isundefined(count) then
        if count < LATE then count := count + 1; endif;
      endif;
      if age < N then age := age + 1; endif;
    endif;
    for p: path_t do
      racing[p] := (p = 0 & write0 | p = 1 & write1) & !known[p] & joining[p]
                   & !witness(1 - p) & (!FIX_RECENT | age = N);
    endfor;
    -- Of two first words in one tick the selected path's decides first.
    if FIX_SELECTED_FIRST & selected = 1 then
      if write1 then write_word(1); endif;
      if write0 then write_word(0); endif;
    else
      if write0 then write_word(0); endif;
      if write1 then write_word(1); endif;
    endif;
    undefine racing;
    settle();
    -- A run that leaves the copy's environment stops before any check, and
    -- the assumption at the end drops its state.
    if excluded then return; endif;
    decide(room);
    select();

    -- Progress is counted in words that the line has carried, so that a
    -- stall shows up as an error rather than as a quiet state.
    -- A path more than a buffer behind R, or FULL ahead of it, would take
    -- far longer than the buffer to come within reach, so R must never
    -- wait for one when no path is usable.
    if !progress & read_valid & !usable(0) & !usable(1) then
      for p: path_t do
        if locked[p] & !failing(p) & known[p] & fresh[p] & isundefined(vouch[p])
           & (!FIX_BEYOND | stream[p] != read_stream) then
          assert zone(p) != FAR & zone(p) != AHEAD
            "R waits for a path beyond its reach";
        endif;
      endfor;
    endif;

    if progress
       | forall p: path_t do
           !(locked[p] & !failing(p) & known[p] & isundefined(vouch[p]))
         endforall then
      stall := 0;
    -- While a line has not yet seen the restart, only words sent count.
    elsif send
          | (read_valid & sdiff(tx, read_ptr) >= M / 2 - 1
             & forall p: path_t do reached[p] endforall) then
      assert stall < STALL_LIMIT - 1 "R stands still while a path is good";
      stall := stall + 1;
    endif;
    -- A wait is timed only while reads go on or the selected path is not
    -- usable, because only then can the frames that it waits for end.
    if !waiting then
      wait_time := 0;
    elsif progress | !usable(selected) then
      assert wait_time < WAIT_LIMIT - 1 "forced switch waits too long";
      wait_time := wait_time + 1;
    endif;
    normalize();
    undefine progress;
  end;
endruleset;

ruleset p: path_t do
  rule "path loses lock"
    locked[p] & budget > 0
  ==>
  begin
    lose_lock(p);
    budget := budget - 1;
    settle();
    quiet();
  end;

  ruleset k: 0..FAR_LAG; above: boolean do
    -- Within one stream a path relocks at or ahead of its old words,
    -- because locking takes two frames. After a far-end restart it may
    -- relock anywhere in the new stream, also once that has passed them.
    rule "path relocks"
      !locked[p] & budget > 0 & k <= lag_limit(p)
      & ((reached[p] & (k <= sent | tx_epoch = 0)) | (!reached[p] & k + sent <= DMAX))
      & (isundefined(previous[p]) | prior_stream[p]
         | sdiff((line_tx(p) + M - k) % M, previous[p]) >= 0)
      & (!COUNTED | above = (line_count(p) >= EARLY + k))
    ==>
    begin
      locked[p] := true;
      relock_at[p] := (line_tx(p) + M - k) % M;
      late[p] := above;
      -- With the fix the aligner ignores the path until its pulse, as it
      -- ignores a path whose first word is not yet written, so the lock
      -- and the pulse can be one step.
      if FIX_STALE then
        relock_pulse(p);
      else
        stale[p] := true;
      endif;
      budget := budget - 1;
      settle();
      quiet();
    end;
  endruleset;

  rule "relock pulse"
    stale[p]
  ==>
  begin
    relock_pulse(p);
    settle();
  end;

  rule "signal fail changes"
    budget > 0
  ==>
  begin
    fail[p] := !fail[p];
    turn_lost[p] := false;
    disturb();
    budget := budget - 1;
    settle();
    quiet();
  end;
endruleset;

ruleset c: command_t do
  rule "forced command"
    COMMANDS & forced != c & budget > 0
  ==>
  begin
    forced := c;
    budget := budget - 1;
    quiet();
  end;

  rule "manual command"
    COMMANDS & manual != c & budget > 0
  ==>
  begin
    manual := c;
    budget := budget - 1;
    quiet();
  end;
endruleset;

-- The far end restarts its stream below the old words of both paths, at
-- an index that bears no other relation to R. Without SILENT_RESTART the
-- aligner is told of it, since previous is cleared and every relock after
-- it then counts as behind the old words. The RTL has no such signal and
-- keeps previous, which SILENT_RESTART does.
-- With STAGGER the lines go on carrying the old stream until the restart
-- reaches each of them, and the new stream may start anywhere near R,
-- also above the old words as it does just before the index wraps.
-- With FAR_SEQUENCE the new stream starts at sequence 8 or above, so every
-- first word of it is late, anywhere near R.
ruleset v: index_t do
  rule "far end resets"
    RESTARTS & tx_epoch = 0 & budget > 0 & (STAGGER | below_old_words(v))
    & (!STAGGER | FAR_SEQUENCE | fits_count(v))
    & (!read_valid
       | (sdiff(v, read_ptr) >= DMAX - M / 2 & sdiff(v, read_ptr) < M / 2 - 1))
    & (!STAGGER | read_valid
       | (sdiff(v, tx) >= DMAX - M / 2 & sdiff(v, tx) < M / 2 - 1))
  ==>
  begin
    if STAGGER then
      old_tx := tx;
      if COUNTED then
        old_count := count;
      endif;
      for p: path_t do
        reached[p] := false;
      endfor;
    endif;
    for p: path_t do
      if !STAGGER & locked[p] then lose_lock(p); endif;
      if !SILENT_RESTART then
        undefine previous[p];
        undefine prior_stream[p];
      elsif !STAGGER & !isundefined(previous[p]) then
        prior_stream[p] := true;
      endif;
    endfor;
    tx_epoch := 1;
    tx := v;
    sent := 0;
    if FAR_SEQUENCE then
      count := LATE;
    elsif COUNTED then
      count := 0;
    endif;
    disturb();
    budget := budget - 1;
    settle();
    quiet();
  end;
endruleset;

-- A locked path sees the restart after its last old word, at its first bad
-- POH, and is in signal fail from then on until it loses lock at the third.
-- It stops writing here, since the words that it writes in signal fail lie
-- at old indices and are never read.
ruleset p: path_t do
  rule "restart reaches line"
    !reached[p] & (!locked[p] | (!stale[p] & write_ptr[p] = old_tx))
  ==>
  begin
    reached[p] := true;
    disturb();
    if locked[p] then
      bad_poh[p] := true;
    elsif !isundefined(previous[p]) then
      prior_stream[p] := true;
    endif;
    if reached[1 - p] then
      undefine old_tx;
      undefine old_count;
    endif;
    settle();
    quiet();
  end;

  rule "third bad POH"
    bad_poh[p]
  ==>
  begin
    lose_lock(p);
    settle();
    quiet();
  end;
endruleset;

-- Both paths lock at the start, each at its own lag, and on one stream. With
-- ONE_DOWN one path is out of lock instead and locks later for the first
-- time, and the stream bit of the other comes with its first word.
procedure start(k0: 0..DMAX; k1: 0..FAR_LAG; down: 0..2; index: DMAX..LATE;
                above0: boolean; above1: boolean);
begin
  tx := DMAX;
  tx_epoch := 0;
  sent := DMAX;
  if COUNTED then
    count := index;
  else
    undefine count;
  endif;
  undefine old_tx;
  undefine old_count;
  for p: path_t do
    reached[p] := true;
    locked[p] := true;
    fail[p] := false;
    bad_poh[p] := false;
    known[p] := false;
    written[p] := 0;
    session[p] := 0;
    started[p] := false;
    margin[p] := false;
    fresh[p] := true;
    stream[p] := false;
    history[p] := false;
    joining[p] := down < 2;
    undefine vouch[p];
    undefine doubt[p];
    stale[p] := false;
    undefine previous[p];
    undefine prior_stream[p];
    undefine relock_at[p];
    undefine late[p];
  endfor;
  write_ptr[0] := DMAX - k0;
  write_ptr[1] := (DMAX + M - k1) % M;
  if COUNTED then
    late[0] := index >= EARLY + k0;
    late[1] := index >= EARLY + k1;
  else
    late[0] := above0;
    late[1] := above1;
  endif;
  for p: path_t do
    first[p] := write_ptr[p];
    origin[p] := write_ptr[p];
  endfor;
  if down < 2 then
    locked[down] := false;
    joining[down] := false;
    fresh[down] := false;
    undefine write_ptr[down];
    undefine first[down];
    undefine origin[down];
    undefine written[down];
    undefine session[down];
    undefine late[down];
  endif;
  read_valid := false;
  read_stream := false;
  cut_next := false;
  selected := 0;
  forced := FORCED_START;
  manual := 0;
  waiting := false;
  express_open := false;
  cut_pending := false;
  last_old := true;
  last_aligned := false;
  lock_lost := false;
  unproven := false;
  undefine cut_quiet;
  after_cut := false;
  budget := BUDGET;
  for p: path_t do
    turn_lost[p] := false;
  endfor;
  excluded := false;
  age := N;
  stall := 0;
  wait_time := 0;
end;

-- A start repeats for the values that its run does not use, which only
-- gives the same state again. The old stream may have started, or the
-- index wrapped, at any time before.
ruleset down: path_t; k0: 0..DMAX; k1: 0..FAR_LAG; index: DMAX..LATE;
        above0: boolean; above1: boolean do
  startstate
  begin
    if ONE_DOWN then
      start(k0, k0, down, index, above0, above1);
    elsif k1 > lag_limit(1) then
      start(k0, lag_limit(1), 2, index, above0, above1);
    else
      start(k0, k1, 2, index, above0, above1);
    endif;
  end;
endruleset;

assume "environment of the copy" !excluded;
