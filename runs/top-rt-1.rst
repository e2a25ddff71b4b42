top-rt-1: the raised columns routed (variant B of top-fp-1)
===========================================================

Variant B of top-fp-1 on commit b554502 (columns 32.4 um above the spine, window read data
registers free, window column 3 facing west), RTL of top-cts-7, partition of port-rt-6.
``make ltc_top-handoff THREADS=7`` beside other runs: trees 1,093 s, repair 2,147 s, SLVT 360 s,
shift 147 s, global route 3,334 s (no overflow after 12 congestion rounds; the rest is the
hold repair on the routed estimate, 1,353 endpoints), detailed route 5,970 s.

The detailed router ended its 64 rounds with 2 violations (53,491 after its first round,
12,581 after the third), both Metal Spacing against the outline on the
notch's west edge, at x 271.24 to 271.30 um and y 232.0 (M2, ``net53826``) and 245.2 um (M4,
``net65416``), below the W pins: a scan and a repeater net running up the edge between the spine
and the crossing channel. top-vt-1 had converged in 5 rounds from 29,940. The routed picture
(``runs/ltc_top_routed.png``) is drawn from this stage's DEF, wires only.

Timing on the extracted route:

==================  ======================  ======================
check               core_clk                mem_clk
==================  ======================  ======================
setup at SS         -367.2 ps (704)         -112.5 ps (442)
hold at SS          -54.6 ps (21)           +27.4 ps
hold at FF          -61.9 ps (270)          +5.9 ps
==================  ======================  ======================

The worst setup paths are the long hops to port 7's spine registers: the merge's drop number
into ``u_spine7.rec_drop_number`` (-367.2 ps) and a window read data register into
``u_spine7.win_read_data`` (-272.6 ps), then the merge's lane selects into the crossing SRAMs'
write data (-220.4 ps) and ``axi_wready`` into the W registers (-112.5 ps). Each tree here
was padded to the late window 6 tree (insertion 1,161 ps at SS on the placement estimate),
which top-grt-5 removes.

The ECO stage's timing steps on this route: 3,349 cells to SLVT (14.5% of cells) took setup
from -367.2 to -217.7 ps, and 859 delay cells took hold in mode func from -61.9 to -14.3 ps (2
endpoints left, ``u_window6.select_q[0]`` and ``u_cfg_decoder.in_data_q[22]``, whose setup
reserve the stage keeps); mode shift then met hold (+10.0 ps). Its incremental route of
1,715 nets stopped 15 minutes in, at 70% of its first round, with DRT-1231: the scan enable pin
of ``u_spine6.bank_write_index[1]``, on a net that no edit touched, had no access point left.
The stage then had no retry for that error, so this layout has no final stage, hand-off views
or sign-off run. The retry now in the stage (the net at the pin loses its wires and the route
starts again) was then run on these edits alone (``ECO_STEP=route``): the first route stopped
at the same pin, the retry took the wires of ``net68399`` (the scan enable branch on that pin)
and started again, and the second route passed the point of the first stop and ended its first
round with 11,563 violations. It was then killed for memory (16 GB) beside another detailed
route, in its second round, so the retry is not yet seen to finish.
