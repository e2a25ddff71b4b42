Integration notes
=================

Lyndhurst-LTC is delivered as one hardened block, ``ltc_top``, with the partition ``ltc_port``
placed eight times inside it. The chip places the block once, feeds its power mesh from bumps
over it, and connects four interfaces: the eight PCS ports on the south edge, the capture
memory controller in the notch, the configuration host on the west edge, and scan. Ports,
registers and behaviour are in the interface document. These notes give what the chip needs
beyond that.

The block is not signed off. Each figure below names the run in ``runs/`` that made it, and
the section on open items lists what the chip cannot yet rely on. The SRAMs have typical-only
views, so figures that rest on them are marked as estimates.

Hand-off
--------

``make handoff`` builds both levels to GDS with their views, the trunk report and the flat
clock arrivals, and copies them into ``build/handoff``. ``MANIFEST.txt`` there names the
commit, the run (``HANDOFF_RUN``), the tool versions and each file's SHA-256.
``make handoff-collect HANDOFF_FROM=FOLDER`` copies from an existing build folder and starts
no flow stage.

=====================================  =========================================================
file                                   content
=====================================  =========================================================
``ltc_top/ltc_top.gds``                layout, the partitions merged in; the SRAM cells are empty
``ltc_top/ltc_top.lef``                abstract: pins, and obstructions on every layer over the L
``ltc_top/ltc_top_<corner>.lib``       timing model at SS, TT and FF, each written in its own
                                       session from the constraints without input drivers
``ltc_top/ltc_top.v``                  final netlist, taps and fillers left out
``ltc_top/ltc_top_<corner>.spef``      extracted parasitics, one file a corner
``ltc_top/ltc_top_<mode>.sdc``         constraints of modes ``func`` and ``shift``
``ltc_top/ltc_top_trunk.txt``          regional gate arrivals and enable slack at SS and FF, and
                                       every core_clk sink group (``..._trunk_sinks.txt``)
``ltc_top/ltc_top_clock_arrivals_*``   early and late arrival at every register clock pin of
                                       both levels, flat, in mode func at SS and FF
