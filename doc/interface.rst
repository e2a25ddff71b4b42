Lyndhurst-LTC interface
=======================

Lyndhurst-LTC takes eight PCS beat streams, one per direction of four x4 links, and writes
128-bit trace records to capture memory over a 512-bit AXI4 write port. Software configures it
through an in-band packet stream. This document gives everything that can be seen at the ports
of ``ltc_top`` and at the ports of the partition ``ltc_port``, and the outcome wherever two
requests can meet on one address or resource. Byte 0 of any bus is bits [7:0] and is first on
the wire. Cycle counts are in cycles of the named clock.

Clocks and resets
-----------------

================  ==========  ===============================================================
clock             period      use
================  ==========  ===============================================================
``core_clk``      889 ps      all record processing, configuration, timestamp
``pclk0..7``      1000 ps     write side of port i's crossing FIFO; one beat per cycle
``mem_clk``       1000 ps     read side of the capture buffer and the AXI4 writer
``scan_clk``      10 ns       scan shift only (``scan_mode`` = 1)
================  ==========  ===============================================================

The functional clocks are asynchronous to each other. ``scan_mode`` must be 0 in functional
operation, and ``scan_en`` must then be 0.

Every domain has its own active-low reset: ``core_rst_n``, ``pclk<i>_rst_n`` and
``mem_rst_n``. Each is asserted asynchronously and released synchronously inside the block.
A reset must be held low for at least 40 ns, with its own clock running, and a domain whose
clock stops must be held in reset. The 40 ns cover the slowest functional clock (1 GHz), the
gate-enable path that wakes a gated partition (about 8 core cycles), and the four-way crossing
handshake (two synchronizers each way). Resets may overlap in any order.

==================  ======================================================================
reset               what it does alone
==================  ======================================================================
``core_rst_n``      Clears every core-domain register: configuration registers to their
                    reset values, all partitions' core side, merge, timestamp, gate control.
                    Forces every regional gate on from assertion until 16 core cycles after
                    release. Resets both sides of all eight port FIFOs and of the capture
                    buffer as units, discarding their contents. The AXI4 writer completes
                    every burst whose AW was accepted, with WSTRB all zero on the beats it
                    has no data for, and issues no new AW until the core side is released.
                    The ring and ``BURST_COUNT`` go on: the next burst follows the last
                    one, at the ring registers' reset values from the writer's next AW.
``pclk<i>_rst_n``   Clears port i's pclk side and resets port i's crossing FIFO as a unit.
                    Port i ignores ``pcs<i>_valid`` while in reset. Forces port i's gate on
                    so the read side can see the reset. Port i's framer restarts in its
                    search state and its tracker in its unsynchronized state. Records
                    already formatted are kept. Other ports are not affected.
``mem_rst_n``       Clears the AXI4 writer and the capture buffer's read side, resets the
                    capture buffer as a unit (its words are discarded) and restarts the ring
                    at its base. Records discarded this way count as dropped for the drop
                    watermark of their ports. Outstanding AXI transactions are abandoned, so
                    the same reset must reach the capture memory controller. Forces the merge
                    gate on while the core side clears.
==================  ======================================================================

A crossing is never used while either side is in reset or has not yet seen the other side's
release. After the last of its resets is released, a port accepts PCS beats from at most
24 cycles of the slower of its two clocks later, and the capture buffer accepts words
likewise. Beats presented earlier are ignored and are not counted. After any reset the framer
discards data beats until the first ordered-set beat, so the first record after a reset
belongs to the first packet after an ordered-set block.

``cfg_in_ready`` is low while the core domain is in reset and rises at most 8 core cycles
after release. ``axi_awvalid`` and ``axi_wvalid`` are low while ``mem_rst_n`` is low and for
at least 2 mem_clk cycles after its release.

Top ports
---------

