===============================
Chalet-HBMC integration notes
===============================

Chalet-HBMC is placed twice in the SoC, once per HBM2 stack. Each copy is a hard block of about
960 x 240 um with its PHY slices abutting the south edge and its class ports facing the NoC on the north
edge. The ports, their timing and the reset behaviour are specified in the interface specification.

Views
=====

The Makefile builds every view from a signed-off build. Both levels are delivered, since the top holds
eight placements of the same partition.

.. list-table:: Delivered views
   :header-rows: 1

   * - View
     - ``chalet_hbmc`` (top)
     - ``hbmc_channel`` (partition)
   * - GDS
     - yes, partitions included
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - SS and FF
     - SS and FF
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - SS and FF
     - SS and FF
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Clocks and resets
=================

.. list-table:: Clocks and resets from the SoC and the PHY
   :header-rows: 1

   * - Signal
     - Source
     - Requirement
   * - ``ck_core``
     - SoC PLL
     - 800 MHz, entering at the middle of the north edge, running during ``rst_n``
   * - ``scan_clk``
     - test controller
     - 100 MHz, used only with ``test_mode`` at 1. In ``shift`` mode every port is timed with 4 ns of
       the period outside the block.
   * - ``ch<n>_rck_pc<p>_dw<d>``
     - PHY, from the HBM read strobes
     - 800 MHz, any phase, drifting by up to one period over a run
   * - ``rst_n``
     - SoC reset controller
     - asynchronous, active low, at least 48 ``ck_core`` cycles
   * - ``ch<n>_rck_rst_n``
     - PHY
     - asynchronous, active low, at least 48 ``ck_core`` cycles, read clocks may be stopped
   * - ``test_mode``, ``scan_en``
     - test controller
     - 0 in functional operation

The block does not reset the DRAM or the PHY. After ``rst_n`` it closes every bank itself with a PREA
128 cycles after the release. It issues only ACT, REFSB, PREA, RDA and WRA, so stack initialization, mode
registers and PHY training must be complete before traffic starts.

Pins
====

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - class ports cl0 to cl3 from west to east in the NoC's order, ``ck_core`` at the middle, and
       ``rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
   * - South
     - PHY pins of ch0 to ch7 from west to east, each channel's pins within its partition's 110 um span
       in PHY order, with every read clock among its dword's pins and ``ch<n>_rck_rst_n`` with them

Scan
====

The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``, shifted on ``scan_clk`` (100 MHz)
with ``test_mode`` and ``scan_en`` at 1. Chains 0 to 3 pass through the top's own registers and then
ch0 to ch7, and chains 4 to 7 run through one read-clock domain of each partition. Every chain ends in
a lockup latch, so ``scan_out`` changes at the falling edge of ``scan_clk``. Each flop inverts, so a
bit leaves a chain of odd length inverted. The test controller must change every input at least 1 ns
after the rising edge of ``scan_clk`` and hold the functional inputs while shifting. In functional
operation ``scan_in`` and ``scan_out`` are given 100 ps outside the block.

The partition's functional timing views are written from its functional constraints, with
``test_mode`` and ``scan_en`` at 0, and its shift views from the shift constraints.

Obligations of the PHY
======================

* Capture commands and write data within 440 ps of the ``ck_core`` edge at the boundary, which is the
  output delay the block is timed with, and need no hold time beyond that edge.
* Hold read data valid at the pins from 450 ps before to 300 ps after the rising edge of its read clock.
* Deliver the first read-clock edge of a read's data between C + 16 and C + 18 core periods after the
  start of the cycle C of its RDA, and the second beat on the next edge.
* Raise ``valid`` only on read beats, since every valid beat takes a buffer entry.

Obligations of the NoC
======================

* Fit its own paths to and from the class ports in 680 ps, which is the input and output delay the block
  is timed with against the mean ``ck_core`` arrival (driver BUFx2_ASAP7_75t_R, load 10 fF).
* Keep a request unchanged from the rise of ``req_valid`` until it is accepted.
* Send configuration packets only on class 0.

Power
=====

The block is fed at the SoC's bump sites on M9, over its own M8 and M9 mesh. Its static IR drop budget
of 3% per rail (1.0% in the partition and 2.0% in the top) assumes an ideal supply at those connections.
Each of the 16 SRAMs is taken at 3 mW (estimate).
