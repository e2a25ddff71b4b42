Lyndhurst-LTC specification
===========================

Lyndhurst-LTC is the link-layer trace compressor of the protocol analyzer. It taps four x4
Gen5 links between NVMe hosts and drives in both directions, so it has eight capture ports.
Each port realigns the PCS beats of one direction into packets, tracks the data link layer
sequence numbers, and turns a replayed TLP into a single 128-bit back-reference record when it
matches the TLP that was recorded the first time. The top merges the eight record streams into
512-bit words and writes them to capture memory over AXI4.

Ports, registers, record formats and the outcome of every collision are given in the
interface document. This document gives the structure, the clocking and the budgets behind
them. The floorplan and its derivation are in the floorplan document.

Structure
---------

The block is hardened in two levels on ASAP7.

=========  ============  ==========================  ==============================
level      module        instances                   planned size
=========  ============  ==========================  ==============================
partition  ``ltc_port``  ``u_port0`` to ``u_port7``  about 24,000 cells each
top        ``ltc_top``   the block                   about 15,000 cells of its own,
                                                     24 SRAMs
=========  ============  ==========================  ==============================

Ports 2k and 2k+1 are the two directions of link k, so the partner of port i is port i^1.
The partition holds the crossing FIFO, the framer, the sequence tracker, the replay matcher
and the record formatter, one module each. The top holds the window SRAMs, the spine
registers, the record merge, the capture buffer, the AXI4 writer, the timestamp counter, the
configuration decoder and the gate control.

We keep every SRAM, clock gate, clock mux and synchronizer behind a wrapper
(``ltc_sram_window``, ``ltc_sram_crossing``, ``ltc_clock_gate``, ``ltc_clock_mux``,
``ltc_sync``, ``ltc_reset_sync``), so that the flow and the crossing checks find them by name.

Throughput
----------

A Gen5 x4 link moves 16 bytes per ns, one 128-bit beat per 1 GHz ``pclk`` cycle. The
partition runs one beat per 889 ps ``core_clk`` cycle, so its read side drains the crossing
FIFO 12.5% faster than the PCS can fill it, and the FIFO never back-pressures the PCS.

The record rate of one port depends on the packet mix:

=========================================  ===========  =================
traffic at full line rate                  records/ns   note
=========================================  ===========  =================
DLLPs back to back (2 DW each)             2.00         worst case
5 DW TLPs (3 DW header, no data)           1.60
6 DW TLPs (3 DW header and 1 DW of data)   1.33
long memory writes (4 KiB payload)         about 1.33
=========================================  ===========  =================

A TLP takes ``1 + ceil((len - 3) / 3)`` records, because the header record carries only
header DW0 beside the timestamp and sequence number. At one record per core cycle (1.125 per
ns) a single port with short TLPs would drop records while memory had room, so ``rec_``
carries two records a cycle (2.25 per ns), above the worst case. Even long TLPs give more
than one record a cycle, because a record carries three DWs against four on the wire. The
merge fills four 128-bit lanes a core cycle (4.5 records per ns) against the AXI4 port's 4
records per ns, so with all ports busy the merge is where records are dropped, behind loss
markers.

Merge envelope
~~~~~~~~~~~~~~

With ``axi_wready`` high, ``axi_awready`` high and every B response within 32 ``mem_clk``
cycles of its WLAST, the merge drops no record while the records offered on the eight
``rec_`` streams are at most four in any ``core_clk`` cycle and at most 4N + B in any N
``mem_clk`` cycles, with B = 160. Outside this envelope a full input FIFO drops records and
counts them, and the port's next kept record is preceded by a loss marker with the count.

Inside the envelope every record offered in a cycle gets a lane in the next one, so the
merge FIFOs hold only the last cycle's records, at most four. B then comes from the capture
buffer:

