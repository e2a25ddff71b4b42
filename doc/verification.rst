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

The beat builder packs TLPs, SDP DLLPs with their CRC-16, IDL, EDB, and EDS followed by
ordered-set blocks into 128-bit beats of 4-beat
blocks with ``pcs_block`` and ``pcs_sync``. It also places link restarts (EDS, ordered sets,
InitFC1 for VC0, sequence numbers back to 0) and every kind of framing error. Each packet's
beats are logged with their time and pclk cycle, and with whether the port could accept them
(not in reset, enabled, past the 24-cycle release window).

A TLP starts with the STP token as PCI Express lays it out: ``{len[3:0], 4'hF}``,
``{fp, len[10:4]}``, ``{fcrc, seq[11:8]}`` and ``seq[7:0]``, with ``fp`` the even parity of
``len`` and ``fcrc``. Its LCRC is zlib's CRC-32 over ``{4'h0, seq[11:8]}``, ``seq[7:0]`` and
the header and data bytes. EDB may follow any TLP. The TLP is good with the right LCRC and no
EDB, nullified with the inverted LCRC and EDB, and bad otherwise, and the model takes the end
of a TLP whose LCRC is the last DW of its beat at the next beat, which holds that EDB.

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
port passed 65535 numbers. It is also checked when the port's last loss lies more than 66,559
numbers (65535 and 1024 to spare) before its next number, and must then read the
pulled-forward value. Each ``MERGE_DROPS<i>`` that is not 0 is then written with all ones,
and must read 0 afterwards while the next port's count is unchanged.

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
run on one thread, measured in a sign-off run of the top's bench on the shared machine
(``--only lock,design,bench,mutants -j 4``) on the bench of the standard STP token, LCRC and
EDB rules and the ordered-set round of ``edb_after_lcrc``, with the machine moderately
loaded. All twelve took 27.2 s together there (signoff's ``rtl_simulation_s``), and 26.6 s
and 27.5 s in the sign-off runs of that bench without mutants at the top and the partition.
Earlier benches read 14.8 s with the machine lightly loaded, and runs under heavy load have
taken up to 28 s. The ``flush`` row is from the top's CI bench step (``--only
lock,design,bench,mutants,coverage -j 6``, beside the partition's) on the bench that also
checks the open burst at each flush deadline; all twelve runs took 23.6 s together there. A
failing run lists its misses in ``signoff/pending``.

==============================  ======  ======  ======  ============================================  ====================================
run                             sim us  time s  result  covers                                        finding
==============================  ======  ======  ======  ============================================  ====================================
``test=workload,seed=1``        9.6     1.2     pass    all eight ports at one beat per pclk cycle    R5, R13, figures, activity for power
                                                        with replays, corruption, nullified TLPs and
                                                        ordered sets; the merge drops about three
                                                        quarters of the records
``test=resets,seed=2``          20.9    1.5     pass    core reset alone of the idle block after one  R1, R2, R3, R4, ring across a core
                                                        and after two ring writes, which keeps        reset
                                                        ``BURST_COUNT`` and the ring position; core
                                                        reset alone in the middle of a burst
                                                        and a port read in the first cycle after it;
                                                        each pclk reset alone in random order; mem
                                                        reset alone in the middle of a burst
``test=reset_min,seed=3``       23.1    3.1     pass    from a random start state: 40 ns resets       R1, S3
                                                        alone, together and overlapping in random
                                                        order; 24 pclk resets swept in 0.25 ns steps
                                                        across a beat's crossing; 16 core and mem
                                                        resets swept across a word's crossing
``test=registers,seed=4``       11.3    0.5     pass    reset values, bad requests, unmapped and      R3, port disable
                                                        unaligned addresses, gate force, accesses to
                                                        a disabled port, to an idle gated port,
                                                        during traffic and in pclk reset, a clear of
                                                        every port counter, a port disabled and
                                                        enabled again in mid-traffic; the host takes
                                                        response words at random (6 in 10 cycles)
``test=resync,seed=5``          22.6    2.5     pass    link restarts on links 1 and 3 with the same  R4, S2
                                                        lengths and numbers before and after; every
                                                        kind of framing error on every port; one TLP
                                                        bad at the analyzer, then 4,200 TLPs with
                                                        replays, one and three TLPs lost at the
                                                        analyzer; port 5 with analyzer losses among
                                                        replays; bursts on the other ports in which
                                                        one or two TLPs are lost at the analyzer;
                                                        a full window of 256 unacknowledged TLPs
                                                        from sequence number 3839 replayed twice on
                                                        port 5, so that next-expected stands at
                                                        4095; on port 7 a resynchronization inside
                                                        a full window
``test=watermark,seed=6``       75.9    6.2     pass    overload with short replays until every port  R5, S4, S5
                                                        has placed 3,400 numbers; ports 1 to 7
                                                        reset after their drops, ``WATERMARK`` 0
                                                        right after each reset, then folding with
                                                        light traffic; then port 0 past 65,536 and
                                                        131,072 record numbers with folds around
                                                        both, and a TLP bad at the receiver just
                                                        ahead of each, so that TLPs on both sides
                                                        of the block clear are replayed
``test=replay_numbers,seed=7``  12.4    1.1     pass    replays followed at once by new TLPs and      R6, mismatch
                                                        replays of those; long replays that fold,
                                                        mismatch (bad at the analyzer, altered,
                                                        nullified) or are cut; the same on ports 5
                                                        and 7 while WREADY drops out at random; on
                                                        every port a mismatch record that the merge
                                                        drops alone; folding off
``test=short_burst,seed=8``     19.1    1.5     pass    ports 0 and 2 alone: one port with back-to-   R7, R12, S1, merge envelope
                                                        back 6 DW TLPs, DLLP pairs, short TLPs with
                                                        DLLP pairs, back-to-back short replays, then
                                                        two such ports at 2.7 records/ns, then both
                                                        in bursts of 4 to 12 back-to-back 6 DW TLPs
                                                        at about 1.9 records/ns; no record may be
                                                        lost
``test=flush,seed=9``           25.0    2.0     pass    records left when traffic stops reach memory  R8, gate wake-up
                                                        and the open burst is complete by the idle
                                                        flush time (each port in turn) and 400 ns
                                                        after a flush write (odd ports); idle
                                                        flushes after 4, 5, 6 and 7 DLLPs of port
                                                        2, one of which fills its last word;
                                                        a flush with the buffer full; ``HOLDOFF`` 0,
                                                        so the gates close as soon as the ports
                                                        allow; then eight wake-ups of gated ports 0
                                                        and 1: one ordered-set block, then data at
                                                        one beat per 1000 ps, phase stepped
``test=axi_random,seed=10``     7.6     0.6     pass    random AWREADY and WREADY, B latency 1 to 40  R13
                                                        cycles, an error on every third B, a 3 KiB
                                                        ring at a high base address
``test=three_ports,seed=11``    16.2    1.4     pass    ports 0, 3 and 5 of three links with their    merge envelope
                                                        partners disabled: port 0 with mixed
                                                        lengths and folding replays, then bursts of
                                                        6 DW TLPs; ports 3 and 5 one record a beat;
                                                        at most four records a core cycle, about
                                                        3.3 records/ns
``test=model_cases,seed=12``    126.2   5.9     pass    the 13 cases of the Murphi models, each on    Murphi cases, S4, STP and LCRC,
                                                        its own port, and the outcomes they state     EDB status
                                                        (48 rows, 344 TLPs and registers); then
                                                        three directed cases (below)
==============================  ======  ======  ======  ============================================  ====================================

The wake-up rounds use the partition as ``ltc_top`` places it, with ``FIFO_DEPTH`` 8. A run
cannot have a depth of its own: ``design.json`` gives each run only its plusargs, its
``defines`` hold for every run, the bench may not override a parameter, and a hardened block
stands in the top's RTL with no parameter override. The depth-6 wake-up is therefore left to
the FIFO's unit bench, which no make target or CI step runs. It is built and run by hand, and
prints ``BENCH PASS`` with the losses of each late gate opening::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GFIFO_DEPTH=6 \
      --top-module ltc_port_fifo_tb -Mdir build/unit/fifo6 tests/unit/ltc_port_fifo_tb.sv \
      rtl/ltc_port_fifo.sv rtl/ltc_sync.sv rtl/ltc_reset_sync.sv rtl/ltc_sram_crossing.sv \
      rtl/macro/fakeregfile_64x64.sv
    build/unit/fifo6/Vltc_port_fifo_tb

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

Directed cases
~~~~~~~~~~~~~~

After the model cases the run plays three directed cases, each from a flush and a core reset
as a case starts. They check registers as they go and the port's records in memory at the
end, besides the scoreboard's checks. ``+case=NAME`` runs one of them alone.

* ``stp_layout`` (port 2) sends TLP 123h with the bytes of a real link: STP 6F 80 21 23
  (length 6, FCRC 0010b, frame parity 1), header 40 00 00 01, 00 00 00 0F, FE DC BA 90, data
  11 22 33 44 and LCRC FB CA 42 63, then in a second data stream the same TLP as 323h
  (STP 6F 80 23 23, LCRC 78 A1 96 66). Both header records must carry their sequence numbers,
  neither last record flag [3], ``NEXT_EXPECTED`` must read 124h after the first and 324h
  after the second, and ``LCRC_ERROR_COUNT`` and ``FRAMING_LOSS_COUNT`` must stay 0.
* ``discard_replays`` (port 5) holds AWREADY and WREADY low while six new TLPs of 5 to 10 DW,
  which the partner does not acknowledge, reach the capture buffer, then pulses ``mem_rst_n``
  for 40 to 80 ns. 200 to 600 ns later the six come again as replays. Each must be recorded in
  full with class 1, and ``MERGE_DROPS`` of the port must not move, with no loss marker or
  back-reference of the port after the discard.
* ``edb_after_lcrc`` (port 6) sends three good TLPs and then TLP 400h with its right LCRC in
  DW 2 and EDB in DW 3, and in a second round TLP 404h with its LCRC in DW 3 and EDB in DW 0
  of the next beat. A third round sends TLP 405h with the inverted LCRC and no EDB. Each must
  leave ``NEXT_EXPECTED`` at its own number, count in ``LCRC_ERROR_COUNT`` and carry flag [3]
  alone in its last record. Its copy after the partner's NAK must be recorded in full as new.
  A fourth round enables every port and plays on each in turn TLPs 406h and 407h of 9 and
  7 DW, so that the right LCRC of 407h is DW 3 of a block's last beat. An ordered-set block
  follows at once, without EDS, and DW 0 of its first beat reads C0C0C0C0. TLP 408h then
  follows in a new data stream. Ordered-set beats are not decoded, so 407h is good.
  ``NEXT_EXPECTED`` must read 408h after the ordered-set block and 409h after 408h,
  ``LCRC_ERROR_COUNT`` and ``FRAMING_LOSS_COUNT`` must not move, and memory must hold the
  three TLPs of each port in full, none with flag [3] or [4]. The round runs on every port
  because the mutants check changes one placed copy of the framer.

Ring across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The ``resets`` run starts with the ring across a core reset. With every port disabled and
``STATUS[0]`` set, it writes ``RING_BASE_LO`` 0 once (and in a second round, after the reset,
``RING_BASE_LO`` and ``RING_BASE_HI`` 0), which leaves the ring at its reset values, runs
link 0 until bursts complete, flushes, and holds ``core_rst_n`` low for 40 ns. ``BURST_COUNT``
must read the bursts completed before the reset, and the AXI slave then requires the first AW
after it at the next KiB of the ring, where after other core resets it also allows the ring
of the registers' reset values.

Figures
-------

The workload run prints ``pcs_beats_lost`` and ``axi_w_beat_pct``, two of the figures that the
limits name.

``pcs_beats_lost`` is the number of data beats taken at the eight PCS ports minus the sum
of the ports' ``DATA_BEAT_COUNT``. It must be 0.

``axi_w_beat_pct`` is the share of mem_clk cycles with ``axi_wready`` high that carried a
W beat, counted from 800 ns into the workload, when the merge is already dropping records,
to the end of the traffic. It must be at least 99.

Every run whose traffic stays inside the merge envelope of the specification prints
``records_lost_within_rate``, which must be 0. Signoff takes the largest over the runs as
``bench_max_records_lost_within_rate``. We judge the envelope from the pins, over the whole
run:

* ``axi_awready`` and ``axi_wready`` are high in every mem_clk cycle, and every B response is
  due within 32 cycles of its WLAST;
* no core or mem reset follows the power-up, since those discard records by design;
* at most four records reach the merge in any core cycle;
* the records offered in any N mem_clk cycles are at most 4N + B, with B = 160
  (``+burst_allowance`` overrides it).

Each record that the reference model expects is placed at the beat that holds the DW which
completes it (header DW0 for a header, the last DW or the LCRC for a data record, the TLP's end
for a back-reference or a mismatch record), and the mem_clk cycle counted at that beat. The
4N + B test carries the excess over four records a cycle from cycle to cycle, never below 0,
and its largest value must not pass B. The ``rec_`` streams are inside the block, so the four-a-cycle
test is a bound: each port presents at most two records a cycle, its beats pass through a
queue of two a beat, and since the ports' offsets at the merge do not show at the pins, each port
counts with the most it presents within 6 ns either side. The bound is loose for mixed traffic,
so the runs meant to be inside are shaped to stay at four. Two ports that each present up to two
a cycle stay inside, as do one such port and two that give one record a beat.

The records lost are the largest of three counts for each port: the loss markers' counts
(count-0 merge markers as one), ``DROP_COUNT`` plus ``MERGE_DROPS<i>``, and the records the
model expects that are missing from memory. A run inside the envelope with any loss fails.
In the top's bench run of this round (``--only lock,design,bench,mutants -j 4``, on the merge
with its three-entry ring) the runs stand as follows.

