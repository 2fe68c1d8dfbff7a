====================================
Partition clock trees and scan order
====================================

Runs of ``make channel channel-cts`` on commits 22fe546 to 278302f (RTL a75d9fe, unchanged), with the
trials between them run as scripts on the same placed database. Timing here is placement parasitics
with the tree built (``estimate_parasitics -placement``), both corners loaded.

Read-clock trees
================

The first tree was the stock one, with the capture registers moved afterwards onto one buffer right
after the clock mux. The stock builder balances each read clock against its eight entry clock gates
with delay buffers, so the rest of the domain came out far behind the capture registers::

  Clock rck_pc0_dw0
   270.91 source latency g_dword[0].u_elastic_buffer/g_entry[7].entry_q[48]$_DFF_P_/CLK ^
  -113.74 target latency g_dword[0].u_elastic_buffer/capture_valid_q$_SDFF_PN0_/CLK ^

That is about 160 ps of skew inside a domain whose target is 80, and a hold miss on every
capture-to-entry path. ``flow/clock/read_clock_tree.tcl`` now removes the stock buffers of each read
clock and builds three stages of about equal delay (the plan describes them). One trial in between,
with each entry gate upsized to ICGx5 and driving its 65 registers alone, was slower (entries up to
276 ps), because one gate's registers span the dword's width.

.. list-table:: Read-clock latency at SS, placement parasitics (ps)
   :header-rows: 1

   * - Tree
     - Capture registers
     - Entries, latest
     - Spread in a domain
   * - stock, capture registers moved to one buffer
     - 114 to 172
     - 271 to 334
     - about 160
   * - own, two stages
     - 108 to 144
     - 206 to 246
     - about 100
   * - own, three stages, entry gates ICGx3
     - 119 to 154
     - 196 to 237
     - 75 to 83

The clock mux of every domain is mapped by synthesis to AO21x1, which took 74 ps with a 92 ps slew at
the root of ``ck_core``. ``flow/clock/clock_muxes.tcl`` upsizes the muxes on clock ports to AO21x2.
The flat run's figures for the routed partition replace these estimates.

Hold after the tree
===================

With the chains in the order of stitching and a 15 ps hold margin, repair stopped with
``[ERROR RSZ-0060] Max buffer count reached`` after 5,820 buffers, with 6,867 endpoints short. Most
were shift paths between neighbours on different clock leaves. Two changes followed:

- ``flow/scan/reorder_chains.tcl`` keeps each chain's flops and lockup latch and reorders the chain so
  that flops of one leaf follow each other. Hold misses at zero margin went from 564 to 333 before
  repair.
- The hold margin is 8 ps. Counted on the reordered chains, a 15 ps margin left 4,394 endpoints to
  repair and 8 ps left 559, since shift paths within one leaf have 8 to 15 ps of slack.

.. list-table:: Hold repair after the tree
   :header-rows: 1

   * - Chains, margin
     - Endpoints to repair
     - Hold buffers
   * - as stitched, 15 ps
     - 6,867
     - more than 5,820 (stopped)
   * - reordered, 8 ps
     - 561
     - 1,021

Setup after the tree left four endpoints, the paths from ``scan_in[4..7]`` into the read-clock
chains, at -60 ps. They exist only in the flow's constraints, where ``scan_en`` is free, and they
were timed as crossings with 600 ps of outside delay. That run read the old input delay; the
constraints now give ``scan_in`` none.

Not checked here: the ``ck_core`` tree was left to the stock builder. It put the partition's registers
at about 350 ps from the pin at SS, against the plan's 200 ps for the partition tree and 30 ps for the
mux. The flat run decides whether the 600 ps total holds.
