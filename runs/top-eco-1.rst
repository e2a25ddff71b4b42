top-eco-1: the routed top's own checks, its recorded sign-off run, and a first ECO
==================================================================================

This record covers the routed top of run top-cts-5 as it stands (``build/ltc_top/6_final.odb``
with its hand-off netlist and SPEF), the checks run on it, and a first ECO stage on its routed
database (``flow/ltc_top/eco.tcl``, ``make ltc_top-eco THREADS=6``) whose detailed route did not
finish in the session. The top's final stage still reads the fill stage's database, not the
ECO's, so every sign-off figure here is top-cts-5's.

Sign-off, recorded
------------------

``signoff run signoff/ltc_top.toml -j 8 --record`` on top-cts-5: 24 checks pass, ``drc``, ``lvs``,
``routing``, ``grid``, ``power``, ``crossings``, ``mutants`` and ``gatesim`` among them, in about
two hours. ``slack``, ``clocks``, ``electrical`` and ``ir`` stay open under their rows in
``signoff/pending``; the run failed only on the two rows that no longer had a miss under them
(``crossings`` and ``record``), which are gone. Its figures are in ``runs/signoff.csv``::

    figures: synth_cells=47322 die_area_um2=3.5141e+05 core_area_um2=3.4873e+05
      cell_area_um2=11069 wire_length_um=3.2793e+06 power_mw=383.89 period_ns=0.889
      setup_slack_ns=-0.32596 hold_slack_ns=-0.21969 timed_endpoints=58158

The crossings check passes since its first entry names only the partitions' chain heads
(``scan_in_port*`` into ``u_port*.scan_in``): the chain ends and the top's mem_clk chain outputs
made no crossing, and the two entries that named them had failed.

``die_area_um2`` is the bounding box of the L, 813.456 by 432 um.

A second whole run with the bump feed points
--------------------------------------------

``signoff run signoff/ltc_top.toml -j 8 --record`` on the same database, with
``signoff/ltc_top.toml`` feeding the IR analysis at the 142 VDD and 130 VSS bumps of the plan
(710 and 650 points, ``make ltc_top-bump-sources``), 1 hour 48 minutes::

    SIGNOFF OPEN ltc_top (not signed off): 25 passed; open: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Every miss is the one its pending row names, with the same figures: setup -325.96 ps at SS in
mode func (2,890 of 28,129 endpoints), hold -36.6 ps at FF in mode func (25 endpoints,
``cfg_in_data``) and -219.7 ps at SS in mode shift (17 endpoints), 262.1 ps of clock pin slew at
TT, ``scan_mode`` at 5.97 ns of slew, 269 ports without a buffer, and the static drop at 11.114%
on VSS (77.8 mV at ``u_capture.g_slice[6].u_slice.u_ram``) and 9.989% on VDD (69.9 mV at
``g_slice[5]``) against 1.6%. The figures that it wrote to ``runs/signoff.csv`` are those of the
first recorded run. The drop with the bumps as sources is the drop with the M9 pins as sources,
which places the loss in the grid between the mesh and the crossing SRAM columns.

Own checks on the routed top
----------------------------

``make flat-timing`` (both levels' hand-off netlists, each ``u_port<i>`` with the partition's
SPEF by path), worst slack per clock in ps:

=====  ======  =========  ============================  =============================
mode   corner  check      core_clk / scan_core          mem_clk / scan_mem
=====  ======  =========  ============================  =============================
func   SS      setup      -326.0 (2,365 endpoints)      -239.2 (586 endpoints)
func   SS      hold       -18.0 (6)                     +35.2
func   FF      setup      +58.0                         +26.9
func   FF      hold       -20.4 (8)                     +7.0
shift  SS      hold       -62.8 (5 of 10,455)           +35.2
shift  FF      hold       -53.5 (15 of 10,455)          +7.0
=====  ======  =========  ============================  =============================

Every pclk meets setup and hold in both modes. In mode shift that session timed only 10,455
scan_core endpoints where mode func has 142,341: the shift constraints hold ``scan_en`` at 1,
which holds every clock gate's SE, and OpenSTA passes no rising edge through an ICG whose SE is
held, so the registers behind the 17 regional gates went untimed. sign-off times them. The
check now moves the constant from the port to the scan flops' SE pins in mode shift, and its
rerun there (``FLAT_MODES=shift``) times 142,438 scan_core endpoints:

=====  ======  ==================================  ====================================
mode   corner  scan_core hold                      scan_pclk4 to scan_pclk7 hold
=====  ======  ==================================  ====================================
shift  SS      -295.8 ps, 613 endpoints            -56.1 to -254.0 ps, 7 endpoints each
shift  FF      -227.8 ps, 736 endpoints            -39.8 to -175.0 ps, 7 endpoints each
=====  ======  ==================================  ====================================

The worst run from each partition's pclk FIFO storage into its core_clk read registers
(``u_port0/u_fifo.storage_q[2][98]`` to ``u_port0/rd_data[98]``, read in a session of its own with
the same inputs): in mode shift the core_clk registers take their clock about 980 ps after
``scan_clk``, through the trunk, and the pclk registers much earlier. Mode func treats these
paths as asynchronous. They end on D pins of scan flops, which take SI while ``scan_en`` is 1,
so they do not disturb shifting, but no exception covers them and the check counts them
(``flat-timing.ltc_top``). sign-off, which reads the partition by its Liberty views, does not
see paths inside it.

