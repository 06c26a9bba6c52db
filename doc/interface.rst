=================================
Tours-IPB Ports and Registers
=================================

.. sectnum::
   :suffix: .

Tours-IPB is the L2-side instruction prefetch buffer of one core. Prefetch
candidates enter on the west edge, prefetch requests, fills and cascades pass
on the south edge to and from the L2, and demand lookups and promotions pass on
the north edge to and from the L1I. Configuration and event counters are reached
over APB on the west edge. The block has one functional clock, ``clk_l2``
(850 MHz), and the APB clock ``pclk`` (100 MHz), which is asynchronous to it.
The parameter ``OPT_ENTRIES`` sets the number of outstanding prefetches
(24 planned, 16 to 32 allowed).

This document states what is seen at the ports and registers. The reference
model and the testbench are written from it.


Conventions
===========

Every port except the clocks and resets is sampled and driven on the rising
edge of its clock. A transfer happens in a cycle at whose closing edge both
signals of its handshake are high. Cycle 0 of a request is the cycle of its
transfer, and a latency of N cycles means that the answer's valid is first high
in cycle N.

Addresses are 46-bit physical addresses of 64-byte lines. For an address
``paddr``, the line address is ``paddr[45:6]``, the set is ``paddr[10:6]`` and
the tag is ``paddr[45:11]``. Two requests are for the same line when their line
addresses are equal. In ``fill_data``, ``prom_data`` and ``casc_data``,
doubleword ``i`` (0 to 7) occupies bits ``64*i+63`` to ``64*i``.

Every port has a register next to its pin. Outputs are driven from flops, so no
output depends on an input of the same cycle, and a ready never depends on the
valid of the same cycle.


Ports
=====

The table below lists every port of module ``tours_ipb``. The edge is the side
of the die on which the pin is placed. The reset value is held from the third
clock edge after the reset pin falls until the port opens (section 7).
Payload outputs that are not reset are unknown until their first transfer and
must be ignored while their valid is low.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 8 5 8 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Reset
     - Meaning
   * - ``clk_l2``
     - in
     - 1
     -
     - S
     -
     - functional clock, 850 MHz (1176.47 ps)
   * - ``rst_l2_n``
     - in
     - 1
     - async
     - S
     -
     - reset of the clk_l2 domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - W
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - W
     -
     - reset of the pclk domain, active low
   * - ``cand_valid``
     - in
     - 1
     - clk_l2
     - W
     -
     - prefetch candidate offered
   * - ``cand_ready``
     - out
     - 1
     - clk_l2
     - W
     - 0
     - candidate accepted
   * - ``cand_paddr``
     - in
     - 45:0
     - clk_l2
     - W
     -
     - candidate address (bits 5:0 are ignored)
   * - ``cand_pc``
     - in
     - 47:0
     - clk_l2
     - W
     -
     - PC of the instruction that triggered the candidate
   * - ``preq_valid``
     - out
     - 1
     - clk_l2
     - S
     - 0
     - prefetch request to the L2
   * - ``preq_ready``
     - in
     - 1
     - clk_l2
     - S
     -
     - request taken by the L2
   * - ``preq_paddr``
     - out
     - 45:6
     - clk_l2
     - S
     - not reset
     - line address of the request
   * - ``preq_id``
     - out
     - 4:0
     - clk_l2
     - S
     - not reset
     - outstanding entry, 0 to ``OPT_ENTRIES`` - 1
   * - ``fill_valid``
     - in
     - 1
     - clk_l2
     - S
     -
     - fill offered by the L2
   * - ``fill_ready``
     - out
     - 1
     - clk_l2
     - S
     - 0
     - fill accepted
   * - ``fill_id``
     - in
     - 4:0
     - clk_l2
     - S
     -
     - ``preq_id`` of the request that the fill answers
   * - ``fill_data``
     - in
     - 511:0
     - clk_l2
     - S
     -
     - line data
   * - ``fill_inv_valid``
     - in
     - 1
     - clk_l2
     - S
     -
     - line invalidation requested by the L2
   * - ``fill_inv_ready``
     - out
     - 1
     - clk_l2
     - S
     - 0
     - line invalidation complete (section 4.7)
   * - ``fill_inv_paddr``
     - in
     - 45:6
     - clk_l2
     - S
     -
     - line address of the invalidation
   * - ``dmd_valid``
     - in
     - 1
     - clk_l2
     - N
     -
     - demand lookup offered by the L1I
   * - ``dmd_ready``
     - out
     - 1
     - clk_l2
     - N
     - 0
     - lookup accepted
   * - ``dmd_paddr``
     - in
     - 45:6
     - clk_l2
     - N
     -
     - line address of the lookup
   * - ``dmd_rsp_valid``
     - out
     - 1
     - clk_l2
     - N
     - 0
     - response to a lookup
   * - ``dmd_rsp_ready``
     - in
     - 1
     - clk_l2
     - N
     -
     - response taken by the L1I
   * - ``dmd_rsp_hit``
     - out
     - 1
     - clk_l2
     - N
     - 0
     - 1 for a hit, 0 for a miss
   * - ``prom_valid``
     - out
     - 1
     - clk_l2
     - N
     - 0
     - promotion request to the L1I fill multiplexer
   * - ``prom_grant``
     - in
     - 1
     - clk_l2
     - N
     -
     - grant from the L1I fill multiplexer
   * - ``prom_paddr``
     - out
     - 45:6
     - clk_l2
     - N
     - not reset
     - line address of the promoted line
   * - ``prom_data``
     - out
     - 511:0
     - clk_l2
     - N
     - not reset
     - data of the promoted line
   * - ``prom_err``
     - out
     - 1
     - clk_l2
     - N
     - 0
     - the line failed its parity check and must not be installed
   * - ``casc_valid``
     - out
     - 1
     - clk_l2
     - S
     - 0
     - one line is cascaded to the L2 in this cycle
   * - ``casc_credit``
     - in
     - 1
     - clk_l2
     - S
     -
     - one cascade credit is returned in this cycle
   * - ``casc_prio``
     - out
     - 1
     - clk_l2
     - S
     - 0
     - 1 for normal insertion priority, 0 for low
   * - ``casc_paddr``
     - out
     - 45:6
     - clk_l2
     - S
     - not reset
     - line address of the cascaded line
   * - ``casc_data``
     - out
     - 511:0
     - clk_l2
     - S
     - not reset
     - data of the cascaded line
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - W
     -
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - W
     -
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - W
     -
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 11:0
     - pclk
     - W
     -
     - byte address (bits 1:0 are ignored)
   * - ``apb_pwdata``
     - in
     - 31:0
     - pclk
     - W
     -
     - write data
   * - ``apb_prdata``
     - out
     - 31:0
     - pclk
     - W
     - 0
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - W
     - 0
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - W
     - 0
     - access failed
   * - ``scan_en``
     - in
     - 1
     - static
     - W
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - W
     -
     - scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 7:0
     - both
     - W
     -
     - chain inputs (chains 0 to 6 on clk_l2, chain 7 on pclk)
   * - ``scan_out``
     - out
     - 7:0
     - both
     - W
     - 0
     - chain outputs, tied to 0 in the RTL until the chains are stitched


