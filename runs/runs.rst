====
Runs
====

Each row is one run of the flow, named by its make target, the RTL commit it read and, from the
clock tree on, the commit of the flow scripts. Placed rows are timed at SS alone with ideal clocks and
placement parasitics (``make -C flow channel-paths`` or ``top-paths``); routed rows are sign-off's
figures (worst of all corners, ``func`` mode). Stages that were not reached are left empty.

==================  ===========================  ======  =========  =======  =============  ========  ===  ==========================
Run                 RTL                          Stage   WNS        TNS      Hold           Overflow  DRC  Cells as placed, cell area
==================  ===========================  ======  =========  =======  =============  ========  ===  ==========================
``make channel``    00af8ca with rtl/ edits      placed  -0.5 ps    -0.5 ps  180 buffers                   26,999 cells, 4,568 um2
``make channel``    c4d405a                      placed  +148.4 ps  0        192 buffers                   26,037 cells, 4,438 um2
``make top-place``  3e2297b, rtl/ edits 77b48ed  placed  +3.3 ps    0        6,618 buffers                 91,176 cells, 12,011 um2
``make channel``    a75d9fe, flow 22fe546        placed  met        0        195 buffers                   chains stitched
``make top-place``  a75d9fe, flow 22fe546        placed  +14.2 ps   0        4,706 buffers                 85,664 cells, chains stitched
``channel-finish``  a75d9fe, flow 278302f        routed  +65.3 ps   0        +2.9 ps (FF)   0         0    29,015 cells, 4,793 um2
``top-cts``         a75d9fe, flow 64eab6f        tree    -374 ps             not repaired                  84,283 cells
``top-grt``         a75d9fe, flow 64eab6f        groute                                     11,088         stopped, congested gcells
``make top-place``  a75d9fe, flow 23976fb        placed  -3.2 ps    -3.2 ps  not repaired                  80,531 cells, 240 um die
``top-cts``         a75d9fe, flow 23976fb        tree    -498 ps             -235 ps (FF)                  hold not repaired
``top-grt``         a75d9fe, flow 23976fb        groute                                     0
``top-route``       a75d9fe, flow 23976fb        droute                                                    stopped after pass 1 with 51,755 router violations
``top-cts``         a75d9fe, flow c3290d2        tree    -397 ps             -257 ps (FF)                  hold not repaired
``top-grt``         a75d9fe, flow c3290d2        groute                                     0
``top-route``       a75d9fe, flow 9c8bbdc        droute                                                    tree of c3290d2, M2 derated: 42,008 after pass 1, stopped
``make top-place``  958dc5e, flow 9c8bbdc        placed  -73.5 ps            not repaired                  82,205 cells, density 0.35
``top-cts``         958dc5e, flow 9c8bbdc        tree    -406 ps             -147 ps (FF)                  hold not repaired
``top-grt``         958dc5e, flow 9c8bbdc        groute                                     0
``top-route``       958dc5e, flow 9c8bbdc        droute                                                    94 router violations after 3 passes, stopped on ports on partition pins, no database
``top-route``       958dc5e, flow cce81da        droute                                                    0 router violations after 4 passes (2:13:41 on 12 threads), GDS streamed
``signoff run``     958dc5e, flow cce81da        final   -429 ps    -10 ns   -167 ps (SS)             0    top's first whole run: 85,286 cells, 11,801 um2
``channel-finish``  958dc5e, flow d1c3210        routed  +60.4 ps   0        +3.2 ps (FF)   0         0    29,044 cells; clocks open
``top-cts``         958dc5e, flow 3d0ec41        tree    -328 ps    -66 ns   +5.6 ps                       own spines, 7,610 hold buffers, stand-off
``top-grt``         958dc5e, flow 3d0ec41        groute  -254 ps    -46 ns   -30.9 ps       0              93,710 cells, repair after global route stopped
``channel-finish``  958dc5e, flow 24b0775        routed  +71.6 ps   0        -1.2 ps (FF)   0         0    27,235 cells; own ck_core tree, clocks pass
``channel-eco``     958dc5e, flow 24b0775        eco                         118 buffers                   route of the ECO not finished in this round
``top-grt``         958dc5e, flow 6e2d3ca        groute  -215 ps    -42 ns   +7.2 ps (FF)   0              spines 311 to 396 ps, repair after global route finishes
``channel-finish``  84edca7, flow c26b633        routed  +133.4 ps  0        +7.5 ps (FF)   0         0    28,175 cells; SIGNOFF PASS, hold margin 12 ps
``make top-place``  1d38c32, flow 1d38c32        placed  -179 ps             not repaired                  class ports' take path; 112,101 cells at synthesis
``top-cts``         1d38c32, flow de2ef40        tree                                                      stopped: 1,060 gate groups, latest 1,094.5 ps before padding
``make top-place``  6e63743, flow 638f9a4        placed  +0.7 ps    0        not repaired                  ``scan_out`` above ch7
``top-cts``         6e63743, flow 70759da        tree    -249 ps    -0.8 ns  +6.3 ps                       169 groups at 550 ps, 8,625 hold buffers
``top-grt``         6e63743, flow 70759da        groute  -271 ps    -1.1 ns  +2.5 ps        0              gate enables of class 3; spines off M6/M7
``top-route``       6e63743, flow 70759da        droute  -216 ps    -0.4 ns  -7.3 ps                  1    88 min on 12 threads, OpenRCX and OpenSTA at SS, no sign-off run
``make top-place``  132f9b9                      placed  -13.4 ps   -0.2 ns  not repaired                  input slots; ``rsp_rdata`` ports behind one read pointer
``top-cts``         132f9b9, flow 44acf85        tree    0          0        +7.8 ps                       163 groups at 533.5 ps, 7,816 hold buffers
``top-grt``         132f9b9, flow fda5789        groute  -23.8 ps   -0.5 ns  +5.9 ps        0              spines timed on Steiner trees, 21,021 hold buffers
``top-route``       132f9b9, flow fda5789        droute                                               0    97 min on 12 threads, spine guides, no net without wires
``top-final``       132f9b9, flow 997eeff        final                                                     43 min on 4 threads, GDS
``signoff --only``  132f9b9, flow 997eeff        final   -33.4 ps   -0.8 ns  -47.9 ps (FF)                 partial run: grid, electrical, slack fail; parasitics pass
``make top-place``  d943f0d                      placed  -14.2 ps   -0.2 ns  not repaired                  read-pointer copies; ``cl0_req_ready`` from the reset synchronizer
``top-cts``         d943f0d, flow 997eeff        tree    -3.6 ps             +8.0 ps                       target 543.3 ps, 7,594 hold buffers
``top-grt``         d943f0d, flow 8c45b22        groute  -18.3 ps   -0.3 ns  +5.0 ps        0              121 min, 21,656 hold buffers, 209 slew violations
``top-route``       d943f0d, flow 8c45b22        droute                                                    stopped at 20% of pass 1 (7,897) by the machine's memory limit
``top-route``       d943f0d, flow e9b164e        droute                                               0    101 min on 14 threads alone, 7 passes, peak 22.3 GB
``top-final``       d943f0d, flow d3ca12c        final                                                     47 min on 4 threads, GDS
``signoff run``     d943f0d, flow d3ca12c        final   -22.0 ps   -28 ps   -20.1 ps (FF)            0    whole run, open when the round closed: slack, electrical fail
``top-eco``         d943f0d, flow d3ca12c        eco     0.0 ps              -7.0 ps (FF)                  flow's view; killed by the kernel in its detailed route
``top-eco``         d943f0d, flow 987af7c        eco     0.0 ps              -7.0 ps (FF)                  flow's view, 42 slew pins over; 84 min, route left 160 violations
``top-eco``         d943f0d, flow f4ae3c5        eco     0.0 ps              -0.6 ps (FF)                  flow's view = sign-off's; route stalled at 125, stopped
``top-eco``         d943f0d, flow 8f9456f        eco     0.0 ps              +1.4 ps (FF)                  flow's view, 2 slew pins; 65 min, route left 48 violations
``channel-finish``  0618da1, flow 913d565        routed  +125.0 ps  0        +6.7 ps (FF)   0         0    26,766 cells at synthesis; SIGNOFF PASS, 8 passes
``make top-place``  0618da1, flow 913d565        placed  0.0 ps     0        not repaired                  124,257 cells at synthesis; placed partition views
``top-cts``         0618da1, flow 913d565        tree    -0.7 ps    -2.7 ps  +6.9 ps                       routed partition views, 8,187 hold buffers
``top-grt``         0618da1, flow 913d565        groute  -9.7 ps    -19 ps   +7.5 ps        0              61 min, 21,191 hold buffers, 137 slew violations
``top-route``       0618da1, flow 913d565        droute                                               9    58 min on 12 threads, 7 passes, peak 21.6 GB
``top-final``       0618da1, flow 913d565        final                                                     20 min on 14 threads, GDS, on the route with 9 violations
``make top-place``  84ef211, flow 913d565        placed  -6.4 ps             not repaired                  125,812 cells at synthesis; routed partition views
``top-cts``         84ef211, flow 913d565        tree    -3.3 ps             +7.7 ps                       7,614 hold buffers
``top-grt``         84ef211, flow 913d565        groute  -10.3 ps   -86 ps   +20.0 ps       0              48 min, 21,194 hold buffers, 128 slew violations
``top-route``       84ef211, flow 913d565        droute                                               2    57 min on 10 threads, 7 passes, peak 21.4 GB
``top-final``       84ef211, flow 913d565        final                                                     20 min on 10 threads, GDS, on the route with 2 violations
``top-eco``         84ef211, flow 913d565        droute                                               1    every net routed again, 11 passes; setup 0.0, hold +7.4 ps in its view
``top-eco-mend``    84ef211, flow 913d565        droute                                               0    21 min, the one net at the SRAM pin routed again, 2 passes
``top-eco-swap``    84ef211, flow 913d565        eco     0.0 ps              +3.0 ps                       flow's view, 32 drivers swapped in place, 3 slew pins left
``top-final``       84ef211, flow 913d565        final                                                     20 min on 10 threads, GDS, on the mended and swapped route
``signoff run``     84ef211, flow 913d565        final   0.0 ps     0        +3.0 ps (FF)             0    whole run, no verdict when the round closed (clock audits); 3 slew pins
``channel-finish``  716347e, flow 913d565        routed  +105.6 ps  0        +8.5 ps (FF)   0         0    27,639 cells at synthesis, queue age hold; SIGNOFF PASS
``make top-place``  716347e, flow 913d565        placed  +13.2 ps   0        not repaired                  124,257 cells at synthesis; routed partition views
``top-cts``         716347e, flow 913d565        tree    -9.7 ps    -297 ps  +0.3 ps                       7,778 hold buffers
``top-grt``         716347e, flow 913d565        groute  -16.8 ps   -0.9 ns  +12.1 ps       0              54 min, 20,862 hold buffers, 181 slew violations
``channel-finish``  716347e, flow 913d565        routed  +109.4 ps  0        +7.7 ps (FF)   0         0    release build's stages from 9f7350a; SIGNOFF PASS, route 46 min
``make top-place``  716347e, flow 913d565        placed  +9.2 ps    0        not repaired                  release build's stages; 124,257 cells at synthesis
``top-cts``         716347e, flow 913d565        tree    -7.6 ps    -96 ps   +8.0 ps                       7,677 hold buffers
``top-grt``         716347e, flow 913d565        groute  0.0 ps     0        +9.7 ps        0              45 min, 21,159 hold buffers, 183 slew violations
``top-route``       716347e, flow 913d565        droute                                               6    58 min on 8 threads, 7 passes, peak 20.1 GB
``top-eco``         716347e, flow 913d565        droute  0.0 ps              -0.5 ps                  0    every net routed again, 7 passes, 78 min; flow's view on the first route's SPEF
``top-eco-swap``    716347e, flow 913d565        eco     -84.9 ps   -640 ps  +4.2 ps                       on the ECO route's SPEF: 29 drivers swapped in place, no slew pin left
``top-final``       716347e, flow 913d565        final                                                     19 min on 8 threads, GDS, flow's drop 1.38%
==================  ===========================  ======  =========  =======  =============  ========  ===  ==========================

