======================================================
r05: RTL freeze, reworked grid and a passing sign-off
======================================================

This run takes the frozen RTL (commit a788e15) with the outline derived from
it, the reworked power grid and the clock tree fix to GDS (layout of commit
5106797), and runs the full sign-off on it in both modes with ``--record``
(``signoff run signoff/guadiana_ixe.toml --record``, about 22 minutes on the whole
machine). The verdict was::

    SIGNOFF PASS guadiana_ixe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

1. Changes since r04
====================

Two long paths appeared once every port had a buffer of its own and the grid
took more of M5 and M6. Placement read -62.7 ps from the aligner's stage
register through three 32-bit additions into the resync report's dropped
byte count, and -46.2 ps from ``cpl_ready`` through the staging count into
``almost_full``. The byte count is now finished one cycle later, which the
report's release always allows, and ``almost_full`` compares the count without
the cycle's pop and takes the pop into the compare. The function is the same
and every bench run passes unchanged. The results before and after are given
in the following table (placement at SS, ideal clocks).

==============================================  ==========  ==========
Figure                                          Before      After
==============================================  ==========  ==========
worst setup slack, placed                       -62.7 ps    +45.6 ps
resync report dropped-byte count                -62.7 ps    met
cpl_ready to almost_full                        -46.2 ps    met
placed utilization                              55.9%       56.0%
==============================================  ==========  ==========

Hold repair first kept 15 ps before the tree as well as after global route,
which cost 80 ps of setup at placement with no gain, so it keeps 5 ps before
the tree and 15 ps on routed wires. That added about 7,800 hold buffers at
global route, mostly on scan inputs.

2. Results
==========

The sign-off's main figures are given in the following table.

==================================  ==============================================
Figure                              Value
==================================  ==============================================
synthesized cells                   72,513 (18,486 registers)
placed instances                    97,585, 14,608 um2 of standard cells
die, core                           184.842 x 294.570 um (54,449 um2),
                                    core 182.682 x 292.410 um
setup slack, func, SS               +44.8 ps (cpl_ready to u_cpl.end_count[4])
hold slack, func and shift, FF      +6.5 ps
setup slack, shift, SS              +560 ps
clock arrival, SS                   273 ps mean at the registers
clock skew, all clock pins          167 ps, SRAMs and clock gates included
port skew, SS                       16.5 ps (limit 58.8 ps)
clock slew, TT                      45.2 ps (limit 60 ps)
power, workload at TT               123.2 mW
IR drop, VDD and VSS                0.88% and 0.85% (limit 3%)
IR drop at the sensor pins          4.48 mV and 5.94 mV, 0.71% and 0.94% (2%)
DRC, LVS, routing                   0 markers, clean, 0 violations
coverage                            99.0% of lines, 98.3% of branches
mutants                             28 of 30 caught, 17 of 20 in control logic
netlist simulation                  all 11 runs on synthesis and final netlist,
                                    from three random starts and from all ones
==================================  ==============================================

The project's own scripts were run on the same layout: the scan shift
simulation passed all 16 chains (1,155 or 1,156 registers each), the
four-state simulation found no unknown control output after reset, the
floorplan check passed all ten items, and the target script gave::

    PASS SLVT share: 3.3% (3246 of 97585 cells), limit 35%
    PASS clock clk_core: insertion delay 56.4 to 181.6 ps, mean 165.4 ps, skew 125.1 ps at 18504 sinks
    PASS IR drop at the sensor VDD: 4.48 mV at u_sensor_if.u_sensor/VDD (0.71% of 0.63 V), limit 12.6 mV
    PASS IR drop at the sensor VSS: 5.94 mV at u_sensor_if.u_sensor/VSS (0.94% of 0.63 V), limit 12.6 mV

The target script's clock arrivals come from the platform's extraction rules
and read about 110 ps lower than the sign-off's 273 ps and the tree
builder's 277 to 295 ps at SS. The cause was not found, so the sign-off's
figures are the ones quoted elsewhere, and the difference is listed as open.

3. Worst paths and verdicts
===========================

The worst setup and hold path of each mode and corner is given in the
following table, from the sign-off's slack check.

