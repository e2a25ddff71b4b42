Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, each working concrete cases through it. A second review of the plan added the cases
S1 to S5. Every finding below is built into the specification and the interface document.
The last column names the bench run (``+test=NAME``) or flow run that covers it; the
verification document describes each run.

================================  ========  ==========================================  =====================
failing case                      severity  fix                                         covered by
================================  ========  ==========================================  =====================
R1: a reset of one domain alone   high      each crossing reset as a unit: both resets  ``resets``,
leaves the other side's Gray                reach both sides through synchronizers,     ``reset_min``
pointer stale, so stale beats               neither side moves until both are
or words are delivered as new               released; a pclk reset forces the gate on;
                                            the framer restarts in search
R2: a core reset abandons an      high      the writer is reset by ``mem_rst_n``        ``resets``
accepted AXI burst and shifts               alone and completes accepted bursts with
every later WLAST                           WSTRB zero; no AW until release
R3: a register access to a gated  high      the access is a gate-enable term outside    ``registers``
partition never returns and                 the port-enable AND; the decoder waits for
hangs the configuration stream              the gate and times out with an error;
                                            top-to-partition signals are levels
R4: the tracker never             high      unsynchronized state after reset, enable    ``resync``
resynchronizes after the                    and framing loss; resync on a good TLP
analyzer alone loses a TLP, and             further ahead; a valid bit per entry,
stale entries fold new TLPs                 cleared on each resync
R5: a replay folds against an     high      the drop watermark returns to the port,     ``workload``,
original whose records were                 which folds only against newer entries      ``watermark``
dropped
R6: a new TLP's record number is  high      numbers allocated in wire order at the      ``replay_numbers``
unknown while an earlier fold               STP; a fold takes the first number of its
is pending                                  allocation
R7: a one-TLP holding buffer      medium    a fixed 8-cycle delay line over every       ``short_burst``,
stalls on back-to-back short                beat with an in-order lookup queue          Murphi pipeline model
replays and breaks wire order
R8: the last records never reach  medium    flush on idle or register write pads the    ``flush``
memory when traffic stops                   open word and closes the burst; the merge
                                            gate stays on while data is held
R9: a 25 um spine cannot carry    high      spine height derived from the cut count     top global route
the east-west wiring of ports
3 to 7
R10: the gate output window       high      window, insertion and skew held at SS;      trunk report at SS
cannot hold at FF                           FF reports the same figures, and hold and   and FF
                                            enable slack are met there
R11: the skew and insertion       medium    gate spread 20 ps, partition skew 45 ps,    trunk report
split did not add up                        top leaves within 15 ps, 20 ps reserve
R12: a port can produce more      medium    the formatter's record FIFO drops behind a  ``short_burst``
than one record a cycle                     loss marker; see also S1
R13: registering every input      medium    ready inputs drive the output registers'    ``workload``,
halves the AXI W rate                       load enables                                ``axi_random``
R14: the top's IR share could     medium    0.4% partition and 1.6% top split, bumps    ir check at both
not hold over the SRAM cluster              at 40 um or less, wider straps              levels
S1: at one record a cycle on      high      ``rec_`` carries two records a cycle, and   ``short_burst``
``rec_`` a single port with                 the merge takes up to two a port in turn;
6 DW TLPs drops about 16% of                the spine height includes the extra wires
its records while memory has
room
S2: after a link reset both ends  high      an InitFC1 DLLP for VC0 makes the tracker   ``resync``,
restart at sequence 0; new TLPs             unsynchronized and clears the valid bits    Murphi message model
744 to 999 fold against old
entries and lose their payload
S3: an asynchronously asserted    high      a foreign reset reaches another domain      ``reset_min``
reset of one domain reaches                 only through a synchronizer, for assertion
live logic of another, so a                 and release; pointers freeze first and
beat counter and WVALID can                 clear after the other side has seen it
disagree at one edge
S4: the drop watermark returns    high      the merge checks each back-reference        ``watermark``,
about 6 cycles late, so a                   against the port's latest drop and turns a  ``model_cases``
back-reference can point to a               stale one into a loss marker; a discard by
record that the merge dropped;              ``mem_rst_n`` sets the watermark to each
records discarded by a mem                  port's newest numbered arrival
reset never move it
S5: the 17-bit record number      medium    the partition pulls its watermark forward   ``watermark``,
wraps against an old watermark              to within 65535 of its newest number and    ``model_cases``
and stops folding half the time             clears every valid bit when its record
                                            counter enters a new 32768 block; the
                                            comparison is modulo 2**17 with a half
                                            range
