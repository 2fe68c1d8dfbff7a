=============================
Top sign-off, first whole run
=============================

``signoff run signoff/chalet_hbmc.toml --record -j 14`` on the routed top of
``runs/chalet_hbmc_final.rst``: RTL 958dc5e, flow of commit cce81da, with the partition's GDS and
views from the flow of commit 278302f (RTL a75d9fe, whose partition files are those of 958dc5e).
The run started at the sign-off configuration and constraints of commit e1efeef and took
14,008 s (3 h 53 min). Its longest part was the clock audit of ``func`` at SS: 3 h 24 min on one
core, its output stepping through the 6,621 ports one by one. DRC ran on 461 of the die's 2,304
windows of 10 um, in 67 minutes on 14 cores.

Then the project's own checks on that run's exports (``make flat-timing``, ``make vt-share``), and
three configuration changes tried with ``--only`` runs (below).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - -429.3 / -299.0 / -229.3 ps, all three on the chain link into ch0's ``scan_in[3]``
   * - Setup slack, ``shift``, SS
     - +4,846 ps
   * - Hold slack, ``func``, SS / TT / FF
     - -166.5 / -151.7 / -151.9 ps (3,515, 4,052 and 5,350 endpoints)
   * - ``ck_core`` mean arrival at the top's flops at SS, clock skew (sign-off's figure)
     - 636 ps, 254 ps
   * - Static IR drop
     - 1.24% (limit 2.0%)
   * - Cells as placed, utilization, cell area
     - 85,286, 46.9%, 11,801 um2
   * - Router violations, DRC violations
     - 0, 0 (461 windows)
   * - Power with the workload's activity
     - 201.4 mW, each partition counted with its own run's 10.87 mW
   * - Wire length
     - 2,260,675 um

Checks
======

Passed: lock, design, structure, placement, bench, coverage, grid, gatesim, power, macros, corners, lvs
(traced to the cells' and the partitions' pins), ir, drc, routing, exceptions and sdc.

Failed or open, with what the reports show:

- ``slack``: in ``func`` at SS the worst setup path is the chain link from ``scan_lockup_3`` into
  ch0's ``scan_in[3]`` (-429 ps). Of functional paths, class 3's head clock gate misses by 240 ps,
  and 323 response-data registers of classes 2 and 3 miss by up to 50 ps, all behind
  ``cl3_rsp_ready`` or ``cl2_rsp_ready``, which enable 256 registers each. Hold is not repaired at
  the top: of the 3,515 endpoints that miss at SS, 2,035 are write-buffer SRAM inputs, 747 skid
  data registers and 140 response SRAM inputs (a count of ``timing/func/SS/sta.tsv``). Removal from
  ``rst_n`` at the reset synchronizer's first stage misses by 129 ps, since the constraints timed
  the reset as a ``ck_core`` input.
- ``electrical``: 784 pins over the 320 ps slew limit at SS, the worst 930 ps at the enable of class
  0's write-buffer lane clock gate, then scan links (``QN`` to ``SI``) and crossbar links; one pin
  at 54 fF against 46. After the tree the top's flow repairs only by sizing, and skips the repair
  after global routing, so these wires keep the slew they were routed with.
- ``parasitics``: 4,456 of 95,050 loaded nets have no parasitics, each a PHY port on its
  partition's pin. The partitions abut the south edge and their pins touch the ports, so the route
  drew no wire; LVS traces them. The partitions are to stand off the edge so that each net gets a
  wire.
- ``clocks``: port skew of ``ck_core`` 156 ps at SS against 62.5 (855 of 3,372 port registers),
  and clock-pin slew of 79.9 ps at TT at 10 pins, the worst in the class map.
- ``rtl``: 711 points differ from the RTL and 3,309 are unmatched. The differences lie in class 0's
  configuration path (its request head, its tag status and the tables sent to the partitions),
  downstream of ``u_config``, whose 4-bit state register synthesis recoded one-hot into 11 flops (final netlist) and whose
  ``quiet`` and ``row_count`` registers found no partner. Synthesis also merged the reset tree's
  register copies (``partition_rst_n``, ``link_rst_n``, ``class_rst_n``). The bench passes on the
  final netlist (``gatesim``). The cause is not found yet.
- ``equiv``: ch0's scan inputs 0 to 3 differ from the synthesized netlist, since stitching puts the
  top's segment of chains 0 to 3 ahead of them.
