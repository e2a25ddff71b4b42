# Lyndhurst-LTC

Lyndhurst-LTC is the link-layer trace compressor of a PCIe Gen5 protocol analyzer. It taps
four x4 links in both directions (eight capture ports), realigns each port's PCS beats into
TLPs and DLLPs, tracks the data link layer sequence numbers, folds a replayed TLP into one
128-bit back-reference record, and writes the merged records to capture memory over a
512-bit AXI4 port. It is hardened on ASAP7 at a 1.125 GHz core clock in two levels: the
partition `ltc_port`, placed eight times, and the top `ltc_top` with 24 SRAMs.

![routed ltc_top](runs/ltc_top_routed.png)

The picture is top-rt-9 after its ECO (final stage), wires only, with the partitions drawn from their abstract.

## Status

The design is not signed off.

- The partition is routed to GDS with no router violation, and its whole sign-off run gives
  `SIGNOFF PASS` (port-rt-8, on the current RTL). Made again from synthesis in top-rt-9's build
  folder, it repeats port-rt-8's figures, and its sign-off run there passes too.
- The last top layout that reached GDS and a sign-off run is top-rt-6: RTL at commit 9f52af2,
  sign-off run at commit 5215e98 (`runs/top-rt-6.rst`). Its GDS fails LVS (2 shorts, VDD to
  VSS among them) and DRC (M9.W.5, V7.AUX.1, M6.W.3), so it does not realize the current RTL,
  and the RTL changes listed under the RTL freeze are not yet laid out in a top that has passed
  DRC.
- The current top layout, top-rt-9 (`runs/top-rt-9.rst`), is of the current RTL and flow,
  made from synthesis at commit e6f93b1 in a new build folder (top-rt-8's database, of the same
  RTL and flow, is gone and no sign-off run judged it). Its detailed route and its ECO's whole
  route end with 0 router and 0 antenna violations, and its GDS and hand-off views are written.
  Sign-off's `lvs` check on its GDS (`--only lvs`) finds no short and no open, and the project's
  scan shift passes all 304 chains of the routed top. On the final stage's extraction setup
  reads -180.1 ps on core_clk (476 endpoints) and -35.4 ps on mem_clk (11) at SS, and hold
  -2.9 ps at FF on one endpoint; flat timing across both levels reads -180.1 ps of setup and
  -41.8 ps of hold at SS (What is open). Its whole sign-off run, so its DRC, has not run yet.

top-rt-6's sign-off run gives `SIGNOFF FAIL` (21 checks pass, 5 fail, 3 open). Its misses,
each in `signoff/pending` with its figure and cause, but for lvs, whose row is removed since
top-rt-9's GDS passes that check:

- lvs: 2 shorts. That layout was made against the partition's early abstract, whose
  obstructions covered only the partition's rows, so grid and signal wires stand over the
  partition's own pin wires.
- drc: M9 straps of 8 um against the kit's 2 um (M9.W.5), 7 V7 cuts outside their M7 at an SRAM
  grid's edge (V7.AUX.1), and one M6 piece 64 nm tall on a trunk wire (M6.W.3).
- slack: setup in mode func at SS -281.3 ps (805 of 30,941 endpoints, 50.35 ns in all) and at TT
  -23.5 ps on one endpoint. Hold passes in both modes at every corner.
- electrical: slew at SS on 3 data pins up to 376.2 ps against 320 ps.
- routing: 367 markers at the notch's west edge, where its ECO laid the keep-out strip over
  wires already routed.
- levels: the partition's sign-off run had judged the partition GDS in another build folder.
- clocks: clock pin slew at TT up to 216.7 ps against 60 ps on 31 of 13,190 pins, and core_clk
  port register skew 71.1 ps at SS against 44.45 ps.

