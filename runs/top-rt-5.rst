top-rt-5: configuration registers away from their pins, names without brackets
===============================================================================

top-rt-3's placed database (same RTL, floorplan, partition and placement; the stages up to
placement adopted from top-rt-4's build folder, which holds the same records), then the tree
stage and after at commit bc49ecc and later on branch notch-block, in its own build folder,
``make THREADS=4 ltc_top-cts`` and ``ltc_top-repair``, then ``make THREADS=6 ltc_top-route``
with ``vt_route_pass`` off (commit 6857d12). Two changes against top-rt-3:

* The tree stage moves each configuration input's register (the decoder's ``in_data_q``, its
  ``in_valid_q``) east to 180 um of Manhattan distance from its pin before the trees
  (``cfg_register_reach``; all 33 moved; ``cfg_out_ready`` fans out to two cells and has no
  such register), so that the wire
  from the pin, which costs the same at SS as at FF, meets their hold at FF where top-rt-3's
  hold repair had put HB4xp67 delay cells (129 to 131 ps at SS for about 51 ps at FF).
* The tree stage renames the port buffers and nets made from bus ports' names without their
  brackets (2,841 names), so that extracted parasitics reach them (top-rt-3's names).

After the trees (1,264 s), on the placement estimate, with no hold cell yet (a session of its
own on ``5_cts.odb``, SS and FF): hold at FF on every ``cfg_in_data`` input +27.5 to +51.3 ps
and setup at SS +61.0 to +92.9 ps; the same inputs on top-rt-3's ``5_cts.odb`` read hold at FF
down to -42.1 ps (``cfg_in_data[23]``, 80 um from its pin) with setup at SS +82.9 to +177.1
ps. The moved registers' clocks arrive 29 ps before the mean at FF and 16 ps before it at SS,
inside the port register skew limit (44.45 ps), where the decoder's registers had stood 8 to
41 ps before it.

The repair stage (2,004 s): setup -176.3 ps (1,341 endpoints) at SS, hold at FF +10.0 ps, and
no hold cell on any configuration input: each reaches its register through its pin buffer
alone (top-rt-3's repair stage: -187.0 ps, 1,379 endpoints; its final database had an HB4xp67 on 30
of the 33 inputs).
