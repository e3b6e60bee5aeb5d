==========================================================
r03: stream order fixes, COMPLETION_DEPTH and placement
==========================================================

Two RTL misses of the testbench were fixed first (commit 2077f13). The RESYNC
completion of a resync burst could leave after the completion of the next
framed burst's PDU, because the report waited a fixed six cycles and then gave
way to any PDU entry. The compaction stage now takes no beat after a resync
burst until the report has entered staging. A framed burst that ends inside
its header gave HEADER_DIGEST, and now gives PROTOCOL. The resync run went
from six mismatches to none and the errors run from two to none. The
back-pressure and commands runs failed on checks stricter than the interface,
and were corrected in the testbench (commit cf2588b).

The sizing parameter was then measured against the rate of minimum PDUs.
Completion staging must hold every PDU in flight behind the port, so a small
depth closes the port early::

    depth 4: FIGURE pdu_interval_cycles 2.74
    depth 5: FIGURE pdu_interval_cycles 2.20
    depth 6: FIGURE pdu_interval_cycles 2.20
    depth 7: FIGURE pdu_interval_cycles 2.00

Depth 7 is the value nearest 50,000 cells that keeps one PDU every two cycles
(commit c47cc4c). The results at depths 8 and 7 are given in the following
table (``make place``, four threads, SS with the flow's constraints and ideal
clocks).

=========================  ==================  ==================
Figure                     Depth 8, 2077f13    Depth 7, c47cc4c
=========================  ==================  ==================
standard cells, synthesis  72,866              72,483
SLVT share                 5.7%                5.0%
utilization, placed        56%                 55.7%
worst setup slack, SS      +40.4 ps            +36.7 ps
worst hold slack, FF       +5.0 ps             +5.1 ps
global route overflow      0                   0
=========================  ==================  ==================

The floorplan check passed all ten items, the early sign-off passed
placement, sdc, constrained and exceptions, and the placed netlist was proved
equivalent to the RTL. The layout picture is ``r03_place.png`` and the
congestion map of the placed design is ``r03_congestion.png``, whose hot
spots are the macro footprints themselves and the mouths of the task bank
channels.
