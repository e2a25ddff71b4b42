top-eco-2: the ECO stage in the top's chain, and the cause of DRT-0206
=======================================================================

The top's ECO stage (``flow/ltc_top/eco.tcl``, ``make ltc_top-eco``) now works on top-vt-1's
routed database, and the top's final stage reads its result (``FINAL_SOURCE_ltc_top := 9_eco``).
The run was made on a copy of top-vt-1's build folder, with the partition of port-rt-5, at
``openroad -threads 4``. Its detailed route completed with no violation, and sign-off's slack
check on the result passes hold at SS and TT in both modes.

Cause of DRT-0206
-----------------

Every DRT-0206 of top-eco-1 (``pcs0_data[71]``, ``pcs1_data[80]``, ``pcs4_data[63]``,
``pcs6_data[59]``, ``pcs6_data[74]``, ``scan_in_port2[28]``, ``axi_awaddr[26]``) came in the second
detailed route of a session, the one that the step started after DRT-1231, and each named a
port net. An edit or the neighbour rule had removed their wires, but the first attempt of the
same session had routed them again without complaint, so neither a moved buffer nor a pin layer
explains the stop. The pins of these ports lie off their layer's tracks. The full route's log
warns about 1,174 ports so (DRT-0421, no track crosses the pin, and DRT-0422, none crosses its
centre), and the router reached them with a via alone. In
the antenna stage's database ``pcs0_data[71]`` has its M5 pin at x 8.421 to 8.445 um, between the
M5 tracks at 8.412 and 8.460 um, and its wiring starts with a ``VIA56`` at (8.433, 0.080) um up to
M6, with no M5 wire on the pin. Of the top's 2,381 routed port nets, 1,170 touch their pin with
a via alone, among them the six above that were looked at (``pcs6_data[74]`` was not).
``pcs0_data[70]``, whose pin is on a track, has an M5
wire on its pin.

The installed router does not count such a via as a connection to the port when the via stands
in wiring that the run did not make itself. A worker that rips up the net then finds a single
pin, routes nothing and leaves the net open, and the connectivity check after the pass stops the
run. The router's own fix is the change titled "drt: mark vias landing on dbBTerms as
pin-connected", which is newer than the installed build. In top-eco-1 the first attempt had
routed those port nets again, so the second attempt started from wiring of that kind and ripped
it up where the new routes met it.

The route step therefore removes the wires of each port net that touches its pin with a via
alone and lies within 20 um of a net to be routed (366 of 1,151 here), so that the run routes
them itself. It runs the detailed route once. The retry after DRT-1231 is gone: the edit steps
lock every placed cell while they legalize and keep a free site beside each new cell, so no
routed cell moves or loses access to a pin. The router stopped on neither message in this run.
No run without the fix was made to compare, because a route of the top takes about an hour.

Stage
-----

The stage has four sessions, each writing its own database:

* ``9_eco_func`` (SS, TT and FF, routed extraction): SLVT cells on the paths that still fail
  setup at SS, then hold repair in mode func. The swap keeps footprint and pins, and it runs
  before the incremental global route. A first trial swapped inside the global route's window,
  and the global router then took each net of a swapped cell for changed and removed its wires (2,790
  nets, shown on one cell in a probe). Hold buffers and delay cells keep their Vt, because
  swapping those on the ``link_active`` synchronizer inputs would take hold from mode shift.
* ``9_eco_shift_SS`` and ``9_eco_edit`` (mode shift, one corner a session): hold repair, except
  on endpoints whose setup slack in mode func at SS, as the func session wrote it, is under twice
  what the repair would add.
* ``9_eco`` (route): the two nets of the Corner_Spacing marker and the port nets above lose their
  wires, then detailed route, antenna check, the router's checker on a 20 um window centred on
  the marker, and fill.

.. code-block:: text

    eco: 1527 cells swapped to SLVT, 13857 of 75062 cells (18.5%)
    [INFO RSZ-0046] Found 138 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    eco: 270 nets touched, 135 cells added, 0 moved
    eco: u_spine2.u_link_sync.stage_q[0]$_DFF_P_/D keeps hold slack -22.7 ps, its setup slack in mode func at SS is -73.4 ps
    eco: u_spine3.u_link_sync.stage_q[0]$_DFF_P_/D keeps hold slack -22.0 ps, its setup slack in mode func at SS is 41.2 ps
    eco: 62 nets touched, 31 cells added, 0 moved
    eco route: 1151 port nets reached by a via alone, wires of the 366 near a net to be routed removed
    eco route: 701 nets to route
    [INFO DRT-0199]   Number of violations = 1045.      (pass 0)
    [INFO DRT-0199]   Number of violations = 0.         (pass 5)
    eco route: 0 antenna violations
    eco route: 0 router markers within 10.0 um of (77.427, 254.244)

The new cells are 165 ``HB4xp67_ASAP7_75t_R`` and one ``HB2xp67_ASAP7_75t_L``. The sessions took
312, 84, 105 and 3,427 s (detailed route 47.5 minutes, 15.4 GB peak), and the final stage 307 s.
The same window check on the antenna stage's database reports the marker (``Corner Spacing``,
``net74707`` and ``net57111``, (77.418, 254.237) to (77.436, 254.251) um on M3), so it can fail.

