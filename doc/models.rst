Replay rule models
==================

The tracker and the replay matcher decide for every TLP whether it is a
replay of a TLP already in capture memory. We checked their rules in two
Murphi models.

* ``model/ltc_messages.m`` follows the messages of one link as the analyzer
  sees them.
* ``model/ltc_pipeline.m`` follows the partition pipeline cycle by cycle.

``make -C model`` (the top-level ``model`` target) generates both verifiers
with Rumur (Debian package ``rumur``), compiles them with ``cc -O2 -mcx16``
and runs them on four threads. It fails when a verifier reports an error, when it
runs past 300 s, or when its log has no pass line and state count. It also
runs the pipeline model with a five-deep lookup queue and fails unless that
run stops on the queue overflow. Logs and ``summary.txt`` are written to
``build/model/``. Both models are at their smallest size where requests
collide, and every ``cover`` in them must be reached or the run fails.

Results
-------

Measured with Rumur 2025.02.02 on four threads of the shared machine.

============================  ==========  ===========  ==========  ==========
Run                           States      Rules fired  Time (s)    State size
============================  ==========  ===========  ==========  ==========
``ltc_messages``              2,338,240   39,437,184   111         82 bits
``ltc_pipeline``              3,385,673   26,282,579   172 to 201  264 bits
``ltc_pipeline``, depth 5     124,608     323,842      3           264 bits
============================  ==========  ===========  ==========  ==========

The message model spends most of its time proving its liveness property. The
depth-5 run stops on ``deadlock: lookup queue overflows``, which is the
expected result.

Message model
-------------

Each rule is one message on the link, seen at the same moment by the
analyzer's tap and by the far end.

* The transmitter holds at most three unacknowledged TLPs
  (NEXT_TRANSMIT_SEQ, ACKD_SEQ), replays from the NAKed point, and replays
  everything it holds when its replay timer fires.
* The receiver keeps NEXT_RCV_SEQ and NAK_SCHEDULED, drops duplicates and
  sends ACK or NAK DLLPs on the partner direction. Either the transmitter or
  the analyzer can miss any of them.
* Every TLP is clean, corrupted on the link (both ends see a bad LCRC), bad
  at the analyzer alone, or bad after the tap (the receiver NAKs, the
  analyzer recorded it).
* A nullified TLP (EDB, inverted LCRC) is discarded by the receiver and its
  sequence number is reused by the next TLP.
* Framing loss and an analyzer reset make the tracker unsynchronized. After a
  reset ``ack_in`` may hold any value.
* A link restart sets both ends back to sequence 0, and the analyzer sees an
  InitFC1 for VC0 first.

The analyzer keeps next-expected (E), the acknowledged number (A) and a
window of four entries indexed by ``seq mod 4``. Each entry holds the upper
sequence bit, the content and a valid bit. The content stands for length and
LCRC together and has two values. The design's 4096 sequence numbers, 256
entries, window limit 256 and 2047 unacknowledged TLPs are scaled to 8, 4, 4
and 3.

================  ===========================================================
Property          Check
================  ===========================================================
data              A fold happens only for a retransmission, against an entry
                  written by the same TLP with the same content.
ownership         Every valid entry that a lookup can reach belongs to the
                  newest TLP with its sequence number (invariant on a ghost
                  flag, cleared when the number is used again).
order             E never runs ahead of the transmitter, and valid entries
                  lie 1 to 4 behind E, in sequence order.
deadlock          One good new TLP puts E in step with the transmitter
                  (invariant), and from every state E can get back in step
                  (Rumur ``liveness``).
messages          The transmitter fails on an ACK or NAK for a TLP it does
                  not hold.
================  ===========================================================

Left out:

* The delay of ``ack_in`` through the top. A late level looks like a lost
  DLLP followed by the next one, which the model has.
* Timing, record numbers and drops, which are in the pipeline model.
* The analyzer losing 2048 or more new TLPs in a row while synchronized. The
  model allows at most three (its half sequence space less one), see the
  decisions below.
