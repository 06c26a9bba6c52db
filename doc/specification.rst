===========================
Tours-IPB Specification
===========================

.. sectnum::
   :suffix: .

Tours-IPB is the L2-side instruction prefetch buffer of one server core, with
one instance for each core. Prefetched instruction lines land in an 8 KiB,
4-way, 32-set buffer instead of the L1I. A demand miss from the L1I that hits
the buffer promotes the line to the L1I on its first use and writes it to the
inclusive L2 at normal insertion priority. A line evicted before any use
cascades into the L2 at low insertion priority. A filter of 2-bit counters,
indexed by the PC that triggered each prefetch, drops candidates whose PC has
produced unused prefetches.

The block is implemented flat, as one level with top module ``tours_ipb``, on
ASAP7 with the metal stack cut to M1 to M7, at 850 MHz. It holds nine SRAM
macros and about 52,000 cells after placement, which the clock tree and hold
repair take to about 54,600 in release 1.4 (section 11.1), besides 419 spare
cells. The ports, registers, counters and every rule that is visible at them
are given in the document "Tours-IPB Ports and Registers".

The RTL was frozen at commit ``32694cf``. A later change to it needs a reason
from a sign-off report, a review or a failing test. The table below lists the
changes since then and the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Commit
     - Change and reason
   * - ``2c3e8ab``
     - credit claims, for finding C1 of "Tours-IPB Design Review"
   * - ``64b5da2``
     - line invalidation from the L2 (rule 12 of "Arbitration and
       Ordering"), because a stale line could otherwise be cascaded into the
       L2 after a store
   * - ``e4eec5c``
     - a low-priority line leaves whenever two credits are in hand, for the
       inclusion run, whose victims were held off an idle cascade port
       (section 7.2)
   * - ``93726cc``, ``197e962``
     - the wide port registers, the event counters and the line flags are
       held inverted. The kit's flops have an inverting output only, and the
       inverters at flop outputs and into flop D of the placed block fell
       from 6,238 to 3,308 (run record "Cell Classes and OPT_ENTRIES")
   * - ``25a0f78``
     - a fourth cascade slot, for the inclusion run, in which promotions and
       victims left the cascade port idle in one cycle of about 18 (section
       7.2)
   * - ``97d1cdd``
     - a victim that fails parity at the head of the cascade buffer frees its
       slot in its arrival cycle, for case K1 of "Tours-IPB Design Review"
   * - ``6c6d665``
     - the filter decides every candidate, one per cycle, ahead of the
       allocation queue, with a write-back cache of filter words (section 6),
       because the filter run decided 491 candidates per 1,000 cycles against
       the goal of 1,000
   * - ``bde17eb``
     - a line invalidation's tag read checks tag parity, and drops and counts
       every bad valid way of its set, because a bad tag of the invalidated
       line was left valid and uncounted (parity run)
   * - ``988c5f0``, ``75ea014``
     - an up and a down update of one counter in one cycle cancel, and the
       filter's write-back starts at the rotation pointer, for cases F1 and
       F2 of "Tours-IPB Design Review"
   * - ECO patch of release 1.2
     - training turns in the filter and counter 20 (section 6.4), made as a
       functional ECO on the routed block of release 1.1 with ``rtl/`` left
       as released, because with every word cache entry dirty and every
       candidate missing the cache no entry was written back and the loss
       of updates had no bound
   * - release 1.3 (``13c46e6``)
     - the patch of release 1.2's functional ECO, the training turns in the
       filter and counter 20 (section 6.4), is now part of ``rtl/``, so
       ``rtl/`` holds release 1.2's function. Release 1.3 lays the
       block out again from ``rtl/`` to recover area and power, and a layout
       is made from ``rtl/`` alone.
   * - ``f04030e``
     - a candidate dropped in the allocation queue frees its slot in the
       cycle of the drop (section 4), because a dropped candidate behind the
       head held its place and later candidates were dropped for lack of
       room. The crossing's acknowledges hold through a clk_l2 reset
       (section 8), because a reset too short for pclk to see captured the
       last configuration transfer again, repeating its commands, and loaded
       the counter snapshot again while pclk read it.
   * - ``e3ff246``
     - a lookup that meets several candidates of its line trains only the
       oldest one's counter (section 6), because the OR of their filter
       indices trained the counter of an unrelated PC.


Design Overview
===============

Candidates from the prefetcher enter on the west edge. Each is filtered by its
trigger PC, one in every cycle, and one that passes is checked against the
lines present, the outstanding prefetches and the candidates in flight. A
candidate that is not a duplicate claims an entry of the outstanding-prefetch
table, reserves a way of its set, and sends a prefetch request to the L2. The fill returns on the south edge and is written into the
data banks, with parity generated for each doubleword.

Demand lookups arrive from the L1I on the north edge. A lookup reads the four
tags of its set and answers hit or miss in lookup order. A hit reads the line
from its bank, checks its parity, and places it in the promotion queue, which
requests the L1I fill port, and in the cascade queue at normal priority, so
that the L2 keeps inclusion. When an allocation evicts a line that was never
used, the line is read into the cascade queue at low priority and its filter
counter is trained down. A line's first promotion trains its counter up.

The table below gives the block's main parameters.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Buffer
     - 8 KiB, 4 ways, 32 sets, 64-byte lines
   * - Outstanding prefetches (``OPT_ENTRIES``)
     - 24, since it places the block nearest 50,000 cells (section 11.1)
   * - Filter
     - 4,096 2-bit counters
   * - Cascade credits (``CASC_CREDITS``)
     - 8
   * - Clocks
     - ``clk_l2`` 850 MHz, ``pclk`` 100 MHz, asynchronous
   * - Latency
     - lookup to hit or miss at most 4 cycles, lookup to promoted line at
       most 6 cycles


Units
=====

Every unit below is in the RTL at full size from the first synthesis, one
module per file. SRAMs, clock gates and synchronizers sit behind wrapper
modules.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Contents
   * - Candidate pipeline
     - input register, PC hash to a 12-bit filter index, decision stage with
       threshold compare and probe counter, duplicate check, 4-entry
       allocation queue
   * - Filter
     - the filter macro, the initialization sweep, an 8-word write-back
       cache and 2 slots for updates of words not cached
   * - Outstanding-prefetch table
     - ``OPT_ENTRIES`` entries of line address, way, filter index and state.
       It compares the candidate and demand addresses with every entry each
       cycle, and issues ``preq_``.
   * - Tag array
     - four tag macros, and per-line valid, pending, referenced and pinned
       bits, filter index and per-set round-robin pointer in flops
   * - Data array
     - four data macros in two way-pairs
   * - Demand pipeline
     - lookup register, tag compare, hit decision, response queue, and the
       sequencer of line invalidations from the L2
   * - Fill pipeline
     - two-entry 512-bit fill buffer, parity generation, bank write, tag
       update
   * - Promotion and cascade queues
     - promotion buffer of 6 lines behind the output register (request and
       grant), 4 cascade slots for victims, credit claims and slot
       reservation, data-bank arbitration
   * - APB registers
     - control, threshold, probe rate, commands, status, counter snapshot, and
       the crossing to and from clk_l2
   * - Clock and reset
     - root clock gate and idle detector, local clock gates, reset
       synchronizers


Memories
========

Macros
------

The nine macros are listed in the table below with their sizes from the kit's
LEF views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 22 30

   * - Use
     - Macro
     - Count
     - Size (um)
     - Address
   * - line data
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - ``{way[0], set}``
   * - tags
     - ``fakeregfile_32x46``
     - 4
     - 6.08 x 16.80
     - ``set``, one macro per way
   * - filter
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.00
     - ``index[11:4]``

Together they take 6,224.4 + 408.6 + 351.1 = 6,984 um2. The macros have one
port each, except the tag register files, which have one read port and one
bit-masked write port. A read returns data in the cycle after the address is
sampled, and a read of a word being written returns the old word. Their
Liberty views are typical-only, so every macro path is an estimate until the
memories have real views.

Data array
----------

Way-pair 0 holds ways 0 and 1, and way-pair 1 holds ways 2 and 3. Each way-pair
has a low-half macro (bits 255 to 0) and a high-half macro (bits 511 to 256),
named P0lo, P0hi, P1lo and P1hi. A line of way w in set s is at address
``{w[0], s}`` of the two macros of its way-pair. A promotion read in one
way-pair and a fill write in the other use different banks and proceed in the
same cycle.

Tag word
--------

Each tag macro word holds one line of its way. The 46-bit word is laid out as
the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Written
   * - 34:0
     - tag, ``paddr[45:11]``
     - at allocation
   * - 35
     - tag parity, XOR of bits 34:0
     - at allocation, and inverted at the fill when tag injection is armed
   * - 43:36
     - data parity, bit 36+i is the XOR of doubleword i
     - at the fill, with bit 36 inverted when data injection is armed
   * - 45:44
     - spare, written 0
     - at allocation

The allocation and the fill each write their own fields by a masked write. A
lookup compares bits 35:0 with the lookup's tag and its parity, so a single
flipped bit never matches.

The valid, pending, referenced and pinned bits live in flops, so that a reset
clears them at once and a hit marks its line referenced in the cycle of its
hit decision. The 12-bit filter index of each of the 128 lines also lives in
flops, because it does not fit the tag word.

Filter word
-----------

The filter macro holds 256 words of 16 counters. Counter ``index[3:0]`` of
word ``index[11:4]`` occupies bits ``2*index[3:0]+1`` to ``2*index[3:0]``. The
index is the XOR fold of the trigger PC given in "Tours-IPB Ports and
Registers", section 4.1.


Pipelines and Latency
=====================

Cycle 0 is the cycle of the handshake at the port. The table below gives the
work of each cycle. The latency limits are 4 cycles to hit or miss and 6
cycles to the promoted line, with ``dmd_rsp_ready`` and ``prom_grant`` held high
and credits returned within 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Cycle
     - Demand lookup
     - Candidate
     - Fill
   * - 0
     - handshake, address registered
     - handshake, registered
     - handshake, 512 bits registered
   * - 1
     - tag read of all ways, table compare
     - filter word from the cache, or macro read
     - table entry read, bank write, tag update, parity, entry freed
   * - 2
     - tag compare, hit way, line marked referenced and pinned
     - filter decision, table and pipeline compare, into the allocation
       queue or dropped
     -
   * - 3
     - ``dmd_rsp_valid``, bank read on a hit
     -
     -
   * - 4
     - data out, way-pair select, line register
     -
     -
   * - 5
     - parity check, promotion and cascade buffers
     -
     -
   * - 6
     - ``prom_valid`` and ``casc_valid`` at the latest
     -
     -

The hit response leaves one cycle inside its limit, and the promotion meets
its limit exactly.

Every candidate in the allocation queue has passed the filter. Each reads the
four tags of its set, oldest first, when the tag read port is free, and is
dropped if its line is present. Only the queue head allocates, so the tags it
has read stay true while it waits. The four entries stay in fixed slots, and
an age matrix of six flops, one for each pair of slots, gives their order. A
new candidate takes the lowest free slot and is the youngest. A candidate
dropped by a lookup, at its tag read or for lack of room at the head frees its
slot in the cycle of the drop, wherever it stands, and that slot can take the
candidate decided in the same cycle. The queue is therefore full only while
four candidates still wait in it, and the head and the tag read take the
oldest, so requests leave in candidate order. It claims a free table entry, at the latest
in the cycle after a fill frees one, so that an entry lives for the fill round
trip plus at most 2 cycles. At the claim it
chooses a victim from the per-line flops, writes the new tag with the pending
bit, and sends ``preq_``. An unreferenced valid victim is read from its bank
into the cascade buffer at low priority, with the tag already read for its
address, and its counter trains down.


Arbitration and Ordering
========================

Each shared resource serves its users in the fixed order of the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Resource
     - Order
   * - Tag read port
     - demand lookup, then allocation
   * - Tag write port of one way
     - fill, then allocation. An allocation also leaves the way whose write
       port the fill at the head of the fill buffer holds.
   * - Data bank of one way-pair
     - promotion read, fill write, victim read. At most one read happens in a
       cycle across both way-pairs, since each half has one read register.
       A victim read yields to the way-pair of the fill at the head of the
       fill buffer, unless that fill waits for this victim read. A victim read
       that has waited 8 cycles holds ``dmd_ready`` low until it has been
       made.
   * - Filter port
     - decision read, then write-back of a dirty cached word, then read for
       a waiting update (section 6.3)
   * - Cascade port
     - normal-priority lines ahead of low-priority lines. A low-priority line
       leaves in a cycle without a normal-priority copy while the credits in
       hand, counting one registered at the pin in that cycle, are at least 2.
       A low-priority line at the head of the cascade buffer holds
       ``dmd_ready`` low until it leaves once 8 cycles have passed since it
       arrived in the buffer. Its age counts from that arrival, not from
       reaching the head.

The rules below keep the state consistent. What each rule shows at the ports
is stated in "Tours-IPB Ports and Registers", sections 4 to 6.

1. A promoted line's normal-priority copy enters the cascade output register
   when the line is next to enter the promotion output register and a credit
   is in hand, normally in cycle 5 from the line register. While
   ``prom_grant`` is low, only the line in the promotion output register and
   the one behind it have sent their copies. The promotion enters its output register in the same cycle as its copy or
   later, so the copy never leaves after its promotion and the L2 holds every
   line that the L1I holds.
2. A lookup is accepted only when a promotion slot, a response slot and a
   credit claim can be reserved for it, counting the lookups in flight, so a
   hit never waits for buffer space. The block has 7 promotion slots (the
   output register and 6 buffer entries) and 4 response slots. A promotion slot
   is held until the miss decision or until the promotion transfer. A claim is
   held until the miss decision or until the copy enters the cascade output
   register, and may count a credit that is still out at the L2. A line that
   fails its parity check has no copy and keeps its claim until it enters the
   promotion output register, and so does a line whose copy a line invalidation
   cancels. At most 6 claims are held, one for each buffer entry, because a
   line whose copy waits for a credit cannot enter the promotion output
   register. ``prom_valid`` for a lookup is raised only after its response has
   been taken.
3. A line is pinned from its hit decision or victim choice until its bank read
   and parity check are complete, so it is never chosen as a victim or
   overwritten meanwhile.
4. A fill waits until the victim read of its way has completed. An
   unreferenced valid victim is chosen only when a cascade-buffer slot can be
   reserved for it, so its read always has a place and ``fill_ready`` never
   depends on credits.
5. A lookup that matches an outstanding entry answers miss and marks the entry,
   so its fill is not installed, and the counter trains up. A lookup that
   matches a candidate not yet allocated drops it and trains up.
6. A line is present when its tag matches on a valid or a pending way. Only one
   allocation for a set is in flight until its tag write has landed, so a
   lookup never matches two ways.
7. A tag read in the cycle of a tag write to the same set and way takes the
   written bits, and the per-line flops are sampled in the cycle in which the
   read data returns, with those bits. A claim in the read cycle therefore
   shows its way pending, never the new tag on the old line's valid bit. The
   victim choice excludes a way that a lookup in flight has matched, and a
   lookup whose way was claimed between its read and its decision answers miss.
8. A stray fill is accepted, discarded without any write and counted. A fill
   is stray unless its entry is waiting at the fill's transfer and is still
   waiting when the fill is handled.
9. Every candidate is decided by the filter before the duplicate check and
   the allocation queue. A candidate that passes and finds the allocation
   queue full, or every way of its set pending or pinned, is dropped and
   counted apart from the filter's drops.
10. Tag parity is checked on every lookup, allocation and line invalidation
    read, and data parity on every promotion and victim read. A bad line is
    invalidated and counted, and is never cascaded.
11. ``INVALIDATE_ALL`` clears every line and marks every outstanding entry, so
    its fill is discarded.
12. A line invalidation from the L2 stops new lookups, fills and allocations,
    and waits until the lookups, bank reads and fills in flight are done. It
    then looks its line up through the demand lookup's tag read and table
    compare, clears a valid way and marks an outstanding entry. The same read
    clears every valid way of the set with bad tag parity, as a lookup does.
    A promoted line whose normal-priority copy has not left is marked with
    ``prom_err`` and loses its copy, and a victim of the line that has not
    left is discarded. Only then is the invalidation's transfer completed, so
    the L2 never receives the old line after it has acknowledged a store.


Filter Scheme
=============

The filter follows the PC-based pollution filter of "A Hardware-based Cache
Pollution Filtering Mechanism for Aggressive Prefetches" (ICPP 2003, slides 12
and 13). A history table of 2-bit saturating counters, indexed by a hash of the
PC of the instruction that triggered each prefetch, decides whether a new
prefetch is issued. A prefetched line that is referenced before it is evicted
trains its counter up, and one evicted unreferenced trains it down. Tracking
the triggering PC rather than the prefetch address lets a smaller table serve
with less aliasing.