Handshakes
==========

Valid and ready
---------------

The candidate, prefetch request, fill, demand lookup and response interfaces
(``cand_``, ``preq_``, ``fill_``, ``fill_inv_``, ``dmd_`` and ``dmd_rsp_``) use
valid and ready. A sender that raises valid must hold it, and keep the payload unchanged,
until the transfer. The block keeps this rule on ``preq_`` and ``dmd_rsp_``, and
the testbench must keep it on ``cand_``, ``fill_``, ``fill_inv_`` and ``dmd_``. A
receiver may raise ready while valid is low. On ``fill_inv_`` the block raises
ready only once the invalidation is complete, so the transfer is its
acknowledgement (section 4.7).

Promotion
---------

The promotion interface uses request and grant. The block raises
``prom_valid`` and holds it, with the payload unchanged, until a cycle in which
``prom_grant`` is high. The L1I fill multiplexer may raise ``prom_grant`` in any
cycle, whether or not ``prom_valid`` is high, and a promotion is transferred in
every cycle in which both are high. A promotion with ``prom_err`` = 1 is
transferred like any other, and its ``prom_data`` is unspecified.

Cascade
-------

The cascade interface has no ready. Every cycle with ``casc_valid`` high
transfers one line, which the L2 must take, except from the cycle in which
``rst_l2_n`` falls until the port reaches its reset value (section 7). A line
shown in those cycles is not transferred. The L2 drops it and returns no
credit for it, and the block holds 8 credits again after the reset. Every cycle with ``casc_credit``
high returns one credit. The block holds ``CASC_CREDITS`` = 8 credits after a
clk_l2 reset and spends one on each transfer, so the number of transfers never
exceeds 8 plus the number of credits returned. A low-priority line
(``casc_prio`` = 0) is transferred only while the block holds at least two
credits, so it never takes the last one. The block registers ``casc_credit``
at the pin, so a testbench that counts a credit in the cycle of its return may
see one credit more than the block holds, never fewer.

APB
---

The APB port is an APB3 slave on ``pclk``. The access phase lasts until
``apb_pready`` is high, and ``apb_prdata`` and ``apb_pslverr`` are valid in
that cycle only. Every access other than a counter read completes in the first
cycle of its access phase. Counter reads insert wait states (section 8.3).

Assumptions on the neighbours
-----------------------------

The bounds and rules of this document hold when the neighbours behave as
follows, and the testbench must model them so.

1. The L2 returns a credit within 4 cycles of taking a cascaded line, so the
   credit for a transfer in cycle t is returned in cycle t + 4 at the latest.
   A later return delays lines but loses none.
2. The L2 returns exactly one fill for each prefetch request, carrying the
   request's ``preq_id``, at any time after the request's transfer. Any other
   fill is stray (section 6).
3. The L1I discards a promotion of a line that the L2 has back-invalidated
   since that line's normal-priority cascade.
4. The L1I never installs a promotion with ``prom_err`` = 1. It fetches the
   line from the L2 instead.
5. The clk_l2 neighbours share ``rst_l2_n``. While it is asserted they hold
   their valids and ``casc_credit`` low, and after it they return no fill or
   credit for a request or cascade made before it.
