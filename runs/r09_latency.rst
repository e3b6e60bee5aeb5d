=====================================================
r09: shortened completion path of release 1.1
=====================================================

This run takes the RTL of commit 7fdcbdc through the whole flow, from
synthesis on, with the floorplan, outline, clock tree, scan order and ECO
stage of r08, rebuilds the hand-off views and runs the full sign-off with
``--record`` (``signoff run signoff/guadiana_ixe.toml --record``, 22.5 minutes
on eight cores). The layout and the views come from commit db6fc11, which
differs from 7fdcbdc only in the committed timing models and the
specification. The verdict was::

    SIGNOFF PASS guadiana_ixe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

1. What changed and why
=======================

Run r08 gave 13 cycles for a response with 20 bytes of sense data and 14 for
a Data-In with status, counted from the beat with the PDU's last byte, where
the requirements allow 11. Three cycles went into the staging macros and the
entry's flag. The payload path now loads the ``dma_`` beat register directly
from the parser's beat while staging is empty, and a staged completion leaves
in the cycle of its transfer event (commit 535ee9a). The design review of
that change found that a header-only control response, whose whole PDU is
sent on ``dma_``, took 12 cycles from its last header byte (review item L1),
so the parser now releases payload in the cycle after the header event, and
the payload path applies a decision in the cycle in which it arrives
(commit 7fdcbdc). Specification sections 3.3 to 3.5 give the paths.

A second bench top, ``ixe_latency_tb``, adds nine directed runs of the new
path, listed with the review items that they cover in the design review's
table (L1 to L8). Every run passes. The sign-off runs them under its coverage
and mutation checks, since its bench check runs the design's own bench alone.
They print both latency counts, given in section 2.

2. Latency and the new paths
============================

The completion latencies are given in the following table. The locked bench
gives the first three rows, and the latency bench the others.

===========================================  ============  ============  ============
PDU                                          Counted from  r08, cycles   r09, cycles
===========================================  ============  ============  ============
header-only response                         header        9             9
response with 20 bytes of sense data         last byte     13            10
Data-In with status, bench lengths           last byte     14            10
Data-In with status, data in the header's    last byte     not run       11
last beat
response with sense data                     header        not run       11
header-only task management response         header        12 (review)   11
text response, 16 bytes                      last byte     not run       11
===========================================  ============  ============  ============

The r08 figure of the task management response comes from the design
review's count of the r08 RTL, not from a run.

The new paths were timed on the sign-off's SS parasitics in ``func``. The
decision path and the ready input keep well inside the period::

    u_seq.retire_result[33] -> u_payload.write_pointer[7]      slack 280.9 ps
    u_seq.retire_result[33] -> u_payload.dma_tdata[162]        slack 290.4 ps
    u_task.result_payload_pass -> u_payload.dma_tdata[162]     slack 345.7 ps
    dma_tready -> u_payload.dma_tdata[162]                     slack 468.3 ps
    u_parser.released[0] -> u_parser.payload_data[185]         slack 445.6 ps
    u_payload.transfer_done -> u_cpl.cpl_data[68]              slack 580.7 ps

The worst setup path of the block is still elsewhere (+63.0 ps at SS).

3. Results against r08
======================

The figures of the two runs are given in the following table. Clock-pin skew
and arrivals come from the project's target script on extracted wires.

=================================================  ==================  ==================
Figure                                             r08                 r09
=================================================  ==================  ==================
synthesized cells (sign-off count)                 72,274              72,820
placed cells                                       83,474              85,245
cell area after routing                            13,452.0 um2        13,642.4 um2
SLVT share, placed                                 5.1%                4.5%
wire length                                        846,994 um          845,177 um
register and SRAM clock-pin skew, SS, TT, FF       24.9, 18.5,         31.9, 27.1,
                                                   15.8 ps             26.5 ps
register and SRAM clock pins, SS                   269.6 to 294.5 ps   258.7 to 290.6 ps
mean register arrival, SS, TT, FF                  278.1, 208.0,       269.4, 197.8,
                                                   167.8 ps            158.3 ps
sign-off clock skew, all clock pins                22.5 ps             26.5 ps
port skew, SS                                      9.3 ps              13.6 ps
clock slew, TT                                     43.4 ps             43.9 ps
hold buffers in the netlist                        3,691               4,167
hold buffers at placement, tree, route, ECO        841, 1,764,         628, 1,727,
                                                   930, 156            1,580, 232
power, workload at TT                              122.4 mW            121.5 mW
static IR drop, VDD and VSS rails                  0.88%, 0.85%        0.88%, 0.85%
IR drop at the sensor VDD and VSS pins             4.46, 5.96 mV       4.45, 5.93 mV
die area (goal at most 54,450 um2)                 54,449 um2          54,449 um2
=================================================  ==================  ==================

