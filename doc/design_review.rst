==========================
Tours-IPB Design Review
==========================

The table below keeps each fault that the plan review showed with a failing
case, the fix now in the specification or the reason for none, and the
testbench run (``+test=...``) or project run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A synchronous reset cannot reach the gated branch while the root gate is
       closed. After an idle period a reset of clk_l2 alone leaves lines,
       credits and the sweep untouched, and a later lookup hits a cleared line.
     - high
     - The synchronized reset enables the root gate and every local gate, and
       the reset itself starts the sweep.
     - four-state simulation, ``+test=reset_l2``
   * - R2
     - With one fill register behind a registered ``fill_ready``, a fill that
       waits for its bank is overwritten by the next one and its entry leaks.
     - high
     - Two-entry fill buffer.
     - ``+test=races``
   * - R3
     - A promoted line with a parity error still cascades to the L2 unmarked,
       so the L1I refetches the corrupt copy.
     - high
     - A failed promotion cancels its cascade without spending a credit, and
       APB can inject a parity error into the next fill.
     - ``+test=parity``
   * - R4
     - A filter read for every candidate plus read-modify-write training needs
       about 1.8 accesses a cycle from one port.
     - high
     - Only the queue head reads the filter, and training is merged in a
       pending-update table and written back once, about 0.8 accesses a cycle.
     - ``+test=workload``, ``+test=filter``
   * - R5
     - Dropping candidates while the table is full makes an entry live 63 to
       65 cycles, below the planned prefetch bandwidth.
     - medium
     - The passing candidate waits at the queue head with its tags read and
       claims the next freed entry. The limit is an efficiency of at least
       0.94 against the measured peak.
     - ``+test=workload``
   * - R6
     - Lookups and allocations share one tag read port, so two promotions
       plus fills a cycle cannot hold as a sustained rate.
     - high
     - The rate is measured over a burst of back-to-back fills with hits to
       the other way-pair.
     - ``+test=workload``
   * - R7
     - A just-promoted line can be read unreferenced by an allocation before
       its referenced bit is written, then cascaded again and trained down.
     - medium
     - Referenced and pinned bits are flops set at the hit decision.
     - ``+test=races``
   * - R8
     - With four credits, victims can take every credit, so a promotion waits
       for its cascade credit and misses 6 cycles.
     - medium
     - ``CASC_CREDITS`` = 8, the L2 returns a credit within 4 cycles, and a
       low-priority line never takes the last credit.
     - ``+test=workload``
   * - R9
     - After a reset of clk_l2 alone, candidates are filtered with default
       settings until the configuration transfer ends.
     - medium
     - The transfer starts at reset release, and the ports open only when
       sweep and transfer are both complete.
     - ``+test=reset_l2``
   * - R10
     - 512 south data pins per half need 49 um of M5 and do not fit a 20 um
       channel.
     - medium
     - Each half's data pins are spread over about 60 um centred on its
       channel.
     - floorplan check
   * - R11
     - Power enters only at the ends of the M7 straps, and an edge-fed
       estimate exceeds 2.5% at a 12 to 15% share. The default feed of every
       M7 pin would hide it.
     - high
     - Sign-off feeds the strap ends only, and the share and M5 strap width
       are derived from that analysis and held by CI.
     - sign-off ir, grid analysis at floorplan
   * - R12
     - The macro area was understated at 6,848 um2 against 6,984 um2 in the
       LEF views.
     - low
     - Corrected, and the core is recomputed from the first synthesis.
     - floorplan check
   * - R13
     - A second candidate for a pending line finds it absent and allocates a
       second way, so a lookup hits two ways and promotes the wrong line.
     - high
     - A pending way counts as present, the duplicate check covers the
       allocation stages, and one allocation per set is in flight.
     - ``+test=races``
   * - R14
     - A lookup reading a set in the cycle of its fill's parity write sees the
       old bits and reports a good line with ``prom_err``.
     - high
     - A same-cycle read takes the written bits, and per-line flops are
       sampled at the read.
     - ``+test=races``
   * - R15
     - A promotion read and a victim read in one cycle collide in the single
       read register of a half-line.
     - medium
     - At most one bank read a cycle. A victim read that has waited 8 cycles
       holds ``dmd_ready`` low until it has its bank slot, so that no hit
       misses its 6-cycle bound.
     - ``+test=races``
   * - R16
     - With ``prom_grant`` low, hits beyond the promotion slots lose their line
       after answering hit.
     - medium
     - A lookup is accepted only with one of 7 promotion slots and a credit
       claim, counting the lookups in flight. A claim may name a credit still
       out at the L2, since every credit returns within the 4-cycle loop.
     - ``+test=backpressure``
   * - R17
     - The cascade copy reaches ``casc_valid`` a cycle after the promotion,
       breaking either inclusion order or the 6-cycle limit.
     - medium
     - The promoted line's copy enters the cascade register as soon as a
       credit is in hand, normally in cycle 5, and the promotion never leaves
       before it. The credit is claimed at the lookup's acceptance.
     - ``+test=workload``
   * - R18
     - A demand for a line whose candidate is still in the pipeline misses,
       and the later prefetch is never used and trains down.
     - low
     - The demand drops the candidate and trains up.
     - ``+test=races``
   * - R19
     - A promotion can transfer before its hit response when
       ``dmd_rsp_ready`` is low.
     - low
     - ``prom_valid`` rises only after the response has been taken.
     - ``+test=backpressure``
   * - R20
     - With a registered root gate enable, the first transfer after idle is
       lost.
     - high
     - The enable comes straight from the port valids and busy flags, with
       the idle detector beside the root gate.
     - ``+test=stray``
   * - R21
     - Tag parity is stored but unchecked, so one flipped tag bit hits the
       wrong line or cascades to the wrong address.
     - high
     - Lookups compare the tag with its parity, and a bad way is counted,
       invalidated and never cascaded or trained.
     - ``+test=parity``
   * - R22
     - With no credits and a full cascade buffer, a victim read blocks its
       fill, so ``fill_ready`` depends on ``casc_credit``.
     - high
     - An unreferenced victim is chosen only with a cascade slot reserved,
       and low-priority lines age.
     - ``+test=backpressure``
   * - R23
     - Configuring over APB while clk_l2 is held in reset hangs, since the
       transfer cannot complete and pclk cannot see the reset.
     - high
     - ``rst_l2_n`` is synchronized into pclk, writes complete at once and
       transfer after the reset, and counter reads fail in bounded time.
     - ``+test=reset_apb``
   * - R24
     - A counter below the threshold never rises, so a PC stops prefetching
       until a reset.
     - high
     - One in 2^m filter-dropped candidates passes as a counted probe.
     - ``+test=filter``
   * - R25
     - Over a long grant stall, the L2 evicts the cascaded line and
       back-invalidates the L1I before the promotion is installed.
     - medium
     - No change. The L1I discards a promotion of a line back-invalidated since
       its cascade, stated as an interface assumption.
     - ``+test=inclusion``
   * - R26
     - An allocation whose set has every way pending or pinned finds no victim
       and blocks the queue head.
     - medium
     - The candidate is dropped and counted.
     - ``+test=backpressure``
   * - R27
     - A lookup that read a set before an allocation claimed its matched way
       promotes a line from a way given to another line.
     - medium
     - The victim choice excludes ways matched by lookups in flight, and such
       a lookup answers miss.
     - ``+test=races``
   * - R28
     - A stray fill overwrites the way a freed entry last named.
     - medium
     - A stray fill is accepted, discarded and counted, and ``fill_ready``
       never depends on ``fill_id``.
     - ``+test=stray``
   * - R29
     - A reset of clk_l2 during a counter snapshot tears the value read.
     - low
     - The snapshot register has no reset and loads only on a request.
     - ``+test=reset_l2``
   * - R30
     - An asynchronous-reset synchronizer needs a non-scan flop, and leaving
       shift mode starts from the last pattern.
     - low
     - Plain scan flops with synchronous reset synchronize the resets, and
       both resets are asserted on leaving shift mode.
     - scan shift simulation, four-state simulation
   * - R31
     - No path invalidates the buffer, so modified code can be promoted stale.
     - medium
     - An APB invalidate-all command, issued by software after modifying
       code.
     - ``+test=stray``
   * - R32
     - Macro power is counted twice, since sign-off adds its figure to the
       kit's clock energy of about 2.3 mW a clock pin.
     - medium
     - A derived Liberty copy of each macro without internal power.
     - sign-off power report
   * - R33
     - The size estimate leaves out about 5,000 hold and port buffers.
     - medium
     - Room for hold buffers beside the macros, and these cells count in the
       placed size that sets ``OPT_ENTRIES``.
     - cell counts by class in the run records
   * - R34
     - About 660 free-running port flops put idle power at 11 to 18% of full
       load at SS.
     - medium
     - Each port data register is gated by its own valid.
     - idle-power script, ``+test=idle``

