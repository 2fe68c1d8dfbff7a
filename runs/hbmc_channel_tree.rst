=================================
Partition clock tree by levels
=================================

The partition routed with the flow of d1c3210 met setup and hold but missed two clock targets. Its
stock ``ck_core`` tree reached the registers 264.3 to 347.6 ps after the pin at SS (routed
parasitics, OpenSTA on ``6_final``), against the revised budget of 270 ps, because the builder
delays the ungated registers by three buffers to match its gated branches. And one read-clock leaf,
a BUFx12f under entry 0 of dword 2, drove 35 registers spread over 12 x 22 um, which read 102.8 ps of
clock-pin slew at TT against 60.

Fix
===

``flow/clock/core_clock_tree.tcl`` replaces the stock ``ck_core`` tree after the builder has run.
It moves the clock mux to the pin and builds mux, root, upper, branch and leaf levels, so every
register sits at the same depth. Each group of loads is halved across the longer side of its
bounding box until it fits its level (8 upper loads, 16 branch loads, 24 registers a leaf), and
each buffer is placed at its group's centroid. A clock gate stands in for one of these buffers,
chosen by the fanout its registers need. The read-clock entry gates now drive leaves of at most
18 registers, formed the same way (``flow/clock/read_clock_tree.tcl``).

Three trials led there, all on the placement of d1c3210 (RTL e1efeef, whose partition files are
those of 958dc5e):

* The first tree left the gates' registers on the old stock nets. Sign-off's ``structure`` and
  ``equiv`` checks of the routed result failed on 1,354 undriven pins and 1,176 registers whose
  clock differed from the netlist: the registers of the 24 request-queue entry gates had lost their
  clock with the stock buffers below their gates, and the stock tree's 611 dummy inverters
  (``clkload*``) hung on our leaves or were left undriven. The registers are now connected again,
  the dummy loads are removed, and ``cts.tcl`` stops when any register, latch or gate has no clock
  net (``::tree_check_clock_pins``, which refuses that first database with 1,176 pins).
* With the registers connected, each entry gate (ICGx4) drove its 33 registers directly and took
  104 ps with 140 ps of slew, 90 ps behind the rest. A gate with more than 8 registers now drives
  leaves of its own and moves up a level, and the slot table's 384-register gate moves up two.
* The third tree was routed (detailed route 1 h 41 min on 6 threads while the machine ran other
  jobs, 0 violations after 6 passes) and signed off.

Results
=======

Clock figures are OpenSTA's ``report_clock_latency`` at SS on ``6_final`` with the flow's SPEF,
``func`` constraints, propagated clocks. The register spread is the range of the late arrival at
the registers' clock pins alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of d1c3210 (stock tree)
     - Flow of 24b0775 (own tree)
   * - ``ck_core`` pin to registers and gates, SS
     - 264.3 to 347.6 ps
     - 158.8 to 225.4 ps
   * - ``ck_core`` skew (early against late)
     - 83.3 ps
     - 66.6 ps
   * - Spread of late arrivals at the registers
     - 42 ps
     - 33 ps
   * - Read clocks, pin to registers, SS
     - 113.9 to 246.0 ps
     - 114.3 to 234.3 ps
   * - Hold buffers after the tree, after global route
     - 1,049, 78
     - 673, 20
   * - Cells after global route
     - 28,784
     - 26,975
   * - Sign-off's clock-pin slew at TT, port skew
     - 102.8 ps at 22 pins (missed), within limit
     - 32.3 ps, 52.2 ps
   * - Setup at SS, ``func`` / ``shift``; hold at FF
     - +60.4 ps; +3.2 ps
     - +71.6 ps / +734 ps; -1.2 ps at 14 link inputs
   * - Static IR drop
     - 0.65%
     - 0.60%

