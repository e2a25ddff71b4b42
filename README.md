# Lyndhurst-LTC

Lyndhurst-LTC is the link-layer trace compressor of a PCIe Gen5 protocol analyzer. It taps
four x4 links in both directions (eight capture ports), realigns each port's PCS beats into
TLPs and DLLPs, tracks the data link layer sequence numbers, folds a replayed TLP into one
128-bit back-reference record, and writes the merged records to capture memory over a
512-bit AXI4 port. It is hardened on ASAP7 at a 1.125 GHz core clock in two levels: the
partition `ltc_port`, placed eight times, and the top `ltc_top` with 24 SRAMs.

![routed ltc_port](runs/ltc_port_routed.png)

The design is not signed off. The partition is routed to GDS, and its whole sign-off run
fails only the `rtl` check, on register names. The top is placed and meets 889 ps there; its clock trunk is built,
but the gate outputs arrive at 615 to 691 ps against 230 to 270, and the top is not yet routed.

## Targets and results

Each figure names the run in `runs/` that made it. Timing is at SS with 5% derate and the
clock uncertainty. The SRAMs have typical-only views, so figures at the top that rest on
them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps | partition WNS +17.2 ps routed; top WNS +1.1 ps placed, -454.5 ps after the trunk and trees | port-rt-4, top-pl-6, top-cts-2 |
| pclk period | 1000 ps | partition WNS +141.8 ps routed; top +406.2 ps placed | port-rt-4, top-pl-6 |
| mem_clk period | 1000 ps | top WNS +39.5 ps placed (estimate) | top-pl-6 |
| hold at FF | 0 | partition +11.2 ps in mode func, +6.4 ps in mode shift, routed | port-rt-4 |
| partition cells | about 24,000 (locked plan 48,000) | 36,634 without buffers and ties | port-rt-4 |
| top's own cells | about 15,000 (locked plan 30,000, limit 45,000) | 43,027 without buffers and ties | top-pl-6 |
| partition utilization | 58% | 58.1% routed (open, `signoff/pending`) | port-rt-4 |
| channels between partitions | at most 10 um | 8.208 um | top-pl-6 |
| partition clock trees | core_clk skew 80 ps in a partition; pclk insertion 350 ps, skew 80 ps | core_clk 191.3 ps insertion, skew 15.8 ps; pclk 134.8 ps, skew 19.1 ps | port-rt-4 |
| gate output arrival | 230 to 270 ps | 615.1 to 691.3 ps (placement estimate) | top-cts-2 |
| core_clk insertion, block skew | 590 ps, 100 ps | 970.1 ps, 305.0 ps (placement estimate) | top-cts-2 |
| lookup round trip | at most 6 core cycles | 6 on every port | `make lookup-round-trip` |
| SLVT share | at most 35% | 0.0% at both levels | port-rt-4, top-pl-6 |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.25% | port-rt-4 |
| DRC and LVS | clean | partition clean | port-rt-4 |
| scan chains | at most 300 flops | partition 32 chains of 238 to 274; top 40 chains of 252 to 294; every chain of both levels shifts intact | port-rt-4, top-pl-6 |
| pcs_beats_lost | 0 | 0 | bench run workload |
| axi_w_beat_pct | at least 99 | 100 | bench run workload |
| coverage | 90% of lines and branches | top 98.6% and 96.8%, partition 99.4% and 97.8% | `signoff run --only coverage` |

The bench passes all twelve runs at both levels. The mutant checks pass: the partition's
catches 28 of 30 (16 of 20 in control logic), the top's 26 of 30 (14 of 20, exactly at the bar
of 70%), in the CI steps `ci-bench-port` and `ci-bench-top`. The project's own checks
(`make checks`, `make target-checks`) are described in `doc/verification.rst`.

## What is open

- The top's clock trunk (top-cts-2): each trunk stage costs about 45 ps per 100 um on the M5
  estimate, and the farthest partition gate sits 828 um of trunk from the west-edge root, so
  the gates arrive at 615 ps and later. The merge gate's tree over 3,184 sinks ends 200 ps
  after the free taps' leaves. After the trees, the scan and reset inputs of mode `func` count
  from the mean clock arrival and miss by up to 733 ps, and hold repair inserted 15,546
  buffers for the skew. The next steps are the top's clocks on M6 and M7, the merge tree
  balanced against the free taps, and those inputs timed from the clock pin.
- The top is not routed, and no whole `signoff run` has been made at the top. Global route
  of the top of top-cts-2 (on the RTL before the ring copy's last change) had not removed its
  overflow after eight extra rounds in about 80 minutes and was stopped. The partition's
  whole run (port-rt-4) passes 25 checks and fails one, `rtl`.
- At the partition, sign-off's `rtl` check pairs 808 registers wrongly: the crossing FIFO's
  storage is named as two words of 520 bits in the netlist and as eight entries of 130 in the
  RTL (listed in `signoff/pending`). `equiv` passes.
- Under bursts from several ports the merge drops some records below the memory's rate
  (0.4 to 0.6% in the resync run at about 1.9 records/ns); a third FIFO entry a port would
  cost about 3,000 to 4,000 cells (`doc/spec.rst`).
- The partition's utilization is 58.1% against 58%.
- top-pl-6 ran on the RTL before the AXI writer's ring copy lost its load enable, and with the
  func-mode scan outputs at 0 ps of output delay, where the constraints now give 10 ps
  (sign-off wants a budget above zero). The top has not been placed again since.

## Tools

The project needs the `signoff` command installed on the machine; it is the project's sign-off,
and only `SIGNOFF PASS` is signed off. It also uses Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13 and KLayout with the ASAP7 platform under `$FLOW_HOME`,
and `rumur` (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench and mutants at both levels, the partition through global placement, the floorplan check and the early sign-off runs |
| `make place` | both levels from RTL through detailed placement |
| `make ltc_port-handoff` | the partition to GDS and its hand-off views |
| `make scan-shift`, `make reset-xprop` | the own scan shift and four-state reset simulations |
| `make target-checks` | the own checks of flat timing, clock trees, utilization and channels, SLVT share and the lookup round trip |
| `make ltc_top-handoff`, `make ltc_top-trunk` | the top's trunk, trees, routing and GDS, and the trunk and enable report |
| `make model` | the Murphi models of the replay rules |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`),
the floorplan (`floorplan.rst`), verification (`verification.rst`), the models (`models.rst`),
the review table (`design_review.rst`) and the integration notes (`integration.rst`).
