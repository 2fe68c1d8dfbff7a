=====================================
The release build's stages on 716347e
=====================================

The build folder was empty, so both levels were laid out again from synthesis on the present RTL
(that of 716347e), in the order that ``make signoff`` runs them, one step at a time from commit
9f7350a (flow scripts of 913d565; the run stamp names 9f7350a). The partition's flow ran first with
``make -C flow channel channel-finish NUM_CORES=8``, then ``make channel-views
CHANNEL_VIEW_SOURCE=6_final``. The top's stages then ran as ``scripts/release_build.sh`` runs them, at
``NUM_CORES=8``, with the partition's sign-off run on six threads beside them.

Partition
=========

Synthesis gave 27,639 cells, as before. The detailed route took 46 minutes on eight threads and
read 12,968, 1,724, 1,408, 58, 3, 3 and 0 violations after its passes. The whole flow took 55
minutes. The release build's partition run (``signoff run signoff/hbmc_channel.toml -j 6``) passed:

.. code-block:: text

   SIGNOFF PASS hbmc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults
   setup/func/SS 0.10935 ns (at least 0), u_slot_table/ahead_slot_q[2]$_SDFF_PP1_/QN to
       g_queue[1].u_queue/eligible_read_q[8]$_SDFF_PP0_/D
   hold/func/FF 0.007708 ns (at least 0), u_slot_table/active_q[7][2]$_DFF_P_/QN to
       u_read_return/read_q[0][210]$_DFF_P_/SI
   drop/VDD 0.75214 % (at most 1), 5.26 mV
   slew/func/SS 0 pins over; worst u_slot_table/_5092_/B 0.2644 ns (at most 0.32)

``record`` passed too, since every figure lies within its tolerance of the run recorded from
3ffd990. The two builds came from the same command, thread count, RTL and scripts, but they are not
the same layout: setup reads +109.4 ps against +105.6 ps, hold at FF +7.7 ps against +8.5 ps, and
the worst slew 264.4 ps against 272.4 ps. The worst paths are the same. We did not look for the
step at which the two runs part.

``make handoff-hbmc_channel`` on this build passed: the LEF (110.000 x 82.620 um), the netlist and
the six Liberty models agree on 955 signal pins, the three SPEF files leave no loaded net without
parasitics, and the netlist timed with its SPEF reads +109.4 ps of setup slack in ``func``, equal to
sign-off's.

Top
===

Synthesis gave 124,257 cells, as before, and ``make top-check`` passes on the placement (four
``ck_core`` chains of 6,414 to 6,415 top flops). Placement took 27 minutes, the tree 16, global
route 45 and detailed route 58 (eight threads, peak 20.1 GB).

.. list-table:: The top's flow on the present RTL, in the flow's own view
   :header-rows: 1

   * - Stage
     - Earlier build (``runs/queue_age_hold.rst``)
     - This build
   * - Placement, setup
     - +13.2 ps
     - +9.2 ps
   * - Tree, setup and hold
     - -9.7 ps (TNS -296.6 ps), +0.3 ps, 7,778 hold buffers
     - -7.6 ps (TNS -95.6 ps), +8.0 ps, 7,677 hold buffers
   * - Global route
     - -16.8 ps (TNS -909.7 ps), +12.1 ps, 20,862 hold buffers, 181 slew violations
     - 0.0 ps, +9.7 ps, 21,159 hold buffers, 183 slew violations
   * - Overflow
     - none
     - none

The global route's spine estimate reads the partitions' ``ck_core`` pins at 352.3 to 354.1 ps and
the block's latest register at 583.8 ps, with 98.1 ps of skew. The pins arrive about 17 ps later than
on the top of 84ef211 (335.5 to 337.1 ps). The cause was not traced. The partition is now 82.62 um
tall, against 78.84 um there.

The detailed route read 51,822, 6,399, 3,916, 101, 24, 6 and 6 violations after its seven passes
and ends with 6, all metal spacing: five on M5 at the partitions' north edge (y = 82.832 um, ch0,
ch2, ch3 and ch4, top nets that reach the partitions' pins) and one on M2 at a write-buffer SRAM's
pin:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:up_rd_data\[97\] inst:u_ch0
           bbox = (98.4000, 82.8320) - (98.4240, 82.8850) on Layer M5
   violation type: Metal Spacing
           srcs: net:g_class\[2\].u_port.u_write_buffer.bank_rdata\[454\]
                 inst:g_class\[2\].u_port.u_write_buffer.g_bank\[1\].u_sram/u_macro
           bbox = (563.1710, 205.6860) - (563.1840, 205.7040) on Layer M2

