=====================================================
Top clock trees, partition stand-off and repair flow
=====================================================

The top was placed again on RTL 958dc5e with the flow of commit 711c538 and the partition views of the
partition routed with the flow of d1c3210 (``make -C flow top-place`` stages from the floorplan on;
synthesis was copied from the previous top build, whose RTL and settings are the same). Its tree and
global route were then built with the flow of commit 3d0ec41 (``make -C flow top-cts top-grt``,
``BUILD_ROOT=$PWD/build/flow``, six threads), the global route with the timing reports that the next
commit adds to ``grt_post.tcl``. No detailed route was run. Figures are at SS unless a column says
otherwise. ``chalet_hbmc_tree.png`` shows the global-routed database with the three spines.

Partition stand-off
===================

In the top's first sign-off run 4,456 PHY nets had no parasitics, because each PHY port lay on its
partition's pin at the south edge and the router drew no wire. The partitions now stand 0.384 um
off the edge (``PARTITION_STANDOFF``, derived in the top's ``config.mk``): two lengths of the 0.192 um
M5 port pin, which leaves a 0.192 um wire on the pin's own track and keeps each partition on the M4
and M6 tracks. The gap lies below the first row, so no rails, straps or cells enter it. The floorplan
check holds the offset, and ``make -C flow top-floorplan-cases`` shows it refusing abutted
partitions. The route's closing script no longer accepts a net without wires. Whether every PHY net
gets its wire is seen only in detailed routing, which was not run.

Clock trees
===========

With the stock builder the partitions' ``ck_core`` pins were reached 336 to 366 ps after the top pin,
the top's own flops at 873 ps, and the SRAMs late against their registers. The tree is now built in
three parts by ``cts_pre.tcl``:

* ``ck_core`` to the partitions. The partitions take the port itself (each has its own clock mux), so a
  BUFx16f beside the pin drives a drop to a spine 3 um above the partitions' pins. The spine is a
  binary tree of BUFx16f, each node halfway between its children, with a BUFx12f leaf over each pin,
  so every pin sees the same seven buffers and the same 575 um of wire.
* ``scan_clk`` to the partitions, the same tree one row higher. In shift a partition's domains take
  ``scan_clk`` at its pin, so the two spines keep the partitions' shift arrival equal to their
  functional one.
* ``ck_core`` along the strip, from the clock mux, a tree of the same shape at the sinks' median
  height with a leaf over each partition. Below each leaf the top's registers form groups of at most
  200, each clock gate is moved to the middle of its registers, and each SRAM gets a buffer beside its
  clock pin. Gates tap the node one level above the leaf and SRAMs two levels above, so that both start
  early enough to be padded to their targets.

The tree builder works only below the group feeds and the gates (``-clk_nets``). After it,
``balance.tcl`` reads the partition's insertion from its slow view (252.0 to 304.4 ps now, taken as
their mean, so a view of the redesigned partition changes the target by itself), and pads every
group with BUFx4f ahead of its feed up to the latest group's arrival. SRAM groups are padded to
``CLOCK_SRAM_ADVANCE`` (120 ps at SS) ahead of the registers.

Tree results
============