6. ``scan_en`` and ``scan_mode`` are 0 in functional mode, and both resets are
   asserted when the block leaves shift mode.
7. The L2 sends a line invalidation on ``fill_inv_``, and waits for its
   transfer, before it completes a store to a line or gives another cache
   ownership of it. It does so for every line that it has returned to the
   block by a fill, and for every line whose prefetch request it has taken
   and whose fill it has not yet transferred. It treats a cascade of the line
   transferred in or before the cycle of that transfer as older than the
   store, so it removes the line from itself, and back-invalidates the L1I,
   after that cycle. A prefetch request of the line that it takes after that
   transfer is answered with the line as the store leaves it, so the L2
   either holds such a request until the store is complete or reads the line
   for it afterwards. The buffer is not covered by the L2's inclusion of the
   L1I, so nothing else tells it of a store. ``INVALIDATE_ALL`` stays for
   software.


Operation
=========

Candidates and the filter
-------------------------

``cand_ready`` is 1 in every cycle from the end of initialization to the next
clk_l2 reset, so one candidate is accepted every cycle, and every accepted
candidate is decided by the filter. An accepted candidate passes the stages
below in order and is dropped at the first one that rejects it.

1. Filter. The candidate's filter counter is read in the cycle after its
   transfer and compared in the cycle after that, or the value 2 is taken
   in its place in a training turn (below). It passes when
   ``PF_ENABLE`` = 1 and the counter is at least ``THRESHOLD``, or when it
   passes as a probe. Otherwise it is dropped as filtered. A candidate that
   passes is counted as passed.
2. Duplicate check. The candidate is dropped as a duplicate if its line is
   held by an outstanding entry, or by an earlier candidate that is still in
   the pipeline, the allocation queue or allocation.
3. Allocation queue. The queue holds 4 candidates. A candidate that finds it
   full is dropped for lack of room. A queued candidate that is dropped at a
   later stage or by a lookup (section 4.3) leaves the queue in the cycle of
   the drop, wherever it stands, so a candidate decided in that cycle can
   take its place.
4. Tag read. The candidate reads the four ways of its set and is dropped as a
   duplicate if its line is present (valid or pending in the tag array).
5. Allocation. The candidate is dropped for lack of room if every way of its
   set is pending or pinned. Otherwise it waits for a free outstanding entry,
   claims it, chooses a victim (section 4.4), writes its tag with the pending
   bit, and sends a prefetch request.

A change of ``PF_ENABLE`` or ``THRESHOLD`` applies to the candidates decided
after it is in force. Candidates already past the filter go on. Prefetch
requests leave in the order in which their candidates were accepted.
``preq_id`` names the claimed entry, which may be any free entry.

The filter holds 4,096 2-bit saturating counters. The counter of a candidate is
selected by the 12-bit index below, which is the XOR fold of the trigger PC.
Bits 11:4 of the index select one of 256 filter words, and bits 3:0 the
counter in it.

``index = cand_pc[11:0] ^ cand_pc[23:12] ^ cand_pc[35:24] ^ cand_pc[47:36]``

Counters are 2 after initialization. A line remembers the index of the
candidate that allocated it. Training changes a counter by one step and
saturates at 0 and 3. The updates are these.

* Up, on the first hit of a line since its fill.
* Up, on a demand lookup that is the first to mark an outstanding entry
  (section 4.3).
* Up, on a demand lookup that meets a candidate of its line before
  allocation, also one that the filter drops if the lookup is transferred no
  later than the candidate (section 4.3).
* Down, on the choice of a valid, unreferenced victim with good tag parity.

A candidate's filter decision includes every update that was triggered before
the cycle of the candidate's transfer and not dropped, unless the candidate is
decided without its counter (below). An update is triggered
in the first cycle of ``dmd_rsp_valid`` of the lookup that causes it, or in the
first cycle of ``preq_valid`` of the allocation that chose the victim. An update
triggered in or after the candidate's transfer cycle may or may not be
included.

An up and a down update of the same counter in the same cycle cancel, so
neither changes the counter or is dropped. The filter keeps 8 words in a
cache and holds up to 2 updates of other words until their word is read. An
update is dropped, and counted, only when its word is neither in the cache
nor placed in it in that cycle, and two held updates are waiting. When one
place is left for two updates of the same cycle, the up takes it and the
down is dropped. The filter's reads for decisions come first, so updates are
dropped only while candidates for words outside the cache take the filter in
nearly every cycle. The specification's Filter Scheme section gives the
cache, its port schedule and the bounds on dropped updates.

While training waits, the filter takes a training turn in at least one cycle
in 8, and in the cycle after it when updates wait. A candidate whose cycle 1
is a turn and whose filter word is not in the cache or arriving is decided as
if its counter were 2, and is counted (counter 20). With the reset value of
``THRESHOLD`` it passes. A dirty cache word is written back within 63 cycles
of becoming dirty. A held update is applied within 17 cycles of entering a
slot, deferred by 8 cycles for each turn in which an update lands on the
entry that the turn frees, as the specification's Filter Scheme section
derives.

