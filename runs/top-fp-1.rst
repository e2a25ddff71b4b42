top-fp-1: the northwest region's floorplan judged by global route probes
========================================================================

The global route of top-cts-7 (and of top-cts-6 before it) did not converge. We ran
``make route-probe`` (one global route without congestion rounds, overflow summed in 25 um
tiles) on each variant's global placement or placement, every variant from the synthesis and
partition of top-cts-7. The overflow lay over the lowest SRAMs of window columns 2 and 3 and of
the west crossing column, where the global router had put M2 and M4 guides over the macros
(capacity 0 there) after M6, the only east-west layer over an SRAM, was full. The nets over
column 3 were its banks' read data to the mux beyond the column, and merge logic that had
spread into the window channels; over the crossing column, merge and capture buffer nets
between the merge and the channel.

=======  ================================================================  ========  =========
variant  floorplan                                                         stage     overflow
=======  ================================================================  ========  =========
base     top-cts-7: columns 4.32 um above the spine                        gpl       33,035
                                                                           place     26,811
A        columns 21.6 um above the spine, configuration pins in the        gpl       39,862
         spine, W pins from the crossing columns' foot, spine registers
         that drive partition inputs held above their pins
B        as A, columns 32.4 um above the spine                             gpl       13,295
                                                                           place     10,961
C        B, window column 3 facing east                                    gpl       13,090
D        C, west crossing column facing west                               gpl       16,163
F        B, window read data registers held beside their banks          g  pl     3  3,355
                                                                           place     26,065
G        F and C                                                           place     28,043
=======  ================================================================  ========  =========

In A the merge's input band and the merge moved up with the columns and packed against them,
and the overflow moved into the merge. B cleared the columns' foot. B went on through the
tree, repair, SLVT and shift stages, and its global route with congestion rounds ended with
no overflow after 12 rounds (9 min 51 s), the first of this layout to do so.

B's trees are late, though. Each window's read data register stood where the placer put it,
one window's about 600 um away near its port's spine registers, and the window gate's line
followed its registers' centroid: the window 6 tree reached 979 ps at SS, and the leaf balance
brought every tree to it (insertion 816.4 ps, block skew 227.5 ps on the placement estimate,
against 781.1 and 113.4 ps in top-cts-7). F holds those registers beside their banks. Its
probe is worse, and about half of its overflow lies where the layer has no capacity, around the
notch's corner, where the probe's pattern routes from the northwest region to the eastern
spine cut through the notch; the probe has no rounds to move them. F and G are judged by their
own global route with rounds, which the probe cannot replace.

Not run: E (C with a 15% density limit over the window columns and their channels) was stopped
at global placement, unjudged.
