===================================
ECO on the routed partition (open)
===================================

The routed partition failed sign-off on two checks, electrical and clocks, with three causes.
Its detailed route took over two hours, so an ECO on the routed database was tried in place of
another route. ``make -C flow channel-eco`` runs ``flow/hbmc_channel/eco.tcl`` (now ``flow/eco.tcl``) on
``5_3_fillcell.odb`` and, once it has routed cleanly, copies its result over ``5_route.odb``
for ``channel-final``. The route of the ECO did not converge, so the routed database, the
views and the sign-off figures are still those of the route record
(``hbmc_channel_route.rst``). The target is not yet part of ``channel-finish``.

Causes
======

Sign-off's own lines, from the run on the routed partition:

.. code-block:: text

   port_buffers  12 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5],
                 scan_in[6], scan_in[7], scan_out[0] and 7 more
   slew/func/SS  34 pins over; worst g_dword[1].u_elastic_buffer/_2585_/A 0.338 ns (at most 0.32)
   slew/func/TT  83.818 ps (at most 60), g_dword[1].u_elastic_buffer/u_reset_sync.stage1$_DFF_PN0_/CLK;
                 3 of 7717 pins over

The chains are stitched after global placement, after the flow has buffered its ports. So
``scan_in[4..7]`` reach the SI pin of a flop directly, and every ``scan_out`` is driven by
its chain's lockup latch. ``scan_in[0..3]`` passed only because hold repair had put a buffer
on them.

The slow net carries bit 1 of the read pointer of dword 1 (``read_binary_q[1]``) to the read
multiplexer of the elastic buffer. One BUFx10 drives 127 loads spread over 15 by 11 um.

The read-clock tree places the last buffer of each domain's other registers at their
centroid, and the reset synchronizer sits on that net far from it. In dword 1 the buffer
stands 20 to 34 um (Manhattan) from its far loads: both synchronizer stages, the lockup latch
of chain 5 and five dummy loads of the tree builder. Their clock pins read 79 to 84 ps at TT. Dword 3's
synchronizer read 59.5 ps, just inside the limit.

Edits
=====

The script finds every object by rule. It removes the fillers, starts an incremental global
route, makes the edits, legalizes the new cells with every other cell held LOCKED, destroys
the wires of each net whose pins changed, ends the incremental global route and runs the
detailed route. Fill and ``global_connect`` follow the route.

=============================  ============================================  ===========  ====
Edit                           Rule                                          New cells    Nets
=============================  ============================================  ===========  ====
Port buffers                   scan port whose net has no buffer on it       12 BUFx2     24
Split of the slow net          signal net of more than 100 loads driven by   1 BUFx10     3
                               a buffer; a second buffer of the same size
                               takes the eastern half of the loads
Reset synchronizer clock       a buffer of the tree's size beside each       4 BUFx12f    12
                               dword's synchronizer, fed in parallel with
                               the domain's last buffer, takes every load
                               nearer to the synchronizer than to that
                               buffer (2, 8, 4 and 5 loads)
=============================  ============================================  ===========  ====

Legalization moved only the 17 new cells (2.5 um at most). The script found exactly the
net, ports and synchronizers named above:

.. code-block:: text

   split net2448 of place2449: 127 loads, 64 to split_buffer_0
   reset synchronizer clock of dword 1: 8 loads from rck_other_1 to rck_reset_sync_1
   Total cells:                      17
   max displacement            2.5 u
   ECO: 17 new cells, 39 nets to route again

Route
=====

The detailed route did not stay with the 39 nets. Track assignment took every net, as in the
first full route (127,698 vertical wires, against 127,626 then), and each pass swept the
whole partition in about 26 minutes on 6 threads. After the first pass, 1,359 violations
were left, and they did not fall after that:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1359.
   [INFO DRT-0199]   Number of violations = 1063.
   Viol/Layer          M1     M2     M3
   Metal Spacing      482    579      2
       Completing 70% with 1064 violations.

The 482 metal spacing violations on M1 stood unchanged in both finished passes, so we
stopped the run 70 minutes in, during the third pass. Nothing was written.

We then checked whether the edits themselves left something that the router cannot clear.
The router's own checker (``drt::check_drc``) found 284 markers on the original routed
database and 283 on the edited one before routing, none of them on M1. They lie on M2 to M5
(end-of-line keep-out and spacing, corner spacing, minimum width and 45 metal spacing), and
the signed-off DRC of this layout passed. The M1 markers therefore come from the router's
own pass over the whole database. The new cells' supply pins stay unconnected until
``global_connect``, which the script runs only after the route. With them connected the
checker found the same 283 markers, but a route with them connected was not tried.

The first ECO attempt (``repair_design``, then a detailed route of 71 nets) legalized all
28,767 cells and moved some of them by up to 0.9 um under their wires. Its first pass
reported 391,251 violations at 30% and 610,561 at 70% before it was stopped.

=========================================  ==================  ===================
Figure                                     first ECO attempt   this ECO
=========================================  ==================  ===================
Cells legalized                            28,767              17
Nets whose wires were destroyed            71                  39
Violations in the first pass               610,561 at 70%      1,359 at its end
Violations after the second pass           not reached         1,063
Routed database written                    no                  no
=========================================  ==================  ===================

The sign-off items are unchanged, because no new database exists:

==========================================  =====================================
Item                                        Before and after this ECO
==========================================  =====================================
electrical, port buffers                    12 scan ports without a buffer
electrical, slew at SS / TT / FF            34 / 29 / 36 pins over, 338 ps at SS
clocks, clock-pin slew at TT                83.8 ps against 60, 3 pins over
slack, ``func``, setup SS / hold FF         +65.3 / +2.9 ps
==========================================  =====================================

Not done
========

The edited database was not routed cleanly, so ``channel-final``, the views, the check of
electrical and clocks and the whole sign-off run were not run. Three ways remain open. The
first is ``global_connect`` ahead of the detailed route, in one more ECO run, where each
pass of the router takes about 26 minutes. The second is a detailed route from the existing
guides with every signal wire destroyed, which is in effect the full route again. The third moves the
three fixes into the flow ahead of routing (port buffers once the chains are stitched, the
synchronizer buffer in the read-clock tree script, and slew repair of the split net) and
routes the partition again.