The credit claims that replaced the reservation of a credit in hand (rule 2 of
the specification) changed the architecture, so they had the same review.
Its one finding is given below. Six further cases, among them credits returned
exactly in the fourth cycle while victims and hits stream, a long grant stall,
credits withheld for 2,000 cycles, a clk_l2 reset with claims held and a late
credit return, were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With credits withheld, a hit whose line fails parity released its
       credit claim on arrival while the buffer head still waited for a
       credit. One more lookup was then accepted, its line overwrote the
       head, and a lookup that had answered hit was never promoted.
     - high
     - A line that fails parity keeps its claim until it enters the
       promotion port.
     - ``+test=parity``

A second review of the plan worked six further cases through it. Each got a
directed test, run on the design as it stood. The table below gives the
outcome. Cases A2, A4, A5 and A6 held, and the design was left as it was.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or result
     - Covered by
   * - A1
     - A prefetched, unreferenced line is modified by a store elsewhere.
       Nothing tells the buffer, so a later eviction cascades the old line
       into the L2 after the store, where invalidate-all cannot reach it. A
       hit in the same window writes it to the L2 at normal priority.
     - high
     - Fixed. The L2 invalidates the line on ``fill_inv_`` before it
       completes the store. The transfer is the acknowledgement and comes
       only once the line, its outstanding fill, its queued victim and any
       promotion copy not yet sent are gone.
     - ``+test=invalidate``, ``+test=random``
   * - A2
     - A lookup whose tag read falls in the cycle of a claim's tag write to
       the same way sees the new tag while the per-line flops still show the
       old line valid, and so promotes the old data under the new address.
     - high
     - Held. The per-line flops are taken at the hit decision, a cycle after
       the read, so they already show the claimed way pending and the lookup
       misses. The aligned trial missed, as did the lookups one to four
       cycles either side.
     - ``+test=races``
   * - A3
     - The filter cannot decide one candidate per cycle. Candidates that find
       the queue full are dropped unfiltered while ``candidates_per_kcycle``
       counts acceptances, and with trigger PCs over all 256 words each
       prefetched line costs about three port accesses.
     - high
     - The filter run measured 491 decisions and 372 prefetch requests per
       1,000 cycles, and dropped 325 of 1,091 training updates in its
       2,400-cycle window. Design change in commit ``6c6d665``: every
       candidate is decided ahead of the queue, and an 8-word write-back
       cache in flops takes decisions and training off the macro port. The
       filter run now decides 1,000 candidates per 1,000 cycles and loses
       91% of its training, which is listed. The change awaits its own
       review.
     - ``+test=filter``, ``+test=workload``
   * - A4
     - A clk_l2 reset shorter than the gap between two pclk edges is never
       seen in pclk, so the configuration transfer never starts and the
       clk_l2 ports stay closed.
     - high
     - Held. The clk_l2 reset clears the configuration's valid flag, whose
       synchronized copy starts a new transfer in pclk. After pulses of 6 ns
       and 2.4 ns with no pclk edge inside, the ports opened after 259
       cycles with the programmed settings. The crossing's acknowledges hold
       through such a reset, so a configuration transfer, command or counter
       snapshot that clk_l2 took before it is not taken again.
     - ``+test=reset_l2``
   * - A5
     - Eight credits held from a lookup's acceptance until their return
       carry only 8 promotions in 11 cycles when the L2 takes the full 4
       cycles to return each.
     - medium
     - Held. A lookup reserves a credit claim, not a credit, and a credit is
       spent only when the copy leaves, so the credit loop is 6 cycles. With
       every credit returned after exactly 4 cycles, 1,000 promotions per
       1,000 cycles were measured. With unreferenced victims cascaded at the
       same time, promotions and victims share the cascade port and the bank
       read, so together they are bounded by one per cycle. They reached 845
       per 1,000 cycles (620 promotions), 943 (668 promotions) after the
       low-priority credit rule of ``e4eec5c``, and 997 (952 promotions)
       with the fourth cascade slot of ``25a0f78``, which fills the port.
     - ``+test=inclusion``
   * - A6
     - An aged victim read or low-priority line takes the bank read or the
       cascade port from the next promotion, which then misses its 6-cycle
       limit.
     - medium
     - Held. An aged victim read or low-priority line holds ``dmd_ready``
       low, and the lookups already accepted keep their fixed latency. The
       largest latency measured while victim reads aged was 6 cycles. Since
       ``e4eec5c`` a low-priority line leaves in any cycle without a copy, so
       with credits back in 4 cycles it never ages, which the run's probes
       check. It still ages when credits come back late.
     - ``+test=inclusion``

