==============================================================
Top on the input slots: spine guides and spine timing at route
==============================================================

The top was synthesized and placed on the RTL of commit 132f9b9 (the class ports' two input slots
and ``scan_in`` at the west end of the north edge) with ``make -C flow top-place NUM_CORES=8`` (57
minutes), its tree built with ``make -C flow top-cts NUM_CORES=8`` (27 minutes) and its global route
with ``make -C flow top-grt NUM_CORES=8`` (75 minutes) on the flow of commit 906f466 with the spine
timing described below. Figures are at SS unless a line says otherwise.

Placement and tree
==================

The placement repair ended at -13.4 ps with ideal clocks, at 28 endpoints: class 2 and 3's
``rsp_rdata`` ports and two entries of class 3's dispatch pool. The port paths start at the response
skid buffer's read pointer, which selects all 256 data bits through three buffer levels (233 ps
before the mux). With the tree in place the repair after it ended at 0.0 ps.

.. code-block:: text

   clock groups: 163 in all, 1087 clock gates in the gate groups, 16 SRAMs
   clock balance pass 1: target 533.5 ps, 115 groups padded with 186 buffers
   clock balance: partition pins at 336.3 335.9 335.6 335.4 335.1 334.9 335.0 334.7 ps, flops 496.7 to 551.5 by the view
   [INFO RSZ-0032] Inserted 7816 hold buffers.
   worst slack max 0.00
   worst slack min 7.82

Spines in the global route
==========================

In the route of flow 70759da, 8 of the 39 spine nets had 54 to 650 um of their guides on M2 to M4,
although ``grt_pre.tcl`` holds clock nets that drive no register to M6 and M7 (``set_routing_layers
-clock M6-M7``). ``ck_core_strip_spine_1_net`` ran all of its 303 um there and ``scan_clk_spine_net``
650 of its 716 um, in staircases of M5 and M6 and long M4 legs. The router passes the clock layers
to each such net, yet the guides leave them; the nets that did are the middle ones, and that route
needed 9 extra iterations to remove overflow. Why the range is not kept was not found in the router.

The detailed router follows the guides, so ``grt_post.tcl`` now writes each spine net's guides
from its pins (``flow/clock/spine_guides.tcl``): a stack at every pin up to M7, an M6 trunk along
the driver's row and M7 drops. On the 70759da global route that leaves only the pin stacks below
M6, and mirrored arms get the same guide length (127.7 and 127.7 um).

The repair after global route still timed the spines on the router's own routes. On this placement
the partition pins came at 507.7 to 539.0 ps against 335 ps at the tree stage, and
``ck_core_spine_1_repeater_1`` alone took 166 ps at FF. Hold repair then chased misses of up to
102.1 ps at the partitions' inputs (23,668 endpoints below its margin) and had placed 17,469
buffers when that run was stopped. The repair now times the spine nets on their Steiner trees with
M6's RC, as the tree stage does (``::spine_parasitics`` in ``grt_post.tcl``). A first try with
the stock clock-wire RC (four times M6's resistance) was still slower than the router's routes
(setup 1,862 and hold 2,437 endpoints failing before repair); with M6's RC 273 and 16 failed.

.. list-table::
   :header-rows: 1

   * - Before repair, on this global route
     - Spines on the router's routes
     - Spines on their Steiner trees, M6 RC
   * - Partition ``ck_core`` pins
     - 507.7 to 539.0 ps
     - 336.5 to 338.0 ps
   * - ``u_ch5/dn_tbl_valid`` hold at FF
     - -92.8 ps
     - +39.1 ps
   * - Failing endpoints, setup and hold
     - 751 and 1,345
     - 273 and 16

Hold margin at global route
===========================

The extraction of the routed top of flow 70759da read hold misses of up to 30.1 ps at FF on 438
endpoints, most of them scan inputs (``g_class[0].u_port.u_response/u_completion/g_entry[101].entry_q[8]/SI``),
where the global route's estimate had met hold by 2.5 ps. An ECO that extracts the routed database,
repairs hold on those parasitics and routes the changed nets again was tried on that route: the
repair placed 822 buffers and left 2 endpoints, but the detailed router then reported 352,448
violations in the first tenth of its first pass, and 353,530 with no change made at all. It was
stopped both times. A detailed route of the partition's routed database does not do this (512
violations at that point in its own ECO), and the cause on the top was not found. The repair after
global route therefore aims 20 ps above zero instead of 8.

Global route
============

The route needed 10 extra iterations to remove its overflow and ended with none. The repair after
it placed 21,021 hold buffers (most at scan inputs, aiming 20 ps above zero) and left setup at
-23.8 ps on 45 endpoints, all ``cl2_rsp_rdata`` output ports behind the response skid buffer's single
read pointer. The RTL of commit 52cbc08 gives the read data a copy of that pointer for every 32
bits; it came after this build. The class 3 input slots' gate enables, which missed by 271.4 ps on
the head gate of the RTL before them, now have +505.2 ps.

.. code-block:: text

   repair round 1: hold endpoints 0 on the global route
   spine nets given M6 trunk and M7 drop guides: 54
   worst slack max -23.8
   worst slack min 5.9
   failing endpoints: setup 45, hold 0
   slew violations 241, capacitance 0
   clock report (func, slow corner): flow session
     partition ck_core pins       336.5 to  338.0 ps
     partition flops (view)  498.5 to  553.2 ps, view insertion 162.0 to 215.2
     top registers           503.6 to  598.8 ps, mean 534.2, 25380 registers
     block                  insertion 598.8 ps, skew 100.3 ps
     class port registers   4510, within 32.3 ps of their mean
     SRAM clock advance     103.5 to 122.2 ps over the earliest register driving its data

.. list-table::
   :header-rows: 1

   * - Global route
     - Flow 70759da, RTL before the slots
     - This build
     - Target
   * - Setup, worst
     - -271.4 ps (class 3 gate enables)
     - -23.8 ps (``cl2_rsp_rdata``)
     - 0 ps
   * - Hold, worst (SS and FF)
     - +2.5 ps
     - +5.9 ps
     - 0 ps
   * - Partition ``ck_core`` pins
     - 438 to 475 ps
     - 336.5 to 338.0 ps
     - 300 ps
   * - Block insertion and skew
     - 691 ps, 125.5 ps
     - 598.8 ps, 100.3 ps
     - 600 ps, 100 ps
   * - Class port registers about their mean
     - within 69.7 ps
     - within 32.3 ps
     - 62.5 ps
   * - Slew violations
     - 216
     - 241
     - none

These figures time the spines on their Steiner trees. The guides of the routed top's spines and its
extraction are the test of that estimate. The partition pins still miss the 300 ps budget by 38 ps;
the path to them runs through three pads, the root buffer and five spine buffers.
The slew violations, the remaining setup and the hold after extraction stay open.

Detailed route
==============

``make -C flow top-route NUM_CORES=12`` (97 minutes) followed the spine guides and ended with no
violation, after passes of 51,691, 6,520, 3,737, 57, 4, 4 and 0. Every loaded net has a wire and the
antenna check found none. The final stage, the extraction and the GDS of this route were not run, so
neither the spines' routed delay nor hold after extraction is known yet. The RTL of 52cbc08 changes
the response port, so the next build starts again from synthesis.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   nets without wires: 0
   [INFO ANT-0002] Found 0 net violations.
