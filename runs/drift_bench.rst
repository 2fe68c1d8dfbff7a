=========================================
Drift run with a synchronizer aperture
=========================================

The ``drift`` bench run is the one that shows every read at its fixed latency while all 32 read
clocks drift. The specification (Read return and its margins) sets ``RELEASE`` to RL + 6 = 22
cycles: a start phase and a drift of under one period each, a cycle for capture and entry write,
two cycles for the pointer's flight and its unknown phase against ``ck_core`` (the synchronizer's
uncertainty included), and the second stage.

Cause
=====

The run as it stood placed every read-clock edge on a grid of half a period and drifted it only
later. A zero-delay simulation has no metastability and no flight from the write-pointer register
to the first synchronizer stage, so a pointer update never resolved late and never reached the
first stage later than the cycle after its edge. Two periods of the release step went unused,
and the run could not tell a release one cycle short from the right one. We checked this with a
scratch copy of the new bench whose flight was set to zero, on RTL with ``RELEASE`` at RL + 5: it
passed three seeds, with the closest pointer update still 1,299 to 1,316 ps ahead of the edge
that had to load it.

Fix
===

The bench now drives the read clocks as follows (``tb/hbmc_phy_model.sv``, ``power_up`` in
``tb/chalet_hbmc_tb.sv``), in the drift run alone:

* Each read clock starts at its own random phase, to 1/10,000 of a period, and drifts through a
  full period, up or down at random, from its own start (up to 400 cycles late) to a common end.
  Over 2,400 cycles that is about 0.5 ps a cycle, so edges step by the simulation's 1 ps.
* Half of the read clocks, at random, carry the longest flight that the release step allows:
  two periods less the aperture, 2,460 ps. The flight is added at the pins (clock and data
  together), where the core can't tell it from phase.
* A read-clock edge within 20 ps of a ``ck_core`` edge is moved to 1 ps before or after it at
  random, so the first stage of the write-pointer synchronizer takes the new or the old pointer.
  The 40 ps aperture is the setup and hold of SDFHx1 at SS (26.6 and 9.0 ps) rounded up.
* The falling edge and the new data of each read clock come on a ``ck_core`` edge, so a cycle
  has 34 time steps (32 read-clock edges and two of ``ck_core``) rather than 66. The run time
  follows the number of time steps, not the size of the drift step.
* The burst held back past its release now comes halfway through the drift, and class 1's reads
  on that channel after it must return correct data.

The run prints the reads it checked, the pointer updates that fell within the aperture and those
taken a cycle late, and the least margin between a pointer update and the ``ck_core`` edge that
must load it into the first stage for its release. It fails if it checked no read, fewer than 60
latencies at a class port, no read after the late burst, or saw no late update. Every read of
the isolated classes 0 to 2 is held to one latency from RDA to ``rsp_valid``. Class 3 runs three
deep, so its responses wait on each other at the port; its reads are checked for data and for
the absence of ``rsp_err``, which any beat missing at its fixed release would raise.

Results
=======

The bench of commit ec8f33a passed all 12 runs under ``signoff run signoff/chalet_hbmc.toml
--only lock,design,bench -j 2``, and so did the partition's configuration, twice each (on
ec8f33a and on the commit that adds this record). Seeds 2 to 9 passed under ``make drift-long``
(``DRIFT_CYCLES`` 12,000). The CI run printed:

.. code-block:: text

   drift over 2400 cycles: 806 reads checked, 77 of them at the class port's fixed latency
   drift: 105 write-pointer updates within 20 ps of a ck_core edge, 61 of them taken a cycle late
   drift: least margin 185 ps from a write-pointer update to the ck_core edge that must load it

.. list-table::
   :header-rows: 1

   * - Item
     - Before (d485c52)
     - After, CI run (seed 1)
     - After, ``make drift-long`` (8 seeds)
   * - Read-clock phase steps
     - half a period
     - 1 ps
     - 1 ps
   * - Reads checked
     - 741
     - 806
     - 31,322
   * - Reads at a class port's fixed latency
     - 92
     - 77
     - 3,289
   * - Pointer updates within the aperture, taken late
     - none modelled
     - 105, 61
     - 3,849, 1,932
   * - Least margin to the loading edge
     - not measured
     - 185 ps
     - 96 ps
   * - Processor time of the run
     - 0.63 s
     - 2.1 to 3.2 s
     - 8.2 to 9.4 s each
   * - All twelve bench runs, processor time
     - 14.2 s
     - 14.7 to 17.8 s
     -

With ``--only lock,design,bench,mutants -j 2`` on ec8f33a the bench caught 25 of 30 mutants and
17 of 20 in control logic, the counts that stand for RTL 958dc5e. The RTL is the same, so the
draw is too.

Bad input
=========

``make drift-cases`` copies ``rtl/`` with ``RELEASE`` at RL + 5
(``tests/cases/drift_release_short.sed``) and passes only when the drift run fails with a read
answered with ``rsp_err``. It failed as expected, with 391 errors in seed 1:

.. code-block:: text

   BENCH FAIL cycle 234: cl2 read on ch4 (RDA in cycle 205) answered with rsp_err
   drift over 2400 cycles: 362 reads checked, 72 of them at the class port's fixed latency
   drift: least margin -1065 ps from a write-pointer update to the ck_core edge that must load it
   BENCH FAIL 391 errors in test drift

Not covered
===========

Moving the whole read-clock edge decides the other crossings at that edge together with the
write pointer. The read pointer into the read-clock domain and the ``ready`` synchronizer take
the opposite outcome of the same draw, not one of their own. The flight is one figure for all
four bits of a Gray bus, so the spread between bits (up to 250 ps) is not simulated. The run
checks the RTL alone. It was not run on the netlists here (``gatesim``).
