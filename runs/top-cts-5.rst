top-cts-5: no wide rules, a looser placement and mode shift by root
====================================================================

``make ltc_top-handoff THREADS=12`` from top-pl-9's floorplan. Global route of top-cts-4 had
not converged, and its shift stage had put delay cells on the AXI outputs. Four causes were
found on top-cts-4's databases with global-route probes (no congestion rounds, 0.3 reserve,
as in top-grt-4) and one timing session, and each was fixed for this run.

Wide trunk rule
---------------

The hot spot in the spine above port 3 (11,813 in 63 gcells) came from two trunk nets alone.
Each gcell there read a use of 200 against a capacity of 16::

    violation type: Horizontal congestion
        srcs: net:trunk_center_1_clk net:trunk_portw_1_clk ...
        comment: capacity:16 usage:200 overflow:184

The rule (twice the width and spacing on M5 to M7, 64 nm wires at 64 nm on M6) needs about
two tracks. With the rule taken off the trunk nets the hot spot was gone, and with the tree
builder's half rule taken off its 104 tree nets as well, the route started lower again:

=============================================  ==========
top-cts-4's shift-stage database               overflow
=============================================  ==========
as built                                       61,439
without the trunk rule                         58,979
without any rule                               53,502
without any rule, 10 congestion rounds         7,549 (26 min, 6 threads)
=============================================  ==========

The trunk now keeps the default width and the trees are built with ``-apply_ndr none``. The
global router's CUGR mode (``-use_cugr``) was tried once on the same database and left
314,060 of wire overflow, so it is not used.

Placement density
-----------------

At 0.60 the placer packed the northwest region's logic around the merge and left its north
part empty. Probes of global placements:

=============================  ========  ==================  ==================
placement                      overflow  core_clk WNS (ps)   mem_clk WNS (ps)
=============================  ========  ==================  ==================
0.60 (top-pl-9)                57,116    -204.4              -93.6
0.45                           24,941    -363.1              -213.7
0.50, crossing columns raised  38,319    -239.3              -167.8
=============================  ========  ==================  ==================

At 0.45 the merge's region was clear, and what remained lay west of the notch's corner (9,764
between x 200 and 280 um and y 196 and 244 um: AW pins, the crossing SRAMs' read data, the
eastern ports' records) and on the gcells over the crossing columns. Raising the crossing
columns by 15 um, to let M2 and M4 pass under them there, did not help (the third row, with
more overflow over the west column), so it was taken back. The run uses 0.45, at the cost of
the merge's worst path at placement.

Mode shift constraints
----------------------

Every root mux output now carries a clock generated from ``scan_clk`` (``scan_core``,
``scan_mem``, ``scan_pclk0`` to ``scan_pclk7``), and each port group counts from the
registers of its own root, so the AXI outputs no longer count from the core trunk's mean
arrival of about 800 ps. The hold miss that the trial of top-cts-4 showed (-189.2 ps into
``u_spine6.u_link_sync``) came from loading both corners in one session. The launch path's
wires up to the pclk mux then read fast-corner delays at SS::

    two corners loaded     wire20834/Y   53.3 ps    ... u_mux_pclk6.u_and_or/Y   474.3
    SS alone (old SDC)     wire20834/Y   75.7 ps    ... u_mux_pclk6.u_and_or/Y   726.2

The top's shift stage therefore repairs one corner a session, SS and then FF. ``signoff run
--early`` on the synthesized netlist first failed the new clocks for want of an uncertainty
entry (``no [[timing.clock]] gives uncertainty_ns``); signoff/ltc_top.toml now lists them
with ``scan_clk``'s period and uncertainty, and the run passes.

Routing reserve
---------------

On this run's shift-stage database, a probe started from 21,081 overflow at the 0.3 reserve
and from 5,449 at 0.15. A probe of top-cts-4's database without rules at 0.15 reached 0 in
30 congestion rounds (42 minutes, 3 threads). The top uses about a quarter of its tracks, so
global route now keeps 15% of them free.

Results
-------

Stage times at 12 threads: global placement 496 s, detailed placement 763 s, trees 395 s,
repair 1,172 s, mode shift 44 s at SS and 40 s at FF.

=========================  =============  =============
figure                     top-cts-4      top-cts-5
=========================  =============  =============
core_clk WNS, repaired     -164.1 ps      -276.7 ps (1,861 failing)
mem_clk WNS, repaired      -45.3 ps       -180.0 ps (568 failing)
hold in mode shift         -3.1 ps FF     +10.0 ps FF, +10.1 ps SS
gate outputs at SS         544 to 604 ps  458 to 674 ps
insertion at SS            882.4 ps       943.8 ps
block skew at SS           131.9 ps       131.0 ps
=========================  =============  =============

The trunk figures are on placement estimates, from the trunk report at the tree stage. The
trunk on default-width wires brings the partition gates' outputs about 70 ps later. The worst
core_clk paths are the merge's, as before (``u_spine7.merge_valid`` to ``u_merge.upper_q``,
-276.7 ps). The worst mem_clk paths run from ``axi_wready`` into the crossing SRAMs' read
enables, whose clock pins the tree reaches at 167 ps against the registers' mean of 318 ps::

    axi_wready (in)                                   771.4
    u_capture.g_slice[1].u_slice.u_ram/ren_in        1262.0
    u_capture.g_slice[1].u_slice.u_ram/rclk          1167.0
    slack                                            -180.0