A probe gives a counter that is below the threshold a way back up. When
``PF_ENABLE`` = 1 and ``PROBE`` is not 0, the candidates that fail the threshold
compare are counted, and every 2^m-th of them (m = ``PROBE``) passes as a probe
instead of being dropped. The count restarts at a clk_l2 reset and whenever a
different value of ``PROBE`` comes into force. A probe then goes on like any
other passing candidate, and may still be dropped as a duplicate or for lack
of room.

Fills
-----

An outstanding entry waits for its fill from the transfer of its prefetch
request to the transfer of the fill. A fill is handled by its ``fill_id`` as
follows.

* Waiting entry, not marked. The fill is installed. The line becomes valid and
  unreferenced with the fill's data, and the entry is freed.
* Waiting entry, marked by a demand lookup, a line invalidation or
  ``INVALIDATE_ALL``. The fill is
  discarded without any write to the banks or tags, the way that was pending
  for it becomes invalid, and the entry is freed.
* Any other id, either ``OPT_ENTRIES`` or more, or an entry that is not waiting
  at the fill's transfer. The fill is stray. It is discarded and no state
  changes. A fill whose entry is freed by an earlier fill before it is handled
  is also stray.

A freed entry can be claimed again from the next cycle, so an id is never
reused before its fill has been transferred. ``fill_ready`` falls only while
both entries of the two-entry fill buffer wait for their data bank, while a
line invalidation is in progress (section 4.7), or for one cycle after
``INVALIDATE_ALL`` takes effect (section 4.6). It never
depends on ``fill_id``, ``casc_credit`` or ``preq_ready``.

Demand lookups, promotions and cascades
---------------------------------------

Every accepted lookup gets exactly one response, and responses leave in lookup
order. A lookup hits when its line is valid and its tag parity is good. A hit
has three results.

1. The response has ``dmd_rsp_hit`` = 1.
2. The line is promoted once, with its address and data.
3. The line is cascaded once at normal priority (``casc_prio`` = 1), with the
   same address and data, unless its promotion read fails the parity check
   (section 4.5).

The line then stays valid and is referenced. A hit on a referenced line is
promoted and cascaded again, without training.

A lookup that misses has no promotion. A lookup whose line is held by an
outstanding entry misses and marks the entry, so that its fill is discarded.
A lookup whose line is held by a candidate that has not yet claimed an entry
misses and drops that candidate. In both cases the candidate's counter trains
up, but only for the first lookup that marks the entry or drops the candidate.
A lookup transferred in the cycle before a candidate that the filter drops, or
in its cycle, also trains its counter up, and the candidate is counted as
filtered. A lookup in the cycle after such a candidate does not meet it.

A lookup makes at most one training update. When it meets more than one
candidate of its line, in the allocation queue, at the filter decision or at
the filter read, only the counter of the oldest of them trains up. A lookup
that is the first to mark an outstanding entry trains that entry's counter
only, also when it meets candidates of its line. Counter 14 counts each
update once.

``dmd_ready`` is driven from a flop, so it reflects the lookups in flight at
the end of the cycle before. A lookup is in flight from its transfer until its
response transfer if it misses, or until its promotion transfer if it hits.
Outside reset and initialization, ``dmd_ready`` falls only in the cases below.

1. At least 7 lookups hold promotion slots. A hit holds one until its
   promotion transfer, and a miss until its miss decision.
2. At least 4 lookups wait for the transfer of their response.
3. At least 6 lookups in flight hold a credit claim. A hit holds its claim until
   its normal-priority cascade enters the cascade output register, or, when
   its line fails parity or its cascade is cancelled by a line invalidation,
   until the line enters the promotion output register.
4. A victim read has waited 8 cycles for its data bank, or the low-priority
   line at the head of the cascade buffer arrived in the buffer 8 or more
   cycles before. A line ages from its arrival, so one that waited behind
   another can hold ``dmd_ready`` low from the cycle it reaches the head.
   ``dmd_ready`` stays low until the read has been made or the line has left.
5. A line invalidation is in progress (section 4.7).

Other than through cases 4 and 5, candidates, fills and invalidations never
hold back a lookup.

Promotions leave in the order of their hits. The normal-priority cascade of a
promoted line is transferred in the same cycle as the promotion or earlier, and
normal-priority cascades leave in the order of their promotions.
``prom_valid`` for a lookup is first raised in a cycle after the transfer of
that lookup's response.

Evictions
---------

An allocation takes the victim from the ways of its set that are neither
pending nor pinned, in this order of preference: an invalid way, then a
referenced way, then an unreferenced way. Which of several equal ways is taken
is not specified at the ports. A line is pinned from its hit decision or victim
choice until its bank read and parity check are done.

An unreferenced valid victim is cascaded at low priority with its address and
data, and trains its counter down. A referenced victim is replaced without a
cascade, since the L2 already holds it. An unreferenced victim is taken only
when a cascade-buffer slot is free for it. Otherwise the allocation takes an
invalid or referenced way, or waits. Low-priority lines age, so that a stream of
promotions cannot hold one back for ever.

The duplicate check does not cover the cascade buffer, so a line can be
prefetched and installed again while its victim from an earlier installation
still waits there. A low-priority cascade of that earlier installation may
then follow a normal-priority cascade of the later one. Both carry the same
data, because a line invalidation in between discards the waiting victim
(section 4.7). When a low-priority cascade arrives for a line that the L2
already holds, the L2 must keep its own copy and its replacement state, and
return the credit as for any other transfer.

