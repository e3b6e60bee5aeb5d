=====================================================
r17: base layout of release 2.3 at 850 and 950 MHz
=====================================================

This run lays out the release 2.3 RTL (release 2.2 with the mends of review
items V8, V10, V11 and W1 to W8) as a new base, from the flow of release 2.2
at the 950 MHz grade, and signs the one database off at both grades, one
after the other, with ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit 843b381 beside the lock (63 minutes)::

    SIGNOFF PASS guadiana_ixe: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS guadiana_ixe_950: 30 passed; not applicable: frozen,
    antenna, levels, faults

The project's own checks failed at both grades on the target script's skew
over register and SRAM clock pins (section 4), so release 2.3 is not signed
off, and on the views check's list of differences, which a later commit
mended.

The outline, the pin map, the layers and the macro and sensor places are
those of release 2.0, and the LEF abstract that ``make views`` writes is byte
for byte release 2.0's. The timing models are new and were committed from
the working tree's build of the same layout (commit 4f895f9),
whose final DEF equals the release clone's byte for byte.

1. Defects and mends
====================

The report behind release 2.3 named three defects. Each has runs of the
receive bench that fail on the release 2.2 RTL (commit 92714eb) and pass on
release 2.3, as the following table gives.

=====================================  ==========================  ==========================
Run                                    Release 2.2                 Release 2.3
=====================================  ==========================  ==========================
``marker_pause``, one marker, pauses   23 of 41 cases fail, PDUs   41 pass, 11 cycles at most
of 1 to 4 cycles, cases (a) to (d)     at 12 cycles, retire in
                                       cycle 7
``marker_pause``, two and three        not run on 92714eb; 8 of    8 pass
markers in one burst                   8 fail on 7a4ea97, the
                                       first mend
``control_header_latency``             60 of 79 cases fail: 12     79 pass, 11 cycles at most
                                       cycles at 68 to 96 bytes,
                                       15 at 100 to 128, 45 at
                                       1,068
``resync_hold`` at depth 4             16 of 16 cases hang         16 pass
``resync_hold`` at depth 5             8 refusal cases hang        16 pass
=====================================  ==========================  ==========================

- Marker fill (V10, W1, W2, W8). A beat that lost a marker took its last
  lanes from the next beat only when that beat was in flight; after a gap
  on ``rx_tvalid`` its bytes went to the residue and the burst's end to the
  spare register, which stays in use while beats follow back to back, so
  every later PDU completed a cycle late. The fill never took a short last
  beat, and it took only the first marker's eight lanes, so a second marker
  in a burst sent its end to the spare register too. The beat now waits in
  the stage for the next beat, a short last beat is taken whole, and the
  fill window grows by eight lanes with each marker (a four-way lane
  multiplexer). In scratch sweeps of the aligner (not committed) the late
  cases fell from 2,784 of 6,464 to none with two markers, from 1,116 of
  4,848 to none with three, and from 230 of 1,200 random bursts with up to
  nine markers to none.
- Control PDUs with long headers (V8, W4 to W7). The beats of the CONTROL
  transfer waited for the header's decision and then left ``dma_`` one a
  cycle. The beats before the beat with the last header byte now leave as
  they arrive. A PDU that then fails ends its transfer with an empty beat,
  its descriptor gives the bytes sent, and its ERROR entry sets the flag
  ``early``. One fresh review of the changed specification found W5 to W7,
  and the flag and the descriptor length came from it.
- RESYNC entry at depths 4 and 5 (V11, W3). The report entered completion
  staging only with room for a further PDU start, while the one-beat bursts
  that the aligner held behind it stayed in the count. It now waits for
  room for itself alone.

The design bench's 12 runs and the latency, ECO, digest and framing benches
pass on release 2.3. Three of their expectations follow the new rules: the
reference model's early transfers (a hunk of ``tb/locked_bench.patch``), the
ID, and the digest bench's ``hold_full``, whose cut 92-byte header now sends
two beats and an empty one. ``make depth-bench`` passes
at depths 4 and 5, and the depth sweep of specification section 8.2 gives
release 2.2's intervals and latencies at every depth.

2. Flow
=======

The flow is release 2.2's. The layout took about 10 minutes on four cores,
from synthesis to GDS. The stage figures are given in the following table,
in ps at 950 MHz, from the flow's own reports (func mode).

