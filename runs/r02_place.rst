====================================================
r02: placement on the outline from the first netlist
====================================================

The first placement used the plan's core width of 164.05 um, derived from
7,400 um2 of cells. The netlist of r01 placed at 70% utilization against the
56% target, and the floorplan check failed on utilization alone::

    utilization            FAIL 69.6% (target 56 +- 2)

The core width was then derived again from the placed cell area, 13,250 um2
of cells and taps with 16,715 um2 of macros, which gives W = 182.88 um and a
core of 182.9 x 292.7 um. The task channels widen to about 12 um, which leaves
more vertical tracks for the task banks' nets. The results before and after
are given in the following table (``make place`` and ``make check_floorplan``,
four threads, 49 s for all six stages).

=======================  ==================  ==================
Figure                   W = 164.05 um       W = 182.90 um
=======================  ==================  ==================
utilization              69.6%               55.9%
worst setup slack, SS    +44.2 ps            +35.2 ps
worst hold slack, FF     +5.4 ps             +5.3 ps
global route overflow    0                   0
floorplan check          9 of 10 pass        10 of 10 pass
=======================  ==================  ==================

The worst setup path is the retire loop, ``u_seq.retire_write[86]`` to
``u_seq.retire_write[37]``, arriving at 1,082 ps against 1,118 ps required.
The global route estimate has no overflow, and its tightest spot, near the
north end of the sequence row at (75, 234), is at 121% of what detailed
routing can fill, with 1.8% of the die above 100%.

The layout picture is ``r02_place.png``, a copy of the flow's picture
reduced to 400 pixels wide. Clock tree, routing and sign-off timing were not
run.
