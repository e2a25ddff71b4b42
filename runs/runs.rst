Runs
====

Each row is one flow run. Setup figures are at SS with 5% derate and the clock uncertainty,
worst clock first. Hold is the worst of both clocks in mode ``func``, at the corner named, and
in mode ``shift`` where that failed.
Placement runs have no global route yet, so overflow and DRC are not measured. A routed run's
timing is on its extracted parasitics, and its DRC count is the detailed router's.

==========  ============  ==============  ================  ==================  ========  ======  ===  ==================
run         level         stage reached   WNS (ps)          TNS (ps)            hold      GR ovf  DRC  area
==========  ============  ==============  ================  ==================  ========  ======  ===  ==================
top-rt-9    ``ltc_top``   ECO, final,     -180.1 core_clk;  -15,668 core_clk;   -2.9 FF   0       0    14.1% SLVT after
                          GDS (0 router   -35.4 mem_clk     -150 mem_clk        func (1)               the ECO; views
                          violations),                                                                 made; LVS clean,
                          LVS                                                                          no whole sign-off
top-rt-9    ``ltc_top``   detailed route  -229.9 core_clk;  -40,310 core_clk;   -13.5 FF  0       0    10.3% SLVT
                          (both levels    -207.5 mem_clk    -81,639 mem_clk     func (9)               before the ECO
                          from synthesis
                          again)
top-rt-9    ``ltc_top``   global route    -236.5 core_clk;  -23,995 core_clk;   -8.4 FF   0       n/a  10.3% SLVT; 711
                          (new build      -183.0 mem_clk    -67,453 mem_clk     func (7)               repair and 816
                          folder)                                                                      hold buffers
top-rt-8    ``ltc_top``   ECO, final,     -111.6 core_clk;  -3,463 core_clk;    +6.2 FF   0       0    13.8% SLVT after
                          GDS (0 router   +1.3 mem_clk      0 mem_clk           func                   the ECO; views
                          violations)                                                                  made, no sign-off
top-rt-8    ``ltc_top``   detailed route  -232.0 core_clk;  -26,446 core_clk;   -11.6 SS  0       0    9.8% SLVT
                          (M3 in the      -43.0 mem_clk     -432 mem_clk        func (1)               before the ECO
                          notch strip)                                          -9.3 FF
                                                                                (26)
top-rt-8    ``ltc_top``   global route    -227.4 core_clk;  -13,823 core_clk;   +1.6 FF   0       n/a  9.8% SLVT; 818
                          (new machine,   -4.2 mem_clk      -6 mem_clk          func                   repair and 322
                          from                                                                         hold buffers
                          synthesis)
top-rt-7    ``ltc_top``   detailed route  -227.3 core_clk;  -84,353 core_clk;   -40.7 FF  0       4    12.7% SLVT
                          (ECO to its     -129.3 mem_clk    -5,598 mem_clk      func                   before the ECO,
                          route: 2 notch                                        (214)                  17.2% after
                          shorts left)
top-rt-7    ``ltc_top``   global route    -191.6 core_clk;  -49,458 core_clk;   -8.1 FF   0       n/a  12.7% SLVT;
                          (whole-outline  -107.6 mem_clk    -3,447 mem_clk      func (3)               trunk rule 3x
                          abstract, 48                                                                 width; notch
                          scan chains)                                                                 strip from trees
top-rt-6    ``ltc_top``   ECO, notch      -281.3 core_clk;  -49,962 core_clk;   +3.0 FF   0       0    13.2% SLVT; reset
                          strip, final,   -10.5 mem_clk     -10.5 mem_clk       func                   tree behind the
                          GDS, sign-off                                                                ECO's hold cells
top-rt-6    ``ltc_top``   detailed route  -210.5 core_clk;  -42,124 core_clk;   -11.8 FF  0       2    repaired RTL;
                          (enable loads   -32.6 mem_clk     -256 mem_clk        func                   9.6% SLVT; enable
                          behind own                                            (33)                   loads behind own
                          buffers)                                                                     buffers
top-rt-6    ``ltc_top``   global route    -178.1 core_clk;  -21,604 core_clk;   -10.5 FF  0       n/a  repaired RTL;
                          (repaired RTL,  -17.2 mem_clk     -80 mem_clk         func (8)               9.6% SLVT; enable
                          enable nets                                                                  QN nets locked
                          locked)