``ltc_port/*``                         the same views of the partition
=====================================  =========================================================

The SRAMs (``fakeregfile_128x64``, ``fakeregfile_64x64``) come from the kit as LEF and a
typical Liberty view only. Their cells in the GDS are empty and must be filled with the
memory compiler's layout at chip level.

Outline and layers
------------------

The outline is an L in a bounding box of 813.456 by 432 um. The northeast part, from x =
271.296 um and y = 216 um, is notched out for the capture memory controller. The block is
placed in orientation N only, because the interfaces face fixed neighbours: the PCS below the
partitions, the controller in the notch and the host to the west.

The LEF's ``SIZE`` is the bounding box. Its obstructions cover the L on every layer, M1 to M9,
so the chip routes nothing over the block and is free to place and route in the notch. The
block routes signals on M1 to M7, and M8 and M9 carry its power mesh.

Pins
----

Pins stand on the outline's edges, 0.24 um deep, at the minimum width of their layer. The
flow places them in ``flow/ltc_top/pins.tcl``: each partition's south pins straight under the
partition's own pin of the same name, and the other groups as rows beside the logic they
serve. The tree stage moves the W channel from M4 to M6 (``route_pin_layers`` in the top's
settings), because M6 is the only horizontal layer over the crossing SRAM column behind that
edge. The coordinates of every pin are those of the routed DEF (``build/ltc_top/6_final.def``)
and of the hand-off LEF. The table gives the ranges as placed in run top-fp-1 (the W channel
before its move to M6, which shifts each pin by less than one M6 track). Bits are not placed in
index order, so the LEF is the reference for each bit.

================  =====  =================================================  =====================
edge              layer  pins                                               position (um)
================  =====  =================================================  =====================
west (x = 0)      M4     ``scan_in_top[47:0]``, ``scan_out_top[47:0]``,     y 14.32 to 105.52,
                         in pairs                                           pitch 0.96
west              M4     ``core_clk``, ``core_rst_n``, ``scan_clk``,        y 174.69 to 178.53,
                         ``scan_mode``, ``scan_en``                         pitch 0.96
west              M4     ``cfg_in_valid``, ``cfg_in_ready``,                y 181.69 to 213.85,
                         ``cfg_in_data[31:0]``, ``cfg_out_valid``,          pitch 0.48
                         ``cfg_out_ready``, ``cfg_out_data[31:0]``
south (y = 0)     M5     port i: ``pcs<i>_data[127:0]``,                    x 7.065 + 101.088 i
                         ``pcs<i>_valid``, ``pcs<i>_sync[1:0]``,            to 95.913 + 101.088 i
                         ``pcs<i>_block``, ``pclk<i>``, ``pclk<i>_rst_n``,
                         ``scan_in_port<i>``, ``scan_out_port<i>``
                         (32 each)
notch west edge   M6     ``axi_wready``, ``axi_wvalid``, ``axi_wlast``,     y 248.40 to 387.12,
(x = 271.296)            ``axi_wstrb[63:0]``, ``axi_wdata[511:0]``          pitch 0.24
notch south edge  M5     ``mem_clk``, ``mem_rst_n``, AW channel             x 275.296 to 307.936,
(y = 216)                (``axi_aw*``), B channel (``axi_b*``)              pitch 0.48
================  =====  =================================================  =====================

Partition i is placed at x = 6.480 + 101.088 i um, y = 4.320 um, so the PCS of port i must be
connected within that partition's 92.88 um. ``VDD`` and ``VSS`` are pins on the M9 straps
(below).

Clocks
------

Every functional clock is asynchronous to every other one. The constraints assume a 50% duty
cycle and a source no weaker than a ``BUFx2_ASAP7_75t_R`` at each clock pin, and they take
the source's jitter within the setup uncertainty (27 ps on ``core_clk``, 30 ps on ``pclk<i>``
and ``mem_clk``, 8 ps for hold at every clock).

Each clock enters through a clock mux at its root, which selects ``scan_clk`` while
``scan_mode`` is high. ``core_clk`` then runs as a planned trunk with 17 regional gates (the
specification, section Clock trunk and regional gates).

===============  =========  =====================================  =============================
clock            period     source                                 enters
===============  =========  =====================================  =============================
``core_clk``     889 ps     chip PLL                               west edge, trunk root
``pclk<i>``      1000 ps    port i's PHY, own spread-spectrum      south edge, under partition i
                            reference
``mem_clk``      1000 ps    capture memory controller              notch south edge
``scan_clk``     10 ns      tester, shift only                     west edge
===============  =========  =====================================  =============================

The block presents these insertion delays (latest register clock pin, late, from the clock
pin) and skews. The port budgets below count from the mean arrival.

============  ======  =========  ========  ========  ===================================
clock         corner  insertion  skew      mean      source (top-vt-1)
============  ======  =========  ========  ========  ===================================
``core_clk``  SS      975.0 ps   202.1 ps  845.9 ps  trunk report, own clock-tree check
                                                     (flat, both levels), sign-off mean
``core_clk``  FF      668.9 ps   146.1 ps  552.7 ps  trunk report, sign-off mean
``mem_clk``   SS      369.6 ps   146.8 ps  318.7 ps  own clock-tree check, sign-off mean
``mem_clk``   FF                           204.1 ps  sign-off mean
``pclk<i>``   SS      183.9 ps   17.2 ps             own clock-tree check
``scan_clk``  SS                           896.5 ps  sign-off mean at the core_clk
                                                     registers in mode shift
============  ======  =========  ========  ========  ===================================

The ``core_clk`` and ``mem_clk`` figures are estimates, since the trees also clock the SRAMs,
whose views are typical-only. The targets are 590 ps of insertion and 100 ps of skew on
``core_clk``, and 350 ps and 80 ps on ``pclk`` and ``mem_clk``. ``core_clk`` and ``mem_clk``
miss them (below). Inside a partition the ``core_clk`` tree has a mean of 191.8 ps and a skew
of 15.9 ps, and the ``pclk`` tree a mean of 131.2 ps (port-rt-5).

Port budgets
------------

The chip must meet these budgets at SS with the stated drivers and loads. A budget counts from
the clock edge at the block's registers, at their mean arrival (table above). The chip gets
the whole budget only if the registers on its side of the interface see the same edge at the
same time, so its tree to them must match that mean, or the difference comes out of the
budget. Every minimum delay is 0: an input may change from that edge on, and an output holds
its value until that edge.

=============  ===========================  ============  ======  ======  =====
interface      ports                        clock         input   output  load
=============  ===========================  ============  ======  ======  =====
PCS of port i  ``pcs<i>_*``                 ``pclk<i>``   400 ps
capture AXI4   ``axi_*``                    ``mem_clk``   400 ps  400 ps  4 fF
configuration  ``cfg_in_*``, ``cfg_out_*``  ``core_clk``  490 ps  490 ps  10 fF
=============  ===========================  ============  ======  ======  =====

Every input is driven by ``BUFx2_ASAP7_75t_R`` or stronger. Every data and valid input lands on
a register at the edge. The ready inputs ``axi_awready``, ``axi_wready`` and ``cfg_out_ready``
drive the load enables of their channel's output registers, so that a beat can leave every
cycle. The AXI4 writer issues 16-beat INCR bursts of 64-byte beats with ID 0, holds
``axi_bready`` high and ignores ``axi_bid``.

In mode shift every data port has 2 ns outside the block on each side, against the registers
behind its own root mux. In mode func the scan inputs carry nothing and are held, and the scan
outputs are not observed.

Resets
------

The three kinds of reset are active low, asserted asynchronously and released through a reset
synchronizer in their own domain. The rules are in the interface document, section Clocks and
resets.

===================  ===========  ==========  ==================================================
reset                domain       minimum     also
===================  ===========  ==========  ==================================================
``core_rst_n``       core_clk     40 ns       ``cfg_in_ready`` rises at most 8 core cycles after
                                              release
``pclk<i>_rst_n``    pclk<i>      40 ns       port i accepts beats at most 24 cycles of the
                                              slower clock after the last release
``mem_rst_n``        mem_clk      40 ns       must also reset the capture memory controller
===================  ===========  ==========  ==================================================

* Each reset must be held low for at least 40 ns with its own clock running. A domain whose
  clock stops must be held in reset.
* The resets may be asserted and released in any order, alone or together. Every crossing is
  reset as a unit, so no order is needed at power-on either.
* ``mem_rst_n`` must reach the capture memory controller with the block. The AXI4 writer is
  reset by it alone and abandons its outstanding bursts, so a controller that kept them would
  misplace every later WLAST. On ``core_rst_n`` alone the writer completes every accepted
  burst with WSTRB zero, and the controller needs no reset.
* In mode func a reset pin reaches only its synchronizers, within one ``core_clk`` period of
  the pin, with no hold requirement on the chip.

Scan
----

``scan_mode`` high makes ``scan_clk`` drive every register through the root muxes.
``scan_en`` high shifts every chain, and it also drives the test enable of every regional
gate, so all registers see the shift clock. Both must be 0 in functional operation. Shift runs
at 100 MHz. A chain holds registers of one root only and needs no lockup latch.

=========================  ==========================================  ===========  ===========
chains                     ports                                       domain       flops
=========================  ==========================================  ===========  ===========
top 0 to 44                ``scan_in_top[n]``, ``scan_out_top[n]``     core_clk     272 or 273
top 45 to 47               ``scan_in_top[n]``, ``scan_out_top[n]``     mem_clk      252
partition i, 0 to s - 1    ``scan_in_port<i>[n]``,                     core_clk     275 or 276
                           ``scan_out_port<i>[n]``
partition i, s to 31       ``scan_in_port<i>[n]``,                     pclk<i>      238 or 239
                           ``scan_out_port<i>[n]``
=========================  ==========================================  ===========  ===========

The scan stage shares each partition's 32 chains between its two clocks by flop count, and the
pclk side of the port FIFO grows with ``FIFO_DEPTH``, so the first pclk chain s depends on the
depth. The delivered block has depth 8, where s is 27 and the partition's chains hold the flops
given above. The stage lists every chain with its clock and length in
``build/ltc_port/reports/3_gpl.chains.txt``. The top's constraints read s from that list and
fail without it, and the hand-off SDC carries the resulting port delays as plain values.

The top's chains end on the west edge and each partition's on the south edge under it.
There are 296 chains, and 296 shift cycles load the longest. ASAP7's scan flop has only an
inverted output, so 62 of the chains invert the pattern and 234 do not. The scan shift check
(``make scan-shift``) lists each chain's length and polarity, and in top-vt-1 it shifted every
chain of both levels through the final netlists at 10 ns. The signed-off constraints cover
shift only, so capture timing and test patterns remain to be generated by the chip team.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. M8 and M9 form a mesh over the
whole L, with 1.5 um straps and one strap of each rail every 5 um on both. The bumps stand where
a rail's M9 and M8 straps cross inside the L, as ``flow/ltc_top/bumps.tcl`` lists them: 16 um
pads with 40 um pitch on each rail, ``VDD`` at (26.53 + 40 m, 12.33 + 40 n) um and ``VSS`` at
(19.03 + 40 m, 34.83 + 40 n) um inside the L, 136 of ``VDD`` and 135 of ``VSS``, each over
three M9 straps of its rail (a trial of the grid stage; top-rt-6's grid had one 8 um M9 strap
under each bump). The columns put a ``VDD`` bump about 2 um and a ``VSS`` bump about 9.5 um west
of the middle of the east crossing SRAM column. The sign-off IR analysis feeds each rail at
those bumps (``signoff/ltc_top.toml``, written by ``make ltc_top-bump-sources``).

Static IR drop is at most 2% of the supply per rail inside the block, 0.4% in a partition and
1.6% at the top, because the drops of the two levels add. The drop from the supply to the
bumps is the chip's own share and comes on top.

At the workload's activity (the bench run ``test=workload``, 9,580 ns, mode func at TT), the
block draws about 383 mW, an estimate:

============================  ========  ==============================================
part                          power     source
============================  ========  ==============================================
top's cells, Liberty          56.7 mW   top-vt-1, cells other than the SRAMs
                                        (internal, switching and leakage)
24 SRAMs, Liberty             113.2 mW  top-vt-1, typical-only views
24 SRAMs, added per instance  56.0 mW   2.5 mW a window SRAM, 2.0 mW a crossing SRAM
8 partitions                  157.3 mW  19.67 mW each, port-rt-5
block                         383.2 mW  sum; top-cts-5, whose ``levels`` check passed,
                                        read 383.9 mW in its own run
============================  ========  ==============================================

top-vt-1's own run recorded 225.8 mW, which leaves out the partitions. Sign-off adds a hardened
block's power from the block's own run only when that run judged the same GDS, and no partition
run had judged the GDS of that build (its ``levels`` miss). The SRAMs' power is an estimate, so
are the total and the IR drop.

Open items
----------

The chip cannot yet rely on the following (top-vt-1, each listed in ``signoff/pending``):

* Timing at the top: setup misses by 408.8 ps at SS in mode func, hold by 33.5 ps at FF in mode
  func and 57.1 ps in mode shift. The block's own side of two budgets is short: ``cfg_out_ready``
  by 272.8 ps and ``axi_wready`` by 170.5 ps at SS. On the new floorplan, the sign-off run on
  the routed top after its ECO (top-rt-3, final database and GDS) reads setup -113.6 ps at SS
  in mode func (467 endpoints), the worst the block's side of the ``cfg_in_data`` budget,
  and hold met in both modes at SS and FF. The flow now stands each configuration input's
  register 180 um from its pin, so that the block's own wire meets hold there against the
  budget's 0 ps minimum, with no delay cell (top-rt-5, through its global route).
* The ``core_clk`` trunk: gate outputs at 461.1 to 683.0 ps against 230 to 270 ps, insertion
  975.0 ps against 590 ps and block skew 202.1 ps against 100 ps. ``mem_clk`` insertion is 369.6
  ps against 350 ps and its skew 146.8 ps against 80 ps. The enable slack is met at every gate
  at SS and FF.
* Static IR drop at the top read 11.18% on ``VSS`` and 10.0% on ``VDD`` at the crossing SRAMs
  against 1.6% (estimate). The grid and bumps above, laid over that routed database, read 1.32%
  and 1.22% in the sign-off ir check (top-ir-1, estimate), but no layout has yet been routed on
  them. The partition reads 0.28% (port-rt-5).
* Clock pin slew up to 154.7 ps at TT on 37 register clock pins and ``core_clk``'s port
  register skew up to 97.6 ps at SS against 44.45 ps (top-rt-3, clocks check alone), and slew
  up to 353.9 ps on six data pins at SS. Every port now meets a buffer at its pin on the routed
  top, and sign-off's routing check passes it (top-rt-3).
* Capture-mode constraints and test patterns, as above.
* The SRAMs' typical-only views, and so every figure marked as an estimate.
