port-rt-2: routed partition from make, with a wider hold margin
===============================================================

``make ltc_port-handoff ltc_port-picture`` from synthesis on the RTL of port-pl-3, with the
slew repair at global route that port-rt-1 asked for and the hold margin raised from 10 to
15 ps, because routing had taken 4 to 8 ps of hold after repair. The chain ran through make
without a stop, with 6 threads on a shared machine.

The wider margin doubled the hold buffers (2,546 after the trees against 1,111 in port-rt-1,
and 208 more in mode ``shift``), and utilization went to 57.3% after repair and 57.5% at
global route. Global route had no overflow (28.4% of the tracks), repaired three setup
endpoints by two swaps to LVT and inserted 95 hold buffers. Its slew repair found nothing.
Detailed route went from 13,418 violations to 0 in six iterations, in 67 minutes.

=====================  =============  =============  =============  =========
figure                 after repair   global route   extracted      target
=====================  =============  =============  =============  =========
core_clk setup, SS     +22.3 ps       +11.8 ps       +15.9 ps       0
pclk setup, SS         +162.5 ps      +149.2 ps      +168.1 ps      0
TNS, SS                0              0              0              0
hold, SS               +19.4 ps       +19.4 ps       +9.4 ps        0
hold, FF               +15.0 ps       +15.0 ps       +8.0 ps        0
hold in shift, SS/FF   +15.1/+15.0                   +2.6/+3.1      0
core_clk tree, SS      214.1 ps,      222.1 ps,      199.0 ps,      270 ps,
                       skew 14.2      skew 16.8      skew 16.1      skew 45
pclk tree, SS          150.8 ps,      156.7 ps,      145.1 ps,      330 ps,
                       skew 17.4      skew 19.4      skew 21.1      skew 60
=====================  =============  =============  =============  =========

Hold still lost 7 to 12 ps from global route to the extracted route, most of it on the
``core_clk`` side at SS and on the crossings in mode ``shift``.

Sign-off's timing group passed everything but electrical, which failed at every corner::

    fail slew/func/SS: 67 pins over; worst _64987_/C 0.3703 ns (at most 0.32), _65063_/C 0.3703 ns (at most 0.32)
    fail slew/func/FF: 67 pins over; worst _64987_/C 0.3834 ns (at most 0.32), _65063_/C 0.3834 ns (at most 0.32)

All 67 pins are loads of ``net2376``, which one BUFx10 from placement repair drives to 133
pins. The global route estimate put it inside the 10% slew margin (at most 288 ps), and the
extracted route read it at 370 ps, at least 28% slower. This is the same kind of net as in port-rt-1, larger. The constraints set
no fanout limit, so no repair split it. The flow now sets its own limit of 32 loads for the
repairs after the trees, and the repair at global route keeps a 25% slew margin. The layout
group passed (drop 0.23%, 20.2 mW at TT, utilization 57.5%). The decks group was not run on
this database.

Not run: the decks, function, logic and project groups. The next run is port-rt-3.