port-rt-8   ``ltc_port``  routed, GDS,    +25.6 core_clk;   0                   +2.6 FF   0       0    6,692 um2 cells,
                          sign-off        +137.3 pclk                           func                   57.9%; repaired
                          (repaired                                                                    framer
                          framer)
top-rt-5    ``ltc_top``   detailed route  -209.4 core_clk;  -45,122 core_clk;   -34.2 FF  0       0    configuration
                          (configuration  -37.2 mem_clk     -235 mem_clk        func                   registers 180 um
                          registers                                                                    from their pins;
                          moved)                                                                       9.3% SLVT
top-rt-4    ``ltc_top``   global route    -388.3 core_clk;  -17,235 core_clk;   -11.4 FF  0       n/a  11,440 SLVT cells
                          (SLVT and       -169.6 mem_clk    -52,883 mem_clk     func (5)               (13.3%); not
                          sizing on the                                                                adopted
                          global route
                          estimate)
top-rt-3    ``ltc_top``   ECO, whole      -94.0 core_clk;   -13,685 core_clk;   +2.3 FF   2       0    11,957 SLVT cells
                          reroute,        +6.5 mem_clk      0 mem_clk           func      (incr.       (13.8%); sign-off
                          final, GDS                                                      GR)          -113.6 ps setup,
                          (by hand);                                                                   18 checks pass
                          part of a
                          sign-off run
port-rt-7   ``ltc_port``  routed, GDS,    +18.3 core_clk    0                   +4.6      0       0    6,632 um2 cells,
                          28 checks pass                                        shift FF               as port-rt-6
                          (clean)
top-rt-3    ``ltc_top``   detailed route  -224.3 core_clk;  -48,705 core_clk;   -42.5 FF  0       0    hold repair with
                          (setup reserve  -39.6 mem_clk     -242 mem_clk        func                   60 ps setup reserve
                          in hold
                          repair)
top-cts-9   ``ltc_top``   trees (root     n/a               n/a                 not run   n/a     n/a  insertion 864.8 ps,
                          mid-spine, not                                                               gate outputs 415.1
                          adopted)                                                                     to 446.6 ps
top-rt-2    ``ltc_top``   detailed route  -193.4 core_clk;  -46,755 core_clk;   -47.2 FF  0       0    116,528 um2 cells
                          and ECO edits   -209.7 mem_clk    -64,209 mem_clk     func                   without fillers,
                          (discard                                                                     9.3% SLVT before ECO
                          terms)
top-rt-1    ``ltc_top``   detailed route  -367.2 core_clk;  -33,376 core_clk;   -61.9 FF  0       2    116,224 um2 cells
                          (columns        -112.5 mem_clk    -25,111 mem_clk     func                   without fillers,
                          raised)                                                                      10.2% SLVT
top-grt-5   ``ltc_top``   global route    -227.9 core_clk;  -35,431 core_clk;   not run   0       n/a  insertion 798.8 ps
                          (floorplan on   -35.2 mem_clk     -483 mem_clk                               placed
                          main)
top-cts-8   ``ltc_top``   SLVT stage      merge classes     n/a                 not run   n/a     n/a  54,745 cells at
                          (discard        +17.7 at worst;                                              synthesis
                          terms)          -17.3 cfg_out
top-fp-1    ``ltc_top``   route probes    n/a               n/a                 n/a       10,961  n/a  seven floorplan
                                                                                          (B)          variants
top-cts-7   ``ltc_top``   trees (clean    -265.9 core_clk;  -161,237 core_clk;  not run   n/a     n/a  new power grid,
                          rebuild, new    -156.0 mem_clk    -45,962 mem_clk                            insertion 781.1 ps
                          grid)
port-rt-6   ``ltc_port``  routed, GDS,    +18.3 core_clk;   0                   +9.6 FF   0       0    6,632 um2 cells,
                          27 checks pass  +178.6 pclk                           +4.6                   57.4%
                          (clean)                                               shift FF
top-cts-6   ``ltc_top``   SLVT stage;     -61.0 core_clk;   -5,125 core_clk;    +10.0 FF  n/a     n/a  115,578 um2 cells
                          global route    -7.9 mem_clk      -15 mem_clk         func                   without fillers,
                          not finished                                                                 11.8% SLVT
                          (new trunk)