==============================  =====  =====  ==============  ================================
port                            dir    bits   clock           meaning
==============================  =====  =====  ==============  ================================
``core_clk``                    in     1                      core clock, west edge
``core_rst_n``                  in     1      async           core reset
``pclk<i>``                     in     1                      port i PCS clock, south edge
``pclk<i>_rst_n``               in     1      async           port i PCS reset
``pcs<i>_data``                 in     128    ``pclk<i>``     beat, 16 bytes, byte 0 first
``pcs<i>_valid``                in     1      ``pclk<i>``     beat present
``pcs<i>_sync``                 in     2      ``pclk<i>``     sync header of the beat's block
``pcs<i>_block``                in     1      ``pclk<i>``     first beat of a block
``cfg_in_valid``                in     1      ``core_clk``    request word present
``cfg_in_ready``                out    1      ``core_clk``    request word taken
``cfg_in_data``                 in     32     ``core_clk``    request word
``cfg_out_valid``               out    1      ``core_clk``    response word present
``cfg_out_ready``               in     1      ``core_clk``    response word taken
``cfg_out_data``                out    32     ``core_clk``    response word
``mem_clk``                     in     1                      capture clock, notch edge
``mem_rst_n``                   in     1      async           capture reset
``axi_awvalid``                 out    1      ``mem_clk``
``axi_awready``                 in     1      ``mem_clk``
``axi_awid``                    out    4      ``mem_clk``     always 0
``axi_awaddr``                  out    40     ``mem_clk``     1 KiB aligned
``axi_awlen``                   out    8      ``mem_clk``     always 15
``axi_awsize``                  out    3      ``mem_clk``     always 6 (64 bytes)
``axi_awburst``                 out    2      ``mem_clk``     always 1 (INCR)
``axi_wvalid``                  out    1      ``mem_clk``
``axi_wready``                  in     1      ``mem_clk``
``axi_wdata``                   out    512    ``mem_clk``     four records, lane 0 in [127:0]
``axi_wstrb``                   out    64     ``mem_clk``     all ones, or all zero
``axi_wlast``                   out    1      ``mem_clk``
``axi_bvalid``                  in     1      ``mem_clk``
``axi_bready``                  out    1      ``mem_clk``     always 1 out of reset
``axi_bid``                     in     4      ``mem_clk``     ignored
``axi_bresp``                   in     2      ``mem_clk``     non-zero counts as an error
``scan_clk``                    in     1                      scan shift clock
``scan_en``                     in     1                      shift enable
``scan_mode``                   in     1                      selects ``scan_clk`` everywhere
``scan_in_top``                 in     48     ``scan_clk``    top's own chains
``scan_out_top``                out    48     ``scan_clk``
``scan_in_port<i>``             in     32     ``scan_clk``    partition i's chains
``scan_out_port<i>``            out    32     ``scan_clk``
==============================  =====  =====  ==============  ================================

The scan outputs are driven low in the RTL, and the chains are stitched in the layout.

PCS beats
---------

A beat is taken in each ``pclk<i>`` cycle with ``pcs<i>_valid`` high, with no back-pressure.
``pcs<i>_sync`` is 2'b10 for a data block and 2'b01 for an ordered-set block; other values are
a framing error. ``pcs<i>_block`` marks the first beat of a block, and the sync header may
change only on such a beat. The beats carry the link's de-striped byte stream, so a Gen5 x4
link fills at most one beat per cycle.

Ordered-set beats are not decoded. A run of consecutive ordered-set beats is reduced to one
marker on the write side of the port FIFO. Cycles with ``pcs<i>_valid`` low do not end a run.
After electrical idle the link sends at least one whole ordered-set block (4 beats) before the
first data beat, which the wake-up of a gated port relies on.

A data block carries framing tokens, TLPs and DLLPs, each starting on a DW boundary
(DW k of a beat is bits [32k+31:32k]). Where a token is expected the framer accepts:

==========  ===========================  ====================================================
token       bytes 0 to 3 of the DW       meaning
==========  ===========================  ====================================================
STP         byte 0 [3:0] = 4'hF          start of TLP; 4 bytes, see below
SDP         F0 AC (bytes 0, 1)           start of DLLP; the token and the DLLP take 2 DWs
IDL         00 00 00 00                  idle DW
EDB         C0 C0 C0 C0                  ends a nullified TLP; only right after a TLP
EDS         1F 80 90 00                  end of data stream; the next beat is an ordered set
==========  ===========================  ====================================================