The testbench can check these consequences, each for one installation of a
line, from its fill to its eviction.

* A set never holds more than four valid or pending lines.
* A low-priority cascade carries an installation that has not hit, and that
  installation is cascaded only once.
* An installation that has hit is never cascaded at low priority.

Parity
------

The tag array keeps a parity bit over each 35-bit tag and an even parity bit
over each doubleword of the line. Tag parity is written at allocation and data
parity at the fill.

Tag parity is checked on every lookup, allocation and line invalidation read
of a set. A valid way with bad tag parity never hits. It is invalidated at the
read that finds it, without a cascade or training, and is counted once. A line
invalidation therefore also clears every way of its set whose tag fails
parity, since such a way may hold the invalidated line under a corrupted tag.

Data parity is checked on every promotion read and victim read. A promotion
read with a parity error is transferred with ``prom_err`` = 1, its
normal-priority cascade is cancelled without spending a credit, and the line
is invalidated. A victim with a parity error is not cascaded, and its counter
still trains down. Each read that fails is counted once. A lookup that decides
before the failed read of an earlier hit of the same line has invalidated it
also hits, and its read fails too, so that line is promoted twice with
``prom_err`` = 1 and counted twice.

``CMD.INJECT_DATA_PARITY`` inverts the parity bit of doubleword 0 of the next
fill that is installed. ``CMD.INJECT_TAG_PARITY`` inverts the tag parity bit of
the next fill that is installed. An injection stays armed until a fill is
installed, a clk_l2 reset clears it, and both injections can apply to the same
fill.

Invalidate-all
--------------

``CMD.INVALIDATE_ALL`` takes effect in one clk_l2 cycle after its crossing.
In that cycle every valid line becomes invalid without a cascade or training,
and every outstanding entry is marked, so that its fill is discarded. A marked
entry and its pending way still hold the line until the fill arrives, so
candidates for that line are dropped as duplicates and lookups of it miss
without training. Candidates in
the pipeline and queue go on. A lookup that has already answered hit is still
promoted and cascaded, and a victim that has already been chosen is still
cascaded.

Every lookup accepted after ``STATUS.CFG_PENDING`` has returned to 0 misses,
unless its line was installed from a prefetch request transferred after that.
A line requested between the write and that point may or may not be
invalidated.


Line invalidation
-----------------

The L2 removes a line from the buffer with a line invalidation. It raises
``fill_inv_valid`` with the line address on ``fill_inv_paddr`` and holds both
until the transfer. The block takes an invalidation only outside reset and
initialization, handles one at a time, and raises ``fill_inv_ready`` for one
cycle when the invalidation is complete. This happens at most 24 cycles after
the first cycle in which the block sees ``fill_inv_valid`` with its ports
open, whatever ``prom_grant`` and ``casc_credit`` do.

Let cycle 0 be that first cycle. When ``fill_inv_valid`` is high as
initialization ends, cycle 0 is the last cycle before ``cand_ready``,
``dmd_ready`` and ``fill_ready`` rise. The invalidation is in progress from
cycle 2 to its transfer. In that time ``dmd_ready`` and ``fill_ready`` are low,
and no allocation claims an entry from cycle 1 on. Lookups and fills
transferred before cycle 2, and the bank reads already under way, finish
first.

Let cycle t be the cycle of the transfer. The results are these.

1. A line that is valid in the buffer becomes invalid, without a cascade or
   training.
2. An outstanding entry for the line is marked, so that its fill is discarded
   and counted as a discarded fill. The counter does not train, and neither
   does a later lookup that meets the marked entry.
3. A promoted line whose normal-priority cascade has not been transferred by
   cycle t, that is in or before it, is promoted with ``prom_err`` = 1, and
   the cascade is cancelled without spending a credit. The line keeps its
   credit claim until it enters the promotion output register, as a line that
   fails parity does. A promotion whose cascade was transferred by cycle t is
   transferred unchanged, and assumptions 3 and 7 of section 3.5 cover it.
4. An unreferenced victim with the line's address that has not been
   transferred by cycle t is discarded without a cascade, and its training
   down still counts. A cascade in cycle t is older than the invalidation.
5. Candidates for the line go on as usual. A prefetch request made after
   cycle t fetches the line again.
6. Every valid way of the set whose tag fails parity becomes invalid and is
   counted as a tag parity error (counter 18), whatever line it held, as at a
   lookup's read.

So after cycle t no cascade of the old line is transferred at either
priority, no promotion of it with ``prom_err`` = 0 is transferred unless its
cascade left first, and every lookup of the line misses until the line is
installed from a prefetch request transferred after cycle t. An invalidation
of a line that the buffer does not hold changes nothing but the time it takes
and the ways of result 6.
Each invalidation is counted (counter 19).


Latency, throughput and order
=============================

