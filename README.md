# Lyndhurst-LTC

Lyndhurst-LTC is the link-layer trace compressor of a PCIe Gen5 protocol analyzer. It taps
four x4 links in both directions (eight capture ports), realigns each port's PCS beats into
TLPs and DLLPs, tracks the data link layer sequence numbers, folds a replayed TLP into one
128-bit back-reference record, and writes the merged records to capture memory over a
512-bit AXI4 port. It is hardened on ASAP7 at a 1.125 GHz core clock in two levels: the
partition `ltc_port`, placed eight times, and the top `ltc_top` with 24 SRAMs.

![routed ltc_port](runs/ltc_port_routed.png)

The design is not signed off. The partition is routed to GDS and meets timing, and the top is
placed but misses `core_clk` by 448 ps on the hop from the spine to the merge.

## Targets and results

Each figure names the run in `runs/` that made it. Timing is at SS with 5% derate and the
clock uncertainty. The SRAMs have typical-only views, so figures at the top that rest on
them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period | 889 ps | partition WNS +19.7 ps routed (+49.1 ps placed on the current RTL); top WNS -448.0 ps at global placement | port-rt-1, port-pl-3, top-gpl-2 |
| pclk period | 1000 ps | partition WNS +179.2 ps routed | port-rt-1 |
| mem_clk period | 1000 ps | top WNS -40.3 ps at global placement (estimate) | top-gpl-2 |
| hold at FF | 0 | partition +6.5 ps routed | port-rt-1 |
| partition cells | about 24,000 (locked plan 48,000) | 36,634 without buffers and ties | port-pl-3 |
| top's own cells | about 15,000 (locked plan 30,000, limit 45,000) | 39,426 without buffers and ties | top-gpl-2 |
| partition utilization | 58% | 56.5% routed | port-rt-1 |
| partition clock trees | core_clk skew 80 ps in a partition; pclk insertion 350 ps, skew 80 ps | core_clk 199.4 ps insertion, skew 18.5 ps; pclk 139.1 ps, skew 12.2 ps | port-rt-1 |
| gate output arrival, insertion, block skew | 230 to 270 ps, 590 ps, 100 ps | not measured: the top's trunk is not built yet | |
| SLVT share | at most 35% | partition 0.0% (2 cells) | port-rt-1 |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.23% | port-rt-1 |
| DRC and LVS | clean | partition clean | port-rt-1 |
| scan chains | at most 300 flops | partition 32 chains of 238 to 274; top 40 chains of 237 to 287 | port-pl-3, top-gpl-2 |
| pcs_beats_lost | 0 | 0 | bench run workload |
| axi_w_beat_pct | at least 99 | 100 | bench run workload |

The bench passes all twelve runs at both levels. The mutant check passes at the top, where
it notes 10 survivors, and misses at the partition with 22 of 30 mutants caught against 85%
(listed in `signoff/pending`); each survivor still needs a sharper bench check. The project's own checks (`make scan-shift`,
`make reset-xprop`) pass at the partition. At the top the reset check passes, and the scan
shift has not yet run on a top placed with the 32-chain partition (listed in
`signoff/pending`).

## What is open

- Top timing: the merge plans its lanes from the spine's second record stage in the same
  cycle, and the placer spread that stage and the lane logic along the hop from the eastern
  ports (top-gpl-2). The fix is a planning register held beside the merge, or a plan made a
  cycle ahead from the first stage.
- The merge's run-based round robin and its count of dropped port markers (review findings C1
  and C3) landed after top-gpl-2 was synthesized; they add about 2,700 cells. Under all-port
  overload the merge unit bench measures 12% of written lanes as loss markers (47.5% before).
- The top's core_clk trunk, its trees, routing and GDS, and a whole `signoff run` at either
  level have not been made. The partition's single sign-off groups (timing, layout, decks)
  pass on port-rt-1 except 12 slew pins at FF, which the global route stage now repairs.
- port-rt-1 routed the partition's RTL before the block clear and the watermark re-check.
- Coverage has not been measured.
- The merge unit bench fails its discard test at seeds 2, 7, 15 and 17 (a back-reference kept
  whose target equals the watermark); the fault was there before this landing's merge changes
  and is not yet fixed.
- The top bench compares `MERGE_DROPS<i>` with the sum of the merge's marker counts, which a
  dropped port marker now makes larger; no run has met that case yet.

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
| `make model` | the Murphi models of the replay rules |

The documents are in `doc/`: the specification (`spec.rst`), the interface (`interface.rst`),
the floorplan (`floorplan.rst`), verification (`verification.rst`), the models (`models.rst`),
the review table (`design_review.rst`) and the integration notes (`integration.rst`).