* Retraining without a data link reset (REPLAY_NUM rollover), which changes
  no sequence number.

Pipeline model
--------------

Each rule is one core cycle. The framer presents a beat or, in the last beat
of a long TLP, a bubble. A beat carries the end of the TLP in progress, then
an InitFC1 DLLP, then an STP, at the first DW left free. TLPs are 5 DW (two
beats) or eight beats long, so STPs of back-to-back minimum TLPs fall 5 DW
apart. The tracker, the transmitter's replay buffer, the lookup and write
paths, the valid bits, the holding buffer and the formatter's record numbers
follow the design's timing.

=========================================  ==================================
Event                                      Cycle
=========================================  ==================================
STP classified with E and A                t (STP beat leaves the framer)
lookup address in the pin register         t+1, samples the valid bit
SRAM read                                  t+3, before a write in that cycle
compare result registered                  t+7
STP leaves the holding buffer, decision    t+8
end applied, E updated                     e (end beat leaves the framer)
write in the pin register                  e+1, valid bit set at its end
SRAM write                                 e+3
end leaves the holding buffer              e+8
=========================================  ==================================

A TLP is short when e <= t+7. The sequence space and the window are those of
the message model. The 2^17 record numbers are scaled to 32, the newer range
to 15 and the number block of decision 11 to 8. A 5-DW TLP takes one record
number and a long one two.

Cuts made to finish in five minutes:

* Every entry behaves alike under a rotation of the sequence numbers, so only
  entry 0 (sequence numbers 0 and 4) keeps its SRAM content, its valid bit
  and the lookup and write state of its TLPs. Lookups of the other entries
  are counted in the queue only, and only TLPs of entry 0 can be long.
* The run has two start states. With record numbers frozen the transmitter
  holds two TLPs and up to three TLPs of entry 0 are in flight. With record
  numbers tracked it holds one and two are in flight.
* TLP content is its length. A stale entry of the same length always
  compares equal, which is the pessimistic side.
* The ACK level is the transmitter's own ACKD_SEQ and moves by one in a cycle
  with a new STP. It is read only at an STP and by the transmitter's limit,
  and a replayed TLP is always still held, so an earlier move changes nothing
  the model checks.
* Records are dropped only in a cycle in which a decision reads the
  watermark, and a drop takes every number allocated so far.
* Only the InitFC1 DLLP is modelled. Other DLLPs only take room in a beat.
  Framing loss and port enable clear the valid bits like InitFC1 without a
  link restart, and a reset returns to the start state, so they are left
  out. Fold enable stays on.
* Resynchronization liveness is left to the message model. Here deadlock
  means a lookup queue overflow or a state without a successor.

================  ===========================================================
Property          Check
================  ===========================================================
ownership         A back-reference's entry was written by this very TLP. A
                  ghost counts, for the entry and for each TLP, how many newer
                  TLPs have used the same sequence number.
data              The TLP's own LCRC is good, its original's record was not
                  dropped, and it lies at most 16 numbers back (65536 in the
                  design).
order             The holding buffer releases STPs in wire order, every
                  record number leaving it was allocated, and a back-reference
                  points to an earlier number.
deadlock          The lookup queue never holds more than its depth, and every
                  state has a successor.
================  ===========================================================

Lookup queue depth
------------------

A lookup holds its queue entry from the cycle its address is registered at
the pin (t+1) to the cycle its compare result is registered (t+7). STPs of
minimum TLPs fall 5 DW apart, so seven consecutive beats carry at most six of
them. The model passes with a depth of six and stops on an overflow with
five, so six is the smallest depth, one more than the plan's minimum. If the
compare result register is counted as a queue entry until the formatter
takes it at t+8, seven are needed. ``model_queue_six.txt`` drives the worst
case.

Decisions for the specification
-------------------------------

#. When E advances by two, the valid bit of the skipped entry (E) is cleared
   in the same cycle. The skipped entry may still hold the TLP one lap older.