Records:

- ``hbmc_channel_views.rst``: the partition's abstract and timing views, and why views of
  a placed partition carry no clock tree arcs.
- ``hbmc_channel_place.rst``: the partition on the restructured RTL with ``QUEUE_DEPTH`` 12.
- ``chalet_hbmc_place.rst``: the top through placement and its worst paths.
- ``early_signoff.rst``: early sign-off of both levels.
- ``hbmc_channel_cts.rst``: the partition's read-clock trees, chain order and hold margin.
- ``hbmc_channel_route.rst``: the routed partition, its sign-off runs and its ECO.
- ``chalet_hbmc_cts.rst``: the top's SRAM clock branch, the stock tree's latency, and the global
  route that overflowed.
- ``hbmc_channel_eco.rst``: the second ECO on the routed partition, which did not route clean.
- ``chalet_hbmc_route.rst``: the top on a taller die, the partition views with propagated clocks,
  its tree, global and detailed route.
- ``chalet_hbmc_final.rst``: the top on the frozen RTL, its clock-gate enables, a lower placement
  density, M2 kept free in global route, and the route that stopped on ports lying on partition pins.
- ``chalet_hbmc_signoff.rst``: the top's first whole sign-off run, flat timing and the SLVT share
  from its exports, and the configuration changes that followed.