* The merge stops when the buffer holds more than 59 of its 64 words as the write side sees
  them. The read pointer reaches the write side up to 4 reads late, so 55 words (220 records)
  can wait before the room flag falls.
* After the buffer ran empty, the first W beat leaves up to 12 ``mem_clk`` cycles after the
  first word is written (pointer crossing, count register, AW issue, W register), so 48
  records can be offered before the drain starts.
* The open word holds up to 3 records and the merge FIFOs up to 4.
* 220 - 48 - 3 - 4 = 165 records, which we round down to B = 160.

The 32-cycle bound on B responses comes from the four bursts that the writer keeps in flight,
64 beats against the AW and W pipeline. The 12-cycle start and the 4-read lag are read from
the RTL and were not measured. The merge's unit bench runs random traffic inside the envelope
with the buffer drained at the memory's pace, and drops nothing (``test=envelope``).

Each port's FIFO in the merge is a ring of three entries, and the lanes read its two oldest.
The ring takes peaks above four records a cycle, which are outside the envelope but common
when two ports send short TLPs while a third port's burst and the partners' ACK DLLPs come in.
With two entries, a port cut short by one lane in such a cycle could keep only one of its next
two records: in the resync run, between 8.3 and 14.5 us at about 1.9 records per ns, the
merge dropped 57 records, and with three entries 4. A fourth entry drops none there but
brings the top to about 56,900 cells against its limit of 54,000. Peaks cannot be counted
into B, because a port is written at most two records a cycle: a port that keeps presenting
two a cycle does not shrink the backlog that a peak left in its ring, and behind further
peaks it can fill the ring. The workload run measures ``pcs_beats_lost`` and
``axi_w_beat_pct``.

Clocks and modes
----------------

=============  ==========  ======================================================
clock          period      source and reach
=============  ==========  ======================================================
``core_clk``   889 ps      west edge; the trunk root; every partition and the top
``pclk<i>``    1000 ps     south edge under partition i; its FIFO's write side
``mem_clk``    1000 ps     notch edge; capture buffer read side and AXI4 writer
``scan_clk``   10 ns       west edge; every scan flop in mode ``shift``
=============  ==========  ======================================================

We have two modes, ``func`` and ``shift``. A clock mux at each root (``u_mux_core``,
``u_mux_pclk<i>``, ``u_mux_mem``) selects ``scan_clk`` when ``scan_mode`` is high, so the
partition has no scan clock port, and its shift-mode constraints define ``scan_clk`` on both
clock pins. Chains never mix clock domains and need no lockup latches.

Clock trunk and regional gates
------------------------------

``core_clk`` runs as a planned trunk from the west edge along the spine and into the northwest
region, with 17 regional gates at its taps. Eight gates (``u_gate_port<i>``) clock the
partitions, eight (``u_gate_window<i>``) clock each port's window SRAM pair and its SRAM-side
registers, and one (``u_gate_merge``) clocks the merge and the write side of the capture
buffer. The configuration decoder, the timestamp counter, the gate control and the spine
registers sit on ungated taps.

A port's gate is on when any of these holds:

* its bit of ``GATE_FORCE``;
* its link is active (``link_active`` synchronized onto the free trunk and stretched by
  ``HOLDOFF`` cycles) and the port is enabled;
* the partition is ``busy``;
* the configuration decoder has an access to that partition pending;
* any of its domains is in reset, or was released less than 16 core cycles ago.

The partition's ``link_active`` and ``busy`` meet the spine stage above its pins first, a
two-stage synchronizer for ``link_active`` and a register for ``busy``. Only these registered
levels travel along the spine to the gate control, because a partition output cannot cross the
die and pass the gate logic in one cycle.

A window gate passes the second and third edge after each edge of its port's gate, because a
lookup or write that the partition registers on an edge reaches the SRAM two edges later and the
read data register three edges later. It is also on during a core reset. The merge gate is on
while any port is enabled or busy, while the merge or the capture buffer's write side holds
data, during a write to a top register, with ``GATE_FORCE[8]``, and during a core or mem reset
and 16 cycles after it. It stays on 8 cycles after the last port was enabled or busy and after a
top register write, because records still on the spine reach the merge after their port went
idle. ``scan_en`` drives every gate's test enable.

