port-pl-3: the partition placed on the replay-window rules and crossing resets
==============================================================================

The partition through detailed placement on the RTL of commit 72b645f, which adds the long
candidate's watermark re-check, the block clear at each new 32768 block of record numbers and
the reset of every handshake flop in the crossing FIFO. The run wrote the placed views (LEF,
and Liberty one corner a session) that top-gpl-2 read, with 4 threads.

From the stage report::

    clock               WNS          TNS   failing  endpoints
    core_clk           49.1          0.0         0      15339
    pclk              207.2          0.0         0       2406
    utilization of rows 53.7%
    scan_flop       8588

Synthesis gives 40,439 cells, 36,634 without buffers and ties (the partition's size limit is
72,000, 1.5 times the planned 48,000). The new valid-bit terms did not take the worst path,
which is still in the tracker's classification. The 8,588 scan flops stitch into 27
``core_clk`` chains of 273 or 274 and 5 ``pclk`` chains of 238 or 239.

Not run: the trees and routing on this RTL (port-rt-1 routed the RTL before these rules).
