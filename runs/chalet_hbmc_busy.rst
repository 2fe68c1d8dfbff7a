================================
Top on the busy-time rule 7 RTL
================================

Table rule 7 now counts the bank-busy time of a PC's bundles of the other direction (RTL 84ef211),
which adds 143 flops to the activate check in ``top_config`` (six-bit row distances for 16 PCs).
The partition's RTL did not change, so the top was built again from synthesis on the views of the
signed-off partition (``CHANNEL_VIEW_SOURCE=6_final``, each corner written in a session of its
own). The floorplan, the tree and the constraints are those of flow 913d565. Synthesis gave
125,812 cells (Yosys's count, 124,257 before).

Flow
====

``make -C flow top-place top-check top-floorplan-cases top-cts top-grt NUM_CORES=10`` ran from
01:42 to 03:09, alone on the machine but for bench runs. Global placement took 11 minutes, the
tree 16 and global route 48. The floorplan check reads:

.. code-block:: text

   ok   25800 scan flops, plain only the 2 reset synchronizer flops
   ok   chain 0: 6450 flops on ck_core to u_ch0/scan_in[0]
   check_floorplan: pass
   floorplan_abutted: refused as expected

The global route stage's own clock report (slow corner, its spine estimate):

.. code-block:: text

   partition ck_core pins       335.5 to  337.1 ps
   top registers           516.1 to  599.2 ps, mean 537.7, 25806 registers
   block                  insertion 599.2 ps, skew 99.3 ps
   class port registers   4542, within 37.4 ps of their mean

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 0618da1 (``runs/chalet_hbmc_mends.rst``)
     - RTL 84ef211
   * - Setup at placement, after the tree, at global route
     - 0.0 ps, -0.7 ps, -9.7 ps on 3 endpoints (TNS -18.8 ps)
     - -6.4 ps, -3.3 ps, -10.3 ps on 18 endpoints (TNS -85.8 ps)
   * - Hold after the tree, at global route
     - +6.9 ps, +7.5 ps
     - +7.7 ps, +20.0 ps
   * - Hold buffers after the tree, at global route
     - 8,187, 21,191
     - 7,614, 21,194
   * - Global route overflow, slew violations after its repair
     - 0, 137
     - 0, 128
   * - Partition pins, block insertion and skew (global route estimate)
     - 335.3 to 336.9 ps, 579.4 ps, 101.8 ps
     - 335.5 to 337.1 ps, 599.2 ps, 99.3 ps

The placement here read the routed partition's views from the start, where the run before read the
placed partition's.

``make -C flow top-route NUM_CORES=10`` took 57 minutes at a peak of 21.4 GB, beside the
partition's sign-off run and a bench run for its first half. The router's passes read 51,941,
6,338, 3,671, 157, 81, 2 and 2 violations, so the route ends with 2, both shorts on M5 at the
north edge of ch3's obstruction (y = 81.08 to 81.17 um) by top nets that cross it:

.. code-block:: text

   violation type: Short
           srcs: net:up_fetch_tag\[27\] inst:u_ch3
           bbox = (469.2960, 81.0770) - (469.3200, 81.1650) on Layer M5
   violation type: Short
           srcs: net:dn_req_row\[95\] inst:u_ch3
           bbox = (368.6400, 81.0770) - (368.6640, 81.1650) on Layer M5

``make -C flow top-final NUM_CORES=10`` wrote the final database and GDS in 20 minutes, beside a CI
trial, and ``runs/chalet_hbmc_route.png`` is drawn from it (``make -C flow pictures-routed``). The
flow's own drop analysis reads 7.15 mV (1.14%) on VDD at its worst instance.

``make top-route-parasitics NUM_CORES=8`` (sign-off's ``--only parasitics``) wrote the route's three
SPEF files in 2 minutes. The run was stopped 8 minutes later, while it timed the block for its own
item, so that the ECO could start, and it has no verdict.

ECO
===

``make -C flow top-eco NUM_CORES=12`` read those SPEF files. In its own view it repaired hold from
-18.2 ps to +7.4 ps (331 hold buffers) and kept setup at 0.0 ps, with 389 new cells, 9 resized and
380 swapped in threshold voltage, then routed every net again from the guides. The router's passes
read 51,586, 6,362, 3,624, 122, 71, 2, 2, 1, 1, 1 and 1 violations, so the route ends after 11
passes with one violation, M2 spacing at a pin of class 2's write-buffer SRAM:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:g_class\[2\].u_port.u_write_buffer.bank_rdata\[444\] inst:g_class\[2\].u_port.u_write_buffer.g_bank\[1\].u_sram/u_macro

Not done
========

The mend stage (``make -C flow top-eco-mend``), the final stage on the ECO's route, the swap stage
and the whole sign-off run of this top were not run. The picture is of the route before the ECO.
