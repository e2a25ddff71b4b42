# Lyndhurst-LTC

Lyndhurst-LTC is the link-layer trace compressor of a PCIe Gen5 protocol analyzer. It taps
four x4 links in both directions (eight capture ports), realigns each port's PCS beats into
TLPs and DLLPs, tracks the data link layer sequence numbers, folds a replayed TLP into one
128-bit back-reference record, and writes the merged records to capture memory over a
512-bit AXI4 port. It is hardened on ASAP7 at a 1.125 GHz core clock in two levels: the
partition `ltc_port`, placed eight times, and the top `ltc_top` with 24 SRAMs.

![routed ltc_top](runs/ltc_top_routed.png)

The design is not signed off. The partition is routed to GDS and its whole sign-off run
gives `SIGNOFF PASS` (port-rt-5). The top is routed to GDS with no router violation, and its
whole recorded sign-off run in both modes at SS, TT and FF (top-vt-1) passes 23 checks, DRC,
LVS, the grid, placement, power, crossings, the bench, coverage and mutants among them, leaves
timing, clock slew, electrical limits and IR drop open, each listed in `signoff/pending`, and
fails on one M3 corner spacing in the routing and on the partition's GDS, streamed again in
that run's build folder, which no partition run had yet judged; the partition's whole run on
that GDS then passed, and the top's `levels` check with it.
The merge's round-robin pointer now moves from registers a cycle later, and a stage after
repair gives the failing paths SLVT cells (16.1% of the top's cells): setup at SS went from
-326.0 ps over 2,890 endpoints (top-cts-5) to -408.8 ps over 1,306, the worst now on two
synchronizer inputs that the shift stage's hold repair delayed. The trunk misses its targets
by far on this outline.

## Targets and results

Each figure names the run in `runs/` that made it. Timing is at SS with 5% derate and the
clock uncertainty. The SRAMs have typical-only views, so figures at the top that rest on
them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps | partition WNS +25.9 ps routed; top -408.8 ps routed (1,306 endpoints in mode func at SS, sign-off; the merge about -95 ps) | port-rt-5, top-vt-1 |
| pclk period | 1000 ps | partition WNS +179.9 ps routed; top +327.9 ps routed | port-rt-5, top-vt-1 |
| mem_clk period | 1000 ps | top WNS -170.5 ps routed, `axi_wready` into the crossing SRAMs' read enables (estimate) | top-vt-1 |
| hold at FF | 0 | partition +10.0 ps in mode func, +4.7 ps in mode shift, routed; top -33.5 ps in mode func (55 endpoints, `cfg_in_data`) and -57.1 ps in mode shift (43 endpoints, synchronizer inputs) | port-rt-5, top-vt-1 |
| partition cells | about 24,000 (locked plan 48,000) | 36,547 without buffers and ties | port-rt-5 |
| top's own cells | about 15,000 (locked plan 30,000, limit 45,000) | 42,876 without buffers and ties at synthesis | top-pl-9 |
| partition utilization | 58% | 57.6% routed | port-rt-5 |
| channels between partitions | at most 10 um | 8.208 um | top-pl-9 |
| partition clock trees | core_clk skew 80 ps in a partition; pclk insertion 350 ps, skew 80 ps | core_clk 191.8 ps mean, skew 15.9 ps; pclk 131.2 ps mean, skew 17.2 ps | port-rt-5 |
| gate output arrival | 230 to 270 ps | 461.1 to 683.0 ps routed (open) | top-vt-1 |
| core_clk insertion, block skew | 590 ps, 100 ps | 975.0 ps, 202.1 ps routed (open) | top-vt-1 |
| lookup round trip | at most 6 core cycles | 6 on every port | `make lookup-round-trip` |
| SLVT share | at most 35% | 0.0% in the partition, 16.1% at the top, 2.9% over the block, routed | port-rt-5, top-vt-1 |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.28%; top 11.1% on VSS at the crossing SRAMs, fed at the bumps (estimate, open) | port-rt-5, top-eco-1 |
| DRC and LVS | clean | both levels clean; top routed with 0 router violations | port-rt-5, top-vt-1 |
| scan chains | at most 300 flops | partition 32 chains of 238 to 274; top 40 chains of 252 to 294; all 296 shift through the routed top in simulation (final netlists) | port-rt-5, top-pl-9, top-vt-1 |
| pcs_beats_lost | 0 | 0 | bench run workload |
| axi_w_beat_pct | at least 99 | 100 | bench run workload |
| coverage | 90% of lines and branches | top 98.6% and 96.8%, partition 99.4% and 97.8% | `signoff run --only coverage`, port-rt-5 |

The bench passes all twelve runs at both levels. The mutant checks pass: the partition's
catches 28 of 30 (17 of 20 in control logic, port-rt-5), the top's 26 of 30 (14 of 20, exactly
at the bar of 70%), in the CI steps `ci-bench-port` and `ci-bench-top`. The project's own checks
(`make checks`, `make target-checks`) are described in `doc/verification.rst`, and
`make signoff` runs both levels to their hand-off, the sign-off command on each, the trunk
report and those checks.

## What is open

Every miss of the top's whole sign-off run stands in `signoff/pending` with its figure and cause,
and the own checks' misses under keys without a colon (`doc/verification.rst`,
`runs/top-vt-1.rst`, `runs/top-eco-1.rst`).