Each term reaches its gate with a fixed latency. In the table a term is set just after free
edge ``a`` and cleared just after edge ``b``, and the gate passes every edge in the range given.

==============================================  ======  ===================================
term                                            gate    edges passed
==============================================  ======  ===================================
``GATE_FORCE`` bit, access pending              port    a + 2 to b + 1
core reset                                      port    a + 2 to b + 17
change of ``PORT_ENABLE[i]`` after edge ``a``   port    a + 2 to a + 18
``busy``, set by the partition's edge ``a``     port    a + 3 to b + 2
``link_active`` of an enabled port              port    a + 4 to b + 3 + ``HOLDOFF`` (16 at least)
``pclk<i>_rst_n``                               port    a + 4 to b + 19
any term of the port                            window  2 after the port's first edge to 3
                                                        after its last
``GATE_FORCE[8]``, merge busy                   merge   a + 2 to b + 1
top register write, port enabled                merge   a + 2 to b + 9
``busy`` of any port                            merge   a + 4 to b + 11
``mem_rst_n``                                   merge   a + 4 to b + 19
==============================================  ======  ===================================

Each gate's enable register sits next to the gate and drives it directly. Its clock comes from
the free branch, whose leaves arrive 250 to 350 ps after the gate's clock pin, and the ICG's
enable setup is up to 115 ps at SS, so the enable path has about 250 ps and holds no logic.
A port gate's enable register has only one other load, the spine register beside it that
records which edges the gate passed. The window gate, the ``STATUS`` register and the spine's
valid qualifiers take the gate's edges from that spine register.
There are no clock gates below the regional gates: inside a partition, enables are held by
muxes, because gated and free branches in one tree would break the 80 ps skew limit.

Signals from the top to a partition that can change while its gate is off (``ack_in_*``,
``ts_value``, ``rec_drop_number``, ``reg_port_enable``, ``reg_fold_enable``) are levels, never
pulses.

Clock budgets
~~~~~~~~~~~~~

The insertion, window and skew targets hold at SS. We split them as follows.

========================================  ===================  ==========================
figure                                    budget               reason
========================================  ===================  ==========================
gate output arrival                       240 to 260 ps        inside the 230 to 270 ps
                                                               target with 10 ps margin
                                                               each side
partition tree, ``core_clk`` pin to leaf  at most 270 ps,      within-partition target is
                                          skew at most 45 ps   80 ps
gate output to partition pin              at most 10 ps
top leaves below a gate or free tap       within 15 ps of
                                          the partition range
OCV and routing reserve                   20 ps of skew        20 + 45 + 15 + 20 = 100 ps
insertion                                 260 + 10 + 270 =     target 590 ps
                                          540 ps; 567 ps
                                          with 5% late derate
``pclk`` and ``mem_clk`` port to leaf     at most 330 ps,      targets 350 ps and 80 ps
                                          skew at most 60 ps
========================================  ===================  ==========================

At FF, where cell delay is about 0.55 of SS and wire delay is unchanged, the gate outputs
arrive earlier than 230 ps. The trunk report gives the same figures at FF, where hold and
enable slack must be met, but the window holds at SS only.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
reset synchronizer in that domain. Only the reset synchronizers  use flops with an asynchronous
reset. Every other flop takes the synchronized reset synchronously, so it can be a scan flop.

Each crossing (the eight port FIFOs and the capture buffer) is reset as a unit. Both domains'
resets reach both sides. A side learns of the other side's reset only through a synchronizer,
for assertion as well as release, so an asynchronous reset never reaches live logic of
another domain. On reset a side freezes its pointer, clears it once the other side has seen
the reset, and neither side moves a pointer until both sides report released. Without this, a
reset of one side alone leaves the other side with a stale pointer difference, and stale beats
or words are delivered as new.

