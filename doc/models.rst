Protocol and pipeline models
============================

The tag, credit and reorder protocol between the engine and the tiles, and the head check
that reads and writes its tables, are checked with two Murphi models in ``model/``. Both
were written from the interface specification and not from the RTL. ``make model`` (or
``make -C model``) generates a C verifier for each run with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with four threads. A run fails
on any error and when it takes longer than five minutes. Verifiers, logs and
counterexample traces are written under ``build/model/``.

Protocol model
--------------

``model/protocol.m`` works at the level of messages. It contains the ingress commit of
patterns into the pattern buffer and the expect slots, the egress, the fabric, the tiles,
the tag table, the valid and received bits and the head. It is checked at the smallest
size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - tiles
     - 2
     - 144
   * - patterns in one session
     - 3
     - unbounded
   * - return tags
     - 2
     - 32
   * - expect slots
     - 2
     - 32
   * - pattern buffer entries
     - 2
     - 2
   * - ``CREDIT_INIT``
     - 2
     - 2 (0 to 3)
   * - response beats per tag
     - 2
     - 4

The tile mask of each committed pattern is any non-empty set of tiles. The egress sends a
LOAD to the unfenced tiles of the mask once each holds a channel 0 credit, and then one
UNLOAD to each unfenced tile of the mask in tile order, taking tags in allocation order
and channel 1 credits. A LOAD whose mask holds no unfenced tile is skipped, and the LOAD
of pattern p waits until every UNLOAD of pattern p-2 has been sent or skipped. The fabric
is an ordered queue for each tile and channel, joined with the tile's buffer of
``CREDIT_INIT`` entries. Response beats and credit returns travel unordered and arrive
after any delay. A tile keeps both tile rules of the integration notes and returns a
credit when it frees a buffer entry. The data of a response is the number of the pattern
that the tile had applied, and it is compared with the pattern that owns the tag's slot.

One tile may fail at any point of the session, in one of these ways:

.. list-table::
   :header-rows: 1

   * - Failure
     - Behaviour after it
   * - silent on channel 1
     - takes UNLOADs and never answers them
   * - silent on channel 0
     - takes LOADs and never applies them, so it returns no channel 0 credit
   * - lost channel 0 credits
     - works, but its channel 0 credit returns are lost
   * - lost channel 1 credits
     - works, but its channel 1 credit returns are lost
   * - slow
     - works, but timeouts may expire on it, so its late beats reach the engine

The three timeouts expire at any time while the condition of the interface
specification (section Timeouts and fences) holds and the failed tile is among the tiles
waited on. This stands for a ``TIMEOUT`` that is longer than every wait on a healthy
tile. A healthy tile is never the only cause of an expiry, but it is fenced when the rule
under test fences it along with the failed tile.

A message that no state expects is an error. These are a LOAD or UNLOAD that reaches a
full buffer, a beat of a healthy tile that is dropped, a credit return above
``CREDIT_INIT`` and a valid beat of a free tag at the head. The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - every UNLOAD and beat in the fabric from an unfenced tile belongs to the current
       owner of its tag, a beat is written only into the tag of its own UNLOAD, and a slot
       is held while its pattern has tags
   * - data
     - every taken beat holds the pattern of the slot of its tag
   * - order
     - beats are compared in pattern order, tile order within a pattern and beat order
       within a tag
   * - credits
     - for every unfenced tile that has not lost credits, counter, buffer and returns in
       flight add up to ``CREDIT_INIT`` on each channel
   * - accounting
     - when a slot is freed, every tile of its mask has been compared in full or fenced
   * - fences
     - only the failed tile is ever fenced
   * - progress
     - the head, a waiting LOAD and a waiting UNLOAD each wait on a healthy tile only while
       the message or credit that ends the wait is on its way, no state without a
       successor exists (deadlock check), and the session can complete from every state
       (liveness)

Head-check model
----------------