- ``crossings``: 44 crossings without an entry: the read-path resets into the partitions, and the
  scan links between ``scan_in``, the partitions and ``scan_out``.
- ``constrained``: in ``shift`` the partitions' clock pins read as unclocked and 33 inputs have no
  delay, the two ``tool:`` items of the early runs (the partition takes one view a corner for both
  modes); tried again here, with the same result.
- ``levels``: the partition's run on file was of commit f24096e and failed; the class-port RTL of
  958dc5e came after it.
- open as before: ``size`` (65,742 logic cells against 51,000), ``mutants`` (25 of 30) and
  ``goals`` (52 B a cycle against 96).

Flat timing
===========

``make flat-timing`` reads both levels' final netlists with the partition's parasitics read into each
of the eight instances (OpenSTA, one corner and one mode a session, about 7 minutes each on one
thread). The first run stopped at once: 4,456 loaded nets have no parasitics, the same PHY nets as in
``parasitics`` above. The script now lists those nets as a miss and still takes every figure, timing
those nets without top-level wires, so a run shows all that it misses. The spread and delay of every
Gray bus, and every read clock's insertion, skew and capture latency, are within their targets.
``ck_core`` is not:

.. code-block:: text

   ck_core from the top pin (ps), SS, func
   level    flops    at pin  insertion    skew  result
   u_ch0     5333     366.1      784.4    42.4  FAIL
   u_ch2     5333     345.9      708.0    42.4  FAIL
   u_ch5     5333     335.7      697.1    42.4  FAIL
   u_ch7     5333     358.2      781.7    42.4  FAIL
   top      13171                873.4   362.0  FAIL
   block    55835                873.4   362.0  FAIL

   read clocks, SS: insertion 187.0 to 204.7, skew 58.9 to 65.6, capture latency 129.3 to 145.5
   Gray buses, SS: spread at most 34.2, delay at most 131.0; FF: at most 17.6 and 66.1

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
     - Worst paths
   * - SS ``func``
     - -686.2 ps
     - -166.5 ps
     - setup: ``scan_lockup_3`` into a scan input of ch0; hold: class 0's ``cfg_packet[252]`` into
       the class map's ``active_list[25]`` scan input
   * - FF ``func``
     - -408.9 ps
     - -151.9 ps
     - setup: the same link; hold: class 0's ``cfg_packet[194]`` into its write-buffer SRAM
   * - SS ``shift``
     - +96.8 ps
     - -690.9 ps
     - hold: ``u_ch0/reset_q`` to the reset synchronizer of dword 1 in ch0
   * - FF ``shift``
     - +234.0 ps
     - -661.6 ps
     - hold: ``u_ch5/reset_q`` to the reset synchronizer of dword 1 in ch5

The ``shift`` hold misses lie inside the partitions, on paths that the partition's own ``shift``
run passes. In ``shift`` mode a partition's ``ck_core`` domain takes ``scan_clk`` through the top's
clock mux and the ``ck_core`` tree, and its read-clock domains take it at the partition's
``scan_clk`` pin. The top's final netlist drives all eight ``scan_clk`` pins from one BUFx8
(``input1941``) over one net across the die, with no tree, so the read-clock domains are clocked
late against the ``ck_core`` domain of the same partition. Sign-off times the partitions by their
views and cannot see a path inside one; the flat run does.

The SLVT share, from the final netlists (``make vt-share``): 19.8% of the partition's 29,015 cells,
22.1% of the top's 85,286, and 20.4% of the block's 317,406, against 32%.

Configuration changes after the run
===================================

- ``rst_n`` is bounded like the read-path resets (``set_max_delay`` with no hold check) and has a
  ``reset`` crossing entry for the top's reset synchronizer, as the interface specification calls
  it asynchronous. Sign-off's timing has not been run with this change.
- Crossing entries for the read-path resets (taken on their reason, since the synchronizers lie
  inside the partitions, whose own check covers them) and for the scan links (``static``).
- ``[[inserted]]`` holds ch0's scan inputs at 0 with ``scan_en``, in both netlists.

``signoff run signoff/chalet_hbmc.toml --only crossings,equiv`` on the same layout then passed both
checks. The flat-timing runs above were taken with the new ``rst_n`` constraints.