The minimum reset length of 40 ns is set as follows, with the 1  GHz clocks as the slowest
functional clocks:

* the gate control sees a pclk reset through a two-stage synchronizer and its enable register
  (3 core cycles), and the gate then passes the next edge (1 cycle);
* the gated side sees the other side's reset through its own two-stage synchronizer and
  clears its pointer (3 cycles);
* the acknowledgement returns through a two-stage synchronizer (3 cycles of the other clock);
* with a cycle of synchronizer uncertainty at each of the three  crossings, the handshake takes
  at most about 14 ns, and 40 ns leaves margin for clock phase and for the 16-cycle gate hold.

After release, each side leaves its synchronizer (2 cycles), sees the other side's release
(3 cycles) and starts, so a port accepts beats at most 24 cycles of the slower clock after the
last release. The framer and the tracker restart in their search and unsynchronized states.

The port FIFO's handshake works as follows. Each side exports a  request and an acknowledge
flag, and its Gray pointer, each through a two-stage ``ltc_sync``. The read side also exports a
ready flag.

* A local reset stops its side at once: ``pclk_rst_n`` for the write side, the core reset or a
  low port enable for the read side. The side raises its request on the next edge, or once
  the other side's acknowledge of its previous request has fallen.
* A side clears its pointer when it sees the other side's request or acknowledge.
* A side acknowledges a request once its own pointer has been still for two edges and its own
  reset is released. A low port enable does not hold the read side's acknowledge back.
* A side drops its request when its reset is released, it has been acknowledged and its
  pointer has been still for two edges.
* A side runs only after the other side's acknowledge has fallen, and the write side also waits
  for the read side's ready flag, so the read side always starts first.
* A reset that arrives while a handshake is finishing joins it.

The request, release, acknowledge and settled flags of each side take that side's synchronized
reset. The reset clears the acknowledge and the settled flag and sends the side to its
request, or keeps it in release while the acknowledge of its previous request is still seen.
The pointers are held by the reset and cleared only by the handshake, because a pointer cleared
at once would reach the other side as a stale difference. Since a side in reset never
acknowledges, each side sees a low acknowledge a few edges after power-on whatever its start
state, and both sides are in their request well inside the 40 ns reset.

Measured in the FIFO's unit bench over 200 seeds, both pointers are cleared at most 8.9 ns
after a reset is asserted, and the first beat is accepted at most 16.9 ns after the last
release, against the 40 ns minimum length and the 24-cycle limit. The capture buffer uses the
same scheme and the same reset rules between the merge gate's clock and ``mem_clk``.

``link_active`` is ``pcs_valid`` registered outside pclk reset,  whatever the crossing's state,
so the gate can open to finish a handshake. The gate control samples the raw pclk and mem
resets through ``ltc_sync``, so an assertion never reaches an enable register
asynchronously. A change of ``PORT_ENABLE[i]`` holds port i's gate on for 16 cycles, so a port
disabled while its gate is off still sees the change.

The AXI4 writer is reset by ``mem_rst_n`` alone, and the integration notes require that
reset to reach the capture memory controller too. On a core reset alone, the writer completes
every burst whose AW was accepted, with WSTRB all zero on the beats it has no data for, and
issues no new AW until the core side is released. A core reset alone that abandoned an
accepted burst would shift every later WLAST in the controller. A core reset also clears the
decoder's ring restart toggle. The toggle passes a four-stage synchronizer and the capture
buffer's reset request a two-stage one, so its change always arrives while the writer sees the
buffer's discard, and the writer takes it without a restart. The discard ends a few cycles
after the core side's release, sooner than a ring register write can pass the decoder, so a
core reset alone leaves the ring and ``BURST_COUNT`` as they were.