#. A good TLP 2 to 2047 ahead clears every valid bit and then writes its own
   entry, like the first good TLP after the unsynchronized state.
#. Entries are written only for good new TLPs, never for replays, even when
   a replay's lookup missed.
#. A nullified TLP does not move E and writes no entry. Its sequence number
   is used again by the next TLP.
#. After a reset ``ack_in`` may hold any value until the partner's next ACK
   or NAK. Nothing depends on it because every valid bit is clear.
#. Resynchronization from sequence numbers alone works while the analyzer
   loses fewer than 2048 new TLPs in a row, which the message model assumes.
   Beyond that no rule can tell a TLP ahead from one behind. We expect a
   framing loss or a link restart, which clear every valid bit, to end such
   a run first.
#. The valid flop is set at the end of the cycle in which the write is in the
   pin register (visible from e+2). A lookup samples it in the cycle it is in
   the pin register. A lookup and a write of one entry in the same pin cycle
   see the old valid bit and the old SRAM content.
#. A valid clear (reset, port enable, framing loss, InitFC1, resync, a skip,
   a new number block) also cancels the set of every write that is still on
   its way from a TLP that ended earlier in wire order. A resynchronizing TLP's
   own write survives its own clear but not an InitFC1 or a number block
   change later in the same beat.
#. A lookup that left the pin before a clear completes as sampled. The TLPs
   ahead of the clearing event in wire order are judged on the window as it
   was.
#. A long candidate checks the drop watermark again when its end leaves the
   holding buffer. If its original is no longer newer, it writes the mismatch
   record.
#. Every valid bit is cleared when the allocation counter enters a new block
   of 32768 record numbers (bit 15 changes), after the ends in that beat. A
   valid entry is then at most 32767 numbers plus one holding buffer of
   allocations old when it is compared, far inside the newer range.
#. The lookup queue holds six lookups, as derived above.

Decisions 1 and 8 to 12 are stated in the interface specification's
section Record numbers and folding, where the block clear of decision 11,
not the pull-forward of the watermark alone, keeps every entry older than
65535 records from being used for a fold (number aliasing below).

Counterexamples
---------------

Each counterexample below was found during development, changed a rule or
the model, and is kept as a case file in ``tests/cases/``.

=====  =============================================  ==============================
Model  Fault                                          Case
=====  =============================================  ==============================
1      Skipped entry kept the TLP one lap older       ``model_skip_lap.txt``
2      Model fault, ghost retired an in-flight fold   ``model_restart_fold_in_flight.txt``
2      InitFC1 after an end, valid set after clear    ``model_initfc_after_end.txt``
2      Resync then InitFC1 in one beat                ``model_resync_initfc.txt``
2      Original dropped while a candidate was open    ``model_candidate_drop.txt``
2      Record number aliasing                         ``model_number_block.txt``
=====  =============================================  ==============================

Skipped entry (decision 1). With the skip rule as first written, the first
run stopped on ``invariant "order: window holds only the TLPs just behind
next-expected" failed`` after 70,426 states. TLPs 0 to 3 were recorded, TLP 4
was corrupted on the link and TLP 5 moved E to 6, leaving entry 0 with TLP 0,
six behind E. With that invariant removed the run went on to ``ownership:
fold against an entry of an older TLP``. Two skips of one entry a lap apart
left the older TLP matchable by a replay of the same number and content. In
the design this takes sixteen lost TLPs 256 apart and identical content a
lap later, which the case file drives.

Ghost fault. The first pipeline ghost flagged a TLP as stale as soon as a
new TLP took its sequence number. A link restart reused sequence 0 while a
replay of the old link's TLP 0 was in flight, so both the replay and its
entry looked stale, and the run reported an ownership fault for a correct
fold after 1,413,597 states. The ghost now counts generations. The case
checks that such a fold completes (decision 9).