- ``hbmc_channel_reroute.rst``: the partition built again with scan port buffers, a slew margin
  and the reset synchronizers' own clock buffer, and its sign-off run.
- ``throughput_counts.rst``: where the slots of the 50/50 workload go, counted per position and PC.
- ``chalet_hbmc_rtl_match.rst``: the top's netlist against its RTL, the fsm pass and the folded reset
  copies.
- ``drift_bench.rst``: the drift run with independent phases, pointer flight and a synchronizer
  aperture.
- ``gray_buses.rst``, ``handoff.rst``: the Gray-bus report and the first hand-off views.
- ``chalet_hbmc_tree.rst``: the top's stand-off, its own clock spines and repair to global route.
- ``hbmc_channel_tree.rst``: the partition's own ``ck_core`` tree by levels, its read-clock leaves,
  its sign-off run and the hold ECO.
- ``throughput_third_change.rst``: the slot counts on the out-of-order ports and the dispatch pool of
  sixteen.
- ``chalet_hbmc_gates.rst``: the top on the present RTL, ``scan_out`` above ch7, the clock gate groups
  and copies, the spine taps of late groups, and the gate enables and spines at global route.
- ``chalet_hbmc_spines.rst``: the top on the input slots, the spines' guides and their timing at
  global route, the hold margin there, and the ECO route that did not work on the top.