Partition pipeline
------------------

Crossing FIFO
~~~~~~~~~~~~~

``ltc_port_fifo`` holds ``FIFO_DEPTH`` beats in flops (planned 8, accepted 6 to 12) with Gray
pointers through ``ltc_sync``. The pointers count over twice the depth with a code that
changes one bit per step, wrap included, so every depth in the range works. Runs of
ordered-set beats are reduced to one marker entry on the write side, so the training sequences
that precede data after electrical idle do not fill the FIFO while the gate wakes.

Gate wake-up at depth 6
~~~~~~~~~~~~~~~~~~~~~~~

The case that sizes the FIFO is a port whose gate is off, receiving the shortest wake-up that
the link allows: one ordered-set block of 4 beats, then data at  one beat per 1000 ps cycle,
with pclk at its fastest. Time 0 is the pclk edge that takes the first ordered-set beat. The
core edges fall every 0.889 ns at an arbitrary phase, so the table gives each event's latest
time, with one edge of synchronizer slip at each crossing.

=========  ==========================================================================
time (ns)  event
=========  ==========================================================================
0          first ordered-set beat taken; ``link_active`` rises after this edge
0.9        first free core edge that samples ``link_active`` (edge e)
1          the ordered-set marker is written (entry 1)
2.7        ``link_active`` leaves the spine's two-stage synchronizer (e+2)
3.6        the port's enable register is set, and the gate passes edge e+3
4          data beat 0 is written (entry 2)
4.4        one edge of slip: first gated edge at e+4 at the latest
5          data beat 1 is written (entry 3)
6          data beat 2 is written (entry 4)
6.2        the write pointer has crossed two synchronizer stages on the gated clock
7          data beat 3 is written (entry 5); the marker is read at the same time
8.0        data beat 0 is read
=========  ==========================================================================

The FIFO therefore holds at most 5 entries at depth 6, and from then on the read side, at
1.125 beats per ns, drains it faster than the link fills it. In general, with the first gated
edge N free core edges after ``link_active`` rises, the write side sees at most
``floor(0.889 (N + 2)) - 2`` entries, plus one with slip, so depth 6 holds for N up to 5 and
depth 8 for N up to 8. The spine and the gate control give N of 3, or 4 with slip, and must
add no register to that path if depth 6 is used.

Framer
~~~~~~

``ltc_port_framer`` finds the framing tokens on DW boundaries, realigns each TLP's header and
data DWs, counts the STP length to find the LCRC DW, computes the LCRC at 128 bits a cycle (the
last beat by DW count) and the DLLP CRC, and reports per beat at most one TLP end, two DLLPs
and one TLP start, in wire order. A framing error sends it to its search state, in which it
discards data beats until an ordered-set beat. A TLP's status comes from its LCRC and the DW
after it: good with a good LCRC and no EDB, nullified with the inverted LCRC and EDB, bad
otherwise. When the LCRC is the last DW of a beat, the end is reported with the next beat
(data, ordered set or sync error), which holds the EDB if there is one, and the LCRC result
waits in a register until then.

Tracker
~~~~~~~

``ltc_port_tracker`` holds next-expected and acknowledged (12 bits) and applies the rules of
the interface document in one cycle per beat: the end of the TLP in progress first (advance by
zero, one or two, or resynchronize), then the classification of the TLP that starts in the
beat. Acknowledged follows the partner's ``AckNak_Seq_Num`` level and may change in any cycle.

Matcher
~~~~~~~

``ltc_port_matcher`` issues the window lookup at each STP and writes the entry of every good
new TLP at its end. The lookup round trip is fixed at 6 core cycles for every port:

====  ==========================  ===================================
edge  register                    where
====  ==========================  ===================================
0     lookup address out          partition, north pins
1     spine register              top, above the partition
2     SRAM address latch          window SRAM (read starts)
3     read data register          top, next to the SRAM
4     spine register              top, above the partition
5     read data in                partition, north pins
6     compare result              partition
====  ==========================  ===================================

