top-ir-1: the top's new power grid, judged by the ir check alone
================================================================

The grid of ``flow/ltc_top/pdn.tcl`` as it now stands was rebuilt over top-vt-1's routed
database (the old grid's special wires removed, the new power script run on it), and
``signoff run signoff/ltc_top.toml --only ir -j 1`` judged it with the bumps that
``flow/bump_sources.py`` wrote for the new bump rows. The cause of the old drop and the new grid
are in the floorplan notes' power section. A loop of ``analyze_power_grid`` with sign-off's
layer resistances, instance powers and feed points read the old grid at 11.18% on VSS and 9.99%
on VDD, as sign-off did, before each step was tried.

=============================================================  ======  ======
step (analysis on top-vt-1's database)                         VDD     VSS
=============================================================  ======  ======
old grid (top-vt-1)                                            10.00%  11.18%
M8 every 8 um, M9 every 20 um, M6 and M7 over the SRAMs        2.33%   2.43%
core M5 every 5.4 um, SRAM M5 0.504 um, VSS bumps moved        1.52%   1.10%
M8 every 5 um, core M5 every 2.7 um, VDD bumps moved           1.37%   1.18%
final grid                                                     1.34%   1.22%
final grid, sign-off's ir check                                1.32%   1.22%
=============================================================  ======  ======

Sign-off's worst points: 9.27 mV on VDD at ``u_capture.g_slice[5].u_slice.u_ram`` and 8.51 mV on
VSS at ``g_slice[6]``. The figures rest on typical SRAM views and the plan's macro powers, so
they are estimates, and the partitions draw no current in the top's analysis.

Not run: signal routing, DRC and the rest of sign-off on a database that carries the new grid.
Placement and routing have not been rerun with it, so the tracks that the straps take (up to 39%
of M5 and 41% of M7 over the crossing columns) are estimated from the shapes alone. The M6 to M7
cut pitch stays at 0.078 um, which passed DRC in top-vt-1.
