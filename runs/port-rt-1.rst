port-rt-1: first routed partition
=================================

The partition of port-pl-2 (second run) through the new stages: trees, repair, hold in mode
``shift``, global route, detailed route, antenna check, fill, the final database, the GDS and
the hand-off views. ``make ltc_port-handoff`` ran through global route and stopped at
detailed route on an option that this OpenROAD no longer takes::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage scripts already set the layers, so the options went. Another change to
``flow/synth.tcl`` had landed in the meantime, and make would have synthesized again, so the
remaining stages ran from ``6_grt.odb`` with the same commands as the Makefile's. The flow used
6 threads on a machine shared with other jobs.

Global route found setup short on the routed estimates and repaired it::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -14.412 | -630.0 | -46.1 | 10 | u_formatter.watermark\[0\]$_SDFFE_PP0P_/D
    final |  0 |  2 |  0 |  0 |  0 | +0.0% | 14.957 | -595.3 | 0.0 | 0 | u_tracker.after_q\[8\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 82 hold buffers.

The two resized cells went to SLVT, because that repair had no LVT and RVT pass first. The
stage now has one. Overflow was zero (26.5% of the tracks used). Detailed route::

    [INFO DRT-0199]   Number of violations = 13660.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 1932.
    [INFO DRT-0199]   Number of violations = 1205.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.         (6th iteration)
    [INFO DRT-0267] cpu time = 05:33:46, elapsed time = 01:02:20

The antenna check found no violation (the kit has no antenna rules), and fill placed 178,632
fillers. Timing on the extracted route, each corner reading its own SPEF:

=====================  =============  =============  =============  =========
figure                 after repair   global route   extracted      target
=====================  =============  =============  =============  =========
core_clk setup, SS     +16.8 ps       +15.0 ps       +19.7 ps       0
pclk setup, SS         +155.6 ps      +148.0 ps      +179.2 ps      0
TNS, SS                0              0              0              0
hold, SS               +20.3 ps       +21.3 ps       +28.1 ps       0
hold, FF               +10.0 ps       +9.9 ps        +6.5 ps        0
hold in shift, FF      +10.0 ps                      +2.3 ps        0
core_clk tree, SS      217.3 ps,      226.3 ps,      199.4 ps,      270 ps,
                       skew 12.5      skew 16.3      skew 18.5      skew 45
pclk tree, SS          148.4 ps,      152.9 ps,      139.1 ps,      330 ps,
                       skew 14.7      skew 14.2      skew 12.2      skew 60
core_clk tree, FF      136.6 ps       143.8 ps       126.9 ps,
                                                     skew 13.8
pclk tree, FF          91.2 ps        94.2 ps        87.0 ps,
                                                     skew 9.7
utilization            56.4%          56.5%          56.5%          58%
=====================  =============  =============  =============  =========

Setup at FF is +263.0 ps. The extracted clock wires are faster than the M5 estimate, so the
trees came out 20 to 30 ps shorter than placed.

We then ran single sign-off groups on this database (``signoff run signoff/ltc_port.toml
--only GROUP``):

* timing: slack, corners, parasitics, clocks, sdc, constrained and exceptions pass, with
  setup slack 19.7 ps and hold slack 2.2 ps (mode ``shift`` at FF). electrical fails::

      fail slew/func/FF: 12 pins over; worst _58604_/B 0.331 ns (at most 0.32), _58605_/A2 0.3309 ns (at most 0.32)

  All 12 pins hang on one BUFx10 from placement repair with 60 loads (44 to 62 fF). At FF
  the input pins load it more than at SS, where the same pin reads 0.317 ns. Repair at
  placement had seen placement parasitics only. The global route stage now runs
  ``repair_design`` on the routed estimates before it routes the touched nets again. On the
  port-grt-1 database it found that one net and inserted one buffer.
* layout: placement, grid, routing, power and ir pass (antenna and macros N/A). Static drop is
  0.23% on VDD and VSS against the partition's 0.4%, with 19.9 mW at TT on the workload run.
* decks: drc and lvs pass (the deck ran on 36 of 130 windows).

Stage times: trees 171 s, repair 172 s, hold in mode shift 68 s, global route 167 s,
detailed route 4,267 s, antenna 58 s, fill 51 s, final 164 s, GDS 11 s, views 60 to 80 s a
corner and 91 to 99 s a mode.

Not run: the function, logic and project groups, and the top with these views. The next run
(port-rt-2) rebuilds the chain through make with the slew repair at global route.