Writes take the same path to edge 2, so a write and a later lookup of the same entry stay in
order. The long hops are edge 1 to 2 (into the SRAM's 50 ps setup, derated by 10% as a
typical-only view) and edge 3 to 4 (register to register), about 550 um for port 7. The SRAM's
218 ps clock-to-output (240 ps derated) is on the short hop from edge 2 to 3.

Every beat passes a holding delay of 8 core cycles: the lookup leaves at 1 cycle after the
beat, its result is registered at 7, and the first record is decided at 8. The delay line
carries every beat, DLLPs included, so wire order is kept, and it never stalls, so a burst of
short replays cannot back up into the FIFO.

Formatter
~~~~~~~~~

``ltc_port_formatter`` builds the records, stamps them from ``ts_value`` and allocates record
numbers in wire order at the STP from the TLP's length. Allocating at the STP gives a TLP's
window entry its final number even while an earlier fold is still pending. A beat can give
several records, so the formatter has a record FIFO that drops behind a loss marker rather
than stall the beat pipeline, and that passes up to two records a cycle to ``rec_``.

Top
---

* ``ltc_window_bank`` (x8): two 128x64 1R1W SRAMs behind ``ltc_sram_window``, bank steering
  by sequence bit 0, the read data register at edge 3.
* ``ltc_spine_port`` (x8): the spine registers of one port at edges 1 and 4, the record
  stages towards the merge, the timestamp copy, ACK forwarding to the partner, the register
  bus, the drop watermark level, and the ``link_active`` synchronizer and ``busy`` register
  for the gate control.
* ``ltc_merge``: the 8-to-4 record merge.
* ``ltc_capture_buffer``: 512 bits by 64 words in eight 64x64 two-clock SRAMs behind
  ``ltc_sram_crossing``, write side on the merge gate, read side on ``mem_clk``.
* ``ltc_axi_writer``: the AXI4 write master.
* ``ltc_timestamp``: a 48-bit counter on the free trunk, fanned out to every port through the
  same number of registers.
* ``ltc_cfg_decoder``: the configuration packets, the top registers and the register bus.
* ``ltc_gate_control``: the 17 gate enables.

