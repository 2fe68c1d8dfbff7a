===============================
Chalet-HBMC integration notes
===============================

Chalet-HBMC is placed twice in the SoC, once per HBM2 stack. Each copy is one hard block,
``chalet_hbmc``, of 960 x 240 um. Its eight channel partitions (``hbmc_channel``, instances ``u_ch0`` to
``u_ch7``) form a row along the south edge, where the PHY slices abut the die, and the class ports face
the NoC on the north edge. What the ports do and when is given in the interface specification. This note
covers what the SoC needs in order to place, connect, time and test the block.

.. note::

   The partition is signed off on the present RTL. The top is not: it is laid out on the present RTL
   through its final stage, misses setup at SS by 84.9 ps in the swap stage's view, and has no
   sign-off verdict. The views described here can be built from routed databases for trial
   integration. The views that go to the SoC must come from a build whose sign-off run at both levels
   says SIGNOFF PASS, and each view's manifest names that run.

Views
=====

``make handoff`` builds both levels from the routed databases into ``build/handoff/LEVEL``. The top
carries the partitions in its GDS and timing model, and the partition is delivered as well because the
SoC team may want to time or check a channel alone. ``HANDOFF_FLOW`` names the flow's build folder, and
``FLAT_CHANNEL`` and ``FLAT_TOP`` name sign-off's output folder of each level, so the same target can be
pointed at the signed-off build.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - the flow's final GDS (the top's holds the partitions)
   * - LEF abstract
     - ``LEVEL.lef``
     - the routed database. The partition's abstract leaves its two M6 bands and the strips along its
       north and south edges open for the top. The top's abstract blocks every layer it uses.
   * - Liberty
     - ``LEVEL_{slow,typical,fast}.lib`` (``func``), ``LEVEL_shift_{slow,typical,fast}.lib``
     - ``write_timing_model`` at SS, TT and FF, one corner and mode a session, with the clock tree
       propagated, sign-off's parasitics and no OCV derate
   * - Verilog
     - ``LEVEL.v``
     - the flow's final netlist, without fill, tap and decap cells
   * - SPEF
     - ``LEVEL_{SS,TT,FF}.spef``
     - sign-off's own extraction of the routed database. ASAP7 has one set of extraction rules, so the
       three files are equal.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints as the timer read them on the routed database (``write_sdc``). Times are
       in ps and loads in fF, as in the ASAP7 libraries.

Each folder holds ``MANIFEST.txt``, which names the commit of the scripts, the flow run and the sign-off
run that each view came from, gives every file's SHA-256, and marks the figures that rest on the SRAM's
typical-only view as estimates. The target fails when sign-off read a different database, GDS or
partition than the one handed off, when sign-off's netlist export differs from the netlist, or when a
view does not read back. The read-back runs in OpenROAD for each mode: every LEF, the netlist linked
against them, each SPEF (every loaded net must be annotated) and the mode's SDC with a timing report.
It also holds the ports of each Liberty model and of the netlist against the LEF abstract, name and
direction. Note that ``write_timing_model`` lists ``VDD`` and ``VSS`` in the Liberty models as plain
inputs without load. The check matches them to the abstract's supply pins by name, and SoC tools that
take them for signal pins must be told otherwise.

For the partition of the present RTL, signed off, every view reads back, and the LEF, the netlist and
all six Liberty models agree on 955 signal pins. Timed with its own SDC and SPEF at SS, the netlist
shows the same setup slack as sign-off's run, +109.4 ps (``make handoff-hbmc_channel`` on the layout
of ``runs/release_stages.rst``).

The top's Liberty models rest on the partition's own models and on the SRAM's typical-only view, so
its arcs at SS and FF are estimates.

Outline and pins
================

Top
---

The die is 960 x 240 um. Every signal pin is an M5 pin, 0.024 um wide
and 0.192 um deep, at the die edge. The power pins are the M9 straps of the top's mesh.