======================  =============================  ===============  ==============
run                     envelope                       excess over 4N   lost
======================  =============================  ===============  ==============
``registers``           inside, 4 a cycle at most      0                0
``short_burst``         inside, 4 a cycle at most      0                0
``three_ports``         inside, 4 a cycle at most      0                0
``workload``            outside, 16 a cycle            39,409           40,446
``watermark``           outside, 16 a cycle            17,533           18,072
``resync``              outside, 13 a cycle            1,538            2,333
``resets``              outside, resets                35,776           37,488
``reset_min``           outside, resets                50,741           55,473
``replay_numbers``      outside, WREADY low            20               1,682
``flush``               outside, WREADY low            1                2,021
``axi_random``          outside, AWREADY, WREADY low   68               8,763
``model_cases``         outside, WREADY low, resets    0                805
======================  =============================  ===============  ==============

The ``flush`` row is from the top's CI bench step named under Runs, on the run with the
idle flushes after 4 to 7 DLLPs. The overload runs (``workload``, ``watermark``) keep
showing the drops behind loss markers, which the scoreboard checks record by record. The check was seen to fail on a scratch copy of
the merge that keeps a port's second record of a cycle only when its ring is not empty:
``registers`` lost 2,821 records, ``short_burst`` 8,005 and ``three_ports`` 4,130. On the
merge with two-entry FIFOs, before its three-entry ring, the same three runs also read 0,
because inside the envelope every record gets a lane in the cycle after it arrives. That
merge lost records with peaks above four a cycle, as in the bursts of ``resync``, which lie
outside the envelope.