The route step ran twice. The first attempt removed the wires of all 1,151 port nets (1,486 nets
to route) and was killed by the kernel for memory at 70% of its first pass, while other jobs held
the rest of the machine. The narrower rule above then ran alone on the edit steps' database
(the edit steps of both scripts are the same). The ECO's stamp was then written again and its
databases touched, so that ``make ltc_top-final THREADS=4`` read the result without running the
stage once more. The ECO's rules were afterwards moved onto the flow's content stamps (the
stamp lists the antenna database, the routed extraction, the partition's views, the scripts and
both modes' constraints), and in that form they have not been run.

Figures
-------

``signoff run signoff/ltc_top.toml --only slack -j 3 --out build/signoff/eco_timing`` on the
final database (29 minutes), against the recorded run of top-vt-1, worst slack in ps with the
failing endpoints:

=====  ======  ============  ==========================  ==========================
mode   corner  check         top-vt-1                    top-eco-2
=====  ======  ============  ==========================  ==========================
func   SS      setup         -408.8 (1,306, 41.91 ns)    -409.1 (882, 32.91 ns)
func   SS      hold          -10.0 (6)                   met
func   TT      setup         -107.7 (27)                 -107.8 (26)
func   TT      hold          -23.1 (8)                   met
func   FF      setup         -23.8 (2)                   -24.1 (2)
func   FF      hold          -33.5 (55)                  -2.2 (5)
shift  SS      hold          -10.0 (4)                   met
shift  TT      hold          -18.1 (9)                   met
shift  FF      hold          -57.1 (43)                  -22.7 (3)
func   SS      output setup  -5.1 (1)                    -4.6 (1)
=====  ======  ============  ==========================  ==========================

``openroad`` on the final database and its hand-off SPEF (the flow's extraction), one session
a mode and mode shift one corner a session, gives the same picture. The flow's extraction reads
func hold at FF about 10 ps better than sign-off's, which is why a 10 ps margin left 5 endpoints:

=====  ======  =====  ============================  ============================
mode   corner  check  top-vt-1                      top-eco-2
=====  ======  =====  ============================  ============================
func   SS      setup  -408.8 (1,251, -40,179 TNS)   -409.1 (828, -31,200 TNS)
func   SS      hold   -10.0 (4)                     +10.5
func   FF      setup  -47.6 (3)                     -47.7 (3)
func   FF      hold   -16.0 (26)                    +7.2
shift  SS      hold   -10.0 (4)                     met
shift  FF      hold   -57.1 (36)                    -22.7 (3)
=====  ======  =====  ============================  ============================

What is left
------------

* The func hold repair put an ``HB4xp67`` cell (140 ps at SS) on six configuration inputs
  (``cfg_in_data[0]``, ``[1]``, ``[5]``, ``[23]``, ``[24]``, ``[28]``) whose setup slack at SS had
  been 50 to 65 ps, and sign-off now reads them 50 to 76 ps short (``in_data_q[1]`` at -76.4 ps).
  The func session read ``in_data_q[1]`` at +43.5 ps after its repair, and the flow's own timing of
  the final database at -86.5 ps, with the new ``hold80779`` at 140 ps, so the edit session timed
  the new cells on these input paths well below their delay at SS. The cause is not found. A
  trial of the func session that kept endpoints under 150 ps of setup slack out of the repair
  added the same 135 cells, so it was not kept.
* Hold in mode func at FF: ``in_data_q[18]`` -2.2 ps and four partition chain inputs
  (``u_port2/scan_in[12]``, ``[19]``, ``u_port3/scan_in[3]``, ``[10]``) under 1 ps.
* Hold in mode shift at FF: the synchronizer inputs of ports 2 (-22.7 ps, setup -73.4 ps in mode
  func) and 3 (-22.0 ps, setup +41.2 ps), and ``u_capture.u_write_peer_request.stage_q[0]``
  (-0.8 ps, setup +5.6 ps), which the guard keeps, because a delay cell there costs more setup
  in mode func than the path has.
* Setup at SS stays at -409 ps: the ``link_active`` synchronizer inputs of ports 0 and 1 behind
  the shift stage's delay cells, ``cfg_out_ready`` into the configuration output registers and
  ``axi_wready`` into the crossing SRAMs, which no cell swap mends. The SLVT share rose from
  16.1% to 18.0% of the top's cells. Setup at TT and FF (``cfg_out_ready``) is unchanged.

Not checked
-----------

* Sign-off's routing check (3 hours at 10 jobs in top-vt-1) and the DRC and LVS decks were not
  run on the ECO's database. The router's own count is 0 and its checker finds nothing around
  the former marker, but no other part of the die was checked afresh.
* The clocks and electrical checks, the GDS and the hand-off timing views were not rebuilt. The
  port buffers and clock pin splits of top-eco-1 are no longer in the stage, so those misses
  stand as their pending rows say.
* The placement of the new cells was checked by ``check_placement`` only.