.. list-table:: Top pins by interface and edge
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Pins
     - Placement
   * - Class ports ``cl0_*`` to ``cl3_*``
     - north, M5
     - 4 x 563
     - in NoC order from west to east, each class over its own quarter of the edge (cl0 from x = 6.2
       to 222.0 um, cl3 from 720.2 to 936.0 um, on the floorplan of the flow of this release)
   * - ``ck_core``, ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``
     - north, M5
     - 5
     - at the middle of the edge, four tracks apart, ``ck_core`` at x = 479.964 um
   * - ``scan_in[7:0]``
     - north, M5
     - 8
     - at the west end of the edge above ch0, where chains 4 to 7 enter ch0, four tracks apart (from
       x = 4.044 um)
   * - ``scan_out[7:0]``
     - north, M5
     - 8
     - at the east end of the edge above ch7, where the chains leave the block, four tracks apart
       (to x = 955.980 um)
   * - PHY ports of channel n (``ch<n>_phy_*``, ``ch<n>_rd_*``, ``ch<n>_rck_*``, ``ch<n>_rck_rst_n``)
     - south, M5
     - 8 x 557
     - under their partition, each on the track of its partition pin, in PHY order
   * - ``VDD``, ``VSS``
     - M9
     - 2
     - straps 1.6 um wide at a 20 um pitch

Partitions
----------

The partition is 110 x 82.62 um on the present RTL, since its height follows its cell area. The
partitions are placed from x = 4.992 um at a 120 um pitch, so the channels between them are 10 um
wide and 5 um remain at each end of the row. Their signal pins are M5 pins on the north and south
edges, and their power pins are the M6 straps, outside the two M6 bands that the top keeps for its
long links.

.. list-table:: Partition pins by interface and edge
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Pins
   * - PHY commands and write data (``phy_*``)
     - south, M5
     - 292
   * - Read data (``rd_*``), read clocks (``rck_pc<p>_dw<d>``) and ``rck_rst_n``
     - south, M5
     - 260 + 4 + 1
   * - Link down from the top (``dn_*``), ``core_rst_n``, ``channel_odd``
     - north, M5
     - 210 + 2
   * - Link up to the top (``up_*``)
     - north, M5
     - 166
   * - ``ck_core``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, M5
     - 20
   * - ``VDD``, ``VSS``
     - M6 straps
     - 2

On the south edge the order is pc0's write data, pc0's two read dwords, the row and column command
buses, ``rck_rst_n``, pc1's two read dwords and pc1's write data. A dword's pins run from its valid
through data bits 0 to 31, then its read clock, then bits 32 to 63, so the clock sits in the middle of
the 65 pins that it captures.

Stand-off from the PHY edge
---------------------------

The partitions stand off the south edge by ``PARTITION_STANDOFF``, 0.384 um, which the top's floorplan
scripts read from ``flow/chalet_hbmc/config.mk``: two pin lengths, which leave a 0.192 um M5 wire
between each PHY port and its partition pin and keep the partitions on the M4 and M6 tracks. The
partitions' origins are at y = 0.384 um. On the routed top of RTL 84ef211 sign-off's ``parasitics`` check,
which wants extracted parasitics on every loaded net, the 4,456 PHY nets among them, passes
(``runs/chalet_hbmc_busy.rst``). The PHY slice still abuts the die edge, and the ports keep
their x positions.

Clocks
======

.. list-table:: Clocks at the top pins
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source and requirement
   * - ``ck_core``
     - north edge, middle
     - 1.25 ns
     - SoC PLL. It must run during ``rst_n``.
   * - ``ch<n>_rck_pc<p>_dw<d>`` (32)
     - south edge, among the dword's pins
     - 1.25 ns
     - PHY, from the HBM read strobes. Any phase, drifting, asynchronous to ``ck_core`` and to each
       other. A read clock may stop during a reset.
   * - ``scan_clk``
     - north edge, middle
     - 10 ns
     - test controller, used only with ``test_mode`` at 1

Every clock has 40 ps of setup and 10 ps of hold uncertainty in the SDC. Inside the block each clock
passes a clock mux that selects ``scan_clk`` in ``test_mode``, so the SoC needs no clock mux of its own.
The targets at SS are 600 ps of ``ck_core`` insertion from the top pin to any flop, 80 ps of skew within
a partition and 100 ps across the block, and 350 ps of insertion and 80 ps of skew for each read clock
from the partition pin. Flat timing at SS of the routed top of RTL 84ef211 misses the ``ck_core`` insertion
targets: the partitions' ``ck_core`` pins are reached in 377.2 to 401.9 ps against the plan's 300,
the partitions' flops in 605.2 to 630.1 ps and the top's own in up to 617.8 ps, against 600; the skew
across the block is 96.4 ps and inside each partition 35.5 ps, both met. The read clocks reach their
registers in 209.5 to 244.2 ps, and the capture registers in 149.0 to 167.1 ps, whose own budget is
250 ps. The skew of read clock ``rck_pc0_dw1`` is 82.2 ps in every partition, so that target is
missed; the other three read clocks spread 67.6 to 71.9 ps. These figures come from the slow ``func``
run of flat timing in ``runs/chalet_hbmc_busy.rst``, on the exports of the top's whole sign-off run on
RTL 84ef211 and of the partition of that RTL.

