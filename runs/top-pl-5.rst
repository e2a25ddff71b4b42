top-pl-5: merge input band, registered record counts, legalization mended
=========================================================================

``make ltc_top-place`` with 6 threads, on the partition views of port-rt-4's placement. Four
changes against top-gpl-2, each from a path or a stall that run showed:

* The spine's second record stage is placed and held in a band between the window columns and
  the crossing SRAMs (``flow/ltc_top/held_cells.tcl``), bit-sliced, with the valid bits at the
  middle of its top row under the lane plan.
* The spine's second stage also registers the number of records each arrival stands for, and
  the merge forms its sum of three by a carry-save step. In the first try with the band alone
  (top-gpl-3, stopped after global placement) the worst path ran from the record's cause field
  through two chained adders to ``u_merge.loss_count_q`` at -446.0 ps, 20 cells deep.
* The lane select compares a one-hot place from ``fill_q`` with the one-hot count of records
  ahead, with no adder after the prefix. A one-cycle-later pointer move was tried too, and the
  merge unit bench failed at seed 11 (two loss markers in a row), so it was taken out.
* ``axi_wready`` only selects between the two next burst counts, and the AXI writer copies the
  ring registers into the ``mem_clk`` domain at each restart (top-gpl-3 read -117.6 ps from
  ``ring_size`` through the offset compare).

Legalization of top-gpl-2 had run for over 40 minutes. A stack sample showed the legalizer in
its diamond search and rip-up for most cells: the spine's density blockage was hard in the
database (``isSoft`` read 0), so every cell in the spine searched past the window. Global
placement now removes blockages with a density limit once the cells have their places, and
moves cells that spilled into the notch back to the rows (151 here). Legalization then took 4 s.

================  ==============  ============  ===========
figure            top-gpl-2       top-pl-5      top-pl-5
                  global place    global place   after repair
================  ==============  ============  ===========
core_clk WNS      -448.0 ps       -194.0 ps     -249.5 ps
core_clk TNS      -87,705 ps      -1,188 ps     -366.6 ps
failing           420             84            2
mem_clk WNS       -40.3 ps        +43.8 ps      +44.4 ps
================  ==============  ============  ===========

Synthesis gives 43,027 cells without buffers and ties (limit 45,000). Global placement took
1,153 s and the placement stage 188 s.

The two endpoints left are the enable registers of the gates of ports 7 and 6::

    u_spine7.busy_seen$_DFF_P_/QN         64.7
    six buffers                          441.8   (west along the spine)
    INV, OR5, AO21                       638.5   (the port's gate term)
    five buffers                        1085.4   u_gate_port7.enable$_DFF_P_/D   -249.5

The term's three gates sat near the configuration registers at the west edge, while both the
busy register and the enable register stand above partition 7, so the path crossed the die
twice. The next run holds each partition gate's own term cells beside its enable register.

Not run: clock tree, routing.
