===========================
Top netlist against its RTL
===========================

The top's first whole sign-off run (``runs/chalet_hbmc_signoff.rst``) failed ``rtl``: 711 points of
the final netlist differed from the RTL and 3,309 found no partner, all in class 0's configuration
path downstream of ``u_config``. The bench passed on the same netlist, so the netlist worked but
could not be matched to its RTL. A netlist that cannot be matched is not accepted, so we traced
the difference back into synthesis.

Reproducing it at synthesis
===========================

``make top-synth`` on commit d485c52 (its ``rtl/`` is that of 958dc5e) gave a netlist equal to the
one of the routed top apart from source paths. We ran sign-off on it with a copy of
``signoff/chalet_hbmc.toml`` whose ``[files]`` name that netlist for both ``synth`` and ``odb``
(``1_synth.odb``), with ``--only lock,design,size,rtl,equiv``. The check failed the same way, so it
sees the fault before placement:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 407 s
           fail registers: 3969 of 13148 registers' next states differ from the RTL: ...
           fail macros: 51 of 8168 macro inputs differ from the RTL: u_ch7/dn_tbl_check, ...

Cause
=====

The ORFS log of the synthesis step is quiet, so we ran its first coarse pass (``synth -run
:fine``) again on the canonicalized design with full logging. Two things happen there.

The fsm pass takes the configuration unit's state register and recodes it:

.. code-block:: text

   Found FSM state register top_config$chalet_hbmc.u_config.state.
   Recoding FSM `$fsm$\state$30568' from module `\top_config$chalet_hbmc.u_config' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
     Number of state bits:      11

The top sets ``SYNTH_HIERARCHICAL = 1``, and in that mode the ORFS script runs this first
``synth -run :fine`` without ``SYNTH_ARGS``. Adding ``-nofsm`` there would not have reached it.

The reset tree's copies are folded as well. ``wreduce`` treats a register whose input bits are all
the same as a sign extension and keeps one bit, and ``opt_merge`` then joins registers that share an
input. A ``keep`` attribute on the wire stops neither of them:

.. code-block:: text

   Removed top 7 bits (of 8) from FF cell top_reset$chalet_hbmc.u_reset.$driver$partition_rst_n ($dff).
   Removed top 7 bits (of 8) from FF cell top_reset$chalet_hbmc.u_reset.$driver$link_rst_n ($dff).
   Removed top 3 bits (of 4) from FF cell top_reset$chalet_hbmc.u_reset.$driver$class_stage_q ($dff).
   Removed top 3 bits (of 4) from FF cell top_reset$chalet_hbmc.u_reset.$driver$class_rst_n ($dff).

The 26 registers below the root became two (``class_stage_q[0]`` and ``link_rst_n[0]``), each
driving every branch of its stage.

Fix
===

- ``flow/chalet_hbmc/canonicalize.tcl`` (``SYNTH_CANONICALIZE_TCL``) sets ``fsm_encoding "none"`` on
  every register output before synthesis starts. ``u_config.state`` now keeps its 4 flops.
- ``rtl/top_reset.sv`` writes each reset copy as its own register in a generate loop, with
  ``(* keep *)`` on its ``always_ff``, as the request queue does for its select copies. On a cell,
  ``keep`` stops ``opt_merge``, and one bit a cell leaves nothing for ``wreduce`` to fold.

The partition is not exposed. The fsm pass finds no state machine in it (its one candidate,
``u_sequencer.phy_row_cmd``, is rejected because it drives a module port). Its core reset has a
single register, and its only register copies, the request queue's select registers, already
carry ``keep`` and are present in its netlist. The partition's own sign-off run passed ``rtl``.

Result
======

Both runs use the same configuration copy and ``signoff run ... -j 2`` from the worktree (build
folders ``build/before`` and ``build/after``).

.. list-table::
   :header-rows: 1

   * - Figure
     - d485c52
     - with the fix (2614aaf)
   * - ``rtl`` check
     - 691 registers and 21 macro inputs differ, 3,278 registers unmatched
     - passes: 13,188 of 13,200 registers proved, 12 on 64 random runs of 20,000 cycles
   * - ``equiv`` check
     - passes
     - passes
   * - ``synth_cells``, ``logic_cells``
     - 73,640, 65,742
     - 73,494, 65,611
   * - Registers
     - 13,155
     - 13,166
   * - Flops of ``u_config``, of the state register
     - 614, 11
     - 601, 4
   * - Flops of the reset tree below the synchronizer
     - 3
     - 27

The 12 points left to random runs are bits of ``activate_tag_q`` in classes 1 to 3, as before the
fix. The check also lists six bits of ``u_config.first_direction`` (channels 0 to 2) as present only
in the RTL. Synthesis removed them because they affect no output. The last-row rule already faults
every read or write entry in row 127, so the wrap-around comparison that reads ``first_direction``
never changes the verdict. ``equiv`` only compares the synthesized netlist with its own database
here, since both files name the same synthesis.

The bench still passes on the RTL (``--only lock,design,bench``, 16 of 16 items). On the fixed
netlist, ``gatesim`` passes all 24 items (each run from three random starts and from all ones), and
coverage stays at 98.8% of lines and 98.0% of branches. Mutants are caught as before, 25 of 30 and
17 of 20 in control logic. The new ``top_reset.sv`` moved a few draws, and the one that now lands in
it (``link_rst_n[7]`` inverted) is caught. The four-state check (``four_state_reset.sh``) passes on
the top, with and without the read-path reset.

Not checked: ``lock`` reads N/A in the worktree, which has no locked copy beside it. ``structure``
and ``crossings`` need the stitched and routed netlist and were not run. The top has not been placed
or routed on this synthesis, so the timing effect of the binary state encoding and of the 24 extra
reset registers is not measured, and ``rtl`` on a final netlist waits for that build.