InitFC1 after an end (decision 8). A TLP ended and an InitFC1 followed it in
the same beat. Its write set the valid bit one cycle after the InitFC1 had
cleared them, so the entry of the old link's TLP 0 stayed valid. The new
link's TLP 0 and its replay followed at once. The replay's SRAM read fell in
the cycle of the new write and returned the old TLP 0, and the run stopped on
``ownership: fold against an entry of another TLP`` after 2,537,907 states.

Resync then InitFC1 (decision 8). After the first fix a resynchronizing TLP
kept its write, because its own clear comes before it. An InitFC1 after its
end in the same beat did not cancel it, and the same stale fold followed. The
run with record numbers frozen found it after 1,065,831 states.

Candidate drop (decision 10). A long replay became a candidate, and the
original's header record was dropped before the replay's end left the
holding buffer. The back-reference then pointed at a dropped record, reported
as ``data: back-reference to a dropped record`` after 606,132 states in a
run with one TLP held and no InitFC1.

Number aliasing (decision 11). The original stayed valid while its replays
allocated 17 more numbers, then a drop moved the watermark to the newest
number. The modular test ``(N - W) mod 32`` then fell inside the newer range
again and the replay folded 17 numbers back, reported as ``data:
back-reference further back than the newer range``. Without the block clear
the full run did not finish, so we found it in a run restricted to one TLP,
its replays and drops (1,577 states). In the design it needs 65,537
allocations while one entry stays valid, for example 256 replays of a
4096-byte TLP.

Broken rule runs
----------------

To see each model fail, we changed one rule so that E advances when a TLP
at E ends with a bad LCRC, and ran both through the Makefile. The message
model failed after 6,303 states with ``invariant "order: window holds only the
TLPs just behind next-expected" failed``. The pipeline model failed after
1,383,495 states and 59 s with ``Assertion failed: ltc_pipeline.m:417.3-66:
ownership: fold against an entry of another TLP``. In both runs ``make``
stopped with ``verifier exit 1``. The broken rule is not kept.

Case files
----------

Each ``tests/cases/model_*.txt`` lists wire events in order, one line per
beat. Items on a line are in wire order.

=======================================  ====================================
Line                                     Meaning
=======================================  ====================================
``reset``                                core reset, tracker unsynchronized
``beat N: stp seq S len L dw D data X``  STP of a TLP of L DW at DW D
``beat N: end good|bad|edb``             end of the TLP in progress
``beat N: dllp KIND``                    DLLP, after the end
``cycle N: bubble``                      the framer presents no beat
``partner beat N: nak S``, ``ack S``     DLLP on the partner direction,
                                         which sets ``ack_in``, before
                                         beat 0 when no beat is given
``beat N..M: ...``, ``repeat ...``       a longer run, described in words
``drop: ...``                            records to be dropped downstream
``expect: ...``                          required outcome
=======================================  ====================================

Beat N leaves the framer in core cycle N, except that a TLP whose LCRC is
the last DW of its beat ends with the next beat. The message-model cases
(``model_skip_lap``, ``model_link_bad_replay``, ``model_nullified_reuse``,
``model_resync_ahead``, ``model_link_restart``) fix the order of events, and
any spacing that keeps it is valid. The pipeline cases fix the beats and the
DW positions. The other collision cases the models exercise are
``model_replay_end_beat.txt`` (a replay starting in its original's end beat
is recorded, one beat later it folds) and ``model_short_long.txt`` (the
short limit from both sides, and a candidate with a bad LCRC).

Open points
-----------

* A record dropped after a short fold was decided against it is not seen by
  the matcher. The model lets drops act only before the decision that reads
  the watermark. The merge check in the interface specification (section
  Record numbers and folding), which turns a back-reference whose target is
  not newer than the merge's latest drop into a loss marker, covers the
  later drops and is not modelled.
* The interface specification gives every DLLP one record number. The model
  gives DLLPs none. Their numbers only make entries age faster, and decision
  11 leaves a margin of 32768 numbers for that.
* Fold enable takes effect for a TLP whose first record is formatted after
  the change, as the interface specification states, which is where the
  model decides. Neither model toggles it.