The worst slack of each mode and corner is given in the following table.

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup r08    Setup r09    Hold r08     Hold r09
=====  ======  ===========  ===========  ===========  ===========
func   SS      +73.1 ps     +63.0 ps     +26.7 ps     +27.1 ps
func   TT      +194.5 ps    +187.9 ps    +17.2 ps     +17.4 ps
func   FF      +257.9 ps    +253.0 ps    +10.4 ps     +8.3 ps
shift  SS      +560.4 ps    +559.6 ps    +26.7 ps     +27.1 ps
shift  TT      +567.7 ps    +567.1 ps    +17.2 ps     +17.4 ps
shift  FF      +573.3 ps    +572.7 ps    +10.4 ps     +8.3 ps
=====  ======  ===========  ===========  ===========  ===========

The flow's own slacks at SS were +32.2 ps setup after placement, +38.3 ps
after the tree, +58.7 ps at global route and +67.2 ps after detailed routing,
with no router violation. Before the ECO stage hold read +25.9 ps at SS and
+4.8 ps at FF on the flow's extraction, so the ECO stage added 232 hold
buffers and routed 431 nets again with no violation.

The hold buffers rose by 476 against r08, nearly all at global route (930 to
1,580), and the clock-pin skew at SS by 7 ps. The netlist is a new synthesis
with 546 more cells, so placement and the tree differ throughout. The cause of
the larger repair at global route was not traced further. Hold closes at
every corner, with +8.3 ps at FF.

The project's own checks then passed on the same layout: the four-state
simulation (18 outputs, RTL and netlist), the scan shift simulation (16
chains of 1,155 and 1,156 registers, 18,484 in all), the target script, and
the chip-level check of the views, where model and flat timing agree within
5 ps. The model and the flat block now differ by 2.3 to 4.0 ps on most port
groups, against under 1 ps in r08, with the model optimistic by up to 3.1 ps
on input setup and output hold. The cause was not traced. The target script gave::

    PASS clock clk_core at SS: mean register arrival 269.4 ps, register and SRAM arrival 258.7 to 290.6 ps, skew 31.9 ps at 18507 pins
    PASS clock clk_core skew at SS: 31.9 ps over register and SRAM clock pins, limit 60 ps
    PASS IR drop at the sensor VDD: 4.45 mV at u_sensor_if.u_sensor/VDD (0.71% of 0.63 V), limit 12.6 mV
    PASS IR drop at the sensor VSS: 5.93 mV at u_sensor_if.u_sensor/VSS (0.94% of 0.63 V), limit 12.6 mV

The routed layout, the placed layout and the placement's congestion map are
shown below.

.. image:: r09_final.png
   :width: 300
   :alt: routed layout of r09

.. image:: r09_place.png
   :width: 300
   :alt: placed layout of r09

.. image:: r09_congestion.png
   :width: 300
   :alt: congestion map of the placed layout of r09

4. Verification
===============

The run of ``signoff run signoff/guadiana_ixe.toml --only
lock,design,bench,coverage,mutants`` on commit 7fdcbdc passed: coverage 99.0%
of lines and 98.3% of branches by the design's own bench, and 27 of 30
mutants and 19 of 20 in control logic. The same run on commit 94745a6, with
the latency bench, gave the same figures and survivors. Mutants 6, 16 and 101 are those of
r08 (101 was drawn as 102 there). Mutant 21, new in this draw, holds the
parser's data digest flag at 1 where it marks the beat with a PDU's last data
byte. By reading of the RTL, it then marks that beat also for a PDU without
a data digest, but every reader of the mark is gated by that PDU's own
digest flag, and the next PDU's first beat clears it, so no output can
change and no test can catch it. The protocol models were run again
(``make model``) and passed, although the change touches nothing they state.

5. Release 1.1
==============

Release 1.1 is commit 05011f7. It was cloned into an empty folder, with
``build/`` a link to an empty folder outside the checkout, and the following
commands were run in it. The figures of both sign-off runs equal those of
section 3 in every recorded digit.

=====================================================  =========  ======  ==========================================
Command                                                Time       Result  Verdict
=====================================================  =========  ======  ==========================================
``make signoff CPUS=4-7 THREADS=4``                    33.5 min   passed  SIGNOFF PASS, 30 passed, the record check
                                                                          comparing 20 of 20 items
``signoff run signoff/guadiana_ixe.toml --release``    23.8 min   passed  SIGNOFF PASS, 30 passed
=====================================================  =========  ======  ==========================================

After the sign-off, ``make signoff`` ran the project's own checks, which
passed with the figures of section 3, and the checkout was left unchanged.
The release run, which counts the design's own bench alone, caught 27 of 30
mutants and 19 of 20 in control logic, with survivors 6, 16, 21 and 101. At
the same time ``.ci/run`` was run on commit 05011f7 in a second clone with an
empty ``HOME`` and passed in 565 s.

6. Not run
==========

The latency bench checks order and bounds, not the exact cycles of
specification section 3.3, which were read from a trace of the locked
bench's latency run. It cannot see inside the engine, so the completion
unit's same-cycle case is shown only by completions offered in consecutive
cycles. A PDU dropped as stale that also has a bad data digest is built by
no run (design review, section 3). The sign-off's DRC deck judged 114 of the
die's 570 windows.