The buffer applies the scheme with these changes.

* Every line in the buffer is a prefetch, so no prefetch bit is kept. The
  per-line referenced bit tells a used line from an unused one.
* The counter is trained up on a line's first promotion, and also when a
  demand lookup meets an outstanding prefetch or a candidate for its line,
  since such a prefetch was useful but late. Such a lookup trains one
  counter, that of the entry it marks first or else that of the oldest
  candidate it meets.
* A candidate passes when its counter is at least ``THRESHOLD`` (2 at reset).
  Counters start at 2.
* A counter below the threshold would never rise again, because its candidates
  are never prefetched. One in 2^m candidates that fail the threshold
  therefore passes as a counted probe (m = ``PROBE``, 4 at reset).

The scheme below replaced the queue-head filter read of the frozen RTL in
commit ``6c6d665``, because the filter run decided only 491 candidates per
1,000 cycles against the requirement of one candidate filtered per cycle.
It is a design change, and its review is answered by cases F1 to F5 of
"Tours-IPB Design Review". Release 1.2 adds training turns (section 6.4),
made as a functional ECO on the routed block of release 1.1, because with
every cache entry dirty and every candidate missing the cache no entry was
ever written back and the loss of updates had no bound. Its review is
answered by cases T1 onward of "Tours-IPB Design Review".

Decision
--------

Every accepted candidate is decided by the filter, one in each cycle, ahead
of the duplicate check and the allocation queue. In cycle 1 the candidate's
filter word is looked up in a word cache held in flops. A counter found in
the cache, or in a word arriving from the macro in that cycle, is taken in
cycle 1. A word found in neither is read from the macro, and its counter is
taken in cycle 2 with any waiting update of that word applied. The counter
is compared with ``THRESHOLD`` in cycle 2. An update of a cached entry in
the candidate's cycle 1 is therefore not seen, while one sent to a slot in
that cycle is applied to the word read for the candidate.

In a training turn (section 6.4) the port belongs to training. A candidate
whose cycle 1 is a turn and whose word is neither cached nor arriving makes
no read. It is decided with the counter value 2, the value after
initialization, and is counted as decided without its counter (counter 20).
The threshold compare and the probe path then treat it like any other
candidate, so it passes at ``THRESHOLD`` 2 or less. A candidate whose word
is cached or arriving in a turn is decided as usual.

A candidate that fails is dropped and counted as filtered, unless it passes
as a probe. A candidate that passes is counted as passed, and is then
dropped as a duplicate, dropped for lack of room, or placed in the
allocation queue. Counters 1 and 21 of "Tours-IPB Ports and Registers"
therefore add up to the candidates accepted.

Word cache and update slots
---------------------------

The filter holds the state of the table below beside the macro, 383 flops in
all.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - State
     - Contents
   * - Word cache
     - 8 entries, each with a valid and a dirty bit, the word number
       ``index[11:4]`` and the word's 16 counters
   * - Update slots
     - 2 entries, each with a valid bit, the 12-bit counter index and the
       direction of one update, kept in the order of arrival
   * - Read register
     - the word number of the macro read made in the last cycle, and whether
       one was made
   * - Rotation pointer
     - the entry after the one last filled
   * - Turn state
     - the 3-bit wait count, the 3-bit turn pointer, and whether the cycle is
       a second turn

The cache and the slots follow the rules below.

1. A word read from the macro, for a decision or for a waiting update, is
   placed in the cache when an entry is free. An entry is free when it is
   invalid, or clean and untouched by an update in that cycle. The free
   entry is taken from the rotation pointer on, so that a new set of words
   replaces the old one. A word read when no entry is free serves that cycle
   only.
2. A word arrives in the cycle after its read. A candidate whose word arrives
   in its cycle 1 takes its counter from the arriving word and makes no read,
   so a word is never read while it is arriving, and a word placed in the
   cache is never also read from the macro.
3. An up and a down update of the same counter in the same cycle cancel
   before anything else, so neither changes the counter, takes a slot or is
   dropped. An update of a cached word changes the counter in its entry,
   which becomes dirty. An update of the word placed in that cycle is applied
   to the placed word. An update of any other word waits in a slot, or is
   dropped and counted if both slots are taken. When a single slot is free
   for two updates of one cycle, the up takes it and the down is dropped.
4. When a word arrives, the waiting updates of that word are applied to it in
   the order of arrival, for the decision and for the entry. If the word is
   placed, those slots are freed and the entry is dirty. Otherwise the slots
   wait for the next read of the word.
5. A dirty entry is never replaced. It becomes clean when it is written back,
   unless an update changes it in the cycle of the write.
6. A first turn while a slot holds an update frees the entry at the turn
   pointer. The entry is invalid from the next cycle, unless an update
   changes it or a word is placed in it in the turn cycle. A dirty entry is
   written back in that cycle before it is freed.

A word held in a slot never has an entry, and an entry's word is never held
in a slot.

Port schedule
-------------

The macro has one port, with a read returning its word in the next cycle. In
each cycle the port does at most one access, chosen in the order below.

1. Sweep write, during initialization only.
2. Decision read, for a candidate in cycle 1 whose word is neither cached nor
   arriving, except in a turn.
3. Write-back of the first dirty entry from the rotation pointer on. In a
   first turn only the entry at the turn pointer is written back, and in a
   second turn none.
4. Read of the word of the oldest waiting update whose word does not arrive
   in this cycle. When the oldest slot's word arrives, the next slot's word
   is read instead, if that slot holds an update.

A cycle that no decision read takes is free for the last two accesses. It
has no candidate in cycle 1, or its candidate's word is cached or arriving,
or it is a turn. Write-backs start at the rotation pointer because new words
are placed from it on. A fixed lowest-index choice would clean the same
entry in every free cycle while new words refill it.

Training turns
--------------

Training waits in a cycle when an entry is dirty or a slot holds an update.
The wait count rises by one in each such cycle and clears in any other
cycle. A cycle in which the count stands at 7 (``TURN_WAIT``) is a first
turn, also when training no longer waits in it, and the count clears in it.
Such a turn has nothing to write back or read, and costs only a missing
candidate its counter. Gating the turn with the wait itself put the clean
bits ahead of the write-back choice on the path into the macro's write data,
which missed setup by 110 ps at SS. The cycle after
a first turn is a second turn when an update is left waiting: slot 1 holds
one, or slot 0 holds one and the first turn writes back. The turn pointer
moves to the next entry at every first turn. A clk_l2 reset clears the wait
count and the second-turn bit and sets the turn pointer to entry 0.

A first turn writes back the entry at the turn pointer if it is dirty, and
otherwise the port reads the word of the oldest waiting update. While a
slot holds an update, the first turn also frees that entry (rule 6). A
second turn reads the word of the oldest waiting update whose word does not
arrive, and writes nothing back. The entry freed by the first turn is
invalid when that word arrives, and no other word arrives with it, so the
word is placed and its waiting updates are applied.

