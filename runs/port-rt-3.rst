port-rt-3: fanout limit and wider slew margin
=============================================

``make ltc_port-handoff ltc_port-picture`` on the RTL of port-rt-2, with a fanout limit of 32
for the repairs after the trees and a 25% slew margin for the repair at global route (port-rt-2).
Synthesis through the trees gave the same results as port-rt-2. Stage times were shorter
because the machine was less loaded (detailed route 3,661 s).

The fanout limit split 188 nets with 1,072 buffers, which cost setup on 145 endpoints that
repair then mended, and the slew repair at global route found 70 pins and inserted 137
buffers. Rows went to 58.5% after repair and 59.0% at global route, over the 58% that the
core was sized for. Routing had no overflow and ended with 0 violations.

=====================  =============  =============  =========
figure                 global route   extracted      target
=====================  =============  =============  =========
core_clk setup, SS     +10.6 ps       +14.5 ps       0
pclk setup, SS         +31.7 ps       +58.3 ps       0
hold, SS               +19.6 ps       +5.4 ps        0
hold, FF               +13.9 ps       +4.5 ps        0
hold in shift, SS/FF                  -1.8/-0.6 ps   0
core_clk tree, SS      222.1 ps,      199.1 ps,      270 ps,
                       skew 16.7      skew 15.8      skew 45
pclk tree, SS          156.0 ps,      143.2 ps,      330 ps,
                       skew 18.5      skew 19.0      skew 60
utilization            59.0%          59.0%          58%
=====================  =============  =============  =========

Sign-off's timing group passed electrical at every corner this time. slack failed on one path
in mode ``shift``::

    fail hold/shift/SS: -0.001629 ns (at least 0), scan_in[11] to counter_q[4][29]$_SDFFCE_PN0P_/SI; 1 of 17203 endpoints miss, by 0.001629 ns in all

     0.1686 ^ frm_cont_dw[111]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      reference register
     0.2232 v counter_q[4][29]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
     0.2089 ^ counter_q[4][29]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0016   slack (VIOLATED)

In mode ``shift`` the chain inputs count from the mean arrival over both trees (169 ps), while
this chain's first register sits on a late ``core_clk`` leaf (209 ps). The shift stage had left
15 ps, and routing took 17. Such paths are few (134 endpoints in the shift stage), so the stage
now repairs with a margin of 25 ps of its own. The fanout limit goes to 64, because the 25%
slew margin at global route also catches long nets and the limit of 32 cost a point of
utilization.

Not run: the layout and decks groups on this database (stopped for port-rt-4), and the
function, logic and project groups.