The line invalidation of case A1 changed the architecture, so it had the same
review. Its findings are given below. Cascades and victims in every cycle
around the acknowledgement, fills and claims of the line, ``INVALIDATE_ALL``,
parity errors, withheld credits and grants, back-to-back invalidations, a
reset in each phase and the counter relations were worked through without
a further fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A hit's copy leaves before the invalidation, while its promotion waits
       for ``prom_grant``. If the L2 back-invalidated the L1I before that
       copy arrived, the promotion is installed with the old data after the
       store.
     - high
     - The L2 treats every cascade up to the acknowledgement as older than
       the store, and drops the line and back-invalidates the L1I after it
       (assumption 7 of the interface). The block cannot change a promotion
       that is already offered.
     - interface assumption, ``+test=invalidate``
   * - V2
     - A store to a line whose prefetch the L2 has taken but not yet answered
       sends no invalidation, and the old fill is installed afterwards.
     - medium
     - The L2 also invalidates lines whose fill it has not yet transferred.
       The block marks such an entry, so its fill is discarded.
     - ``+test=invalidate``
   * - V3
     - The bench tied ``fill_inv_valid`` low, so nothing checked the new
       logic and its mutants would survive.
     - high
     - The reference model predicts invalidations, and a directed run and the
       random run drive them.
     - ``+test=invalidate``, ``+test=random``
   * - V4
     - A copy that leaves in the acknowledgement cycle itself fitted neither
       sentence of the rule on promotions.
     - low
     - The rule says that a cascade in that cycle is older than the
       invalidation.
     - ``+test=invalidate``
   * - V5
     - The release of the credit claim of a line whose copy was cancelled was
       not stated, so ``dmd_ready`` could not be predicted from the
       documents.
     - low
     - Such a line keeps its claim until it enters the promotion output
       register, as a parity failure does.
     - ``+test=invalidate``
   * - V6
     - The worst-case latency is 15 cycles, not 14, when an
       ``INVALIDATE_ALL`` discards two fills in the window.
     - low
     - Within the interface's bound of 24 cycles.
     - ``+test=invalidate``