``model/head.m`` steps the head check one core cycle at a time. It holds the tag table
(tile and outstanding bit), the valid and received bits for each tag and beat, the
reorder buffer, the head pointer, the allocation pointer and the fences. A cycle has three
inputs: the beat in the arrival register, an allocation asked for by the egress and the
expiry of the head timer. Every register is read at the start of a cycle and written at
its end. In one cycle the arriving beat is checked (outstanding tag, received bit,
source tile, fence), written to the buffer and marked received. It is also marked valid
unless the head takes it through the bypass. The head takes its beat when the valid bit is set or
the bypass applies, and the buffer is read in the next cycle. A tag is freed when its
last beat is taken, and it can be allocated from the next cycle on. A head tag whose tile
is fenced is ended at once. The head timer may expire in any cycle in which the head beat
is not taken.

The model has two tags of two beats, two tiles and eight allocations. The arriving beat is
any tag, beat and source tile in any cycle, so beats come in any order, repeated, late or
from the wrong tile. The data of a beat is the number of the allocation that its source
tile last answered for that tag, or a value that no allocation sent. The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - data
     - the buffer read in the cycle after a take returns the data of the tag's owner at the
       take, and every valid beat of an outstanding tag holds its owner's data, so no stale
       valid bit survives a reallocation
   * - order
     - beats are taken only from outstanding tags, in allocation order and beat order
   * - one-cycle loop
     - the head never leaves a valid beat of its tag behind, and a timeout never ends a tag
       whose head beat is valid or arriving
   * - progress
     - every allocation can still be finished (liveness)

Runs
----

The figures are from one ``make model`` on a shared machine with four threads. The
whole target, with the disproved rules and the broken copies below, takes about ten
minutes. The protocol model spends about a third of its time on the state space and the
rest on the liveness proof.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``protocol``
     - as checked
     - 2,460,255
     - 127 s
     - no error
   * - ``protocol_credit_1``
     - ``CREDIT_INIT`` of 1
     - 739,196
     - 32 s
     - no error
   * - ``head``
     - as checked
     - 20,335
     - 6 s
     - no error
   * - ``head_clear_before_write``
     - the clear of an ending tag comes before a write of the same cycle
     - 23,889
     - 6 s
     - no error
   * - ``head_allocate_in_free_cycle``
     - a tag can be allocated in the cycle in which it is freed
     - 22,167
     - 6 s
     - no error

The checked configuration holds two rules that the interface specification does not yet
state (F1 and F2 below). Each ``make model`` also runs the rules that the models
disprove, which must fail with their counterexample, and 17 broken copies of the models,
each of which must be caught by the check named in ``model/Makefile``. The protocol
model with three tags was run once with two threads and found no error in 5,106,266
states and 389 s. It is left out of ``make model`` because it passes the five-minute
limit. A ``CREDIT_INIT`` of 3 was not run.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Counterexample
     - Run that shows it
   * - F1
     - A tag is ended (head timeout or end at once) and its valid bits are cleared only
       when it is allocated again.
     - Tags 0 and 1 belong to tile A, and beat 0 of tag 1 is valid. The head timer of tag 0
       expires and fences A, and the head ends tag 1 at once, leaving its valid bit. Tag 0
       is allocated to tile B and completes. The head reaches tag 1, which is free, and
       takes the stale beat.
     - ``protocol_end_keeps_valid``, ``head_end_keeps_valid``
   * - F2
     - The LOAD credit timeout fences every idle tile that lacks a channel 0 credit.
     - Tile A has failed and lacks a channel 0 credit, and its timer expires. Tile B has
       answered every UNLOAD and its tags are free, but both of its channel 0 credit
       returns are still in the fabric. B is idle and lacking at that moment and is
       fenced with A.
     - ``protocol_fence_idle_lacking``
   * - L1
     - A beat is dropped when its received bit is set.
     - Tag 0 of tile A completes and is allocated to A again. A repeat of the old beat 0
       arrives after the allocation, passes every check and is taken as the new beat 0.
       The new beat 0 is then dropped as a repeat.
     - ``head_repeat_after_reuse``

