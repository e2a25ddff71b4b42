port-grt-1: repair and global route of the first trees
======================================================

The trees of port-cts-1 (trial 3) carried on in the same work folder through post-tree repair
and global route, to judge the partition before its first detailed route.

Repair read the func constraints with the trees built and left ``scan_en`` free, so that hold
repair also sees the chains' SI pins. It buffered ``scan_en`` (139 buffers), found no setup
path under its 10 ps margin and inserted 1,088 hold buffers for 714 endpoints. Utilization went
from 54.5% to 55.7%. Global route with a 0.25 adjustment on M2 to M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              274856        108953           39.64%             0 /  0 /  0
    M3              413456        204902           49.56%             0 /  0 /  0
    M4              315716         22393            7.09%             0 /  0 /  0
    M5              305230         49570           16.24%             0 /  0 /  0
    M6              193202            37            0.02%             0 /  0 /  0
    Total          1502460        385855           25.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 300262 um

With parasitics from the global route, in mode func:

==============  ===========  ============  ============  ===========
figure          after tree   after repair  global route   target
==============  ===========  ============  ============  ===========
core_clk setup  +12.3 ps     +12.3 ps      +7.3 ps       0
pclk setup      +158.3 ps    +159.6 ps     +153.4 ps     0
hold at SS      -22.4 ps     +20.5 ps      +22.2 ps      0
hold at FF      -20.9 ps     +10.0 ps      +3.4 ps       0
core_clk tree   217.1 ps,    217.1 ps,     225.5 ps,     270 ps,
                skew 13.6    skew 13.6     skew 16.3     skew 45
pclk tree       144.2 ps,    144.2 ps,     150.4 ps,     330 ps,
                skew 10.3    skew 10.3     skew 12.4     skew 60
==============  ===========  ============  ============  ===========

The same database read with the shift constraints failed hold::

    SS min scan_clk {-51.031345 -263.819319 6 17555}
    FF min scan_clk {-45.152271 -261.220893 10 17555}

     79.5 ^ u_fifo.write_gray_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    122.9 v u_fifo.u_sync_write_pointer.stage_q[0][2]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
    149.1 ^ u_fifo.u_sync_write_pointer.stage_q[0][2]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
    -45.2   slack (VIOLATED)

In mode shift, ``scan_clk`` drives both trees, so the crossing from a pclk register into the
first stage of a core_clk synchronizer is a path of one clock with a hold check. Mode func
drops that check between its asynchronous clocks, so the func repair never saw it, and the pclk
tree arrives about 70 ps before the core_clk tree. The flow now has a stage between repair and
global route that reads the shift constraints and repairs hold alone. On this database it found
83 endpoints under its 10 ps margin and inserted 182 buffers::

    hold   SS  scan_clk   WNS     17.7 TNS        0.0 failing 0 of 17555
    hold   FF  scan_clk   WNS     10.0 TNS        0.0 failing 0 of 17555

Overflow is zero with M4 to M6 nearly free, so the partition went on to detailed route in
port-rt-1. The setup margin of 7.3 ps at global route is thin and is judged again on the
extracted route. Global route took 11 s of its stage.

Not run: detailed route of this database.
