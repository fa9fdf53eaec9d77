Runs 26 and 27: the port registers' lead bounded at every corner
================================================================

Run 25 (2c967a4) failed sign-off's ``clocks`` check on the port skew of
``clk_core`` at SS, in ``func`` and ``capture``::

  fail port_skew/func/SS/clk_core: 0.055372 ns (at most 0.05), u_passthrough_bus.west_valid$_DFF_P_/CLK at 0.2407, mean 0.2961; 1 of 1341 port registers over

and ``make clock-report`` missed the skew target of 80 ps by 1.6 ps with
``west_valid`` as the earliest register. The RTL is unchanged since run 25
(0387172); only the port-register stage of the clock tree changed. Run 26
is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of 3443bb9 with an empty ``build/``.

Cause and change
----------------

The port-register stage (``flow/port_registers.tcl``) gives the subtrees of
the registers that capture ``tm_in_data`` and ``tm_in_valid`` a branch from
higher up the tree, so that they clock ahead of the mean arrival by what
their hold at FF needs. It measured the lead, and bounded it, at the fast
corner only: at most 35 ps (f2dafef). A lead is a difference of clock
delays and grows with them: the one-register group of ``west_valid`` stood
31.8 ps ahead at FF by the stage's estimate and 55.4 ps ahead at SS on the
routed layout, while the port skew bound, 5% of the period, is 50 ps at
every corner.

The stage now measures each register of a group at every corner against
that corner's mean, and keeps only branch trials whose largest lead at any
corner is at most ``PORT_CLOCK_LEAD_LIMIT``, now 45 ps, 5 ps under the
bound; the lead it aims at is still 25 ps at FF (3443bb9). On the
placement estimates of run 26 every group met both::

  [INFO FLW-0963] Port group clkbuf_4_8__f__15553_: latest register -25.0 ps from the new mean at fast, largest lead 35.5 ps at any corner.
  [INFO FLW-0963] Port group clkbuf_4_0__f__15553_: latest register -26.1 ps from the new mean at fast, largest lead 39.7 ps at any corner.
  [INFO FLW-0963] Port group clkbuf_leaf_155__15553_: latest register -25.8 ps from the new mean at fast, largest lead 39.1 ps at any corner.
  [INFO FLW-0963] Port group u_passthrough_bus.g_group\[0\].u_west_gate.u_icg: latest register -33.9 ps from the new mean at fast, largest lead 42.8 ps at any corner.
  [INFO FLW-0963] Port group u_passthrough_bus.g_group\[7\].u_west_gate.u_icg: latest register -30.6 ps from the new mean at fast, largest lead 44.0 ps at any corner.

The same layout was first built in the working tree and judged with
``signoff run --only clocks,slack`` (27 of 27 and 60 of 60 items); run 26
rebuilt it in the fresh clone.

Sign-off
--------

Routed DEF MD5 7c71e2bf0e5f1e89220ffcd6785b2087. SIGNOFF FAIL, 29 checks
passed; ``rebuilt`` failed alone, on ``doc/pin_order.rst`` (331 of 1,530
pins moved along their edges, as in run 25, since the pins are placed
before the clock tree). ``frozen``, ``antenna``, ``levels`` and ``record``
had nothing to judge::

  PASS  clocks       27 of 27 items passed, 1388 s
  PASS  slack        60 of 60 items passed, 272 s
  PASS  mutants      2 of 2 items passed, 1637 s
  PASS  gatesim      24 of 24 items passed, 2140 s
  SIGNOFF FAIL ranchi_mta (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The port skew of ``clk_core`` is 45.8 ps at SS (``west_valid``), 35.9 ps at
TT and 30.2 ps at FF (``west_data[54]``), against 50 ps. That of
``scan_clk`` in ``shift`` is 47.1 ps at SS, against 500 ps.

The pin table's miss is now a row of ``tb/pending`` (5f0d278), with its
figure. Run 27, ``make signoff FLOW_THREADS=8`` without ``--record`` in a
fresh clone of 107f8bf, which holds that row, built the same routed DEF
(same MD5) and ended::

  OPEN  rebuilt      10 of 11 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN ranchi_mta (not signed off): 30 passed; open: rebuilt; not applicable: frozen, antenna, levels

with the difference still printed under ``rebuilt``, 8 of 8 own checks
passing and ``make signoff`` exiting 0.

Own checks: 8 of 8 passed. ``make clock-report`` passed all 154 rows: skew
69.8 ps at most (``scan_clk`` in ``shift`` at SS; ``clk_core`` 69.0 ps at
SS), insertion 339.2 ps at most (``clk_core``, SS), ``scan_en`` margins
of at least 1,660.9 ps at SS and 2,154.2 ps at FF. ``make targets``:
1,865 hold cells, SLVT 4.15% of 44,829 cells, 54.86% routed utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (2c967a4)
     - Run 26 (3443bb9)
     - Limit
   * - Port skew, ``clk_core``, SS
     - 55.4 ps (miss)
     - 45.8 ps
     - 50 ps
   * - Skew, every clock, mode and corner
     - 81.6 ps (miss)
     - 69.8 ps
     - 80 ps
   * - Setup, worst of every mode and corner
     - +107.1 ps
     - +102.0 ps (``scan_in[9]`` to ``stage_position[25]``, func, SS)
     - at least +50 ps at SS in func and capture
   * - Hold, worst of every mode and corner
     - +1.4 ps
     - +8.2 ps (``tm_in_data[85]``, func and capture, FF)
     - at least 0
   * - Hold cells
     - 1,853
     - 1,865
     - at most 2,200
   * - Insertion delay
     - 339.1 ps
     - 339.2 ps
     - 350 ps
   * - Block's own power at SS
     - 17.76 mW
     - 17.82 mW (66.23 mW with the SRAMs)
     - at most 20.4 mW
   * - Cell area
     - 8,722 um2
     - 8,773 um2
     -
   * - Static IR drop
     - 1.77%
     - 1.71% (10.8 mV) on VSS, an estimate
     - 3%
   * - Mutants, full and control draws
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same survivors)
     - 85%, 70%

Bench 18 of 18 items, coverage 100% of lines and branches, crossings 12 of
12, DRC (258 rules) and LVS passed.
