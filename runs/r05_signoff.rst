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

3. Not run
==========

The hand-off views (``make views``) were not built for this run. The power
figure comes from the bench's workload run, whose activity is that of 256
bits a cycle with PDUs of 64 bytes or more.

The routed layout is ``r05_final.png`` and the congestion map of the placed
design is ``r05_congestion.png``, both reduced copies of what ``make
pictures`` draws.
