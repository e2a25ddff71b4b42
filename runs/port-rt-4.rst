port-rt-4: shift hold margin only where routing takes it
=========================================================

``make ltc_port-handoff ltc_port-picture`` with 8 threads, from the repair stage of port-rt-3's
RTL and floorplan, with the fanout limit at 64 and the shift stage reworked.

The first try of the wider shift margin (25 ps on every path of mode ``shift``) inserted 7,515
hold buffers (+8.2% area), because mode ``shift`` also times every functional path on
``scan_clk``. A second try kept the chain links out by ``set_disable_timing``, which repair
ignored (2,158 buffers on data paths). The stage now repairs every path at the margin of mode
``func`` first, and then only the chain heads and the synchronizers' first stages at 25 ps,
with every other register input out of the hold check by a false path that is removed again
at once. The stage reports what it held::

    shift hold: 32 chain heads and 13 synchronizer stages at the wider margin, 17161 register inputs at the func margin
    [INFO RSZ-0032] Inserted 35 hold buffers.

Global route had no overflow, detailed route ended with 0 violations in 2,751 s.

=====================  =============  =============  =========
figure                 global route   extracted      target
=====================  =============  =============  =========
core_clk setup, SS     +8.6 ps        +17.2 ps       0
pclk setup, SS         +114.6 ps      +141.8 ps      0
hold, FF                              +11.2 ps       0
hold in shift, SS/FF                  +20.2/+6.4 ps  0
core_clk tree, SS                     191.3 ps,      270 ps,
                                      skew 15.8      skew 45
pclk tree, SS                         134.8 ps,      330 ps,
                                      skew 19.1      skew 60
utilization            58.1%          58.1%          58%
=====================  =============  =============  =========

Sign-off on the routed partition, all groups but function
(``signoff run signoff/ltc_port.toml --only logic,layout,decks,timing,project``): slack,
electrical, corners and parasitics pass in both modes at SS and FF, and so do placement, size,
equiv, grid and lvs. structure and crossings fail, because the configuration lists no constant
output, unread input or crossing scheme yet (12 constant record bits, ``pcs_block`` and
``scan_mode`` unread, 1,062 crossings unlisted). The remaining groups are in the run's report.

Whole sign-off run
------------------

``signoff run signoff/ltc_port.toml -j 4 --record`` on this database, after the structure and
crossing entries were listed and the bench's last changes: 25 checks pass, among them bench,
coverage, mutants (28 of 30), gatesim, equiv, slack, drc, lvs, ir (0.25%) and power
(19.8 mW); one fails::

    FAIL  rtl  808 of 8275 registers' next states differ from the RTL: u_fifo.storage_q[1][0], ...
          861 registers of the RTL have no partner: u_fifo.storage_q[4][129], ...
          625 registers of the final netlist have no partner: u_fifo.storage_q[0][131], ...

Synthesis names the crossing FIFO's storage as two words of 520 bits, where the RTL has eight
entries of 130, so the check pairs different bits. equiv (final netlist against synthesis)
and gatesim (the bench on both netlists) pass. The run wrote the figures to
``runs/signoff.csv``. The miss stands in ``signoff/pending``.