``make -C flow top-clocks`` measured the tree with OpenSTA at SS, one mode a session, on the
database of the tree step (placement parasitics, clock wires taken at M5's resistance) and the
global route's own session measured it again on its parasitics. Partition flops are their pin's
arrival plus the view's insertion.

.. code-block:: text

   clock report (func, slow corner): 4_cts.odb
     partition ck_core pins       384.3 to  386.8 ps
     partition flops (view)  636.4 to  691.2 ps, view insertion 252.0 to 304.4
     top registers           577.5 to  696.5 ps, mean 632.9, 13159 registers
     block                  insertion 696.5 ps, skew 119.0 ps
     class port registers   3379, within 70.0 ps of their mean
     SRAM clock advance     66.2 to 118.9 ps over the earliest register driving its data
     register clock slew    115.4 ps at most

   clock report (func, slow corner): flow session (global route)
     partition ck_core pins       409.4 to  441.0 ps
     partition flops (view)  661.5 to  745.3 ps, view insertion 252.0 to 304.4
     top registers           595.5 to  689.6 ps, mean 644.5, 13159 registers
     block                  insertion 745.3 ps, skew 149.8 ps
     class port registers   3379, within 86.0 ps of their mean
     SRAM clock advance     69.7 to 153.2 ps over the earliest register driving its data
     register clock slew    140.1 ps at most

The balancing holds the groups together. Before padding the partitions were the latest group (663.6
ps), and the 95 groups of the top ended at 659.7 to 688.1 ps (SRAMs 535.6 to 563.5 ps, against a
target of 543.6 ps) with 539 pads, up to 25 ps late because the second pass took a pad for 12 ps. The spines do not meet the budget. Each stage of BUFx16f with its 120 um arm takes about
55 ps, and the 575 um from the pin to the farthest partition pin cost 385 ps as placed. Measured
with M6's resistance instead of M5's, the same spine read 343 ps and with M7's 322 ps (on the
previous placement), so the budget of 300 ps is not reached by minimum-width wire at SS on any layer.
The global route then spread the eight pins over 32 ps, because it routed the mirrored arms with
different detours and layers (the picture shows the ``scan_clk`` spine, green, leaving the
``ck_core`` spine, yellow, between ch1 and ch2 and between ch5 and ch6). In shift the ``scan_clk``
pins were reached at 390.8 to 393.6 ps as placed, within 7 ps of the ``ck_core`` pins, and the top's
registers at 649.9 to 704.3 ps. OpenSTA gives no arrival to the 6,416 registers behind clock gates
in shift, since their SE is held at 1.

Class 3's head clock gate still misses setup, by 205 ps at the global route. It is not limited by
its logic. The gate is clocked at 349 ps, about 310 ps ahead of the registers it feeds, because it
sits low in the tree beside its 307 registers (spread from x = 576 to 839 um), and its ICGx1 needs
104 ps of setup. The enable leaves ``u_class_map/active_k[10]`` at 657 ps and takes 1,023 ps, of
which 12 repeaters on the wire from the class map to class 3 take 567 ps, ten gates 382 ps and the
register's clock to output 54 ps. Clocked with its registers, the same path would pass by about
80 ps. The fix is a registered or local copy of the class map in the class port, as the placement
record proposed.

Repair
======

``cts.tcl`` reads the sign-off constraints again without the flow's own setup false paths on
``scan_en`` and the partitions' scan inputs, then repairs design rules, setup by sizing and Vt swaps,
and hold at the slow and fast corners with an 8 ps margin. The global route now runs the stock
incremental repair (design rules, then setup and hold) with the same setup moves.

With the flow's own false paths gone, the chain links from the top's lockup latches into ch0's
scan inputs no longer miss: the latches now sit beside ch0's pins (``stitch_chains.tcl``), so the
long wire lies ahead of the latch, and none of ``u_ch0/scan_in[0..3]`` is among the failing
endpoints at the global route.

.. code-block:: text

   [INFO RSZ-0046] Found 3421 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7610 hold buffers.
   worst slack max -328.00
   worst slack min 5.57

The hold repair after the tree placed its buffers at about 2,000 a minute and finished. Two attempts
to repair after global routing did not finish:

