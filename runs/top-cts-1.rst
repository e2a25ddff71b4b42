top-cts-1: first core_clk trunk on a placed top
===============================================

A trial of ``flow/ltc_top/cts.tcl`` and ``flow/ltc_top/trunk_report.tcl`` on a copy of the
placed top of top-pl-1 (not yet in the make chain). The script finds the 17 gates and their
enable registers by query, locks each register beside its gate, lays 48 BUFx16f trunk
buffers at most 120 um apart along the spine, trims the gate clock pins to within 6.4 ps of
each other with 38 BUFx4, and builds trees only on the gate outputs, six free taps and the
mem_clk root. The partition is timed with its routed hand-off view.

Figures at SS on placement parasitics, arrival taken as the mean of early and late:

=========================  ==========================================  ==========
figure                     result                                      target
=========================  ==========================================  ==========
gate outputs               614 to 618 (ports), 651 to 671 (windows),   230 to 270
                           645 (merge)
enable setup slack, SS     +36 to +670                                 met
enable hold slack, FF      +46 to +236                                 met
insertion                  1,194                                       590
skew over the block        521.5                                       100
skew within a partition    29.4                                        80
=========================  ==========================================  ==========

Each trunk stage costs 43 to 49 ps, about 45 ps per 100 um at SS on the M5 wire estimate, and
the farthest gate sits 828 um of trunk from the west-edge root. That alone puts about 500 ps on
its clock pin. The 230 to 270 ps window was derived for the plan's 596 um die, and the die is
now 813 um wide because the partition grew to 36,600 cells, so the window needs a decision in
the specification (root position, window, or a faster trunk) before the trunk is tuned. The
free and merge leaves are not yet balanced to the partition leaves.

Global placement of the same top without the routability mode needed about 450 iterations
against 4,487, and global route on its placement still overflows in the spine west of port 3
(91,732 on the current RTL at 30% adjustment), where about 2,600 wires meet a supply derived
with no margin.

Not run: repair after the tree, hold, routing.
