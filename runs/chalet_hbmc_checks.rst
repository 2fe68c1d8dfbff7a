===================================================================
Top on the input slots: sign-off's checks on its route, and rebuild
===================================================================

Two builds of the top. The first is the route of RTL 132f9b9 (the class ports' input slots) from
``runs/chalet_hbmc_spines.rst``: its final stage ran here, then sign-off's layout, timing and deck
checks, flat timing and the project's own port-buffer check. It cannot be signed off, since RTL
52cbc08 (the read-pointer copies of the response port) came after it, but its checks show what a
whole run of the present RTL will meet. The second is that rebuild: the present RTL (files of
d943f0d) from synthesis through detailed route. Figures are at SS unless a line says otherwise.

Checks on the route of 132f9b9
==============================

``make -C flow top-final`` (``do-finish do-gds``, 43 minutes on 4 threads, flow of 997eeff) on
that build, kept apart in its own build folder. Then ``signoff run`` with ``--only
timing,layout,decks,equiv,structure,crossings -j 6`` on a copy of ``signoff/chalet_hbmc.toml``
whose ``[files]`` named that folder (the copy is not committed). ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``rtl`` and ``levels`` were left out: the first four do not depend on
the layout and ran in CI on the present RTL, and ``rtl`` would compare an older netlist with the
present RTL. The run is therefore no sign-off (SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What the reports show
   * - structure, equiv, crossings, placement, macros, corners, parasitics, power
     - pass
     - ``parasitics`` passes: with the partitions 0.384 um off the south edge every PHY net has a
       wire, where the first whole run found 4,456 without
   * - grid
     - fail
     - 114 supply pins on no net: the 57 clock buffers of the scan tree and the spines, which the flow
       marks dont-touch, so the final stage's ``global_connect`` skipped them. Fixed in flow 8c45b22
       (``grt_pre.tcl`` joins them before routing); the rebuild below has it
   * - ir
     - error
     - the same 57 cells: their current cannot be counted without a supply net
   * - electrical
     - fail
     - slew: 505 pins over 320 ps at SS (63 at TT, 72 at FF), the worst 435.7 ps in the crossbar
       links (``u_crossbar/g_link[5].u_link``); port buffers: 4,424 top ports (every PHY port but
       the 32 read clocks) go straight to a partition pin, which sign-off counts as logic (below)
   * - slack
     - fail
     - setup: 57 ``cl2_rsp_rdata`` ports behind the response skid's one read pointer, worst -33.4 ps
       (RTL 52cbc08 copies the pointer; not in this build); hold: -6.9 ps at SS on 1 endpoint,
       -33.4 ps at TT on 50, -47.9 ps at FF on 978, all at scan inputs (``SI``) of the top's own
       flops, the worst ``g_class[3]...g_slot[1].wdata_q[14]`` into
       ``g_class[2]...g_skid[0].rdata_entry_q[219]/SI``; the global route had met hold with 20 ps
       aimed for. Recovery from ``rst_n`` +101.7 ps
   * - clocks, sdc, constrained, exceptions, routing, drc, lvs
     - see below
     -

Flat timing
===========

``make flat-timing`` with ``FLAT_TOP`` naming that run's exports, at SS and FF in ``func``; the
partition side is its signed-off run. The shift-mode runs did not start, since make stopped at the
first failing one.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - Partition ``ck_core`` pins
     - 375.7 to 379.5 ps
     - 263.0 to 275.3 ps
     - 300 ps at SS
   * - Insertion, top flops / partition flops
     - 665.4 ps / 604.6 to 608.4 ps (ch2 to ch5)
     - 467.6 / 410.6 to 423.1 ps
     - 600 ps
   * - Skew across the block (flops)
     - 147.4 ps (top flops 518 to 665 ps)
     - (184.1 ps with the SRAMs)
     - 100 ps
   * - Skew inside a partition
     - 38.7 ps
     - 34.0 ps
     - 80 ps
   * - Setup / hold
     - -63.5 ps (scan link ``u_ch3/scan_lockup_0`` into ch4) / -6.9 ps
     - / -47.9 ps
     - 0
   * - Read clocks and Gray buses
     - all within their targets
     -
     -

Where the tree's time goes
--------------------------

The clock arrivals at every clock buffer were dumped twice on that build at SS, once from its global
route database with the global route's parasitics and the spines on their Steiner trees with M6's RC
(as ``grt_post.tcl`` times them), once from its final database with sign-off's SS parasitics. The
run used the scripts that ``make -C flow top-clock-arrivals`` now runs (``flow/clock/dump_arrivals.tcl``,
``scripts/spine_stages.py``, ``flow/clock/spine_wires.py``), started by hand on that build's folder
with the partial run's ``SS.spef``. The top's registers came 38.8 ps later on
average with sign-off's parasitics (-12.8 to +87.6 ps). The root is 4 to 13 ps faster extracted;
the difference grows along the spines, stage by stage (buffer output to buffer output):

.. code-block:: text

   buffer                               fed by                         global route  extracted  extra
   ck_core_strip_spine_1_0_1            ck_core_strip_spine_1_0                45.3       85.7   40.4
   ck_core_strip_spine_0_1              ck_core_strip_spine_0                  62.3       94.4   32.1
   ck_core_strip_spine_1_0_0            ck_core_strip_spine_1_0                54.8       84.3   29.5
   ck_core_spine_0                      ck_core_spine_0_repeater_1             51.2       78.3   27.1
   ck_core_spine_1                      ck_core_spine_1_repeater_1             50.7       69.3   18.6
   ck_core_spine_0_0 ... _1_1_1         (partition arms, 12 stages)          25 to 52   25 to 64  -0.5 to 12.4

The routed spine nets of the partitions' arms lie on M6 at their planned lengths (``ck_core_spine_0_net``
240.3 um, all but 1 um on M6, 3,092 ohm in sign-off's SPEF against 11.9 ohm/um of M6), so their
extra delay is not a detour; mirrored arms still differ (``spine_0`` +27.1 ps, ``spine_1`` +18.6
ps), which is not explained yet. The top's register strip spines drive 5 to 33 loads each and route
long nets over M4 to M7 (``ck_core_strip_spine_1_0_0_net``: 20 loads, 627 um, 197 vias), and their
stages are the ones furthest from the estimate. The tree is balanced on the estimate, so the next
tree needs an estimate that follows the routed strip nets, or strip nets with fewer loads each.

The first flat run counted the 16 SRAMs' clock pins among the flops and read 268.3 ps of skew; the
SRAM branch leads on purpose, so ``scripts/flat_timing.tcl`` now judges the flops and prints the
SRAMs apart (397.1 to 438.7 ps). Against the global route's estimate (block 598.8 ps, skew 100.3 ps,
partition pins 336.5 to 338.0 ps), the extraction put the partition pins about 40 ps later and the
latest top flops, the crossbar links' data registers (``dn_wd_data``, ``dn_req_row``) of links 2 and
4 to 7, 65 ps later; the links' registers range from 551.6 to 665.4 ps. The tree's estimate of the
wires below the spines is the first suspect, since the spines themselves were timed on M6 and M7
and routed there. The hold misses at FF sit on the same spread: scan links from flops clocked early
into flops clocked late.

Port buffers
============

Sign-off's electrical item asks for a buffer or pad at each port that switches. Each PHY port of the
top goes straight to its partition's pin (the partition stands 0.384 um off the edge), and the
partition has that buffer behind the pin: its own run passes the same item. Sign-off reads the
partition as a macro, so it counts the pin as logic. ``make port-buffers`` (``scripts/port_buffers.py``)
stands in: on sign-off's routed databases of both levels it requires that each top port on a
partition pin reaches that pin alone and that inside the partition the pin's net joins the port to
one buffer. On this run: 4,424 ports checked, PASS. ``make port-buffers-cases`` adds an inverter to
``ch3_phy_col_addr[2]`` at the top, and to ``phy_col_addr[2]`` in the partition; both are refused.

ECO on the routed top
=====================

The last round's ECO on the route of 70759da stopped with 353,530 router violations in the first
tenth of the first pass even with no change made. That try extracted the database in the same
session (``extract_parasitics``) before routing. On the route of 132f9b9, three detailed routes
of one pass each were started on the routed database with no change: as read, after an incremental
global route, and after removing the fill cells and an incremental global route. Each stood at 0
violations at 10 to 30% of its pass and was stopped there. ``make top-eco`` (``flow/eco.tcl``)
reads sign-off's SPEF instead of extracting. On this run's parasitics its hold repair went from
-47.9 ps on 1,175 endpoints (margin 10 ps) to +10.0 ps in the flow's view with 1,054 new cells;
2,108 nets were routed again, and the router stood at 16 violations at 10% of its first pass when
the run was stopped to free memory for the rebuild's route. Whether extraction in the session was the
cause was not tried, and the ECO's route was not run to its end.

Rebuild on the present RTL
==========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Command and flow
     - Time
     - Result
   * - Placement
     - ``make -C flow top-place NUM_CORES=8``, flow 997eeff
     - 51 min
     - -14.2 ps with ideal clocks at ``cl0_req_ready`` (from the reset synchronizer through the
       request side's ready gate), then class 3's dispatch pool entries at -6 ps
   * - Tree
     - ``make -C flow top-cts NUM_CORES=8``, flow 997eeff
     - 30 min
     - target 543.3 ps, partition pins 334.4 to 336.4 ps, 7,594 hold buffers; setup -3.6 ps (class 3
       pool entries), hold +8.0 ps
   * - Global route
     - ``make -C flow top-grt NUM_CORES=8``, flow 8c45b22
     - 121 min
     - no overflow after extra iterations; 21,656 hold buffers, of which most time went to SRAM
       inputs held at +2.8 ps against the 20 ps aimed for; setup -18.3 ps on 52 endpoints
       (``u_class_map/shadow_list``), hold +5.0 ps, 209 slew violations; partition pins 336.1 to
       338.1 ps, block 577.6 ps with 104.2 ps of skew, class port registers within 51.7 ps
   * - Detailed route
     - ``make -C flow top-route NUM_CORES=10``, flow 8c45b22
     - 37 min
     - stopped by the kernel's out-of-memory killer at 20% of the first pass (7,897 violations),
       with 16.4 GB of its own beside the partial sign-off run, an ECO trial on the partition and a
       partition sign-off run started by mistake (a dry run of ``make signoff``); no database

The repair after global routing on the router's parasitics (flow 3b5c541) inserted 47 buffers in
245 nets and resized 33 cells, and left 209 slew violations, against 241 in the build of 132f9b9.

Partition run made again
========================

A dry run of ``make signoff`` (``make -n``) started a real partition sign-off run, because make runs
every recipe line that names ``$(MAKE)`` even under ``-n``, and that line also started the sign-off
runs; the run emptied ``build/signoff/hbmc_channel`` before it was stopped. ``signoff run
signoff/hbmc_channel.toml -j 10`` on the unchanged partition build then gave SIGNOFF PASS again (27
checks, 33 minutes). ``make signoff`` now starts its sign-off runs from ``scripts/release_build.sh``.