The bounds below hold for any candidate traffic. Each counts from the cycle
in which the entry became dirty or the update entered a slot.

* Port share. While training waits, a first turn falls in every 8 cycles,
  so training takes at least one port cycle in 8.
* Dirty entry. The next first turn comes within 7 cycles, and the turn
  pointer visits every entry once in 8 first turns. A dirty entry is
  therefore written back at the latest 7 + 7 x 8 = 63 cycles after it
  became dirty, unless a free cycle has written it back before.
* Waiting update. An update in slot 0 at a first turn in cycle t is applied
  in cycle t + 2 at the latest. Its word is read in the first turn when the
  entry at the turn pointer is clean, and arrives in cycle t + 1, or in the
  second turn, and arrives in cycle t + 2. An update in slot 1 is read in
  the second turn, or moves to slot 0 and is applied at the next first turn,
  in cycle t + 10. An update is therefore applied at the latest 7 + 10 = 17
  cycles after it entered a slot, unless a read of its word applies it
  earlier.

The bound on a waiting update has one exception. A first turn whose entry
takes an update, or a placed word, in the turn cycle leaves the entry valid.
The word read for the oldest slot is then placed only if another entry is
free, and otherwise the update waits for the next first turn, 8 cycles
later. The update that kept the entry is itself kept. Nothing limits how
many first turns in a row meet this, so the 17 cycles are deferred by 8 for
each such turn. A hard bound needs a register that holds the word read for
the slot until a later turn writes it (about 40 flops), which the ECO does
not add. The deferral is listed as an open item
(``filter_update_wait_deferred``).

The testbench, built with its design probes, checks in every cycle that no
dirty entry waits more than 63 cycles and no held update more than 17
cycles plus 8 for each deferring turn, and reports the longest waits
(section 7.3). In the filter run 73 of 1,114 first turns deferred held
updates, the longest dirty time was 63 cycles and the longest held update
17 cycles.

A turn costs a missing candidate its counter. With trigger PCs spread over
all words nearly every candidate misses the cache, so about 2 candidates in 8
are decided with the value 2 while training waits. With trigger PCs on at
most 8 words, every candidate finds its word in the cache, and a first turn
frees no entry while no update waits in a slot, so no turn takes a counter.
The wait count is not cleared while the block's root clock gate is closed,
so after an idle time the first turn can come early. That only shortens the
waits.

Port budget
-----------

Training needs one write for every dirty entry written back, and one read for
every update whose word no decision brings in. Decision reads take every
cycle that is not free, and the turns give training at least 1 cycle in 8,
and 2 in 8 while updates wait. The table below gives the two bounding cases,
measured by the workload and filter runs of the ECO's testbench on the
patched RTL (section 7.3).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Trigger PCs
     - Free cycles and turns per 1,000 cycles
     - Decided with 2 per 1,000 cycles
     - Updates per 1,000 cycles
     - Updates lost per 1,000 cycles
   * - at most 8 words, each placed (``workload``)
     - 1,000
     - 0
     - 358
     - 0
   * - all 256 words, a new word every cycle (``filter``)
     - turns alone, 125 to 250
     - 235
     - 368
     - 225

With at most 8 words, each word is placed at its first read unless every
entry is dirty. A placed word is replaced only by another read, and none is
made while every word hits, so no decision uses the port and every update
lands in a cached entry. With the trigger PCs spread over all 256 words,
each word returns once in 256 candidates, only dirty entries are ever hit,
and the turns carry most of the training. Each pair of turns writes back
one entry and places the word of the oldest waiting update with up to two
updates applied, so the turns keep at most about 2 updates in 8 cycles, 250
per 1,000 cycles, against about 370 generated. The filter run kept 143 of
368 in its stream of 2,800 cycles, and 133 of 373 are kept in steady state
(Training loss, below).

Training loss
-------------

Decisions come first outside turns, and training takes the port cycles that
decisions leave and the turns. An update is lost only when its word is
neither cached nor placed in that cycle and both slots hold updates. Every
lost update is counted (counter 16).

* With trigger PCs on at most 8 words, no update is lost once each word has
  been placed.
* With a candidate in every cycle and trigger PCs on more words than the
  cache holds, training is kept by updates that land in cached entries, by
  slot updates joined to words that are placed, by the free cycles and by
  the turns. The filter run loses 225 of 368 updates per 1,000 cycles,
  against 337 in release 1.1. The loss grows with the stream's length,
  because the first cycles of a stream lose less. Streams of 10,000 and
  20,000 cycles lose 2,394 of 3,758 and 4,795 of 7,490 updates, so the
  10,000 cycles between them lose 240 of 373 updates per 1,000 cycles
  (64%), which is the steady state (filter run with ``+filter_stream`` at
  ``96b2246``, 24 entries).

When all 8 entries are dirty and the candidates move to new words, each
first turn writes back the entry at the turn pointer and frees it, and the
second turn places the word of the oldest waiting update in it, dirty with
that update applied. Every 8 cycles one waiting update is thus served and
one dirty entry written back, and updates beyond that rate and the two
slots are lost. The state ends when the updates follow the candidates to
the new words, or when a first turn finds the slots empty, since its entry
is then written back and left for the new words. In the filter run's switch
to eight new words with every entry dirty, 5 updates were lost
in the first 1,000 cycles and none in the next 1,000, against 377 in that
window on release 1.1 (``filter_switch_lost_late``).

A lost update leaves its counter at the older value, so the filter follows a
PC's usefulness more slowly, but no decision waits for it. The loss of the
filter run is listed as an open item (``filter_training_loss``).

Cases
-----

The cases below show the rules at work. Cycle 0 is the candidate's transfer,
so its cycle 1 makes the lookup and its cycle 2 the decision. An update made
in cycle t is seen by every candidate transferred in cycle t or later. An up
update is made in the first cycle of the ``dmd_rsp_valid`` of its lookup, or
earlier when the response waits. A down update is made in the cycle after its
claim, no later than the first cycle of the ``preq_valid`` of that
allocation.

Training against a decision on one word. Let word W hold counter c at 2 with
``THRESHOLD`` at 3, and let a first hit make an up update of c in cycle t.

* W cached. The entry holds 3 and is dirty from cycle t + 1. A candidate on c
  transferred in cycle t finds the entry in cycle t + 1 and passes. Its
  lookup leaves the port free, so outside a turn the entry is written back in
  that cycle if it is the first dirty entry from the rotation pointer on. A candidate
  transferred in cycle t - 1 took its counter in cycle t, before the update,
  and is filtered.
* W not cached, read in cycle t for a candidate X on c. The update waits in
  a slot. The word arrives in cycle t + 1, the slot is applied, X is decided
  with 3 and passes, and W is placed dirty with 3 if an entry is free.
* W arriving in cycle t. The update is applied to the placed word, so the
  entry holds 3 from cycle t + 1. The candidate decided in cycle t from the
  arriving word, and one whose cycle 1 is t, took 2.
* W arriving in cycle t with no free entry. The update waits in a slot, and
  the next read of W applies it.

An up and a down on one counter. Let c be at 3 with W not cached and both
slots empty, and let a first hit and a victim choice make an up and a down
of c in cycle t. The two cancel, so the next candidate on c is decided with
3 and passes ``THRESHOLD`` 3, and nothing is dropped. Had the down come a
cycle later, c would be 2.

Reset and the initialization sweep. A clk_l2 reset clears the valid and
dirty bits of the entries, the slots, the read register, the wait count and
the second-turn bit, and sets the rotation and turn pointers to entry 0.
The cached words, dirty or not, are dropped without a write, since the sweep
then writes every word to counters of 2 (``0xAAAA_AAAA``), one word
a cycle for 256 cycles. No candidate is accepted before the sweep and the
configuration transfer are complete, and no update is made, so the first
decision reads the macro and finds 2.

A full cache. When all 8 entries are dirty, a word read is placed nowhere.
Decisions on other words read the macro and apply their waiting updates, and
their slots stay taken. Further updates of uncached words fill the two slots
and are then lost. The first free cycle writes back the first dirty entry
from the rotation pointer on, which then takes the next word read. A cycle
without a candidate, or one whose candidate hits a dirty entry, is such a
cycle.

A switch of words with every entry dirty. Let all 8 entries be dirty, both
slots hold updates of words U and V, and let every candidate from cycle t on
miss the cache, so that each cycle outside the turns makes a decision read.
The wait count reaches 7 by cycle t + 7, a first turn. Say the turn pointer
names entry 3. Entry 3 is written back and freed, and the candidate of that
cycle is decided with 2. The cycle after is a second turn, which reads U.
U arrives in the next cycle, is placed in entry 3 with its update applied,
and entry 3 is dirty again. Eight cycles later the next first turn writes
back entry 4 and the second turn reads V. Every 8 cycles one more entry is
written back and one more waiting word is placed, and updates of other
uncached words take the freed slots or are dropped and counted.

The probe path. A candidate that fails the threshold, with ``PF_ENABLE`` at 1
and ``PROBE`` not 0, advances the probe count, and the 2^m-th of them passes
as a probe instead. A probe is counted as a probe (counter 4) and as passed
(counter 21), and then meets the duplicate check and the queue like any other
passing candidate, so it can still be dropped as a duplicate or for lack of
room. Since every candidate is decided, the count includes candidates for
lines already present and candidates that find the queue full, which the
queue-head filter read never counted.


Throughput
==========

Prefetch bandwidth
------------------

An outstanding entry is held for the L3 round trip of 60 cycles plus at most 2
cycles between the fill that frees it and the next claim. The table therefore
bounds the sustained prefetch bandwidth at ``OPT_ENTRIES`` / 62 lines per cycle,
against an ideal of ``OPT_ENTRIES`` / 60. The table below gives both across the
accepted range.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``OPT_ENTRIES``
     - Ideal, lines per cycle
     - Bound, lines per cycle
   * - 16
     - 0.27
     - 0.26
   * - 24
     - 0.40
     - 0.39
   * - 32
     - 0.53
     - 0.52

The bound is 60 / 62 = 0.968 of the ideal, which meets the limit of 0.94 on
the measured efficiency with 0.028 to spare.

Promotions and fills
--------------------

A promotion read and a fill write proceed in the same cycle when they fall in
different way-pairs. Sustained, lookups and allocations share the one tag read
port and fills need earlier allocations, so the rate of two per cycle is shown
over a burst. ``OPT_ENTRIES`` prefetches are issued first, and their fills then
return back to back while demand hits stream to the other way-pair.

A promotion every cycle needs a normal-priority cascade every cycle. A credit
spent in cycle t comes back in cycle t + 4 at the latest, is registered at the
pin in t + 5, and can be spent again in t + 6, so at most 6 credits are away at
once and 8 credits cover the loop. The claim of rule 2 in section 5 therefore
counts a credit that is away as coming back within that loop, and ends when
the copy enters the cascade output register in cycle 5, so about 5 claims are
held at one lookup per cycle, within the limit of 6. If a credit were held from
the lookup's acceptance until it came back, about 12 cycles, 8 credits would
carry only 0.67 promotions per cycle. In the same way, a hit holds a promotion
slot from its acceptance to its transfer in cycle 6, so the block has 7
promotion slots for one promotion per cycle.

Promotions and unreferenced victims share the cascade port, since each
promotion sends a normal-priority copy and each victim a low-priority line.
They also share the bank read, one per cycle. Promotions plus cascaded victims
are therefore bounded by 1,000 per 1,000 cycles, and while victims wait the
promotion rate falls below one per cycle by their share. The port chooses one
line per cycle, so at most 5 credits are away when it chooses, and at least 3
are in hand with the L2 returning credits within 4 cycles. A low-priority line
sent in a cycle without a copy can thus never delay a copy, and the port takes
one whenever it would otherwise be idle. A victim arrives from the bank only in
a cycle without a promoted line, so with credits returned within 4 cycles a
low-priority line never waits at the head of the cascade buffer, and only
victim reads age. A victim that fails its parity check at the head of the
buffer frees its slot in its arrival cycle, so a victim read in the next cycle
is at the head when it arrives and leaves at once.