Coverage
--------

CI measures coverage at each level with the same twelve runs, in the bench steps
``ci-bench-top`` and ``ci-bench-port`` (``--only lock,design,bench,mutants,coverage``), where it
adds about three minutes to each (20 minutes for the whole CI run on a clean clone, beside a
flow run). Alone it runs as:

* ``signoff run signoff/ltc_top.toml --only coverage -j 2``
* ``signoff run signoff/ltc_port.toml --only coverage -j 2``

The partition's eight copies count as one module at both levels.

============  ====================  ==================  =====
level         lines                 branches            bar
============  ====================  ==================  =====
``ltc_top``   98.6% (1843 of 1869)  96.9% (679 of 701)  90%
``ltc_port``  99.4% (973 of 979)    97.8% (358 of 366)  90%
============  ====================  ==================  =====

Both figures come from the coverage runs above (``-j 2``) on the RTL with the standard STP
token, LCRC and EDB rules, the watermark set at a discard and the ring kept across a core
reset, and the bench of this round. The registers run reads and writes an unaligned top
address and takes response words at random, and every run clears each non-zero
``MERGE_DROPS<i>`` at its end, which covers the decoder's alignment check, its stalled response
and the merge's count clear.

``signoff/ltc_top.toml`` excludes three points, each read from the RTL:

* the ``default`` arm of the configuration decoder's request state machine, because its
  register has 4 bits for 11 states and the reset and every arm load a named state;
* the ``default`` arms of the capture buffer's write and read handshake state machines, because
  each register has 3 bits for 5 states and the reset branch and every arm load a named state.

The partition needs no exclusion. These points stay uncovered at one or both levels:

* The record FIFO's drop path in the formatter (capacity with a marker pending, the loss
  count, the own drop number) and the spine's count of a cause-0 marker. The FIFO passes two
  records a core cycle, and no packet mix gives more than two records a beat on average
  (DLLP pairs, or an STP with header DW0 and little more), so its six entries never fill from
  the pins. It is not excluded, because the argument rests on the framer's output rather than
  on the formatter's own code.
* The capture buffer's handshake leaving its wait state out of reset. A side waits there only
  while the other side still acknowledges its previous request, which ends about 15 ns into a
  reset, so only a reset shorter than the 40 ns minimum leaves it there.
* The decoder's time-out and settle states. The decoder holds the port's gate on and every
  partition answers, so no access times out.
* The scan arm of the clock mux, because the bench holds ``scan_mode`` at 0. The scan shift
  simulation covers that mode.

Mutants
-------

CI runs the mutants and coverage checks with the bench at both levels (``--only
lock,design,bench,mutants,coverage`` in both bench steps). A mutant sits in one placed copy of the
partition, so a feature that only one port exercises catches a mutant of it one time in
eight. The runs therefore spread the port features over all ports: the model cases rotate
over the ports, every port takes framing errors and bursts with analyzer losses in
``resync``, ports 1 to 7 are reset after merge drops and fold in ``watermark``, every
port has a mismatch record dropped alone in ``replay_numbers``, and every port's gate closes
after an idle flush in ``flush``. At the partition's own level
a mutant sits in the module, so all eight copies carry it.

============  ==============  ======================  =================================================
level         mutants caught  control mutants caught  command
============  ==============  ======================  =================================================
``ltc_top``   27 of 30        15 of 20                ``signoff run signoff/ltc_top.toml --only
                                                      lock,design,bench,mutants -j 4``
``ltc_port``  27 of 30        17 of 20                ``signoff run signoff/ltc_port.toml --only
                                                      lock,design,bench,mutants -j 4``
============  ==============  ======================  =================================================

The bars are 26 of 30 and 14 of 20, so both pass.

An idle flush is also due when the last record before the silence fills its capture word, so
that no record waits for a lane and only the merge's flag of records written since the last
pad holds the flush. ``flush`` checks at every flush deadline that the open burst is complete,
and its round of 4 DLLPs on port 2 ends on a full word, since each DLLP gives one record and
the round starts after a pad. On a scratch copy of
the merge with that flag's pad condition inverted (``if (!(pad))``), seeds 1 to 24 of
``flush`` each fail in that round with one beat of a burst written, and the RTL passes all 24
(Verilator 5.046, the bench built outside signoff). The figures are those of the bench with the
standard STP token, LCRC and EDB rules, on the RTL with the watermark set at a discard and the
ring kept across a core reset. The top's figure is from the bench with the ordered-set round
of ``edb_after_lcrc`` (18 min 17 s of wall time at ``-j 4``), which raised its control figure
from 14 to 15 of 20. The partition's mutants check was not run again on that bench. One more
of the top's mutants and three of the partition's were proved equivalent. Before that round
the top read 26 of 30 and 15 of 20 on the merge with its three-entry ring, and on the merge before it the
whole run top-eco-1 read 26 of 30 and 14 of 20. An earlier top draw stood at 25, on a run of the AXI4 writer
that copied the ring registers at each restart (before its copy in every cycle). Its ring copy
brought a new mutant into the draw: bit 27 of the held ``aw_addr_q`` stuck at 1, which changes
AWADDR only while AWVALID waits for AWREADY. Only ``axi_random`` stalls AWREADY, and its ring base
(ABCDEF0400h) had that bit set. The run now uses A543210400h, and the mutant, repeated alone
on the same mutated netlist with ``+signoff_mutant=12``, fails ``axi_random`` with "AW changed
or dropped while AWREADY was low". The partition's figure was
measured with the full-window case on port 4. It now runs on port 5, where the top's draw
puts more of its tracker mutants, and the three partition mutants that it catches were
repeated alone on their mutated netlist and still fail ``resync``.

The partition stood at 24 of 30. Four of its survivors are now caught:

* Bit 3 of entry 238's valid-set compare stuck at 1, so that a write of entry 230 also makes
  entry 238 valid. The ``resync`` run now sends 256 unacknowledged TLPs on port 7 from entry
  231, in which the analyzer loses the eleventh and twelfth and resynchronizes on the
  thirteenth, and the transmitter then replays all 256. The first ten replays find their
  entries invalid but holding the same TLPs, and must be recorded in full. Entries 231 to 238
  are the oldest of the window, so they are looked up after the entries eight below them
  were written again.
* The skipped-entry clear stuck on, and the skip term stuck at 1. Both clear entry ``E`` when
  no TLP was skipped. The ``resync`` run now sends 256 TLPs on port 5 with no ACK, and the
  replay timer sends them twice. The first replay lies exactly 256 behind ``E`` and must fold
  in both rounds.
* Bit 8 of the watermark floor constant, which pulls the watermark 256 numbers short. The
  scoreboard entered every epoch in its list of epochs with losses, even with none, so the
  ``WATERMARK`` check never ran. It now runs, also when the last loss lies more than 66,559
  numbers back, which port 0 of the ``watermark`` run meets at the end.

The partition's figure was measured again on the bench of this round (``--only
lock,design,bench,mutants -j 4``). The longer overload of ``watermark`` had moved port 0's
numbers against its wrap phases, and bit 0 of the matcher's ``last_write_seq_q`` inverted,
which makes the block clear spare the entry next to the one just written, survived there.
A TLP bad at the receiver 24 numbers ahead of 65,536 and of 131,072 now has the TLPs on both
sides of each block clear replayed, and the mutant, repeated alone, fails ``watermark`` with a
back-reference where the model allows none. The draw keeps the same five survivors as before,
which are listed below. We worked each one through the RTL cycle
by cycle against the interface document. None of them can show at the pins of the partition
or the top a difference that the specification rules out, so no run was added for them.

On the bench with the standard STP token, LCRC and EDB rules the partition's draw has these
five survivors and bit 0 of ``last_write_seq_q`` again. That mutant shows only when a window
write leaves the pin one cycle ahead of a block clear and the TLP written is replayed later.
The RTL and bench changes of this round moved port 0's traffic against those phases, and from
the random start state of the mutants check none of port 0's block clears in ``watermark``
has a write one cycle ahead. A scratch copy of the matcher with the bit inverted fails the
run without a random start and passes it from the random start of seed 1, also with
stretches of short TLPs and replays at all four of port 0's block boundaries, so the run was
left as it was.

==============================================  =============================================
mutant                                          why no legal input shows it
==============================================  =============================================
bit 4 of the formatter's own drop number        the bit is inverted in every cycle, not only
inverted (``own_drop_number_q``)                at reset, but the number is read only after
                                                the record FIFO has dropped a record, and
                                                that FIFO cannot drop
framer's third stage valid set during the       the extra beat after the reset is empty, and
framer's reset (``c3_valid``)                   it only lengthens ``busy``
``read_pop`` stuck at 1 in the port FIFO's      the read side acknowledges, releases or parks
``read_zero_q``, control                        up to two core cycles later
``read_request_q`` stuck at 1 in the port       the extra pointer clear falls in the release
FIFO's ``read_clear``, control                  state, where the pointer is already zero
near select of store entry 1 in the guard of    the write select is one-hot, so the near and
its far write, record FIFO, control             far selects of an entry are never set together
==============================================  =============================================

The own drop number and the own drop flag load together in every cycle, and the number is used
only where the flag is set, for the watermark and for the last lost number of the cause-0
marker. The flag is set only when a group of records finds no room. The room check admits a
group when the occupancy that it computes for the next cycle plus the group's size is at most
6. A beat gives at most three records (for example the last data DW and the LCRC of a TLP with
three DWs pending, then a DLLP), and the FIFO passes two a cycle. We walked every sequence of
four-DW beats through the formatter's record count and that room check, with a beat or a
bubble in every core cycle: TLPs of 5 to 40 DWs from every start DW, DLLPs in one beat or
across two, IDL, EDB, EDS and every kind of framing loss with its cut record and marker. The
occupancy ahead of a group never exceeds 3, so no group is ever cut. The formatter's unit bench
also fails when a record is dropped from four-DW beats.

The framer is reset by the core reset and by the FIFO's ``rd_down``, which stays high through a
whole reset handshake or disable. Each of these lasts well over three core cycles, because the
read side waits for the write side's answer through two synchronizers. From the second reset
edge the framer's first stage holds no beat, so from the third every flag of the third stage is
zero. With the mutant that stage stays valid through the reset and is passed on in the first
cycle after the release. The empty beat runs down the holding delay and changes no record,
counter, register or window access. It raises the partition's ``busy`` for 9 core cycles, one
cycle after the crossing handshake has finished. We probed the partition's ``busy`` and its
gate enable in a scratch simulation outside the testbench (which cannot look inside the DUT) on an idle enabled port.
The gate closed 1 or 2 core cycles later after each of six pclk resets, and 4 or 5 cycles later
after each of four enables. The busy term of the gate table follows the crossing handshake,
whose end the interface document bounds only by the 24-cycle accept limit, so both closing
times are allowed.

With ``read_pop`` stuck in its branch, ``read_zero_q`` follows ``read_clear`` one cycle late
instead of holding until the first pop. The settled flag is used only for the acknowledge, the
release and the parked state, and each of these needs ``read_clear`` in the same cycle. The
mutant therefore waits two cycles from the start of each clear, as the unmutated FIFO does
whenever it has carried a beat since its previous clear. Nothing but that timing changes.