``make clock-tree`` on the same session's arrivals (func, SS): core_clk insertion 1042.9 ps and
block skew 190.2 ps, as the trunk report; skew within each partition 15.9 ps; pclk insertion
199.8 to 209.2 ps, skew 17.2 ps; mem_clk insertion 378.3 ps against 350 and skew 152.1 ps
against 80, the crossing SRAMs' clock pins about 150 ps ahead of the registers.

``make scan-shift`` on the final netlists first read 19 of the top's 37 core_clk chains 1 to 12
registers short. The kit's models have no delays, so a register behind more clock buffers than
the one before it took that one's new value in the same time step. With register and latch
outputs 50 ps after the edge in the simulation copies of the models, all 296 chains through the
top and the partition's 32 alone shift at their reported lengths; ``make reset-xprop`` passes
at both levels on the same models.

IR drop with the bumps as sources
---------------------------------

``signoff/ltc_top.toml`` now feeds the IR analysis at the bumps of the plan: 142 VDD and 130
VSS bumps, five feed points each along the pad's M9 strap (1,360 points, generated from the
power stage's bump list by ``make ltc_top-bump-sources``). ``--only power,ir`` on top-cts-5:
11.11% on VSS and 9.99% on VDD at the crossing SRAMs, the same as with the 20 and 21 M9 pin
shapes. The standard cells beside those SRAMs read about 40 mV of drop (``clkbuf_1_0__f_merge_clk``
at 251.3, 269.7 um) and the SRAMs' own pins 70 mV, which points to the grid between the mesh
and the crossing SRAM columns (M5 straps of 0.12 um at 2.4 um there) rather than to the feed.
The SRAMs' power is only their ``power.macro_mw`` (estimate).

ECO stage
---------

``flow/ltc_top/eco.tcl`` works on the antenna stage's database with the extraction of the
detailed route, in four sessions: edits in mode func at SS, TT and FF; hold in mode shift at SS,
then at FF, one corner a session; then the detailed route of every net that an edit touched,
antenna repair and fill. Each edit session starts an incremental global route, removes the
wires of every net whose pins changed or whose cells moved, and routes those nets globally.

First trial, port buffers on every output (``buffer_ports -outputs``):

* 940 output buffers and 12 input pin buffers, design repair at the global-route margin of 25%
  (9,763 slew violations, 3,824 buffers), which the setting now lowers to 5% (4 slew and 1
  capacitance violations, 12 buffers);
* the detailed route read 72,369 violations after its first pass, against 37,383 for the whole
  top's first route, and was stopped. The AXI outputs at the notch already met a buffer alone.

Second trial, buffers only where a port met anything but a buffer (265 outputs, 12 inputs):

* 54 register clock pins over 55 ps at TT on 19 leaf nets, each group split off behind a
  ``BUFx4`` at its centre;
* hold in mode func: repair stopped short (RSZ-0064) on the configuration inputs into the
  decoder; one delay cell at a pin mended ``in_data_q[11]``, and ``in_data_q[30]`` keeps a miss of
  0.3 ps because its setup slack (41.6 ps) is under the 60 ps reserve. Setup worst -325.6 ps;
* hold in mode shift at SS: -213.1 ps before repair, the miss that sign-off reported and the
  flow's shift stage never saw, once the SE pins of the clock gates were left free (see above);
  28 hold buffers, +10.3 ps. At FF: -61.1 ps, 4 buffers, +10.0 ps;
* 1,886, 81 and 232 nets touched in the three sessions, 945, 39 and 116 cells new or moved;
* the route step also re-routes every net of a cell within 1 um of a touched cell in its row
  (5,524 cells, 8,352 more nets), because the first trial's route had stopped on a pin without
  an access point (DRT-1231, ``u_merge.entry_q[923]``'s SE). It stopped there again, on the same
  pin, after its first pass had reached 14,612 violations at half the die; the step removed that
  net's wires and ran the route again in the same session, which read 43,447 violations after its
  first pass, 18,929 after its second and 18,262 after its third, on 6 threads.

The route then stopped on DRT-0206 (a pin not visited) on six port nets that it had routed again as neighbours:
``pcs1_data[80]``, ``pcs4_data[63]``, ``pcs6_data[59]``, ``pcs6_data[74]``, ``scan_in_port2[28]`` and
``axi_awaddr[26]``, about an hour into the step. The whole top's first route had read 10,136 after
its second pass.

A third route, with port nets left out of the neighbours (8,047 nets), stopped on the same SE
pin at half its first pass (14,447 violations), and its second attempt stopped in its first pass
on DRT-0206 on ``pcs0_data[71]``, about 35 minutes into the step. That port net was not among
the neighbours, so it can only have lost its wires in an edit session (a pin of it changed or a
cell on it moved), and its guides came from that session's incremental global route.

So the ECO is not in the top's chain (``FINAL_SOURCE_ltc_top := 9_fill`` in the Makefile) and the
misses it aims at stay in ``signoff/pending``. Likely causes, not yet shown: the edit sessions'
incremental global route of the touched nets starts from an empty grid, so their guides ignore
the congestion of the nets that keep their wires; the re-routed neighbours add 8,352 nets, port
nets among them, whose pins the router reached only on the first route. Leaving port nets out of
the neighbours was not enough, so the ports' own nets need guides that reach their pins, and the
violations should be read by area from the router's report before the next trial. The other way is to make the same fixes in the flow's
stages ahead of the detailed route (port buffers with the trees, ``scan_mode`` in the global-route
repair, the gates' SE free in the shift stage) and route the top once more.
