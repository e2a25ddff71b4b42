# Lyndhurst-LTC

Lyndhurst-LTC is the link-layer trace compressor of a PCIe Gen5 protocol analyzer. It taps
four x4 links in both directions (eight capture ports), realigns each port's PCS beats into
TLPs and DLLPs, tracks the data link layer sequence numbers, folds a replayed TLP into one
128-bit back-reference record, and writes the merged records to capture memory over a
512-bit AXI4 port. It is hardened on ASAP7 at a 1.125 GHz core clock in two levels: the
partition `ltc_port`, placed eight times, and the top `ltc_top` with 24 SRAMs.

![routed ltc_top](runs/ltc_top_routed.png)

The design is not signed off. The partition is routed to GDS with no router violation, and its
whole sign-off run gives `SIGNOFF PASS` (port-rt-8). Runs before port-rt-8 and top-rt-6 were made
on an earlier RTL (see the freeze section).

The top on the current RTL (top-rt-6, pictured: routed after its ECO, wires only) is laid out to
GDS: the ECO's SLVT swap, sizing and hold repair, every signal net routed again, and a keep-out
strip along the notch's west edge for the one net that the router had run against it, so the
route ends with 0 violations. Its whole sign-off run (`runs/top-rt-6.rst`) gives
`SIGNOFF FAIL` (21 checks pass, 5 fail, 3 open): 19 checks pass (the bench, coverage, mutants,
equivalence, crossings, gate-level simulation, placement, the grid, power, macros and the
constraint checks among them), antenna, rebuilt and frozen have nothing to judge, and the static
drop meets its limits (1.35% on VDD, 1.04% on VSS; the run failed `ir` only on its pending row,
which had nothing left to hold and is removed), and goals passes. The misses:

- lvs: 2 shorts. The top was laid out against the partition's early abstract, whose
  obstructions covered only the partition's rows, and its grid's M5 straps and one signal wire
  stand over the partition's own pin wires west of its rows.
- drc: M9 straps of 8 um against the kit's 2 um (M9.W.5), 7 V7 cuts outside their M7 at an SRAM
  grid's edge (V7.AUX.1), and one M6 piece 64 nm tall (M6.W.3).
- slack: setup in mode func at SS -281.3 ps (805 of 30,941 endpoints, 50.35 ns in all), at TT
  -23.5 ps on one: the core reset synchronizer into the spines' synchronously reset registers,
  through an HB4xp67 that the ECO's shift step put at the root of the reset tree and a BUFx2 of
  its func step's hold repair. Hold passes in both modes at every corner.
- electrical: slew at SS on 3 data pins up to 376.2 ps against 320 ps (`place74253/A`).
- routing: 367 markers at the notch's west edge (M4 spacing and shorts, M2 shorts) between the
  AXI W nets' pin wires and the ECO's keep-out strip on M2 and M4, which was laid over wires
  already routed there; the router's own check after its notch round did not report them.
- levels: no run of the partition's own had judged the partition GDS in this build folder
  (port-rt-8 ran in another).
- clocks: clock pin slew at TT up to 216.7 ps against 60 ps on 31 of 13,190 pins, and core_clk
  port register skew 71.1 ps at SS against 44.45 ps (26 of 139 registers).

The scan step also stitched the top's 13,039 scan flops into its 40 ports with chains of up to
332 flops, against 300; top-rt-7's scan step stitches them into 48 chains of 252 to 273.

The next layout, top-rt-7 (`runs/top-rt-7.rst`), differs from top-rt-6 in its flow: the
partition's abstract obstructs every routing layer over its whole outline (a trial grid on it
puts no rail shape over a partition), the top has 48 scan chains, M9 runs in 1.5 um straps, one
of each rail every 5 um, the power stage removes grid vias with a cut outside their metal, the
trunk wires take three times the minimum width on M6 and M7, the tree stage moves the AXI W pins
to M6 and lays the notch edge's M2 and M4 strip before any route, the ECO's shift steps put
each delay cell at its endpoint's own pin, and its func step puts a hold cell that the
endpoint's own setup slack bars at a pin of the hold path that keeps the setup reserve. Its
global route ends with no overflow; its detailed route stage ends with 4 router violations (M2
shorts of two AXI W nets with the notch strip) and reads -227.3 ps on core_clk and -129.3 ps on
mem_clk at SS on its own extraction, with hold -40.7 ps at FF before the ECO. The ECO puts
17.2% of the top's cells in SLVT, sizes cells on the failing paths and adds 22 hold cells; its
whole route of every signal net ends with 2 M2 shorts of one AXI W net with the notch strip,
which neither its notch round nor a second round with M3 obstructed beside the strip cleared:
that net's global route guide runs 76 um along the edge's own gcell column. Its final stage,
GDS and sign-off have not run. The partition's own sign-off run in its build folder gives
`SIGNOFF PASS` on port-rt-8's layout. Setup at the top has never met. The tree stage locks each
enable inverter's input net and moves its other load (the next scan input) behind a buffer of
its own.