The low-priority credit rule of ``e4eec5c`` and the fourth cascade slot of
``25a0f78`` changed the cascade port, so they had the same review. Its
findings are given below. Each fix that changes the RTL has a directed test
that fails on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Victim A fails parity in its read and victim B is read in the next
       cycle, with a promotion read in every cycle after. A's slot stayed
       full for a cycle, so B was parked behind it and then found a copy in
       every cycle. B aged, held ``dmd_ready`` low and left about 14 cycles
       after it arrived, with 3 or more credits in hand.
     - medium
     - Fixed in ``97d1cdd``. A victim that fails parity at the head of the
       cascade buffer frees its slot in its arrival cycle, so the next
       victim is at the head when it arrives.
     - ``+test=parity``, which fails before the fix (B sent 18 cycles
       after its claim against 4, ``dmd_ready`` low 7 cycles)
   * - K2
     - With one credit in hand, victims A and B arrive a cycle apart and B
       ages behind A. When A leaves, B is already aged, so ``dmd_ready``
       stays low with no gap, where the rule spoke of 8 cycles at the head.
     - low
     - The documents state that a low-priority line ages from its arrival
       in the cascade buffer, as the RTL does.
     - ``+test=backpressure``, which holds two victims on one credit and
       fails on a copy of the RTL that ages a line from reaching the head
       (``dmd_ready`` high 8 cycles while the second victim waits)
   * - K3
     - The duplicate check ignores the cascade buffer, so line X can be
       installed and hit again while its earlier victim waits, and the
       victim's low-priority cascade then follows the normal-priority copy.
       Two checks of the evictions fail when read by address.
     - low
     - Both checks are stated for one installation of a line. The
       interface allows the order, and the L2 keeps the line that it holds
       and returns the credit.
     - ``+test=backpressure``, which hits a line filled again while its
       victim waits and fails on copies of the RTL that drop that victim or
       let it take the last credit. The reference model in every run matches
       a low-priority cascade to the evicted installation.
   * - K4
     - With ``prom_grant`` low, rule 1 predicted a copy for each of 7 hits,
       where the block sends 2, so a model built on it expects ``prom_err``
       = 0 after an invalidation of the fourth line.
     - low
     - Rule 1 sends a copy when its line is next to enter the promotion
       output register and a credit is in hand.
     - ``+test=backpressure``, which counts 2 copies while the grant is low
   * - K5
     - The specification's figures listed the inclusion run's 997 of 1,000
       as short of its bound and open, while section 7.2 said the port is
       full.
     - low
     - The figure meets its bound. The 3 idle port cycles fall in the first
       rounds of the window, while victims are claimed as the held fills
       free their entries.
     - ``+test=inclusion``
   * - K6
     - ``casc_valid`` is still high a cycle after ``rst_l2_n`` falls. The
       cascade handshake said the L2 must take such a line, while the reset
       section said it is lost.
     - low
     - The cascade handshake states that such a line is not transferred, and
       that the block holds 8 credits again after the reset, as the RTL and
       the testbench do.
     - ``+test=reset_l2``, whose reset in mid-traffic shows lines 1 and 2
       cycles after the fall