The long hops along the spine run between registers. Every partition output meets a spine
register on the north pins. Records take a second stage, which the flow places in a band
beside the merge as its input register, because the merge's accept logic leaves no time for
the hop. That stage also registers the number of records each arrival stands for (the count of
a loss marker from the partition's own record FIFO, or one), so that the merge's loss sums
start from registers. A
spine passes its partition's register read data only while it holds that port's request, so the
decoder ORs the eight ports' read data without a select, and the hop from the spine ends in
that OR and the result register.

The merge takes each port's records straight from the spine's second stage and plans the
lanes from their valid bits in the same cycle. Each port has a ring of three entries. Its
arrivals and loss markers are written at the tail into entries that the last cycle's plan left
free, with the loads held in registers, and the lanes read its two oldest entries through
one-hot selects that are also registered. With the lanes planned on arrival, the ring sustains
two records a cycle from a port and holds one more when a port is cut short. The four lanes are written into the capture buffer at their own
SRAM rows, continuing from the last lane written, so the buffer's 64-bit slices hold the word
under construction and no open or output word is kept in flops. A word is complete when its
lane 3 is written. A port's records of one cycle land in neighbouring lanes, so at most one
of them goes to an even lane and one to an odd lane, and each lane selects among eight ports
rather than sixteen records. The round-robin pointer is not on that path: the lane plan of each
cycle (the records ahead of each port, the entries each port takes, the total) is held in
registers, and the pointer's move is found from them one cycle later. Found in the planning
cycle, the move came after the prefix sum, 257 ps short of the period at SS even with ideal
clocks on the routed top (top-cts-5), the worst path of the top. Nor is the capture buffer's
discard flag. The buffer also gives the next state of its acknowledge register, and the merge
registers from it, one cycle early, the stale marking of the back-references waiting in a
port's entries and the enable of the pad, and takes from it the first cycle of a discard, in
which each port's drop watermark takes that port's newest numbered arrival. Read directly, the flag
and its fan-out led the top's setup paths at SS after the SLVT stage of top-cts-7, 89 ps short
into the lane plan. The flag itself now reaches only the stale marking of arriving records and
the clear of the open lane. The merge writes only while the capture buffer has room for five
more words, which covers the records already planned when the room flag falls.

``cfg_in_ready`` and ``cfg_out_valid`` are gated by a reset synchronizer of their own beside the
stream pins (``u_stream_reset_sync``), because the core synchronizer drives the reset of the
whole top and arrives too late for the stream's output budget. The two synchronizers release at
most one edge apart, and the decoder raises ready no earlier than one edge after the core
release, so it never takes a word that the host did not see accepted.

Every data and valid port lands on a register at its edge. The ready inputs
(``axi_awready``, ``axi_wready``, ``cfg_out_ready``) drive the load enables of their channel's
output registers, because AXI needs the handshake in the same cycle to send a beat every
cycle. That puts about 570 ps at SS on ``axi_wready`` reaching about 580 flops.

Scan
----

Every flop is a scan flop except synchronizer stages and reset synchronizers, and no chain ends
on a synchronizer's first stage. Chains hold at most 300 flops and stay in one clock domain.
A partition has 32 chains with their ends on its south edge, which the top joins straight to
its own ``scan_in_port<i>`` and ``scan_out_port<i>`` ports below it. The plan's 20 chains were
sized for the estimate of 24,000 cells. The first placed partition holds 8,486 scan flops,
which needs at least 29 chains of 300, so we widened the ports to 32 and keep some room for
later flops. The top has 48 chains of its own on the west edge: its 13,039 scan flops need 44
chains of 300, and the four more keep room for later flops.

In mode shift every root mux passes ``scan_clk``, so the crossings between functional domains
become paths of one clock, and at the top the core_clk trunk reaches its registers far later
than a pclk or mem_clk tree reaches its own. Because a chain stays in one domain, such a path
ends only on a synchronizer's first stage or on a scan flop's D pin, which ``scan_en``
deselects. Neither carries shift data, so the shift constraints of both levels drop the hold
check of these crossings and keep their setup check. The exception holds for shifting only. A
capture cycle would clock every domain from ``scan_clk`` too, so a capture mode would need the
crossings masked or the domains pulsed one at a time.

=============  ===================================================  ==========
level          crossing endpoints without a hold check in shift     count
=============  ===================================================  ==========
``ltc_port``   first stages of the FIFO's pointer and handshake     13
               synchronizers, both directions
``ltc_port``   D pins of the core_clk read registers that the       130
               pclk FIFO storage feeds
``ltc_top``    first stages of ``u_link_sync`` (pclk to core_clk),  60
               the capture buffer's peer synchronizers, the
               flush and restart synchronizers and the AXI
               response counts
``ltc_top``    D pins of the AXI writer's ring registers on         46
               mem_clk, fed from the core_clk configuration
=============  ===================================================  ==========

Power
-----

Partitions route M1 to M6 and bring their supply pins out on M6. The top routes signals on M1
to M7, and M8 and M9 carry a power mesh over the whole die, fed at bump locations that the
power scripts name. Static IR drop is at most 2% per rail overall, shared as 0.4% inside a
partition and 1.6% at the top, because the drops of the two levels add. For IR analysis each
window SRAM draws 2.5 mW and each crossing SRAM 2.0 mW. Those 56 mW sit in the northwest region
at about 2 W/mm2, so the bumps over it are at most 40 um apart, with wider M8 and M9 straps.
