Runs
====

Each row is one flow run. Setup figures are at SS with 5% derate and the clock uncertainty,
worst clock first. Placement runs have no global route yet, so overflow and DRC are not
measured.

=========  ============  ==============  ================  ==================  =======  ======  ===  ==================
run        level         stage reached   WNS (ps)          TNS (ps)            hold     GR ovf  DRC  area
=========  ============  ==============  ================  ==================  =======  ======  ===  ==================
top-pl-1   ``ltc_top``   detailed place  -167.7 mem_clk;   -7,238 mem_clk;     not run  n/a     n/a  12,136 um2 cells,
                                         -128.1 core_clk   -1,260 core_clk                           102,464 um2 macros
top-gpl-1  ``ltc_top``   global place    -449.6 core_clk;  -268,050 core_clk;  not run  n/a     n/a  13,436 um2 cells,
                                         -323.6 mem_clk    -16,519 mem_clk                           57,821 um2 macros
port-pl-1  ``ltc_port``  detailed place  +1.3 core_clk;    0                   not run  n/a     n/a  5,856 um2 cells in
                                         +263.8 pclk                                                 10,951 um2 core
=========  ============  ==============  ================  ==================  =======  ======  ===  ==================

Records: ``top-pl-1.rst``, ``top-gpl-1.rst``, ``port-pl-1.rst``. The placed partition is in
``ltc_port_placed.png`` and the placed top in ``ltc_top_placed.png``.
