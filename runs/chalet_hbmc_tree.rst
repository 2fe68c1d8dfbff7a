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