=====  ======  =====  ========  ==========================================================================
Mode   Corner  Check  Slack ps  Path
=====  ======  =====  ========  ==========================================================================
func   SS      setup  +44.8     cpl_ready to u_cpl.end_count[4]$_SDFF_PP0_/D
func   SS      hold   +18.0     u_task.new_task_held[113]$_DFF_P_/QN to u_task.table_read_data[83]$_DFF_P_/SI
func   TT      setup  +175.1    cpl_ready to u_cpl.end_count[4]$_SDFF_PP0_/D
func   TT      hold   +9.5      u_task.new_task_held[113]$_DFF_P_/QN to u_task.table_read_data[83]$_DFF_P_/SI
func   FF      setup  +241.3    cpl_ready to u_cpl.end_count[4]$_SDFF_PP0_/D
func   FF      hold   +6.5      u_task.new_task_held[113]$_DFF_P_/QN to u_task.table_read_data[83]$_DFF_P_/SI
shift  SS      setup  +560.1    rst_n to u_reset_sync.stage_1$_DFF_P_/D
shift  SS      hold   +18.0     u_task.new_task_held[113]$_DFF_P_/QN to u_task.table_read_data[83]$_DFF_P_/SI
shift  TT      setup  +567.5    rst_n to u_reset_sync.stage_1$_DFF_P_/D
shift  TT      hold   +9.5      u_task.new_task_held[113]$_DFF_P_/QN to u_task.table_read_data[83]$_DFF_P_/SI
shift  FF      setup  +573.1    rst_n to u_reset_sync.stage_1$_DFF_P_/D
shift  FF      hold   +6.5      u_task.new_task_held[113]$_DFF_P_/QN to u_task.table_read_data[83]$_DFF_P_/SI
=====  ======  =====  ========  ==========================================================================

The sign-off printed one line for each check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 65 s
    PASS  placement    4 of 4 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  crossings    4 of 4 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 329 s
    PASS  gatesim      22 of 22 items passed, 364 s
    PASS  grid         7 of 7 items passed, 398 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  electrical   13 of 13 items passed, 579 s
    PASS  parasitics   3 of 3 items passed, 584 s
    PASS  corners      11 of 11 items passed, 585 s
    PASS  slack        36 of 36 items passed, 586 s
    PASS  power        3 of 3 items passed, 617 s
    PASS  macros       19 of 19 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 753 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  ir           2 of 2 items passed, 809 s
    PASS  routing      6 of 6 items passed, 1027 s
    PASS  exceptions   3 of 3 items passed, 1356 s
    PASS  clocks       10 of 10 items passed, 1357 s
    PASS  constrained  19 of 19 items passed, 1357 s
    PASS  sdc          20 of 20 items passed, 1358 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Five mutants survive in this run, each answered by reading the design, as
the following table gives. Mutant 21 of an earlier draw now counts as set
aside by the sign-off's rule.

=======  =====================================================  ==========================================
Mutant   Change                                                 Why no run catches it
=======  =====================================================  ==========================================
6        ``u_parser.head_age[2]`` stuck at 0                    hold entries leave at age 1 or 2, so
                                                                an age of 4 or more is never reached
16       record macro ``read_enable`` stuck at 1                every reader takes the data in the cycle
                                                                after its own read of the same word, so
                                                                only power changes
97       task write buffer entry never cleared by the drain     needs the third entry of the write
                                                                buffer, which port traffic does not fill
100      parser ``pdu_end_valid`` reset from the wrong stage    needs a one-cycle reset pulse right after
                                                                a PDU end, which no run applies
102      ``stage_valid`` stuck at 1 beside ``flush``            ``flush`` always implies ``stage_valid``
=======  =====================================================  ==========================================

4. Views and checks of the checks
=================================

``make views`` then built the hand-off views from this layout: LEF, Liberty
for SS, TT and FF (one session a corner), the netlist, SPEF for each corner
and the SDC. The GDS is the layout's own ``final.gds``.

The scan shift script was run once on a copy of the final netlist in which
the scan inputs of the eleventh registers of chains 0 and 1 were swapped. It
failed on exactly those chains::

    FAIL scan chain 0: scan_out[0] follows scan_in[0] at no delay up to 1156
    FAIL scan chain 1: scan_out[1] follows scan_in[1] at no delay up to 1156
    PASS scan chain 2: 1155 registers, inverting

5. Not run
==========

The power figure comes from the bench's workload run, whose activity is that
of 256 bits a cycle with PDUs of 64 bytes or more. The views were not read
back into a chip-level run.
