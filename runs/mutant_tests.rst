.. ------------------------------------------------------------------------------
.. mutant_tests.rst        review cases K2 and K3 and the mutant survivors
.. ------------------------------------------------------------------------------

===============================================
Review Cases K2 and K3 and the Mutant Survivors
===============================================

.. sectnum::
   :suffix: .

The mutant check of the release run on ``0c8dca2`` caught 26 of 30 mutants
and 19 of 20 in control logic. Five survived, and cases K2 and K3 of the
review of the cascade rules had no directed test. The testbench now has a
directed case for each review case and for survivor 22, the one survivor
that changes an output in functional mode. The other four are argued below
from the RTL, and survivors 0 and 11 are now also proved equal to the RTL
in functional mode (section 4). The RTL is unchanged, and every failing copy
named here was a scratch copy outside the checkout.

Review Cases K2 and K3
======================

The backpressure run ends with both cases (``d4bd03a`` and ``7c66143``).
Each first spends seven credits on hits with the credits withheld, so that
one credit is in hand. A low-priority line then cannot leave, while a
normal-priority copy can.

For K2, sets 24 and 25 each hold one resident line with the other three ways
pending, and two candidates evict the two lines in consecutive cycles. Both
victims wait and age. One credit comes back 40 cycles later and another 30
cycles after that. Each victim must leave two cycles after its credit, and
``dmd_ready`` must stay low from its fall to the cycle in which the second
victim leaves and be high in the next. The second victim arrived a cycle
after the first, so it is already aged when it reaches the head. A copy of
the RTL in which a line ages from reaching the head opens the port for 8
cycles between the two departures.

.. code-block:: text

   RTL:   backpressure: victims aged on one credit, dmd_ready low from cycle 19, credits back in 40 and 70, victims sent in 42 and 72, dmd_ready high 0 cycles between
   copy:  backpressure: victims aged on one credit, dmd_ready low from cycle 19, credits back in 40 and 70, victims sent in 42 and 72, dmd_ready high 8 cycles between
          CHECK FAILED cycle 4591: victims aged on one credit: dmd_ready high in 8 cycles while the second victim waited aged

For K3, set 24 holds one unreferenced line X with the other three ways
pending. A claim evicts X, and its victim waits on the one credit. The fill
of one pending way is transferred in the cycle before that claim, so a
second candidate for X, three cycles after the first, passes the duplicate
check and takes that way. X is filled one cycle after its request and looked
up two cycles after it, before the waiting victim has aged. The run requires
a hit, the normal-priority copy of the new installation, then the
low-priority cascade of the earlier one two cycles after the second credit
comes back, and the cascade of the way that X took. The reference model
matches the low-priority cascade to the evicted installation and checks its
data. Two copies of the RTL fail it: one that drops a waiting victim when a
copy of its line passes, and one that lets a low-priority line take the last
credit, which sends the victim first.

.. code-block:: text

   RTL:   backpressure: victim behind a copy of its line, line requested again in cycle 9, normal cascade in 17, low-priority in 54
   drop:  CHECK FAILED cycle 5211: victim behind a copy of its line: no low-priority cascade of the earlier installation
          MODEL MISMATCH cycle 6828: victim 0000000a38 never cascaded
   order: CHECK FAILED cycle 5194: victim behind a copy of its line: low-priority cascade in 9, normal in 53, expected after it and two cycles after the second credit
          MODEL MISMATCH cycle 5053: low-priority cascade of 0000000a38 took the last credit

The lookup is accepted a few cycles before the victim ages. Once it has aged
the port stays closed until the victim leaves, so a later lookup could not
show the case.

Write-Back Pick, Survivor 22
============================

The pick of the write-back is a loop over the eight entries from the
rotation pointer on. Survivor 22 sets bit 2 of the entry number in the last
step of the loop only, and only where the number names the picked entry, not
where the dirty bit is tested. When the only dirty entry is the one before
the pointer and lies in entries 0 to 3, the test finds it but the pick names
the entry four places on, which is clean. The dirty entry is then never
written back while the pointer stays. The port writes the other entry's word
with its own contents, and a write-back has the port before a read for a
waiting update, so those reads never happen.

The word-0 case of ``b24f0e2`` sets up that state after reset, with entry 4
still empty, so the mutant writes the empty entry's flops. It caught the
mutant where they start at zero, which clears word 0. Sign-off's mutant runs
start them at all ones (``+verilator+rand+reset+1``), which writes word FF,
and no run decides word FF.

The filter run now ends with a clk_l2 reset, which sets the pointer to entry
0, and a case that does not depend on an empty entry (``8d4cb01``). Words 30
to 32 take entries 0 to 2, thirteen more words push them out and bring the
pointer back to entry 0, and word 33 takes entry 0 and is trained while
the other seven entries are clean. The first hits of the lines of words 30
to 32 then train those uncached words. With the write-back made, no update
is dropped and all three words pass ``THRESHOLD`` 3. On the mutant the first
two updates wait in the slots, the third is dropped, and the third word is
filtered. The case was first placed in the write-back phase at the start of
the run, but the shift of the later phases changed the counters that the
cancel sweep starts from (section 5), so it follows the sweep.