==================  =============  =============  =============
Stage               Setup SS       Hold SS        Hold FF
==================  =============  =============  =============
6_place_repair      +38.7          +21.0          +5.1
7_cts               +23.4                         +5.2
8_global_route      +29.2          +8.9           +8.1
9_detail_route      +32.1          +17.2          -0.8
10_eco              +32.1          +17.2          +9.1
==================  =============  =============  =============

Global routing left 3 tracks of overflow on 3 gcell edges, which detailed
routing resolved with no violation. The routed ECO added 51 hold buffers.

Two trial layouts by the same flow came first. The control PDU change alone
(commit bb11e15) gave +50.1 ps of setup at SS and +8.9 ps of hold at FF
after its routed ECO. The release 2.3 RTL before the fill behind every
marker (commit 7a4ea97) gave +61.5 and +9.1 ps. Its 850 MHz sign-off passed
every check but two: the lock, because the locked reference model had been
edited in place (its change now stands in ``tb/locked_bench.patch``), and
the rebuilt views, whose committed models were still release 2.2's. It gave
+192.5 ps of setup at SS and +7.3 ps of hold at FF. The fill's four-way
lane multiplexer then cost about 30 ps of setup at SS. The retire loop stays
the worst path, so the loss comes through the placement of the grown
aligner, not on the aligner's own paths.

3. Figures
==========

The figures of both grades are given in the following table, from the
sign-offs of ``signoff/guadiana_ixe.toml`` and
``signoff/guadiana_ixe_950.toml`` against release 2.2 (run r16).

==============================  ===================  ======================  ===================
Figure                          r16 (2.2), 950 MHz   r17, 950 MHz            r17, 850 MHz
==============================  ===================  ======================  ===================
setup, func, SS / TT / FF       +63.2 / +145.2 /     +38.3 / +137.7 /        +162.3 / +261.7 /
                                +186.3 ps            +182.3 ps               +306.3 ps
hold, func, SS / TT / FF        +25.9 / +15.3 /      +18.4 / +13.5 /         same
                                +5.4 ps              +5.55 ps
setup, shift, SS                +461.4 ps            +494.6 ps               +556.6 ps
worst setup path at SS          the retire loop      the retire loop, from   same
                                                     u_seq.stage_conn[2] to
                                                     retire_write[44]
worst hold path at FF           the parser's         u_parser.pdu_opcode[2]  same
                                payload register to  to u_parser.header
                                a staging macro      [482]
clock insertion, SS / TT / FF   287.1 / 214.7 /      280.2 / 207.5 /         same
                                174.0 ps             166.3 ps
register and SRAM skew, SS      39.8 ps              70.9 ps (limit 52.6)    70.9 ps (limit 58.8)
clock-pin skew, SS              34.9 ps              40.9 ps                 same
port register skew, SS          16.6 ps              18.9 ps                 same
clock-pin slew at TT            38.5 ps              43.4 ps                 same
SLVT share                      13.5%                9.0%                    same
cells                           66,942 synthesized,  66,971 synthesized,     same
                                79,618 placed        78,026 placed
cell area after routing         13,243.5 um2         13,084.6 um2            same
power, workload at TT           129.94 mW            130.16 mW               116.64 mW
IR drop, rails                  0.98%                0.98% (6.85 mV)         0.88% (6.13 mV)
IR drop, sensor pins            4.40, 5.79 mV        4.41, 5.77 mV           4.40, 5.77 mV
wire length                     856,604 um           878,789 um              same
DRC, LVS, routing               clean                clean                   clean
==============================  ===================  ======================  ===================

The mends cost 29 standard cells in synthesis (66,971 against 66,942 for
release 2.2 by the same script) and 20 registers, most of them the
early-beat count and its copies down the header pipeline. Setup at SS lost
25 ps at 950 MHz on the retire loop, which stays the worst path (section 2).
Hold at FF is +5.55 ps, on a parser path into the header register, so the
goal of +5 ps holds by 0.55 ps. The register and SRAM
skew misses the project's limit (section 4).

4. Checks
=========

