=====================================================
Top ECO on sign-off's parasitics of the present route
=====================================================

``make -C flow top-eco`` on the routed top of ``runs/chalet_hbmc_rebuild.rst`` (RTL files of
d943f0d, global route of flow 8c45b22, detailed route of e9b164e), with the parasitics of that
route's whole sign-off run (``TOP_ECO_SPEF_DIR``), in a copy of the routed build
(``BUILD_ROOT``), alone on the machine but for a one-core sign-off run, with 14 threads. Figures
are the flow's own (``flow/eco.tcl``), at SS for setup and slew and at FF for hold, unless a line
says otherwise.

First ECO (scripts of 987af7c)
==============================

What changed against the ECO of the rebuild's record: the net of the pin on which both earlier
incremental routes of this database stopped with DRT-1231 is routed afresh from the start
(``flow/chalet_hbmc/eco_access_pins.txt``), and ``repair_design`` works with a 10% slew and
capacitance margin.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair
     - setup -22.0 ps, hold -20.1 ps
   * - ``repair_design`` (10% margin)
     - 582 slew violations; 346 cells resized, 108 buffers in 295 nets; 42 pins still over the
       320 ps limit, up to 338.6 ps (``u_crossbar/g_link[3].u_link/rd_data[78]``), all on crossbar
       link nets
   * - Setup (sizing only)
     - 5 endpoints, 2 cells sized up; worst slack 0.0 ps
   * - Hold (10 ps aimed for)
     - 435 endpoints, 407 buffers; worst -7.0 ps at ``g_class[2].u_port.u_request/g_slot[0].addr_q[2]``
       (RSZ-0064, not repaired within the margin)
   * - Placement
     - 515 new cells, 348 resized; 863 cells placed, the largest move 20.2 um; 1,724 nets to route
       again
   * - Detailed route
     - the known pin passed (its net routed afresh); pass 0 8,052 violations, pass 1 161; pass 2
       stopped at 10% on DRT-1231 at ``g_class[1].u_port.u_request/g_slot[1].id_q[7]/D``, whose net
       the ECO had made. The script's retry destroyed that net's wire: a second pin access (6 min),
       then 8,208, 320, 225 and 160, 160, 160, 160 violations; the last four passes took under a
       second each
   * - Left
     - 160 violations (51 shorts, 46 cut spacing, 40 end-of-line keep-out, 14 metal spacing, 9
       end-of-line), most of them between a net of a new buffer and a crossbar or class write-data
       net, at x 310 to 460 um and y 81 to 112 um, just north of ch2 to ch3; antennas clean
   * - Time and memory
     - 84 min (detailed route 62 min of it), peak 26.5 GB

The flow's view of hold differed from sign-off's at the class ports: the saved SDC of the global
route holds port budgets counted from the estimated mean clock arrival, and sign-off counts them
from the extracted one. At ``addr_q[2]`` the flow read -7.0 ps where sign-off had read -0.5 ps.

Two trials on the same database and parasitics, loaded and repaired without a route (scratch
scripts, not kept):

- ``repair_design`` three times in a row (10% margin) left the same 42 pins over the limit each
  time (8, 4 and 4 minutes);
- sizing each such pin's driver up one step, judged by ``report_check_types`` on the extracted
  parasitics, left none after one round (42 drivers).

The first ECO's database was not taken further: a route with 160 violations fails sign-off's
``routing``, and its slew would have needed a second round.

Second ECO (scripts of f4ae3c5)
===============================

Changes, each from the first ECO's figures:

- the level's SDC is read again on sign-off's parasitics, so the port budgets count from the
  extracted clock arrival as sign-off's do;
- drivers left over the slew or capacitance limit by ``repair_design`` are sized up a step a round
  (``eco_size_drivers``), up to four rounds;
- slew margin 0 and hold margin 5 ps, since the flow's view now equals sign-off's and the 10% margin
  had touched 582 nets in the crowded crossbar;
