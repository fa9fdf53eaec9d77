Runs 20 and 21: mends at the line, reset and protection boundaries
==================================================================

Driving main at its ports (run 19's RTL) showed seven faults at the line,
reset and protection boundaries. All their mends went into one change of
RTL, documents and sign-off configuration, and the block was laid out again
after it, each time from a fresh clone with an empty ``build/`` at
``FLOW_THREADS=8`` by ``make signoff SIGNOFF_FLAGS=--record``: run 20 on
2f28abb, stopped once its findings were in, and run 21 on 3d8c4c2, the
record run.

Each fault got a run in the project's own benches that fails on the RTL
before the mends (c3b9495, which is run 19's RTL with the locked bench of
the standard's sync header) and passes after them. The failing lines below
are quoted from those runs. Runs of faults 3 (input B) and 5 stop at the
bench's line check on c3b9495, because its sync header is still reversed,
so their own failures are quoted from 895f8aa, which mends only the header.

Faults and mends
----------------

#. **Sync header.** Data blocks left with 2'b01 and control blocks with
   2'b10 in bits 1:0, the reverse of IEEE 802.3 (49.2.4.3) with bit 0 sent
   first. The constants of the encoder, calendar mapper and demapper, path
   demapper, selector, SECDED decoder, block decoder and reference model are
   swapped, and the transmit cases written by the model equal the locked
   ones. Boundary bench run ``header`` on c3b9495::

     BENCH FAIL header: line_tx POH block (sequence 0) at 38.400 ns has sync header 2'b10, a control block takes 2'b01
     BENCH FAIL header: 4897 of 4897 data blocks left line_tx with the wrong sync header

#. **5.2 us of differential delay.** ``FULL`` of 2,032 words tolerated
   4,054 blocks. It is now 2,037 words, the smallest value at which
   ``2 x (FULL - GUARD - 1)`` reaches the required 4,062.5 blocks (4,064
   blocks, 5.202 us), leaving 11 words of the buffer (specification,
   Margins and timeouts). Protection bench run ``delay_limit`` (standby
   4,062 blocks later) on c3b9495::

     BENCH FAIL delay_limit: PATH_STATUS 008b, where the masked bits (039f) must stay 0093 (at 18505 ns)
     29 frames lost after the alignment

#. **Far-end restart inside the no-valid timeout.** A locked path tested for
   a POH only at position 0, so the new stream was demapped under the old
   positions for up to a frame. A POH away from position 0 whose sequence
   is neither the frame's own nor the next now ends the lock and starts the
   hunt from it; an early or late POH of the expected sequence (a lost or
   added block) is still left to the checks at position 0, so the run
   ``line_errors`` is unchanged. Protection bench runs ``core_restart_*``
   (input A) on c3b9495 and ``far_restart_*`` (input B) on 895f8aa::

     core_restart_2: m_axis client 3: frame of 737 bytes without TUSER[1] is not a frame that was sent (header serial 11, 708 bytes expected)
     far_restart_0: client 3: frame of 456 bytes without TUSER[1] is not a frame that was sent (header serial 9, 1099 bytes expected)

#. **Short line reset.** The transmitter sent again from the first edge after
   a reset, so a far end kept its lock over a gap of 5 to 7 blocks and
   demapped the rest of the frame 5 or 6 slots off. The line now stays idle
   for 24 ``clk_line`` cycles after either reset is released, longer than a
   far end's no-valid timeout. Boundary bench run ``line_reset_short``, with
   a second block as the far end, on c3b9495::

     BENCH FAIL line_reset_short: line_tx: POH 4 follows POH 3 after 1018 blocks (1023 expected) with valid low for at most 5 clk_line cycles
     BENCH FAIL line_reset_short: 7 frames left the far end without TUSER[1] on the wrong TID or not whole after line reset 1

#. **Restart at sequence 7.** The shortcut at ``EARLY`` (word 4,096) took a
   restart at sequence 7 as the old stream. The specification's own bound
   puts the first word of a restart at sequence ``s`` below
   ``s x 512 + 2,544`` words, so 6,128 for sequence 7, and ``EARLY`` is now
   6,144 (specification, Aligner). Protection bench runs ``restart_seven_*``
   on 895f8aa::

     restart_seven_2: client 2: frame 19, open when the reads stopped, ended without TUSER[1]

#. **TREADY at the first edge of a core reset.** TREADY came from a flop
   cleared at a clock edge, so a beat transferred at the first edge and was
   lost. TREADY now falls with the reset itself. Boundary bench run
   ``tready_reset_edge`` on c3b9495 (all eight phases)::

     BENCH FAIL tready_reset_edge: core_rst_n fell at 3425.530 ns, 0.03 of a clk_core period after an edge; s_axis_tready was 1 at the next edge (3426.500 ns) with TVALID high, so a beat transferred into the reset

#. **Reset crossings.** Each reset reached the other domain asynchronously
   (the ``reset_sync`` stages clear at once) and drove the transmitter's
   valid and block enables and the demappers' lock logic, which it does not
   clear. The other domain's reset now passes one register of the local
   clock, the transmitter masks its output with that register, its block
   register no longer takes an enable from the FIFO, and the FIFO's
   ``wr_ready`` no longer takes the reset. The crossing entry of scheme
   ``other`` without a list is replaced by a generated list
   (``scripts/reset_clears.py``, ``make reset-clears``) of every register
   that ``core_rst_n`` reaches in ``func``, each shown cleared by folding
   the RTL with the reset held. With an empty list the crossings check
   fails (``unlisted/func: 1236 crossings with no [[crossing]] entry``);
   with the list it passes 12 of 12 on the placed netlist of 5fff938.
   Before the mend the entry without a list admitted every such path and
   the check passed 11 of 11 on c3b9495's placed netlist. Boundary bench
   run ``reset_crossing`` (probes on the ports that the reset reaches) on
   c3b9495::

     BENCH FAIL reset_crossing: u_line_transmitter.fifo_valid fell at 4926.130 ns, 0.050 ns after the clk_line edge at 4926.080 ns, between edges; cause core_rst_n alone
     BENCH FAIL reset_crossing: u_tx_fifo.wr_ready fell at 14375.090 ns, 0.590 ns after the clk_core edge at 14374.500 ns, between edges; cause line_rst_n alone

The first form of the mend for fault 7 passed two registers of the local
clock; the locked bench then failed its run ``restarts`` (``line_tx_working_valid
high during a reset``), because the line outputs must be low from the third
``clk_line`` edge of a reset. One register and the output mask meet it.

Benches before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - c3b9495
     - After the mends (5fff938)
   * - Locked bench, 18 items
     - fails (sync header)
     - 18 of 18, ``bench_reset_cut_frames`` 5, ``bench_double_cut_frames`` 5
   * - Protection bench, 19 runs
     - 14 new runs fail, 5 old runs as before
     - 19 of 19
   * - Boundary bench, 4 runs
     - 4 fail
     - 4 of 4

Sign-off of the layout
----------------------

Run 20 (2f28abb) found four things, each mended before run 21:

- The layout's repair reported -4.2 ns on paths from the reset ports to
  ``s_axis_tready`` and ``line_tx_*_valid`` in the first build of the mends,
  because the masks took the muxed reset, whose test bypass passes the port
  straight through; the layout's constraints bound the reset ports at
  1,000 ps and the outputs carry the tester's 5,000 ps. TREADY now takes
  the reset chain gated off in test modes, and the line outputs the core
  reset's register (5a7d800, ba2a765). The clock report's reset bypass
  proof had also failed on the chain reaching TREADY in test mode.
- The crossings check found 68 clock-gate clones of the tree (``clone_6_g_path_1__u_path_demapper_u_input_gate_u_icg.ENA``
  and the like) that the list made from the placed netlist did not name.
  ``scripts/reset_clears.py`` now maps a clone to its gate and lists it with
  a wildcard for the clone number; on run 20's routed netlist all 1,244
  registers reached are cleared, and the check passed 12 of 12.
- The clock report's crossing bounds read only the main configuration file,
  not the generated one that it includes (d119d41).
- 2,431 hold cells against the limit of 2,200: 1,175 of them at the ports
  in capture, nearly all at ``tm_in_data`` into the pass-through bus's west
  registers. The port-register stage found the 512 west registers under one
  subtree and brought the latest only 17.8 ps ahead of the mean, short of
  its 20 ps aim (run 17 had eight subtrees). Not mended.

Insertion delay met its limit in run 20 (345.7 ps for ``clk_core`` at SS
in func, skew 47.4 ps), where run 19 had 363.2 ps.

Run 21 (3d8c4c2) is the record run of the mends. Routed DEF MD5
046fd40b24bbaf975263f908ef49f638. Sign-off gave SIGNOFF FAIL on
``rebuilt`` alone, as in run 19: the pin placer moved 378 of 1,530 pins
along their edges (README, Open). From its report::

  FAIL  rebuilt      10 of 11 items passed, 0 s
          fail doc/pin_order.rst: differs from build/generated/pin_order.rst
  PASS  slack        60 of 60 items passed, 209 s
  PASS  crossings    12 of 12 items passed, 250 s
  PASS  bench        18 of 18 items passed, 738 s
  PASS  mutants      2 of 2 items passed, 1570 s
  PASS  gatesim      24 of 24 items passed, 1920 s
  SIGNOFF FAIL ranchi_mta (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (610c191)
     - Run 21 (3d8c4c2)
     - Limit
   * - Setup, worst of every mode and corner
     - +89.6 ps
     - +66.4 ps
     - at least +50 ps at SS in func and capture
   * - Hold, worst of every mode and corner
     - +6.3 ps
     - +6.0 ps
     - at least 0
   * - Block's own power at SS
     - 18.06 mW
     - 18.11 mW
     - at most 20.4 mW
   * - Cell area
     - 8,763 um2
     - 8,772 um2
     -
   * - Hold cells
     - 1,890
     - 1,621
     - at most 2,200
   * - SLVT share
     - 4.65%
     - 4.58%
     - at most 35%
   * - ``clk_core`` insertion, SS
     - 363.2 ps (miss)
     - 349.8 ps
     - at most 350 ps
   * - ``scan_clk`` insertion, SS
     - not among its misses
     - 359.1 ps in shift, 358.1 ps in capture (miss)
     - at most 350 ps
   * - Pins moved against the committed order
     - 328
     - 378
     - 0

Own checks of run 21: latency (RTL and routed netlist), scan shift, X
check, capture simulation, targets and pin order passed; the clock report
missed on ``scan_clk``'s insertion. CI on a fresh clone of 3d8c4c2 passed
12 of 12 steps (1,001 s of steps). No ``make views``, abstract comparison
or release run was made, since the layout's pins are not release 1.3's.

What stays open
---------------

- The protection bench's ``core_restart_*`` runs no longer exercise the
  demapper's foreign-POH rule, because the line's 24 idle cycles now drop
  the far end's lock first; only the ``far_restart_*`` runs guard that rule.
- The boundary bench's ``reset_crossing`` run judges each reset's entry
  into the other domain only; a domain's own reset is asserted at once by
  design.
- Fault 2 is run at one delay each way round (4,062 blocks), fault 3's
  core resets at widths up to 10 ns.