The filter that decides one candidate per cycle (``6c6d665``) changed the
architecture, so it had the same review. Its findings are given below. Each
fix that changes the RTL has a directed test in the filter run that fails on
the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Counter 0x010 at 3 with word 1 not cached and both slots empty, and
       an up and a down on it in one cycle. The two updates took the two
       slots and were applied in turn, so the next candidate on 0x010 was
       decided with 2, where the specification gives 3 and ``THRESHOLD`` 3
       passes it. With one slot free the down was dropped and counted.
     - high
     - Fixed in ``988c5f0``. The filter cancels an up and a down on the
       same counter before either reaches an entry or a slot. The
       specification and "Tours-IPB Ports and Registers" state the cancel
       and that the up takes the last free slot. The reference model
       cancels the two in its counter bounds.
     - ``+test=filter``, whose sweep of offsets shows no cancel before the
       fix (``PP PP FF FF FF`` against ``PP PP PF FF FF``)
   * - F2
     - All 8 entries dirty, then candidates on 8 new words in every cycle.
       After one idle cycle every free cycle wrote back the lowest dirty
       entry, entry 0, which the new words kept refilling, so entries 1 to
       7 were never written back and updates were lost without a bound.
       With no idle cycle nothing is written back at all.
     - medium
     - Fixed in ``75ea014``. The write-back is the first dirty entry from
       the rotation pointer on. The specification states that write-backs
       stop while every candidate misses the cache, that this loss has no
       bound, and what ends it. The case with no idle cycle is not fixed,
       because a write-back there would delay a decision, and it is listed
       as open (``filter_full_cache_held``).
     - ``+test=filter``, whose change of words after a gap drops 219
       updates in its last 1,000 cycles before the fix and none after. The
       switch with all 8 entries dirty and no gap is not reproduced.
   * - F3
     - The port budget gave about one update per word between two of its
       reads, where 368 updates per 1,000 cycles give 0.37, and bounded the
       kept updates by the free cycles, where landings in cached entries
       and two slot updates for each write-back allow about 73 per 1,000
       cycles.
     - medium
     - The specification derives the bound from landings plus two updates
       for each free cycle, and gives the measured 34 per 1,000 cycles with
       its run.
     - ``+test=filter`` (``filter_training_lost_per_kcycle``)
   * - F4
     - The decision took its counter in cycle 2 by the specification, but
       the RTL registers a cached counter in cycle 1, so an update of the
       entry in the candidate's cycle 1 is not seen while one sent to a
       slot is.
     - low
     - The specification takes a cached or arriving counter in cycle 1 and
       only a word read from the macro in cycle 2, as the RTL does.
     - none. The RTL is unchanged, and the interface leaves an update
       triggered in the candidate's transfer cycle or later open.
   * - F5
     - "Training loss" lost an update only when its word was neither cached
       nor arriving, and the ports document added "nor being read", where
       the RTL also drops an update of a word that arrives but is not
       placed. Port access 4 skipped a word that arrives without saying
       what is read instead.
     - low
     - Both documents lose an update only when its word is neither cached
       nor placed in that cycle and both slots are taken. Port access 4
       reads the word of the oldest slot whose word does not arrive.
     - ``+test=filter`` ("updates dropped while decisions fill the port")

