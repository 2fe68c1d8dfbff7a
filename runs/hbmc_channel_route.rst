=============================
Routed partition and sign-off
=============================

``make channel channel-finish`` with the flow of commit 278302f (RTL a75d9fe), then sign-off of the
routed database (``signoff run signoff/hbmc_channel.toml``), twice: before and after the constraint and
configuration changes below.

Route
=====

Global route had no overflow (M2 49.5%, M3 39.8%, M4 24.8% used) and its repair added 37 hold
buffers. Detailed route took five passes, from 11,693 violations after the first (most on M2: end of
line and spacing) to 0, in about two hours on 8 threads on a loaded machine. That is most of the
run, and crowding on M2 is the likely cause.

First sign-off run
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +65.3 / +377.9 / +428.4 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +10.8 / +6.4 / +2.9 ps
   * - ``ck_core`` mean arrival at SS
     - 309 ps
   * - Read-clock mean arrival at SS
     - 166 to 202 ps
   * - Clock skew (sign-off's figure)
     - 214 ps
   * - Static IR drop
     - 0.47% (3.3 mV)
   * - Cells as placed, utilization
     - 29,015, 58.4%
   * - Router violations, DRC violations
     - 0, 0
   * - Power with the workload's activity
     - 10.9 mW

Passed: lock, design, placement, size, structure, grid, equiv, parasitics, corners, lvs, routing,
coverage, bench, gatesim, drc, rtl, mutants, exceptions, constrained, power, ir. Failed, and what
followed:

- crossings: 2,104 crossings without a ``[[crossing]]`` entry. They are the ones the specification
  names (Gray pointers, both read-path resets, elastic-buffer words), now listed with their schemes.
- slack: hold in ``shift`` mode, -134 ps at SS on 144 endpoints and -83 ps at FF on 274. The ports'
  registers had 0 ns of minimum input delay, and the crossing registers' D inputs see the read-clock
  and ``ck_core`` trees both run on ``scan_clk``. The shift constraints now give every input at least
  1 ns after the edge (the ports' budget for ``shift`` changed with it), and drop the hold check at
  the D inputs of the crossing registers, which load SI while shifting. The three SI endpoints among
  the misses were the first flops of chains, fed from ``scan_in``.
- electrical: 12 scan ports without a buffer (``scan_in[4..7]`` and every ``scan_out``), and 34 pins
  over the 320 ps slew limit by up to 18 ps at SS (27 at FF), all on one net of 127 loads driven by a
  BUFx10 in dword 1. Both stay open. An ECO on the routed database (buffers on the 12 ports, slew
  repair with extracted wires, the 71 touched nets routed again) failed: ``repair_design`` found no
  net over a 280 ps limit of its own, and the incremental ``detailed_route`` reported 610,561
  violations at 70% of its first pass, so it was stopped and the script was not kept. The ports'
  buffers belong in the flow before routing (``scan_in`` and ``scan_out`` are wired only when the
  chains are stitched, after the flow buffers its ports).
- clocks: clock-pin slew at TT of 83.8 ps against 60 at three reset-synchronizer flops of dword 1,
  which hang on the read-clock tree's last buffer of the domain's other registers.
- sdc: ``scan_in`` and ``scan_out`` had no ``func`` budget in the configuration. They now have 100
  ps outside (a budget of 0 is refused, as the top's early run showed).
- record: the run was not recorded.

Second sign-off run
===================

With the crossings listed, the shift budgets and the scan ports' functional budget (commit f24096e, same
layout), 24 checks pass and two fail, both listed in ``signoff/pending``. The run was recorded
(``--record``, ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - crossings
     - 2,104 unlisted
     - pass (7 of 7)
   * - slack
     - hold in ``shift`` -134 ps at SS, 274 endpoints at FF
     - pass (39 of 39), worst hold +2.9 ps at FF in both modes
   * - sdc
     - scan ports without a ``func`` budget
     - pass
   * - electrical
     - port buffers, slew 18 ps over
     - unchanged
   * - clocks
     - clock-pin slew 83.8 ps at TT
     - unchanged
   * - mutants (partition's own draw)
     - 27 of 30, control 18 of 20
     - 27 of 30, control 18 of 20

The scan shift simulation of this routed netlist (``scan_shift.py`` on 6_final, chains reordered by
leaf) shifted all eight chains, 592 to 1,334 flops, with the expected inversions.