The STP token holds ``{len[3:0], 4'hF}``, ``{fp, len[10:4]}``, ``{fcrc[3:0], seq[11:8]}`` and
``seq[7:0]`` in bytes 0 to 3, as in the PCI Express Base Specification. ``len`` is the TLP's
length in DWs including the STP DW and the LCRC DW. ``fp`` must equal the XOR of ``len`` and
``fcrc``, and ``len`` must be at least 5; ``fcrc`` itself is not checked. The header and data
DWs follow the STP DW, and the LCRC DW is the last of the ``len`` DWs. The rest of the beat
after EDS is ignored.

The LCRC is the CRC-32 of IEEE 802.3 (reflected polynomial EDB88320h, initial value FFFFFFFFh,
result complemented, the value of zlib's ``crc32``) over the bytes ``{4'h0, seq[11:8]}`` and
``seq[7:0]``, then every header and data byte in wire order. The LCRC DW holds the value with
its least significant byte first. A TLP is good when its LCRC is correct and no EDB follows
it, and nullified when its LCRC DW holds the complement of that value and EDB follows it. Any
other TLP is bad, one with a correct LCRC and EDB included. When the LCRC is the last DW of a
beat, the EDB can only be DW 0 of the next beat, so that TLP's end is decided with the next
beat.

A DLLP is the 4 bytes after SDP, followed by a 16-bit CRC: reflected polynomial D008h (100Bh
bit-reversed), initial value FFFFh, result complemented, least significant byte first. DLLP
byte 0 is its type. ACK is 00h and NAK is 10h, and both carry ``AckNak_Seq_Num`` as
``{4'h0, seq[11:8]}``, ``seq[7:0]`` in bytes 2 and 3. An InitFC1 DLLP for VC0 (types 40h,
50h, 60h) with a good CRC marks a link restart.

A framing error is any other DW where a token is expected, a data beat where an ordered set
must follow EDS, an ordered-set beat inside a TLP or DLLP, a bad ``fp`` or ``len``, an EDB
that does not follow a TLP, or an invalid sync header. On a framing error the framer drops
the packet in progress (a TLP in progress ends with its cut flag), emits a loss marker of
cause 2, and searches: it discards data beats until an ordered-set beat. While it searches it
reports no further framing error. An ordered-set beat that causes a framing error also ends
the search.

Records
-------

Every record is 128 bits. Memory holds them four to a 512-bit word, lane 0 in bits [127:0].

===========  =======================================================================
bits         field
===========  =======================================================================
[127:124]    kind
[123:121]    port number, set by the merge (0 to 7)
[120:104]    record number (17 bits), or for a loss marker the number of the last lost record
             (cause 2: the last number allocated before it)
[103:96]     flags, by kind
[95:0]       payload, DW0 in [31:0]
===========  =======================================================================

=====  =================  =================================================================
kind   record             flags and payload
=====  =================  =================================================================
0      filler             all bits zero
1      TLP header         flags [1:0] class: 0 new, 1 replay recorded in full, 2 out of
                          window, 3 unsynchronized. Payload [31:0] header DW0,
                          [43:32] seq, [95:48] timestamp
2      TLP data           flags [1:0] number of valid DWs minus 1 (0 to 2), [2] last record
                          of the TLP, [3] LCRC bad, [4] nullified, [5] cut by a framing
                          loss; [6] and [7] zero. Payload: up to three DWs, unused DWs zero
3      DLLP               flags [0] CRC bad. Payload [31:0] the DLLP's 4 bytes,
                          [79:32] timestamp
4      back-reference     payload [16:0] target record number, [27:17] ``len``,
                          [39:28] seq, [95:48] timestamp
5      mismatch           as back-reference, with flags [0] LCRC differs, [1] the TLP
                          bad, [2] nullified, [3] cut
6      loss marker        flags [1:0] cause: 0 record FIFO of the port, 1 merge,
                          2 framing loss. Payload [15:0] count of lost records
                          (saturating at 65535; 0 for cause 2), [95:48] timestamp
=====  =================  =================================================================

The TLP header record carries header DW0. DW1 onwards and the data DWs go three to a TLP data
record, so a TLP of length ``len`` takes ``1 + ceil((len - 3) / 3)`` records; the last one
carries the LCRC status. A cut TLP ends with its last data record, which carries flags [2] and
[5]. A TLP cut after its header DW and before any other DW gives only its header record, and one
cut before its header DW gives no record. The timestamp is the value of the 48-bit timestamp
counter when the record is formatted; it counts core cycles from core reset. Timestamps never
decrease within a port.

Record numbers and folding
--------------------------

Each port numbers its records from 1 after a core reset or pclk reset of that port, modulo
2**17. The numbers are allocated in wire order: a TLP takes ``1 + ceil((len - 3) / 3)`` numbers
at its STP, and a DLLP takes one at its end, so a DLLP dropped by a framing loss takes none. A
TLP recorded in full uses them in order. A folded TLP is written as one back-reference that
takes the first number of its allocation, and a candidate that mismatches is written as one
mismatch record that takes the first number; the other numbers of the allocation are skipped.
Loss markers take no number. A record's number ``N`` is newer than ``W`` when ``(N - W) mod
2**17`` lies in 1 to 65535.

The tracker of each port holds next-expected ``E`` and acknowledged ``A`` (12 bits), and a
synchronized flag. ``A`` is the port's ``ack_in_seq`` level, the latest ``AckNak_Seq_Num`` of
the partner direction. In the cycle a beat leaves the framer, the tracker first completes the
TLP that ends in the beat and then classifies the TLP that starts in it.

A good TLP has a correct LCRC, no EDB after it, and is not cut. When a good TLP with sequence
number ``s`` ends and the tracker is synchronized, ``E`` becomes ``s + 1`` when ``s`` is ``E``
or ``E + 1``. In the second case the analyzer lost TLP ``E``, and the valid bit of entry
``E mod 256`` is cleared, because that entry may still hold the TLP one lap of 4096 older. A
good TLP further ahead, ``(s - E) mod 4096`` in 2 to 2047, resynchronizes the tracker: ``E``
becomes ``s + 1`` and every window entry is made invalid. Other TLPs leave ``E`` alone.

A TLP is a replay when ``1 <= (E - s) mod 4096 <= min(256, (E - 1 - A) mod 4096)``. Otherwise
it is new when ``s`` is ``E`` or ``E + 1``, and out of window in every other case.

The tracker is unsynchronized after a reset of the port, when the port is enabled, after a
framing loss, and after an InitFC1 DLLP for VC0 (link restart). Unsynchronized, it records
every TLP in full with class 3, makes every window entry invalid, and takes ``E`` from the
first good TLP (``E = s + 1``), which also makes it synchronized.

The replay window has 256 entries of 64 bits, one per sequence number modulo 256:
``{LCRC[31:0], len[10:0], seq[11:8], record_number[16:0]}`` from bit 63 down, with a valid bit.
At the end of every good TLP classified new, and of the good TLP that synchronizes or
resynchronizes the tracker, the entry ``s mod 256`` is written and made valid.

Every valid bit is also cleared when the allocation counter enters a new block of 32768 record
numbers, that is when bit 15 of the next number to allocate changes. This block clear comes
after the end of the TLP that ends in the beat whose DLLP or STP takes the counter into the new
block, and before that beat's STP is looked up.

Each clear, of every valid bit or of one, takes its place in wire order. It also covers the
writes of TLPs that ended before it and are still on their way to the window, so their entries
stay invalid. It does not affect a lookup issued before it, so a TLP whose STP came before the
clear is judged on the valid bit that its lookup sampled. A resynchronizing TLP clears the
window before its own write. An InitFC1 DLLP or a framing loss after an end in the same beat,
and a block clear in that beat, leave the ending TLP's entry invalid as well.

Each beat passes a fixed holding delay of 8 core cycles before its records are formatted, so
the lookup issued at a TLP's STP returns before the TLP's first record is decided. Every TLP
classed a replay gets a lookup, which leaves on ``win_lookup_*`` in the cycle after its STP
left the framer. The holding delay never stalls, so it carries the six lookups that
back-to-back minimum TLPs (STPs 5 DW apart) can have between the lookup pin and the compare
result.

A TLP is a candidate when fold enable is set, the tracker classed it a replay, its entry is
valid, the entry's ``len`` and ``seq[11:8]`` equal the TLP's, and the entry's record number is
newer than the port's drop watermark. A candidate whose end has left the framer within 7 cycles
of its start is short, and is decided at once: it folds into one back-reference (target: the
entry's record number) when the entry's LCRC equals its own and the TLP is good, and is
recorded in full with class 1 otherwise. A longer candidate suppresses its header and data
records. At its end it gives a back-reference when the LCRCs match, the TLP is good and the
entry's record number is still newer than the drop watermark, and a mismatch record otherwise.
The mismatch flags give the LCRC compare and the TLP's own status, so they are all zero when
only the watermark has passed the original. A mismatch record stands as the loss marker of the
suppressed payload and is counted. A replay that is not a candidate is recorded in full with
class 1.

The watermark is read 7 cycles after the beat with the STP left the framer, and for a longer
candidate again 7 cycles after the beat with its end. A number on ``rec_drop_number`` is in
the watermark 2 cycles after it is at the pin.

The drop watermark of a port is the number of the last record of that port dropped anywhere: by
its own record FIFO, by the merge, or discarded from the capture buffer by ``mem_rst_n``. It
starts at 0 after reset, takes ``rec_drop_number`` only when that level changes, and is pulled
forward to ``(next number - 65535)`` when it falls further behind, so that the modulo
comparison stays valid. Because of the block clear, a fold target lies less than 32768 numbers
plus one TLP's allocation behind the fold's own number, so an entry older than 65535 records is
never used for a fold. The merge also checks every back-reference against its own latest drop
of that port, and replaces a back-reference whose target is not newer with a loss marker of
cause 1 and count 0. The marker carries the replaced back-reference's number and timestamp.

Each port can format several records in one cycle (a short TLP and two DLLPs in one beat). They
enter the port's record FIFO, which passes up to two a core cycle to the merge. When it is
full, records are dropped and counted, and the next record that fits is preceded by a loss
marker of cause 0.

Merge and capture memory
------------------------

The merge keeps an input FIFO of three entries per port. The first record that a port presents
in a cycle (slot 0) is kept when at least one entry is free after that cycle's lanes, and the
second (slot 1) when at least two are. Any other record is dropped and counted in
``MERGE_DROPS<i>``, one cycle later. The traffic under which nothing is dropped is the merge
envelope of the specification. A dropped loss marker counts there as one record, so the counts
of a port's cause 1 markers can exceed ``MERGE_DROPS<i>`` by the counts of the cause 0 markers
it dropped.

After a drop, a loss marker of cause 1 enters the FIFO as soon as the FIFO is empty. It counts
every record dropped up to and including that cycle, a dropped loss marker of cause 0 adding
its own count and any other record adding one, saturating at 65535. It names the newest
numbered record among them, and carries the newest timestamp of the records the merge has kept
for that port. In the cycle that the marker enters, a single arriving record is kept behind it,
and two arriving records are both dropped and counted in it. A port that presents two records
in every cycle therefore keeps records again from the next cycle. Outside a discard of the
capture buffer, a kept record lies between two markers of a port.

Each core cycle the merge writes up to four records into the capture buffer, each lane of the
512-bit word at its own SRAM row. A record goes to the lane after the last one written, lane 3
is followed by lane 0 of the next word, and a word is complete when its lane 3 is written.
Ports are served in round-robin order, each with up to two of its oldest entries, oldest first.
The pointer moves once every 32 writing cycles (cycles in which the merge writes a record),
past the last port served in that cycle, or onto it when that port kept an entry for want of
lanes; the move takes effect from the second cycle after that writing cycle. Holding the
pointer lets the ports it points at keep up under overload, so the other ports drop in long
runs behind one marker each. The first port in order with records is always served whole, so
the pointer passes at least one such port per move, and a port with records is served within
256 writing cycles. Within a port, records reach memory in record-number order. The order of
different ports' records, within a word and between words, is free. A record is written into
the capture buffer two core cycles after it leaves the spine at the earliest, and the merge
writes only while the capture buffer has room for five more words. When that room flag falls,
the merge writes nothing for the next 8 cycles, because a stop of one cycle would make every
port being served drop and write a marker. The buffer still holds about 50 words when writing
resumes.

The drop watermark that the merge returns to a port is the number of the newest numbered
record of that port that the merge dropped, or that arrived before a discard of the capture
buffer. The merge does not pull it forward. Once a record
arrives whose number is 65536 or more ahead of it, no back-reference target can be as old, and
the merge passes every back-reference of that port until its next drop. Every back-reference is
checked on arrival against the watermark of that moment. A back-reference that fails, or that
arrives or waits in a FIFO while the capture buffer is discarded, is replaced as described
above.

When ``mem_rst_n`` discards the capture buffer, the merge sets each port's watermark, in the
first cycle of the discard, to the newest numbered record of that port that arrived before
it, so the watermark covers every record that the discard took. The discard drops no record at
the merge. A record that arrives during the discard is kept as usual, waits in its FIFO and
reaches memory, so it can be the target of a later back-reference. Records that waited in a
FIFO across the discard also reach memory, but a later replay of one of them is recorded in
full.

A flush pads the open word. Once no FIFO holds a record, the merge writes fillers into the
lanes after the last one written, and the AXI4 writer completes the open burst, with filler
words or with records that arrive meanwhile. A flush happens on a write of 1 to ``CONTROL[0]``,
and when records have been held for ``IDLE_FLUSH`` core cycles with no new record arriving.
Every record that entered the merge before a flush is in memory 400 ns after the flush.

The AXI4 writer writes 16-beat INCR bursts of 64-byte beats into a ring of ``RING_SIZE`` KiB
starting at ``RING_BASE``, one burst per KiB, wrapping to the base. It starts at the base after
``mem_rst_n`` and after a write of ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE``. The fold
reach is not bounded by the ring, so a back-reference can name a record that the ring has
already overwritten. It may
issue AW before the burst's data is in the capture buffer, with at most four bursts accepted
and not yet completed by B. After each AW handshake ``axi_awvalid`` stays low for at least one
cycle. W beats follow AW order, one per cycle while data is buffered and
``axi_wready`` is high, so the W channel runs at full rate whenever records are backed up.
``axi_wstrb`` is all ones, except on beats completed during a core reset, which carry all
zero. ``axi_bready`` is always 1.

Configuration stream
--------------------

Requests arrive on ``cfg_in_*`` and responses leave on ``cfg_out_*``, one 32-bit word per
cycle with ``valid`` and ``ready`` high. Requests are handled one at a time, in order, and
``cfg_in_ready`` stays low from the last word of a request until its response has been taken.

===============  ========================================================================
request word 0   ``[31:28]`` opcode (1 read, 2 write), ``[27:24]`` target (0 to 7 port,
                 8 top), ``[23:16]`` tag, ``[15:8]`` ignored, ``[7:0]`` byte address
request word 1   write data (writes only)
response word 0  ``[31:28]`` status (0 done, 1 time-out, 2 bad request), ``[27:24]`` target,
                 ``[23:16]`` tag, ``[7:0]`` address
response word 1  read data; 0 for a write or an error
===============  ========================================================================

An opcode other than 1 or 2, or a target above 8, gives status 2; a write still consumes its
data word. A port register access reaches the partition over the register bus. The decoder
first makes the port's gate enable include the access, waits for the gate to be on, issues the
access and holds the gate on until the partition answers. If no answer comes within 256 core
cycles the response has status 1. An access to a disabled, idle or gated port completes
normally. Unmapped addresses read 0 and ignore writes, and so do writes to read-only
registers. Registers are 32 bits. Counters wrap at 2**32, and a write of any value clears them,
except ``BURST_COUNT`` and ``BRESP_ERRORS``, which count in the ``mem_clk`` domain and are
cleared only by ``mem_rst_n`` (``BURST_COUNT`` also by a ring restart). A read of either
returns a value that the counter held at most 12 ``core_clk`` cycles before the read, never a
mix of the bits before and after a clear, because the decoder takes a synchronized value only
when two samples in a row agree. At the top, an address whose bits [1:0] are not zero is
unmapped; port addresses are passed to the partition unchanged. The partition treats such an
address as unmapped too.

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====================  ====  =========  =============================================
addr     name                   type  reset      meaning
=======  =====================  ====  =========  =============================================
0x00     ``ID``                 RO    4C544301h  block identifier
0x04     ``PORT_ENABLE``        RW    0          [7:0] port i records when set
0x08     ``GATE_FORCE``         RW    0          [7:0] port and window gates on, [8] merge
                                                 gate on
0x0C     ``FOLD_ENABLE``        RW    1          [0] replays may fold
0x10     ``RING_BASE_LO``       RW    0          [31:10] ring base address bits [31:10]
0x14     ``RING_BASE_HI``       RW    0          [7:0] ring base address bits [39:32]
0x18     ``RING_SIZE``          RW    1024       [15:0] ring size in KiB; 0 is not allowed
0x1C     ``BURST_COUNT``        RO    0          [15:0] bursts completed by B since the ring
                                                 started
0x20     ``CONTROL``            WO    0          [0] flush; reads 0
0x24     ``IDLE_FLUSH``         RW    1024       [15:0] idle core cycles before a flush;
                                                 0 disables it
0x28     ``HOLDOFF``            RW    64         [15:0] core cycles a port's gate stays on
                                                 after its link activity ends; values
                                                 below 16 act as 16 and read back as
                                                 written
0x2C     ``STATUS``             RO               [0] merge and capture buffer write side
                                                 empty, [15:8] port gate enables,
                                                 [16] merge gate enable
0x30     ``BRESP_ERRORS``       RO    0          B responses with non-zero BRESP
0x40+4i  ``MERGE_DROPS<i>``     RO    0          records of port i dropped by the merge
=======  =====================  ====  =========  =============================================

``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_SIZE`` may be written only while every port is
disabled and ``STATUS[0]`` is 1, because the writer takes them as static. The writer copies
them into the ``mem_clk`` domain in every ``mem_clk`` cycle.

Port registers (targets 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========================  ====  =====  =============================================
addr     name                      type  reset  meaning
=======  ========================  ====  =====  =============================================
0x00     ``STATUS``                RO           [0] framer in a data stream, [1] tracker
                                                synchronized, [2] busy, which reads 1
                                                because the read is itself an access
0x04     ``NEXT_EXPECTED``         RO    0      [11:0] ``E``
0x08     ``ACKNOWLEDGED``          RO    0      [11:0] ``A``, [16] ``ack_in_valid``
0x0C     ``TLP_COUNT``             RO    0      TLPs that ended, any status
0x10     ``DLLP_COUNT``            RO    0      DLLPs, any CRC
0x14     ``FOLD_COUNT``            RO    0      back-references formatted
0x18     ``MISMATCH_COUNT``        RO    0      mismatch records formatted
0x1C     ``DROP_COUNT``            RO    0      records dropped by the record FIFO
0x20     ``LCRC_ERROR_COUNT``      RO    0      bad TLPs, neither good, nullified nor cut
0x24     ``FRAMING_LOSS_COUNT``    RO    0      framing errors
0x28     ``LINK_RESTART_COUNT``    RO    0      InitFC1 DLLPs for VC0 with a good CRC
0x2C     ``SCRATCH``               RW    0      no function
0x30     ``WATERMARK``             RO    0      [16:0] drop watermark
0x34     ``NEXT_RECORD``           RO    1      [16:0] next record number to allocate
0x38     ``DATA_BEAT_COUNT``       RO    0      data beats read from the port FIFO
0x3C     ``OS_MARKER_COUNT``       RO    0      ordered-set markers read from the port FIFO
=======  ========================  ====  =====  =============================================

The counters, ``SCRATCH`` and the tracker registers are reset by the core reset and by the
port's pclk reset. ``DATA_BEAT_COUNT`` counts every data beat that the framer consumes, so a
port lost no beat when it equals the number of data beats accepted at its PCS port.

When requests meet
------------------

=================================================  ==========================================
case                                               outcome
=================================================  ==========================================
window write and lookup of one entry in one cycle  the lookup reads the old entry and the old
                                                   valid bit; a lookup one cycle later reads
                                                   the new entry
two ports' records in one merge cycle              each is kept if its own FIFO has room; the
                                                   lane and word order between ports is free
a port's two records in one cycle                  slot 0 is older and reaches memory first;
                                                   slot 1 is kept when at least two entries
                                                   are free
a port's loss marker and its records in one cycle  the marker enters an empty FIFO; a single
                                                   record is kept behind it, two are dropped
                                                   and counted in it
``mem_rst_n`` while records arrive                 each port's watermark takes its newest
                                                   numbered record that arrived before the
                                                   discard; the merge drops no record for it,
                                                   and records that arrive during or after
                                                   the discard reach memory
``PORT_ENABLE`` write racing traffic               records of packets that started before the
                                                   change reached the port (at most 8 core
                                                   cycles after the response) may or may not
                                                   be written; none after it. Disabling resets
                                                   the port's crossing as a unit, and enabling
                                                   leaves the tracker unsynchronized. A
                                                   disabled port's tracker reads as
                                                   unsynchronized
``FOLD_ENABLE`` write racing traffic               a TLP whose first record is formatted after
                                                   the change reached the port uses the new
                                                   value; earlier ones either value
counter clear and increment in one cycle           the counter reads 0 or 1 afterwards
register access to a gated or disabled partition   completes with status 0 and correct data
register access while the port is in pclk reset    completes with status 0. Writes have no
                                                   effect, and the counters, ``SCRATCH`` and
                                                   the tracker registers read their reset
                                                   values (``ACKNOWLEDGED[16]`` still shows
                                                   ``ack_in_valid``)
register access during core reset                  not possible: ``cfg_in_ready`` is low
reset of one side during a crossing transfer       the crossing is reset as a unit: the beat
                                                   or word in flight is dropped, never
                                                   delivered twice or corrupted
core reset during an AXI burst                     the burst completes with WSTRB zero on the
                                                   missing beats, and WLAST in its place
``mem_rst_n`` during an AXI burst                  the burst is abandoned with the controller
flush while the capture buffer is full             the padded word waits for room; nothing is
                                                   dropped by the flush itself
=================================================  ==========================================

Partition ports
---------------

The partition ``ltc_port`` is placed eight times. Its north pins face the spine, and its south
pins face the PCS.

==========================  ====  ====  ===========  ==========================================
port                        dir   bits  clock        meaning
==========================  ====  ====  ===========  ==========================================
``core_clk``                in    1                  gated core clock of this partition
``core_rst_n``              in    1     async        core reset
``pclk``                    in    1                  PCS clock, south
``pclk_rst_n``              in    1     async        PCS reset, south
``pcs_data``                in    128   ``pclk``     as ``pcs<i>_data``, south
``pcs_valid``               in    1     ``pclk``     south
``pcs_sync``                in    2     ``pclk``     south
``pcs_block``               in    1     ``pclk``     south
``link_active``             out   1     ``pclk``     registered; high in the cycle after each
                                                     beat taken, low in pclk reset
``busy``                    out   1     core         the partition holds beats, records or a
                                                     register access
``win_lookup_valid``        out   1     core         lookup, registered (edge 0)
``win_lookup_seq``          out   8     core         ``s mod 256``; bank is bit 0
``win_write_valid``         out   1     core         window write, registered
``win_write_seq``           out   8     core
``win_write_data``          out   64    core         entry, as above
``win_read_data``           in    64    core         entry read 4 cycles after the lookup
                                                     left the pin, registered at edge 5
``rec_valid``               out   2     core         [1] only with [0]
``rec_data``                out   256   core         slot 0 in [127:0], port field zero
``rec_drop_number``         in    17    core         the merge's latest drop of this port
``ts_value``                in    48    core         timestamp level
``ack_in_valid``            in    1     core         the partner has seen an ACK or NAK
``ack_in_seq``              in    12    core         the partner's latest ``AckNak_Seq_Num``
``ack_out_valid``           out   1     core         this port has seen a good ACK or NAK
``ack_out_seq``             out   12    core         its latest ``AckNak_Seq_Num``
``reg_port_enable``         in    1     core         level from ``PORT_ENABLE[i]``
``reg_fold_enable``         in    1     core         level from ``FOLD_ENABLE[0]``
``reg_req``                 in    1     core         request level, four-phase
``reg_write``               in    1     core         held with ``reg_req``
``reg_addr``                in    8     core         held with ``reg_req``
``reg_wdata``               in    32    core         held with ``reg_req``
``reg_ack``                 out   1     core         rises after the access, falls after
                                                     ``reg_req`` falls
``reg_rdata``               out   32    core         valid while ``reg_ack`` is high
``scan_en``, ``scan_mode``  in    1     scan         north
``scan_in``                 in    32    scan         south
``scan_out``                out   32    scan         south, driven low in the RTL
==========================  ====  ====  ===========  ==========================================

Every data and valid input lands on a register at the pin, and every output leaves one. The top
adds the same number of registers for every port: lookup address at edge 0 (partition), spine
register at edge 1, SRAM address latch at edge 2, read data register at edge 3, spine register
at edge 4, read data in at edge 5 (partition) and compare result at edge 6. Writes take the same
path to edge 2. ``ts_value``, ``ack_in_*``, ``rec_drop_number`` and the ``reg_`` levels are held
levels, because they can change while the partition's gate is off.