Both sign-offs passed every check with the release bars: lock, rebuilt
views, size, structure, design, bench (the design bench's 12 runs),
coverage (96.6% of lines and 96.8% of branches by the design's own bench,
which binds at a release; 97.7% and 98.4% with the extra benches in CI),
mutants (27 of 30 and 18 of 20 by the design's own bench; 27 of 30 and 19
of 20 with the extra benches), gate simulation, equiv, rtl, crossings,
placement, grid, slack in both modes at SS, TT and FF, corners, parasitics,
clocks, electrical, power, IR drop, routing, macros, DRC, LVS, the
constraints checks, the goals and the record, which compared the figures
with those that the ``--record`` runs of the working tree's build wrote
(commit c7242cf). Excerpts of both reports stand in ``runs/r17_signoff.txt``.

The project's own checks after each sign-off passed but for two items. The
four-state check after reset on the RTL and the synthesized netlist, the
scan shift through the 16 chains of the final netlist (18,528 registers in
chains of 1,158; the 116 spare registers are in no chain) and the target
script's SLVT share (9.0%) and IR drop at the sensor pins (4.40 and 5.77 mV
at 850 MHz, 4.41 and 5.77 mV at 950 MHz, against 12.6 mV) passed.

- The target script failed the clock-pin skew over registers and SRAMs:
  70.9 ps at SS against 58.8 ps at 850 MHz, and 70.9 ps at SS and 54.8 ps
  at TT against 52.6 ps at 950 MHz. The registers alone spread 40.9 ps
  (261.2 to 302.1 ps at SS). Ten SRAM clock pins arrive 26 to 49 ps ahead
  of the register mean of 280.2 ps, the payload staging macro
  ``u_stage_even`` first at 231.2 ps. The clock tree stage feeds each SRAM
  from a leaf net near its clock pin and re-feeds one that comes more than
  10 ps late from a tree net chosen with the delay that its first feed
  added, which includes the first feed's long wire. The nearer net lacks
  that wire, so the re-fed SRAMs come early (the stage's own report gave
  them -50 to -19 ps at SS). In run r16 the same step happened to land
  within the limit (39.8 ps).

  One attempt followed in a scratch build of the same commit: a second,
  two-sided re-feed in up to three passes, with the delay measured from the
  SRAM buffer's input. It oscillated between nets high in the tree, with
  long wires, and leaf nets (the SRAMs ended from -24 to +32 ps at the tree
  stage), and the routed layout gave +24.5 ps of setup at SS against +32.1
  ps. It is not in the flow. The fix that followed chooses the feed by the
  arrival predicted for each candidate net, wire included, and keeps the
  best feed measured (commit ebf71e5, trial run r18). The item stands in
  ``signoff/pending``.

- The chip-level check of the views failed at both grades only because
  ``flow/chip/differences.txt`` still listed release 2.2's ``cpl_ready``
  row (V12), which r17's views meet within 0.02 ps. The row was removed
  (commit adcd33a), and ``make views-check`` at both grades on the release
  build at commit c3935df passed: model and flat agree on every port within
  1.0 ps but for the ``scan_in`` rows (up to 4.7 ps in shift mode), as
  listed.

``.ci/run`` passed with an empty ``HOME`` on commit 843b381 in 335 s.

Mutants 0 (the fill position's condition held at 1) and 105 (``stage_valid``
held at 1 in the flush branch of ``emit_second``, release 2.2's 104) survive
every bench. Both act only on inputs that interface section 4.1 forbids: 0
on a framed beat that is not last and has a partial ``rx_tkeep``, 105 on a
last beat whose ``rx_seq`` does not follow the beat before, which opens
with a marker tail that no beat started. A random differential run of the
aligner alone against both mutants, 27 settings of pauses, backpressure,
resync bursts and resets with 2,000 bursts each (about 3.1 million cycles),
showed no difference with legal input and differences with those two
illegal inputs (not committed). ``make mutant104`` proves 105 harmless on
the release 2.3 aligner (prove and cover pass, power-up and sanity fail as
they must); no proof was made for 0. 16 and 21 keep the reasons of run
record r14, section 6, and 101 (the staging count's ``over_limit`` at 0)
survives the design's own bench and is caught by the digest bench's run
``staging_full``.

5. Not checked
==============

No committed run builds a framed burst with five or more markers, which
reaches the aligner's residue arm without a fill wait, one of the 13
branches that no bench covers. A gap right before a last beat that holds
only a marker's tail still delays the PDU's end (12 cycles in a scratch
sweep), as review item V9 gives for a marker-only last beat, and no
committed run builds it. The count gap between a resync burst's end and its
report's arrival at the completion unit was found by reasoning, and no run
builds it. The bound of the hold queue head's age (mutant 21 of this draw)
is checked in the design bench's runs. The chip-level check times SS and FF
only. Power and IR drop rest on typical-only SRAM and sensor views and leave
out glitch power.