Training turns (release 1.2)
============================

The training turns of release 1.2, made as a functional ECO, changed the
filter's port schedule, so the changed Filter Scheme had the same review
before the patch was written. The reviewer worked the cases by hand against
the specification and the release RTL, and ran a small model of the
specification's rules, which is not the RTL, with random update traffic of
its own. The table below gives its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A first turn whose entry takes an update in the turn cycle is not
       freed, and if no other entry is free the oldest held update waits
       for the next first turn. Nothing limits how often this happens. In
       the model a down update waited 22 cycles, and the interface gave 17
       with no exception.
     - high
     - None in the design. A hard bound needs a register of about 40 flops
       that holds the word read for the slot until a third turn writes it,
       or a write pointer apart from the rotation pointer, more logic than
       the ECO adds. Both documents state 17 cycles plus 8 for each
       deferring turn, and the deferral is listed as open
       (``filter_update_wait_deferred``).
     - probe build of ``+test=filter`` (``filter_update_wait_max``, deferring
       turns counted)
   * - T2
     - Both bounds counted from the first cycle in which training waits, so
       an entry made dirty 100 cycles into a long wait could exceed "63".
     - medium
     - Each bound counts from the cycle in which its entry became dirty or
       its update entered a slot.
     - probe build of ``+test=filter``, which measures each wait from its
       own start
   * - T3
     - A first turn freed the entry at the turn pointer even with no update
       waiting, so with 8 workload words it evicted a word, and a later
       candidate on it was decided with 2.
     - medium
     - A first turn frees its entry only while a slot holds an update.
     - ``+test=workload`` (``workload_decided_without_counter`` 0, no update
       lost)
   * - T4
     - "When it reaches 7" could make a first turn in a cycle in which
       training no longer waits.
     - medium
     - The specification takes the first reading: a cycle in which the
       count stands at 7 is a first turn, also when training no longer
       waits. Gating the turn with the wait missed setup by 110 ps at SS
       on the ECO's layout, since the clean bits then run through the
       turn into the macro's write data. Such a turn writes and reads
       nothing and frees no entry, and costs a missing candidate its
       counter.
     - ``+test=filter``, probe build
   * - T5
     - A second turn after a first turn that read the only waiting word has
       nothing to do, but still takes a missing candidate's counter.
     - low
     - A second turn follows only when an update is left waiting: slot 1
       holds one, or slot 0 does while the first turn writes back.
     - ``+test=filter`` (``filter_decided_without_counter_per_kcycle``)
   * - T6
     - The reset of the turn state was not given, and the turn pointer
       would otherwise stay unknown.
     - medium
     - A clk_l2 reset clears the wait count and the second-turn bit and sets
       the turn pointer to entry 0, as the RTL patch does.
     - four-state simulation of the ECO's netlist, ``+test=reset_l2``
   * - T7
     - The port budget referred to a table that had been deleted, and the
       new figures had no name.
     - medium
     - The budget table is back with the ECO's figures, and section 7.3
       names them.
     - ``+test=filter``, ``+test=workload``
   * - T8
     - The ports document gave no outcome for a candidate that meets a
       training turn.
     - medium
     - A row in "Requests that meet": decided with its counter or with 2,
       counted by count 20, which never exceeds count 0.
     - ``+test=filter`` (counts 1, 20 and 21)
   * - T9
     - "Training loss" said that the loss stops growing after a switch of
       words with every entry dirty. It grows at the update rate less one
       update in 8 cycles until the updates follow the candidates.
     - low
     - The text gives that rate and what ends the state.
     - ``+test=filter`` (``filter_switch_lost_late``)
   * - T10
     - The wait count does not clear while the block's root clock gate is
       closed, so after an idle time the first turn can come early.
     - low
     - None. An early turn only shortens the waits, and the text says so.
     - none
   * - T11
     - A worked case said that a hitting candidate's free cycle writes an
       entry back, which no longer holds in a turn.
     - low
     - The case now says "outside a turn".
     - none

The reviewer's other cases passed: the sums behind 63 and 17 and the flop
count, the port share, slot 0 served by the second cycle after a first turn,
no counter value lost by freeing, the invariants between slots and entries,
an up and a down that cancel on the freed word, a hit or an arrival in a
turn, the spread rate of about 2 decisions in 8 with the value 2, the
initialization sweep, a clk_l2 reset and a pclk reset alone in mid-stream,
probes and thresholds at a turn, and the counters' relations.