The inclusion run reaches 997 per 1,000 cycles against that bound, with 952
promotions (commit ``25a0f78``), so the port is full and the promotion rate
is the interface's bound less the victims' share. With 3 cascade slots it
reached 943, because a slot freed by a send is claimed in the next cycle and
read in the one after, so each round of about 18 cycles left one bank cycle
with no slot waiting for its read. The fourth slot covers that cycle, for
about 660 more cells (run record "Promotions While Victims Cascade").

Figures
-------

The testbench prints each figure below as a ``FIGURE`` line. The limits are
those of the sign-off configuration, which takes the decision rate from the
filter run and the others from the workload run (``+test=workload``). The
filter run's figures count one stream of 2,800 cycles with ``cand_valid`` held
high and trigger PCs over all 256 words, from idle to idle. The plusarg
``+filter_stream`` sets another length.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Figure
     - Meaning
     - Limit
   * - ``filter_decisions_per_kcycle``
     - candidates decided by the filter (counters 1 and 21) per 1,000 cycles
       of ``cand_valid`` held high, filter run, trigger PCs over all 256
       words
     - at least 1000
   * - ``promote_fill_per_kcycle``
     - promotions plus fills per 1,000 cycles over the burst
     - at least 2000
   * - ``prefetch_lines_per_kcycle``
     - prefetch requests per 1,000 cycles, 60-cycle fill return, distinct
       candidates
     -
   * - ``outstanding_peak``
     - most prefetches outstanding at once, counted at the ports
     -
   * - efficiency
     - ``prefetch_lines_per_kcycle * 0.06 / outstanding_peak``
     - at least 0.94
   * - ``training_dropped``
     - training updates dropped in the workload run
     - 0 (project target)
   * - ``lookup_hit_cycles``
     - largest lookup-to-response latency
     - at most 4
   * - ``lookup_promote_cycles``
     - largest lookup-to-``prom_valid`` latency of a hit
     - at most 6

The runs also print the figures below, which the filter's budget and the
directed cases of the design review need. The filter and workload figures
count from an idle point before the candidate stream to one after it, per
1,000 cycles of ``cand_valid`` held high. The values are those of the
testbench at commit ``7119e54``, except the inclusion run's figures with
victims, which are those of commit ``25a0f78``, and the filter and turn
figures, which are those of the ECO's testbench on its patched RTL (release
1.2). Release 1.1 gave 369 updates, 337 lost and 381 prefetch lines in the
filter run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 38 16

   * - Figure
     - Run
     - Meaning
     - Value
   * - ``candidates_per_kcycle``
     - workload
     - candidates accepted per 1,000 cycles with ``cand_valid`` held high
     - 1000
   * - ``workload_decisions_per_kcycle``
     - workload
     - candidates decided by the filter, eight trigger PCs on eight words
     - 1000
   * - ``workload_training_updates_per_kcycle``
     - workload
     - training updates generated (counters 14 and 15)
     - 358
   * - ``workload_training_lost_per_kcycle``
     - workload
     - training updates lost (counter 16)
     - 0
   * - ``workload_decided_without_counter``
     - workload
     - candidates decided with the value 2 in a turn (counter 20)
     - 0
   * - ``filter_training_updates_per_kcycle``
     - filter
     - training updates generated, trigger PCs over all 256 words
     - 368
   * - ``filter_training_lost_per_kcycle``
     - filter
     - training updates lost in the same phase
     - 225
   * - ``filter_prefetch_lines_per_kcycle``
     - filter
     - prefetch requests in the same phase
     - 380
   * - ``filter_decided_without_counter_per_kcycle``
     - filter
     - candidates decided with the value 2 in a turn, same phase
     - 235
   * - ``filter_switch_lost_early``
     - filter
     - updates lost in the first 1,000 cycles after a switch to eight new
       words with every entry dirty and both slots held, no gap
     - 5
   * - ``filter_switch_lost_late``
     - filter
     - updates lost in the next 1,000 cycles of the same case (377 on
       release 1.1)
     - 0
   * - ``filter_dirty_wait_max``
     - filter, with probes
     - longest time an entry stayed dirty, checked in every cycle against
       63
     - 63
   * - ``filter_update_wait_max``
     - filter, with probes
     - longest time an update was held in a slot, checked in every cycle
       against 17 plus 8 for each deferring turn
     - 17
   * - ``sustained_promotions_per_kcycle``
     - inclusion
     - promotions per 1,000 cycles with a hit offered every cycle and every
       credit returned exactly 4 cycles after its cascade
     - 1000
   * - ``sustained_promotions_with_victims_per_kcycle``
     - inclusion
     - the same while unreferenced victims are cascaded
     - 952
   * - ``sustained_promotions_and_victims_per_kcycle``
     - inclusion
     - promotions plus low-priority cascades per 1,000 cycles in the same
       window, which is the load of the cascade port (bound 1,000)
     - 997
   * - ``aged_lookup_promote_cycles``
     - inclusion
     - largest lookup-to-``prom_valid`` latency while victim reads have aged
     - 6
   * - ``invalidate_cycles``
     - invalidate
     - largest time from ``fill_inv_valid`` to the transfer of the line
       invalidation
     - 10 (bound 24)

The second figure falls short of one promotion per cycle because victims share
the cascade port and the bank read with promotions (section 7.2). The third
figure is their sum, which meets its bound. At commit ``97d1cdd`` the port
was idle in 3 of the 1,200 cycles of the window (cycles 32, 33 and 104). They
fall in the first rounds, where victims are claimed only as the fills held
back before the window free their entries, so no victim waits for the bank
when the copies stop. No later cycle of the port is idle. The filter run's training loss is listed
as open (section 6.6).


Clocks, Resets and Modes
========================

Clock domains
-------------

The block has the clock domains of the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Domain
     - Source
     - Contents
   * - clk_l2 free branch
     - ``clk_l2`` pin
     - port input registers, the idle detector beside the root gate, the
       receiving synchronizers
   * - clk_l2 gated branch
     - root clock gate
     - all other clk_l2 logic, behind local clock gates for each register
       group
   * - pclk
     - ``pclk`` pin
     - APB registers and their side of the crossing

``clk_l2`` is a quarter of the DDR5-6800 memory clock to which the uncore
locks, so fills cross no synchronizer. ``pclk`` is asynchronous to it.
Configuration crosses from pclk to clk_l2, and counter snapshots cross back, by
a request and acknowledge handshake through two-flop synchronizers with the
data held stable. ``rst_l2_n`` is also synchronized into pclk, so that the APB
side knows when clk_l2 is in reset even while clk_l2 is stopped.

Resets
------

Each reset pin is synchronized into its own domain by two plain scan flops.
Every flop, the synchronizers included, is a scan flop, and every reset is
synchronous, because no ASAP7 scan flop has an asynchronous one. The
synchronized clk_l2 reset is part of the enable of the root gate and of every
local gate, so a reset reaches the gated branch even when the gates were
closed. The ready outputs ``cand_ready``, ``fill_ready`` and ``dmd_ready`` are
flops, and each is masked by the synchronized reset on its way to the pin, so
the ports close in the first cycle of the synchronized reset.

A reset of clk_l2 alone clears lines, table, queues, pipelines and counters,
restores the credits, and starts the filter sweep. The APB registers keep their
values, and their transfer to clk_l2 starts when the reset is released. The
clk_l2 ports open when both the sweep and the transfer are complete. A reset of
pclk alone returns the APB registers to their defaults, which are then
transferred to clk_l2, and leaves the counters and traffic running. The
counter snapshot register has no reset and loads only on a request, so a
clk_l2 reset during a read cannot tear it. "Tours-IPB Ports and Registers",
section 7, gives what each reset shows at the ports.

A clk_l2 reset may be shorter than a pclk cycle, and pclk then never sees it.
The acknowledges of both handshakes therefore hold through a clk_l2 reset, so
that a request that pclk still holds is not captured twice. The configuration
acknowledge takes no new transfer while clk_l2 is in reset, and a transfer
that arrives then is captured when the reset ends. The snapshot acknowledge is
set only outside reset, so a snapshot that the reset cuts off is taken again
after it, and one already acknowledged is never loaded again while pclk reads
it.

Modes
-----

The block has three modes, listed in the table below. Each has its own
constraints in ``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Conditions
   * - ``func``
     - clk_l2 850 MHz, pclk 100 MHz
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both 100 MHz
     - ``scan_en`` = 1, ``scan_mode`` = 1, every clock gate transparent, both
       synchronized resets held inactive
   * - ``capture``
     - both 100 MHz
     - ``scan_en`` = 0, ``scan_mode`` = 1, every clock gate transparent, both
       synchronized resets held inactive

Eight scan chains shift in ``shift`` mode. Chains 0 to 6 hold the clk_l2 flops
and chain 7 the pclk flops, so that no chain crosses a clock. In ``capture``
mode every flop takes its functional input on one pulse of its clock. Capture
runs at the shift frequency for stuck-at patterns, and no at-speed capture is
constrained. The two clocks stay asynchronous in ``capture`` mode, so a
pattern that pulses both must mask the flops that the crossings of section 8.1
feed. Both resets are asserted when ``scan_mode`` falls, so that the block
never starts from the last pattern.


Clock Structure
===============

The clk_l2 tree has a free branch and a gated branch. The free branch feeds the
port input registers, the idle detector and the receiving synchronizers. Each
port data register is gated by its own valid at the pin, so that only the valid
flops run while the block is idle. The gated branch starts at a root clock gate
placed next to the ``clk_l2`` pin on the south edge, and feeds every other
register through a local clock gate for each register group.

The root gate is enabled while the synchronized reset is asserted, and while
any stage, queue, table entry, sweep or crossing is busy or any port register
holds a valid. The enable is taken straight from those flops, without another
register, so that the first transfer after an idle period is never lost. That
path loses the insertion delay of the tree, so the idle detector sits beside
the root gate. Every gate is transparent when ``scan_en`` or ``scan_mode`` is 1.

