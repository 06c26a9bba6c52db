.. ------------------------------------------------------------------------------
.. eco_filter_turns.rst    functional ECO of the filter's training turns
.. ------------------------------------------------------------------------------

==========================
Filter ECO: Training Turns
==========================

.. sectnum::
   :suffix: .

Release 1.1 left the filter's training without a bound. Decisions take the
counter macro's one port first, so with all 8 word cache entries dirty and
every candidate missing the cache, no entry was written back and every
update of an uncached word beyond the two slots was lost for as long as the
stream lasted. The layout of release 1.1 is frozen, so the fix is a
functional ECO on its routed database. The rule is in the specification's
Filter Scheme, section "Training turns", and its review is cases T1 to T11
of "Tours-IPB Design Review".

Change
======

``rtl/`` stays as released. ``eco/filter_turns_rtl.patch`` adds the turn
state to the filter (a 3-bit wait count, a 3-bit turn pointer and a
second-turn bit) and counter 20, and ``eco/filter_turns_tb.patch`` adds the
testbench's cases, the model's counter 20 and the probe build's wait checks.
``make eco-src`` applies both to a copy in ``build/eco/src``.

``flow/eco_filter.tcl`` makes the same change in gates on the released
database. It finds every net it reads by query from released registers,
clock gates and macro pins, and stops on any structure it does not expect.

* The candidate's valid reaches the filter's read request through a new AND
  with "no turn", so that in a turn the released port logic gives the cycle
  to training. A candidate that misses in a turn loads the value 2 into the
  decision register.
* The released write-back choice reads the clean bits through new AO211
  cells that show only the entry at the turn pointer in a first turn and no
  entry in a second turn. The 21 such loads are found as the loads of the
  clean bits whose logic reaches the macro's port pins.
* An OA31 ahead of each entry's valid flop frees the entry at the turn
  pointer while a slot holds an update, unless the entry's clock gate is
  enabled in that cycle.
* Counter 20 is a copy of counter 21's 32 count flops, step flops, clock
  gate and its 98 cells of logic, with its event from the new skip signal.
  AO21 cells add it to the counter value ahead of the snapshot register
  when the counter index is 20.
* The 41 new registers are scan flops. The 7 of the filter join the chain
  ahead of ``entry_valid[0]``, and the 34 of counter 20 the chain ahead of
  counter 21's first count flop.

The fill and decaps within 4 um of each new cell's place are removed, the
new cells are legalized with every released cell locked, slew and hold are
repaired with every released cell and net untouchable, and the nets whose
pins changed are routed again by incremental global and detailed routing.
The flow's final stage then writes the database, DEF, netlist and GDS.

Layout
======

The table below compares the ECO's layout with the released one, from the
two sign-off reports of the release run of release 1.2. Setup is at SS and
hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - ECO
   * - Cells added, by the script and by repair
     - -
     - 243: 237 of the 239 that the script makes, and 6 from the repair
   * - Released cells moved, removed or resized
     - -
     - 0, 0, 0
   * - Nets routed again
     - -
     - 376
   * - Setup slack, ``func`` at SS
     - +64.9 ps
     - +31.9 ps
   * - Hold slack, at FF
     - +2.1 ps
     - +1.7 ps
   * - Power, workload run
     - 20.35 mW
     - 20.35 mW
   * - Static IR drop, VDD and VSS
     - 1.86%, 1.83%
     - 1.86%, 1.83%

The new cells sit in two groups, west of the filter macro and beside the
counters, marked in the picture below (``make eco-picture``).

.. image:: tours_ipb_eco.png
   :width: 640
   :alt: The ECO's cells, drawn larger than they are, on the routed block

A first version made a turn only in a cycle in which training still waits.
It put the clean bits ahead of the turn and the write-back choice on the
path into the macro's write data, and sign-off read setup at -109.7 ps at
SS:

.. code-block:: text

   u_core.u_filter.entry_dirty[4]$_DFF_P_/QN   0.4115
   _052959_/Y (AND5x1)                          0.5807
   eco_turn_first/Y (AND2x4)                    0.6311
   eco_clean_seen5/Y (AO211x2)                  0.6606
   ...
   u_core.u_filter.u_ram.u_ram/wd_in[29]        1.4404   slack -0.1097

The turn is now taken from the wait count alone, and the specification's
rule follows it (case T4 of the review). Setup is then +31.9 ps. The repair
of the new logic rebuilt 2 of the script's gates into one AND5 and added 5
buffers, one of them a hold cell.

Tests
=====

The table below gives the filter run's figures on the release RTL and on
the patched RTL, both with the ECO's testbench.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1
     - ECO
     - Limit
   * - ``filter_decisions_per_kcycle``
     - 1000
     - 1000
     - at least 1000
   * - ``filter_training_lost_per_kcycle``
     - 332 of 368
     - 225 of 368
     - 225
   * - ``filter_decided_without_counter_per_kcycle``
     - 0
     - 235
     -
   * - ``filter_switch_lost_early``, ``_late``
     - 362, 377
     - 5, 0
     - 0 late
   * - ``workload_training_lost_per_kcycle``
     - 0
     - 0
     - 0
   * - ``filter_dirty_wait_max`` (probe build)
     - over 63, fails
     - 63
     - 63
   * - ``filter_update_wait_max`` (probe build)
     - fails
     - 17, 73 of 1,114 first turns deferring
     - 17 plus 8 a deferral

The switch case fails on the release RTL, as it must, and passes on the
patched RTL. The probe build checks both waits in every cycle of the races,
reset, inclusion and filter runs.

Sign-off's coverage and mutant checks on the patched RTL, with the ECO's
testbench, passed. The mutant draw left the four survivors of release 1.1
(0, 2, 11 and 102), none in the changed logic, and 0 and 11 are proved
equal to the RTL in functional mode (run record "Review Cases K2 and K3 and
the Mutant Survivors").

Equivalence and checks
======================

``make eco-checks`` runs the project's own checks on the ECO's layout. Its
equivalence check proves the routed netlist equal to the patched RTL in two
proofs, each with ``scan_en`` and ``scan_mode`` held at 0: the synthesis of
the patched RTL against that RTL, and the routed netlist against that
synthesis register by register. Both ended with exit 0.

A single proof of a routed netlist against the RTL gave no answer within
1,500 s, for the ECO's netlist and for release 1.1's alike, with
``scan_mode`` free, held at 0, or with the resets named. The layout's repair
reads ``scan_mode`` as 0, so a routed netlist equals the RTL in functional
mode only, which is what sign-off's own equivalence check assumes too.

The register-by-register proof failed once, on the first netlist of the
ECO, whose event register of counter 20 took its event in reset where the
RTL clears it (not equivalent at ``step[0]`` of counter 20). The script now
gives it an AND with the synchronized reset, and the proof passes.

Not run or open
===============

* A held update waits 8 cycles more for each first turn in a row whose
  freed entry takes an update or a placed word in the turn cycle, with no
  limit (review case T1, ``filter_update_wait_deferred``). The filter run's
  longest wait was 17 cycles.
* The filter run still loses 225 of 368 updates per 1,000 cycles
  (``filter_training_loss``).
* The ECO adds no view of its own beyond those of ``make eco-views``, built
  by the release's rules, and the macros' views are typical-only as before.