Each part of the closure, as built and judged so far:

- The northwest region's SRAM columns stand 32.4 um above the spine, with each window's read
  data registers held beside its banks and window column 3 facing east. The placed top had
  overflowed in global route over the lowest SRAMs, where only M6 runs east-west (26,811
  without congestion rounds, top-cts-7); the new floorplan's global route ends with no overflow
  (top-fp-1, top-grt-5, top-rt-6).
- The core_clk trunk ends 490 um from the root, with the far partitions' gates at its east end
  driving gated lines, and each port's spine registers on a free line beside its partition's
  (floorplan notes). Routed (top-rt-6), the gate outputs read 291.5 to 363.6 ps, the partition
  pins 437.3 to 487.5 ps and the insertion 811.6 ps at SS, against 461 to 683 ps and 975 ps on
  the old floorplan; the targets are still missed.
- The capture buffer's discard flag does not head the merge's lane planning: the merge
  registers its discard terms from the flag's next state, proved equal cycle for cycle, and
  the merge's setup classes pass after the SLVT stage (top-cts-8).
- Mode shift drops the hold check of the crossings between functional domains, with a
  four-state scan shift run as its proof, and the shift stage delays no crossing.
- The power grid reads 1.35% of static drop on VDD and 1.04% on VSS in top-rt-6's sign-off
  run (estimate: typical SRAM views), against 10.0% and 11.18% on the old grid; its M9 straps
  are now narrowed for DRC, which no drop analysis has seen yet.
- The ECO stage on the routed top routes every signal net again from its guides after its
  edits, which ended clean on top-rt-3 and, with the notch strip, on top-rt-6; top-rt-3's
  incremental route had left 5,960 violations in the merge (top-eco-2, top-rt-3, top-rt-6).
- The merge holds three records a port, and every bench run inside the specification's
  envelope reads 0 records lost.

## Targets and results