================================  ========  ==========================================  =====================

Changes after the review
------------------------

The first runs changed parts of the architecture: the merge (the ``short_burst`` run lost
records while memory had room, and the top was over its size limit), the replay-window rules
that the Murphi models found, the gate terms that had to be registered in the spine, the
partition's scan chains and the resets of the crossings' handshake flops. These changes were
reviewed in the same way, against the requirements and the specification, with cases worked by
hand and by small models. C1 to C3 are its findings.

================================  ========  ==========================================  =====================
failing case                      severity  fix                                         covered by
================================  ========  ==========================================  =====================
C1: under all-port overload the   high      the round-robin pointer moves once every    merge unit bench,
merge serves each port every                32 writing cycles, so a port being served   overload run (12%
fourth cycle, and every turn                keeps up and the others drop in long runs   markers, bound 17%)
writes one loss marker and one              behind one marker each; the ports that get
record, so half of memory holds             the lanes left over still alternate
markers                                     marker and record
C2: 40 top chains for the 15,553  medium    none needed on that netlist: 11,470 top     floorplan check,
flops of an earlier top netlist             flops stitched into 40 chains. The top      scan shift check
need chains of 390                          grew to 13,039 flops (top-rt-6), which
                                            need 44 chains of 300: the ports are
                                            widened to 48 (45 core_clk, 3 mem_clk)
C3: a port's own loss marker      low       the merge adds the dropped marker's count   merge unit bench
dropped by the merge is counted             to its own loss count
as one record, so its count
never reaches memory
================================  ========  ==========================================  =====================

Noted for the specification
---------------------------

================================================  ==========================================  ==================
item                                              outcome                                     covered by
================================================  ==========================================  ==================
a long candidate that mismatches loses its        the mismatch record stands as its loss      ``replay_numbers``
payload                                           marker and is counted
a port disabled in mid-traffic                    its crossing is reset as a unit and its     ``registers``
                                                  tracker is unsynchronized
Gray pointers at every depth from 6 to 12         pointers count over twice the depth with a  FIFO unit bench
                                                  one-bit-per-step code
wake-up at FIFO depth 6                           shown cycle by cycle in the specification   FIFO unit bench at
                                                                                              depth 6, run by
                                                                                              hand (verification
                                                                                              notes, Runs)
the top's own cells may exceed 15,000             the first synthesis decides; the function   runs record of the
                                                  is kept                                     first synthesis
eight crossing SRAMs do not fit one column        two columns of four along the notch edge    floorplan check
================================================  ==========================================  ==================

Trunk reach
-----------

The first full pass showed that the routed partition is 92.88 um wide, so the trunk cannot
reach gates at every partition pin in time. The trunk was redesigned (floorplan notes, clock
trunk), and that change was reviewed against the requirements and the specification in the
same way. T1 to T3 are its findings.

================================  ========  ==========================================  =====================
failing case                      severity  fix                                         covered by
================================  ========  ==========================================  =====================
T1: the trunk budget allowed a    high      every partition pin arrives at 330 to 345   trunk report at SS on
design that fails 590 ps                    ps and each gated line is derived from it;  the placed and the
insertion or 100 ps of skew                 insertion at most 555 ps; the sum is        routed top
                                            checked against the wire cost measured on   (``TRUNK_STAGE=5_cts``
                                            the placed trunk                            and ``make
                                                                                        ltc_top-trunk``)
T2: with matched-wire balancing,  high      each port's spine registers take a free     flat hold at FF in
the western partitions and their            line that splits from the port's own tap    both modes over every
spine registers come apart at FF            at its gate and runs beside the gated line  partition boundary
and miss hold                               with the same buffers and wire rule         (``flat-timing``),
                                                                                        trunk report at FF
T3: the merge's no-drop rule      high      the specification states the envelope       ``registers``,
could be neither tested nor met             (4N + B over N mem_clk cycles, at most      ``short_burst``,
as written                                  four records in a core_clk cycle), each     ``three_ports``, each
                                            port's FIFO holds three records, and every  printing
                                            bench run inside the envelope prints        ``records_lost_
                                            ``FIGURE records_lost_within_rate``         within_rate``;
                                                                                        ``workload`` and
                                                                                        ``watermark`` outside
                                                                                        it; merge unit bench
                                                                                        ``envelope``, ``peak``
================================  ========  ==========================================  =====================