F1 is fixed by clearing the valid bits of a tag when the tag is ended by its head
timeout or at once. A beat checked in the same cycle can only be a later beat of that
tag, and the head reaches it only after the tag is allocated again, so the order of the
clear and that write is free (``head_clear_before_write``). Clearing at the end keeps the
test of the outstanding bit out of the one-cycle head loop.

F2 is fixed by fencing only the tiles that were idle and lacking a channel 0 credit in
every cycle since the timer started. A candidate set of one bit per tile is loaded with
the idle and lacking tiles when the timer starts, a tile leaves it when it stops being
idle or lacking, and the timer restarts when the set is empty. On expiry the tiles of the
set are fenced. With this rule the model finds no error, under its assumption that no
healthy tile stays idle and lacking a credit for a whole ``TIMEOUT``.

L1 is a limit, not a fault of the engine. The received bit guards a tag only until its
next allocation, and a response beat carries no sequence number. The specification should
state that a repeated beat that arrives after its tag has been allocated again to the
same tile is taken as a beat of the new response. Repeats from another tile fail the
source check, and beats from a fenced tile are dropped, so only a faulty fabric can
produce this case.

Allocating a freed tag in the cycle of its free would also be safe, provided that the
clear of the allocation takes priority over a write of that cycle. The new owner's first
beat is written at the end of the next cycle at the earliest, after the read of the last
beat. The specification keeps the allocation in the next cycle, which leaves the tag free
logic out of the allocation path.

Cases raised against the plan
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Handled by the interface specification
     - Evidence
   * - a tile fenced after its pattern was committed leaves an expect slot never freed
     - Yes. A slot is freed when every UNLOAD of its pattern has been sent or skipped and
       none of its tags is outstanding.
     - ``protocol`` passes. With a slot freed only by the tag marked last of its pattern
       (``protocol_slot_by_last_tag``) the model deadlocks: patterns 0 and 1 have the mask
       {A}, A fails after the commit of both and is fenced by the head timeout of pattern
       0, pattern 1 is skipped and has no last tag, and slot 1 is never freed.
   * - one dead tile makes the LOAD credit timeout fence many healthy tiles
     - Mostly. The idle condition keeps every busy tile out, but a healthy tile whose
       credit return is late is fenced (F2).
     - ``protocol_fence_all_lacking`` fences a healthy tile that still has an UNLOAD to
       answer when every masked tile lacking a credit is fenced.
       ``protocol_fence_idle_lacking`` gives F2.
   * - LOADs multicast to a fenced tile whose buffer is full
     - Yes. The LOAD header mask leaves out fenced tiles.
     - ``protocol`` passes. With fenced tiles left in the mask
       (``protocol_load_to_fenced``), tile A is silent on channel 0 with two LOADs in its
       buffer, is fenced by the head timeout, and the next LOAD with the mask {A, B}
       reaches its full buffer.
   * - an UNLOAD waiting for a lost channel 1 credit has no timeout
     - Yes. The UNLOAD credit timeout fences the tile and skips the UNLOAD.
     - ``protocol`` passes. Without that timeout (``protocol_no_unload_timeout``), tile A
       loses its channel 1 credits after two UNLOADs, both tags are taken, and the third
       UNLOAD to A waits forever.

Testbench cases
---------------

