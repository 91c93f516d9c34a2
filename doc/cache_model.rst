Cache models
============

The fill path, the tags, the reference counts and the miss queue are
model-checked in Murphi (the Rumur checker) before their RTL. There are
two models of the released levels in model/murphi/:

- the fill message model (``fill_messages.m``), in which the block, the
  fill request port, the L1 and the fill data port each move on their own,
  in any interleaving. It checks the messages: the fill request, the eight
  beats of each line in request order, and the pairing of even and odd
  beats.
- the pipeline model (``pipeline.m``), one rule per ``clk_core`` cycle. It
  holds every table of the tag stage, the miss queue and the fill unit,
  and applies the rules of amravati-tex specification, Cache and fills,
  with no stall or bypass beyond those stated there.

The 32 KB derivative writes its fills differently and has a pipeline
model of its own (``pipeline_32kb.m``), described in the last section.

All of them check ownership, data, order and deadlock. A beat, a request
or a read that the receiving state does not expect is an error. Fields
that carry the line and row of a beat for the checks only are marked
ghost in the models.

We run them with ``make model`` outside CI, and the planted faults of
both with ``make model-faults``. The logs, with any trace, are written to
build/model/murphi/. Rumur is the Debian package ``rumur``. Its C output
is compiled with ``-O2 -mcx16`` and checked on one thread, and a model
that runs past five minutes fails.


Fill message model
------------------

One set of two ways, three line addresses, probes of one line each, a miss
queue of two probes and FIFOs of two lines. The block grants a probe at
once or not at all, with the same conditions as the pipeline. A miss
pushes one line into the fill request FIFO and one slot into the tracking
FIFO. The request port and the data port are each a register of one
message, so a message waits there until its receiver takes it.

The L1 holds up to two requests and returns the eight beats of each in
request order. The block counts beats itself (the beat carries no tag),
holds an even beat, and writes it with the following odd beat into the
slot at the head of the tracking FIFO. The line stops being pending at its
last pair. The queue head is read when its line is not pending, and its
reference count drops at that read. The invalidate command clears every
valid bit once the queue is empty.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - no line in two ways, a pending line has a non-zero count, every
       count equals the number of queued probes that use its way, a pair
       is written only into a way whose tag is the beat's line, and no
       second request for a line in flight reaches the L1
   * - data
     - each slot's pairs carry the line that wrote them, or stale when the
       even and odd beats of a pair do not belong together, and a read
       compares all four pairs with the probe's line
   * - order
     - each beat is the next row of the line at the tracking head, and
       probes leave in grant order
   * - deadlock
     - stuttering deadlock detection, and from every state the queue can
       empty (liveness)


Pipeline model
--------------

Two tag banks of one set each. Bank 0 has two ways and three line
addresses, so a miss can find every way referenced. Bank 1 has one way and
two line addresses, so a probe can hit in one bank and miss in the other,
or miss in both. A probe uses one line in each tag bank or only one of
them, as a quad's lines use distinct tag banks. The miss queue holds three
probes, and the fill request FIFO, the tracking FIFO and the L1 two lines
each. A line has eight beats.

Three probes are the fewest at which a read can meet a pair write. Fills
return in request order and the queue is read in order, so a head whose
own fill has just finished is read before the next line's first pair
(that pair needs two beats). The collision needs a probe that waits for a
fill, a hit behind it and a miss behind that, whose first pair arrives in
the cycle after the first probe's read. With a queue of two the read
arbitration is never exercised.

In every cycle the L1 takes the fill request at the FIFO head or not, and
sends the next beat or not. The walker's probe enters an empty tag stage
between two cycles, which is the same as offering it at the edge that
emptied the stage. All decisions of a cycle are taken on the state at its
clock edge:

- the grant, whole or nothing, with the queue, both FIFOs and the zero
  counts counted before any pop or count-down of the same cycle.
- the pair write, in the cycle that an odd beat is at the data port.
- the read of the queue head, when none of its lines is pending and no
  pair write takes the banks.
- the clear of every valid bit, when an update sequence waits and the tag
  stage and miss queue are empty.

A granted miss writes its tag, valid and pending bits at the grant edge,
takes the first way with a zero count from the set's round-robin pointer,
moves the pointer past it, and pushes its line and slot into the two
FIFOs in tag-bank order. The probe enters the miss queue at the same edge.

Ownership and data are checked as in the message model. The order of
fills is an invariant: the tracking FIFO lists the lines in the order in
which the L1 will return them, the line at the data port first, then the
L1's, then the fill request FIFO's. The miss queue is a shift register in
the model, so probes leave in order by construction, and only the message
model checks that order with tickets.