- each detailed route may take 10 passes, and the signal nets named by violations that a route
  leaves are routed again from their pins, with fresh guides, up to two rounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before repair, with the SDC read again
     - setup -22.0 ps, hold -20.1 ps (the same worst paths)
   * - ``repair_design`` (no margin)
     - 402 slew violations; 141 cells resized, 34 buffers in 265 nets
   * - Driver sizing
     - round 1: 232 pins over a limit, 231 drivers sized up; rounds 2 and 3: one each; then none
       over the limit
   * - Setup (sizing only)
     - 5 endpoints, 2 cells sized up; worst slack 0.0 ps
   * - Hold (5 ps aimed for)
     - 224 endpoints (435 in the first ECO's view), 220 buffers; worst -0.6 ps, at the same class 2
       ``addr_q[2]`` input, now as sign-off reads it (-0.5 ps); repair_timing added no buffer there
       in 220 iterations (RSZ-0064)
   * - Placement
     - 254 new cells, 371 resized; 625 cells placed, 1,249 nets to route again
   * - Detailed route
     - pass 0 5,898 violations, pass 1 125; pass 2 stopped on DRT-1231 at the same pin as in the first
       ECO (``g_slot[1].id_q[7]/D``, the same new net); after the retry's pin access 6,034, 250, 175,
       then 125 on each of the seven passes left, each in under a second
   * - Clean-up routes
     - the 112 signal nets named by the 125 violations, their wires destroyed and routed again with
       fresh guides: 1,574, 181, 139, then 125 again on every later pass. A second round had started
       when the run was stopped, since the first had changed nothing
   * - Left
     - 125 violations (46 shorts, 38 cut spacing, 27 end-of-line keep-out, 8 metal spacing, 6
       end-of-line), in the same band north of the partitions as the first ECO's

The second ECO was stopped after 1 h 39 min, in its second clean-up round; it wrote no database.
Both ECOs' leftover violations lie in the band between the partitions' north edge and the class
logic (y 60 to 130 um), where the crossbar's link registers and their nets to the partition pins
are, and the passes that leave them spend no time on them. A count of the first ECO's 160 against
its database found 31 with no cell within 0.3 um, so not all of them sit at a new cell's pins.
Most of the rerouted nets there came from resized drivers: a larger ASAP7 cell is wider, so it is
placed again and every net on it is routed again, the long link nets included.

Third ECO (scripts of f94eb46, 2585d22 and 8f9456f)
===================================================

- A driver over the slew limit is first swapped to the next faster threshold voltage (R, then L,
  then SL). ASAP7's three flavors of a cell have the same LEF but for their implant layers (a
  comparison of the three libraries' 212 macros with the implant layers' names set aside), so such a
  swap keeps every pin and wire where it is, and the ECO neither places it again nor routes its nets.
  Only a driver with no faster flavor is sized up. Setup sizing tries threshold-voltage swaps before
  sizes.
- The clean-up routes are removed, since they changed nothing.

Two starts were stopped before their routes, each once its repair had shown a miss:

- f94eb46, with no ``repair_design``: the swaps found 570 pins over a limit and made 400 drivers
  stronger in the first round, then 34, 5, 3, 1 and 1; 41 pins stayed over the limit, most of them
  loads of ``u_config``'s 72-load select net at FF, whose slew comes from its long wire, not its
  driver.
- 2585d22, with ``repair_design`` after the swaps: it found 4 violations and added 2 buffers, and 39
  pins of that net stayed at up to 345.7 ps at FF. Hold: 224 endpoints, 220 buffers, and the new
  mend (a BUFx2 in front of each endpoint still below zero, ``insert_buffer``) took the last one,
  ``addr_q[2]``, to +1.4 ps with two buffers. In all, 224 new cells, 10 resized and 392 swapped to
  another threshold voltage in place: 234 cells to place and 470 nets to route again, against 625 and
  1,249 in the second ECO.

