top-rt-5: configuration registers away from their pins, names without brackets
===============================================================================

top-rt-3's placed database (same RTL, floorplan, partition and placement; the stages up to
placement adopted from top-rt-4's build folder, which holds the same records), then the tree
stage and after at commit bc49ecc and later on branch notch-block, in its own build folder,
``make THREADS=4 ltc_top-cts`` and ``ltc_top-repair``, then ``make THREADS=6 ltc_top-route``
with ``vt_route_pass`` off (commit 6857d12). Two changes against top-rt-3:

* The tree stage moves each configuration input's register (the decoder's ``in_data_q``, its
  ``in_valid_q``) east to 180 um of Manhattan distance from its pin before the trees
  (``cfg_register_reach``; all 33 moved; ``cfg_out_ready`` fans out to two cells and has no
  such register), so that the wire
  from the pin, which costs the same at SS as at FF, meets their hold at FF where top-rt-3's
  hold repair had put HB4xp67 delay cells (129 to 131 ps at SS for about 51 ps at FF).
* The tree stage renames the port buffers and nets made from bus ports' names without their
  brackets (2,841 names), so that extracted parasitics reach them (top-rt-3's names).

After the trees (1,264 s), on the placement estimate, with no hold cell yet (a session of its
own on ``5_cts.odb``, SS and FF): hold at FF on every ``cfg_in_data`` input +27.5 to +51.3 ps
and setup at SS +61.0 to +92.9 ps; the same inputs on top-rt-3's ``5_cts.odb`` read hold at FF
down to -42.1 ps (``cfg_in_data[23]``, 80 um from its pin) with setup at SS +82.9 to +177.1
ps. The moved registers' clocks arrive 29 ps before the mean at FF and 16 ps before it at SS,
inside the port register skew limit (44.45 ps), where the decoder's registers had stood 8 to
41 ps before it.

The repair stage (2,004 s): setup -176.3 ps (1,341 endpoints) at SS, hold at FF +10.0 ps, and
no hold cell on any configuration input: each reaches its register through its pin buffer
alone (top-rt-3's repair stage: -187.0 ps, 1,379 endpoints; its final database had an HB4xp67 on 30
of the 33 inputs).

The SLVT stage (438 s, placement estimate): -47.4 ps (50 endpoints, total -545 ps) after its
rounds, 7,817 SLVT cells (9.3%), hold at FF +10.0 ps (top-rt-3's: -43.7 ps, 79 endpoints). The
shift steps took 70 s and 66 s. The global route stage (2,550 s, no overflow), against
top-rt-3's:

==================  ==========================  ==========================
check               top-rt-3 (global route)     top-rt-5 (global route)
==================  ==========================  ==========================
setup at SS         -192.8 ps (565)             -178.1 ps (905)
core_clk            total -20,723 ps            total -31,425 ps
setup at SS         -21.0 ps (9)                -21.5 ps (11)
mem_clk             total -69 ps                total -77 ps
hold at SS          met                         -2.0 ps (4)
hold at FF          -8.9 ps (3)                 -11.0 ps (3)
==================  ==========================  ==========================

The worst setup paths there: window read data into port 7's spine (``bank_read_data[61]`` to
``u_spine7.win_read_data[61]``, -178.1 ps), the merge's drop numbers into port 7's spine
(``merge_drop_number[130]`` to ``u_spine7.rec_drop_number[11]``, -166.2 ps) and the merge's
lane selects into the crossing SRAM of slice 5 (-163.9 ps); no configuration input among
them. mem_clk's worst is ``u_axi_writer.offset_q[13]`` into ``axi_awaddr[36]`` (-21.5 ps).

Detailed route (6,574 s beside other runs, 6 threads): 0 violations (53,123 after its first
round, 13,351 after the second). On its own extraction, against top-rt-3's detailed route:

==================  ==========================  ==========================
check               top-rt-3 (detailed route)   top-rt-5 (detailed route)
==================  ==========================  ==========================
setup at SS         -224.3 ps (1,187)           -209.4 ps (1,182)
core_clk            total -48,705 ps            total -45,122 ps
setup at SS         -39.6 ps (11)               -37.2 ps (11)
mem_clk             total -242 ps               total -235 ps
hold at SS          -51.3 ps (9 in all)         -25.1 ps (11)
hold at FF          -42.5 ps (99 in all)        -34.2 ps (88)
==================  ==========================  ==========================

The worst setup paths: window read data into ports 6 and 7's spine registers
(``bank_read_data[98]`` to ``u_spine6.win_read_data[34]``, -209.4 ps), then the merge's lane
selects into slice 5's crossing SRAM (-182.0 ps); mem_clk's worst is ``axi_awaddr[36]``
(-37.2 ps, estimate). No configuration input is among the worst setup and hold paths that the
stage reports (``7_route.paths.txt``, ``7_route.hold.txt``); the worst hold paths at FF run into
the merge's drop counters (``merge_drop_count[239]``, -34.2 ps). The
antenna stage, the ECO, the final stage and the sign-off run come next.

The antenna stage (75 s) followed at the same commit. In its database each configuration
input reaches its register through its pin buffer and, on 22 of them, one BUFx16f repeater of
the global route stage's slew repair; none passes a delay cell.

The ECO's func step alone, run by hand on the antenna stage's database as a preview (make runs
the whole ECO stage again): 3,906 cells to SLVT (11,729, 13.9% of cells) took setup from
-209.4 to -165.7 ps on the timer's estimate, the sizing (171 cells resized, 321 added) to
-155.7 ps (total -8,327 ps), and hold at every corner to +4.7 ps. The worst paths left:
``merge_drop_number[130]`` into ``u_spine7.rec_drop_number[11]`` (-155.7 ps, one path; the next
of that class -85.1 ps), the merge's ``stale_q`` (-101.1 ps) and ``hold_q`` (-70.0 ps) lane
planning, and window read data into port 6's spine (-89.8 ps). Against top-rt-3's func step
(-89.8 ps after sizing) the worst is worse and falls on a different class; the total is lower
(-8,327 against -12,709 ps).