* The stock incremental repair fixed 93 slew misses and resized 95 cells for setup in a few
  minutes, but its hold pass found 1,155 endpoints (worst -30.9 ps, the partitions' link inputs) and
  placed about 20 buffers a minute, 377 in 19 minutes (TNS -5.07 to -1.73 ns). It was stopped.
* A tree step with a 40 ps hold margin, so that the global route would find little to mend, found
  19,349 endpoints. After 12 minutes and 12,917 buffers its TNS had fallen from -126 ns to -2.3 ns and
  stayed there for the last 2,000 buffers. It was stopped too, and the margin stays at 8 ps.

The global route below therefore ran with ``SKIP_INCREMENTAL_REPAIR=1`` on the make command line, on
the tree of the first attempt. Its figures are unrepaired after routing.

.. code-block:: text

   Total         21248678       3941485           18.55%             0 /  0 /  0
   worst slack max -254.4
   tns max -46258.8
   worst slack min -30.9
   failing endpoints: setup 723, hold 552
   slew violations 306, capacitance 0

The worst setup endpoints are the reset synchronizer's second stage (-254 ps, ``rst_n`` under its new
bound of 1 ns with a 600 ps input delay that now counts from the mean tree arrival), ``scan_out[0]``
and ``[1]`` (-236 ps, from ch7's lockup latch to the middle of the north edge in half a cycle), class
3's head gate (-205 ps) and class 3's response data behind ``cl3_rsp_ready`` (-189 ps).

Before and after
================

The first column is the top's first sign-off run and its flat timing (flow of cce81da, stock tree,
tree figures also from the tree step of 9c8bbdc). The others are this run, at SS and in the flow's
constraints, which time both corners and leave ``scan_en`` and ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Tree (4_cts)
     - Global route (5_1_grt)
   * - ``ck_core`` pin to partition pins
     - 336 to 366 ps
     - 384.3 to 386.8 ps
     - 409.4 to 441.0 ps
   * - Pin to the top's flops
     - 623 to 901 ps (tree), 873 ps (flat)
     - 577.5 to 696.5 ps
     - 595.5 to 689.6 ps
   * - Partition flops by the view
     - 697 to 784 ps (flat)
     - 636.4 to 691.2 ps
     - 661.5 to 745.3 ps
   * - Skew across the block
     - 362 ps
     - 119.0 ps
     - 149.8 ps
   * - Port registers from their mean
     - 156 ps (sign-off)
     - 70.0 ps
     - 86.0 ps
   * - SRAM clock ahead of its data registers
     - late (hold -235 ps at SRAM inputs)
     - 66.2 to 118.9 ps
     - 69.7 to 153.2 ps
   * - Setup WNS, TNS
     - -429 ps (sign-off), -406 ps (tree)
     - -328.0 ps, -65.9 ns
     - -254.4 ps, -46.3 ns, 723 endpoints
   * - Hold
     - -167 ps SS, -152 ps FF, 3,515 and 5,350 endpoints, not repaired
     - +5.6 ps after 7,610 buffers
     - -30.9 ps, 552 endpoints
   * - Slew misses
     - 784 at SS (sign-off)
     - 22, repaired before hold repair
     - 306
   * - Overflow
     - none
     -
     - none (6:00, 2,453,955 um)
   * - Cells without taps
     - 85,286 (sign-off)
     -
     - 93,710 (7,208 hold buffers, 539 pads)

Stage times on six threads: floorplan 3.5 minutes, global placement 34 minutes, resizing and detailed
placement 4 minutes, timing repair after placement 4 minutes, tree step 25 minutes (of which setup
sizing about 12 and hold repair about 5), global route 16 minutes (pin access 6, routing 6).

Not done or not checked
=======================

* Detailed routing was not run, so neither the PHY nets' new wires nor the tree's routed latency is
  confirmed, and no sign-off ran beyond the early checks.
* The tree step that made these databases ran with the balancing's second pass estimating a pad at
  12 ps from the change in each group's arrival. The committed ``balance.tcl`` measures the pads'
  chains instead (about 21 ps a pad), and in the stopped tree step above it placed the groups at
  648.6 to 666.0 ps against 663.6 ps. That step's repair did not finish, so its database was not
  used.
* Register clock-pin slew reads 140 ps at SS at the global route. Sign-off's limit is 60 ps at TT,
  which was not measured.
