top-vt-1: the merge's pointer off the planning path, SLVT on the failing paths, gates timed in shift
====================================================================================================

``make ltc_top-handoff THREADS=8`` from synthesis, on the partition of port-rt-5, with three
changes that the whole recorded run of top-cts-5 called for:

* RTL: the merge's round-robin pointer moves from the lane plan of the deciding cycle as 60
  registers hold it, one cycle later (``rtl/ltc_merge.sv``). With ideal clocks on top-cts-5's
  routed wires the pointer's update was 257 ps short at SS, the top's worst path, and the lane
  registers behind the same prefix sum about 210 ps. The merge unit bench, the top bench and
  the mutant check pass on the new RTL (``signoff run --only lock,design,bench,mutants``, the
  same ten survivors as before).
* A stage of the top's own after repair (``5_vt``, ``flow/ltc_top/vt_swap.tcl``): SLVT cells
  on the paths still under 20 ps of setup slack, up to 30% of the top's cells, and a repair of
  ``scan_mode`` and ``scan_en`` with their constants off.
* The shift stage holds ``scan_en`` at the scan flops' SE pins where a level has clock gates, so
  that the registers behind the 17 gates are timed and repaired in mode shift.

Probes that decided it
----------------------

On top-cts-5's routed hand-off netlist and SPEF at SS, with the sign-off constraints, 2,859
endpoints missed setup. With ideal clocks (no tree latency), 1,667 still missed, the merge's
worst at -257.1 ps (``upper_q``), then ``lane_select_q`` -227.1, ``load_*`` -214 to -205 and
``entry_q`` -204.0, the AXI writer's W data from ``axi_wready`` -170.2 and the gate control's
hold-off counters -169.4: the merge and the long hops are deep in logic and wire, beyond what
the tree alone costs. A second session gave every logic cell in the fan-in of the failing
endpoints (31,299 cells, about 40% of the top's) its SLVT cell: the worst slack went from
-326.0 to -155.7 ps, and ``mem_clk`` to -144.4 ps on ``axi_wready`` into the crossing SRAMs'
read enables.

The first trial of the SLVT stage on top-cts-5's repaired database timed the swapped cells'
nets without wires and read +20.1 ps where its own report read -159.9 ps; the stage now
estimates the wires again after each round.

Stages
------

Times at 8 threads, beside a sign-off run of 8 jobs for part of the time: synthesis 42 s,
floorplan 26 s, power grid 343 s, global placement 597 s, detailed placement 807 s, trees
392 s, repair 1,111 s, SLVT 232 s, mode shift 55 s at SS and 56 s at FF, global route
1,083 s, detailed route 3,124 s (29,940 violations after the first pass, 0 after the
ninth), antenna 66 s (0 violations), fill 96 s, final 285 s, GDS 55 s.

The SLVT stage swapped 12,273 cells in eight rounds, 16.6% of the top's cells (16.1% of the
routed top's cells without taps and fill: 12,330 SLVT, 36,090 LVT, 28,232 RVT)::

    vt swap before: worst setup slack -268.1, total -127541
    vt swap round 1: 2647 paths within 20 ps, 10065 cells swapped
    vt swap round 1: worst setup slack -159.9, total -19009
    ...
    vt swap round 8: worst setup slack -159.9, total -7244

Setup at SS in ps, 5% derate and clock uncertainty, from the stage reports:

=================  =====================  =====================  ====================
stage              core_clk WNS (fail)    core_clk TNS           mem_clk WNS (fail)
=================  =====================  =====================  ====================
trees (5_cts)      -288.1 (1,750)         -116,109.8             -239.7 (561)
SLVT (5_vt)        -159.9 (166)           -6,237.3               -122.2 (35)
global route       -434.1 (853)           -38,048.0              -156.4 (339)
final              -408.8 (918)           -32,692.9              -170.5 (333)
=================  =====================  =====================  ====================

top-cts-5's final stage read -326.0 ps on ``core_clk`` with a TNS of -216,021 ps. The merge
is no longer the worst: on the routed wires (a session of OpenSTA on the hand-off netlist and
SPEF with the sign-off constraints) its worst endpoints read about -95 ps
(``entry_q`` from the spine's loss counts, ``loss_count_q``, ``load_marker_q``), from -277 to
-326 ps before. The worst paths now are:

* ``u_port0/link_active`` into ``u_spine0.u_link_sync.stage_q[0]`` (-408.8 ps) and the same in
  port 1 (-297.3 ps): a pclk-to-core_clk synchronizer input, held in mode func by a data-only
  bound of 889 ps, carries nine delay cells that the shift stage put in for hold in mode
  shift. There the core_clk trunk reaches the synchronizer about 930 ps (SS) after
  ``scan_clk`` and the partition's pclk about 250 ps: the path needs about 430 ps of delay at
  SS and 315 ps at FF (a probe of this run's SLVT database in mode shift), where top-cts-5's
  repair database needed 273.5 ps at SS and 177.2 ps at FF, because there the partition's pclk
  came about 160 ps later. The hold repair in mode shift and the bound in mode func cannot
  both hold on these paths.
* ``cfg_out_ready`` into the configuration output registers (-272.8 ps): a 142 ps hold delay
  cell that the global-route repair put on the port, and the registers' clock about 127 ps
  ahead of the mean arrival from which the port budget counts.
* ``axi_wready`` into the crossing SRAMs' read enables (``mem_clk``, -170.5 ps), whose clock
  pins the tree reaches well before the registers, as in top-cts-5.
* The register read return from ``u_spine7`` into the decoder's result register, wire across
  the die (-159.9 ps on placement parasitics).

Hold at the final stage: ``core_clk`` -10.0 ps at SS (4 endpoints) and -16.0 ps at FF (26),
the configuration inputs into the decoder.

Sign-off, recorded
------------------

``signoff run signoff/ltc_top.toml -j 10 --record --out build/signoff/ltc_top_vt1``, with the
bump feed points as IR sources, beside the own checks and CI for part of its 3 hours 5 minutes::

    SIGNOFF FAIL ltc_top (not signed off): 23 passed; failed: routing, levels;
    open: ir, slack, clocks, electrical

    figures: synth_cells=47767 die_area_um2=3.5141e+05 core_area_um2=3.4873e+05
      cell_area_um2=10968 wire_length_um=3.1152e+06 power_mw=225.84 period_ns=0.889
      setup_slack_ns=-0.40877 hold_slack_ns=-0.057088 timed_endpoints=58398

DRC, LVS, the grid, placement, power, crossings, equivalence, the bench, coverage, gatesim and
mutants pass. The misses, each under its row in ``signoff/pending``:

=============  ==================================================================================
check          figure
=============  ==================================================================================
slack          setup -408.8 ps at SS in mode func (1,306 of 28,249 endpoints, 41.9 ns in all),
               -107.7 ps at TT and -23.8 ps at FF (``cfg_out_ready``); hold in mode func -33.5 ps
               at FF (55 endpoints, ``cfg_in_data``), -10.0 ps at SS (6); hold in mode shift
               -57.1 ps at FF (43, the synchronizer inputs), -10.0 ps at SS (4); one output
               ``cfg_out_valid`` 5.1 ps short at SS
electrical     268 ports without a buffer; 358.7 ps of slew at the merge gate's tree root
               (``clkbuf_0_merge_clk/A``) against 320 ps; ``scan_mode`` now within its limits
clocks         194.7 ps of clock pin slew at TT on 44 window bank read data registers; port
               register skew 45.7 ps on core_clk and 60.3 ps on mem_clk, one register each
ir             11.18% on VSS and 10.0% on VDD at the crossing SRAMs, fed at the bumps
routing        one Corner_Spacing rule on M3 (``net57111`` and ``net74707`` at 77.427, 254.244 um),
               which the detailed router's own check did not report
levels         no run of the partition's own had judged its GDS: the partition's stream was
               written again in this run's build folder (its script's file date was newer), and
               the new file differs from the one that port-rt-5 signed off; ``signoff run
               signoff/ltc_port.toml -j 14`` on that GDS then gave ``SIGNOFF PASS ltc_port: 27
               passed`` (31 minutes), and ``--only levels`` at the top passes
=============  ==================================================================================

Own checks on the routed top
----------------------------

``make target-checks`` (flat timing on both levels' hand-off netlists and SPEF), worst slack per
clock in ps:

=====  ======  =====  ================================  ==========================
mode   corner  check  core_clk / scan_core              mem_clk / scan_mem
=====  ======  =====  ================================  ==========================
func   SS      setup  -276.2 (1,010 endpoints)          -179.1 (403)
func   SS      hold   -27.6 (12)                        +32.6
func   FF      setup  -3.4 (1)                          +30.5
func   FF      hold   -51.3 (160)                       +8.9
shift  SS      hold   -444.9 (817)                      +32.6
shift  FF      hold   -343.7 (1,132)                    +8.9
=====  ======  =====  ================================  ==========================

The flat worst setup path is the synchronizer input of port 0 above, the flat worst hold paths
in mode shift the partitions' pclk FIFO storage into their core_clk read registers' D pins, as
in top-eco-1 but about 150 ps worse, since the pclk trees now arrive earlier. ``clock-tree``:
core_clk insertion 975.0 ps and block skew 202.1 ps, mem_clk 369.6 ps and 146.8 ps, pclk
183.9 ps and 17.2 ps, 15.9 ps within each partition. ``slvt-share``: 0.0% in the partition,
16.1% at the top, 2.9% over the block. ``partition-utilization``: 57.6%, channels 8.208 um.
``scan-shift``: every chain of both levels shifts through the final netlists. ``reset-xprop``
and ``lookup-round-trip`` (6 cycles at most): pass. The trunk report on the routed top
(``make ltc_top-trunk TRUNK_STAGE=6_final``): gate outputs 461.1 to 683.0 ps at SS against 230
to 270, insertion 975.0 ps, block skew 202.1 ps, enable slack met at every gate at SS and FF.
