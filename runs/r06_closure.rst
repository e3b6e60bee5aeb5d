=================================================
r06: designed clock tree, chains in tree order
=================================================

This run builds the frozen RTL (commit a788e15) to GDS with the clock tree
stage reworked and the scan chains stitched again after the tree, and runs
the full sign-off in both modes with ``--record`` (``signoff run
signoff/guadiana_ixe.toml --record``, about 23 minutes on the whole machine).
The layout comes from commit f757cb4 and keeps the outline of r05. The verdict
was::

    SIGNOFF PASS guadiana_ixe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

1. The r05 tree by branch
=========================

The r05 tree was read on the sign-off's own SS and FF parasitics, by walking
``clk_core`` from the port through every buffer and clock gate to each sink
and timing the late arrival at every clock pin. The arrivals by branch at SS
are given in the following table.

===============================  ======  ==================  =========================================
Branch                           Pins    Arrival at SS (ps)  Reading
===============================  ======  ==================  =========================================
ungated registers                11,486  282.7 to 312.5      latest are the ``dma_`` output registers
                                                             at the east edge, farthest from the root
registers behind 49 clock gates  6,998   282.6 to 303.4      balanced with the ungated registers
clock gate clock pins            49      171.2 to 237.0      one subtree level above their registers,
                                                             as a gate must be
SRAM clock pins, 17 of 18        34      284.2 to 306.0      at the registers' depth
SRAM ``u_seq.u_bank_1_high``     2       205.6               fed beside the nearest leaf, which sat on
                                                             a short branch
sensor divider register          1       130.6               the builder balances the generated sensor
                                                             clock at the sensor pin, so its source
                                                             register is early
===============================  ======  ==================  =========================================

So the registers themselves spread by about 30 ps. One SRAM was 87 ps early
and the divider register 160 ps early. The hold buffers had another cause.
Of the 17,545 hold buffers in the r05 netlist, 15,006 lay on paths into
scan inputs. The chains were stitched by location before the tree existed,
so neighbours in a chain were often clocked from branches that part near the
root. The SDC's 5% derates then act on the whole unshared part of both clock
paths, about 19 ps at FF for a 190 ps tree, on top of the 8 ps of uncertainty,
and a path of one register's clock-to-output cannot cover that.

2. Changes
==========

The clock tree stage (``flow/7_cts.tcl``) now works as follows.

- Each of the 49 clock gates is moved to the median of the registers that it
  clocks before the tree is built, so that its subtree is short.
- The SRAM clock pins are taken off ``clk_core`` before the tree, as before.
  Each SRAM then gets its own buffer, fed from the net that feeds an ungated
  leaf buffer. Only leaves whose registers arrive within 8 ps of the register
  mean qualify, and the nearest of those is taken.
- The sensor clock keeps the branch that the builder gives it, with one
  buffer south of the keep-out. Its timing against the sheet's 150 ps setup
  and 30 ps hold is given in section 3.
- The 16 chains are stitched again after the tree, in the order of a walk
  down it. The registers of a leaf net are taken in a nearest-neighbour tour,
  and then the subtrees below, the nearest first. The walk is cut into 16
  equal shares, which are given to the scan ports from west to east. 17,980
  of the 18,465 shift paths now join two registers of one leaf net. The
  chains hold 1,155 or 1,156 registers, and the ports stay on the south edge.

Hold repair on routed wires keeps 8 ps instead of 15 ps, because detailed
routing took 3 to 6 ps from the fast-corner hold slack left at global route
in trial runs on the r05 placement.

A scripted ECO stage (``flow/10_eco.tcl``) now stands between detailed routing
and the finish. It reads the routed stage's extraction and repairs setup below
30 ps at SS or hold below 2 ps, with unchanged cells locked, and reroutes the
nets whose pins changed. In r06 it found nothing below those margins (setup
+40.1 ps, hold +5.7 ps at FF on the flow's extraction) and passed the routed
database on unchanged. It was tried once with the hold margin raised to 10 ps
on the same database: it added 355 cells, routed 683 nets again with no router
violation, and raised hold at FF from +5.7 ps to +12.5 ps with setup unchanged.

3. Results
==========

The figures of r05 and r06 are given in the following table. Clock arrivals
are late arrivals on the sign-off's parasitics, and the skew figures leave
out the divider register (section 1).

=================================================  ==================  ==================
Figure                                             r05                 r06
=================================================  ==================  ==================
register and SRAM clock pins, SS                   205.6 to 312.5 ps   273.9 to 303.0 ps
register and SRAM clock-pin skew, SS               106.9 ps            29.1 ps
register and SRAM clock-pin skew, FF               67.5 ps             24.5 ps
register clock-pin skew, SS                        29.8 ps             24.8 ps
sign-off mean register arrival, SS, TT, FF         273.1, 201.0,       266.8, 196.4,
                                                   160.7 ps            156.4 ps
sign-off clock skew, all clock pins                166.6 ps            143.7 ps
port skew, SS                                      16.5 ps             11.2 ps
clock slew, TT                                     45.2 ps             46.0 ps
hold buffers in the netlist                        17,545              3,417
hold buffers added at placement, tree, route       704, 9,031, 7,810   704, 1,536, 1,177
placed cells                                       97,585              83,221
cell area after routing                            14,607.6 um2        13,439.6 um2
wire length                                        860,863 um          847,935 um
power, workload at TT                              123.2 mW            122.4 mW
die area (goal at most 54,450 um2)                 54,449 um2          54,449 um2
=================================================  ==================  ==================

The worst slack of each mode and corner is given in the following table.

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup r05    Setup r06    Hold r05     Hold r06
=====  ======  ===========  ===========  ===========  ===========
func   SS      +44.8 ps     +43.0 ps     +18.0 ps     +24.8 ps
func   TT      +175.1 ps    +173.1 ps    +9.5 ps      +16.0 ps
func   FF      +241.3 ps    +240.0 ps    +6.5 ps      +6.9 ps
shift  SS      +560.1 ps    +560.0 ps    +18.0 ps     +11.1 ps
shift  TT      +567.5 ps    +567.4 ps    +9.5 ps      +12.4 ps
shift  FF      +573.1 ps    +573.0 ps    +6.5 ps      +6.9 ps
=====  ======  ===========  ===========  ===========  ===========

The sensor interface's worst slacks from the sign-off (per-endpoint slack
lists of each mode and corner) are +766.9 ps setup and +75.2 ps hold at SS,
and +873.3 ps setup and +27.6 ps hold at FF, on the inputs that need 150 ps
setup and 30 ps hold at the sensor clock pin. The outputs, which arrive
280 ps after that pin, meet setup by +743.8 ps and hold by +237.3 ps at SS.