top-ir-1    ``ltc_top``   ir check only,  n/a               n/a                 n/a       n/a     n/a  top-vt-1 with the
                          new grid on                                                                  new grid: VDD
                          top-vt-1                                                                     1.32%, VSS 1.22%
top-eco-2   ``ltc_top``   ECO routed,     -409.1 core_clk   -32.9 ns all        -2.2 FF,  n/a     0    +166 hold cells,
                          final (sign-                                          -22.7                   18.0% SLVT
                          off slack)                                            shift FF
top-vt-1    ``ltc_top``   routed, GDS,    -408.8 core_clk;  -32,693 core_clk;   -33.5 FF  0       0    11,662 um2 cells
                          SIGNOFF FAIL    -170.5 mem_clk    -7,486 mem_clk      -57.1                  at global route,
                          (sign-off                                             shift FF               16.1% SLVT
                          timing)
top-eco-1   ``ltc_top``   ECO edits;      -325.6 worst      -293,680 all        -0.3      n/a     43k  +277 port buffers,
                          route not       of the edit       clocks, edit        func,                  19 clock and 43
                          converged       session at SS     session             +10.0                  hold buffers
                          (DRC: pass 1)                                         shift
top-cts-5   ``ltc_top``   routed, GDS,    -326.0 core_clk;  -216,021 core_clk;  -36.6 FF  0       0    11,763 um2 cells
                          SIGNOFF FAIL    -239.2 mem_clk    -80,166 mem_clk     -219.7                 at global route,
                                                                                shift SS               103,267 um2 macros
top-cts-4   ``ltc_top``   global route,   -164.1 core_clk;  -31,645 core_clk;   -3.1 FF   61.4k   n/a  11,171 um2 cells,
                          stopped         -45.3 mem_clk     -1,751 mem_clk                probe        103,267 um2 macros
top-pl-9    ``ltc_top``   detailed place  -109.7 core_clk;  -8,973 core_clk;    not run   57.1k   n/a  10,182 um2 cells,
                                          -30.8 mem_clk     -169 mem_clk                  probe        103,267 um2 macros
top-pl-8    ``ltc_top``   detailed place  -293.2 core_clk;  -4,249 core_clk;    not run   38.7k   n/a  not recorded
                                          -19.2 mem_clk     -53 mem_clk                   probe
top-grt-4   ``ltc_top``   global place,   n/a               n/a                 not run   153k A  n/a  spine 79.92 um,
                          probes                                                          39k D   n/a  die 813.456 x 432
port-rt-5   ``ltc_port``  routed, GDS,    +25.9 core_clk;   0                   +10.2 FF  0       0    6,705 um2 cells in
                          SIGNOFF PASS    +179.9 pclk                           +4.7 all               11,635 um2 core
top-grt-3   ``ltc_top``   global route,   -46.3 core_clk;   -1,942 core_clk     -47.3 FF  yes     n/a  10,805 um2 cells,
                          stopped         +13.4 mem_clk                                                102,464 um2 macros
top-cts-3   ``ltc_top``   clock tree,     -46.3 core_clk;   -1,398 core_clk     +9.8 FF   n/a     n/a  11,262 um2 cells,
                          repair          +11.9 mem_clk                                                102,464 um2 macros
top-pl-7    ``ltc_top``   detailed place  +0.2 core_clk;    0                   not run   n/a     n/a  9,935 um2 cells,
                                          +6.7 mem_clk                                                 102,464 um2 macros
top-pl-6    ``ltc_top``   detailed place  +1.1 core_clk;    0                   not run   n/a     n/a  10,050 um2 cells,
                                          +39.5 mem_clk                                                102,464 um2 macros
top-pl-5    ``ltc_top``   detailed place  -249.5 core_clk;  -366.6 core_clk;    not run   n/a     n/a  10,024 um2 cells,
                                          +44.4 mem_clk     0 mem_clk                                  102,464 um2 macros
port-rt-4   ``ltc_port``  routed, GDS     +17.2 core_clk;   0                   +11.2 FF  0       0    6,700 um2 cells in
                                          +141.8 pclk                           +6.4                   11,537 um2 core
                                                                                shift
