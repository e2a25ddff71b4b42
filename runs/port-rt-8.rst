port-rt-8: the partition on the repaired framer
===============================================

``make THREADS=6 ltc_port-views`` and then ``make THREADS=6 ltc_port-handoff`` in an empty
build folder on a new machine, at commit 9f52af2 for every input of the partition's stages
(RTL, flow, settings and constraints; the later commits of this landing change none of them).
Against port-rt-7 the framer reads the STP token as the PCI Express Base Specification lays it
out, checks the frame parity over the length and the frame CRC, starts the LCRC at the two
sequence bytes, and decides a TLP's status from its LCRC and an EDB together, holding an end
whose LCRC is a beat's last DW for the next beat.

The bench before these changes had been built from the same wrong token layout as the RTL, so
every run passed. The cases that now show each fault are in ``model_cases`` (``stp_layout``,
``edb_after_lcrc`` and its ordered-set round) and fail on the framer of commit 21d92d7:

.. code-block:: text

   stp_layout: NEXT_EXPECTED after TLP 123h ... reads 00000000, expected 00000124
   NEXT_EXPECTED after bad TLP 400 ... reads 00000401, expected 00000400

The second line is from a framer with only the token and LCRC mend, since the old framer
misreads every standard TLP.

Stage times at 6 threads, beside the top's synthesis and placement: synthesis 55 s, floorplan
20 s, power grid 46 s, global placement 133 s, detailed placement 45 s, trees 78 s, repair
210 s, mode shift 114 s, global route 138 s, detailed route 2,459 s (0 violations after its
stubborn tiles rounds; 13,368 after the first round), antenna 45 s, fill 34 s, final 97 s,
GDS 10 s, hand-off views 35 to 64 s each.

The first whole sign-off run (``-j 3``, about 35 minutes) ran on the bench before it followed
the standard layout: 21 checks passed (DRC, LVS, routing, slack, clocks, electrical and the
constraint checks among them), the bench failed in all twelve runs, coverage, mutants, gatesim,
power and IR, which need a passing bench, did not report, and ``record`` failed on the moved
wire length. With the bench of this landing (commit 017fecb),
``--only lock,design,bench,coverage,mutants,gatesim,power,ir,record`` passed all nine. The whole
run with ``--record`` that followed (``-j 3``, 42 minutes beside the top's stages, bench as
at commit 017fecb) gives:

.. code-block:: text

   SIGNOFF PASS ltc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   faults, record

and wrote the partition's rows of runs/signoff.csv. The own scan shift simulation
(``make scan-shift LEVELS=ltc_port``) passes all 32 chains of the final netlist, and the
four-state reset check (``make reset-xprop``) passes at both levels on their synthesized
netlists.

=======================  ===============  ===============
figure                   port-rt-7        port-rt-8
=======================  ===============  ===============
setup at SS, func        +18.3 ps         +25.6 ps
hold, worst of all       +4.6 ps          +2.6 ps (func FF)
core_clk skew            15.9 ps          22.2 ps at SS
cell area                6,631.7 um2      6,692.1 um2
utilization              57.4%            57.9%
wire length              236,339 um       243,874 um
synthesized cells        40,332           40,678
power at the workload    19.63 mW         19.75 mW
IR drop                  0.28%            0.27%
coverage (lines, br.)    99.4%, 97.8%     99.4%, 97.8%
mutants (all, control)   28/30, 17/20     27/30, 17/20
=======================  ===============  ===============

The partition's mutant survivor bit 0 of the matcher's ``last_write_seq_q`` is back: from the
mutant check's random start no block clear of port 0 meets a window write one cycle ahead. A
scratch copy of that mutant fails ``watermark`` without the random start and passes from it,
also with TLP stretches at all four of port 0's block boundaries, so it stays a survivor.
