======================
Top on the mended RTL
======================

The top was built again on the present RTL (top files of 0618da1, run stamp 34d4126, flow scripts
of 913d565), whose class-map and rule-7 mends in ``top_config`` added 251 flops. Synthesis gave
124,257 cells (Yosys's count). Nothing in the floorplan, the tree
or the constraints changed.

The placement read the partition's views of its placed database (``make -C flow channel-views``),
because the routed partition was not yet there. The tree and global route read the views of the
signed-off partition (``CHANNEL_VIEW_SOURCE=6_final``), each corner written in a session of its own.

Flow
====

``make -C flow top-place NUM_CORES=4`` took about 50 minutes beside the partition's detailed route.
``make -C flow top-check`` and ``make -C flow top-floorplan-cases`` ran on its placement:

.. code-block:: text

   ok   ck_core -0.04 um from the middle of the north edge
   ok   25657 scan flops, plain only the 2 reset synchronizer flops
   ok   chain 0: 6414 flops on ck_core to u_ch0/scan_in[0]
   check_floorplan: pass
   floorplan_abutted: refused as expected

``make -C flow top-cts top-grt NUM_CORES=8`` took 26 and 61 minutes. The global route stage's own
clock report (slow corner, its spine estimate) reads:

.. code-block:: text

   partition ck_core pins       335.3 to  336.9 ps
   top registers           477.6 to  579.4 ps, mean 533.3, 25663 registers
   block                  insertion 579.4 ps, skew 101.8 ps
   class port registers   4542, within 51.0 ps of their mean

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL files of d943f0d (``runs/chalet_hbmc_checks.rst``)
     - Present RTL
   * - Setup at placement, after the tree, at global route
     - -14.2 ps, -3.6 ps, -18.3 ps on 52 endpoints
     - 0.0 ps, -0.7 ps, -9.7 ps on 3 endpoints (TNS -18.8 ps)
   * - Hold at global route
     - +5.0 ps
     - +7.5 ps
   * - Hold buffers after the tree, at global route
     - 7,594, 21,656
     - 8,187, 21,191
   * - Global route overflow, slew violations after its repair
     - 0, 209
     - 0, 137
   * - Partition pins, block insertion and skew (global route estimate)
     - 336.1 to 338.1 ps, 577.6 ps, 104.2 ps
     - 335.3 to 336.9 ps, 579.4 ps, 101.8 ps

Global route took 61 minutes here, against 121 in the rebuild, most of it in the hold repair.

``make -C flow top-route NUM_CORES=12`` then ran with little else on the machine,
58 minutes to its last pass at a peak of 21.6 GB. The router's passes read 51,230, 6,434, 3,683, 77,
10, 9 and 9 violations, so the route ends with 9 (5 metal spacing, 3 recheck and 1 end-of-line
keep-out, on M1 to M3, two of them at a crossbar link and one at an SRAM pin). The rebuild on the
RTL before the mends routed clean after 7 passes in 101 minutes on 14 threads.

``make -C flow top-final NUM_CORES=14`` then wrote the final database and GDS in 20 minutes, and
``runs/chalet_hbmc_route.png`` is drawn from it. The flow's own drop analysis of it reads 6.55 mV (1.0%) on
VDD at its worst instance.

``make top-route-parasitics`` (sign-off's ``--only parasitics`` on that database, eight jobs)
wrote the three SPEF files in 2 minutes, which the release build's ECO stage reads. The run then
went on to time the block for its own item and was stopped at 23 minutes, so it has no verdict.

Not done
========

The route's 9 violations were not mended, and no sign-off run has judged this top. In the release
build the ECO stage routes every net again from the guides and the mend stage routes what it
leaves, but neither ran on this route. Flat timing, the ECO and the whole sign-off run wait for a
round of their own.