A trial with a liveness property, on an earlier form of this model with a
queue of two, proved about 300 of its 840,000 states a second after the
search, so deadlock is checked by stuttering detection only. That is
enough here, because a stuck tag stage holds the walker back and the L1
then runs out of work, so every choice of inputs leaves the state
unchanged. Covers show that the collisions below are reached.

- a stall for a free way, for fill FIFO room and for the miss queue
- a grant with two misses, and a hit on a pending line
- a valid line replaced
- a read that waits for a pair write
- a grant in the cycle in which a line completes
- a count equal to the queue depth
- a clear with valid lines


Results
-------

Run by ``make model`` (rumur v2025.02.02, one thread, ``cc -O2 -mcx16``).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - fill messages
     - 35,689
     - 68,247
     - 1 s
     - no error, liveness proved, every cover hit
   * - pipeline
     - 4,960,200
     - 17,015,388
     - 184 s, 198 s
     - no error, every cover hit

The correct models find no violation of the specification's rules at
these sizes. The pipeline times are from two runs on the shared machine,
and use about two thirds of the time limit. ``make model model-faults``
from a clean build/model/murphi/ took 4 min 21 s. A queue
of two would run faster, but then a read never meets a pair write.

Each planted fault is a value of the model's ``FAULT`` constant, and
``make model-faults`` builds and runs every variant, each of which must
fail. The traces are the checker's shortest. In the pipeline, probe
(a, b) uses line a of tag bank 0 and line b of tag bank 1.

.. list-table::
   :header-rows: 1

   * - model, fault
     - check that fails
     - trace
   * - messages 1: the head is read while its line is pending
     - probe reads words of another line
     - a miss on line 0, then the read (2 steps)
   * - messages 2: a miss takes a referenced way
     - probe reads words of another line
     - lines 0 and 1 miss and fill, a probe hits line 0 and waits behind
       line 1's probe, line 2 takes line 0's way and is filled, and the
       probe reads it (61 steps)
   * - messages 3: the even-beat register also takes odd beats
     - probe reads words of another line
     - one miss, eight beats, and the read finds every pair made of an
       odd beat twice (20 steps)
   * - pipeline 1: a stalled probe counts up its hits
     - a reference count counts its queued probes
     - probe (0, 0) misses in both banks, probe (0, 1) hits line 0 pending
       and stalls for bank 1's only way, and line 0's count goes to 2 with
       one probe queued (2 cycles)
   * - pipeline 2: the head is read while a line is pending
     - probe reads words of another line
     - probe (0, 0) misses in both banks and is read in the next cycle
       (2 cycles)
   * - pipeline 3: an allocation reaches the tags a cycle after its grant
     - probe reads words of another line
     - as fault 2, because the head finds no pending bit yet (2 cycles)
   * - pipeline 4: pending clears at the last even beat
     - probe reads words of another line
     - one miss, the L1 sends beats 0 to 6 and holds beat 7, and the head
       is read with pair 3 unwritten (11 cycles)
   * - pipeline 5: the fill request FIFO holds one line
     - deadlock
     - probe (0, 0) with two misses enters the stage and is never granted
       (0 cycles)


Rules for the RTL
-----------------

The models keep the following rules. Those marked with a fault were seen
to fail when the rule is broken. Where the specification leaves a choice
open, the rule is the one that the models take, and the RTL must keep it.

1. The tag stage decides the grant on the state at the clock edge. A
   queue entry, a FIFO place or a way whose count drops to zero in the
   same cycle is not counted as free. There is no bypass from the head
   read or from a FIFO pop into the grant.
2. Nothing of a stalled probe is committed: no count, tag, valid or
   pending bit, round-robin pointer, FIFO push or queue push (pipeline
   fault 1).
3. A miss writes its tag, valid and pending bits at the edge of its
   grant, and the probe enters the miss queue at that edge. The lookup of
   the next cycle sees the line, and the head check sees it pending
   (pipeline fault 3). Where the lookup is registered one stage ahead of
   the grant, the grant's allocations are forwarded into the lookup behind
   it: the same line becomes a hit on the allocated way, and a hit on the
   way that it replaces becomes a miss. The models have one tag stage, as
   the specification states, and do not contain that forward.
4. A probe that finds its line pending counts it up at the grant and
   requests no fill. No second request for a line in flight reaches the
   L1.
5. The queue head is read only in a cycle in which none of its lines is
   pending and no pair write takes the banks. Each of its counts drops at
   the edge of that read (pipeline fault 2, messages fault 1).
6. A line stops being pending at the edge that writes its last pair into
   the banks, never earlier (pipeline fault 4).