8f9456f then splits a net whose loads stay over the limit: its loads, in order of x, go into groups
of at most 16, each behind a BUFx4 at its centre (tried first on the partition's database).

The run of 8f9456f (``make -C flow top-eco NUM_CORES=14``, 65 min, peak 28.2 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Driver swaps and sizes
     - as above: 570, 85, 47, 43, 41 and 41 pins over a limit in six rounds, 444 drivers made
       stronger, 41 pins left
   * - ``repair_design``
     - 4 violations, 2 buffers in 4 nets
   * - Net split
     - ``u_config/net38589``: 72 loads in 5 groups behind 5 BUFx4; left over the limit in the flow's
       view: 2 pins on ``u_crossbar/net44212``, a 2-load net at 338.6 ps whose driver had no stronger
       flavor or size left
   * - Setup
     - 5 endpoints, 2 cells swapped to a faster threshold voltage; worst slack 0.0 ps
   * - Hold (5 ps aimed for)
     - 224 endpoints, 220 buffers (RSZ-0064 at ``addr_q[2]``); the mend added two buffers there in two
       rounds; worst hold slack +1.4 ps
   * - Placement
     - 229 new cells, 10 resized, 392 swapped to another threshold voltage in place; 239 cells
       placed, the largest move 18.5 um; 475 nets to route again
   * - Detailed route
     - pass 0 4,389 violations, pass 1 48; pass 2 stopped on DRT-1231 at the same new net's pin
       (``g_slot[1].id_q[7]/D``) as both earlier ECOs; after the retry's pin access 4,441, 96, 61, then
       48 on each later pass
   * - Left
     - 48 violations (17 shorts, 12 end-of-line keep-out, 10 cut spacing, 6 metal spacing, 3
       end-of-line), again in the band north of the partitions (x 300 to 800 um, y 60 to 180 um);
       antennas clean

Fewer changes in the crossbar left fewer stalled violations (160, 125, 48), but the route is still
not clean, so the third ECO's database is not taken to the final stage either. The DRT-1231 at
``g_slot[1].id_q[7]/D`` came in all three ECOs at the same point of the second pass, on the net of a
hold buffer that the ECO makes; destroying a wire cannot help there (the net is new), and the retry's
second pin access (5 min) and first two passes (21 min) are its cost.

Where the third ECO's 48 violations lie, against the cells of its database and of the routed
database it started from (a count of the markers' boxes, 42 of them read, with 0.3 um around each):
4 have a new cell within reach, all hold buffers of ch2's links just north of ch2 (x 312 um, y 81 um),
2 a cell of another size, 30 only cells that the ECO left alone, and 6 no cell at all; several cut
spacing markers sit at y 79.4 um, at the partitions' north edge where their pins are. So most of
them are not at a new cell's pins but where a rerouted net crosses wiring that the incremental
route keeps; the clean-up of the second ECO, which routed again only the nets that the markers
name, found the same 125.

Sign-off's reading of the third ECO's route
===========================================

``signoff run --only slack,electrical -j 6`` with a scratch copy of ``signoff/chalet_hbmc.toml`` whose
``odb`` names the third ECO's ``5_4_eco.odb`` (before the final stage; the route still has its 48
violations), so sign-off extracted and timed that database. It is a partial run for a reading, not
a sign-off. ``func`` mode, worst over the mode's endpoints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Slew over 320 ps / capacitance
   * - SS
     - -0.5 ps at class 2's ``ready_q`` from ``cl2_req_valid`` (1 endpoint; the flow had 0.0 ps);
       -22.0 ps before the ECO
     - +7.8 ps (-1.3 ps before)
     - 16 pins (562 before): 4 at the two buffers that ``repair_design`` put on long wires
       (``wire82252`` and ``wire82253``, 466 to 542 ps; ``wire82253`` also at 23.5 fF against
       23.04), the 2 of ``u_crossbar/net44212`` (355 ps), the other 10 at 320.6 to 374.8 ps on
       crossbar link nets; 1 capacitance pin
   * - TT
     - met
     - +7.4 ps (-5.1 ps before)
     - 5 pins, 1 capacitance pin
   * - FF
     - met
     - +0.4 ps at class 2's ``addr_q[3]`` input (-20.1 ps on 155 endpoints before)
     - 3 pins (48 before), 1 capacitance pin

In ``shift`` mode hold is met at every corner (+27.0, +15.4 and +5.0 ps at SS, TT and FF; -4.5 and
-19.7 ps at TT and FF before), setup too, and slew and capacitance show the same pins as in
``func``. The run's verdict lines: ``slack`` 44 of 45 items passed (the one miss is setup at SS in
``func``, -0.47 ps on 1 of 59,965 endpoints), ``electrical`` 0 of 13 (slew and capacitance at each
corner and mode, and the port-buffer ``tool:`` item), 36 minutes on the run's own count of one
timing session at a time.

Flat timing (``make flat-timing-slow-func`` and ``-fast-func`` with ``FLAT_TOP`` naming that run's
exports, ``FLAT_THREADS=4``): hold at FF -28.9 to -2.9 ps (TNS -1,935.7 to -15.4 ps; ch2's
``up_rd_data[10]`` into crossbar link 2), at SS +16.1 ps; setup at SS -60.5 ps on the scan link
from ch2's lockup latch into ch3 (-62.1 before), at FF +71.6 ps. The ``ck_core`` figures are those of
the route before the ECO (partition pins 371.9 to 384.4 ps, latest flop 646.7 ps, skew 132.3 ps).

From these readings, f83a959 aims the swaps and splits at 300 ps, leaves ``repair_design`` out for
the top, and keeps 5 ps of setup in setup and hold repair; c087fd6 gives ``net44212`` a buffer halfway.
Neither has run on the top yet.

Flat timing in shift mode (third ECO's exports)
===============================================

``make flat-timing-slow-shift`` and ``-fast-shift`` on the same exports, the first flat runs of
``shift``: setup is met (+530.8 ps at SS), hold is not: -19.0 ps at SS (TNS -149.4 ps) and -35.5 ps
at FF (TNS -4,679.1 ps), the worst from crossbar link 0's ``dn_tbl_check`` register into ch0's
``table_check_q``. The path reports of a flat OpenSTA session at FF (scratch script, the same
netlists, parasitics and ``shift.sdc``) show the cause in the clocks:

- In ``shift`` the partition's ``ck_core`` registers take ``scan_clk`` at the partition's own
  ``scan_clk`` pin, through its input buffer and the clock mux's AND gate, where in ``func`` the
  ``ck_core`` pin enters that mux's last gate directly. The top's ``scan_clk`` spine reaches the
  partition pins 28 to 36 ps later than its ``ck_core`` spine (three pad buffers at its root). At
  the mux output inside the partition the shift-mode clock is 61 ps (ch4) to 74 ps (ch0) later than
  the functional one.
- The top's own registers take ``scan_clk`` through the top's ``ck_core`` mux and tree, 22 ps later
  than ``ck_core`` in ``func``.
- So a path from a top register into a partition has about 52 ps less hold slack in ``shift`` than
  in ``func`` (+13.9 ps in ``func`` at the worst one, -35.5 ps in ``shift``), and, by the same
  figures, a path out of a partition about 40 ps more.

A what-if in the same scratch session, six BUFx4f inserted ahead of the top mux's ``scan_clk``
input (no parasitics on their short nets), moved the top registers 61 ps later in ``shift``: at SS
only the partitions' first synchronizer stages failed (-2.6 ps, which the partition's own shift
constraints except), but at FF the paths out of the partitions went to -22.6 ps (ch4's
``up_rd_data[88]`` into crossbar link 4, -2.6 ps in ``func``). Pads at the top alone cannot
balance both directions while the partitions differ by 13 ps among themselves; the fix needs the
``scan_clk`` spine's arrival at the partition pins and the top registers' shift-mode arrival set
together, and hold repair that sees ``shift``. It is not made yet. The top's own sign-off run times
``shift`` with the partition's functional view (the ``tool:`` rows of ``constrained``), so it
cannot show these misses.

The flat script now restates, in ``shift``, the partition's own shift-mode hold exception at its
first synchronizer stages and the read return's deskew registers (e9930f6); with it the runs read
TNS -113.1 ps at SS and -4,064.2 ps at FF, with the same worst paths.

Fourth ECO (scripts of 4a47618): every wire routed again from the guides
=========================================================================

Changes, each from the third ECO's readings:

- ``ECO_REROUTE_ALL``: after the closing incremental global route, the wires of every signal and
  clock net are destroyed and the detailed router routes the whole top again from the guides,
  since three incremental routes stalled (160, 125, 48) on violations that their later passes spent
  no time on, and the original route of the same placement had converged;
- ``ECO_LINK_BUFFER``: a BUFx4f just outside each partition's ``scan_out`` pin drives the top's wire
  to the next partition's ``scan_in`` (56 links), for the -60.5 ps that flat timing read on the
  ch2-ch3 scan link at SS (see below); the top's own timing, with the partition's views, reads the
  link as met, so setup repair does not see it;
- the swaps and splits aim at 300 ps (f83a959), the setup margin is 5 ps, ``repair_design`` is left
  out (its wire buffers had read up to 542 ps), a net with few loads gets one buffer halfway
  (c087fd6), and hold repair aims at 10 ps, since flat timing read -2.9 ps at FF on partition
  outputs into the crossbar where the top's view had at least 5 ps;
- a partition's pin is found by its bus name: the first start stopped after 5 minutes on
  ``u_ch0/dn_req_pc0_class[0]``, a partition input over the 300 ps aim.

The run (``make -C flow top-eco NUM_CORES=14``, alone on the machine but for one-thread flat timing
sessions, 63 min, peak 27.1 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Driver swaps and sizes (300 ps aimed for)
     - 1,763, 931, 756, 692, 669 and 655 pins over the aim in six rounds, 4,047 driver steps; 644
       pins left, most of them partition inputs at the end of long ``dn_wd_data`` wires, where a
       stronger driver does not help
   * - Net split
     - 593 buffers: 581 nets with few loads behind one buffer halfway (577 of them with one load),
       3 nets in groups (``u_config/net38589``, 72 loads in 5; a crossbar link net, 53 in 4; one of
       44 in 3); 2 pins left over the aim. One of the halfway buffers landed on the net from the
       ``ck_core`` spine to SRAM branch 5's pin buffer (``ck_core_sram_5_pin``), whose input was over
       the aim
   * - Scan links
     - 56 buffers
   * - Setup (sizing only)
     - 19 endpoints within the 5 ps margin, 25 cells swapped to a faster threshold voltage; worst
       slack 0.0 ps (``scan_lockup_3/D``)
   * - Hold (10 ps aimed for)
     - 379 endpoints, 366 buffers; -0.6 ps left at class 2's ``addr_q[2]`` (RSZ-0064), which the
       mend took to +1.4 ps with two buffers in two rounds
   * - Placement
     - 1,017 new cells, 688 resized, 179 swapped to another threshold voltage in place; 1,705 cells
       placed, the largest move 18.5 um
   * - Detailed route of every net (174,911 wires destroyed)
     - 54,710, 6,993, 4,045, 87, 11, 10, 10, then 1 on each of the last four passes; no DRT-1231;
       45 min 47 s
   * - Left
     - 1 violation: M2 spacing between the via of ``g_class[2].u_port.u_write_buffer.bank_rdata[427]``
       and the edge of class 2's write-buffer SRAM of bank 1, beside the macro's left-edge pins;
       antennas clean

The mend (``make -C flow top-eco-mend``, ``flow/eco_mend.tcl`` of e346a78 with the fix of 4324da1):
the net that the violation names lost its wire (no pin of the SRAM lay within 0.5 um of the marker)
and the detailed router ran again on the whole database: 1 violation after its first pass (an M3
short), none after its second; antennas clean. 31 minutes, nearly all of it in the two
passes, which an incremental route runs over the whole die. The first start stopped at once: it
read the report's net names as a Tcl list, which drops the escapes of their brackets.

The final stage (``make -C flow top-final``, 21 min) then wrote the GDS. The layout picture was drawn
from it until the fifth ECO's final stage replaced it.

Sign-off's reading of the fourth ECO's route
--------------------------------------------

``signoff run --only parasitics,slack,electrical,corners -j 6`` with the scratch copy of the
configuration whose ``odb`` names the mended ``5_4_eco.odb`` (the final stage's database has the
same wires), 36 minutes. A partial run for a reading, not a sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Third ECO's route
     - Fourth ECO's route
   * - Setup, ``func`` SS
     - -0.5 ps, 1 endpoint
     - -7.9 ps, 4 endpoints: three of class 1's response read pointers from ``cl1_rsp_ready``
       (-7.9 to -7.4 ps) and the ch2-ch3 scan link (-0.5 ps)
   * - Hold, ``func`` SS / TT / FF
     - +7.8 / +7.4 / +0.4 ps
     - +8.1 / +12.7 / +5.7 ps
   * - Hold, ``shift`` (partition by its functional view)
     - +27.0 / +15.4 / +5.0 ps
     - met at every corner (+19.1 ps at TT)
   * - Slew over 320 ps, SS / TT / FF
     - 16 / 5 / 3 pins
     - 182 / 157 / 151 pins, 167 / 153 / 148 of them at the net-split buffers: up to 585 ps at the
       inputs of the halfway buffers on ``dn_wd_data`` nets into ch7 (the first half of a 340 um
       wire, routed 283 um long, behind a BUFx16f), and 932 ps at the output of the one that took
       over ``test_mode``'s die-wide net to the eight partitions (1,143 um of wire behind a BUFx4)
   * - Capacitance
     - 1 pin
     - none
   * - Verdicts
     - ``slack`` 44 of 45, ``electrical`` 0 of 13
     - ``slack`` 44 of 45, ``electrical`` 6 of 13 (capacitance met; slew at each corner and mode and
       the port-buffer ``tool:`` item fail); ``parasitics`` and ``corners`` pass

The 300 ps aim thus did harm: it sent 644 pins to the split, whose one-buffer-halfway rule suits a
short net with close loads but not a long resistive wire nor loads spread across the die. Hold repair
to 10 ps did what it was for.

A run of sign-off's layout checks (``--only routing,drc,lvs,equiv,structure,placement,macros -j 8``
on the final stage's database and GDS, the project's configuration) passed ``equiv`` and
``structure`` and was then killed by the kernel for memory (the sign-off process at 26.6 GB), since
it ran beside the next ECO's route and four flat timing sessions. ``drc``, ``lvs`` and ``routing``
have not judged an ECO's route yet.

Flat timing on that run's exports (``FLAT_THREADS=1``, four sessions side by side):

- ``func`` FF: passes (hold +5.7 ps, -2.9 ps on the third ECO's route);
- ``func`` SS: setup -79.6 ps on the ch2-ch3 scan link (TNS -219.2 ps over the links), worse than
  -60.5 ps: the buffer at ch2's pin drives the top's wire at 65 ps of slew, but that wire's own
  delay to ch3's first hold buffer is about 140 ps of the 178 ps that the timer gives that arc, so a
  buffer at the driver does not help; repeaters along the link or a route on upper layers would.
  The ``ck_core`` figures moved with the new route: partition pins 367.2 to 382.4 ps, partition flops
  595.6 to 611.2 ps, the latest flop 633.6 ps, skew across the block 131.6 ps (600 and 100 aimed for);
- ``shift``: hold -27.5 ps at SS (TNS -311.1 ps) and -42.1 ps at FF (TNS -8,770.4 ps), the same
  top-to-partition paths as on the third ECO's route.

Fifth ECO (scripts of d4254a2): the 320 ps limit again
======================================================

From the fourth ECO's reading: the swaps and splits aim at the 320 ps limit again, as in the third
ECO, and setup repair keeps 10 ps, since the fourth route read setup 8 ps below the flow's view. The
rest is the fourth ECO's: every wire routed again from the guides, the scan-link buffers, hold
repair to 10 ps. The run (``make -C flow top-eco NUM_CORES=12``, beside a partial sign-off run and
flat timing sessions of the fourth ECO for its first 15 minutes, 67 min, peak 26.3 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Driver swaps and sizes
     - 570, 85, 47, 43, 41 and 41 pins over the limit in six rounds, 444 driver steps; 41 pins left
   * - Net split
     - 8 buffers: ``u_config/net38589`` (72 loads in 5 groups), ``u_crossbar/net44212`` (2 loads) and
       two one-load nets (``up_rd_data[391]``, ``up_credit[10]``) behind one buffer halfway; none
       left over the limit in the flow's view
   * - Scan links
     - 56 buffers
   * - Setup (sizing only, 10 ps kept)
     - 43 endpoints, 25 cells swapped to a faster threshold voltage; worst slack 0.0 ps
   * - Hold (10 ps aimed for)
     - 380 endpoints, 367 buffers; the mend took ``addr_q[2]`` from -0.6 to +1.4 ps
   * - Placement
     - 433 new cells, 10 resized, 415 swapped to another threshold voltage in place; 443 cells
       placed, the largest move 18.5 um
   * - Detailed route of every net (175,794 wires destroyed)
     - 50,448, 6,275, 3,755, 79, 6, 5, 5, then none after the eighth pass; 49 min 45 s; antennas
       clean

The final stage ran on this route as it was (``make -C flow top-final NUM_CORES=8``, 29 min beside
the partial run below); ``runs/chalet_hbmc_route.png`` is now drawn from it.

Sign-off's partial run on the fifth ECO's route (the same scratch configuration and checks, 34 min):

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth ECO's route
     - Fifth ECO's route
   * - Setup, ``func`` SS
     - -7.9 ps, 4 endpoints
     - -1.1 ps, 3 endpoints, all class 1 response read pointers from ``cl1_rsp_ready`` (the scan
       link now meets it in this view); TT and FF met
   * - Hold, ``func`` SS / TT / FF
     - +8.1 / +12.7 / +5.7 ps
     - +2.7 / +5.3 / +0.6 ps (at FF from ``ch0_rd_pc0_dw0_data[5]`` into ch0)
   * - Hold, ``shift`` SS / TT / FF
     - met
     - +24.3 / +19.1 / +8.9 ps
   * - Slew over 320 ps, SS / TT / FF
     - 182 / 157 / 151 pins
     - 51 / 0 / 4 pins, the same in both modes: at SS crossbar link drivers up to 405.0 ps
       (``u_crossbar/g_link[1].u_link/_2558_/Y``), at FF up to 321.4 ps
   * - Capacitance
     - met
     - met
   * - Verdicts
     - ``slack`` 44 of 45, ``electrical`` 6 of 13
     - ``slack`` 44 of 45, ``electrical`` 8 of 13 (slew at SS and FF in both modes and the
       port-buffer ``tool:`` item fail); ``parasitics`` and ``corners`` pass

The flow's view of the fifth ECO had no pin over the limit and setup 0.0 ps with 10 ps aimed for; the
difference is the new route of every net, which the repairs could not see, since they were judged on
the parasitics of the route before it. Threshold-voltage swaps in place need no new route, so they
can close that difference on the route's own parasitics.

Flat timing on that run's exports (``FLAT_THREADS=1``, four sessions side by side):

- ``func`` SS: setup -27.7 ps on the scan link from ch5 into ch6 (TNS -87.3 ps over the links;
  -79.6 ps on the fourth ECO's route, -60.5 ps on the third), hold +9.7 ps; ``ck_core`` at the
  partition pins 361.6 to 377.9 ps, partition flops 590.1 to 606.8 ps (six of eight over 600), the
  latest flop 646.3 ps, skew across the block 130.3 ps;
- ``func`` FF: hold -7.7 ps (TNS -129.1 ps) from ch4's ``up_rd_data[91]`` into crossbar link 4,
  where sign-off's view of the top reads at least +0.6 ps: the partition's view leaves on-chip
  variation out, so the 10 ps aimed for was not enough on this route (+5.7 ps flat on the fourth);
- ``shift``: hold -18.3 ps at SS and -34.8 ps at FF (TNS -3,659.6 ps), the same top-to-partition
  paths;
- the 32 read clocks and all 64 Gray pointer buses meet their targets in both functional runs.

Threshold-voltage swaps on the fifth ECO's route
------------------------------------------------

``make -C flow top-eco-swap`` (``flow/eco_swap.tcl``; procedures now in ``flow/eco_procs.tcl``, the
same bodies as the ECO ran) on the fifth ECO's routed database with the parasitics of the partial
run above: drivers over the slew limit get the next faster flavor of the same cell, a round at a time,
and no cell changes size, so no cell moves and no wire changes. Its check that every changed cell
keeps its footprint failed on the first full start: ``repair_timing -sequence vt_swap``, run there
for setup, had turned the hold buffer ``hold82470`` from HB4xp67_ASAP7_75t_R into BUFx4_ASAP7_75t_SL.
The stage now leaves setup alone. (A start before that one crashed in the global router's dirty-net
callback under ``repair_timing`` with no incremental session open; the stage opens one.)

In the flow's view, on the route's own parasitics: 55, 3 and 2 pins over the limit in three rounds,
30 steps on 29 drivers, 2 pins left at SS (325.9 ps at ``g_link[2].u_link/_1742_/A1`` and
324.3 ps at ``g_link[1].u_link/ack_tag[5]``, their drivers at SLVT already); setup and hold as before
(0.0 and +0.6 ps). About 8 minutes.

Sign-off's partial run on the swapped database (the same scratch configuration and checks, its
``odb`` now the swapped ``5_4_eco.odb``; the final stage ran again on it, 29 min, for its GDS):
slew over 320 ps at SS on 2 pins (the two the flow's view had left: 325.9 and 324.3 ps), none at TT
or FF, in both modes; setup and hold unchanged (-1.1 ps at SS on the same 3 endpoints; hold met at
every corner in both modes, +0.6 ps at FF). Flat timing on its exports gives the same figures as
before the swap (SS setup -27.7 ps, FF hold -7.7 ps, shift hold -18.3 and -34.8 ps, the same clock
figures): no swapped driver lies on those paths. Verdict lines: ``slack`` 44 of 45, ``electrical``
10 of 13 (slew at SS in both modes and the port-buffer ``tool:`` item), ``parasitics`` and
``corners`` pass; 40 minutes.