* Early sign-off on the global-routed database (``signoff run signoff/chalet_hbmc.toml --early
  .../5_1_grt.odb -j 3``, own ``--out``, 23 minutes) ended SIGNOFF PARTIAL. Placement, exceptions and
  sdc passed, so the flow now adds no exception of its own that sign-off would refuse. Constrained
  is open only on the two ``tool:`` items of the shift mode already listed as pending (33 inputs and
  40 clock pins of the partitions' functional view).

Spines on M6 and M7, link groups and repair after global routing
=================================================================

The tree and global route of the same placement were built again with the flow of commits 639bab1 to
4500bc9 (``make -C flow top-cts top-grt BUILD_ROOT=$PWD/build/flow NUM_CORES=4``). The partition
views are unchanged (insertion 252.0 to 304.4 ps at SS). The figures below come from the tree step of
85603d8 and the global route of 4500bc9 on that tree. No detailed route was run.

Spines
------

A stage of the old spine was a BUFx16f in LVT with 120 um of minimum-width wire, and the tree step
estimated that wire at M5's 19.3 ohm/um. We swept the spine in one session on the placed database
(placement estimate, SS) before changing the flow:

.. list-table::
   :header-rows: 1

   * - Spine
     - Partition pins
   * - BUFx16f LVT, 120 um arms, M5 resistance (as built before)
     - 384 to 386 ps
   * - the same at M6 resistance (11.9 ohm/um)
     - 341 to 343 ps
   * - BUFx16f SLVT, 120 um arms, M6
     - 293 to 295 ps
   * - BUFx16f SLVT, 180 um arms, leaf buffers removed, M6
     - 277 to 279 ps
   * - BUFx24 SLVT, 240 um arms, M6
     - 312 to 314 ps

The threshold voltage gave most of it. BUFx24 is slower than BUFx16f here, because its input load
slows the stage before it. One procedure (``::clock_spine`` in ``htree.tcl``) now builds the root
buffer, the drop and the binary tree of all three spines (``ck_core`` and ``scan_clk`` to the
partitions, ``ck_core`` along the strip) from SLVT BUFx16f with arms of up to 180 um
(``CLOCK_MAX_ARM``). The leaf buffers over the partition pins stay, because a leaf net that reaches
a block's clock pin is not held to the clock layers by the router. The ``scan_clk`` spine runs ten
rows above the ``ck_core`` spine and is built alike, so the partitions see their shift clock when
they would see their functional one.

The spines' nets are marked with the property ``clock_spine``, and the global route holds only
them to M6 and M7 (``set_routing_layers -clock M6-M7``), so mirrored arms get the same layers. The
other clock nets are routed as signals, as before, and marked as clocks again after the route.

Wire width
----------

We did not widen the spine wire, because sign-off would not see it. Sign-off extracts with OpenRCX
and the kit's rules, which hold one width per layer. Hand-drawn 100 um wires on M6, extracted by
OpenRCX with the kit's rules as sign-off extracts, gave:

.. list-table::
   :header-rows: 1

   * - Wire
     - Resistance
   * - M6, 0.032 um (minimum)
     - 1,188 ohm
   * - M6, 0.288 um (nine times)
     - 1,191 ohm
   * - M6, 0.544 um
     - 1,194 ohm

OpenROAD's estimates differ from this and from each other. After placement the estimate ignores a
non-default rule altogether (the old spine read 386.8 ps at ``u_ch0`` with and without a 0.288 um
rule). After global routing it divides the resistance by the width ratio and keeps the minimum-width
capacitance, so the same rule on the old spine's arms took ``u_ch0`` from 424.5 to 322.9 ps. A wide
rule would therefore have shown a figure at global route that sign-off does not reproduce.

A spacing rule alone did no better. The global router counted each net with a spacing rule as 200
tracks in every routing cell it crossed (capacity 13 to 16). After five extra rounds 1,807 of the
1,868 congested cells held one such net alone, the spines and the tree builder's root nets, and two
routes were stopped after 10 and 27 rounds. The spines and the tree builder's roots (``-apply_ndr
none``) now have no rule. The global route's estimate takes the kit's resistance of M6 and M7 (11.9
and 12.5 ohm/um, the same as OpenRCX's) and a capacitance for dense wiring, so a routed spine with
free neighbours should extract no slower. That was not measured, since no detailed route was run.

Link registers
--------------

The hold misses at the partitions' link inputs were at FF. On ``u_ch3/dn_req_pc0_row[7]`` in the
old global route:

.. code-block:: text

                         SS        FF
   top link register     559.0     361.3 ps (clock, early)
   partition pin         441.0     312.7 ps (clock, late)
   hold arc of the view  172.5     116.1 ps
   slack                 +26.5     -30.9 ps

The view's hold arcs (146 to 188 ps at SS, 102 to 121 ps at FF on the ``dn_*`` inputs) place a
partition's link registers well ahead of its mean insertion of 278 ps. The top balanced its link
registers to that mean at SS, which left hold margin there. The spine's delay is mostly wire and
shrank by 29% from SS to FF, while the top register's branch is mostly cells and shrank by 35%, so
the margin was gone at FF. The registers that launch the partitions' link inputs (1,680 of them,
found from the ``dn_*`` pins by the timer) now form groups of their own, and the balancing pads
each such group until the worst hold slack at its partition inputs, at either corner, is 25 ps
(``CLOCK_LINK_HOLD_MARGIN``). In the tree step of 85603d8 the 14 link groups read 11.6 to 58.5 ps
before and 27.1 to 58.5 ps after 12 pads.

