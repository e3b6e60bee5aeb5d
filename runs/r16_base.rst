=====================================================
r16: base layout of release 2.2 at 850 and 950 MHz
=====================================================

This run lays out the release 2.2 RTL (release 2.1 with the five
receive-path mends of review items V1 to V4 and V7) as a new base, from the
flow of release 2.0 with the views check of commit ad3ebb7, at the 950 MHz
grade, and signs the one database off at both grades, one after the other,
with ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
790850b beside the lock (50 minutes)::

    SIGNOFF PASS guadiana_ixe: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS guadiana_ixe_950: 30 passed; not applicable: frozen,
    antenna, levels, faults

The outline, the pin map, the layers and the macro and sensor places are
those of release 2.0, and the LEF abstract that ``make views`` writes is byte
for byte release 2.0's, which the ``[[rebuilt]]`` entry of both
configurations compares. The timing models are new. The same layout was
first built in the working tree's build folder, with a final DEF and timing
models equal to the release clone's byte for byte. There a 950 MHz sign-off
without ``--release`` passed every check but ``rebuilt``, since the
committed timing models were still release 2.1's, and they were updated.

1. Flow
=======

The flow is release 2.0's (run record r14). Two things changed around it.

- Every bench of the sign-off runs from a copy of ``tb/`` that ``make
  bench-source`` patches with ``tb/locked_bench.patch`` (the ID, and control
  PDUs in the ``min_pdu`` stream), and the extra benches of release 2.1's
  ECO configuration, the restore checks and the framing bench, join both
  grades' configurations with the receive bench. The ECO flow leaves the
  build.
- The chip-level check of the views bounds ``rst_n`` at half the grade's
  period, counted with clock latency, and compares it (section 4).

The layout took 8 minutes on four cores, from synthesis to GDS. The stage
figures are given in the following table, in ps at 950 MHz, from the flow's
own reports (func mode).

==================  =============  =============  =============
Stage               Setup SS       Hold SS        Hold FF
==================  =============  =============  =============
6_place_repair      +57.7          +21.5          +5.3
7_cts               +10.5          +16.1          +5.2
8_global_route      +46.3          +21.5          +8.1
9_detail_route      +53.5          +23.7          +6.1
10_eco              +53.5          +27.7          +8.8
==================  =============  =============  =============

Global routing reported no overflow and detailed routing no violation. The
routed ECO added 64 hold buffers. A trial layout of the release 2.1 RTL by
the same flow, made first to time the flow and to try the views check, gave
+39.6 ps of setup at SS and +9.0 ps of hold at FF after its routed ECO.

2. Figures
==========

The figures of both grades are given in the following table, from the
sign-offs of ``signoff/guadiana_ixe.toml`` and
``signoff/guadiana_ixe_950.toml`` against release 2.1 (run r15).

==============================  ===================  ======================  ===================
Figure                          r15 (2.1), 950 MHz   r16, 950 MHz            r16, 850 MHz
==============================  ===================  ======================  ===================
setup, func, SS / TT / FF       +49.2 / +144.5 /     +63.2 / +145.2 /        +187.2 / +269.2 /
                                +184.1 ps            +186.3 ps               +310.3 ps
hold, func, SS / TT / FF        +21.8 / +15.1 /      +25.9 / +15.3 /         same
                                +7.0 ps              +5.4 ps
setup, shift, SS                +497.0 ps            +461.4 ps               +523.4 ps
worst setup path at SS                               u_seq.stage_conn[2]     same
                                                     to u_seq.retire_write
                                                     [41], the retire loop
worst setup path at TT, FF                           cpl_ready to u_cpl.     same
                                                     staging_count[1]
worst hold path at FF                                u_parser.payload_data   same
                                                     [77] to a staging
                                                     macro's data pin
clock insertion, SS / TT / FF                        287.1 / 214.7 /         same
                                                     174.0 ps
register and SRAM skew, SS                           39.8 ps                 same
clock-pin skew, SS              36.5 ps              34.9 ps                 same
port register skew, SS          18.2 ps              16.6 ps                 same
clock-pin slew at TT            44.5 ps              38.5 ps                 same
SLVT share                                           13.5%                   same
cells                           77,647 placed        66,942 synthesized,     same
                                                     79,618 placed
cell area after routing         13,049 um2           13,243.5 um2            same
power, workload at TT           129.87 mW            129.94 mW               116.45 mW
IR drop, rails                  0.98%                0.98% (6.85 mV)         0.88% (6.13 mV)
IR drop, sensor pins            4.43, 5.81 mV        4.40, 5.79 mV           4.39, 5.78 mV
wire length                     869,094 um           856,604 um              same
DRC, LVS, routing               clean                clean                   clean
==============================  ===================  ======================  ===================

The mends cost 18 registers and about 600 cells in synthesis (66,942
against 66,352 standard cells for the release 2.1 RTL by the same script),
and the retire loop stays the worst setup path at SS. Hold at FF is +5.4 ps
at sign-off against +8.8 ps in the flow's routed ECO, on the path from the
parser's payload register to a staging macro, so the goal of +5 ps holds by
0.4 ps.

3. Bench, coverage and mutants
==============================

