===================================================================
Top tree on the out-of-order class ports: gate groups and the spine
===================================================================

The top was synthesized and placed again on the present RTL (RTL files of 6e63743) with the flow of
commit 638f9a4, which moves ``scan_out`` to the east end of the north edge (``make -C flow
top-place NUM_CORES=8``, 57 minutes). Its tree used the flow of commit 70759da (``make -C flow top-cts
NUM_CORES=8``, 51 minutes) and its global route the same flow (``make -C flow top-grt NUM_CORES=6``,
47 minutes, beside a CI trial). The dummy-load filter of the balancing came after the tree run.
Figures are at SS with placement or global-route parasitics unless a line says otherwise.

Placement
=========

With ``scan_out`` at the middle of the north edge, chains 0 to 3 left ch7 from their lockup latches
at the falling edge and missed setup by 120.3 ps at placement, through five BUFx12f over 420 um. The
pins now sit above ch7, four tracks apart, and the class 3 pins end eight tracks west of them. The
placement repair started from -32.7 ps at 236 endpoints (class 3's dispatch pool and
``cl0_req_ready``) and ended at +0.7 ps with ideal clocks.

Clock gates
===========

The out-of-order class ports gate each tag's ID register and each completion entry on its own. The
placed netlist has 1,064 clock gates: 1,024 of 8 to 15 registers and 40 of 128 to 293. The stopped
tree of the last round gave each gate its own feed on the strip spine, so the column nodes drove
about 130 feeds each and every group arrived at about 950 ps before padding (the latest at 1,094.5
ps, 32,747 pads).

``cts_pre.tcl`` now builds three kinds of gate group:

* Small gates (at most ``CLOCK_SMALL_GATE_LOADS`` = 32 registers) go 64 to a feed, split by place
  within their column. The tree builder builds the feed's tree to the gates and each gate's own net.
* Each large gate keeps a feed of its own, one level above the column leaf.
* A large gate whose registers reach more than one column gets a copy for each further column,
  with the same enable and test enable. The first trial with large gates on their own feeds but
  without copies (on the placement of the previous round) spread the registers of one large gate
  over 602 to 767 ps and of another over 627 to 798 ps. The copies are named ``clone_icg_N``, 26
  in this run.

``balance.tcl`` then moves any group that arrives more than 5 ps after the latest register, link or
partition group one strip-spine buffer up, and the feed with it, before padding. A first version
left the feeds in place. The long wires to them loaded the upper nodes, every group below came
later, and each pass moved more groups (the latest at 636 ps in the third pass). That run was
stopped.

.. code-block:: text

   clock groups: 169 in all, 1090 clock gates in the gate groups, 16 SRAMs
   clock balance: latest register, link or partition group 551.4 ps; pass 1 moved up 9 groups
   clock balance: latest register, link or partition group 545.7 ps; pass 2 moved up
   clock balance pass 1: target 550.1 ps, 125 groups padded with 222 buffers
   clock balance: partition pins at 353.6 353.3 353.1 352.8 352.5 352.2 352.2 352.0 ps, flops 514.0 to 568.8 by the view

The 169 groups are 54 of registers, 12 of link registers, 66 large gates and copies, 21 of small
gates and 16 SRAMs. Padding took 649 buffers ahead of the feeds. The groups' lowest arrivals, down
to 437.8 ps, were the tree builder's dummy loads (2,031 in this tree, 1,446 of them inverters),
which the arrival count took for registers. The balancing leaves them out from commit 70759da on.