The root gate adds insertion delay to the gated branch, so the tree must balance
the free and gated branches to within 30 ps at the port registers. The clock
tree step balances them on the placement's wires, where the extracted wires
can differ by 20 ps at a small leaf. The ECO round therefore reads the port
registers again on parasitics extracted as sign-off extracts them, and puts a
BUFx2 before the driver of each buffered leaf whose port registers lie more
than 25 ps ahead of the registers' mean at SS, which delays that leaf by
about 25 ps. In the release layout of release 1.4 it delayed the two free
leaves of the fill buffer's control and of the demand and invalidation
ports, which lay 32.6 and 35.2 ps ahead, and sign-off then found every port
register within 24.7 ps of the mean at SS (run record "Queue Drops and Short
clk_l2 Resets").

Each macro is clocked through a buffer of its own beside its clock pins. The
table below gives the aim of each macro's clock against the mean clock arrival
of the registers at SS. A macro clocked ahead of the registers gains hold at
each of its inputs, which need about 50 ps of hold each, and its read paths
gain what its inputs lose.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Macros
     - Aim at SS
     - Reason
   * - data and tag macros
     - 20 ps ahead of the registers' mean
     - hold at their inputs, since no input path into them is near its
       setup limit
   * - filter macro
     - at the registers' mean
     - Its write data ends the block's worst setup path, from the turn
       pointer, which had +31.9 ps at SS in release 1.2 (run record "Release
       1.2") with the macro clocked 15.9 ps ahead (run record "Port Register
       Skew"). An earlier clock takes from that path one for one.

The buffer is fed from the net of the register tree, within 60 um of the pins,
whose arrival puts the macro nearest its aim. The buffer's input and its wire
from the feed delay every register below the feed too, so a feed that delays
those registers by more than 8 ps is passed over, and among the others the
feed with the least sum of that delay and its miss of the aim is taken. The
nets of the tree arrive in steps of one buffer stage, and the buffer's size
trims what the feed leaves. Of the sizes BUFx4f to BUFx16f that keep the slew
at the macro's clock pins within 75 ps at SS (about 48 ps at TT), the one
whose arrival is nearest the aim is taken.

In the release layout of release 1.4 (``make signoff`` from a clean checkout
of ``b754c84``) the clock tree step placed the four data macros 19.4 to
24.9 ps ahead of the registers' mean at SS, the tag macros 14.0 to 19.2 ps
ahead and the filter macro 4.7 ps ahead, on the placement's wires. Tag way 2
is 6.0 ps short of its aim and the filter macro 4.7 ps past its aim, because
the feeds within 60 um arrive in steps of one buffer stage that the buffer's
size does not fully trim. Neither costs a hold cell: the 44 hold cells that
mend macro inputs in that layout all end at data macros
(``checks/cell_classes.py --macro-ends`` on its routed netlist, which ``make
checks`` runs), 22 and 13 of them reaching the two macros of half 0, which
are clocked 22.5 and 19.4 ps ahead. The filter macro's earlier clock takes up
to 4.7 ps from its write data path, which is not among the three worst setup
paths of that layout's sign-off, the third of which has +43.9 ps at SS (run
record "Queue Drops and Short clk_l2 Resets").

The clock tree step fails when a macro is clocked more than 40 ps ahead of the
registers' mean or more than 5 ps after it at SS, read on the placement's
wires, because a late macro needs a hold cell at each of its inputs (case L9 of
"Tours-IPB Design Review"). The buffers are then marked dont_touch and keep
their sizes to the end of the flow, since a later repair that resized them
moved the data macros' clocks in release 1.2.

In releases 1.1 and 1.2 the buffer copied the size of the nearest leaf buffer,
raised to BUFx4f when smaller, and the tag macros were clocked 4.1 to 52.5 ps
after the registers' mean at SS (run record "Port Register Skew"). A tag loads
its buffer with two clock pins of 25 fF, twice a data macro's load. With that
rule a BUFx4f took 112 ps at a tag and drove its pins at 145 ps of slew at SS
(92 ps at TT), on the placement of ``13c46e6`` (run record "Area and Power
Recovery"). Sign-off's clock slew check does not reach macro pins, so the
slow edge went unreported.

After the tree is built, the leaf buffers that drive at most 11 clock pins and
no other tree buffer, and the clock gates, are made smaller or less leaky.
Each takes the least leaky and then the smallest cell, of its own size or
smaller and its own threshold or higher, that moves no sink's arrival by more
than 2 ps at SS and keeps the slew at its sinks within 60 ps at SS (about
40 ps at TT, where the limit is 60 ps). The tree builder drives such a leaf,
most often a few clock gates below the root gate, with the BUFx10 to BUFx16f
cells of a full leaf, and sizes clock gates up to ICGx8DC, many of them SLVT.
In release 1.2 the branch below the root gate, open for 83% of the workload
run, took 1.72 mW, a third of the standard cells' power, and the 61 small
leaves that fed clock gates took 0.43 mW of it (run record "Area and Power
Recovery"). The trunk keeps its cells, because the clock slew at TT was
already 56.9 ps against the limit of 60 ps in the sign-off run of release 1.2,
and the flow times SS and FF only.

That step changed few clock gates, because a gate's threshold moves every
register below it: an SLVT ICGx6p67DC made LVT clocks its registers about
6 ps later at SS, and made RVT about 18 ps later. In the release layout of
``6ac2242`` the 106 SLVT gates took 0.083 mW more at the workload than the
same gates in LVT, and 0.110 mW more than in RVT, and its 91 ICGx6p67DC gates
took 0.197 mW more than ICGx3 RVT would (sign-off's activity and parasitics,
the cells swapped in one session). The DC gates load the leaf that feeds them
with 5.75 fF at the clock pin, against 2.13 fF for ICGx1 to ICGx5. The ECO
round therefore gives each clock gate, once more, the gate cell of least
power at its own threshold or a higher one, on the parasitics that sign-off
reads and ahead of the round's hold repair (section 10.1).


Timing Budget
=============

At the slow corner (SS, 0.63 V, 100 C) a clk_l2 path loses the setup
uncertainty of 35 ps and an on-chip variation allowance of 5% of the period
(58.8 ps) from the period of 1176.47 ps, which leaves 1082.6 ps from register
to register. A port path also loses the external delay. Port budgets count
from the mean clock arrival at the port registers, and every port has a
register next to its pin. The table below derives the time left inside the
block for a port path.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Ports
     - Period (ps)
     - External (ps)
     - Derivation
     - Left inside (ps)
   * - ``dmd_``, ``prom_`` (north)
     - 1176.47
     - 500
     - 1176.47 - 35 - 58.8 - 500
     - 582.6
   * - ``fill_``, ``preq_``, ``casc_`` (south)
     - 1176.47
     - 470
     - 1176.47 - 35 - 58.8 - 470
     - 612.6
   * - ``cand_`` (west)
     - 1176.47
     - 640
     - 1176.47 - 35 - 58.8 - 640
     - 442.6
   * - ``apb_`` (west, pclk)
     - 10000
     - 4000
     - 10000 - 35 - 500 - 4000
     - 5465
   * - every port (shift, capture)
     - 10000
     - 4000 (40%)
     - 10000 - 35 - 500 - 4000
     - 5465

Hold uses an uncertainty of 8 ps and is checked at the fast corner too. The
macros have typical-only Liberty with about 218 ps from clock to output, taken
with a 10% derate. The tag read, four 36-bit compares and the hit decision
share one cycle, about 240 ps of macro time and 350 ps of logic, well inside
1082.6 ps. The 24-entry table compares two 40-bit addresses each cycle, with
each address buffered to 24 loads. Each macro input needs about 50 ps of hold
at the fast corner, so the channels and the tag and filter surroundings keep
room for hold buffers.

Hold margins
------------

Hold is repaired at three steps, each on its own wires: after the clock tree
on the placement's estimate, at global routing on its estimate, and in the
ECO round on the routed block's extraction. Sign-off extracts the routed block
afresh and times FF in a session of its own. Each step's margin covers about
the median of what its wires read better than sign-off's for each class of
end, and leaves the tail to the next step, whose wires come closer. A repair
mends only ends that miss its aim, but a cell that it adds on a shared net
delays every load of that net. The trials named in this section are the trial
layouts of release 1.3 in the run record "Area and Power Recovery".

The table below gives the difference of the flow's hold slack from sign-off's
at FF, at the median and the 90th percentile of the ends within 25 ps of a
miss, measured on the routed layout of release 1.1 (run record "Area and Power
Recovery"), and the margin to which each step repairs. A positive difference
means that the step reads hold better than sign-off. The differences at macro
inputs rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Step and wires
     - End class
     - Difference, median and 90% (ps)
     - Margin (ps)
   * - clock tree step, placement estimate
     - data macro write data
     - +5.9, +13.0
     - 6
   * -
     - tag and filter macro inputs
     - +4.9, +9.6
     - 6
   * -
     - scan links
     - +0.4, +2.5
     - 0
   * -
     - fill data inputs
     - -4.2, +5.3
     - -4
   * -
     - other register inputs
     - +2.1, +6.8
     - 0
   * - global routing, its estimate
     - data macro write data
     - +4.6, +10.3
     - 1
   * -
     - tag and filter macro inputs
     - not measured
     - 1
   * -
     - scan links
     - +0.3, +3.5
     - -5
   * -
     - fill data inputs
     - -10.7, -7.6
     - -9
   * -
     - other register inputs
     - -3.9, +7.5
     - -5
   * - ECO round, extracted as sign-off extracts
     - every end
     - at most 2.1 either way
     - 2

The margins follow from the differences as below.

* Clock tree step, ends other than macro inputs. The margin is 0 ps.
  Releases 1.0 to 1.2 repaired all ends to 10 ps, which padded the scan
  links, whose difference is small. Scan links held 2,945 of the 4,010 hold
  cells of release 1.1 (run record "Area and Power Recovery").
* Clock tree step, macro inputs. The macro inputs keep 6 ps more, the data
  macros' median, as hold uncertainty of 14 ps in place of 8 ps at the 13
  macro clock pins. The step's SDC carries it into global routing. On one
  trial placement the layout ended with 833 hold cells at macro inputs at a
  margin of 15 ps, and with 358 at 6 ps.
* Fill data inputs. Their minimum input delay is taken 4 ps later at the
  clock tree step and global routing, because both estimates read them
  pessimistic. The capture register's clock grows more in the estimate than
  that of the reference register from which the port budget counts.
* Global routing. Only ends that miss by more than 5 ps are mended, and the
  macro inputs keep the clock tree step's 6 ps. Its estimate reads the fill
  inputs and the other register inputs worse than sign-off at the median,
  and the ECO round mends the rest on sign-off's parasitics. At -1 ps the
  stage added 490 to 944 hold cells on trials, and 169 at -5 ps in the
  release layout.
* ECO round. The round reads parasitics extracted from the routed DEF with
  the platform's rules, as sign-off extracts them. The router's own
  extraction read about 15% more capacitance, and hold into the data macros'
  write data up to 8.1 ps better than sign-off, on the layout of release 1.1.
  The extraction takes the vias' resistance from the platform, as the
  hand-off SPEF does, and equals sign-off's SPEF. On sign-off's parasitics
  the flow's timer differs from sign-off's by at most 2.1 ps, which the aim
  of 2 ps covers. Without the vias' resistance, sign-off found ends 1.2 ps
  short at that aim on a trial. The round drops the extra uncertainty at the
  macro clock pins and reads the fill inputs' delay afresh.
* Power round. The ECO round's block is extracted in the same way, and the
  power round makes buffers and inverters smaller where setup allows
  (section 13), and routes the nets on their pins again. It repairs no
  hold: smaller cells load their drivers less, which can leave ends on the
  drivers' other paths short, and the hold round mends them.
* Hold round. The ECO round and the power round route the nets that they
  changed again, so their ends see wires that no repair read. The hold round
  extracts the power round's block in the same way, raises thresholds where
  setup allows (section 13), and then mends only the ends that miss hold,
  to the aim of 2 ps, with every cell locked in place, and routes the nets
  whose pins changed. With no end missing it changes no wire.

Each hold repair in the clock tree step and the ECO round is followed by a
slew repair and a second hold repair. A hold cell that drives write data into
two data macros can break their transition limit of 227 ps. In release 1.1
the slew repair of global routing resized 21 such hold cells to buffers, and
42 macro inputs lost about 45 ps of hold each (run record "Area and Power
Recovery").

Hold repair must not spend the setup of a port path, and the layout must keep
sign-off's setup at SS no lower than release 1.2's +31.9 ps. The table below
gives the setup aim of each step and the setup slack that its hold repair
keeps, on the step's own wires.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step
     - Setup repair aims at
     - Hold repair keeps
   * - clock tree step
     - 0 ps
     - 35 ps (``HOLD_SETUP_MARGIN``)
   * - global routing
     - 0 ps
     - 0 ps, in the same repair as setup
   * - ECO round
     - 35 ps, before hold repair and again after it
     - 0 ps
   * - clock gate recovery, ECO round ahead of its hold repair
     - a gate takes a cell of less power only if no pin of the gate and of
       the cells below it falls under 45 ps where it was above
     - hold repair follows and mends the ends that a later clock leaves short
   * - threshold recovery, ECO round after detailed routing
     - a cell with 60 ps of setup slack at its pins takes the next higher
       threshold
     - the change is kept only if all paths through the cell keep 45 ps
   * - size recovery, power round
     - a buffer or inverter with 45 ps of setup slack at its pins takes
       smaller sizes of its threshold
     - a size is kept only if all paths through the cell keep 45 ps, no path
       through a cell that it drives falls under 45 ps where it was above,
       and the slew at its loads stays within 150 ps at SS
   * - threshold recovery, hold round ahead of its hold repair
     - a cell with 45 ps of setup slack at its pins takes the next higher
       threshold
     - the change is kept only if all paths through the cell keep 40 ps and
       no path through a cell that it drives falls under 40 ps where it was
       above

The reasons are given below.

* A hold-only repair at the clock tree step keeps 35 ps of setup. On a
  trial whose hold repair could take setup down to 0 ps, hold cells on the
  port net ``fill_id[4]`` ahead of its port buffer delayed its path to
  ``u_core.u_fill.head_select`` by 56 ps, and sign-off's setup fell to
  +28.4 ps.
* Setup repair aims at 0 ps on the placement's and global routing's wires.
  With an aim of 25 ps there, global routing resized 18,856 cells, 3,465 of
  them up, on a trial.
* Global routing repairs setup and hold in one call, which keeps the setup
  aim of 0 ps. Split in two on a trial, the repair inserted 2,108 hold cells
  where one call inserted 905 on the same clock tree.
* The ECO round reads the parasitics that sign-off reads, so its setup repair
  aims at 35 ps, above release 1.2's +31.9 ps. Hold must be met there, so
  its hold repair may take setup down to 0 ps, and setup is repaired once
  more after it. On a trial the margin kept by hold repair left
  ``fill_id[3]`` 4.0 ps short of hold at sign-off, because its port net also
  feeds a setup-critical path.
* Threshold recovery keeps 45 ps, 10 ps more than the round's setup aim,
  because a floor of 25 ps left sign-off's setup at +18.4 ps on a trial. A
  higher threshold only adds hold slack.
* Clock gate recovery keeps the same 45 ps. Each gate takes, among the gate
  cells at its threshold or a higher one and in order of the timer's power
  at the clock's activity (the gate, the cell that drives its clock pin and
  the cells it drives), the first that keeps every pin of the gate and of
  the cells below it (through buffers, inverters and other gates) at 45 ps of
  setup where it was above, moves no sink's clock by more than 8 ps at SS and
  lets no sink's clock slew grow past 60 ps there. A later clock below a gate
  moves the registers' mean arrival, from which the port budgets count, so
  the constraints are read again after it. On a trial that left them as
  read, sign-off found ``fill_data[0]`` 4.4 ps short of hold at FF. With a
  limit of 20 ps and a floor of 35 ps, 219 of 224 gates changed and the round
  inserted 794 hold cells, 168 more than at 8 ps, which took the block over
  2,400 hold cells.


Floorplan
=========

Die size
--------

The die is a 3:2 rectangle with the long sides north and south. Its outline was
frozen on the synthesized netlist of the RTL of ``64b5da2`` at a starting
utilization of 48%, because of the wide buses on a thinner stack, and every
later netlist is placed in the same outline. The table below derives it from
that netlist's 7,441.1 um2 of cells and 6,984.1 um2 of macros, with rows of
0.27 um and sites of 0.054 um.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Derivation
     - Value
   * - Core area at 48%
     - (7,441.1 + 6,984.1) / 0.48
     - 30,052.5 um2
   * - Height at 3:2
     - sqrt(30,052.5 / 1.5) = 141.54 um, 524.2 rows
     - 526 rows, 142.02 um
   * - Width
     - 1.5 x 142.02 um, 3,945 sites
     - 213.03 um
   * - Utilization of the frozen netlist
     - 14,425.2 / (213.03 x 142.02)
     - 47.7%
   * - Margin, south and north
     - 8 rows, 45 M4 tracks
     - 2.16 um
   * - Margin, west and east
     - 1.5 x 2.16 um
     - 3.24 um
   * - Die
     - 213.03 + 2 x 3.24 by 142.02 + 2 x 2.16
     - 219.51 by 146.34 um
   * - Die area
     - 219.51 x 146.34, limit 32,125 um2
     - 32,123.1 um2

The row count is rounded up to an even number, because each row of height adds
7.5 sites of width at 3:2, and an even count keeps the width a whole number of
sites. The south margin is a whole number of M4 tracks, so that macros placed
on every eighth row keep their M4 pins on track, and the side margin keeps the
die at 3:2. The floorplan script holds the die and core as constants, and the
floorplan check fails on any other die, on rows that do not fill the core and
on a die over the limit. The utilization of a later netlist in this core is
printed by the check and is not held.

The block with ``OPT_ENTRIES`` at 24 places at 51,223 cells and routes at
56,004, with taps, fill and decap left out and the macros counted. The placed
count is that of the layout of commit ``0c8dca2`` and the routed count that of
``2e9c8f5``, whose placement is the same, both counted by
``checks/cell_classes.py``. The table below gives both counts by class.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Placed
     - Routed
   * - Flops
     - 14,805
     - 14,805
   * - Clock gates
     - 223
     - 223
   * - Other logic
     - 23,715
     - 23,835
   * - Inverters at flop outputs
     - 3,473
     - 3,458
   * - Inverters into flop D
     - 339
     - 348
   * - Port buffers
     - 1,895
     - 1,891
   * - Repair buffers and inverters, scan enable tree
     - 4,771
     - 4,561
   * - Clock tree buffers
     -
     - 927
   * - Hold buffers
     -
     - 4,010
   * - Other inverters, buffers and ties
     - 1,993
     - 1,937
   * - Macros
     - 9
     - 9
   * - Total
     - 51,223
     - 56,004

The placed block is 2.4% over 50,000 cells, and the planned size is
corrected to it. Each outstanding entry adds about 320 placed cells (run
record "Cell Classes and OPT_ENTRIES"), so 24 entries come nearest 50,000.
Hold and port buffers come to 5,901 cells against the 5,000 planned, and the
clock tree adds 927, which puts the routed block 12.0% over 50,000. Each fill
data bit needs one hold cell, because its minimum input delay of 0 counts
from the early arrival of the reference register while the fill register is
captured late. A hold margin of 4 ps after the clock tree saved about 2,000
hold cells but left sign-off hold misses into the data macros, so releases
1.0 to 1.2 repaired all ends to 10 ps (run record "Cells Added After
Placement"). Release 1.3 sets the margin for each class of end (section
10.1). The release layout of release 1.4 (built from ``b754c84``) places at
51,998 standard cells and routes at 54,582, with 1,907 hold cells and without
the 419 spare cells, counted by ``checks/cell_classes.py`` (run record "Queue
Drops and Short clk_l2 Resets").

Macro placement
---------------

The macros are placed as the table below gives, from the data flow. The data
row is 4 x 33.25 + 2 x 20 = 173 um wide and 46.8 um tall.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Object
     - Place
   * - Data macros
     - one row across the middle, flush with the east edge, from west to east
       P0lo (MY), low-half channel, P1lo (R0), P0hi (MY), high-half channel,
       P1hi (R0), pins facing their channel
   * - Half-line channels
     - about 20 um wide, holding the fill write fan-out, way-pair read
       multiplexer and read register for bits 255 to 0 and 511 to 256
   * - Tag macros
     - north band west of centre, at the top of the core under the ``dmd_``
       pins, as two facing pairs back to back
   * - Filter macro
     - west strip, pins facing east, near the ``cand_`` pins
   * - Outstanding table, allocation
     - south-west band, between ``cand_``, ``preq_`` and the tags
   * - Promotion buffer
     - north band above the channels
   * - Fill and cascade buffers
     - south band below the channels

Pins
----

Signals route on M2 to M7. Pins are on M5 on the north and south edges and on
M4 on the west edge, and the east edge has no pins. The table below gives the
edge of each interface.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``dmd_``, ``prom_``
   * - South
     - M5
     - ``fill_``, ``preq_``, ``casc_``, and ``clk_l2``, ``rst_l2_n`` near the
       centre
   * - West
     - M4
     - ``cand_``, ``apb_``, ``scan_``, ``pclk``, ``presetn``
   * - East
     -
     - none

On the south edge each half carries 512 data pins (256 of ``fill_data`` and 256
of ``casc_data``). At two M5 tracks a pin, 512 x 2 x 0.048 = 49.2 um, which does
not fit a 20 um channel. Each half's data pins are therefore spread over about
60 um centred on its channel, over the macros beside it, at about 2.4 tracks a
pin. On the north edge each half's 256 ``prom_data`` pins are spread over its
channel and the macros beside it in the same way.

The tags block M1 to M4. Centred in the north band they split the tag logic,
whose line state was placed level with them, and its east-west routes
overflowed global routing on M6 over the tags. At the top of the core that
logic lies below them (run record "Global Routing Overflow").

Routing layers
--------------

Global routing counts on each gcell edge (0.57 um) the tracks that straps,
rails and macro obstructions leave free, and the flow holds back a share of
them for what detailed routing loses to pin access and via landings. The table
below gives the share of each layer, with the via landings per mm of track
that the routed block of ``b86095e`` showed. A share is applied to whole
tracks, so on M6 and M7 any share from 12% to 22% keeps 7 of 9 tracks.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 12 50

   * - Layer
     - Tracks a gcell
     - Share held back
     - Tracks kept
     - Landings per mm
     - Reason
   * - M2
     - 14 to 15
     - 25%
     - 10 to 11
     - 496
     - reaches the M1 pins of every cell
   * - M3
     - 15 to 16
     - 25%
     - 11
     - 415
     - carries pin access on from M2
   * - M4
     - 12
     - 15%
     - 10
     - 235
     - no cell pins, macro and west pins at the edges only
   * - M5
     - 12
     - 15%
     - 10
     - 109
     - no cell pins, north and south pins at the edges only
   * - M6
     - 9
     - 10%
     - 8
     - 78
     - no pins, the only east-west layer over the macros
   * - M7
     - 9
     - 10%
     - 8
     - 28
     - no pins, the top layer

Global routing must end with no gcell edge over its derated capacity. The flow
stops at the end of the global routing stage, and after the incremental route
of the ECO round, when one is left.

Spare cells
-----------

The base layers hold 419 spare cells in 13 groups, so that a later change can
be made in the metal layers alone (section 11.6). The spares are RVT, which
leaks least while a spare waits. Each group has its own tie-low and tie-high
cell, a spare's inputs are tied to them, and its outputs are left open. Inputs
of AND, NAND and OA cells are tied high and all others low, so that a spare
used with fewer inputs keeps its unused pins as they are. Every input of a
spare flop or clock gate is tied low, its clock included, so these are off the
clock tree and off the scan chains. Every spare and both tie nets of each
group are marked dont_touch, except the flops and clock gates, because a
dont_touch flop stops the tree builder. Each spare carries its cell as the
database property ``spare_master``. The ECO round gives every spare whose
cell a repair has changed its planned cell back, and marks the flops and
clock gates dont_touch too, so that the hand-off database holds the plan.

The spares are created after global placement and before legalization. They
are named ``spare_<group>_<n>``, with ``spare_<group>_tie_lo`` and
``spare_<group>_tie_hi`` for the tie cells and ``spare_<group>_lo`` and
``spare_<group>_hi`` for their nets. The project's cell, scan, floorplan and
power checks leave out the cells whose names begin with ``spare_``, so the
spares are counted apart from the block's size. A spare that a change uses is
renamed off the prefix, so that those checks count it again.

Two groups serve the fix of case T1 of "Tours-IPB Design Review", the deferral
of held training updates (section 6.4). The filter group is centred on the
registers of the update slots and the counters group on the cells of counter
16, each at the nearest free place within 40 um, so both follow the
placement. The other 11 groups stand on a 5 by 3 grid over the core, each
moved clear of the macros by at most half a pitch, and a grid point that comes
within 15 um of a group already placed is dropped. Every group keeps 3 um
from the macros, so the macros' pin edges stay free for hold buffers. The
table below gives the groups.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Group
     - Place
     - Cells
   * - ``filter``
     - beside the update slots of the filter
     - 75
   * - ``counters``
     - beside counter 16
     - 25
   * - ``grid_1_0`` to ``grid_4_0``
     - south band
     - 4 x 29
   * - ``grid_1_1``, ``grid_3_1``
     - low-half and high-half channels
     - 2 x 29
   * - ``grid_0_2`` to ``grid_4_2``
     - north band, beside and east of the tags
     - 5 x 29
   * - all
     -
     - 419

The next table gives the mix of each kind of group, with the tie cells, as
``flow/spare_cells.tcl`` creates it. ASAP7 has no mux, so an AO22 with an
inverter stands in for one. The spare flops and clock gates carry no
dont_touch until the ECO round. In the layout of ``6ac2242`` the ``filter``
group's ICGx3 (``spare_filter_70``) left the clock tree step as an ICGx1,
which that step's repair may do to a cell without dont_touch, and the layout
was handed off so. From release 1.3 on, the ECO round gives it back its
ICGx3.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Master
     - ``filter``
     - ``counters``
     - Each grid group
     - All
   * - SDFHx1
     - 12
     - 2
     - 2
     - 36
   * - ICGx1
     -
     - 1
     - 1
     - 12
   * - ICGx3
     - 1
     -
     -
     - 1
   * - INVx1
     - 4
     - 3
     - 4
     - 51
   * - BUFx2
     - 4
     - 2
     - 2
     - 28
   * - BUFx4f
     - 2
     -
     -
     - 2
   * - NAND2x1
     - 4
     - 2
     - 4
     - 50
   * - NOR2x1
     - 2
     - 2
     - 4
     - 48
   * - AND2x2
     - 6
     - 2
     - 1
     - 19
   * - AND3x1
     - 5
     -
     -
     - 5
   * - AND4x1
     - 3
     -
     -
     - 3
   * - OR2x2
     - 6
     - 2
     - 1
     - 19
   * - OR3x1
     - 2
     -
     -
     - 2
   * - AO21x1
     - 2
     - 1
     - 2
     - 25
   * - OA21x2
     - 2
     - 1
     - 2
     - 25
   * - AO22x1
     -
     -
     - 2
     - 22
   * - AO221x1
     - 6
     - 2
     -
     - 8
   * - XOR2x1
     - 2
     - 3
     - 1
     - 16
   * - XNOR2x1
     - 10
     -
     - 1
     - 21
   * - TIELOx1, TIEHIx1
     - 2
     - 2
     - 2
     - 26
   * - cells
     - 75
     - 25
     - 29
     - 419

A held update can be deferred without limit, because nothing ages it (section
6.4). The fix of case T1 gives each of the two update slots a 5-bit age count.
The count is 0 when an update enters a slot, rises by one in every cycle that
the update waits, and moves with its update when slot 1 moves to slot 0. An
update whose count stands at 31 leaves its slot in that cycle and is counted
in counter 16 (training updates dropped), unless its word arrives in that
cycle. An update deferred once then waits at most 17 + 8 = 25 cycles and is
kept, and no update waits more than 31 cycles. Five bits is the smallest
width that keeps an update deferred once. Counter 16 takes the loss because
its step already carries two events a cycle, and at most two updates are lost
in a cycle. A counter of its own would need about 34 flops, a 32-bit
incrementer and a read path.

The table below gives the cells of the fix and the group that holds them, from
a gate-level estimate of the RTL change with the counts held inverted, as the
counters hold theirs.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Function
     - Cells
     - Group
   * - age counts, 2 slots of 5 bits
     - 10 SDFHx1
     - ``filter``
   * - incrementers, carries and sums
     - 2 AND2x2, 2 AND3x1, 2 AND4x1, 8 XNOR2x1
     - ``filter``
   * - compare with 31, and the slot's valid
     - 2 AND3x1
     - ``filter``
   * - next count of slot 0, from its own, slot 1's or 0
     - 5 AO221x1, INVx1, AND2x2, NOR2x1
     - ``filter``
   * - next count of slot 1, from its own or 0
     - 5 OR2x2, NAND2x1
     - ``filter``
   * - forced drop into the slots' valid terms
     - 2 NAND2x1, 2 AND2x2, 2 BUFx2
     - ``filter``
   * - slot clock gate enabled by a drop
     - OR3x1
     - ``filter``
   * - loss added to counter 16's step
     - 2 XOR2x1, OR2x2, AO221x1
     - ``counters``
   * - all
     - 51, of which 10 flops
     -

The filter group holds the 47 cells of its part, 23 more for polarity and
hold buffers, and the cells that clock the age flops. The ten age flops need a
clock gate of their own. An ICGx1 would drive them at about 62 ps of slew at
TT, over the limit of 60 ps, by the kit's Liberty tables (an estimate), so the
group holds an ICGx3 and two BUFx4f to split the load. The counters group
holds the 4 cells of the loss count and a small general mix. The age flops
join a scan chain by metal. The fix's clock source and its timing at TT belong
to its own ECO.

ECOs
----

A change to the routed block is a script of its own, which loads the routed
database and sources the shared steps of ``flow/eco_steps.tcl``. The steps
keep the released cells where and as they are, and route again only the nets
whose pins change. They run in the order of the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Action
   * - ``begin``
     - notes the released cells and the pins of each net, and opens
       incremental global routing
   * - queries
     - find the nets to read by name and by structure from released
       registers, clock gates and macro pins, and stop on any structure that
       is not expected
   * - edits
     - add cells and scan registers on new nets, or take spare cells, and
       move single pins
   * - ``join_chains``
     - puts each group of new registers on a scan chain just ahead of a
       released register, one group to a chain
   * - ``place_new``
     - places each new cell at the mean place of the cells on its nets,
       removes fill and decaps within 4 um and two rows of it, and legalizes
       the new cells with the released cells locked
   * - ``repair_new``
     - marks the released cells and nets dont_touch, and repairs slew, hold
       and setup on the new logic alone
   * - ``route_changed``
     - removes the wires of the nets whose pins changed, ends incremental
       global routing, fails on any congestion marker, and runs detailed
       routing
   * - ``finish``
     - fills the rows, writes the result as the flow's fill database
       (``6_1_fill.odb``), and lists the cells that the released layout
       lacks

The flow's final stage, reports and GDS then run unchanged on that database,
with the released database's SDC as the routed stage's SDC.

A metal-only change adds no cell. It takes spare cells instead (section 11.5),
found by group and function among the spares whose inputs are still tied and
whose outputs are open. A spare and its tie nets are dont_touch, and a
dont_touch cell or net takes no new pin, so the marks are cleared while the
spare's pins move and are then set back. Only the inputs that the change names
leave the tie net, and the others stay tied. A spare flop joins a scan chain
like a new register, once its data, clock, enable and output are connected.
Such a change skips ``place_new`` and ``repair_new``, because no cell is
placed or sized in the base layers, and its timing is checked by sign-off
alone.


Power Grid
==========

The grid has M1 and M2 rails along the cell rows, M5 straps, and M6 and M7
straps that take a fixed share of those layers' tracks. The top feeds power on
M7 only, and with no layer above M7 the chip's grid can meet the block only at
its north and south edges. The M7 straps are therefore the block's supply
pins, and sign-off feeds the grid at the north and south ends of the M7 straps
alone. The integration notes give the current of each strap. Macro grids join
the macros' M4 pins to M5.

The data row is farthest from both fed edges and carries most of the macro
power, so the M5 straps are wider over it. The current reaches the middle of
the block on the vertical layers alone, so the drop falls with the conductance
of the M7 straps and of the M5 straps between the data row and the fed edges.
M6 runs east to west and only joins them, but its straps also join the macros'
M5 grids to M7, so its share cannot be given back.

The edge-fed grid analysis of the floorplan run (run record "Edge-Fed Grid
Analysis at Floorplan") set the grid of the table below, at 0.63 V with the
macro power of section 13 and 15.0 mW of standard cells. The cell power is an
estimate from default activity, so the drops are estimates. The first grid,
with M7 at 20% and core M5 straps of 0.12 um, dropped 21.7 mV (3.45%) on VDD.
The chosen grid drops 14.3 mV (2.27%) on VDD and 13.5 mV (2.14%) on VSS, and
meets the limit up to about 19.5 mW of cells. The shares are written into the
floorplan script, which rounds each pitch to an even number of tracks, and CI
reads 15.3% on M6 and 29.6% on M7.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Grid figure
     - Value
   * - M6 and M7 strap share
     - 15% and 30% (pair pitch 9.088 and 4.608 um)
   * - M6 and M7 strap width
     - 0.544 um
   * - M5 strap width in the core
     - 0.216 um
   * - M5 strap width over the data row
     - 0.504 um


Power
=====

The power targets are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Target
     - Limit
     - Measured by
   * - idle standard-cell power
     - at most 15% of the workload run's
     - the project's idle-power script on the routed netlist with parasitics,
       at SS and TT
   * - standard-cell power at the workload
     - at most 4.8386 mW
     - sign-off, ``power_mw - macro_power_mw`` at SS
   * - SLVT cells
     - at most 35% of cells
     - the project's SLVT count on the routed netlist
   * - static IR drop
     - at most 2.5% on each rail at SS
     - sign-off, with the edge feed

Idle is the clock running with no traffic, after reset and configuration.
Shallow core sleep keeps ``clk_l2`` running for snoops, so idle power is held
down by the root clock gate and by the port registers gated by their own
valid. SLVT
leakage at SS is about six times LVT's, so SLVT cells are kept to the paths
that need them, and idle power at SS has little margin with 35% SLVT.

The standard-cell power goal is 5% below release 1.2's 5.0933 mW at the
workload. The macros' power is set by the figures for IR analysis below, so
the goal leaves it out. The table below gives release 1.2's standard-cell
power by class, from sign-off's power of each instance on its routed netlist
(run record "Area and Power Recovery"), and the measure that release 1.3 takes
on each class.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 52

   * - Class
     - Release 1.2 (mW)
     - Share
     - Measure
   * - clock tree buffers
     - 1.4147
     - 27.8%
     - leaf buffers of at most 11 sinks made smaller or less leaky (section 9)
   * - clock gates
     - 0.2312
     - 4.5%
     - made smaller or less leaky (section 9), and given the cell of least
       power that setup allows in the ECO round (sections 9 and 10.1)
   * - register clock pins
     - 1.2735
     - 25.0%
     - threshold recovery of the registers
   * - registers
     - 0.6468
     - 12.7%
     - threshold recovery
   * - hold cells
     - 0.0627
     - 1.2%
     - hold margins by class of end (section 10.1), threshold recovery
   * - repair buffers
     - 0.7607
     - 14.9%
     - threshold recovery
   * - other logic
     - 0.7036
     - 13.8%
     - threshold recovery
   * - all
     - 5.0933
     -
     -

The clock network, with the tree, the gates and the register clock pins,
takes most of the power, and most of it sits below the root gate (section 9).
The hold cells cost area rather than power. Synthesis and setup repair leave
SLVT and LVT cells on paths with far more setup slack than they need. On a
trial layout of release 1.3 these cells had raised leakage from 0.35 mW to
0.49 mW (run record "Area and Power Recovery"). The ECO round therefore gives
each SLVT or LVT cell off the clock network the next higher threshold after
detailed routing, where setup allows (section 10.1). A change of threshold
keeps the cell's footprint, pins and wires. On that trial it moved 1,976
cells from SLVT to LVT and 5,647 from LVT to RVT, and leakage fell to
0.24 mW.

Setup repair sizes buffers and inverters up for the worst path through them
at that moment, and does not size them back once later moves have given that
path slack. The RTL of release 1.5 took the standard cells to 4.876 mW at the
workload on the layout of ``82036fe``, over the goal of 4.8386 mW (run record
"Lookup Training with Several Candidates"). Two recoveries follow the ECO
round, each on parasitics extracted as sign-off extracts them, where the
flow's timer read setup within 1 ps of sign-off's on two layouts:

* The power round gives each buffer and inverter off the clock network,
  other than spares, whose pins keep 45 ps of setup slack the next smaller
  size of its function and threshold, and the next after it, while every
  path through the cell keeps 45 ps, no path through a cell that it drives
  falls under 45 ps where it was above, and the slew at its loads stays
  within 150 ps at SS. A size whose input loads its driver more is not
  taken (BUFx3 and BUFx5 have a larger input than BUFx4). The timer carries
  the worst slew of a gate's inputs to its output, so a smaller cell on a
  path with slack slows the other paths through the gates it drives: on the
  routed layout of ``d4eaaf5``, checked at its own pins alone, the recovery
  took worst setup from 43.1 to 33.3 ps, and checked at the driven cells too,
  to 42.7 ps. The resized cells keep their origin, which stays legal since
  they are narrower, and the nets on their pins are routed again. With a
  slew limit of 250 ps, a BUFx2 left driving 35 loads at 220 ps lost 10 ps
  once its net was routed again, and sign-off's setup was +35.3 ps.
* The hold round, on the power round's block extracted afresh, gives each
  SLVT or LVT cell off the clock network whose pins keep 45 ps the next
  higher threshold, while every path through it keeps 40 ps and no path
  through a cell that it drives falls under 40 ps where it was above, ahead
  of its hold repair. The floor lies 8 ps above release 1.2's +31.9 ps,
  because these wires are read as sign-off reads them; the ECO round's own
  recovery keeps 45 ps, since the nets that it changed are estimated there
  (section 10.1).

For IR analysis each data macro draws 3.0 mW, each tag macro 0.6 mW and the
filter macro 0.8 mW, 15.2 mW in all. At 0.63 V the limit of 2.5% is 15.75 mV on
each rail. Sign-off adds this power to whatever a macro's Liberty states, and
the kit's memories state a clock energy of their own (about 2.3 mW a clock pin
at 850 MHz). The flow therefore derives at build time a copy of each macro's
Liberty without internal power, keeps the kit's timing unchanged, and gives
these copies to sign-off, so that each macro counts at exactly its stated
power.


Stack Derivation
================

A set-up script derives the M1 to M7 platform from the installed ASAP7
platform into the build folder. It removes M8, M9, V7 and V8 from the
technology LEF, the layer RC set-up and the routing set-up. The flow then runs
with M7 as its top routing layer, and the GDS is checked for any shape above
M7. The chip team reuses this script.


Checks Owned by the Project
===========================

The sign-off command ``signoff`` judges everything it covers. The project's own
short scripts cover the checks in the table below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Limit
   * - scan shift simulation through every chain
     - every chain shifts a pattern through
   * - four-state simulation after reset
     - no control output unknown
   * - waits of the filter in the testbench built with its design probes
       (section 6.4)
     - no dirty entry waits more than 63 cycles, and no held update more
       than 17 cycles plus 8 for each deferring turn
   * - equivalence of the routed netlist with the RTL, in functional mode
       (``scan_mode`` 0) and in capture mode (``scan_mode`` 1), with
       ``scan_en`` 0
     - equivalent in each mode in two steps, the synthesis netlist against
       the RTL and the routed netlist against the synthesis netlist register
       by register. A copy with one clock gate's test enable tied low passes
       the functional proof and must fail the capture proof.
   * - SLVT share
     - at most 35% of cells
   * - idle power
     - at most 15% of the workload run's, at SS and TT
   * - standard-cell power by class at the workload
     - none, a report. The classes must add up to sign-off's power within
       0.1%.
   * - die and core
     - the frozen outline of section 11.1, die area at most 32,125 um2
   * - outline, pins and pin order
     - equal to release 1.2's, from a table written from release 1.2's
       routed layout. A copy with one pin moved and two swapped must fail on
       those pins alone.
   * - cells of the flow's barred list
     - none in the placed or final layout, but the hold and fill cells
   * - cells of the routed netlist by class
     - at most 2,400 hold cells, and at most 54,600 standard cells without
       the spare, fill, tap and decap cells
   * - global routing overflow
     - no gcell edge over its derated capacity
   * - skew and insertion delay at the port registers
     - free and gated branches within 30 ps
   * - M6 and M7 track share
     - the share written into the floorplan script
   * - pin sides, macro orientation, routing layers
     - as section 11
   * - shapes above M7
     - none
   * - model check of the line protocol (section 16)
     - no error in either model, each within five minutes, and an error for
       every case that drops a rule


Model Check of the Line Protocol
================================

The ordering of the block with the L1I and the inclusive L2 is checked in two
Murphi models, written from sections 4 and 5 and from "Tours-IPB Ports and
Registers". ``make model`` runs both with rumur outside CI, and ``make
model-cases`` runs the cases of ``tests/cases`` that each drop one rule from
a model and must end in an error. Both models check the properties of the
table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - Check
   * - ownership
     - Every line in the L1I is in the L2. A promotion is installed only if a
       normal-priority cascade of its line has reached the L2 since the L2
       last removed the line.
   * - data
     - No cascade, and no promotion that the L1I installs, carries a line
       older than a store that the L2 has completed. The tag pipeline model
       also checks that each carries the data of its own line.
   * - order
     - A promoted line's normal-priority cascade reaches the L2 no later than
       its promotion, and promotions follow their hits. A fill, an
       acknowledgement or a promotion that its receiver does not expect is an
       error.
   * - deadlock
     - From every state the block can finish all its work (message model).
       With work in flight, no new work and every neighbour cooperating, the
       block changes state in every cycle (pipeline model).

Models
------

The two models hold the parts of the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Model
     - Contents
     - Step
   * - messages (``model/murphi/ipb_messages.m``)
     - The block, the L1I and the L2 exchanging candidates, prefetch requests,
       fills, line invalidations and their acknowledgements, invalidate-all,
       lookups and their responses, promotions with their grants, and
       cascades with their credits. The L2 completes stores, evicts lines
       with a back-invalidation of the L1I, and returns credits.
     - one transfer or one action of a neighbour
   * - tag pipeline (``model/murphi/ipb_tag_pipeline.m``)
     - The registers of the RTL from the port registers through the tag read,
       hit decision, bank read and line register, the tag, valid, pending,
       referenced and pinned state of each way, the outstanding table and
       request port, the fill buffer with its registered write-port select,
       the allocation queue head, the invalidation sequencer, and the
       promotion, victim and cascade registers as far as they hold line state.
     - one clk_l2 cycle with every input drawn again

Both models hold one set and two line addresses, the smallest size at which
requests collide. Two lines never evict each other from two ways, so each
model also starts once with a single way in use, in which every claim of one
line evicts the other. The remaining sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Messages
     - Tag pipeline
   * - ways in use
     - 2, and 1
     - 2 in one way-pair, and 1
   * - outstanding entries
     - 2
     - 2
   * - cascade credits
     - 2
     - not counted
   * - hits in flight (promotion slots)
     - 2
     - 2
   * - responses waiting
     - 2
     - taken at once
   * - fill buffer entries
     - none (a fill is one step)
     - 2
   * - allocation queue entries
     - 1
     - 1
   * - victim slots
     - 1
     - 1
   * - lines that the L2 invalidates
     - both
     - one

``make model`` at commit ``26acbd9`` gave the figures of the table below on
two threads. The message model spends about half of its time proving its
liveness goals.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 18 20

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 4,065,006
     - 30,550,487
     - 197
     - no error
   * - tag pipeline
     - 823,752
     - 8,192,714
     - 173
     - no error

Left out
--------

Both models leave out the filter and training, the counters, APB, resets and
scan. A candidate either passes the filter or is not offered. The tag pipeline
model was cut down until it ran in under five minutes, and it leaves out the
following, each of which the message model or a testbench run covers.

* Credit counts and credit claims, the response queue and aging. In each
  cycle the model draws whether a credit is in hand. The message model counts
  credits and claims, and the inclusion and backpressure runs measure them.
* Data and tag parity faults, and invalidate-all. The message model holds
  the data parity faults and invalidate-all, and the parity run holds both
  kinds of fault.
* The allocation queue behind its head, and with it the update of a waiting
  entry's tag record by another claim. The races run covers it.
* The second way-pair, whose promotion reads appear as an input that holds a
  victim read back.
* The gap between an acknowledgement and the end of the L2's store, which the
  message model explores. The pipeline model's L2 completes its store in the
  cycle of the acknowledgement.
* The same-cycle merge of a claim's tag write into a read. The read takes the
  tags of its decision cycle, which is what the merge gives.
* Candidates for a line that the block already holds, and lookups that the
  L1I would not make. A candidate is offered only for a line that is neither
  present nor outstanding when it is offered.
* Livelocks. The pipeline model finds a cycle that changes nothing, but not a
  loop of several states.

Decisions
---------

The models needed the decisions below, which the documents now state.

1. The line flops are sampled in the cycle in which the tag read returns, as
   rule 7 of section 5 now says. Sampled in the cycle in which the read is
   issued, as the earlier wording read, a lookup of a line claimed in that
   cycle sees the new tag on the old line's valid bit and promotes the old
   line's data under the new address, which is case A2 of "Tours-IPB Design
   Review". The RTL already sampled them at the decision.
2. The L2 answers a prefetch request that it takes after a line
   invalidation's acknowledgement with the line as the store leaves it.
   Otherwise the message model installs the old line from such a fill and
   later cascades it. Assumption 7 of "Tours-IPB Ports and Registers" says so.
3. The L1I discards a promotion whose line the L2 has back-invalidated since
   its cascade (assumption 3 of "Tours-IPB Ports and Registers"). The models
   mark, at each removal of a line from the L2, the promotions of the line
   whose normal-priority cascades the L2 has already taken.
4. The hold of a claim in the cycle in which a lookup of its set decides is
   not needed for ownership, data or order, since the tag pipeline model
   finds no error without it. It keeps a line that has just hit from being evicted as
   unused and trained down (case R7 of "Tours-IPB Design Review"), which the
   races run checks.
5. The wait of a line invalidation for an empty fill buffer is implied by its
   other conditions at the model's size, because a fill that is left when
   they hold is handled in that cycle, before the tag read. The condition
   stays in the RTL, and no larger size was checked without it.

Findings and tests
------------------

Each counterexample became a directed case of the testbench, as the table
below gives.

.. list-table::
   :header-rows: 1
   :widths: 36 14 24 26

   * - Counterexample
     - Model
     - Change
     - Directed case
   * - The L2 takes a prefetch request of a line between the acknowledgement
       of its invalidation and the end of its store, and answers it with the
       old line, which is installed and cascaded.
     - messages
     - assumption 7 of "Tours-IPB Ports and Registers"
     - invalidate run, "claim around a line invalidation", in which a request
       shown after the acknowledgement fetches the line again and hits, and
       one claimed before it is discarded
   * - Rule 7 read with the line flops sampled in the read cycle promotes the
       old line's data under a claimed line's address
       (``tests/cases/model_pipeline_flops_at_read.patch``).
     - tag pipeline
     - rule 7 of section 5
     - races run, "claim against a lookup of its line"
   * - A lookup that decides before the failed promotion read of an earlier
       hit of its line has invalidated it also hits, and its read fails again,
       so the line is counted twice.
     - an earlier form of the tag pipeline, with data parity faults
     - section 4.5 of "Tours-IPB Ports and Registers" counts each failed read
     - parity run, "two hits of a line that fails parity"

The cases ``model_messages_copy_kept.patch`` (an invalidation that does not
cancel a promotion's copy that has not left) and
``model_pipeline_fill_passes_victim.patch`` (a fill that does not wait for the
victim read of its way) show that each model fails on a dropped rule. The run record "Model Check of the Line Protocol"
gives the runs and the other rules that were dropped on trial.