- Setup at the top, routed (top-vt-1): -408.8 ps at SS over 1,306 endpoints. The worst are the
  synchronizer inputs `u_port0/link_active` and `u_port1/link_active` into `u_link_sync`: in mode
  shift the core_clk trunk reaches them about 930 ps after `scan_clk` and the pclk trees about
  250 ps, so the shift stage's hold repair put nine delay cells on them, which break their
  data-only bound of 889 ps in mode func. Then `cfg_out_ready` into the configuration output
  registers (-272.8 ps, behind a hold delay cell), `axi_wready` into the crossing SRAMs' read
  enables on `mem_clk` (-170.5 ps, the SRAMs' clock pins reached before the registers'), and
  the long hops from the spine ports across the die; the merge's own worst is about -95 ps.
- Hold: 55 endpoints in mode func at FF (`cfg_in_data` into the decoder, -33.5 ps) and 43 in
  mode shift at FF (the synchronizer inputs, -57.1 ps).
- The trunk targets: gate outputs 461.1 to 683.0 ps against 230 to 270, insertion 975.0 ps
  against 590 and block skew 202.1 ps against 100; `mem_clk` insertion 369.6 ps against 350 and
  skew 146.8 ps against 80. The farthest partition gate stands about 830 um of trunk from the
  west-edge root, because the routed partition is 92.88 um wide where the plan had 66, and every
  tree is held back to the latest leaf. The outline cannot meet these targets as planned.
- Electrical limits: 268 ports meet logic with no buffer, and the merge gate's tree root sees
  358.7 ps of slew against 320 ps. `scan_mode` is now repaired.
- Static IR drop at the top reads about 11% at the crossing SRAMs with the bumps of the plan as
  sources; the loss points to the grid over the crossing SRAM columns.
- Routing: one M3 corner spacing between two nets of the routed top (77.427, 254.244 um), which
  the detailed router's own check did not report.
- The ECO stage for the routed top is not in the chain: its detailed route did not complete
  (top-eco-1).
- Flat timing in mode shift misses hold by up to 444.9 ps at SS on 817 endpoints, the worst from
  each partition's pclk FIFO storage into its core_clk read registers' D pins, which a scan flop
  does not select while shifting (`flat-timing.ltc_top`).
- Under bursts from several ports the merge drops some records below the memory's rate
  (0.4 to 0.6% in the resync run at about 1.9 records/ns); a third FIFO entry a port would
  cost about 3,000 to 4,000 cells (`doc/spec.rst`).

## RTL freeze

The RTL is frozen as of run top-cts-5, the first pass of both levels to GDS and a whole
sign-off run. Later RTL changes need a reason from a report, a review or a failing test. One
has been made since: the merge's round-robin pointer moves from registers one cycle after the
cycle that decides it, because the setup report of top-cts-5 had the pointer's update as the
top's worst path (257 ps short with ideal clocks); run top-vt-1 is the first on it.
Two more followed. Each port's FIFO in the merge holds three records instead of two, because
the merge must drop nothing inside the specification's envelope, and the bench's resync run
lost 0.4 to 0.6% of its records at about 1.9 records/ns with the capture buffer's room flag
high (57 drops in its peak part, 4 after). The configuration decoder takes `BURST_COUNT` and
`BRESP_ERRORS` only when two synchronized samples agree, because a ring restart or a mem reset
clears them in one step and a read could return a mix of old and new bits (the decoder's unit
bench showed such a read). Run top-cts-6 is the first on both.
The die outline, from the routed partitions at 57.6% utilization, is the L of `doc/floorplan.rst`: a bounding box of 813.456 by 432 um with
the northeast part from x 271.296 um and y 216 um notched out, 234,306.43 um2 of L. Sign-off's
`die_area_um2` reads the bounding box, 351,413 um2 (351,412.99 = 813.456 x 432), and a goal on
it holds that figure.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off,
and only `SIGNOFF PASS` is signed off. It also uses Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13 and KLayout with the ASAP7 platform under `$FLOW_HOME`,
and `rumur` (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench and mutants at both levels, the merge's unit bench, the partition through global placement, the floorplan check and the early sign-off runs |
| `make place` | both levels from RTL through detailed placement |
| `make ltc_port-handoff` | the partition to GDS and its hand-off views |
| `make scan-shift`, `make reset-xprop` | the own scan shift and four-state reset simulations |
| `make target-checks` | the own checks of flat timing, clock trees, utilization and channels, SLVT share and the lookup round trip |
| `make ltc_top-handoff`, `make ltc_top-trunk` | the top's trunk, trees, routing and GDS, and the trunk and enable report |
| `make ltc_top-eco` | the ECO stage on the routed top |
| `make handoff` | both levels to GDS with their hand-off views, the trunk report and the flat clock arrivals, collected in `build/handoff` with a manifest (`HANDOFF_RUN=NAME`); `make handoff-collect HANDOFF_FROM=FOLDER` only copies |
| `make ltc_top-bump-sources` | copies the power stage's bump feed points into `signoff/ltc_top.toml` |
| `make signoff` | both levels to their hand-off, `signoff run` on each, the trunk report and the own checks |
| `make model` | the Murphi models of the replay rules |

A stage reruns only when the content of its inputs changes, never because of a file's date.
`ADOPT=1` takes a build folder made before these content stamps as it stands.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`),
the floorplan (`floorplan.rst`), verification (`verification.rst`), the models (`models.rst`),
the review table (`design_review.rst`) and the integration notes (`integration.rst`).