7. The misses of one grant are pushed into the fill request FIFO and the
   tracking FIFO in the same order, by tag bank. The block's own beat
   counter selects the even or odd beat and the pair row, and the head of
   the tracking FIFO gives the slot. The even-beat register loads on even
   beats only (messages fault 3). The tracking head is popped at the last
   pair. While the L1 returns beats only for requests it has taken, no
   beat meets an empty tracking FIFO, and the block needs no check for
   one.
8. A miss takes the first way with a zero count from the set's pointer,
   valid or not, and never a way with a non-zero count (messages fault 2).
   The pointer moves past that way only on a grant.
9. The fill request FIFO and the tracking FIFO each hold at least four
   lines, the misses of one probe. With less, a probe with more misses than
   the depth is never granted and the block stops (pipeline fault 5).
10. A count reaches at most the number of probes in the miss queue, so it
    needs ``MISS_QUEUE_DEPTH`` as its largest value (5 bits for 16 to 24).
11. A pending line always has a non-zero count, because the probe that
    allocated it holds a reference until its own read. So a miss never
    takes a pending way, and no fill is outstanding once the tag stage and
    the miss queue are empty. The update sequence may therefore clear the
    valid bits as soon as those two are empty, and the fill FIFOs and the
    beat register are then empty as well.
12. The head waits on the pending bits of its own slots. No fill sequence
    counter is needed, and none is modelled.


What the models leave out
-------------------------

- Four tag banks of four sets of four ways, 64 slots, and a miss queue of
  ``MISS_QUEUE_DEPTH``. The pipeline model keeps two tag banks of one set
  and a queue of three, so the set index, the XOR fold and lanes 2 and 3
  are not covered. The message model keeps one set and probes of one
  line.
- Texel data, the bank and crossbar swizzle and the filter. A pair is one
  value per slot and pair row, and a read covers all four pairs of a line.
- The fill request port register. It is folded into the fill request FIFO,
  which adds one place but keeps the order.
- The walker, setup and the result path. Probes are any line per tag bank,
  in any order.
- Resets. A core reset clears the block and the L1 together, so it returns
  to the start state, which is covered.
- Liveness of the pipeline model (stuttering deadlock detection only),
  and tickets on its probes.
- The old words of a slot. The pipeline model makes them stale when the
  slot is allocated or cleared, so the state does not grow with them. A
  correct read never sees them, but a faulty read of a line that comes
  back to its old slot is reported although the hardware would return the
  right words by chance.
- A lookup stage ahead of the grant, and its forward (rule 3).
- Timing of the L1. It takes requests and returns beats at any pace, so
  every latency is covered, but no bound on it is checked.


Test cases
----------

Each counterexample, and the collision that needed a queue of three, is a
directed testbench case. The result of every footprint must equal the
reference model's, and the bench fails on a time out.

- Partial grant (pipeline fault 1). Hold ``fill_data_valid`` low. Fill all
  four ways of one set with lines used by queued probes, then send a probe
  whose line in another tag bank hits and whose line in that set misses,
  and keep it stalled for at least 20 cycles. Release the fills, drain,
  then use five new lines in the set of the hit line in turn. A leaked
  count shows as a time out.
- Full FIFOs (pipeline fault 5). Hold ``fill_req_ready`` low until the
  fill request FIFO has fewer than four free places, then send a probe
  with four misses. It must be granted once the L1 takes requests again.
- Hit on a pending line (pipeline fault 2, messages fault 1). A miss on a
  line, and in the next cycles probes that hit the same line, with the L1
  spacing the beats. No probe may be read before the line's last pair.
- Back-to-back miss on one line (pipeline fault 3). Two probes on the same
  line in consecutive cycles. ``fill_req`` carries that line once, and the
  second probe is read after the fill.
- Back-to-back replacement (rule 3). A probe misses on a line whose set
  has one way with a zero count, holding a valid line Y, and the next probe
  in the following cycle uses Y. The second probe must miss, and Y is
  fetched again.
- Beat pairing (messages fault 3). One line's beats back to back, then
  another line's with a gap after every even beat. Every texel row must
  come from its own beat.
- Late last beat (pipeline fault 4). The L1 holds beat 7 of a line for
  several cycles after beat 6 while the queue head waits for the line.
- Busy set (messages fault 2). Queued probes hold the four ways of a set,
  one of them a hit waiting behind a miss, and a fifth line misses in the
  set. It must stall, not replace a referenced way, and its fill request
  must follow the release of a way.
- Read meets pair write (queue of three). A probe misses on line A, the
  next hits a filled line B, and the next misses on line C. The L1 returns
  A and then C with no gap. The hit meets C's first pair write and waits
  one cycle, and its result is correct. The bench records that the
  collision occurred.


