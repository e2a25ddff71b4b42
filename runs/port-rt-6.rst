port-rt-6: the partition rebuilt clean with its shift-mode crossing exception
=============================================================================

``make ltc_port-handoff THREADS=7`` in an empty build folder, on the code of this landing
(worktree at 6cbe3f4, whose flow and constraint files equal the landing's). Against port-rt-5
the partition's shift constraints drop the hold check of the FIFO's crossings (13 first stages
and 130 read-register D pins fed from ``u_fifo.storage_q``), and the shift stage reads its
first stages from the synthesis list and delays none of them.

Stage times at 7 threads, beside the top's placement: synthesis 39 s, global placement 203 s,
trees 50 s, repair 139 s, mode shift 96 s, global route 80 s, detailed route 1,815 s, final
76 s, GDS 9 s, views 28 to 46 s each.

Whole sign-off run (``signoff run signoff/ltc_port.toml -j 4``): 27 checks passed, and
``record`` failed, as it must after the constraints changed: 14 exceptions covering 465
endpoints where runs/signoff.csv had 12 and 322, and the new figure
``bench_records_lost_within_rate``. The run with ``--record`` that followed (``-j 6``, 20
minutes) gives ``SIGNOFF PASS ltc_port: 27 passed`` and wrote the partition's rows of
runs/signoff.csv.

=======================  ===========  ===========
figure                   port-rt-5    port-rt-6
=======================  ===========  ===========
setup at SS, func        +25.9 ps     +18.3 ps
hold, worst of all       +4.7 ps      +4.6 ps (shift FF)
exceptions (endpoints)   12 (322)     14 (465)
cell area                6,656.3 um2  6,631.7 um2
utilization              57.6%        57.4%
IR drop                  0.28%        0.28%
power at the workload    19.67 mW     19.63 mW
mutants                  28/30 17/20  28/30 17/20
=======================  ===========  ===========