port-rt-3   ``ltc_port``  routed, GDS     +14.5 core_clk;   0                   +4.5 FF;  0       0    6,805 um2 cells in
                                          +58.3 pclk                            -1.8                   11,537 um2 core
                                                                                shift
port-rt-2   ``ltc_port``  routed, GDS     +15.9 core_clk;   0                   +8.0 FF   0       0    6,634 um2 cells in
                                          +168.1 pclk                                                  11,537 um2 core
top-gpl-2   ``ltc_top``   global place    -448.0 core_clk;  -87,705 core_clk;   not run   n/a     n/a  9,004 um2 cells,
                                          -40.3 mem_clk     -811 mem_clk                               102,464 um2 macros
port-pl-3   ``ltc_port``  detailed place  +49.1 core_clk;   0                   not run   n/a     n/a  6,198 um2 cells in
                                          +207.2 pclk                                                  11,537 um2 core
port-rt-1   ``ltc_port``  routed, GDS     +19.7 core_clk;   0                   +6.5 FF   0       0    6,521 um2 cells in
                                          +179.2 pclk                                                  11,537 um2 core
port-grt-1  ``ltc_port``  global route    +7.3 core_clk;    0                   +3.4 FF   0       n/a  6,429 um2 cells in
                                          +153.4 pclk                                                  11,537 um2 core
port-cts-1  ``ltc_port``  clock tree      +12.3 core_clk;   0                   -20.9 FF  n/a     n/a  6,285 um2 cells in
                                          +158.3 pclk                                                  11,537 um2 core
port-pl-2   ``ltc_port``  detailed place  +35.3 core_clk;   0                   not run   n/a     n/a  6,195 um2 cells in
                                          +258.9 pclk                                                  11,537 um2 core
top-pl-1    ``ltc_top``   detailed place  -167.7 mem_clk;   -7,238 mem_clk;     not run   n/a     n/a  12,136 um2 cells,
                                          -128.1 core_clk   -1,260 core_clk                            102,464 um2 macros
top-gpl-1   ``ltc_top``   global place    -449.6 core_clk;  -268,050 core_clk;  not run   n/a     n/a  13,436 um2 cells,
                                          -323.6 mem_clk    -16,519 mem_clk                            57,821 um2 macros
port-pl-1   ``ltc_port``  detailed place  +1.3 core_clk;    0                   not run   n/a     n/a  5,856 um2 cells in
                                          +263.8 pclk                                                  10,951 um2 core
==========  ============  ==============  ================  ==================  ========  ======  ===  ==================

Records: ``top-rt-9.rst``, ``top-rt-8.rst``, ``top-rt-7.rst``, ``top-rt-6.rst``, ``port-rt-8.rst``, ``top-rt-5.rst``, ``top-rt-4.rst``, ``port-rt-7.rst``, ``top-rt-3.rst``, ``top-cts-9.rst``, ``top-rt-2.rst``, ``top-rt-1.rst``, ``top-grt-5.rst``, ``top-cts-8.rst``, ``top-fp-1.rst``, ``top-cts-7.rst``, ``port-rt-6.rst``, ``top-cts-6.rst``, ``top-ir-1.rst``, ``top-eco-2.rst``, ``top-vt-1.rst``, ``top-eco-1.rst``, ``top-cts-5.rst``, ``top-cts-4.rst``, ``top-pl-8.rst`` (top-pl-8 and top-pl-9), ``top-grt-4.rst``, ``port-rt-5.rst``, ``top-grt-3.rst``, ``top-cts-3.rst``, ``top-pl-7.rst``, ``top-pl-6.rst``, ``top-pl-5.rst``, ``port-rt-4.rst``, ``port-rt-3.rst``, ``port-rt-2.rst``, ``top-gpl-2.rst``, ``port-pl-3.rst``, ``port-rt-1.rst``,
``port-grt-1.rst``, ``port-cts-1.rst``, ``port-pl-2.rst``, ``top-pl-1.rst``, ``top-gpl-1.rst``,
``port-pl-1.rst``. The placed partition is in
``ltc_port_placed.png``, the routed partition's wires in ``ltc_port_routed.png`` (``make
ltc_port-picture``) the placed top in ``ltc_top_placed.png`` and the routed top of top-rt-3 after its ECO (every net routed again; drawn by ``flow/picture.py --wires`` from the final stage's DEF of the database before the fill) in ``ltc_top_routed.png``.