The flow differs from top-rt-6's in these points, none of which a sign-off run has judged yet:
the partition's abstract obstructs every routing layer over its whole outline, the top has 48
scan chains (top-rt-6's 40 held up to 332 flops), M9 runs in 1.5 um straps, the power stage
removes grid vias with a cut outside their metal, the trunk wires take three times the minimum
width on M6 and M7, the tree stage moves the AXI W pins to M6 and lays the notch edge's strip on
M2, M3 and M4 before any route, the ECO's shift steps put each delay cell at its endpoint's own
pin, and its func step puts a hold cell that the endpoint's own setup slack bars at a pin of the
hold path that keeps the setup reserve.

The closure so far rests on these parts of the design and flow:

- The northwest region's SRAM columns stand 32.4 um above the spine, with each window's read
  data registers held beside its banks and window column 3 facing east, so that the top's global
  route ends with no overflow.
- The core_clk trunk ends 490 um from the root, with the far partitions' gates at its east end
  driving gated lines, and each port's spine registers on a free line beside its partition's.
- The merge registers its discard terms from the capture buffer's next acknowledge state, proved
  equal cycle for cycle to the earlier merge, so the discard flag does not head its lane planning.
- Mode shift drops the hold check of the crossings between functional domains, with a
  four-state scan shift run as its proof, and the shift stage delays no crossing.
- The ECO stage on the routed top routes every signal net again from its guides after its edits.
- The merge holds three records a port, and every bench run inside the specification's envelope
  reads 0 records lost.

## Targets and results

Each figure names the run in `runs/` that made it. Timing is at SS with 5% derate and the
clock uncertainty. The SRAMs have typical-only views, so figures at the top that rest on
them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps | partition WNS +25.6 ps routed (sign-off); top -281.3 ps in mode func at SS (805 of 30,941 endpoints, 50.35 ns in all) and -23.5 ps at TT (1), the core reset synchronizer into the spines' reset registers behind the ECO's hold cells, in top-rt-6's sign-off run; the same figure in flat timing across both levels; top-rt-9 -180.1 ps (476 endpoints) on its final stage's extraction, not yet through sign-off | port-rt-8, top-rt-6, top-rt-9 |
| pclk period | 1000 ps | partition WNS +137.3 ps routed; top +253.7 ps on the final stage's extraction, +28.4 ps in flat timing across both levels | port-rt-8, top-rt-6 |
| mem_clk period | 1000 ps | top -10.5 ps on the final stage's extraction and -9.0 ps in flat timing, `axi_wready` into one of the AXI writer's W data registers (estimate); top-rt-9 -35.4 ps (11 endpoints, `axi_wready` into the W data registers) on its final stage's extraction (estimate) | top-rt-6, top-rt-9 |
| hold at FF | 0 | partition +2.6 ps in mode func, +7.2 ps in mode shift, routed; top met in both modes at SS, TT and FF in top-rt-6's sign-off run (+3.0 ps in mode func at FF on the final stage's extraction), and in flat timing across both levels; top-rt-9 -2.9 ps at FF on one core_clk endpoint on its final stage's extraction | port-rt-8, top-rt-6, top-rt-9 |
| partition cells | about 24,000 (locked plan 48,000) | 36,839 without buffers and ties | port-rt-8 |
| top's own cells | about 15,000 (locked plan 36,000, limit 54,000) | 49,176 without buffers and ties at synthesis (54,704 with them); 54,745 with the registered discard terms | top-cts-6, top-cts-8 |
| partition utilization | 58% | 57.9% routed | port-rt-8 |
| channels between partitions | at most 10 um | 8.208 um | top-pl-9 |
| partition clock trees | core_clk skew 80 ps in a partition; pclk insertion 350 ps, skew 80 ps | core_clk 196.7 ps mean, skew 22.2 ps; pclk 136.6 ps mean, skew 15.9 ps, at SS | port-rt-8 |
| gate output arrival | 230 to 270 ps | 290.4 to 354.8 ps (mean at SS) routed (open) | top-rt-9 |
| partition pin arrival | plan 330 to 345 ps | 433.0 to 484.8 ps (mean at SS) routed (open) | top-rt-9 |
| core_clk insertion, block skew | 590 ps, 100 ps | 799.9 ps, 145.9 ps routed (open) | top-rt-9 |
| lookup round trip | at most 6 core cycles | 6 on every port | `make lookup-round-trip` |
| SLVT share | at most 35% | 0.0% in the partition, 13.2% at the top, 2.6% over the block, routed; top-rt-9 after its ECO: 14.1% at the top | port-rt-8, top-rt-6, top-rt-9 |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.27%; top 1.35% on VDD and 1.04% on VSS routed, sign-off (estimate), on the grid before its M9 straps were narrowed | port-rt-8, top-rt-6 |
| DRC and LVS | clean | partition clean; top-rt-9 routed with 0 router violations, and sign-off's LVS (`--only lvs`) finds no short and no open, its DRC not yet run; top-rt-6's DRC broke 3 rules (M9.W.5, V7.AUX.1, M6.W.3) (open) | port-rt-8, top-rt-9, top-rt-6 |
| scan chains | at most 300 flops | partition 32 chains of 238 to 276; top-rt-9's 48 own chains (45 core_clk, 3 mem_clk) hold 252 to 273, and `make scan-shift` on its routed netlist shifts all 304 chains of the top, the partitions' among them | port-rt-8, top-rt-9 |
| pcs_beats_lost | 0 | 0 | bench run workload |
| axi_w_beat_pct | at least 99 | 100 | bench run workload |
| records lost within rate | 0 inside the merge envelope | 0 (`registers`, `short_burst`, `three_ports`) | bench runs inside the envelope |
| coverage | 90% of lines and branches | top 98.6% and 96.9%, partition 99.4% and 97.8% | `signoff run --only coverage` at commit 017fecb; CI's bench steps run the same check |