Repair after global routing
---------------------------

A profile of the stock hold repair on the old global route (``perf`` for 90 s, one thread) put 63%
of the time in ``FastRouteCore::run``, most of it in page faults and ``memset``. The resizer routes
the changed nets again after every buffer, and each such route allocates and clears the router's
whole grid. It placed 357 buffers in 205 s there (20 a minute in the flow, which repaired setup
first). ``grt_post.tcl`` now keeps the global route's parasitics for the nets that the repair does
not touch, estimates the changed nets from their Steiner trees while it runs
(``est::set_parasitics_src placement``), and routes them once at the end
(``global_route -start_incremental`` and ``-end_incremental``). A second round repairs what the
routed parasitics still show. On the old route this hold repair took 154 s for 1,810 buffers, and
the routed result had one endpoint left at -2.1 ps.

Global route of the new spines
------------------------------

The route converged after three extra rounds with no overflow, and the repair finished in the
flow: 98 slew misses, sizing and Vt swaps on 235 cells for setup, then 1,842 hold buffers for 815
endpoints (-45.0 ps at ``u_ch3/dn_tbl_row[4]``), and 414 more in the second round. The stage of
4500bc9 stopped on a report line after it had written the route. The repair and reports of
``grt_post.tcl`` (6e2d3ca) were then run on that database in a session of their own
(``load_design``, ``estimate_parasitics -global_routing``, then the script), with the same result
as the flow's repair of 85603d8 on the same tree.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1842 hold buffers.
   repair round 1: hold endpoints 3 on the global route
   [INFO RSZ-0032] Inserted 414 hold buffers.
   repair round 2: hold endpoints 0 on the global route
   worst slack max -214.6
   tns max -42237.4
   worst slack min 7.2
   failing endpoints: setup 552, hold 0
   slew violations 264, capacitance 0

The spines are not yet what they should be. The router did not hold every spine net to M6 and M7.
The middle net of the ``ck_core`` spine and its west arm came out with 53 and 72 um on M2 and 86
and 166 um on M4, while the east arm stayed on M6 (240 um). So the partition pins read 388 to 396
ps for ch0 to ch3 and 311 to 315 ps for ch4 to ch7. The picture (``chalet_hbmc_spines.png``) shows
the ``ck_core`` spine (yellow) stepping up and down between ch0 and ch4. Holding the spine buffers
in place did not change it, so the first route itself chose those layers. Why the router did not
hold these nets to the clock layer range was not found. The spines therefore need wires the router cannot
move, such as pre-routed M6 and M7 trunks. We did not get to that. The ``scan_clk`` spine came out
at 328.4 to 359.5 ps, so in shift the partitions no longer see their clock when they would see
``ck_core`` in function (up to 60 ps apart on ch0 to ch3).

.. image:: chalet_hbmc_spines.png
   :width: 800

Before and after
----------------

