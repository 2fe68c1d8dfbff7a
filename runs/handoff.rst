==========================
Hand-off views, first runs
==========================

``make handoff`` was run on the routed databases that exist today, neither of them signed off, to
prove the target before the signed-off build. Both levels ran end to end on one thread each:

- the partition routed with the flow of commit d1c3210 (RTL 958dc5e) and its sign-off run, which is
  OPEN on clock-pin slew, with the scripts of commit f4c9de4 (run at 4dae2ed, about 12 minutes);
- the routed top of flow cce81da (RTL 958dc5e) and its first whole sign-off run, which failed, with
  the same scripts (about an hour, 50 minutes of it in the six Liberty models).

Supply pins in the Liberty models
=================================

The first read-back of the partition failed on every model:

.. code-block:: text

   FAIL hbmc_channel func: Liberty hbmc_channel_slow.lib has a port VSS, which the LEF lacks
   FAIL hbmc_channel func: Liberty hbmc_channel_slow.lib has a port VDD, which the LEF lacks

``write_timing_model`` writes ``VDD`` and ``VSS`` as ordinary input pins with no load, while the
abstract has them as supply pins. The check now matches them to the abstract's supply pins by name and
prints them apart, and the integration notes tell the SoC team about them.

Results
=======

.. list-table::
   :header-rows: 1

   * - Item
     - ``hbmc_channel``
     - ``chalet_hbmc``
   * - Signal pins in LEF, netlist and the six Liberty models
     - 955 in each
     - 6,665 in each
   * - Loaded nets without parasitics in sign-off's SPEF
     - 0
     - 2,336 (the partitions' PHY outputs to the top's ports)
   * - Setup and hold slack at SS, ``func``, from the handed-off netlist, SPEF and SDC
     - +60.4 ps, +17.1 ps
     - -427.1 ps, -166.5 ps
   * - The same, ``shift``
     - +725.5 ps, +26.1 ps
     - -139.4 ps, -510.4 ps
   * - Sign-off read the same database and GDS
     - yes
     - yes, but the partition GDS of flow 278302f, not the one handed off
   * - Result
     - passes, not signed off (sign-off OPEN)
     - fails, not signed off (sign-off FAIL)

The partition's setup slack equals sign-off's (+60.4 ps), and the top's is within 2.2 ps of it
(-429.3 ps), which shows that the SDC and SPEF that are handed off time the netlist as sign-off did.
A second run of the partition gave the same checksum for every file. ``make handoff-cases`` refused a
model with ``scan_en`` renamed:

.. code-block:: text

   FAIL hbmc_channel func: Liberty hbmc_channel_slow.lib has no port scan_en, which the LEF has
   FAIL hbmc_channel func: Liberty hbmc_channel_slow.lib has a port scan_enable, which the LEF lacks

Not checked
===========

The Liberty models are not compared with timing of the netlist itself, only read and checked for their
ports. The top's models at SS and FF rest on the SRAM's typical-only view and are estimates. The
annotation check counts nets by their driver, so a net driven by a top input port is not counted (the
flat timing script reports 4,456 bare PHY nets where this check reports 2,336). The GDS is copied and
checksummed but not read back here, since DRC and LVS are sign-off's. The top's views were made on the
partition's hand-off views, but its layout holds the older partition.

Signed-off partition
====================

``make handoff-hbmc_channel`` on commit 2b6393d took the signed-off partition (partition files of
84edca7, flow c26b633) and its sign-off run (SIGNOFF PASS) in 7 minutes 44 seconds. Its manifest reads
"Status: signed off". Both modes read back with nothing missed:

.. code-block:: text

   LEF hbmc_channel.lef: hbmc_channel, 110.000 x 78.840 um, 955 signal pins
   netlist hbmc_channel.v: 28175 instances, 955 ports
   SPEF hbmc_channel_SS.spef: 0 loaded nets without parasitics
   SDC hbmc_channel_func.sdc: worst setup slack 133.4 ps
   SDC hbmc_channel_func.sdc: worst hold slack 25.6 ps
   SDC hbmc_channel_shift.sdc: worst setup slack 710.9 ps
   SDC hbmc_channel_shift.sdc: worst hold slack 35.1 ps
   0 missed

The setup slack equals sign-off's. The hold slack is the SS figure of the netlist's own SDC (25.6 ps
at SS in sign-off too). The top's views were not built, since no top is routed on the present RTL.
