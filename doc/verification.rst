=============================
Chalet-HBMC proofs on the RTL
=============================

Each PC has its own activation timers in ``ch_pc_timers``. A spacing timer holds the next ACT or REFSB
for ``T_RRD`` cycles after an ACT and for ``T_RREFD`` cycles after a REFSB. Four window timers, taken in
turn by the two-bit pointer ``window_q``, hold a fifth activation until ``T_FAW`` has passed since the
first of the four before it. The sequencer selects a bundle or a refresh for a PC only while that PC's
``activate_ok_next`` is high, and ``activate_ok_next`` is the AND of three terms: the PC has had its PREA
(``started_next``), the spacing timer has run out, and the window timer that the pointer names has run
out.

With the specification's timing (DRAM timing), ``T_RRD`` is 4 cycles and ``T_FAW`` is 16, so four
spacings already fill one window, and a REFSB's ``T_RREFD`` of 8 only lengthens it. The window term is
therefore never the one that holds an activation back. For example, ACTs at cycles 0, 4, 8 and 12 let
the spacing timer allow the next one at 16, which is exactly the cycle in which the window timer loaded
at 0 runs out. The window timers stay in the design because they are what keeps tFAW for any part whose
``T_FAW`` is longer than four times ``T_RRD``.

The window proof
================

``make formal`` proves the claim with SymbiYosys by k-induction, so it holds in every cycle after
reset and not only up to a bound. The property wrapper ``formal/pc_timers_window.sv`` instantiates
``ch_sequencer`` with both PCs' ``ch_pc_timers`` inside it, reads the timers' signals by hierarchical
reference, and asserts for each PC that ``window_expired_next[window_next]`` is high whenever
``started_next`` and ``spacing_expired_next`` are. The RTL is read as it is, with ``read_slang``.

The sequencer's inputs are free apart from two assumptions, which the table lists.

.. list-table:: Inputs of the proof
   :header-rows: 1

   * - Input
     - Assumed
   * - ``reset``
     - asserted in the first cycle, free afterwards
   * - ``found``
     - high for a PC only in the cycle after the sequencer selected that PC for a read or a write, and
       never in the cycle after a reset, as in ``ch_request_queue``, where ``found`` is gated by the
       registered selects
   * - slot table and lookahead, ``read_path_ok_next``, the queue's picks
     - free

Note that the claim does not hold for ``ch_pc_timers`` with free inputs. Activations in back-to-back
cycles, which the sequencer never issues, leave the spacing timer run out while a window timer loaded
four activations earlier is still running (a trace of six cycles). The sequencer rules these out by
clearing a PC's selects in the cycle in which it activates and by waiting for ``activate_ok_next``.

.. list-table:: Window proof and its bad case (commit d18973b)
   :header-rows: 1

   * - Target
     - Engine
     - Result
     - Run time
   * - ``make formal``
     - smtbmc with yices, k-induction at depth 24
     - proved (base case and induction)
     - 3 s
   * - ``make formal-cases``, induction
     - the same
     - induction fails at the window assertion
     - 26 s (both runs)
   * - ``make formal-cases``, trace from reset
     - abc bmc3, 150 steps
     - PC 0 activates at cycles 131, 134, 137 and 140, and in cycle 141 the spacing timer allows a fifth
       activation 12 cycles after the first
     - (above)

The bad case (``tests/cases/window_short_spacing.sed``) sets ``T_RRD`` to 3 in a copy of the package.
Its trace needs about 150 steps because the PREA only comes after the reset recovery
(``RESET_RECOVERY``). If the recovery grows, the bounded run finds no trace and the case fails, which
tells us to raise the depth in ``formal/pc_timers_window.sby``. As a cross-check, abc's PDR engine also
proved the property on the same sources (25 s), which is not part of the make targets.

Mutants the proof covers
========================

The top's mutant check draws a mutant that sticks the compare ``window_q == 2'(k)`` at 0 in the load of
``u_ch5.u_sequencer.g_pc[0].u_timers.g_window[3].u_window_timer``, and no bench run catches it. That
window timer then never loads, so outside reset its term of ``activate_ok_next`` is always high. The
proof shows that in the design this term is high whenever the other two are, so the mutant and the
design give the same ``activate_ok_next`` in every cycle. Nothing else reads the mutated timer, so every
other signal follows from the same state and inputs, no output differs and no test can observe the
mutant. The same holds for each of the four
window loads in every PC of every channel. The mutant check's own proof cuts instances out, and the
window timers are instances of ``ch_down_timer``, which would explain why it keeps this mutant as a
survivor.

Two steps rest on reading rather than on a tool run. The queue's side is an assumption taken from
``ch_request_queue`` and is not proved with it, and the step from the property to the mutant's
equivalence is the argument above.