The bench passes all twelve runs at both levels. The mutant checks pass: the partition's
catches 27 of 30 (17 of 20 in control logic), the top's 27 of 30 (15 of 20), in the CI steps
`ci-bench-port` and `ci-bench-top`. The project's own checks (`make checks`, `make target-checks`) are described in `doc/verification.rst`, and
`make signoff` runs both levels to their hand-off, the sign-off command on each, the trunk
report and those checks.

## What is open

Every miss of the top's last whole sign-off run (top-rt-6) stands in `signoff/pending` with its
figure and cause, and the own checks' misses under keys without a colon (`doc/verification.rst`).

- No top is signed off. top-rt-9's GDS, of the current RTL, passes sign-off's LVS check, and its
  DRC has not run (Status above).
- Setup at the top misses. On top-rt-9's final stage the worst path runs from port 6's spine
  (`merge_valid[0]`, clocked 92 ps after the merge's gated line) into the merge's `stale_q`
  through two repeaters of 111 and 125 ps (-180.1 ps at SS), then `cfg_out_ready` into the
  configuration output register (-151.0 ps) and, on mem_clk, `axi_wready` into the W data
  registers through a hold cell of 164 ps (-35.4 ps) (`runs/top-rt-9.rst`). On top-rt-8's final
  stage, of the same RTL and flow, the worst path ran from port 7's spine
  (`bank_write_index[5]`) into window 7's bank 1 SRAM (-111.6 ps at SS). Before its ECO, on the
  detailed route, the merge's lane selects into slice 5's crossing SRAM write data led
  (-232.0 ps), through three HB4xp67 hold cells of 117 to 138 ps each that the earlier stages'
  hold repair put on it (`runs/top-rt-8.rst`). On
  top-rt-7 the merge's registers were clocked 248 ps after port 7's spine at global route, and
  the data crossed the die through repeaters of 58 to 117 ps each (`runs/top-rt-7.rst`). The
  ECO's hold repair still buffers where one cell serves most endpoints, under its setup reserve
  on the estimate, and top-rt-6's worst paths ran through such cells on the reset
  synchronizer's output.
- The trunk targets miss: a trunk stretch costs about 46 ps per 100 um at SS against the plan's
  28 ps, so with about 495 um from the root to the farthest gate the gate outputs, the partition
  pins and the insertion are late, and the block skew comes from the free taps' own trees. The
  merge's tree, about 330 ps below its gate, sets the latest leaf. A root in the spine's middle
  (top-cts-9) made every figure later and is not used.
- `mem_clk` insertion 455.1 ps and skew 93.7 ps at SS (top-rt-9), against 350 and 80 ps: the AXI
  writer's registers are placed across the northwest region, up to 220 um from the root.
- No layout with the 1.5 um M9 straps, the grid via removal and the wider trunk rule has run
  through sign-off's DRC or IR drop analysis; top-rt-9's has passed its LVS check.
- The router's checker can flag end-of-line keep-out markers on short M6 jogs by the notch's
  edge (three on top-rt-3, which sign-off's routing check passed); the ECO reports them and goes
  on.
- The SLVT stage's pass on the global route's estimate is off (`vt_route_pass` 0): on top-rt-4 it
  read one merge-to-spine path 250 ps worse than sign-off.
- The merge's envelope adds a bound of four records in any core_clk cycle to the 4N + B form,
  so the resync run, whose bursts reach 13 records a cycle, is outside it and loses 4 records at
  about 1.9 records/ns; a four-entry ring loses none there but puts the top's cells over the
  limit. B = 160 is exercised only by the merge's unit bench, since no top run can offer more
  than 4N while staying at four records a cycle.
- The top's IR analysis gives the partitions no current, and sign-off counts a partition's own
  power only when the `levels` check passes.
- Flat timing across both levels found 4 drivers without parasitics on top-rt-6 and top-rt-9.
- Flat timing across both levels on top-rt-9 misses hold in mode func at SS by 41.8 ps on 12
  endpoints: input ports (`cfg_in_data`, `scan_in_top`) into their first registers, whose input
  delay is referred to a spine register clocked 136 ps before the capture register. The top's
  own timing on the final stage reads +19.0 ps there, and FF and mode shift are met. Setup in
  flat timing reads -180.1 ps on core_clk and -76.0 ps on mem_clk.
- A 200-track reading on one line net of top-cts-4 and top-cts-6 did not come back once the
  global route's congestion rounds ran, and its cause was not found.
- The Liberty views are not byte-reproducible: two sessions on one database wrote the same
  lines in another order.
- The top's placement does not repeat from run to run on the same RTL and flow: top-rt-8's read
  setup about 130 ps better than top-rt-7's, and top-rt-9's -152.2 ps against top-rt-8's
  -140.7 ps, while the partition repeats to the figure; the cause is not known
  (`runs/top-rt-8.rst`, `runs/top-rt-9.rst`).

## RTL freeze

The RTL is frozen as of run top-cts-5, the first pass of both levels to GDS and a whole
sign-off run. A later RTL change needs a reason from a report, a review or a failing test; the
commit message and the run records give each one's reason. The RTL now differs from the frozen
one as follows, each from the run named on:

| change | first run on it |
|---|---|
| the merge's round-robin pointer moves from registers one cycle after the cycle that decides it | top-vt-1 |
| each port's FIFO in the merge holds three records | top-cts-6 |
| the configuration decoder takes `BURST_COUNT` and `BRESP_ERRORS` only when two synchronized samples agree | top-cts-6 |
| the capture buffer gives the next state of its acknowledge, and the merge registers its discard terms from it (sequentially equivalent to the earlier merge and buffer) | top-cts-8 |
| the framer reads the STP token and starts the LCRC as the PCI Express Base Specification gives them, and calls a TLP good only with a good LCRC and no EDB after it | port-rt-8, top-rt-6 |
| the merge sets each port's drop watermark to its newest numbered arrival when a `mem_rst_n` discard starts | top-rt-6 |
| the AXI4 writer restarts the ring only on a ring register write or `mem_rst_n`, not on a core reset | top-rt-6 |

## Die outline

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
| `.ci/run` | the test command: lock, design, bench, mutants and coverage at both levels, the merge's unit bench, the partition through global placement, the floorplan check and the early sign-off runs |
| `make place` | both levels from RTL through detailed placement |
| `make ltc_port-handoff` | the partition to GDS and its hand-off views |
| `make scan-shift`, `make reset-xprop` | the own scan shift and four-state reset simulations |
| `make target-checks` | the own checks of flat timing, clock trees, utilization and channels, SLVT share and the lookup round trip |
| `make ltc_top-handoff`, `make ltc_top-trunk` | the top's trunk, trees, routing and GDS, and the trunk and enable report |
| `make ltc_top-eco` | the ECO stage on the routed top |
| `make handoff` | both levels to GDS with their hand-off views, the trunk report and the flat clock arrivals, collected in `build/handoff` with a manifest (`HANDOFF_RUN=NAME`); `make handoff-collect HANDOFF_FROM=FOLDER` only copies |
| `make ltc_top-bump-sources` | copies the power stage's bump feed points into `signoff/ltc_top.toml` |
| `make signoff` | both levels to their hand-off, `signoff run` on each, the trunk report and the own checks |
| `make route-probe PROBE_STAGE=4_place` | a global route without congestion rounds of one stage's database and its overflow map |
| `make model` | the Murphi models of the replay rules |

A stage reruns only when the content of its inputs changes, never because of a file's date.
`ADOPT=1` takes a build folder made before these content stamps as it stands.

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`),
the floorplan (`floorplan.rst`), verification (`verification.rst`), the models (`models.rst`),
the review table (`design_review.rst`) and the integration notes (`integration.rst`).