The ECO routes every net again, so it starts from this route's placement and not from its wires.
``make top-route-parasitics`` (sign-off's ``--only parasitics`` on ``5_route.odb``, the first run
with ``-D stage=5_route``) wrote the three SPEF files in 3 minutes, and the ECO started from them. The run went on beside the
ECO and ended after 31 minutes with ``PASS parasitics 3 of 3 items passed`` and ``SIGNOFF
PARTIAL``.
The access pin that ``flow/chalet_hbmc/eco_access_pins.txt`` names is on this route too, and the
ECO destroyed its net's wire before it destroyed every other one (``ECO_REROUTE_ALL``), so the list
changes nothing on this route.

``make top-eco NUM_CORES=8`` ran from 02:46 to 04:04. On sign-off's parasitics of the first route it
read setup 0.0 ps and hold -25.0 ps, with 694 pins over a slew or capacitance limit. It made 378
drivers stronger in its first round and 41 more in five further rounds, split 14 nets, and inserted
490 hold buffers. Its own view then read setup 0.0 ps, hold -0.5 ps at the 2 endpoints that the hold
mend left, and 2 pins over a limit. In all it placed 570 cells (565 new, 5 resized) and swapped 392
drivers to another threshold voltage in place. Every signal and clock wire (177,539 nets) was then
destroyed and routed again from the guides. The router's passes read 51,723, 6,521, 3,681, 96, 9, 9
and 0 violations:

.. code-block:: text

   ECO route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.

The ECO's route has no router violation, so the release build skips the mend stage, and
``flow/eco_mend.tcl`` did not run on this layout.

``make top-eco-parasitics`` wrote the SPEF files of the ECO's route in 2 minutes. The run was then
stopped so that the swaps could start, and it has no verdict. ``make -C flow top-eco-swap`` (5
minutes) read those files and found 49 pins over a limit, which 29 drivers swapped in place to a
faster threshold voltage cleared. In the same view hold reads +4.2 ps, but setup reads -84.9 ps (TNS
-639.5 ps), where the ECO's own view had read 0.0 ps. Every failing endpoint is a register of class
1's response port behind the input ``cl1_rsp_ready``:

.. code-block:: text

   Startpoint: cl1_rsp_ready (input port clocked by ck_core)
   Endpoint: g_class[1].u_port.u_response/skid_count_q[0]$_SDFF_PN0_
    Cap   Slew  Delay   Time   Description
                 584.6  584.6   clock network delay (propagated)
                 680.0 1264.6 ^ input external delay
    3.3   30.3   13.3 1278.0 ^ cl1_rsp_ready (in)
   10.8  255.6  192.8 1470.8 ^ hold81858/Y (HB4xp67_ASAP7_75t_R)
    5.0   49.8   95.1 1565.9 ^ hold60452/Y (BUFx2_ASAP7_75t_R)
   ...
                        -84.9   slack (VIOLATED)

``hold81858`` is one of the ECO's 490 hold buffers (it is not in the first route). It was placed at
(360.9, 231.1) um, about 38 um west of the buffer that it drives at (398.8, 222.2) um, so a delay
cell with little drive has a load whose pin lies about 47 um away (Manhattan distance). The ECO timed that net on its global-route
estimate and read setup as met; on sign-off's extraction of the routed wire the cell takes 192.8 ps.
Its delay in the ECO's view was not printed, so the size of the gap is not known. The swap stage
changes threshold voltages only and cannot mend it. A stronger or better placed buffer needs
another ECO round with its route (about 80 minutes), which was not run.

``make top-final NUM_CORES=8`` wrote the final database and GDS in 19 minutes. The flow's own drop
analysis reads 1.38%. ``runs/chalet_hbmc_route.png`` and ``runs/hbmc_channel_route.png`` are drawn
from the two final databases (``make -C flow pictures-routed``), and ``make -C flow
top-floorplan-cases`` refuses its bad case on this placement.

``make scan-shift`` on both final databases passes: the partition's 8 chains of 613 to 1,351 flops
and the top's 8 chains of 4,904 to 17,223 flops with its partitions.

Not run
=======

- The top's whole sign-off run was not started, since it needs more than five hours and could not
  end before this record was written. So the top has no verdict, and flat timing, ``make
  port-buffers``, ``make vt-share``, ``make gray-report`` and the top's hand-off, which read that
  run's exports, were not run either.
- ``make top-eco-parasitics`` was stopped once its SPEF files were written, so its own items have
  no verdict. The release build waits for it to end.
- The setup miss was read in the swap stage's view (OpenSTA in the flow on sign-off's SPEF files),
  with the level's SDC and its derates, not by sign-off, and the hold figure of +4.2 ps likewise.
- The ECO's view did not print the delay that it expected of ``hold81858``, so it is not known how
  far its estimate was off.
- Why the two partition builds from the same command differ was not traced.
