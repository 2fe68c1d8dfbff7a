=============================
Top clock tree, first pass
=============================

Runs of ``make top-cts`` on commits 278302f and later (top RTL 9b64bd0, unchanged), on the top placed
by ``make top-place`` with its chains stitched, and with partition views written from the partition's
clock-tree database (``make channel-views CHANNEL_VIEW_SOURCE=4_cts``). Timing is placement
parasitics with the tree built.

SRAM clock branch
=================

The SRAM clock pins are taken off before the tree and hung on the register tree after it. The first
version joined each SRAM to the net two buffers above the leaf of its nearest register. That picked
gated nets below the class ports' clock gates for 13 of 16 SRAMs, so it now also requires that only
buffers lie between the net and the root. The next trial put four SRAMs on one far branch::

     6  148.9   12.6   22.3  496.2 ^ clkbuf_5_23_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
              1407.0  623.6 1119.9 ^ g_class[3].u_port.u_response/g_bank[1].u_sram/u_macro/clk (fakeram7_64x256)

which gave -491 ps of hold on the SRAM inputs. Each SRAM now has a BUFx12f beside its clock pin,
driven from a branch whose driver lies within 150 um, three buffer levels above the leaf where one
exists. Hold at ``wd_in[10]`` of the 16 SRAMs then read -81 to +85 ps before repair.

The stock tree
==============

The stock builder does not make the trunk that the plan asks for. At SS it clocks the top's registers
about 1,050 ps after the pin, through five buffers along the strip, the clock mux (137 ps), three
delay buffers and ten more levels. It then delays each partition's ``ck_core`` pin with up to 15
delay buffers (643 ps) to balance the partition's own 274 ps view latency against that. The
partitions' outputs then miss hold at the top's link registers::

  Startpoint: u_ch3 (rising edge-triggered flip-flop clocked by ck_core)
  Endpoint: u_crossbar/g_link[3].u_link/tbl_pc$_DFF_P_
                               -254.1   slack (VIOLATED)

Hold repair found 7,498 endpoints (worst -146 ps at FF) and had not finished a pass after 20
minutes. This pass therefore leaves hold unrepaired at the top (in the tree step and after global
routing), so the top reaches GDS and sign-off shows its misses. The insertion figure is about 1,050
ps against 600, so the top's own trunk (pin to taps above the partitions and the class regions) is
the first change for the next pass.

Setup repair after the tree
===========================

With ``scan_en`` free in the flow's constraints, setup repair spent its passes on the paths from
``scan_en`` and the chain links into the partitions' scan inputs (up to -777 ps), which the views time
against ``ck_core`` and the read clocks. Both are held constant in sign-off's modes. The flow now
leaves their setup out of repair after the tree.

Global route
============

``make top-grt`` on the tree above (no timing repair after routing) did not converge. After the
first pass it ran its extra iterations to remove overflow for over 30 minutes, and its report after
iteration 5 still held 11,088 congested gcells, 10,000 of them horizontal::

  violation type: Horizontal congestion
      comment: capacity:24 usage:27 overflow:3
      bbox = (458.8500, 127.1100) - (459.4200, 127.6800) on Layer -

.. list-table:: Congested gcells by x (um) after iteration 5
   :header-rows: 1

   * - x
     - 240 to 360
     - 360 to 480
     - 480 to 600
     - 600 to 720
   * - gcells
     - 11
     - 4,393
     - 6,632
     - 52

They sit in the middle 240 um of the die at every height, where the placement picture also shows the
densest logic: the crossbar's links from all four class regions to all eight channels meet there, and
each link is 128 bits wide in each direction. The run was stopped. The top needs its floorplan
reworked before routing (the crossbar's down-muxes and link registers spread above each partition,
as the plan has them, instead of pulled toward the middle), and its own clock trunk.
