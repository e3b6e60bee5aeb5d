=====================================================
r11: new base layout of release 1.3
=====================================================

This run lays out the release 1.2 RTL again as a new base, from the flow of
commit 8b90490, with spare cells, the clock root at its pin, hold repair
on the endpoints that miss the margin, and clock gates inferred by synthesis.
It rebuilds the hand-off views, runs the project's own checks and the full
sign-off with ``--record`` (``signoff run signoff/guadiana_ixe.toml --record
-j 12``, 18 minutes). The verdict was::

    SIGNOFF PASS guadiana_ixe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The outline, the pin map and the macro places are those of release 1.1, and
the LEF abstract that ``make views`` writes is byte for byte the one of
release 1.2. No macro moved.

1. Clock root at its pin
========================

In r09 and r10 the tree builder's root buffer stood about 100 um from the
``clk_core`` pin, and the model of the block lumped the 13.8 fF of that wire
into the clock pin. The clock tree stage now checks the distance from the pin
to the builder's root. A root within 20 um moves to the pin, which lengthens
its branches by as much at most. A root farther away gets a new buffer at
the pin ahead of it, so that the balance of its branches stays. In the first
layout of this job (without the synthesis clock gates) the root stood 11.5 um
away and moved. In this run it stood 82.0 um away, and ``clock_root_buffer``
was inserted 1.3 um inside the core at the pin. The flat timing of the
sign-off sees the pin and the root as follows (func, SS, worst setup path)::

    clk_core (in)             cap  1.28 fF   delay  2.3 ps
    clock_root_buffer/Y       cap 12.31 fF   delay 28.5 ps
    clkbuf_0_clk_core/Y       cap 35.09 fF   delay 52.5 ps

The pin's net carries 1.3 fF in the flat timing (r10: 13.8 fF of wire
lumped in the model). The chip-level check then compares model and flat timing as in
the following table, as the difference of the model's slack less the flat
slack on the worst port of each group.

=====================================  =======================  =======================
Arcs                                   r10                      r11
=====================================  =======================  =======================
functional inputs and outputs, SS/FF   -3.55 to +3.10 ps        -0.76 to +0.24 ps
scan_in, shift, SS and FF              -4.0 to +4.4 ps          -3.87 to +4.05 ps
scan_out, shift, SS and FF             -0.6 to +0.5 ps          -0.52 to +0.32 ps
=====================================  =======================  =======================

Every functional arc now agrees within 1.0 ps, and the model is optimistic
by at most 0.24 ps. The first layout of this job still had seven
``cmd_data`` inputs whose first cell repair had left 55 to 58 um from the pin,
and ``cmd_data[52]`` read input hold 1.18 ps optimistic in the model. Global
route now puts a buffer at an input pin whose loads stand over 15 um away
(34 pins in this run). The scan_in arcs still differ by up to 4.1 ps,
with the model optimistic on hold. Their pins stand on the south edge below
the task row, and the first row lies 86 um north, so each scan_in net is a
wire over the task banks (15.5 fF and 1.8 kohm for ``scan_in[1]``) whose
resistance shields part of its capacitance in flat timing, while the model
lumps it on the pin. No cell can stand nearer the pin, and the pin map is
frozen, so these four rows stand in ``flow/chip/differences.txt`` with that
reason. The comparison fails on the views of r10 (4,592 port checks over the
tolerance).

2. Spare cells
==============

``flow/3_spare_cells.tcl`` inserts the plan of the specification (section
5.3) after the power grid: 29 clusters of 30 fixed cells on a 5 by 8 grid of
36.5 um, of which 11 points lie over macros. The cells as built are given in
the following table.

=============  ======  =============  ======
Cell           Count   Cell           Count
=============  ======  =============  ======
INVx2          116     XOR2x1         29
BUFx2          87      XNOR2x1        29
NAND2x1        116     AO22x1         58
NOR2x1         116     SDFHx1         116
AOI21x1        29      ICGx1          29
OAI21x1        29      TIELOx1        58
AOI22x1        29      all            870
OAI22x1        29
=============  ======  =============  ======

.. image:: r11_spare_cells.png
   :width: 300
   :alt: spare cell clusters over the placed cells

The picture shows the placed cells in grey, the macros in green and the
clusters in red, each with a square of 40 um (in x plus y) around it. Every
stage from global placement to the final DEF writes the list of spare cells
with their places and the nets of their pins, and fails if it differs from
the insertion's. Each stage's report ``NN_stage_spares.rpt`` says ``cells,
places and tie nets as inserted: yes``, and the final one counts 870 cells,
116 clocked registers and 812 of 812 outputs open. The 116 spare registers
are sinks of the tree, the clock gate's clock pin is tied low, and no
``[[allow]]`` or ``[[inserted]]`` entry was needed: the structure, equivalence
and RTL checks passed with them. In this run 55 of the 71,482 placed
standard cells lie 40 to 59 um from the nearest cluster (first layout: 10
cells, at most 42.7 um), in the corners that the clusters over the macros
would have served, so the plan's 40 um is not met everywhere.