Port budgets
============

Input and output delays count from the mean ``ck_core`` arrival at the port registers, except for read
data, which is timed against its own read clock at the pin. Every input is driven by BUFx2_ASAP7_75t_R.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
     - Load
   * - ``cl*``
     - ``func``
     - 0, 680 ps
     - 0, 680 ps
     - 10 fF
   * - ``ch*_phy_*``
     - ``func``
     - 
     - 0, 440 ps
     - 5 fF
   * - ``ch*_rd_*``
     - ``func``
     - 300, 800 ps against the read clock
     - 
     - 
   * - ``rst_n``
     - ``func``
     - 0, 300 ps, and at most 1,000 ps from the ``ck_core`` edge at the pin to the synchronizer
     - 
     - 
   * - ``ch*_rck_rst_n``
     - ``func``
     - at most 1,000 ps to the synchronizers, no hold check
     - 
     - 
   * - ``scan_in*``, ``scan_out*``
     - ``func``
     - 0, 100 ps
     - 0, 100 ps
     - 5 fF
   * - ``scan_en``
     - ``func``
     - 0, 0 ps (its tree gets the whole cycle)
     - 
     - 
   * - every port
     - ``shift``
     - 1.0, 4.0 ns against ``scan_clk``
     - 0, 4.0 ns against ``scan_clk``
     - 5 fF, class outputs 10 fF

The SoC's own paths must fit into what is left of the 1.25 ns cycle. For example, the NoC router gets
680 ps to deliver ``cl0_req_valid`` and 680 ps to take ``cl0_req_ready``. The PHY must capture commands
and write data within 440 ps of the ``ck_core`` edge and needs no hold time beyond that edge. Read data
must be valid at the pins from 450 ps before to 300 ps after the rising edge of its read clock.

The partition's own budgets, which the top meets at the partition pins, are 600 ps for the links
(``dn_*``, ``up_*``, ``core_rst_n``, ``channel_odd``), 440 ps for the PHY outputs and the same read-data
window. They are in the partition's SDC and in ``signoff/hbmc_channel.toml``.

Resets
======

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Pin
     - Kind
     - Minimum length
   * - ``rst_n``
     - north edge, middle
     - asynchronous assertion, active low, released through a two-flop synchronizer on ``ck_core``
     - 48 ``ck_core`` cycles, with ``ck_core`` running
   * - ``ch<n>_rck_rst_n``
     - south edge, with channel n
     - asynchronous, active low, resets the four read paths of channel n
     - 48 ``ck_core`` cycles, during which the read clocks may be stopped

The 48 cycles (``RESET_MIN_CYCLES``) cover the 35 cycles that the last read already on its way needs to
reach the buffer and be dropped. The specification derives them under Resets, minimum reset length.
The block does not reset the DRAM or the PHY. After ``rst_n`` it waits 128 cycles, closes every bank
with a PREA, and the first ACT can follow in cycle 141. It issues only ACT, REFSB, PREA, RDA and WRA, so
stack initialization, mode registers and PHY training must be done before traffic starts.

Scan and test pins
==================

``test_mode`` and ``scan_en`` must be 0 in functional operation. For shift, both are 1 and ``scan_clk``
runs at up to 100 MHz. The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains of the top on the present RTL (``make scan-shift``, ``runs/release_stages.rst``)
   :header-rows: 1

   * - Chains
     - Clock domain inside
     - Path
     - Flops
   * - 0 to 3
     - ``ck_core``
     - the top's own segment, then ch0 to ch7
     - 17,214 to 17,223
   * - 4 to 7
     - one read-clock domain (``rck_pc0_dw0`` to ``rck_pc1_dw1``) of each partition
     - ch0 to ch7
     - 4,904