The bounds below hold with ``dmd_rsp_ready`` and ``prom_grant`` held high and
credits returned as section 3.5 states.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Measure
     - Bound
     - Condition
   * - lookup transfer to ``dmd_rsp_valid``
     - at most 4 cycles
     - every lookup
   * - lookup transfer to ``prom_valid``
     - at most 6 cycles
     - every hit
   * - candidates accepted and decided by the filter
     - 1 per cycle
     - ``cand_valid`` held high
   * - promotions plus fills
     - 2 per cycle
     - over a burst in which fills arrive every cycle for one way-pair and
       hits stream to the other
   * - lookups accepted
     - 1 per cycle
     - hits streaming with no low-priority line waiting

A way-pair is ways 0 and 1, or ways 2 and 3. Prefetch bandwidth is bounded by
``OPT_ENTRIES`` lines for each entry life of the fill round trip plus at most 2
cycles. The specification derives the figures that the testbench prints.

The order rules, each checkable at the ports, are these.

1. Responses leave in lookup order.
2. Promotions leave in the order of their hits.
3. A promoted line's normal-priority cascade is transferred no later than its
   promotion.
4. ``prom_valid`` for a lookup rises only after that lookup's response has
   been transferred.
5. Prefetch requests leave in candidate order.
6. The order of low-priority cascades, among themselves and against
   normal-priority cascades, is free.


Requests that meet
==================

The table below gives the outcome wherever two requests meet on one line or
one resource. Where it says that either outcome is allowed, the reference model
must accept both and check that the counters agree with the one taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two candidates for the same line, at any gap
     - Only the first can issue a prefetch request. The later one is dropped as
       a duplicate while the first is in flight, outstanding or present. If
       the first is dropped for another reason in the same cycles as the
       later one's duplicate check, either outcome is allowed for the later
       one.
   * - Candidate against an outstanding entry for its line
     - The candidate is dropped as a duplicate, also when the entry is marked.
   * - Lookup against a candidate for the same line, which is not present
     - A lookup transferred from the cycle before the candidate to the cycle
       after it misses and drops it, so no request for that line leaves,
       unless the candidate has been dropped for lack of room, in which case
       there is no training. A later lookup, while the candidate is still in
       flight or outstanding, misses and either drops the candidate or marks
       the entry that it has claimed, whose fill is then discarded. The
       counter trains up once in either case. A lookup transferred two or
       more cycles before the candidate does not meet it, and the candidate
       goes on. A candidate that the filter drops is met only by a lookup
       transferred in the cycle before it or in its cycle.
   * - Lookup against the fill of its line
     - A lookup transferred before the fill misses, and the fill is discarded.
       A fill is installed in the cycle after its transfer when the fill
       buffer is empty and no promotion read of its way-pair waits, and a
       lookup transferred one cycle or more after the fill then hits with good
       parity. A lookup transferred from the fill's cycle until its
       installation may hit or miss, and on a miss the fill may be installed
       or discarded.
   * - Lookup against an allocation in the same set
     - A lookup whose line is chosen as victim between its tag read and its
       hit decision answers miss. A line that answered hit is never the
       victim until its bank read is done, so its promotion always carries its
       own data.
   * - Fill against a promotion in the same way-pair
     - The promotion read takes the data bank first and the fill waits in the
       fill buffer. Both complete. In different way-pairs both proceed in the
       same cycle.
   * - Fill against a victim read of its own way
     - The fill waits until the victim read has completed, so the cascaded
       victim carries the old line.
   * - Victim read against promotion reads
     - At most one bank read happens in a cycle. A victim read that has waited
       8 cycles holds ``dmd_ready`` low until it has been made (section 4.3).
       Every cascade carries its own line's data.
   * - Training against a decision on the same filter word
     - The decision includes the update if it was triggered before the
       candidate's transfer and not dropped, and may include it otherwise
       (section 4.1). Decisions never wait for training.
   * - A candidate against a training turn
     - The candidate is decided with its counter, or with the value 2 when
       its filter word is neither cached nor arriving. Either is allowed at
       the ports, count 20 counts the second, and count 20 never exceeds
       count 0 (section 4.1). The candidate is accepted and decided in
       either case.
   * - Parity error on a promotion
     - ``prom_err`` = 1, no cascade of that line, no credit spent, the line is
       invalidated and counted. Training up still counts if it was the line's
       first hit.
   * - Parity error on a victim
     - No cascade, the line is counted, and training down still counts.
   * - Bad tag parity on a lookup, allocation or line invalidation read
     - The way is invalidated and counted once. It never hits and is never
       cascaded or trained.
   * - Stray fill (id out of range, or entry not waiting)
     - Accepted with ``fill_ready`` unchanged, discarded without any write,
       and counted.
   * - ``INVALIDATE_ALL`` against outstanding fills
     - Fills of entries outstanding when it takes effect are discarded and
       counted. Their ids are not reused until those fills arrive.
   * - ``INVALIDATE_ALL`` against a lookup in flight
     - A lookup that has answered hit is promoted and cascaded. A lookup that
       has not reached its hit decision may hit or miss.
   * - Line invalidation against a lookup of the same line
     - A lookup transferred after the invalidation misses. A lookup already
       in flight when ``fill_inv_valid`` is first seen finishes first, and if
       it hits, its promotion follows rule 3 of section 4.7.
   * - Line invalidation against the fill of its line
     - A fill transferred before the invalidation is installed or discarded
       first, and the line is invalid after the transfer of the invalidation
       in either case.
   * - Line invalidation against an allocation of its line
     - An entry claimed before the invalidation is marked. A claim after it
       sends a new prefetch request, whose fill is installed.
   * - Line invalidation against ``INVALIDATE_ALL``
     - Each takes effect on its own, in either order.
   * - Every way of a set pending or pinned at allocation
     - The candidate is dropped and counted. ``cand_ready`` stays high.
   * - Allocation queue full
     - The candidate is dropped and counted. ``cand_ready`` stays high.
   * - Credits withheld by the L2
     - Promotions and their cascades stop, then ``dmd_ready`` falls.
       ``fill_ready`` never waits for a credit. It may fall while a fill waits
       behind a promotion read of its way-pair (section 4.2), but stays high
       once the hits in flight have been read. Every waiting victim is
       cascaded once credits return.
   * - ``prom_grant`` held low
     - Promotions wait, then ``dmd_ready`` falls. Every hit is promoted exactly
       once after the grant returns.