The first sign-off of the new layout stopped in every netlist check, because
each tie cell had the name of the net it drives. The tie cells are now
``spare_cRC_tielo0`` and ``spare_cRC_tielo1``. The scan shift check counted
the spare registers as unchained (18,484 against 18,600) and now leaves them
out by name.

3. Hold buffers
===============

``scripts/hold_trace.tcl`` traced the 4,168 hold buffers of r10 on the
sign-off's FF parasitics. By endpoint kind they lie in front of register D
pins (2,951), SRAM inputs (1,036), scan inputs (106) and sensor pins (81).
The endpoints with the longest chains are the sensor's inputs (8 or 9
buffers each), which the sensor clock reaches 121 ps after its launching
registers, against a 30 ps hold and 8 ps of uncertainty, and then ports of
the aligner (5 buffers, 65 ps of path, of which 54 ps are hold buffers, 15 ps
required, +30 ps of slack). By cause the trace gave the following table.

=============================================  ====================  ====================
Endpoints by what their chain is needed for    r10: endpoints,       r11: endpoints,
                                               chains                chains
=============================================  ====================  ====================
needed for the requirement                     754, 2,138            654, 1,636
needed for skew alone                          81, 232               295, 539
needed for the margin alone                    415, 682              591, 762
meets the margin without its chain             1,031, 1,313          224, 279
=============================================  ====================  ====================

Half of r10's endpoints with hold buffers ended more than 7 ps above the
margin. Global route was replayed from r09's tree database: before its hold
repair 130 endpoints lay under 8 ps at FF and none under 0, and the repair
inserted 1,520 buffers. With the router's option that buffers only the
endpoints that miss the margin it inserted 159 for the same worst slack
(+8.10 ps). Setup repair was not the cause: without it, or with fewer cells
resized or no Vt swaps, the count changed by 24 at most. So the 476 buffers
that r09 had over r08, nearly all at global route, came from this padding.
Why r09 had more endpoints just above the margin than r08 was not measured
(no r08 database is kept); its clock-pin skew was 7 ps higher. Freeing the HB
delay cells saved about 170 cells and was not taken.

Hold repair now goes through ``repair_hold``, which ``tools/pnr_hooks.tcl``
gives that option, at every stage. Skew between short-path register pairs was
not recovered: it needs chains at 295 endpoints, and balancing them
would need useful skew in the tree. The buffers inserted at each stage are given in the
following table. In r11 the netlist holds 418 fewer than were inserted; the
step of the global route stage that took them out was not traced.

==================  ========  ========  ========
Stage, inserted      r09       r10       r11
==================  ========  ========  ========
placement           628       628       206
clock tree          1,727     1,727     1,727
global route        1,580     1,580     1,458
routed ECO          232       232 + 1   28
in the netlist      4,167     4,168     3,001
==================  ========  ========  ========

4. Power
========

Power at TT on the workload, by group, is given in the following table from
the sign-off's figures. Clock network, registers and combinational logic are
the sign-off's groups, and the macros carry the power that their views and
the design description state. Hold buffers and spare cells come from
``scripts/power_groups.py`` over the sign-off's per-instance table.

======================================  ==========  ==========  ==========
Group (mW)                              r10         r11 first   r11
======================================  ==========  ==========  ==========
clock network                           5.00        5.30        4.88
registers                               14.89       14.87       9.59
combinational logic                     8.82        8.51        8.76
of which hold buffers                   0.98        0.54        0.61
of which spare cells                    0           0.13        0.13
macros                                  92.84       92.84       92.84
leakage, within the groups above        2.52        2.49        2.50
total                                   121.6       121.5       116.1
======================================  ==========  ==========  ==========

The macros are fixed by their views. Of the rest, the registers were the
largest group, and in the first layout of this job the 9,769 registers with
an enable on the free-running tree took 11.6 mW, 1.19 uW each, while the
6,998 registers behind the RTL's clock gates took 0.12 uW each. Synthesis
now gates every enable of 32 bits or more (230 ICGx1 gates for 6,801 bits,
65,340 cells against 73,167), and the scan swap connects their test enables
to ``scan_en``. That took the registers from 14.87 to 9.59 mW. Smaller
enables were left ungated to keep the tree to 279 gates.

5. Results against r10 and r09
==============================

The figures of the three runs are given in the following table. Clock-pin
skew and the IR drop at the sensor pins come from the project's target
script.

