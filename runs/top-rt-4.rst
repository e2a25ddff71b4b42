top-rt-4: SLVT and sizing on the global route's estimate, ahead of the detailed route
=====================================================================================

top-rt-3's database after its repair stage (same RTL, floorplan, partition, trees and repair;
the repair stage's record stands), with the SLVT stage's new pass on the global route's estimate
(``vt_route_pass``, ``flow/ltc_top/vt_swap.tcl``), ``make THREADS=8 ltc_top-grt`` in its own
build folder. The pass routes globally as the global route stage does, repairs slew and
capacitance on that estimate, swaps the cells of paths still under 20 ps to SLVT and sizes
cells up on those paths in their own Vt, with no new buffer, so that the detailed route lays
out what top-rt-3's ECO had to fit among routed wires.

The placement-estimate SLVT rounds read as top-rt-3's: -188.3 ps before, -43.7 ps (total
-946 ps) after 7,839 cells in eight rounds.

First tries, each stopped:

* Without slew and capacitance repair on the global route's estimate, setup read -1,299.6 ps
  (total -94,584 ps) there, against -192.8 ps at top-rt-3's global route stage after its
  repair. The stage's global route (41 minutes beside other runs) left 165 overflow
  after its 50 congestion rounds, where the global route stage of top-rt-3 ended with none.
* The SLVT rounds in an incremental route stopped with a Tcl error on a top-level port in a
  path (ports are now skipped); with the repair in place and the rounds outside an
  incremental route, setup read -442.6 ps after repair (total -23,630 ps) and -373.1 ps after
  eight SLVT rounds (3,674 cells; total -4,120 ps), and the sizing then stopped with EST-0104
  (inconsistent parasitics). On the partition's database, three orders of the same steps
  stopped the same way; an estimate from placement and then from the global route again
  before the sizing cleared it, and the sizing and a hold repair ran through.

The stage runs again with that order (commit 1845676). Its global route gave the same 165
overflow (40 minutes) and the same -1,299.6 ps, and the run was in its slew and capacitance
repair on that estimate when the session ended; the next session reruns the stage and judges
top-rt-4 at global route.

Run to global route
-------------------

At commit 3062d9c, ``make THREADS=8 ltc_top-grt`` in the same build folder (the stage beside
other runs). The SLVT stage (9,132 s) repeated the placement rounds (-43.7 ps) and the global
route (51 minutes, 165 overflow, -1,299.6 ps); after slew and capacitance repair and eight SLVT
rounds on the global route's estimate, -373.1 ps (total -4,120 ps), and the sizing now ran
through: -310.6 ps (total -2,265 ps, 233 endpoints). The stage ended with 11,440 SLVT cells
(13.3%) and hold at FF -6.9 ps (one endpoint; the hold repair could not repair every check).

The worst path on that estimate, -310.6 ps (``5_vt.routed_path.txt``), is
``merge_drop_number[130]`` to ``u_spine7.rec_drop_number[11]``: from the merge's tree (788 ps)
through ten BUFx4f wire repeaters and five BUFx12f, 970 ps of data path across the die to port
7's spine, whose free line clocks it 592 ps after its edge. Sign-off's slack check on top-rt-3
after its ECO reads the same path at -58.1 ps: the estimate here is about 250 ps pessimistic on
it.

The shift steps (92 s and 68 s) and the global route stage (1,274 s, no overflow), against
top-rt-3's global route stage:

==================  ==========================  ==========================
check               top-rt-3 (global route)     top-rt-4 (global route)
==================  ==========================  ==========================
setup at SS         -192.8 ps (565)             -388.3 ps (523)
core_clk            total -20,723 ps            total -17,235 ps
setup at SS         -21.0 ps (9)                -169.6 ps (535)
mem_clk             total -69 ps                total -52,883 ps
hold at FF          -8.9 ps (3)                 -11.4 ps (5)
==================  ==========================  ==========================

core_clk's worst is the same drop number path (-388.3 ps; the next, ``u_spine3.merge_valid[1]``
into ``u_merge.stale_q``, -138.0 ps), and mem_clk's is ``axi_wready``, which passes an HB4xp67
hold cell of 183 ps after its pin buffer from the SLVT stage's hold repair. Total setup on
core_clk is lower, the worst and mem_clk far worse. Not adopted: ``vt_route_pass`` is off on
main (commit 6857d12), and the run was not routed.