With ``read_request_q`` stuck at 1, ``read_clear`` also holds while the write side's
acknowledge is seen without a read request. The write side acknowledges only a request, and
the read side drops its request only into its release state, which it leaves once the
acknowledge has fallen. A release follows a settled pointer, so the extra clear finds the
pointer at zero, and the release state pops nothing.

A differential simulation of the FIFO alone, a scratch bench that is not kept in the repository, bore out both arguments. The unmutated FIFO and
each of the two mutants took the same beats through eight seeds of 400 random pclk resets,
core resets, disables and overlapping pairs. The second mutant matched in every cycle. The
first delivered the same beats in the same order and differed only in ``fifo_busy``, for two
cycles at the end of some disables.

The mutated netlist keeps the near write of store entry 1 (write pointer at entry 1 or 0) and
drops the near term only from the guard of its far write (pointer at entry 9 or 8).
``write_select_q`` is reset one-hot and only rotates, so the two writes cannot coincide.

The merge's three-entry ring changed the top's draw in ``ltc_merge``, which then stood at
25 of 30 and 15 of 20 (``--only lock,design,bench,mutants -j 4``). Three survivors of the
earlier draw and one of the new draw are now caught, each repeated alone on its mutated
netlist with ``+signoff_mutant=N``:

* The tracker's skip flag loaded outside the STP cycle (port 5). Outside an STP the start
  sequence number reads 0, which is ``E + 1`` when ``E`` is 4095, so the flag is set there and
  the end of any good TLP clears entry 255. The full-window replay of ``resync`` now runs from
  sequence number 3839, so ``E`` stands at 4095 while the first round of replays ends, and the
  first replay of the second round, 256 behind ``E``, must still fold.
* Bit 11 of the formatter's ``drop_previous_q`` stuck at 0 (port 4). An unchanged merge drop
  number with that bit set is taken as new after a pclk reset, and pulls the watermark to its
  floor. The ``watermark`` run overloads until every port has placed 3,400 numbers, so that
  the merge's last drop of each port has bits 11 and 10 set, and reads every ``WATERMARK``
  200 ns after the pclk resets, where it must be 0. The check at the end of the run had
  missed it on the two-entry merge, whose later drops on ports 1 to 7 left it unchecked.