The mutant was rebuilt by hand in a copy of ``rtl/ipb_filter.sv``, with the
bit set only in the assignment of the last step. The filter run passes on the
RTL with flops starting at zero, at all ones and at random (Verilator's
``+verilator+rand+reset+0``, ``1`` and ``2``, seed 1), and fails on the copy
with the last two.

.. code-block:: text

   CHECK FAILED cycle 63792: updates behind the last entry in the rotation: counter 16 is 1, expected 0
   CHECK FAILED cycle 64064: updates behind the last entry in the rotation: counter 21 is 19, expected 20

Survivors That Change No Output
===============================

The four mutants below change no output in functional mode, in which
``scan_en`` and ``scan_mode`` are 0 (assumption 6 of "Tours-IPB Ports and
Registers"). They are argued from the RTL here, and section 4 gives the
proofs that were tried.

Survivor 0 sets bit 2 of ``~set_referenced`` in ``unused_ways`` of the tag
array. The unused ways are the pool only when no way is bad, free or used. A
way that is eligible, valid and good then has its referenced bit at 0, so
bit 2 of the inverse is 1 with or without the mutant, and for any other way
the product is 0 either way. The pool and ``victim_cascade`` are the only
readers. An enumeration of all 2^20 values of the five 4-bit inputs of the
choice, in a script not kept, found both equal.

Survivor 2 holds the enable of event counter 4's clock gate at 1. The
counter loads its count plus its registered step, and the step is 0 in every
cycle in which the real enable (reset or a step other than 0) is low, so
each added edge loads the value already held.

Survivor 11 ties the test enable of the clock gate of line 92's filter index
to 0. The test enable is ``scan_en`` or ``scan_mode``, so it is 0 in every
functional cycle with or without the mutant. Only shift mode would see it,
where the index flops of that line would not shift.

Survivor 102 holds the root gate's enable at 1, so the gated branch is
clocked in every cycle. The real enable is low only while the reset, every
port register valid, the registered credit and request flags, the
configuration and snapshot handshake, and the busy flag of every unit are
low. In that state every register behind the root gate falls in one of the
groups below, and each macro is clocked with its enables low, so it keeps
its contents and read data.

- Data registers behind a local gate. Each local enable is a transfer,
  claim, fill, read, hit or update, which is a term of the root enable or
  needs one (a claim needs a queue entry, which keeps the candidate pipeline
  busy), so these gates stay closed.
- State with a hold: valid flags, pointers, counts, credits, claims, ages,
  line flags and the filter's cache and slots. Each update is qualified by
  such an event, so the next value is the present one. Slot ages count only
  in a slot that is not free, which keeps the cascade queue busy.
- Registers loaded in every clocked cycle from terms that are low while
  idle. Most are busy terms themselves and already low. The candidate
  pipeline's killed flag and probe rate copy may differ, but the flag is
  read only with the decision valid that loads at the same edge, and a new
  probe rate arrives with the configuration's load flag high for a cycle.
- The step register of each event counter. Every event is a term of the
  root enable or needs one, so a step is loaded only in a clocked cycle.
  When the root gate closes right after an event, the RTL adds the step at
  the next clocked edge and the mutant at once. A count is read only through
  the snapshot, whose request keeps the enable high for two cycles before
  the value is taken, so both read the same count.

Survivors 0, 2 and 102 were also rebuilt by hand in copies of the RTL. With
every transfer logged (``+log_transfers``), the twelve runs printed the same
161,594 lines on each copy as on the RTL.

Proofs of the Survivors
=======================

Each survivor is written as a patch of a copy of the RTL in
``tests/cases/mutant_NUMBER_*.patch``, with the place and change that
sign-off's ``mutants/mutants.csv`` gives for it. ``make mutant-proofs``
applies each listed patch to a copy of ``rtl/``, synthesizes the copy with
the project's synthesis script, and proves the mutant's netlist against the
original RTL with ``scan_en`` and ``scan_mode`` held at 0 and both clocks
listed. Only a proof that ends with exit 0 passes, and the target fails on
any other result. It then runs ``mutant_visible_unused_ways.patch``, in which
bit 2 of the same term as survivor 0 is stuck at 0, and requires the check
to find a difference, so that a broken set-up cannot pass. The patches of
survivors 2 and 102 are kept beside the others and are not in the target's
list, since neither was proved. Either can be tried again with
``make mutant-proofs MUTANT_PROOFS=tests/cases/mutant_2_counter_gate.patch``.

The draw was first repeated with ``signoff run signoff/tours_ipb.toml --only
mutants --out build/signoff/mutants -j 4`` on ``8573bb8``, which took 9 min
45 s. It gave the same four survivors, in the same places, and set aside 20
mutants by its rule for RAM pins and scan mode.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 583 s
           note: survivor 0 (all): rtl/ipb_tag_array.sv:356: bit 2 of '~set_referenced' stuck at 1, ...
           note: survivor 2 (all): rtl/ipb_counters.sv:41: u_core.u_invalidate.u_port.rst stuck at 1 in 'rst | (step != 2'd0)', in the logic of u_core.u_counters.g_counter[4].g_count.u_gate.enable
           note: survivor 11 (all): rtl/ipb_clock_gate.sv:13: ... stuck at 0 at pin SE of u_core.u_tag.g_index[92].u_gate.u_icg
           note: survivor 102 (control): rtl/ipb_core.sv:255: 'assign root_enable = rst' stuck at 1, in the logic of u_core.root_enable