Timing after the tree and at global route
=========================================

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Tree step
     - Global route
   * - Setup WNS, TNS
     - -248.6 ps, -815 ps
     - -271.4 ps, -1,119 ps (11 endpoints)
   * - Hold WNS
     - +6.3 ps (8,625 hold buffers)
     - +2.5 ps (1,971 more), none failing at SS or FF
   * - Overflow
     -
     - 0, after 9 extra iterations
   * - Partition ``ck_core`` pins
     - 352.0 to 353.6 ps
     - 438.4 to 475.5 ps (budget 300)
   * - Partition flops by the view, top registers
     - 514.0 to 568.8 ps, top to 588.5
     - 600.4 to 690.7 ps, 565.2 to 667.3 (limit 600)
   * - Block skew, class port registers about their mean
     -
     - 125.5 ps (limit 100), within 69.7 ps (sign-off's limit 62.5)
   * - SRAM clock advance, register clock slew
     -
     - 84.7 to 126.3 ps, 172.6 ps at most
   * - Slew violations
     -
     - 216

Every failing setup endpoint at the tree step was a gate enable in class 3's request side:

.. code-block:: text

   -248.6 clone_icg_10/ENA     copy of the head gate at x = 290 um
    -55.2 g_class[3].u_port.u_request/u_head_gate.u_icg/ENA   at x = 765 um
    -54.6 clone_icg_9/ENA
    -30.5 clone_icg_18/ENA
    -25.9 g_class[3].u_port.u_request/u_wdata_gate.u_icg/ENA
    -25.8 clone_icg_8/ENA

The head gate's enable (``head_open``) depends on this cycle's take, and its path runs from the tag
pool's ``index_valid_q`` through the tag choice and the take into the enable, about 900 ps of logic
and wire before any copy. At placement, with ideal clocks, the same enable had +57.5 ps (from
``map_k``). A gate is clocked ahead of its registers by its own delay and its tree, about 160 to
190 ps here, so no tree can meet this enable. A copy 475 um from the enable logic adds seven repeaters
(250 ps). At global route the reset synchronizer's ``rst_n`` bound missed by 233.9 ps and the chain
link into ch0's ``scan_in[5]`` by 35.5 ps.

Spines at global route
======================

The partition pins moved from 352 ps at the tree step to 438 to 475 ps at global route. The route
guides show the middle nets of both spines and of the strip spine on M2 to M4 for long stretches,
although the spines' nets are held to M6 and M7 (``set_routing_layers -clock M6-M7``), their buffers
are fixed and the repair leaves them alone:

.. code-block:: text

   ck_core_spine_net               M6/M7   153.3 um  M2-M4   242.8 um
   ck_core_spine_0_net             M6/M7   136.2 um  M2-M4   210.3 um
   ck_core_strip_spine_1_net       M6/M7     0.0 um  M2-M4   303.2 um
   scan_clk_spine_net              M6/M7    65.5 um  M2-M4   650.4 um

(lengths summed over the guide boxes, so a box counts its whole gcell). The global router marks
every net that OpenSTA finds in a clock network as a clock when it starts (``GRT-0019 Found 7316
clock nets``), so the 7,284 tree nets that ``grt_pre.tcl`` sets to signals are clocks again, and every
one of them that drives no register is held to M6 and M7 too. This was read in OpenROAD's public
router source (``GlobalRouter::initClockNets``), not in the installed build, whose source is not on
the machine. Why the spines' middle nets still leave M6 and M7 was not found.

Detailed route and GDS
======================

The global-routed database was then routed (``make -C flow top-route NUM_CORES=12``, 88 minutes)
and streamed (``make -C flow top-final NUM_CORES=12``, 36 minutes). The router's six passes left
50,685, 6,010, 3,359, 67, 12 and then 1 violation: a metal spacing on M2 at pin ``bank_rdata[440]``
of an SRAM of class 2's write buffer (``g_bank[1].u_sram``). The route's closing check found no net
without wires, so every PHY net now has its wire off the south edge, and no antenna violation. The
flow's own drop analysis read 1.08% on VDD. ``chalet_hbmc_route.png`` shows the routed top (its
caption names commit 79bc2a4, whose RTL files are those of 6e63743).

OpenSTA on ``6_final`` with the flow's extracted parasitics (OpenRCX, the SS corner alone, the
constraints of commit 88ba68b with the 300 ps ``rst_n`` budget; no sign-off run):

.. code-block:: text

   worst slack max -215.8        failing endpoints: setup 7, hold 4
   worst slack min -7.3
   clone_icg_10/ENA                                      -215.8
   g_class[3].u_port.u_request/u_head_gate.u_icg/ENA     -63.8
   g_class[3].u_port.u_request/u_wdata_gate.u_icg/ENA    -50.6
   u_ch6/scan_in[0]                                      -12.2
   u_reset.u_sync.stage2$_DFF_PN0_/RESETN                +59.1 (the 1 ns bound)
   u_ch0/scan_in[4]                                      +34.9 (the 1 ns bound)
   partition ck_core pins       446.3 to  483.3 ps
   partition flops (view)  608.2 to  698.5 ps, view insertion 162.0 to 215.2
   top registers           544.7 to  687.3 ps, mean 605.4, 26391 registers
   block                  insertion 698.5 ps, skew 153.8 ps
   class port registers   4506, within 84.2 ps of their mean

The four hold misses (to -7.3 ps) are scan inputs of response and request registers. This route is
of the RTL before the input slots below, so it is a check of the floorplan, the tree and the route,
not a candidate for sign-off.

The input slots
===============

The class ports' request side was changed after this run: two input slots filled in turn, each
with a gate that opens on ``ready_q`` and its turn, and a take that only clears a valid bit and
moves a read pointer (merge 2c1fe34). No gate enable there waits for the take any more. The bench
passes with the same 50/50 throughput (63.3 B a cycle, seed 1), and the top synthesizes to 120,700
cells. It has not been placed.

What is open
============

* The gate enables of class 3's request side: changed in the RTL (input slots), to be placed and
  routed.
* The spines' layers at global route; pre-routed trunks on M6 and M7 remain the candidate.
* The ``rst_n`` bound now meets with a 300 ps budget (commit 88ba68b). ``scan_in`` moves to the
  west end above ch0 (commit d10efd9), not yet placed.
* The router's last violation at the class 2 SRAM pin, the four hold misses on scan inputs, and
  the link into ch6's ``scan_in[0]``.
* No sign-off run was made on this route.