Each figure names the run in `runs/` that made it. Timing is at SS with 5% derate and the
clock uncertainty. The SRAMs have typical-only views, so figures at the top that rest on
them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps | partition WNS +25.6 ps routed (sign-off); top -281.3 ps in mode func at SS (805 of 30,941 endpoints, 50.35 ns in all) and -23.5 ps at TT (1), the core reset synchronizer into the spines' reset registers behind the ECO's hold cells, in top-rt-6's sign-off run; the same figure in flat timing across both levels | port-rt-8, top-rt-6 |
| pclk period | 1000 ps | partition WNS +137.3 ps routed; top +253.7 ps on the final stage's extraction, +28.4 ps in flat timing across both levels | port-rt-8, top-rt-6 |
| mem_clk period | 1000 ps | top -10.5 ps on the final stage's extraction and -9.0 ps in flat timing, `axi_wready` into one of the AXI writer's W data registers (estimate) | top-rt-6 |
| hold at FF | 0 | partition +2.6 ps in mode func, +7.2 ps in mode shift, routed; top met in both modes at SS, TT and FF in top-rt-6's sign-off run (+3.0 ps in mode func at FF on the final stage's extraction), and in flat timing across both levels | port-rt-8, top-rt-6 |
| partition cells | about 24,000 (locked plan 48,000) | 36,839 without buffers and ties | port-rt-8 |
| top's own cells | about 15,000 (locked plan 36,000, limit 54,000) | 49,176 without buffers and ties at synthesis (54,704 with them); 54,745 with the registered discard terms | top-cts-6, top-cts-8 |
| partition utilization | 58% | 57.9% routed | port-rt-8 |
| channels between partitions | at most 10 um | 8.208 um | top-pl-9 |
| partition clock trees | core_clk skew 80 ps in a partition; pclk insertion 350 ps, skew 80 ps | core_clk 196.7 ps mean, skew 22.2 ps; pclk 136.6 ps mean, skew 15.9 ps, at SS | port-rt-8 |
| gate output arrival | 230 to 270 ps | 291.5 to 363.6 ps (mean at SS) routed (open) | top-rt-6 |
| partition pin arrival | plan 330 to 345 ps | 437.3 to 487.5 ps (mean at SS) routed (open) | top-rt-6 |
| core_clk insertion, block skew | 590 ps, 100 ps | 811.6 ps, 152.9 ps routed (open) | top-rt-6 |
| lookup round trip | at most 6 core cycles | 6 on every port | `make lookup-round-trip` |
| SLVT share | at most 35% | 0.0% in the partition, 13.2% at the top, 2.6% over the block, routed; top-rt-7's ECO: 17.2% at the top | port-rt-8, top-rt-6, top-rt-7 |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.27%; top 1.35% on VDD and 1.04% on VSS routed, sign-off (estimate), on the grid before its M9 straps were narrowed | port-rt-8, top-rt-6 |
| DRC and LVS | clean | partition clean; top-rt-6 routed with 0 router violations, and sign-off's LVS finds 2 shorts (the partition's early abstract) and its DRC 3 rules broken (M9.W.5, V7.AUX.1, M6.W.3) (open) | port-rt-8, top-rt-6 |
| scan chains | at most 300 flops | partition 32 chains of 238 to 276; top-rt-7's 48 own chains (45 core_clk, 3 mem_clk) hold 252 to 273 as stitched at global placement, not yet shifted in simulation on a routed netlist; top-rt-6's 40 chains held up to 332 (open until top-rt-7 is routed) | port-rt-8, top-rt-7, top-rt-6 |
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
figure and cause, and the own checks' misses under keys without a colon (`doc/verification.rst`,
`runs/top-rt-6.rst`).

- No top has been signed off. top-rt-6 misses setup by 281.3 ps at SS, and its LVS and DRC
  fail (above). Its ECO's estimate had read -150.9 ps with the merge's entry loads the worst;
  after the whole reroute the reset tree leads, behind the hold cells that the ECO's func and
  shift steps put on shared nets of the reset synchronizer's output. The ECO's shift steps now
  put each delay cell at its endpoint's pin (top-rt-7: 10 cells at FF, hold +10.0 ps in mode
  shift on the ECO's estimate, not yet timed on routed wires); the func step's repair still
  buffers where one cell serves most endpoints, under its setup reserve on the estimate.
  top-rt-3, on an earlier RTL, read -113.6 ps, the `cfg_in_data` inputs behind the stages' hold
  cells the worst.
- The next layout (top-rt-7) is laid out through its ECO's route (above); once the notch
  shorts are cleared (a global route of that net with the edge's gcell column closed to it is
  the next attempt), its final stage, GDS, hand-off views and both sign-off runs follow. On its detailed route's extraction the
  worst setup paths run from the merge's drop numbers into port 7's spine registers (-227.3 ps)
  and from port 1's spine into the merge's entry loads (-225.1 ps); at global route the
  merge's registers were clocked 248 ps after port 7's spine at SS, and the data crossed the
  die through repeaters of 58 to 117 ps each (`runs/top-rt-7.rst`). On top-rt-6's final database, without the paths through its ECO's
  shift-step hold cell, the spines into the merge's entry loads lead at about -150 ps, with
  clock arrivals of merge and spine registers 100 to 230 ps apart (`runs/top-rt-6.rst`).
- The configuration inputs: their budget counts from the registers' mean clock arrival with
  no minimum delay outside, and against the 5% derates on about 440 ps of clock at FF the
  registers that placement put within 80 um of their pins missed hold by up to 42 ps. The tree
  stage now moves each input's register to 180 um from its pin, and the wire meets its hold:
  on top-rt-5, after the trees, every `cfg_in_data` input reads +27.5 to +51.3 ps of hold at
  FF and +61 to +93 ps of setup at SS with no delay cell, and none gets one through its
  detailed route. top-rt-5's detailed route ends with 0 violations and reads -209.4 ps of setup at SS
  (window read data into ports 6 and 7) and -34.2 ps of hold at FF on its own extraction, no
  configuration input among the stage's reported worst paths. It was not taken further: top-rt-6,
  on the current RTL, follows it, and its detailed route reads -210.5 ps and -11.8 ps there,
  again with no configuration input among the worst.
