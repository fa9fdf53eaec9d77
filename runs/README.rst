Runs
====

One row for each run that decided something. Stage is the last stage the run
reached. WNS and TNS are setup figures at the slow corner in func mode, for
clk_core and clk_line, from the flow's own timing unless the row says
otherwise; hold is the worst hold slack at the fast corner. Overflow is the
global route's count of gcell edges over capacity. A dash is a figure that the
stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 16 10 8 10 8 10

   * - Run
     - Commit
     - Stage
     - WNS core / line (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 first synthesis <01-first-synthesis.rst>`_
     - 255f65e
     - synthesis
     - -79 / -
     - -577
     - -
     - -
     - -
     - 6,329 + 26,831 SRAM
   * - `02 bench faults <02-bench-faults.rst>`_
     - d51aba6, 8760862
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - `03 placement <03-placement.rst>`_
     - 14e4669
     - global placement
     - +95.0 / +319.9
     - 0
     - -
     - 40 edges
     - -
     - 7,759 + 27,493 fixed
   * - `04 five clients <04-five-clients.rst>`_
     - 7650d8b
     - global placement
     - +121.0 / +326.4
     - 0
     - -
     - 12 edges
     - -
     - 8,308 + 27,495 fixed
   * - `05 stock tree trial <05-stock-tree-trial.rst>`_
     - 7650d8b
     - clock tree (stock, trial)
     - -83.8 / -
     - -35,278
     - -
     - -
     - -
     - 37,107 design area
   * - `06 mutants <06-mutants.rst>`_
     - 3933ed6, 414772d
     - RTL mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `07 clock tree and route <07-clock-tree-and-route.rst>`_
     - 27c5573 to c511a18
     - GDS
     - +161.9 (flow, 27c5573)
     - 0
     - -
     - 9 edges, then 0
     - 2, then 0
     - 36,744 design area
   * - `08 first sign-off runs <08-first-signoff-runs.rst>`_
     - 6b59715 to 9fcb015
     - full sign-off
     - +168.1 (func SS, sign-off)
     - 0
     - +4.8 (func FF, run 1)
     - 0 to 4 edges
     - 0
     - 9,328 cells + 27,096 SRAM (run 1)
   * - `09 sign-off of the frozen RTL <09-final-signoff.rst>`_
     - bf77bc4
     - full sign-off, SIGNOFF PASS
     - +133.2 (func SS, sign-off)
     - 0
     - +1.6 (shift FF)
     - 2 edges
     - 0
     - 9,139 cells + 27,096 SRAM
   * - `10 bus pins, hold buffers and clock gates <10-bus-pins-hold-buffers-clock-gates.rst>`_
     - dd380c6, 03516d2
     - GDS, sign-off slack and electrical
     - +117.7 (func SS, sign-off)
     - 0
     - +3.8 (shift FF)
     - 0 edges
     - 0
     - 9,103 cells + 27,096 SRAM
   * - `11 closure, clean-checkout sign-off <11-closure-signoff.rst>`_
     - 7a4854e, then 41a56c5
     - full sign-off of a fresh clone, SIGNOFF PASS (41a56c5)
     - +160.5 (func SS, sign-off)
     - 0
     - +4.3 (shift FF)
     - 0 edges
     - 0 (41a56c5); 1 M6 marker (7a4854e)
     - 9,022 cells + 27,096 SRAM
   * - `12 release 1.0 <12-release-1.0.rst>`_
     - 1502e17, then 1d0dd2e
     - full sign-off of a fresh clone, SIGNOFF PASS (1d0dd2e)
     - +158.4 (func SS, sign-off)
     - 0
     - +2.8 (shift FF)
     - 0 edges
     - 0
     - 9,018 cells + 27,096 SRAM
   * - `13 staggered restart <13-staggered-restart.rst>`_
     - b47c0ce
     - protocol model and RTL simulation, fault open
     - -
     - -
     - -
     - -
     - -
     - -
   * - `14 release 1.0.1 <14-release-1.0.1.rst>`_
     - b891187
     - full sign-off, SIGNOFF PASS; views read back
     - +81.1 (func SS, sign-off)
     - 0
     - +6.7 (shift FF)
     - 0 edges
     - 0
     - 9,125 cells + 27,096 SRAM
   * - `15 power baseline <15-power-baseline.rst>`_
     - 9e8b018 (layout of b891187)
     - sign-off power of run 14 taken apart by cause
     - -
     - -
     - -
     - -
     - -
     - -
   * - `16 release 1.1 <16-release-1.1.rst>`_
     - d304a93
     - full sign-off, SIGNOFF PASS; release run FAIL (faults, record)
     - +105.4 (func SS, sign-off)
     - 0
     - +10.1 (shift FF)
     - 0 edges
     - 0
     - 8,613 cells + 27,096 SRAM
   * - `17 release 1.2 <17-release-1.2.rst>`_
     - ce4ef40
     - full sign-off, SIGNOFF PASS; views read back; release run SIGNOFF PASS
     - +97.7 (func SS, sign-off)
     - 0
     - +5.4 (shift FF)
     - 0 edges
     - 0
     - 8,520 cells + 27,096 SRAM
   * - `18 release 1.3 <18-release-1.3.rst>`_
     - fc41573, ECO at 163d3f2
     - functional ECO on release 1.2's routed database; both sign-off runs SIGNOFF PASS; views read back; release run SIGNOFF FAIL on record, then SIGNOFF PASS (32 checks, the seven planted faults and the record among them)
     - +98.7 (func SS, sign-off)
     - 0
     - +6.9 (shift FF)
     - not run again (incremental route)
     - 0
     - 8,530 cells + 27,096 SRAM
   * - `19 first build of 2.0 <19-release-2.0-first-build.rst>`_
     - 610c191
     - full sign-off SIGNOFF FAIL (rebuilt: 328 pins moved); clock report misses insertion (363.2 ps); no views, no release run
     - +89.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 2 tracks on 2 edges
     - 0
     - 8,763 cells + 27,096 SRAM
   * - `20 and 21 boundary mends <20-boundary-mends.rst>`_
     - 2f28abb, 3d8c4c2
     - run 20 stopped after its findings (crossing clones, reset paths to outputs, 2,431 hold cells); run 21 full sign-off SIGNOFF FAIL (rebuilt: 378 pins moved); clock report misses ``scan_clk`` insertion (359.1 ps)
     - +66.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - not read
     - 0
     - 8,772 cells + 27,096 SRAM
   * - `22 and 23 transmit FIFO reset and same-sequence restart <22-fifo-reset-and-same-restart.rst>`_
     - a3dec64, ef98184
     - run 22 to the routed database for the core reset's crossing list; run 23 full sign-off SIGNOFF FAIL (rebuilt: 341 pins moved), every own check passed
     - +104.9 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0 edges
     - 0
     - 8,738 cells + 27,096 SRAM
   * - `24 and 25 restart behind a POH <24-restart-behind-poh.rst>`_
     - 0387172 to 2c967a4
     - run 24: builds in the working tree (leakage recovery stop, 2,337 and 2,220 hold cells, lead fixes); run 25 full sign-off SIGNOFF FAIL (rebuilt: 331 pins moved; clocks: port skew 55.4 ps), clock report misses skew (81.6 ps)
     - +107.1 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 1 track on 1 edge
     - 0
     - 8,722 cells + 27,096 SRAM
   * - `26 and 27 port lead at every corner <26-port-lead-every-corner.rst>`_
     - 3443bb9, 107f8bf
     - run 26 full sign-off SIGNOFF FAIL (rebuilt: 331 pins moved); port skew 45.8 ps; every own check passed; run 27 the same layout with the pin row in ``tb/pending``: SIGNOFF OPEN
     - +102.0 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 1 track on 1 edge
     - 0
     - 8,773 cells + 27,096 SRAM