Every chain ends in a lockup latch, so ``scan_out`` changes at the falling edge of ``scan_clk``. Each
scan flop inverts, so a pattern leaves a chain with an odd number of flops inverted. The tester must
change every input at least 1 ns after the rising edge of ``scan_clk`` and hold the functional inputs
while shifting. The reset synchronizers are outside the chains and are held inactive in ``test_mode``.

Power
=====

The top is fed at the SoC's bump sites on M9, over its own M8 and M9 mesh. The M7 straps join each
partition's M6 straps from above. The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. The partition gets 1.0% and the top 2.0%, with an ideal supply at the M9
feed points. Sign-off read 0.75% in the partition and, on the top of RTL 84ef211, 1.28% on VDD and
1.32% on VSS (the ``ir`` logs of its whole run, ``runs/chalet_hbmc_busy.rst``).

SRAM model
==========

The 16 SRAMs (fakeram7_64x256) have one typical view only, with 50 ps setup and hold on every input and
218 ps clock to output. The block times them with a 10% derate at every corner. Every figure that rests
on that view is an estimate: the top's Liberty arcs through the SRAMs, hold at the SRAM inputs, and the
power and IR drop that take each SRAM at 3 mW. The partitions hold no SRAM.

Open items
==========

Sign-off has six open items marked ``tool:``. Three are in the full run of the top and two of them
also in its early run. A macro in the sign-off configuration takes one Liberty view per corner for
every mode, so the top's ``shift`` mode sees the partition's functional view. It then finds the
partitions' ``ck_core`` and read-clock pins unclocked (``constrained:clock/shift``), the 32 read clocks
and ``ck_core`` of the partitions without a shift-mode arrival (``constrained:input_delay/shift``),
and, since that view relates the partitions' outputs to ``ck_core``, 7,464 shift-mode endpoints
unconstrained (``constrained:endpoints/shift``). All three were tried again with signoff 1.6d on the
top of RTL 84ef211 and are unchanged. The partition's own ``shift`` run passes. In the SoC, the partition's
shift views (``hbmc_channel_shift_*.lib``) belong with the top's ``shift`` mode.

The sixth is ``electrical:port_buffers``. Sign-off counts a hardened partition's pin as logic, so the
4,424 PHY ports that go straight to their partition's pin read as unbuffered, though the partition
has a buffer behind each such pin. ``make port-buffers`` stands in for it: each such port must reach
one partition pin alone, whose net inside the partition joins it to one buffer. It passes on the
databases of the top's whole sign-off run on RTL 84ef211 (``runs/chalet_hbmc_busy.rst``).

What is not signed off
======================

The partition is signed off on the present RTL (SIGNOFF PASS, setup +109.4 ps at SS and hold +7.7 ps
at FF, ``runs/release_stages.rst``). The top is not. Its layout on the present RTL went
through every stage of the release build (``runs/release_stages.rst``), but no whole sign-off run of
it has been made, so it has no verdict, and neither flat timing nor the top's hand-off has been made
on it. In the swap stage's view on sign-off's parasitics it misses setup at SS by 84.9 ps behind the
input ``cl1_rsp_ready``.

The last top with a whole sign-off run is of RTL 84ef211, the RTL before the present one, without
the queue's age hold (``runs/chalet_hbmc_busy.rst``). Its whole sign-off run passed ``slack`` at every
corner in both modes (setup +5.7 ps at SS at the worst register, hold +3.0 ps at FF), ``drc``,
``lvs``, ``ir``, ``parasitics``, ``rtl``, ``equiv``, ``crossings`` and the other checks that it had
judged, except ``electrical``: 3 pins over the 320 ps slew limit at SS (327.8 ps at most, drivers at
SLVT already) and the port-buffer ``tool:`` item. Its clock audits were still running when its round
closed, so ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and ``faults``
have no verdict on it. Flat timing of that top misses setup at SS by 14.5 ps from the input
``cl1_req_valid``, the ``ck_core`` insertion targets and one read clock's skew (see Clocks), and, in
``shift``, hold from the top's link registers into the partitions (-25.1 ps at FF), because the
partitions' ``ck_core`` registers take ``scan_clk`` at their own ``scan_clk`` pin in that mode. The
top's own sign-off times ``shift`` with the partition's functional view and cannot show that miss.
The throughput goal is missed (64.2 B a cycle against 96, the mean of ten seeds in 16,000-cycle
windows, ``make throughput``). Every miss stands in ``signoff/pending`` with its figure and run.

A hand-off of the top from a signed-off build has not been made.