Each counterexample is a directed case for the top-level testbench. The cases use
``TIMEOUT`` of 256, ``CREDIT_INIT`` of 2 and two tiles A and B with A below B.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - F1
     - Pattern 0 has the mask {A} and pattern 1 the mask {A, B}, so A owns tags 0 and 1 and
       B tag 2. A answers both UNLOADs, but the fabric drops the four beats of tag 0 and
       delivers those of tag 1. Then 30 patterns with the mask {B} use tags 3 to 31 and
       0, and the stream stops.
     - One head timeout record for A (tag 0, beat 0) and a fence of A. No compare for tag
       1. ``COUNT_COMPARED`` is 124 and STATUS shows no outstanding tag once B's last beat
       is taken. A further pattern with the mask {B} takes tag 1 and is compared in beat
       order.
   * - F2
     - Three patterns with the mask {A, B}. The fabric drops every channel 0 credit return
       of A and holds those of B until ``TIMEOUT`` + 32 cycles after A's last beat of
       pattern 1 is on ``fab_rx``.
     - Only A is fenced, with one LOAD credit timeout record. The LOAD of pattern 2 goes to
       B alone once B's credits arrive, and B's responses to all three patterns are
       compared.
   * - slot
     - ``CREDIT_INIT`` of 1. A never answers, so the UNLOAD of pattern 1 waits for A's
       channel 1 credit. Patterns 0 and 1 have the mask {A}, then 32 patterns the mask
       {B}.
     - One head timeout record for A. Pattern 1 sends its LOAD and no UNLOAD, and all 32
       patterns of B are compared. STATUS shows no used slot at the end.
   * - full buffer
     - A never applies a LOAD. Two patterns with the mask {A}, then patterns with the mask
       {A, B}.
     - A is fenced by the head timeout of pattern 0. No later LOAD header has bit A set in
       its mask, and the patterns with the mask {A, B} go to B.
   * - lost credit
     - A never returns a channel 1 credit. Four patterns with the mask {A}.
     - Two UNLOADs reach A and are compared. The third UNLOAD waits, and ``TIMEOUT`` cycles
       after A's last tag is taken A is fenced with one UNLOAD credit timeout record. The
       fourth pattern sends nothing.

Decisions
---------

* The LOAD of pattern p may be sent once every UNLOAD of pattern p-2 has been sent or
  skipped, which is how the model reads "at most one pattern has been loaded ahead of the
  UNLOADs". This rule counts patterns by number and is stricter than the engine's, which
  counts only the patterns that sent a LOAD. When pattern p-1 sent nothing, the engine can
  send the LOAD of p while UNLOADs of p-2 still wait.
* A tile is idle for the LOAD credit timeout when no UNLOAD of an earlier pattern to it is
  still to be sent and none of its tags is outstanding.
* A head tag whose tile is fenced is ended at once even when its head beat is valid.
  Taking that beat first would also be safe.
* Slots are freed in commit order, so a later pattern that meets the free condition waits
  for the earlier ones.
* Credit returns and beats of a fenced tile are dropped. Credit counters of fenced tiles
  are not kept.
* Steps of the engine that wait on nothing (skips, ends at once, slot frees, the take of a
  valid head beat) are taken at the end of the step that enables them. A tile applies and
  answers as soon as its rules let it, because the engine sees a tile only through beats
  and credit returns, which arrive after any delay. A LOAD reaches its tile in a step of
  its own, because an UNLOAD can overtake it.
* The received bits of a free tag are cleared when it is freed. No check reads them before
  the next allocation clears them, and keeping them would only add states.
* The head-check model lets a beat of a new owner arrive in the cycle after its
  allocation, earlier than any fabric can deliver it.

What the models leave out
-------------------------

* The core reset, a session enable cleared in mid-session and the ring. Session enable is
  set once, at any point before the first LOAD.
* The return FIFO reservation. It only delays UNLOADs to the selected tile and has no
  cycle with the tiles.
* The flits of a LOAD, send and accept on ``fab_tx``, and UNLOAD priority over LOAD
  flits. A LOAD is one message.
* The head timer value. Expiry is free in the head-check model and limited to the failed
  tile in the protocol model.
* The compare pipeline after the buffer read, the fail log and its records.
* Four beats per tag, which are cut to two in both models. The specification treats
  beats 1 and 2 like beat 0 except for their index, so two beats keep a first and a last
  beat.
* More than one failed tile, and a tile that fails in two ways.