Global route
------------

The route converged in 13 congestion rounds (11 minutes 41 seconds at 12 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4162954       1568505           37.68%             0 /  0 /  0
    M4             3956829       1075860           27.19%             0 /  0 /  0
    M6             2753758        396482           14.40%             0 /  0 /  0
    Total         22492708       5701657           25.35%             0 /  0 /  0

A first pass also repaired setup on the routed estimates, as the partition does. Its first
report had not come after 20 minutes, and at placement the same two passes had taken 3,700
moves for 20 ps on the merge's paths, so it was stopped. Setup repair at global route is now a
level setting, off at the top. The second pass repaired slew and capacitance, put in 272 hold
buffers, and routed again in 1,536 s. On the routed estimates::

    setup at SS   core_clk  -266.9 ps (2,336 failing)   mem_clk  -196.4 ps (582 failing)
    hold at SS    core_clk   -26.6 ps (2 failing)       mem_clk   +34.6 ps
    hold at FF    core_clk   -20.6 ps (2 failing)       mem_clk   +10.9 ps

The two hold misses are ``cfg_in_data[11]`` and ``cfg_in_data[5]`` into the decoder's input
registers, which repair could not mend within its margin (RSZ-0064), as in top-cts-4.

Detailed route
--------------

The first detailed route stopped at the end of its first iteration (15 minutes 38 seconds,
31,047 violations)::

    Error: axi_wdata[101] 1 pin not visited #guides = 24
    Error: checkConnectivity break, net axi_wdata[100]
    [ERROR DRT-0206] checkConnectivity error.

383 nets were broken, all of the W channel: 338 of its 579 pins on M4 along the notch's west
inner edge, spread over the whole edge. Every pin had five access points after pin access,
and every broken wire reached the pin's position on M6, the only layer that crosses the east
crossing column between the W registers and the pins, without the via stack down to M4 in
the 2 um between the column and the edge. The route stage now moves the ``axi_w*`` pins to M6
(centred on the nearest M6 track, depth kept) before routing. The second route passed the
first iteration with 30,979 violations and went on.

The route converged to 0 violations in 14 iterations (3,356 s at 12 threads, about 16 GB);
antenna repair found nothing (54 s), fill took 80 s. On the extracted route at SS, from the
final report::

    setup  core_clk  -326.0 ps (2,303 failing)   mem_clk  -239.2 ps (586 failing)
    hold   core_clk   -34.4 ps SS, -23.9 ps FF (7 and 8 failing)

The trunk report on the routed top (``make ltc_top-trunk TRUNK_STAGE=6_final``) gives gate
outputs of 493 to 714 ps, insertion 1,042.9 ps and block skew 190.2 ps at SS (724.7 ps and
148.5 ps at FF), with enable slack met at every gate.

Whole sign-off run
------------------

``signoff run signoff/ltc_top.toml -j 8 --out build/signoff/ltc_top`` on that database, 1 hour
50 minutes::

    SIGNOFF FAIL ltc_top (not signed off): 20 passed; failed: equiv, rtl, structure, crossings,
    routing, ir, clocks, electrical, record; open: slack

drc, lvs, grid, placement, macros, power, levels, bench, coverage, gatesim and mutants
passed. Each failure now stands in ``signoff/pending``:

=============  ==================================================================================
check          figure
=============  ==================================================================================
slack          setup -326.0 ps at SS (2,890 of 28,129 endpoints); hold -36.6 ps at FF in mode func
               (``cfg_in_data``), -219.7 ps at SS in mode shift (17 capture pointer synchronizer
               first stages)
electrical     ``u_mux_pclk7`` inputs at 5.97 ns of slew (``scan_mode``, unbuffered); 269 ports meet
               logic with no buffer
clocks         262.1 ps of clock pin slew at TT on 35 window bank read data registers
ir             11.1% on VSS and 10.0% on VDD at the crossing SRAMs, with the M9 pins as sources
crossings      two entries for the scan chains' ends match nothing
routing        only the pending row ``ltc_top:routing``, which is now removed
record         the run was made without ``--record``
structure,     a loop and a driver fight on ``axi_wstrb[8]``, and 8 outputs different from the
equiv, rtl     synthesized netlist and the RTL
=============  ==================================================================================

The last three checks came from the netlist writer, not from the layout. Port buffering left
the net between the strobe logic and its two port buffers named ``axi_wstrb[8]``, while that
port sits with five others on the buffered net, and ``write_verilog`` joined the two. The
final stage now renames such a net (one at the top, none in the partition), and the final
stage and stream were run again.

While the run went on, a ``make`` of the routed picture started again from the tree stage,
because the final script's edit changed the partition's stamp and its views were written
again. It was stopped in global route; the tree, repair and shift databases it rewrote came
out with the same sizes as before, and the routed databases were not touched.

Not run on the routed top this session: the own flat-timing and clock-tree checks, the scan
shift simulation on its final netlist, and an ECO stage for the hold misses.

On the final database written again with the net renamed (``make ltc_top-gds``, final 283 s,
stream 51 s), ``signoff run signoff/ltc_top.toml --only lock,structure,equiv,rtl -j 8 --out
build/signoff/top_names`` gave::

    PASS  structure    7 of 7 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 129 s

The rename changes no shape, so the whole run's drc and lvs stand for the GDS streamed again;
the whole run was not repeated.
