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