- Names: the port buffers and nets named after bus ports kept their brackets unescaped in the
  middle of the name, so sign-off's timer found no parasitics for them (at least 414 nets, the
  configuration inputs' among them, timed without wires); the tree stage and the ECO now
  rename them (2,841 names on top-rt-3).
- The router's checker flags three end-of-line keep-out markers on a 92 nm M6 jog of one net
  1.3 um west of the notch's edge on top-rt-3, which three reroutes of the net brought back;
  sign-off's routing check passes that layout with them, so the ECO reports them and goes on.
- The SLVT stage's pass on the global route's estimate (top-rt-4) is not adopted: at global
  route it read -388.3 ps on core_clk and -169.6 ps on mem_clk against top-rt-3's -192.8 and
  -21.0 ps; its estimate read one merge-to-spine path 250 ps worse than top-rt-3's sign-off.
  It is off (`vt_route_pass` 0).
- The DRT-1231 retry of the ECO route works (five stops on top-rt-2 and top-rt-3, each mended
  by one net's reroute). The enable chains' inverters are dont_touch from the tree stage on (the
  cause of top-grt-5's DPL-0033), and a routing keep-out along the notch's west edge stands from
  the tree stage on; top-rt-3 is the first layout routed with both.
- The global route now keeps every net of the wide rule on it; the 200-track reading on one
  line net of top-cts-4 and top-cts-6 did not come back once congestion rounds ran, and its
  cause was not found.
- The trunk targets: a trunk stretch costs about 46 ps per 100 um at SS on the routed
  extraction of top-grt-5 as on the placement estimate, against the plan's 28 ps, so with
  about 495 um from the root to the farthest gate the gate outputs (309.8 to 368.8 ps routed),
  the partition pins (444.7 to 477.2 ps) and the insertion (800.8 ps) miss, and the block skew
  (148.1 ps) comes from the free taps' own trees. A third attempt, the root in the spine's middle
  under pins on the notch's south edge (top-cts-9), made every figure later (insertion 864.8 ps
  at the trees), because the region branch's buffer levels outweigh the gated lines it removed;
  it stays on its branch. The merge's tree, about 330 ps below its gate, sets the latest leaf.
- `mem_clk` insertion 482.8 ps and skew 94.9 ps at SS, routed (top-rt-6, flat clock trees),
  against 350 and 80 ps: the AXI writer's registers are placed across the northwest region, up
  to 220 um from the root at the notch.
- Setup classes after the SLVT stage (top-grt-5, placement estimates): `axi_wready` into the
  AXI writer's W registers, and `cfg_out_ready` into the configuration outputs (-17.3 ps in
  top-cts-8). On the global route's estimate the merge's lane selects into the crossing SRAMs'
  write data lead. The routed top-vt-1 also missed on the long hops from the spine ports.
- Hold passes in both modes at SS, TT and FF on top-rt-6, in sign-off and in flat timing across
  both levels; the hold cells cost setup where they sit on shared nets (above).
- DRC on top-rt-6: M9.W.5 on the 8 um M9 straps; V7.AUX.1 on a one-row V7 array that pdngen
  laid where an SRAM grid's M7 strap ends 22 nm inside a core M8 strap, its cuts 10 nm past the
  M8; M6.W.3 on the end of a trunk wire at twice the minimum width, which the deck bars on M6
  and M7. The flow now lays 1.5 um M9 straps, removes grid vias with a cut outside their metal
  (6 on the grid), and gives the trunk rule three times the width; no layout has run through
  sign-off's DRC with them yet.
- The merge's envelope adds a bound of four records in any core_clk cycle to the 4N + B form,
  so the resync run, whose bursts reach 13 records a cycle, is outside it and still loses 4
  records at about 1.9 records/ns; a four-entry ring loses none there but puts the top's cells
  over the limit. B = 160 is exercised only by the merge's unit bench, since no top run can
  offer more than 4N while staying at four records a cycle.
- Slew over 320 ps on 3 data pins at SS (376.2 ps) after the ECO on top-rt-6, repair buffers of
  the routed top.
- The top's IR analysis gives the partitions no current, and sign-off counts a partition's own
  power only when the `levels` check passes.
- The Liberty views are not byte-reproducible: two sessions on one database wrote the same
  lines in another order.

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