Area and power recovery (release 1.3)
=====================================

Release 1.3 lays the block out again with the training turns in its RTL, and
recovers area and power. Its plan covered the causes found, a hold margin for
each class of end, the spare cells and a check of the capture mode. The plan
was reviewed before the first full layout of the release by a reviewer with no
part in it, who worked cases through it: the commonest ends first, then hold
at FF with every macro early and late, scan shift and capture. The reviewer
read the plan and the flow scripts and ran no layout, so a figure given as
"about" is the reviewer's arithmetic. The other figures come from the release
run of release 1.2 and from the measurements and trial layouts in the run
record "Area and Power Recovery". The table below gives the faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Release 1.2's worst setup path at SS, +31.9 ps, runs from
       ``turn_pointer[1]`` into the filter macro's write data, so setup into
       that macro is not ample as the plan assumed. The filter macro was
       clocked 15.9 ps early in release 1.2 (run record "Port Register
       Skew"), and the plan's common aim of 20 ps early leaves about
       27.8 ps, or 7.8 ps at the 40 ps that the specification allows.
     - high
     - The filter macro is aimed at the registers' mean. The data and tag
       macros keep the aim of 20 ps ahead of the mean.
     - sign-off slack, func at SS, release run of release 1.3
   * - L2
     - The plan's trial read 5.25 mW against the goal of 4.8386 mW,
       0.41 mW over and 0.16 mW more than release 1.2. Removing 1,670 hold
       cells saves about 0.025 mW, and no other change in the plan had a
       measured effect on power.
     - high
     - The trial's power was split by class of cell. Leakage had risen from
       0.35 to 0.49 mW with the SLVT and LVT cells that repair adds, so the
       routed block now takes the next higher threshold on each cell off the
       clock network with 60 ps of setup slack, kept only where every path
       through it keeps 45 ps. On a trial this moved 1,976 cells from SLVT to
       LVT and 5,647 from LVT to RVT, and leakage fell to 0.24 mW. Leaf clock
       buffers and clock gates are resized (L3), and the macro hold margin is
       lower (L7).
     - sign-off power and the goal ``standard_cell_power_mw``
   * - L3
     - Release 1.2's clock slew at TT was 56.9 ps against the limit of
       60 ps, while the flow times only SS and FF. Smaller tree buffers raise
       leaf slew or add buffers, and a longer insertion delay costs hold at
       links between leaves through the derate, about 3 ps for 30 ps more at
       FF.
     - high
     - Only leaf buffers with at most 11 sinks and clock gates are resized,
       never the trunk. Each takes the least leaky, smallest cell that keeps
       its sinks' slew within 60 ps at SS (about 40 ps at TT) and moves no
       sink's arrival by more than 2 ps.
     - sign-off clocks (clock slew at TT, port register skew), release run
       of release 1.3
   * - L4
     - The ECO round mended ends below +5 ps on the router's extraction,
       while the largest gap to sign-off was 6.7 ps at scan links and 6.4 ps
       at other register inputs. A scan link left at +5.5 ps then reads
       -1.2 ps at sign-off.
     - medium
     - The ECO round reads parasitics extracted from the routed DEF with the
       platform's rules and vias' resistance, as the hand-off SPEF is
       extracted, and its SPEF equals sign-off's. Its aim of 2 ps covers the
       timer difference of at most 2.1 ps.
     - sign-off slack, hold at FF, release run of release 1.3
   * - L5
     - A hold-only repair kept 20 ps of setup on the flow's view, which
       protects release 1.2's +31.9 ps only where the flow reads setup at
       least 12 ps worse than sign-off. On the ECO round's extracted wires a
       hold cell can leave a path at about 23 ps, and the round's setup
       repair aimed at 0 ps. The plan's trial ended at +28.4 ps.
     - medium
     - Hold-only repairs at the clock tree step keep 35 ps of setup. The ECO
       round times sign-off's extraction (L4), aims its setup repair at
       35 ps and runs it again after the last hold repair. Threshold recovery keeps 45 ps on every
       path through a changed cell, because a floor of 25 ps left sign-off
       setup at +18.4 ps on a trial.
     - sign-off slack, func at SS, against release 1.2's +31.9 ps, release
       run of release 1.3
   * - L6
     - The plan's trial left 60 hold cells under the target of 2,400 and 26
       standard cells under 54,600, and every change after it adds cells.
       One more hold cell on 4% of the 1,514 macro inputs, or 27 more tree or
       repair buffers, fails a target.
     - medium
     - A trial with the full settings ran before the release layout and gave
       2,161 hold cells and 54,285 standard cells. The release layout's
       counts are checked against both bounds.
     - own check cell_classes (make checks)
   * - L7
     - The extra hold uncertainty at the macro clock pins reaches all 1,514
       macro inputs, while the gap had been measured only at the 1,024 data
       macro write-data inputs. At the ECO round the margin of 15 ps lay
       6.9 ps over the largest gap of 8.1 ps, so ends between the two got
       cells that sign-off does not need.
     - low
     - The tag and filter inputs were measured too, with the placement
       estimate 4.9 ps optimistic at the median and 9.6 ps at 90%. The
       margin at the clock tree step and global routing is 6 ps, the data
       macros' median, in place of 15 ps. The ECO round, on sign-off's
       parasitics, aims at 2 ps at every end.
     - sign-off slack, hold at FF, macro input hold cells in own check
       cell_classes (make checks)
   * - L8
     - Placement wires read fill data inputs 4.2 ps pessimistic at the
       median, so the clock tree step's repair to 0 ps mended ends that meet
       hold at sign-off (589 fill cells on the plan's trial against 507 in
       release 1.2). The plan said that no end is padded, while its own case on
       ``fill_id[4]`` had hold cells that delayed another load of that net by
       56 ps.
     - low
     - The fill data inputs' minimum input delay is taken 4 ps later at the
       clock tree step and global routing, and global routing mends only
       ends that miss by more than 5 ps. The plan now says that hold
       repair mends only ends that miss its aim, but that a cell added on a
       shared net delays every load of that net.
     - sign-off slack, hold at FF, fill data hold cells in own check
       cell_classes (make checks)
   * - L9
     - The clock tree step printed each macro's clock offset and went on.
       The same aim and feed left the tags 4.1 to 52.5 ps late at sign-off in
       release 1.1 (run record "Port Register Skew"), and a repeat at about
       30 ps at SS needs about one more hold cell at each of the 416 tag
       inputs, over the 60 hold cells to spare.
     - medium
     - The clock tree step fails when a macro lies outside -40 to +5 ps of
       the registers' mean at SS. The late tags came from a BUFx4f copy that
       drove a tag's two 25 fF clock pins at 145 ps slew, so the macro clock
       buffers are sized from BUFx4f to BUFx16f for the aim and then kept.
       The offsets at sign-off are in the run record "Area and Power
       Recovery".
     - the clock tree step, sign-off clocks, release run of release 1.3
   * - L10
     - The spare ICGx1 of the filter group would drive the ten age flops of
       the T1 fix at about 62 ps slew at TT, over the limit of 60 ps. The
       group's BUFx2 cells would add a stage that the balanced tree lacks,
       and the fix did not give its clock source.
     - medium
     - The filter group holds an ICGx3 in place of the ICGx1 and two
       BUFx4f, 75 cells of the 419 spares. The T1 fix itself, its clock
       source and its timing at TT belong to its own ECO. In the release
       layout the clock tree step left that clock gate an ICGx1, since the
       spare gates carry no dont_touch, so the fix must split its flops over
       the two BUFx4f; this stays open (``signoff/pending``).
     - spare cell count of the release run of release 1.3
   * - L11
     - The scan reorder counts a lead of 10 ps as free, but a link between a
       flop on the free branch and one on a gated branch splits at the clock
       root, where the derate costs about 13.6 ps at FF, 3.6 ps more than a
       link within one leaf. Such links become hold ends that need cells.
     - low
     - None. The scan-link hold cells of the release layout are counted and
       listed.
     - own check cell_classes (make checks)

The reviewer's other cases held against the plan: the data macros' write-data
inputs through the clock tree step, global routing and the ECO round, the fill
data inputs at the ECO round, hold cells resized by the slew repair of global
routing, macros 40 ps early with hold from their outputs at FF, tags 53 ps late
with setup through the hit decision, and ``fill_id[4]`` at the clock tree step.
Scan shift, capture and the coverage of the capture proof, the spare cells at
sign-off, the sums behind the spare groups, the hold-cell counts and the power
goal, idle power and the hand-off SDC views also passed.