The receive bench (``tb/ixe_receive_tb.sv``) has seven runs: ``long_payload``
(V1), ``long_ahs`` (V2, with drops behind long headers), ``edge_header`` (U12
and V7), ``marker_latency`` (V3), ``control_rate`` (V4), ``header_latency``
(the latency of beat-edge headers behind a gap, and of control responses with
long headers, V8 and V9, measured) and ``cut_control`` (cut control bursts
before whole ones). On the release 2.1 RTL (commit af4e1aa) the first five
fail with the messages of the defects' reports, for example::

    MISS cycle 328: Data-In, DataSegmentLength 8225, 8276-byte burst of 259
    beats, digests 0/0: dma_: transfer of PDU 0 ends with dma_tlast after
    8224 bytes in 257 beats, expected 8225 bytes in 258 beats

and ``min_pdu``'s figure, with control PDUs in its stream, is 2.16 cycles.
On release 2.2 every run passes. The digest bench's new run
``staging_full`` holds ``cpl_ready`` low while PDUs, refused commands and
resync bursts arrive, and checks that the port stays closed and every
completion leaves whole.

Coverage over all benches is 99.85% of lines and 99.51% of branches, and
98.2% and 97.2% by the design's own bench. The mutation check catches 27 of
30 of the general draw and 19 of 20 of the control draw. The survivors are
16, 19 and 21, whose reasons are those of run record r14, section 6, and 104
of the control draw, which is r15's mutant 102 on the changed aligner. Its
term now reads the bytes not yet consumed, since the compaction fills a beat
from the next one, and ``make mutant104`` proves it 0 by k-induction (23 s)
under the interface's stream rules and the register rules, with a cover of
the guarded state and a power-up run and a sanity copy that fail as they
must. The old properties of mutant 102 still passed on the changed aligner
but no longer described the mutant. Mutant 100, the staging count's
``over_limit`` at 0, survived the first draw on release 2.2 and is caught by
``staging_full``.

4. Views
========

``make views-check`` passes at both grades. Compared for the first time,
``rst_n`` agrees within 0.02 ps once the bound counts clock latency (679.82
against 679.84 ps at SS, 950 MHz). Under the block's own bound, which
ignores it, the flat block has +461.4 ps, so a model timed that way reads
218 ps too much (266 ps in the trial layout of section 1, 761.6 against 495.7
ps), because ``write_timing_model`` folds the block's clock insertion into
the reset arc. The integration notes therefore ask a chip that uses the
models to count latency. The rising setup arc from ``cpl_ready`` reads
1.1 ps more slack at SS than the flat block (69.78 against 68.65 ps at 950
MHz), 0.63 ps over the worst of both edges and so over the comparison's 0.5
ps of optimism; it is listed in ``flow/chip/differences.txt``, and its cause
was not traced. The ``scan_in`` rows differ by up to 6.2 ps in shift mode,
as before.

5. Checks
=========

Both sign-offs passed every check with the release bars: lock, rebuilt
views, size, structure, design, bench (the design bench's 12 runs),
coverage (98.2% of lines and 97.2% of branches by the design's own bench,
which binds at a release), mutants (27 of 30 and 18 of 20 by the design's own
bench), gate simulation, equiv, rtl, crossings, placement, grid, slack in both
modes at SS, TT and FF, corners, parasitics, clocks, electrical, power, IR
drop, routing, macros, DRC, LVS, the constraints checks, the goals (setup at
least +50 ps at 850 MHz, hold at least +5 ps, die area 54,448 to 54,450 um2,
throughput, PDU interval and latency in cycles) and the record. Excerpts of
both reports stand in ``runs/r16_signoff.txt``.

The project's own checks passed at both grades (``make -k xcheck scan_shift
check_targets views-check`` after each sign-off): the four-state check after
reset on the RTL and the synthesized netlist, the scan shift through the 16
chains of the final netlist (18,508 registers in chains of 1,156 and 1,157;
the 116 spare registers are in no chain), the target script (SLVT share
13.5%, register and SRAM skew 39.8 ps at SS against a limit of 58.8 and 52.6
ps, IR drop at the sensor pins within 4.40 and 5.79 mV against 12.6 mV) and
the chip-level check of the views of section 4. ``.ci/run`` passed with an
empty ``HOME`` on commit 790850b in 323 s.

The rtl check proved every output and 18,398 of the 18,513 registers' next
states equal to the RTL. The other 115 compare points, among them
``u_cpl.almost_full`` and the parser's data CRC registers, rest on 64 random
runs of 20,000 cycles without a difference, which the check reports as not a
full proof; it passes. The equiv check proved the routed netlist equal to the
synthesized one on every output and register, and CI's equivalence of the
placed netlist with the RTL ended EQUIVALENT (exit 0), both with ``scan_en``
at 0.

6. Not checked
==============

No run builds the fallback of the marker fill (a gap right behind a marker
beat, or a second marker in the next beat's first lanes), the depth-4 stall
of a waiting RESYNC report, or a cut burst ending on a marker at a shift of
0 (review items V10, V11 and U10). The bound of the hold queue head's age
(mutant 19) is checked in the design bench's runs, not in the receive
bench's long control headers, whose early beats leave the head at any age.
The chip-level check times SS and FF only. Power and IR drop rest on
typical-only SRAM and sensor views and leave out glitch power.

7. Release
==========

Release 2.2 and its release checks are given in the README, section 3.1.
The release runs compared their figures with those of run r14 then in
``runs/signoff.csv`` (within 2%), and two runs with ``--record``, limited to
the checks whose figures are recorded (bench, size, placement, routing,
slack, power and the constraints checks), wrote r16's figures there.
