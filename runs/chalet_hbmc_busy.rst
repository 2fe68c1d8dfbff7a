================================
Top on the busy-time rule 7 RTL
================================

Table rule 7 now counts the bank-busy time of a PC's bundles of the other direction (RTL 84ef211),
which adds 143 flops to the activate check in ``top_config`` (six-bit row distances for 16 PCs).
The partition's RTL did not change, so the top was built again from synthesis on the views of the
signed-off partition (``CHANNEL_VIEW_SOURCE=6_final``, each corner written in a session of its
own). The floorplan, the tree and the constraints are those of flow 913d565. Synthesis gave
125,812 cells (Yosys's count, 124,257 before).

Flow
====

``make -C flow top-place top-check top-floorplan-cases top-cts top-grt NUM_CORES=10`` ran from
01:42 to 03:09, alone on the machine but for bench runs. Global placement took 11 minutes, the
tree 16 and global route 48. The floorplan check reads:

.. code-block:: text

   ok   25800 scan flops, plain only the 2 reset synchronizer flops
   ok   chain 0: 6450 flops on ck_core to u_ch0/scan_in[0]
   check_floorplan: pass
   floorplan_abutted: refused as expected

The global route stage's own clock report (slow corner, its spine estimate):

.. code-block:: text

   partition ck_core pins       335.5 to  337.1 ps
   top registers           516.1 to  599.2 ps, mean 537.7, 25806 registers
   block                  insertion 599.2 ps, skew 99.3 ps
   class port registers   4542, within 37.4 ps of their mean

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 0618da1 (``runs/chalet_hbmc_mends.rst``)
     - RTL 84ef211
   * - Setup at placement, after the tree, at global route
     - 0.0 ps, -0.7 ps, -9.7 ps on 3 endpoints (TNS -18.8 ps)
     - -6.4 ps, -3.3 ps, -10.3 ps on 18 endpoints (TNS -85.8 ps)
   * - Hold after the tree, at global route
     - +6.9 ps, +7.5 ps
     - +7.7 ps, +20.0 ps
   * - Hold buffers after the tree, at global route
     - 8,187, 21,191
     - 7,614, 21,194
   * - Global route overflow, slew violations after its repair
     - 0, 137
     - 0, 128
   * - Partition pins, block insertion and skew (global route estimate)
     - 335.3 to 336.9 ps, 579.4 ps, 101.8 ps
     - 335.5 to 337.1 ps, 599.2 ps, 99.3 ps

The placement here read the routed partition's views from the start, where the run before read the
placed partition's.

``make -C flow top-route NUM_CORES=10`` took 57 minutes at a peak of 21.4 GB, beside the
partition's sign-off run and a bench run for its first half. The router's passes read 51,941,
6,338, 3,671, 157, 81, 2 and 2 violations, so the route ends with 2, both shorts on M5 at the
north edge of ch3's obstruction (y = 81.08 to 81.17 um) by top nets that cross it:

.. code-block:: text

   violation type: Short
           srcs: net:up_fetch_tag\[27\] inst:u_ch3
           bbox = (469.2960, 81.0770) - (469.3200, 81.1650) on Layer M5
   violation type: Short
           srcs: net:dn_req_row\[95\] inst:u_ch3
           bbox = (368.6400, 81.0770) - (368.6640, 81.1650) on Layer M5

``make -C flow top-final NUM_CORES=10`` wrote the final database and GDS in 20 minutes, beside a CI
trial, and ``runs/chalet_hbmc_route.png`` is drawn from it (``make -C flow pictures-routed``). The
flow's own drop analysis reads 7.15 mV (1.14%) on VDD at its worst instance.

``make top-route-parasitics NUM_CORES=8`` (sign-off's ``--only parasitics``) wrote the route's three
SPEF files in 2 minutes. The run was stopped 8 minutes later, while it timed the block for its own
item, so that the ECO could start, and it has no verdict.

ECO
===

``make -C flow top-eco NUM_CORES=12`` read those SPEF files. In its own view it repaired hold from
-18.2 ps to +7.4 ps (331 hold buffers) and kept setup at 0.0 ps, with 389 new cells, 9 resized and
380 swapped in threshold voltage, then routed every net again from the guides. The router's passes
read 51,586, 6,362, 3,624, 122, 71, 2, 2, 1, 1, 1 and 1 violations, so the route ends after 11
passes with one violation, M2 spacing at a pin of class 2's write-buffer SRAM:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:g_class\[2\].u_port.u_write_buffer.bank_rdata\[444\] inst:g_class\[2\].u_port.u_write_buffer.g_bank\[1\].u_sram/u_macro

Mend, swaps and final stage
===========================

``make -C flow top-eco-mend NUM_CORES=12`` (14:32 to 14:53) destroyed the wires of the one net at
the SRAM pin and routed it again with its neighbours: 11 violations after the first pass, none after
the second (``eco_mend: 0 violations left``), at a peak of 20.0 GB.

The swap stage reads the parasitics of a sign-off run of the ECO's route. The release build gets them
from ``make -C flow top-final`` and ``make top-eco-parasitics``; here the final stage was left out
before the swaps, and the parasitics came from ``signoff run --only parasitics -j 12 --out
build/signoff/chalet_hbmc_eco`` with a scratch copy of ``signoff/chalet_hbmc.toml`` whose ``odb`` is
the mended ``5_route.odb`` (the same wires; the final stage adds no wire). It wrote the three SPEF
files in 2 minutes and passed its own 3 items in 30 minutes; the swaps started once the SPEF files
were written.

``make -C flow top-eco-swap NUM_CORES=8`` (5 minutes) read those SPEF files: 53 pins over the
320 ps slew limit at SS in its view, 32 drivers swapped to a faster threshold voltage in place, and 3
pins left whose drivers have no faster flavor:

.. code-block:: text

   u_crossbar/g_link[2].u_link/_2164_/Y  320.00  327.82   -7.82 (VIOLATED)
   u_crossbar/g_link[2].u_link/_2355_/A  320.00  324.72   -4.72 (VIOLATED)
   place51183/A                          320.00  320.02   -0.02 (VIOLATED)

Setup stayed at 0.0 ps and hold read +3.0 ps in that view. ``make -C flow top-final NUM_CORES=10``
then wrote the final database and GDS in 20 minutes (flow drop 7.15 mV, 1.14%), and
``runs/chalet_hbmc_route.png`` is drawn from it.

Flat timing
===========

``make flat-timing-slow-func`` and ``flat-timing-fast-func`` (``FLAT_THREADS=1``) on the exports of
the whole sign-off run below, with those of the partition's sign-off run:

- ``func`` SS: setup -14.5 ps (TNS -19.5 ps) from the input ``cl1_req_valid`` into class 1's
  ``u_request/ready_q``, hold +25.5 ps; ``ck_core`` at the partition pins 377.2 to 401.9 ps,
  partition flops to 630.1 ps (every partition over 600), the top's flops to 617.8 ps, skew across
  the block 96.4 ps (35.5 ps inside each partition); read clocks 209.5 to 244.2 ps of insertion with
  skew up to 82.2 ps (``rck_pc0_dw1`` of every partition, against 80) and capture branches 149.0 to
  167.1 ps; 64 Gray buses within 38.6 ps of spread and 153.8 ps of delay; 19 misses;
- ``func`` FF: setup +99.4 ps, hold +3.0 ps, every read clock and Gray bus met, no miss.

The flat report names only the worst path of each check. The scan links between partitions, whose
setup at SS missed by 27.7 ps on the earlier RTL's fifth ECO route, are no worse than -14.5 ps here,
and the endpoints other than the worst add up to -5.0 ps; which endpoints those are was not listed.

``make flat-timing-slow-shift`` and ``flat-timing-fast-shift`` on the same exports: setup met in
both (+561.6 ps at SS), hold met at SS (+9.6 ps) and missed at FF, -25.1 ps (TNS -3,472.6 ps) from
crossbar link 4's ``dn_wd_data[54]`` into ch4, the top's link registers into the partitions, as on
the earlier RTL's ECO routes (-34.8 ps at FF on the fifth).

Other checks on these databases
===============================

- ``make scan-shift`` on both ``6_final`` databases: PASS, the partition's 8 chains of 613 to 1,337
  flops and the top's 8 chains of 4,904 to 17,146 flops with its partitions (9 minutes);
- ``make port-buffers`` on the sign-off run's databases: the 4,424 ports on partition pins pass;
- ``make vt-share`` on the same exports: SLVT 18.0% of the block's cells, the top's own 15.7%, the
  partition's 19.8%.

Whole sign-off run
==================

``signoff run signoff/chalet_hbmc.toml -j 13 --record``, started at 15:27 on the final database
above from commit 3a42c76, whose pending list no longer had the ``ir`` and ``levels`` rows. Its log,
in order, up to the point reached when the round closed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 119 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 705 s
   PASS  placement    4 of 4 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  rtl          7 of 7 items passed, 1181 s
   PASS  grid         7 of 7 items passed, 1564 s
   PASS  power        3 of 3 items passed, 1766 s
   PASS  lvs          7 of 7 items passed, 2845 s
   PASS  drc          3 of 3 items passed, 3119 s
   PASS  crossings    5 of 5 items passed, 3318 s
   PASS  macros       11 of 11 items passed, 3473 s
   PASS  parasitics   3 of 3 items passed, 4192 s
   OPEN  electrical   10 of 13 items passed, 4192 s
   FAIL  slack        45 of 46 items passed, 4200 s
   PASS  corners      11 of 11 items passed, 4200 s
   PASS  ir           2 of 2 items passed, 4666 s

- ``slack``: every timing item passes; the one fail is ``pending/*: nothing fails under the pending
  row chalet_hbmc:slack: remove the row``. The row was kept for this run because the ECO's own view
  had read 0.0 ps of setup and the earlier RTL's fifth ECO route had missed by 1.1 ps in sign-off's
  view; it was removed after (c85d234). Worst slacks from the run's ``timing/MODE/CORNER/sta.tsv``:

  .. code-block:: text

     func  SS  setup  0.0 ps at the lockup latch scan_lockup_3 (latch setup); +5.7 ps at the worst
                      register, cl1_req_valid into g_class[1].u_port.u_request/ready_q
     func  TT  setup +17.8 ps   FF +99.4 ps
     func  hold  SS +9.8 ps  TT +13.4 ps  FF +3.0 ps (class 1's completion queue, a scan-in pin)
     shift setup SS +4,255 ps; hold SS +27.1 ps  TT +16.0 ps  FF +3.0 ps

- ``electrical``: slew at SS in ``func`` and ``shift``, 3 pins each (the three that the swap stage
  left, 327.8 ps at most), and the port-buffer ``tool:`` item (4,424 ports, unchanged); slew at TT
  and FF, capacitance and fanout pass.
- ``drc`` ran its deck on 461 of the die's 2,304 windows; ``lvs`` traced metal and vias to the cells'
  pins (the kit has no LVS deck), the partitions not checked inside.
- ``ir``: 8.93 mV (1.28%) on VDD and 9.26 mV (1.32%) on VSS at worst, against 2.0%.
- ``mutants``: survivors 0, 16 and 29 of all and 95 of the control logic, as in the ``--only`` run
  on a968b42.

After ``ir`` the run went on to its clock audits, one mode at a time on one core: that of ``func`` at
SS started at 16:45. By 19:12 it had timed the 93 clock pairs and the 6,717 port groups without
exceptions (about an hour, the ports at about 130 a minute), the clock pairs again with them, and
2,633 port groups with them, at about 50 a minute, so it needed more than an hour more before the
``shift`` audit could start. ``routing``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and
``record`` had not ended, the run had no verdict and wrote no report or record, and the stop ended it.
A second whole run with the ``slack`` row removed was started at 16:50 and stopped at 17:08, since it
could not end within the round.
