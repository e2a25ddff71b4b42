Verification
============

The top-level testbench drives ``ltc_top`` at its pins only and checks every record that
reaches capture memory against a reference model written from the interface document. It
runs under Verilator (``--binary --timing``), reads only the model cases in ``tests/cases``
and writes no file. Each run is
one ``+test=NAME +seed=N`` entry and ends with ``BENCH PASS`` only when every check held.

Testbench
---------

The bench is made of these files:

=========================  ==================================================================
file                       content
=========================  ==================================================================
``tb/ltc_tb.sv``           bench top ``ltc_tb``: clocks, the DUT as ``dut``, PCS pin drivers,
                           the configuration stream monitor and the watchdog
``tb/ltc_tb_if.sv``        the pins that the test program drives or watches
``tb/ltc_bench_pkg.sv``    the test program: configuration driver, resets, enables, the
                           runs and the final checks
``tb/ltc_pcs_pkg.sv``      the link model and the PCS beat builder of each port
``tb/ltc_case_pkg.sv``     reader of the model case files and their beat layout
``tb/ltc_ref_pkg.sv``      reference model, scoreboard, record layouts and CRCs
``tb/ltc_axi_slave.sv``    AXI4 slave memory model
=========================  ==================================================================

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns``. Every ``pclk`` and ``mem_clk`` runs at
1000 ps with its own phase. Runs that measure throughput keep them at exactly 1000 ps, so
the PCS runs at its fastest. The other runs slow each one by 100 to 500 ppm, by stretching
one cycle in a few thousand by 1 ps. ``scan_mode`` and ``scan_en`` are 0.

Every reset input starts high and falls 10 ps into the run, before any clock edge, and stays
low for the power-on reset. Silicon clears a flop with an asynchronous reset on the level, but
the simulated reset synchronizers act only on a falling edge, so a reset that is low from
time 0 would leave them at their random start value until the first clock edge.

Ports 2k and 2k+1 form link k. For each direction the link model holds a transmitter with
its replay buffer and the far receiver that answers it, so the partner port carries real
ACK and NAK DLLPs and ``ACKNOWLEDGED`` moves as on a real link. A TLP on the wire has one
of these fates:

* clean;
* bad on the link, seen bad by both the analyzer and the receiver (NAK, then replay);
* bad at the receiver only (NAK and replay of TLPs the analyzer saw good, which fold);
* bad at the analyzer only, or lost at the analyzer only (the receiver ACKs it);
* nullified by the transmitter and followed by EDB.