32 KB derivative
----------------

The 32 KB derivative writes a line as two group writes of four beats
instead of four pair writes, and a line stops being pending after its
second group write (amravati-tex specification, 32 KB derivative, Fills).
That changes the write rule and the pending rule that the released
pipeline model checks. The derivative's pipeline model,
``pipeline_32kb.m``, is written from the released one, which stays
unchanged for the released levels.


Model
~~~~~

Beats 4j to 4j + 2 are held, and in the cycle in which beat 4j + 3 is at
the data port the fill unit writes group j of the slot at the tracking
head. The 768-bit hold register is modelled as the number of beats it
holds, with their line as a ghost field, and a group whose held beats are
not of the port's line is written stale. The group write has priority on
the banks, so a head that is ready in that cycle waits. The line stops
being pending, and the tracking head is popped, at the edge of its second
group write.

The head is read when its line is not pending and, for the last probe of
a footprint, when the accumulator holds a free result credit
(amravati-tex specification, Cache and fills, rule 5). The model has no
footprints, so the credit is an input of every cycle and any head may
wait for it. Tags, reference counts, the round-robin pointer, the grant,
the fill FIFOs, the L1 and the update sequence are those of the released
pipeline model.

We did not run the fill message model again. The group write changes
what the block does with the beats, not the messages. The fill request,
the eight beats of each line in request order and ``fill_data_ready`` are
unchanged, and a line still stops being pending when its last beat is
taken.


Sizes
~~~~~

The model has one tag bank of one set with two ways and three line
addresses, a miss queue of eight probes, and a fill request FIFO, a
tracking FIFO and an L1 of two lines each. A probe uses one line.

- Two ways are the fewest that hold two fills at once, so that one line's
  beats can follow the previous line's with no gap. The third line lets a
  miss find both ways referenced.
- Sets do not interact, and the set function only decides which lines
  share one, so one set is enough.
- The queue has the design's depth. When every head has its credit, the
  probes ahead of a line's probe are read one per cycle from the end of
  the previous fill, and the line's first group write comes four beats
  after that end at the earliest. A read then meets a first group write
  only with four probes ahead of the line's probe, and a second group
  write only with seven. Earlier forms of the model without the credit
  input showed this: at a queue of three neither collision was reached,
  and at five only the first one. With the credit input both were
  reached at a queue of three.

Larger tags did not fit the time limit. On an earlier form of this model
without the credit input, two tag banks at the released sizes took
4,853,640 states and 246 s at a queue of three, and at a queue of four we
stopped the run after 769 s and 14.9 million states. On the same form,
one tag bank of three ways and four lines at a queue of eight was stopped
after 317 s and 6.2 million states.


Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - as in the released model, and the way of every queued probe holds
       its line. A group is written only into a slot whose tag is its line
       and still pending, and never under a queued probe of another line.
   * - data
     - a read compares both groups with the probe's line, and the read of
       a line with group 0 written and group 1 not is reported on its
       own. A line that is not pending holds both groups of its fill. The
       hold holds as many beats as the beat counter has passed since the
       last group write, all of the line at the tracking head.
   * - banks
     - a read never takes the banks in the cycle of a group write, and a
       head that a group write held back is read in the next cycle if it
       still has its credit.
   * - order
     - as in the released model.
   * - deadlock
     - stuttering deadlock detection, as in the released model.

Covers show that these collisions are reached:

- a stall for a free way and for the miss queue
- a hit on a pending line, and a hit on a line between its group writes
- a head that waits on a line between its group writes
- a read that waits for a first group write, and one that waits for a
  second group write
- a valid line replaced, and a grant in the cycle in which a line
  completes
- a count equal to the queue depth, and a clear with valid lines


Results of the derivative model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run by ``make model`` (rumur v2025.02.02, one thread, ``cc -O2 -mcx16``).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - pipeline, 32 KB derivative
     - 1,728,920
     - 9,607,636
     - 84 s
     - no error, every cover hit

The model finds no violation of the derivative's rules at these sizes. It
took 84 s in each of two runs, under a third of the time limit. With the
released models already built, ``make model`` took 4 min 10 s.

Each new check was seen to fail once on a broken copy of the model, made
outside the repository and run with the same options. The traces are the
checker's shortest. Line A is the first line that misses, B or C the
next.