- ``chalet_hbmc_checks.rst``: sign-off's layout, timing and deck checks and flat timing on the route of
  the input slots, the port-buffer check, the ECO on sign-off's parasitics, and the rebuild on the
  present RTL.
- ``chalet_hbmc_rebuild.rst``: the rebuild's route and final stage, the top's whole sign-off run on
  the RTL files of d943f0d, flat timing on its exports, the spine nets in the extraction, and the ECO that the
  machine's memory stopped.
- ``chalet_hbmc_eco.rst``: five ECOs of the routed top on its sign-off parasitics, the incremental
  routes that stalled in the crossbar and the full reroutes that came out clean, the mend and swap
  stages, sign-off's partial readings and flat timing in both modes of each route, and the cause of
  the shift-mode hold misses.
- ``hbmc_channel_mends.rst``: the partition on the mended RTL, its sign-off run and the figures
  before and after.
- ``chalet_hbmc_mends.rst``: the top on the mended RTL, its placement with the floorplan check,
  its tree and global route.
- ``chalet_hbmc_busy.rst``: the top on the RTL whose table rule 7 counts the bank-busy time, from
  synthesis to its final stage, and the ECO on that route.
- ``queue_age_hold.rst``: the PC queue's age hold, its bench runs, the partition's layout and
  sign-off on it, and the top's placement, tree and global route.
- ``release_stages.rst``: both levels laid out again on the present RTL in the order of the release
  build, the partition's sign-off and hand-off, and the top's stages.