=================================================  ===================  ===================  ===================
Figure                                             r09                  r10                  r11
=================================================  ===================  ===================  ===================
synthesized cells                                  72,820               73,167               65,340
placed cells                                       85,245               86,574               76,913
cell area after routing                            13,642.4 um2         13,772.1 um2         12,911.4 um2
SLVT share, placed                                 4.5%                 5.8%                 6.5%
wire length                                        845,177 um           857,033 um           860,191 um
clock gates                                        49                   49                   279
register and SRAM clock-pin skew, SS, TT, FF (ps)  31.9, 27.1, 26.5     31.9, 27.1, 26.5     43.0, 34.0, 30.8
mean register arrival, SS, TT, FF (ps)             269.4, 197.8, 158.3  269.6, 197.9, 158.4  284.8, 211.5, 170.1
sign-off clock skew, all clock pins                26.5 ps              26.5 ps              32.9 ps
port skew, SS                                      13.6 ps              13.4 ps              17.5 ps
clock slew, TT                                     43.9 ps              43.9 ps              39.2 ps
hold buffers in the netlist                        4,167                4,168                3,001
power, workload at TT                              121.5 mW             121.6 mW             116.1 mW
static IR drop, VDD rail                           0.88%                0.88%                0.88%
IR drop at the sensor VDD and VSS pins (mV)        4.45, 5.93           4.45, 5.93           4.38, 5.78
die area (goal at most 54,450 um2)                 54,449 um2           54,449 um2           54,449 um2
DRC (sign-off deck) and LVS                        clean                clean                clean
=================================================  ===================  ===================  ===================

The worst slack of each mode and corner is given in the following table.

=====  ======  =========  =========  =========  =========  =========  =========
Mode   Corner  Setup r09  Setup r10  Setup r11  Hold r09   Hold r10   Hold r11
=====  ======  =========  =========  =========  =========  =========  =========
func   SS      +63.0 ps   +64.2 ps   +49.6 ps   +27.1 ps   +27.0 ps   +17.1 ps
func   TT      +187.9 ps  +188.1 ps  +175.2 ps  +17.4 ps   +17.4 ps   +10.9 ps
func   FF      +253.0 ps  +253.5 ps  +241.4 ps  +8.3 ps    +8.2 ps    +5.9 ps
shift  SS      +559.6 ps  +559.6 ps  +555.3 ps  +27.1 ps   +27.0 ps   +12.8 ps
shift  TT      +567.1 ps  +567.1 ps  +565.0 ps  +17.4 ps   +17.4 ps   +7.2 ps
shift  FF      +572.7 ps  +572.7 ps  +571.5 ps  +8.3 ps    +8.2 ps    +3.1 ps
=====  ======  =========  =========  =========  =========  =========  =========

Two goals of the job are missed. Setup at SS is +49.6 ps against the goal
of +50 ps, on the path from the ``cpl_ready`` input to
``u_cpl.end_count[4]``: the input budget counts from the mean register
arrival, which the registers behind the new gates raised, while this
register hangs on the free tree 29 ps earlier. Repair at global route aimed
at +55 ps and reached +25.6 ps, and the routed ECO read +52.5 ps on the
flow's extraction. Hold at FF in shift mode is +3.1 ps against the goal of
+5 ps, from ``scan_in[9]`` to the first register of its chain: the flow's
constraints time the scan inputs without the shift mode's budgets, so no
stage repaired it, and the scan_in wire of section 1 adds to it. Func hold
at FF is +5.9 ps. The first layout of this job, without the synthesis gates
and with 5 ps of ECO hold margin, gave setup +100.9 ps and hold +4.7 ps at
FF in both modes, at 121.5 mW. Both misses stay open (README, section 2).

6. Sign-off and checks
======================

The project's own checks passed on the same layout: the four-state
simulation after reset (RTL and the synthesized netlist, 18 outputs), the
scan shift simulation (16 chains, 18,484 registers, 116 spare registers left
out), the target script (register and SRAM clock-pin skew 43.0, 34.0 and
30.8 ps at SS, TT and FF against 60; sensor pins 4.38 and 5.78 mV) and the
chip-level check of the views (section 1; functional ports -0.76 to +0.24
ps). Coverage was 99.0% of lines and 98.3% of branches, and 28 of 30 mutants
and 19 of 20 in control logic were caught; survivors 6, 16 and 101 are those
of earlier runs. Equivalence of the placed netlist with the RTL passed in the
project's own check as well. Hold chains in r11 by cause are given in
section 3: the padding without need fell from 1,313 chains to 279, while the
clock gates raised the chains that skew alone needs from 232 to 539.

7. Not checked
==============

The ECO flow (``make eco-finish ECO_PATCH=...``) was not run on the new base;
its sweep now keeps the spare cells, and the spare registers are extra
registers for its equivalence rounds, which were not tried. No spare cell was
used in a metal-only fix. The chip-level check times SS and FF only. The
sign-off's DRC deck judged its windows as in earlier runs. The dynamic drop
and glitch power were not judged.

8. Release
==========

Release 1.3 is commit 383f464. In a clean clone of it with ``build/`` linked
to an empty folder, ``make signoff`` took 27 minutes and gave::

    SIGNOFF PASS guadiana_ixe: 30 passed; not applicable: frozen, antenna,
    levels, faults

with the record check comparing against this run, and the project's own
checks passed. The final DEF equals this run's. ``signoff run
signoff/guadiana_ixe.toml --release`` in the same clone gave the same
verdict in 22 minutes, and ``.ci/run`` in another clone with an empty
``HOME`` passed in 280 s.