.. list-table::
   :header-rows: 1

   * - broken copy
     - check that fails
     - trace
   * - a line stops being pending at its first group write
     - a line that is not pending holds its whole fill
     - a miss on A and A's first four beats (7 cycles)
   * - the same, without that check
     - probe reads a line between its two group writes
     - as above, and A's probe is read in the next cycle (8 cycles)
   * - the read ignores the group write
     - read and group write meet on the banks
     - misses on A and C, beats back to back, and A's probe gets its
       credit in the cycle of C's first group write (15 cycles)
   * - the group write holds the banks for two cycles
     - read waits more than one cycle for a group write
     - as above, with the credit one cycle earlier (15 cycles)
   * - a miss may take a referenced way that is not pending
     - a queued probe's way holds its line
     - misses on A and B, A is filled while A's probe waits for its
       credit, and C takes A's way (12 cycles)
   * - the same, without that check and the one-cycle check
     - group written under a queued probe of another line
     - as above, until C's first group write (23 cycles)
   * - the hold is emptied only at the second group write
     - the hold keeps the leading beats of the group at the tracking head
     - a miss on A and A's first four beats (7 cycles)
   * - a miss may take a pending way, without the queued-way check
     - group written into a slot that its line does not own
     - misses on A and B, C takes B's way while B is filled, and B's
       first group write follows (15 cycles)

With only the queued-way check removed, the copy that takes a referenced
way fails the one-cycle check first. There the miss takes the way of a
head that a group write has just held back, and the head then finds its
line pending.


Decisions
~~~~~~~~~

The specification leaves these details open, and the model takes the
following choices. The RTL must keep them.

1. The hold loads beats 4j to 4j + 2 by the block's own beat counter and
   is empty after every group write. It needs no valid bits.
2. The group write is decided on the state at the clock edge, from a
   valid beat at the data port and the beat counter at 3 or 7. It writes
   group ``beat_row[2]`` of the slot at the tracking head.
3. The line stops being pending at the edge of its second group write,
   never at its first, and the tracking head is popped at the same edge.
4. A head that meets a group write is read in the next cycle if it still
   has its credit. The next group write is at least four beats later, so
   such a head never waits two cycles running.
5. The released rules 1 to 4 and 7 to 12 hold unchanged. In particular a
   miss takes neither a referenced way nor a pending one, and both broken
   forms were seen to fail above.
6. When results flow freely, a read meets a first group write only with
   at least four probes ahead of the filling line's probe, and a second
   group write only with seven, which needs the full ``MISS_QUEUE_DEPTH``
   of 8. Tests reach them on purpose, or by withholding result credits.


What the derivative model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Tag banks 1 to 3, probes of several lines and grants with several
  misses. The grant rules are unchanged, and the released pipeline model
  checks them with two tag banks.
- Eight sets of four ways and the set function.
- The stall for fill FIFO room. With two ways, two fills in flight hold
  both ways, so a miss stalls for a way before the FIFOs can stop it. The
  grant keeps the FIFO condition, but that stall is not reached.
- The held beats' data, which is a count with a ghost line, and the
  texel data, bank mapping, half select and crossbar. A group is one
  value per slot and group, and a read covers both groups of a line.
- Footprints and the result path beyond the credit, which any head may
  wait for in any cycle.
- The rest, as listed for the released pipeline model: the fill request
  port register, the walker and setup, resets, liveness, the old words of
  a slot, the lookup stage with its forward, and a bound on the L1's
  timing.


Test cases for the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correct model gave no counterexample, so the cases below are the
collisions nearest to the new rules and the traces of the broken copies.
The result of every footprint must equal the reference model's, and the
bench fails on a time out.

- Read meets a first group write. A probe misses on A, three probes hit
  A, and a probe misses on C. The L1 returns A and then C with no gap.
  The fourth probe is ready in the cycle of C's beat 3, waits one cycle,
  and reads A. The bench records that the collision occurred.
- Read meets a second group write. As above with six hits on A, which
  fills the queue of eight. The seventh probe on A meets C's beat 7 and
  waits one cycle, and C's probe is read after it.
- Probe between group writes. A miss on A, and the L1 holds beat 4 for at
  least ten cycles after beat 3 while probes hit A. They request no fill,
  and none is read before the cycle after A's beat 7.
- Withheld credit. A probe misses on A as the last probe of its
  footprint, the next misses on C, and ``res_ready`` is held low so that
  A's probe waits for its credit until C's beat 2 or beat 3. The read
  waits only for the group write.
- Busy set. Queued probes hold every way of a set, one of them a probe
  whose credit is withheld and one a line still being filled, and a new
  line misses in the set. It stalls until a count reaches zero, takes
  neither way early, and every queued probe reads its own line.
- Gaps inside groups. One line's beats back to back, another's with a gap
  after every beat but beats 3 and 7. Every texel row must come from its
  own beat.