``signoff run`` on a copy of ``signoff/hbmc_channel.toml`` whose ``[files]`` name this build, with
six jobs, passed 23 checks, ``clocks``, ``electrical``, ``structure``, ``equiv``, ``crossings``,
``drc``, ``lvs``, ``ir``, ``gatesim``, ``coverage`` and ``mutants`` among them, and failed three:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 353 s
           fail hold/func/FF: -0.001231 ns (at least 0), dn_tbl_row[5] to table_row_q[5]$_DFF_P_/D; 14 of 15559 endpoints miss, by 0.007232 ns in all
   FAIL  rtl          3 of 5 items passed, 1192 s
           fail registers: 2748 of 7580 registers' next states differ from the RTL: ...
   FAIL  record       13 of 17 items passed, 0 s

The hold misses sit on link inputs from the top, whose capture registers hang on a later branch
than the reference pin of the port budget. The flow's global-route estimate had met them with its
8 ps margin, and the extraction took 9 ps of that. ``rtl`` compares the netlist with the present
RTL, which gained the review's read-path reset and write-beat fixes after this build, so it cannot
pass before the partition is built again. ``record`` reports that the figures differ from the run
recorded before (throughput, cell area, power). Sign-off's own ``clock_skew_ns`` figure for the run
is 83.5 ps, over every clock of both modes; the ``ck_core`` figure above is 66.6 ps.

The hold misses went to the ECO stage (``make channel-eco`` with ``ECO_SPEF_DIR`` naming this run's
parasitics, ``flow/hbmc_channel/eco.tcl``, now ``flow/eco.tcl``). With sign-off's SPEF and a 10 ps margin it found 119
endpoints and inserted 118 hold buffers. Its incremental detailed route of the 236 changed nets
started with 841 violations after its first pass and still held 1,323 at 70% of its second, 50
minutes in on four threads, when this record was written, so no database or sign-off of the ECO
exists yet. That many violations for 118 buffers suggests that the buffers went into the crowded
rows where the fillers had stood; legalizing them with a wider search, or hold buffers placed by
the flow with a larger margin before routing, is the next thing to try.

Rebuilt on the present RTL
==========================

The partition was built again on the present RTL (partition files of 84edca7, with the read-path reset
and write-beat fixes) with the flow of c26b633, which raises the hold margin from 8 to 12 ps
(``make -C flow channel channel-cts channel-grt channel-route channel-final``, six threads, then
``make -C flow channel-views CHANNEL_VIEW_SOURCE=6_final``). The ECO stage was not needed. The
margin cost hold buffers but no timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 8 ps (above)
     - Margin 12 ps, present RTL
   * - Hold buffers after the tree, after global route
     - 673, 20
     - 1,545, 65
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0 (detailed route 98 minutes)
   * - Setup at SS, ``func`` / ``shift``
     - +71.6 ps / +734 ps
     - +133.4 ps / +720.9 ps
   * - Hold at SS, TT, FF
     - +20.5, +9.9, -1.2 ps
     - +25.6, +15.4, +7.5 ps
   * - Clock-pin slew at TT, port skew, clock skew
     - 32.3 ps, 52.2 ps, 83.5 ps
     - 37.5 ps, 50.8 ps, 84.1 ps
   * - Placed cells, utilization, IR drop
     - 26,975 (after global route), 0.60%
     - 28,175, 57.2%, 0.71%

``signoff run signoff/hbmc_channel.toml -j 6 --record`` on this build gave SIGNOFF PASS, with 26 checks
passed and the rest not applicable (``runs/signoff.csv``). A first run the same way failed only
because the pending rows for slack, rtl and record had nothing under them any more. The run's bench
is the whole block's, so its throughput (63.3 B a cycle) is the top's figure. Its mutant check
passed, with three survivors (the elastic buffer's pointer reset synchronizer with ``test_mode``
stuck at 1, twice, and the read return's ``reset_q`` stuck at 0).

``signoff run signoff/hbmc_channel.toml -j 14 --release`` on commit efa61c9, whose merged bench holds
the stopped-clock read_reset case and the new tags and activate checks, gave SIGNOFF PASS under the
release bars on the same build, with 27 checks passed, ``record`` among them (every figure within 2%
of the recorded run). It took 20 minutes.

Not done
========

The top has not yet been built on these views.