Resets and initialization
=========================

Each reset pin may change at any time and is synchronized into its own domain
by two flops. The clk_l2 domain enters reset within 3 cycles of ``rst_l2_n``
falling and leaves it within 3 cycles of ``rst_l2_n`` rising. Transfers in the
cycles between the pin falling and the outputs reaching their reset values are
lost, as the neighbours drop theirs too. No port accepts a transfer while the
logic behind it is in reset or initialization.

Reset of clk_l2 alone
---------------------

A reset of clk_l2 alone clears every line, outstanding entry, queue, pipeline
and counter, disarms parity injection, and restores ``CASC_CREDITS`` to 8.
A reset too short for pclk to see, during which ``STATUS.L2_IN_RESET`` stays 0,
does the same, and never repeats a configuration transfer or command that
clk_l2 took before it.
The filter counters are set to 2 by a sweep of the 256 filter words that the
reset starts. The APB registers keep their values, and their transfer to
clk_l2 starts when the reset ends. Initialization ends, and ``cand_ready``,
``fill_ready`` and ``dmd_ready`` may rise, only when both the sweep and the
transfer are complete. With ``pclk`` running and ``presetn`` high, this happens
within 300 clk_l2 cycles of ``rst_l2_n`` rising. The first candidate is
filtered with the programmed settings and counters of 2. A reset works whether
or not the clock gates were closed when it came.

Reset of pclk alone
-------------------

A reset of pclk alone returns the APB registers to their reset values and
drops commands not yet sent. The clk_l2 ports, traffic and counters go on. The
reset values are then transferred to clk_l2 and come into force there in one
cycle, while ``STATUS.CFG_PENDING`` is 1. ``apb_pready`` is 0 while the pclk
domain is in reset, which ends within 3 pclk cycles of ``presetn`` rising. An
access started earlier waits with ``apb_pready`` low and then completes
normally, and so does an access that starts in the first pclk cycle after the
reset ends.

Both resets and clk_l2 held in reset
------------------------------------

While clk_l2 is held in reset, APB writes complete at once and their values
come into force when clk_l2 leaves reset, before its ports open. Commands
written while ``STATUS.L2_IN_RESET`` is 1 are dropped, since the reset leaves
the buffer empty. A counter read completes with ``apb_pslverr`` = 1.
When both domains leave reset, the clk_l2 ports open only after the reset
values have been transferred.

Shift mode
----------

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) both clocks run at 100 MHz,
every clock gate is transparent, both synchronized resets are held inactive,
and eight chains shift. The functional ports have no meaning in this mode.


Registers
=========

Register map
------------

The registers are 32 bits wide on ``pclk`` and are listed in the table below.
Addresses are byte addresses, and address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0001
     - prefetch enable
   * - 0x004
     - ``THRESHOLD``
     - RW
     - 0x0000_0002
     - filter threshold
   * - 0x008
     - ``PROBE``
     - RW
     - 0x0000_0004
     - probe rate
   * - 0x00C
     - ``CMD``
     - WO
     - 0x0000_0000
     - commands, reads 0
   * - 0x010
     - ``STATUS``
     - RO
     - see below
     - reset and crossing status
   * - 0x100 + 4i
     - ``COUNT[i]``
     - RO
     - 0 after a clk_l2 reset
     - event counter i, i = 0 to 21 (0x100 to 0x154)

Any other address is unmapped. An access to an unmapped address, and a write to
``STATUS`` or ``COUNT[i]``, completes with ``apb_pslverr`` = 1 and has no
effect, and a read then returns 0. Unused bits read 0 and ignore writes.

Fields
------