The results of the proofs are given in the table below. The times include
synthesis of the copy (about 20 s) and were taken with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Survivor
     - Patch
     - Time
     - Result
   * - 0
     - ``mutant_0_unused_ways``
     - 45 s
     - Proved, exit 0.
   * - 2
     - ``mutant_2_counter_gate``
     - 886 s
     - No answer, exit 2. Still listed.
   * - 11
     - ``mutant_11_index_gate_test``
     - 50 s
     - Proved, exit 0.
   * - 102
     - ``mutant_102_root_gate``
     - 197 s
     - Not equal at a macro clock pin, exit 1. Still listed.
   * - none
     - ``mutant_visible_unused_ways``
     - 179 s
     - Not equal, exit 1, as required.

The whole target took 4 min 34 s. The visible mutant differed first at the
write enable of the tag macro of way 2.

Both proofs let the mutant start in any state and pair no registers one to
one, and each ended with a certificate that the check's own checker
accepted. The reference RTL holds one constant x, so an x of the
RTL may take any value, as in the project's own proof of the synthesized
netlist. Glitches on the clocks are not looked for, and the nine macros are
compared at their pins.

Survivor 2 ended without an answer when its search budget ran out, at 853 s
of a 1200 s budget. The check named the input of counter 4's clock gate as
the one point that differs and found no run in which the designs part. A
second attempt that reads every clock gate as an enable of the registers
behind it ended the same way after 840 s. The argument of section 3, that
the gate adds edges only while the step is 0, is therefore still unproved,
and the mutant stays listed. No test can catch it, because every added edge
loads the count already held.

Survivor 102 clocks every register and macro behind the root gate in every
cycle. The check compares the macros at their pins, and the filter macro's
clock pin (``u_core.u_filter.u_ram.u_ram.clk``) differs in any cycle in
which the real enable is low, so it reported a difference there. That pin is
not an output of the block, and the result says nothing about the outputs.
A proof at the block's outputs would need the macros' own models in both
designs, which the check does not take in place of their pins. The mutant
stays listed, argued as in section 3. No directed test was added, because
no functional output is known to change.

Sign-Off's Function Checks
==========================

``signoff run signoff/tours_ipb.toml --only lock,design,bench,coverage,mutants
-j 3`` ran on ``7c66143`` and gave the lines below. Lines and branches were
covered at 99.1% and 99.3%. The twelve runs took 28.2 s together in its
Verilator build, 18.8 s of them the filter run. The lock check had nothing to
compare in a worktree without the locked limits beside it.

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 844 s
           note: survivor 0 (all): rtl/ipb_tag_array.sv:356: bit 2 of '~set_referenced' stuck at 1, ...
           note: survivor 2 (all): rtl/ipb_counters.sv:41: u_core.u_invalidate.u_port.rst stuck at 1 in 'rst | (step != 2'd0)', ...
           note: survivor 11 (all): rtl/ipb_clock_gate.sv:13: ... stuck at 0 at pin SE of u_core.u_tag.g_index[92].u_gate.u_icg
           note: survivor 102 (control): rtl/ipb_core.sv:255: 'assign root_enable = rst' stuck at 1, ...
   SIGNOFF PARTIAL tours_ipb (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

   22,all,caught,test=filter,"rtl/ipb_filter.sv:339: bit 2 of 'victim_start + WORD_BITS'(o)' stuck at 1, in the logic of u_core.u_filter.write_pick (Yosys's $add, pin Y, bit 2 of 3)"

The table below compares the mutant check of the release run with this one.
The RTL is that of ``0c8dca2`` in both, so the draw is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release run, ``0c8dca2``
     - ``7c66143``
   * - Mutants caught, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Mutants caught, control logic
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - Survivors
     - 0, 2, 11, 22, 102
     - 0, 2, 11, 102
   * - Twelve runs in Verilator, sign-off's own timing
     - 43 s
     - 28.2 s

Not Checked
===========

Survivors 2 and 102 of section 3 are argued, not proved. Sign-off's own
proofs of the four survivors gave no answer within their time limit, and
the proofs of section 4 proved only survivors 0 and 11. The testbench was
not changed for the survivors, and it was not run again here.
``make bench-entries`` passed at 24 entries. At 16 and 32 the three new cases
pass, and the filter run fails only in its cancel sweep, at offset -5 (passed
from 0 and failed from 3), as before. Each trial of the sweep sets one counter
of word F0 by one first hit or two evictions, but the spread and change-of-words
phases also train the counters of word F0 and drop some of those updates,
so the value that the sweep starts from follows the history of the run. The
same failure appeared at 24 entries when the new filter case was first
placed at the start of the run. The sweep was not changed here. The seconds
of the runs were measured on this machine while other work ran, and vary by
a factor of about two.