Figures are at SS. "Tree" is the tree step's database with placement parasitics (``make -C flow
top-clocks``), "global route" the global route's own session after its repair. The old figures are
the run of 3d0ec41 above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, 3d0ec41
     - Tree, 85603d8
     - Global route, 3d0ec41
     - Global route, 4500bc9 and 6e2d3ca
   * - ``ck_core`` pin to partition pins
     - 384.3 to 386.8 ps
     - 287.3 to 289.0 ps
     - 409.4 to 441.0 ps
     - 311.2 to 395.8 ps
   * - ``scan_clk`` pin to partition pins
     - 390.8 to 393.6 ps
     - 295.7 to 297.5 ps
     -
     - 328.4 to 359.5 ps
   * - Partition flops by the view
     - 636.4 to 691.2 ps
     - 539.3 to 593.4 ps
     - 661.5 to 745.3 ps
     - 563.2 to 700.2 ps
   * - Top registers
     - 577.5 to 696.5 ps
     - 518.4 to 610.2 ps
     - 595.5 to 689.6 ps
     - 519.8 to 631.8 ps
   * - Block insertion and skew
     - 696.5 ps, 119.0 ps
     - 610.2 ps, 91.8 ps
     - 745.3 ps, 149.8 ps
     - 700.2 ps, 180.3 ps
   * - Port registers from their mean
     - 70.0 ps
     - 29.6 ps
     - 86.0 ps
     - 117.5 ps
   * - SRAM clock ahead of its registers
     - 66.2 to 118.9 ps
     - 89.2 to 114.6 ps
     - 69.7 to 153.2 ps
     - 68.6 to 118.7 ps
   * - Register clock slew
     - 115.4 ps
     - 102.4 ps
     - 140.1 ps
     - 113.3 ps
   * - Setup WNS, TNS
     - -328.0 ps, -65.9 ns
     - -250.5 ps, -36.0 ns
     - -254.4 ps, -46.3 ns, 723 endpoints
     - -214.6 ps, -42.2 ns, 552 endpoints
   * - Hold, SS and FF
     - +5.6 ps after 7,610 buffers
     - +6.6 ps after 6,516 buffers
     - -30.9 ps, 552 endpoints, not repaired
     - +16.6 ps and +7.2 ps, none failing, after 2,256 more buffers
   * - Slew misses
     - 22
     -
     - 306
     - 264
   * - Overflow
     -
     -
     - none
     - none

The worst setup endpoints at the global route are the reset synchronizer (-162 ps, ``rst_n``),
``scan_out[1]`` (-214.6 ps), class 3's head gate (-182 ps) and class 3's response data (-145 ps),
as before. ``u_ch0/scan_in[6]`` now misses by 15.7 ps, since ch0's pin is late.

Not done or not checked
-----------------------

* The west half of the ``ck_core`` spine misses the 300 ps budget at the global route, and the
  block's insertion (700.2 ps), skew (180.3 ps) and port-register skew (117.5 ps) miss with it.
  The tree step met the pin budget and port skew on placement parasitics only.
* No detailed route or extraction was run, so the spine's routed delay at sign-off is not known.
  The wire-width figures come from OpenRCX on hand-drawn probe wires, not on the design's routes.
* The register clock slew was read at SS only. Sign-off's 60 ps limit is at TT.
* The link groups were padded on placement parasitics. At the global route the late west pins
  brought the misses at the link inputs back to -45 ps before repair, which hold buffers mended.
* The new partition's views (insertion 159 to 225 ps) were not tried. The balancing reads the view
  at run time. With a mean insertion 86 ps lower, the top's own groups rather than the partitions
  will set the target, and the partition spines will then be padded ahead of their roots.
* Antenna repair runs before the hook's repair, so the repair's new nets were not checked for
  antennas.

Tree on the present RTL
=======================

The top was placed again on the present RTL (commit 1d38c32, with the out-of-order class ports, the
ports' own class-map copies and the dispatch pool of sixteen) and the signed-off partition's views
(``make -C flow top-place``, four threads, 112,101 cells at synthesis). Placement with ideal clocks
misses setup by 179.3 ps at SS. Every failing cone starts at a class port's own class-map copy and
runs through the request's address decode and take decision into the tag pool, the completion queue
and the write buffer in the same cycle, across a port whose registers span 263 um. That is an RTL
pipeline matter, not a flow one.

The tree step with the flow of de2ef40 (``make -C flow top-cts``, six threads) was stopped in its
balancing pass. The out-of-order ports brought many more clock gates (a gate for each completion
queue entry and each ID register among them), and the groups' own trees cannot reach them early:

.. code-block:: text

   clock groups: 1142 in all, 1060 of them clock gates and 16 SRAMs
   clock balance: latest groups before padding: ck_core_gate_529 1094.5 ck_core_link_3 953.3 ck_core_registers_12 949.7 ...
   clock balance pass 1: target 1094.5 ps, 1142 groups padded with 10738 buffers
   clock balance: partition pins at 894.7 ... 892.9 ps, flops 1054.9 to 1109.9 by the view

On the placement of 958dc5e the same flow had 104 groups, 32 of them gates, and its latest group at
610.2 ps. Before padding, the register groups themselves now end near 950 ps, so the way gates are
fed has to change (gates driven as leaves within their registers' group rather than as groups of
their own on the strip spine), and the padding must not chase one late group. Neither was tried in
this round, and no global route was run on the present RTL.