The fields of the registers are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CTRL``
     - 0
     - ``PF_ENABLE``
     - 1 lets candidates pass the filter stage. 0 drops every candidate that
       reaches the filter stage, counted as filtered, and turns probes off.
   * - ``THRESHOLD``
     - 1:0
     - ``THRESHOLD``
     - a candidate passes when its counter is at least this value
   * - ``PROBE``
     - 3:0
     - ``PROBE``
     - m, so that one in 2^m filter-dropped candidates passes as a probe.
       0 turns probes off.
   * - ``CMD``
     - 0
     - ``INVALIDATE_ALL``
     - writing 1 invalidates every line and discards outstanding fills
   * - ``CMD``
     - 1
     - ``INJECT_DATA_PARITY``
     - writing 1 arms a data parity error for the next installed fill
   * - ``CMD``
     - 2
     - ``INJECT_TAG_PARITY``
     - writing 1 arms a tag parity error for the next installed fill
   * - ``STATUS``
     - 0
     - ``L2_IN_RESET``
     - 1 while ``rst_l2_n`` is low, as seen in pclk within 3 pclk cycles
   * - ``STATUS``
     - 1
     - ``CFG_PENDING``
     - 1 from a write to ``CTRL``, ``THRESHOLD``, ``PROBE`` or ``CMD``, or from
       a reset of either domain, until the register values are in force in
       clk_l2 and the commands have been carried out or dropped. It is 1 after
       a pclk reset.
   * - ``COUNT[i]``
     - 31:0
     - count
     - 32-bit wrapping count of event i (section 9)

Writing 0 to a ``CMD`` bit has no effect, and several bits may be written at
once. Commands written while an earlier transfer is still crossing are sent
with the next one, and two writes of the same command in that time are carried
out once. A read of ``CTRL``, ``THRESHOLD`` or ``PROBE`` returns the written
value at once, before it is in force in clk_l2.

Counter reads
-------------

A read of ``COUNT[i]`` sends a snapshot request to clk_l2 and holds
``apb_pready`` low until the value returns. The value is that of the counter in
one clk_l2 cycle between the setup phase and the completion. The read completes
with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 when ``STATUS.L2_IN_RESET`` is
1 at its start or during it, or when no value has returned after 64 pclk
cycles, so every counter read completes within 66 pclk cycles. The snapshot
register has no reset and loads only on a request, so a clk_l2 reset during a
read can make the read fail but cannot tear its value.

An event is counted within 8 clk_l2 cycles of the port transfer or decision
that shows it. Prefetch requests and promotions (counts 5 and 11) are counted
from a registered copy of their transfer, one cycle later than the other port
events. Counters read after the block has been idle for 16 clk_l2 cycles,
with no request or fill outstanding, are exact.


Counters
========

The 22 counters are listed in the table below. Each counts the events of its
row once, from the end of the last clk_l2 reset.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - i
     - Name
     - Event
   * - 0
     - candidates accepted
     - a transfer on ``cand_``
   * - 1
     - candidates filtered
     - a candidate dropped at the filter stage, because its counter is below
       ``THRESHOLD`` and it is not a probe, or because ``PF_ENABLE`` = 0
   * - 2
     - candidates duplicate
     - a candidate that passed the filter and is dropped at the duplicate
       check or the tag read because its line is present, outstanding or
       held by an earlier candidate, or is dropped by a demand lookup of its
       line
   * - 3
     - candidates without room
     - a candidate that passed the filter and is dropped because the
       allocation queue is full, or because every way of its set is pending
       or pinned at allocation
   * - 4
     - probes passed
     - a candidate below the threshold that passes as a probe (it is also
       counted as passed)
   * - 5
     - prefetch requests
     - a transfer on ``preq_``
   * - 6
     - fills installed
     - a fill installed into the buffer
   * - 7
     - fills discarded
     - a fill for a waiting entry that was marked by a demand lookup, a line
       invalidation or ``INVALIDATE_ALL``
   * - 8
     - stray fills
     - a fill whose id is ``OPT_ENTRIES`` or more, or names an entry that is
       not waiting
   * - 9
     - demand lookups
     - a transfer on ``dmd_``
   * - 10
     - demand hits
     - a lookup answered with ``dmd_rsp_hit`` = 1
   * - 11
     - promotions
     - a transfer on ``prom_``, including those with ``prom_err`` = 1
   * - 12
     - normal cascades
     - a transfer on ``casc_`` with ``casc_prio`` = 1
   * - 13
     - low cascades
     - a transfer on ``casc_`` with ``casc_prio`` = 0
   * - 14
     - training up
     - an up update generated (section 4.1), including those then dropped
   * - 15
     - training down
     - a down update generated (section 4.1), including those then dropped
   * - 16
     - training dropped
     - an update dropped because its filter word is neither cached nor
       placed in that cycle and two held updates are waiting (section 4.1)
   * - 17
     - data parity errors
     - a promotion read or victim read that fails its data parity check
   * - 18
     - tag parity errors
     - a valid way found with bad tag parity by a lookup, allocation or line
       invalidation read, and invalidated
   * - 19
     - line invalidations
     - a transfer on ``fill_inv_``
   * - 20
     - decided without counter
     - a candidate whose cycle 1 is a training turn and whose filter word is
       neither cached nor arriving, decided with the counter value 2 (it is
       also counted as filtered or passed)
   * - 21
     - candidates passed
     - a candidate that passes the filter, by its counter or as a probe

Once the block is idle, the counters obey these relations, which the testbench
can check.

* Count 0 equals the sum of counts 1 and 21.
* Count 21 equals the sum of counts 2, 3 and 5, so count 0 equals the sum of
  counts 1, 2, 3 and 5.
* Count 5 equals the sum of counts 6 and 7.
* Count 10 equals count 11, and count 11 equals count 12 plus the promotions
  with ``prom_err`` = 1.
