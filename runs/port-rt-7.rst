port-rt-7: the partition rebuilt clean at commit 3a9679a
========================================================

``make signoff`` in an empty build folder, from a checkout of commit 3a9679a, at the Makefile's
6 threads. The partition's stages ran to its hand-off, and the run was then stopped by hand
during the top's repair stage, to free the machine for the routes of top-rt-3 and top-rt-4;
the top's stages of this build folder are not a result. Since port-rt-6 the partition's global
route script changed (the top's hold setup reserve, which the partition does not set, and a
placement check at the end), so this is the partition's first build and sign-off on that
script.

Stage times at 6 threads: synthesis 27 s, floorplan 12 s, power grid 25 s, global placement
88 s, detailed placement 31 s, trees 45 s, repair 108 s, mode shift 83 s, global route 70 s,
detailed route 1,738 s, antenna 23 s, fill 18 s, final 57 s, GDS 5 s, views 20 to 35 s each.

Whole sign-off run on that build folder (``signoff run signoff/ltc_port.toml -j 3``, with its
own ``--out``, 26 minutes): ``SIGNOFF PASS ltc_port: 28 passed``; not applicable: frozen,
macros, antenna, rebuilt, levels, faults. The ``record`` check passes against the partition's
rows of runs/signoff.csv, which port-rt-6 wrote.

=======================  =============  =============
figure                   port-rt-6      port-rt-7
=======================  =============  =============
setup at SS, func        +18.3 ps       +18.3 ps
hold, worst of all       +4.6 ps        +4.6 ps
exceptions (endpoints)   14 (465)       14 (465)
cell area                6,631.7 um2    6,631.7 um2
wire length              236,339 um     2.3634e+05 um
power at the workload    19.63 mW       19.63 mW
synthesized cells        40,332         40,332
=======================  =============  =============

The port-rt-6 column's wire length and cell count are its rows in runs/signoff.csv. The
figures equal port-rt-6's, which ran at 7 threads before the script change.