* Mismatch records taken as unnumbered in the merge (``kind != 3'd7`` read as
  ``kind != 3'd5``). With three entries, the one DLLP that ``replay_numbers`` left waiting in
  each port's FIFO no longer filled it, so the mismatch record was kept and the check that a
  merge marker names the dropped mismatch record had lapsed without notice. Three DLLPs now
  fill the ring, and each port's ``MERGE_DROPS`` must move by exactly one across the step.

On the bench with the standard STP token, LCRC and EDB rules the top's control draw had one
more survivor, in the framer's EDB term: ``parse`` stuck at 1 in ``edb_first``, in port 3's
copy. It shows only when a TLP's LCRC is the last DW of a beat and the next beat is an
ordered-set beat, or has an invalid sync header, with C0C0C0C0 in DW 0. PCI Express itself
makes an ordered-set block without EDS a framing error. The interface document does not decode
ordered-set beats and counts one as a framing error only inside a TLP or DLLP, so that TLP is
good, and the mutant calls it bad. The fourth round of ``edb_after_lcrc`` now sends that case
on every port, and the mutant fails ``model_cases`` there on port 3 (``NEXT_EXPECTED`` 407h
where 408h is due, ``LCRC_ERROR_COUNT`` 1 and flag [3] in the last record of 407h). A scratch
copy of the framer with ``parse`` replaced by 1'b1 in that term fails the run on all eight
ports, and the RTL passes it. The case with an invalid sync header is still not sent.

These mutants of the top's draw survive:

==============================================  =============================================
mutant                                          why no run sees it
==============================================  =============================================
``ltc_sync`` output taken from stage 0 (port 6  one synchronizer stage less moves a crossing
read pointer; gate control's sample of the      by one cycle, which no pin shows in a zero-
port 7 reset, control)                          delay simulation; the crossings check holds
                                                the structure
``ltc_sram_crossing`` write clock of slice 4    the slice writes half a cycle later with the
inverted                                        same address and data; only timing shows it
slot terms of the formatter's ``busy`` stuck    ``busy`` is registered and the gate enable
at 0 (port 3)                                   follows it several cycles later, while records
                                                leave the slots for the record FIFO, whose
                                                occupancy keeps ``busy`` high, in the next
                                                cycle; at most one partition edge is skipped,
                                                which delays records by a cycle; the idle
                                                flush on every port in ``flush`` does not
                                                catch it
``last_numbered`` with a loss in the record     the record FIFO cannot fill from one port's
FIFO (port 2, control)                          beats at two records a core cycle, so no
                                                input reaches its drop path
increment enable of port 5's ``DROP_COUNT``     the counter counts the record FIFO's drops,
stuck at 0 (reported as the counter reset       which cannot happen (above)
condition, control)
``~write_ack_q`` in the FIFO's ``write_up``     a beat may be taken one cycle early at the
stuck at 1 (port 5, control)                    end of a reset handshake, inside the release
                                                window where the interface allows either;
                                                the write side also waits for the read
                                                side's ready flag, which rises only after the
                                                acknowledge has fallen
handshake terms of the capture buffer's         the merge gate's reset term holds the gate 16
``write_busy`` stuck at 0 (control)             cycles past the reset, longer than the
                                                handshake takes
==============================================  =============================================

Not covered
-----------

These are not checked, or are checked only loosely:

* The burst allowance B of the merge envelope. With every pclk at 1000 ps a port gives at most
  two records a beat, so only three or more ports can offer more than 4 records/ns, and
  whether they then stay at four records a core cycle depends on their alignment at the merge,
  which the bench does not control. The runs inside the envelope never pass 4N (largest excess
  0), so B = 160 is not exercised at the top. The merge's unit bench covers it.
* The four-records-a-core-cycle rule of the envelope is judged from the pins with a bound, so
  runs with mixed traffic on three or more ports (``resync``) count as outside and their drops
  are not judged against it.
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

Scan shift and reset simulations
--------------------------------

``make scan-shift`` writes each level's netlist from the database that ``SCAN_STAGE`` names
(the final one unless told), links every ``u_port<i>`` of the top to the partition's own
netlist, and shifts a stretch of one PRBS-23 sequence through every chain in Icarus with
``scan_mode`` and ``scan_en`` high and a 10 ns shift clock at ``scan_clk`` (at ``core_clk`` and
``pclk`` for the partition alone). Each chain must return its pattern after exactly the length
that the flow's chain report gives, inverted when that length is odd, since ``SDFHx1`` has only
``QN``. ``make reset-xprop`` simulates each level's synthesized netlist from an unknown start,
holds every reset for its 40 ns minimum and runs idle; no control output may be unknown after
reset. Both were seen to fail on bad inputs: a broken chain, a register without reset and a
missing netlist.

The kit's cell models have no delays. On the routed top, whose core_clk registers sit behind
the trunk, the regional gates and trees of different depths, 19 of the top's core_clk chains
first read 1 to 12 registers short: a register behind more clock buffers than the one before it
took that one's new value in the same time step. The copies of the models that both checks read
now give every register's and latch's output 50 ps after its edge (clock gates keep zero), and
with them all 296 chains of the routed top (top-cts-5, ``SCAN_STAGE=6_final``) and the 32 of the
routed partition shift at their reported lengths, and the reset check passes at both levels.

Write strobes
~~~~~~~~~~~~~

``make wstrb-drivers`` traces each ``axi_wstrb`` pin of the top's final database
(``WSTRB_STAGE``) back through buffers and inverters to its register, which must be
``u_axi_writer.g_strobe[k/8]``, its own slice's: the synthesised netlist of top-cts-5 named the
net between one slice's strobe logic and its port buffers ``axi_wstrb[8]`` while it carried
another slice's strobe. The same run expecting the next slice must fail, which is the check's own
test. On top-rt-2's routed database (``WSTRB_STAGE=8_antenna``) all 64 pins pass, and the test
fails on all 64; on top-rt-1's route the check passes too.

Crossings in mode shift
~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints of both levels drop the hold check of the crossings between functional
domains, which in mode shift run on one clock, and keep their setup check. The reason is
given in the specification's scan section: such a path ends only on a synchronizer's first
stage or on a scan flop's D pin, which ``scan_en`` deselects while the chains shift. On the
routed top (top-vt-1) the core_clk trunk reaches its registers about 930 ps after
``scan_clk`` and a pclk tree about 250 ps after it, so these paths read up to -444.9 ps of hold
at SS in flat timing, and the shift stage of the flow had put 34 delay cells on
``u_port0/link_active`` to ``u_port6/link_active`` into ``u_link_sync``, spending the data-only
bound that mode func sets on those crossings.

The proof is part of ``make scan-shift``. The session that writes each level's netlist also
lists that level's crossings in mode func: every synchronizer first stage from the synthesis
list, and every register input reached from a register of another clock. The simulation holds
the state of each first stage at X, and each such input pin at X inside its cell, for the
whole shift, and every chain must still return its pattern. The top's run applies the
partition's list to every ``u_port<i>``. ``make scan-shift-mutant`` is the check's own test:
the head of the partition's first chain is moved onto the pclk tree, so that chain crosses
domains, and the run passes only when that chain fails. The check also fails when a crossing
list is missing or names a cell that the netlist does not hold.

=====================================  ==========================  ==========================
run                                    held at X                   result
=====================================  ==========================  ==========================
routed partition (port-rt-5)           15 first stages, 130 D      32 chains intact
                                       pins
routed top (top-vt-1), partitions      194 first stages, 1,086 D   296 chains intact
from their own netlist                 pins
partition mutant                       15 first stages, 130 D      ``scan_in[0]`` fails, the
                                       pins, 3 pins of the moved   other 31 intact
                                       flop's crossing
partition mutant, the one X at         as above less one           ``scan_in[0]`` shifts
``u_fifo.read_select_q[1]/SI`` left                                intact, so the X is what
out (run by hand)                                                  breaks it
=====================================  ==========================  ==========================

Flat timing applies the same exceptions. The top's shift constraints cannot name pins inside a
partition, because sign-off times the top with the partition's Liberty view, so
``flat-timing`` applies the CROSSINGS section of the partition's shift constraints to each
``u_port<i>`` and keeps ``scan_en`` held at the scan flops' SE pins, as the shift stage does.
On top-vt-1's hand-off netlists and SPEF, hold in mode shift went from -444.9 ps on 817
endpoints to -10.0 ps on 4 at SS, and from -343.7 ps on 1,132 to -22.7 ps on 37 at FF. What is
left are paths within core_clk (``cfg_in_data`` and the window read data into the spine).

Own checks of the targets
-------------------------

Some targets of the requirements are not measured by signoff, so the project checks them
with short scripts of its own under ``checks/``. Each runs from make, reads the databases,
netlists and parasitics that its make variables name (by default the final ones in
``build/ltc_port`` and ``build/ltc_top``), prints one PASS or FAIL line with its figure and
writes its report to ``build/checks``. It fails when it cannot run, for a missing database,
netlist, SPEF or report section, a line it cannot read, or a crash. Each was seen to fail
once on a bad input, given in the table through the make variables.

=========================  ============================================  ============================================
make target                measures                                      seen to fail on
=========================  ============================================  ============================================
``flat-timing``            setup and hold slack per clock and the        the top's netlist from placement, whose
                           failing endpoints, in both modes at SS and    clock trunk is not built yet
                           FF, one sta session each, with the top's      (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF=none``):
                           final netlist and SPEF and the partition's    setup -10,595 ps, hold -11,756 ps
                           netlist and SPEF for every ``u_port<i>``
                           (``read_spef -path``); a warning of the
                           Verilog or SPEF reader also fails it
``clock-tree``             from the flat session in mode func at SS:     the arrivals of that same session:
                           insertion (late arrival) and skew (mean       ``core_clk`` insertion 18,356 ps, block
                           arrival) at the register clock pins of        skew 7,675 ps, ``mem_clk`` insertion
                           ``pclk0`` to ``pclk7`` and ``mem_clk``        1,526 ps
                           against 350 and 80 ps, ``core_clk``
                           insertion against 590 ps, its skew over
                           the block against 100 ps and within each
                           partition against 80 ps
``partition-utilization``  cell area of the partition's final            a copy of the placed top with ``u_port3``
                           database over its core, taps counted and      moved 3 um east: channels 5.208 to
                           fillers and decaps not, against at most       11.208 um
                           58%, and the seven channels between the
                           partitions in the top's database against
                           10 um
``slvt-share``             share of ``*_ASAP7_75t_SL`` cells among the   a copy of the routed partition with two
                           standard cells of each level's final          cells in five swapped to SLVT: 40.0%
                           database (taps, fillers and decaps aside)
                           against 35%, and the share over the block
``lookup-round-trip``      core_clk edges from the partition's lookup    a copy of the RTL (``LOOKUP_RTL``) with
                           address register to the compare register      one more register on the spine's read
                           that takes the entry read, for every lookup   data: 7 cycles on every port, with the
                           of every port in two testbench runs           entry reaching the compare one beat late
                           (``model_cases``, ``resync``), against 6;
                           the entry must also meet its own beat there
=========================  ============================================  ============================================

On the routed top of run top-rt-6, ``partition-utilization`` (57.9%, channels 8.208 um) and
``slvt-share`` (0.0% in the partition, 13.2% at the top, 2.6% over the block) pass, the trunk
report gives the figures in ``signoff/pending``, and ``flat-timing`` (setup -281.3 ps at SS,
hold met in both modes) and ``clock-tree`` (core_clk insertion 811.6 ps and block skew
152.9 ps, mem_clk insertion 482.8 ps and skew 94.9 ps) run and fail, listed in
``signoff/pending`` under ``flat-timing.ltc_top`` and ``clock-tree.ltc_top``; ``scan-shift``
and ``scan-shift-mutant`` pass on its final netlists, ``wstrb-drivers`` on its final database
and ``reset-xprop`` on its synthesized netlists. In mode shift the first flat session timed only 10,455 of the
top's 142,341 core_clk register inputs: the shift constraints hold ``scan_en`` at 1, which holds
every clock gate's SE pin, and OpenSTA passes no rising edge through an ICG whose SE is held, so
the registers behind the 17 regional gates went untimed. sign-off times them. The flat session
now moves that constant from the port to the scan flops' SE pins in mode shift and leaves the
gates' SE pins free. The flow's own shift stage has the same blind spot, which is why its
repair never saw the -219.7 ps that sign-off reports; the ECO stage times it as the flat check
does. These are the earlier runs behind the table:

* ``flat-timing`` and ``clock-tree`` on the routed partition alone (``FLAT_LEVEL=ltc_port``,
  its hand-off netlist and SPEF and its own constraints), where they give the figures of the
  flow's final report of the partition;
* the same two across both levels on a top netlist written from the top's placement, with every
  ``u_port<i>`` linked to the partition's netlist and read with its SPEF, and no parasitics for
  the top's own wires (``FLAT_TOP_SPEF=none``). That top has no clock tree, so its figures only
  show that the checks run;
* ``partition-utilization`` and ``slvt-share`` on the routed partition, with the placed top in
  place of the final one;
* ``lookup-round-trip`` on the RTL as it stands.

The 58% utilization is read as a ceiling, because the core was sized for 58% after the trees and
repair. A flat session of the top takes about 6 GB and 15 minutes, most of it in the
constraints' search for the mean clock arrival, so ``flat-timing`` runs two sessions side by
side (``FLAT_JOBS``). ``clock-tree`` reads the arrivals that ``flat-timing`` writes, so it runs
after it.