The beat builder packs TLPs (STP with ``fp``, LCRC as zlib's CRC-32), SDP DLLPs with their
CRC-16, IDL, EDB, and EDS followed by ordered-set blocks into 128-bit beats of 4-beat
blocks with ``pcs_block`` and ``pcs_sync``. It also places link restarts (EDS, ordered sets,
InitFC1 for VC0, sequence numbers back to 0) and every kind of framing error. Each packet's
beats are logged with their time and pclk cycle, and with whether the port could accept them
(not in reset, enabled, past the 24-cycle release window).

Reference model
~~~~~~~~~~~~~~~

After the run the model replays each port's log. It first decides which packets the framer
saw: a port that was blind (reset, disabled, release window) or that took a framing error
sees nothing until an ordered-set beat. It then applies the rules of the interface document
in wire order: record numbers allocated at the STP, the tracker's ``E`` and synchronized flag,
the window with its valid bits and the same-beat rule of a write and a lookup, the class of
each TLP, and whether a replay is a candidate and matches. Each clear of valid bits takes its
place in wire order, so a lookup later in the same beat sees it: the skipped entry when ``E``
advances by two, every entry on a resynchronization, an InitFC1, a framing loss, and the block
clear when the allocation counter enters a new block of 32768 numbers.

The model does not know the timing of the DUT, so for each packet it keeps the set of
outcomes the specification allows:

* the class of a TLP over every ``ACKNOWLEDGED`` level that can reach the tracker within
  250 ns before to 100 ns after its STP;
* short or long for a candidate whose end lies 7 beats after its start;
* fold or recording in full when records of the port were lost after the fold target,
  because the watermark may or may not have moved in time, and for a long candidate also a
  mismatch record with all flags zero, when the watermark passed the target before its end;
* a packet within 120 ns of a reset or a disable may be cut or missing.

Scoreboard
~~~~~~~~~~

The AXI slave logs every word written with WSTRB all ones, in write order. The scoreboard
splits the words by the port field and walks each port's records against the model. Nothing
depends on the order between ports. For each port it checks:

* records in record-number order, each at the position its number gives, with its kind,
  flags and payload (header DW0 and sequence number, data DWs, valid-DW count, last, LCRC
  bad, nullified, cut, DLLP bytes and CRC flag);
* the outcome of each TLP (class, back-reference, mismatch record) against the allowed set;
* every back-reference names the number of the original TLP's header record and that record
  is in memory (review finding R5);
* no back-reference, and no count-0 merge marker standing for one, belongs to a TLP that
  started more than 1 us after a record following its target was lost, because the drop
  watermark had passed the target by then;
* mismatch records carry the right target and flags;
* between two records, the missing records are covered by loss markers whose counts add up
  within the bounds that the unknown outcomes allow, and each marker names a record inside
  the gap; a count-0 merge marker stands for a replaced back-reference;
* timestamps never decrease within a port, are no later than the memory write and no
  earlier than the packet on the wire;
* nothing is missing at the end of a run, and nothing formatted more than 3 us before a
  reset is missing (in the model_cases run, which flushes memory before every reset, nothing
  at all).

At the end of each run the bench reads every port register and the top counters over the
configuration stream and compares them with the model: ``TLP_COUNT``, ``DLLP_COUNT``,
``FOLD_COUNT``, ``MISMATCH_COUNT``, ``DROP_COUNT``, ``LCRC_ERROR_COUNT``,
``FRAMING_LOSS_COUNT``, ``LINK_RESTART_COUNT``, ``WATERMARK``, ``NEXT_RECORD``,
``DATA_BEAT_COUNT``, ``OS_MARKER_COUNT``, ``NEXT_EXPECTED``, ``MERGE_DROPS<i>``,
``BURST_COUNT`` and ``BRESP_ERRORS``. ``WATERMARK`` is checked when no record of the port
was lost since its last reset, and must then read 0, or the pulled-forward value once the
port passed 65535 numbers.

Interface checks
~~~~~~~~~~~~~~~~

The AXI slave checks AWID, AWLEN, AWSIZE and AWBURST, 1 KiB alignment, the ring address
sequence with its wrap and restart, at most four bursts accepted and not completed, 16 beats
a burst with WLAST on the last, WSTRB all ones or (only around a core reset) all zero,
stable AW and W while stalled, BREADY high, no AWVALID or WVALID at a mem_clk edge while
``mem_rst_n`` is low, and none in the first 2 mem_clk cycles after ``mem_rst_n`` rises. The
reset check takes the values just before each edge (a clocking block with a ``#1step``
input skew), as the controller's flops do. A reset that the bench drives in the time step of
an edge is therefore first seen at the next edge, and the valids that the writer presented
at the edge where it starts count as a transfer before the reset. The slave accepts W ahead of
AW. AWREADY and WREADY run at full rate or at random, and B comes after a random latency, with
an error response on every Nth burst when a run asks for it.

The configuration monitor checks that ``cfg_in_ready`` is low during a core reset and high
within 9 core cycles after it, low from the last word of a request until the response is
taken, and that a stalled response word holds. The driver checks the echoed target, tag and
address, status 2 for bad requests, and word 1 of 0 for writes and errors.

Runs
----

The bench has twelve runs. Times are the CPU seconds that Verilator 5.046 reports for each
run on one thread, measured in a sign-off run on the shared machine. All twelve take about
21 s together (signoff's ``rtl_simulation_s`` 20.9). A failing run lists its misses in
``signoff/pending``.

==============================  ======  ======  ======  ============================================  ====================================
run                             sim us  time s  result  covers                                        finding
==============================  ======  ======  ======  ============================================  ====================================
``test=workload,seed=1``        9.4     1.0     pass    all eight ports at one beat per pclk cycle    R5, R13, figures, activity for power
                                                        with replays, corruption, nullified TLPs and
                                                        ordered sets; the merge drops about three
                                                        quarters of the records
``test=resets,seed=2``          12.2    1.3     pass    core reset alone in the middle of a burst     R1, R2, R3, R4
                                                        and a port read in the first cycle after it;
                                                        each pclk reset alone in random order; mem
                                                        reset alone in the middle of a burst
``test=reset_min,seed=3``       22.9    2.4     pass    from a random start state: 40 ns resets       R1, S3
                                                        alone, together and overlapping in random
                                                        order; 24 pclk resets swept in 0.25 ns steps
                                                        across a beat's crossing; 16 core and mem
                                                        resets swept across a word's crossing
``test=registers,seed=4``       10.9    0.7     pass    reset values, bad requests, unmapped          R3, port disable
                                                        addresses, gate force, accesses to a
                                                        disabled port, to an idle gated port, during
                                                        traffic and in pclk reset, a clear of every
                                                        port counter, a port disabled and enabled
                                                        again in mid-traffic
``test=resync,seed=5``          17.5    1.9     pass    link restarts on links 1 and 3 with the same  R4, S2
                                                        lengths and numbers before and after; every
                                                        kind of framing error on every port; one TLP
                                                        bad at the analyzer, then 4,200 TLPs with
                                                        replays, one and three TLPs lost at the
                                                        analyzer; port 5 with analyzer losses among
                                                        replays; bursts on the other ports in which
                                                        one or two TLPs are lost at the analyzer
``test=watermark,seed=6``       74.6    5.7     pass    overload with short replays; ports 1 to 7     R5, S4, S5
                                                        reset after their drops, then folding with
                                                        light traffic; then port 0 past 65,536 and
                                                        131,072 record numbers with folds around
                                                        both
``test=replay_numbers,seed=7``  12.1    0.9     pass    replays followed at once by new TLPs and      R6, mismatch
                                                        replays of those; long replays that fold,
                                                        mismatch (bad at the analyzer, altered,
                                                        nullified) or are cut; the same on ports 5
                                                        and 7 while WREADY drops out at random; on
                                                        every port a mismatch record that the merge
                                                        drops alone; folding off
``test=short_burst,seed=8``     11.1    0.8     pass    one port with back-to-back 6 DW TLPs, DLLP    R7, R12, S1
                                                        pairs, short TLPs with DLLP pairs, back-to-
                                                        back short replays, then two such ports; no
                                                        record may be lost
``test=flush,seed=9``           13.8    0.8     pass    records left when traffic stops reach memory  R8
                                                        by the idle flush time, and 400 ns after a
                                                        flush write; a flush with the buffer full;
                                                        ``HOLDOFF`` 0, so the gates close as soon as
                                                        the ports allow
``test=axi_random,seed=10``     7.5     0.6     pass    random AWREADY and WREADY, B latency 1 to 40  R13
                                                        cycles, an error on every third B, a 3 KiB
                                                        ring at a high base address
``test=wakeup,seed=11``         10.4    0.6     pass    eight wake-ups of a gated port: one ordered-  gate wake-up
                                                        set block, then data at one beat per 1000
                                                        ps, phase stepped
``test=model_cases,seed=12``    110.2   4.2     pass    the 13 cases of the Murphi models, each on    Murphi cases
                                                        its own port, and the outcomes they state
                                                        (48 rows, 344 TLPs and registers)
==============================  ======  ======  ======  ============================================  ====================================

The wake-up run uses the partition as ``ltc_top`` places it, with ``FIFO_DEPTH`` 8. A run
cannot have a depth of its own: ``design.json`` gives each run only its plusargs, its
``defines`` hold for every run, the bench may not override a parameter, and a hardened block
stands in the top's RTL with no parameter override. The depth-6 wake-up is therefore left to
the FIFO's unit bench.

Model cases
~~~~~~~~~~~

The Murphi models left one case file for each counterexample, ``tests/cases/model_NAME.txt``,
in the beat-level format of the models document (section Case files). The model_cases run
replays every case, one after the other, and checks what each case states. Case n runs on
port n mod 8, with its partner port carrying the ACK and NAK DLLPs, so every port and its
window meet some of the cases.

``tests/cases/outcomes.txt`` lists the cases in the order they run and, for each, the outcome
of the TLPs it names (by number in the case's wire order, from 0) and ``NEXT_EXPECTED`` after
it. A case file without a row there is not replayed, so a new case needs its rows, and the CI
bench step fails while one has none.

Each case starts from its ``reset`` line: everything in memory is flushed out, a 40 ns core
reset follows, and the case port and its partner are configured, enabled and sent one
ordered-set block. Partner lines without a beat are sent first, 300 ns ahead, so their level
has reached the tracker. Then the case's items are laid into the case port's beats at the beat
and DW they give, beat 0 starting a data block, with IDL in every DW that the case leaves
free:

* an STP places the whole TLP, whose end must fall in the beat of the case's ``end`` line;
* ``end good``, ``bad`` and ``edb`` give the TLP a good LCRC, a bad one (seen bad by the
  analyzer, whatever the receiver saw) or the inverted LCRC with EDB;
* ``data X`` names the content, so equal names give equal TLPs; a TLP without a name repeats
  the content of the last TLP with its sequence number;
* ``cycle N: bubble`` is a pclk cycle without a beat;
* ``end of data`` puts EDS in the last beat of the block, followed by whole ordered-set blocks
  up to the next item;
* ranges of new TLPs, analyzer-only losses, ``partner: ack the last good TLP every K TLPs``
  and ``repeat K times`` are expanded into the same items, and an explicit line replaces a
  generated item at its beat;
* ``partner beat N`` DLLPs leave on the partner port when the case port sends beat N, and in
  every other case an UpdateFC DLLP goes first in the beat, so that the framer meets the
  ACKs and NAKs in both of its DLLP slots.

A line in any other form fails the run. After the last beat the run waits for the ports to
idle and reads ``NEXT_EXPECTED`` and ``ACKNOWLEDGED``. The latter must hold the value of the
partner's last ACK or NAK of the case with its valid flag set, or 0 with the flag low when
the case sent none. The case then ends with two DLLPs on each port, so that a loss marker of
the merge, which rides with the port's next record, reaches memory. Because every reset
follows a flush, the scoreboard requires every record of every case in memory.

After the run the scoreboard checks all records against the reference model as in every run.
Then each row of ``tests/cases/outcomes.txt`` must hold twice: the reference model must allow
the stated outcome, and memory must show it. A row that the model does not allow points at a
disagreement between the models and the interface document.

The pins cannot reproduce every detail of a case:

* Beats reach the framer through the crossing FIFO, and the core clock runs 12.5% faster than
  ``pclk``, so the framer sees a bubble about every eight cycles that the case does not list.
  Beat order, DW positions and the beats of one TLP are kept. A TLP of eight beats may be short
  or long, which memory does not show (``model_short_long``, first replay).
* The drop of ``model_candidate_drop`` is made by the merge. A port of another link fills the
  capture buffer with WREADY low, so the merge stalls with the case port's rows empty. The
  original's first records wait there and its later records are dropped, which moves the
  watermark past the original in the replay's window, as a drop of its header would. WREADY rises when the pins reach two
  cycles past the window (the framer runs about 20 ns behind the pins), so the mismatch record
  finds room.
* ``model_number_block`` holds WREADY low from the 260th replay until the case port's
  ``MERGE_DROPS`` is non-zero. Its TLP takes 343 record numbers, as the interface document
  counts them, where the case file says 257, so the allocation counter enters the new block
  at replay 95, whose own outcome is not stated.

Figures
-------

The workload run prints the two figures that the limits name.

``pcs_beats_lost`` is the number of data beats taken at the eight PCS ports minus the sum
of the ports' ``DATA_BEAT_COUNT``. It must be 0.

``axi_w_beat_pct`` is the share of mem_clk cycles with ``axi_wready`` high that carried a
W beat, counted from 800 ns into the workload, when the merge is already dropping records,
to the end of the traffic. It must be at least 99.

Mutants
-------

CI runs the mutants check with the bench at both levels (``--only
lock,design,bench,mutants`` in both bench steps). A mutant sits in one placed copy of the
partition, so a feature that only one port exercises catches a mutant of it one time in
eight. The runs therefore spread the port features over all ports: the model cases rotate
over the ports, every port takes framing errors and bursts with analyzer losses in
``resync``, ports 1 to 7 are reset after merge drops and fold in ``watermark``, and every
port has a mismatch record dropped alone in ``replay_numbers``.

============  ==============  ======================
level         mutants caught  control mutants caught
============  ==============  ======================
``ltc_top``   26 of 30        14 of 20
``ltc_port``  24 of 30        17 of 20
============  ==============  ======================

The bars are 26 of 30 and 14 of 20, so the top passes and the partition is open by two
mutants. At the top a mutant sits in one copy of the partition; at the partition's own level
it sits in the module, so all eight copies carry it.

These mutants of the top's draw survive:

==============================================  =============================================
mutant                                          why no run sees it
==============================================  =============================================
``ltc_sync`` output taken from stage 0 (port 6  one synchronizer stage less moves a crossing
read pointer, gate control's sample of the      by one cycle, which no pin shows in a zero-
port 7 reset)                                   delay simulation; the crossings check holds
                                                the structure
``ltc_sram_crossing`` write clock of slice 4    the slice writes half a cycle later with the
inverted                                        same address and data; only timing shows it
slot terms of the formatter's ``busy`` stuck    the other ``busy`` terms and the gate's
at 0 (port 3)                                   enable latency cover the cycle in which
                                                records sit only in the slots; the flush run
                                                with ``HOLDOFF`` 0 never closes the gate then
``drop_previous_q[11]`` of the formatter stuck  an unchanged merge drop number taken again is
at 0 (port 4)                                   either not newer than the watermark or too
                                                far behind, and then gives the floor
``DROP_COUNT`` enable and ``last_numbered``     the record FIFO cannot fill from one port's
with a loss in the record FIFO (ports 5, 2)     beats at two records a core cycle, so no
                                                input reaches its drop path
tracker's capture of the skip flag (port 5)     the skip's valid clear matters only for an
                                                entry that holds the TLP one lap older with
                                                the same content, which ``model_skip_lap``
                                                drives on one port (port 3)
``~write_ack_q`` in the FIFO's ``write_up``     a beat may be taken one cycle early at the
stuck at 1 (port 5)                             end of a reset handshake, inside the release
                                                window where the interface allows either
handshake terms of the capture buffer's         the merge gate's reset term holds the gate 16
``write_busy`` stuck at 0                       cycles past the reset, longer than the
                                                handshake takes
==============================================  =============================================

These mutants of the partition's draw survive:

==============================================  =============================================
mutant                                          why no run sees it
==============================================  =============================================
reset value of the formatter's own drop number  the record FIFO never drops (see above), so
                                                its drop number is never used
bit 8 of the watermark floor constant           the floor moves by 256 numbers, which matters
                                                only for a fold target close to 65535 numbers
                                                back, and the block clear keeps every target
                                                far nearer
skipped-entry clear stuck on, and the skip      both clear entry ``E``, which holds a valid
term stuck at 1                                 entry only for the TLP exactly 256 behind
                                                ``E``; no run replays that TLP
one entry's valid-set compare with bit 3 stuck  for an entry with bit 3 set, a write of the
at 1                                            entry 8 below sets its valid bit too; it shows
                                                only when that entry is looked up while it
                                                should be invalid and holds a matching TLP
reset value of the framer's third stage valid   the stage holds no beat at reset, so the extra
                                                valid carries nothing that a count or record
                                                shows
read-side handshake terms of the port FIFO      the other terms of the handshake cover them in
(``read_zero_q``, ``read_clear``)               every reset order that the reset runs drive
one store entry's near write select of the      not analysed; the same change on entry 3 fails
record FIFO                                     every run
==============================================  =============================================

Not covered
-----------

These are not checked, or are checked only loosely:

* A register access that times out (status 1). Every partition answers, so no input leads
  there.
* The FIFO at depth 6, which no run can set (see Runs).
* Drops in a port's own record FIFO (loss marker cause 0). At two records a core cycle on
  ``rec_`` the FIFO cannot fill from one port's beats, so every run expects ``DROP_COUNT`` 0.
* Loss counts that saturate at 65535.
* The exact cycle in which a ``PORT_ENABLE`` or ``FOLD_ENABLE`` write takes effect. The
  bench changes ``FOLD_ENABLE`` only on an idle link and accepts any outcome for packets
  within the uncertain window of an enable or disable.
* The content of the last record of a TLP cut by a framing loss, and the record number
  field of cause-2 loss markers and of count-0 merge markers, which the interface document
  leaves open.
* Scan mode and the scan outputs.
* Under the workload's overload every fold target is older than the latest drop, so no
  back-reference is written there. Back-references are checked in the other runs (1,170 in
  ``resync`` alone), and back-references replaced by the merge occur in ``watermark``.

Decisions the bench makes where the interface document is open:

* ``ACKNOWLEDGED`` is 0 until the partner's first ACK or NAK, as its reset value says, so a
  replay of sequence 0 before any ACK is out of window.
* A candidate whose end is exactly 7 beats after its start may be short or long.
* Records dropped with the capture buffer at ``mem_rst_n`` have no loss marker, and the
  merge's marker may be discarded with them, so ``MERGE_DROPS`` may exceed the markers by that
  gap.
* After a core reset alone, the writer's next AW may use the reset-value ring (base 0,
  1024 KiB) at its old offset.
* After a pclk reset of the partner, ``ACKNOWLEDGED`` may keep its value or return to 0.
* ``STATUS[2]`` reads 1, because the read itself is a register access.
* ``OS_MARKER_COUNT`` may count a run of ordered-set beats broken by idle cycles as one run
  or as several.
* A reset asserted in the time step of a clock edge is not yet in effect at that edge, so
  ``axi_awvalid`` and ``axi_wvalid`` may be high there (the interface document says only
  that they are low while ``mem_rst_n`` is low).
* A partner line of a model case without a beat is sent before beat 0, as the models
  document states, even where it stands later in the file (``model_resync_initfc``).
* A block clear of the valid bits, like every other clear, is seen by a lookup later in its
  beat, so the TLP whose STP enters the new block is not a candidate.
