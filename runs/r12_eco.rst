=====================================================
r12: release 1.4, a metal-only ECO on the 1.3 base
=====================================================

This run makes the change of release 1.4 on the final layout of release 1.3
(run r11) in the metal and via layers alone, through the base's spare cells,
from the flow of commit 683de2c and the patches ``eco/rtl.patch`` and
``eco/tb.patch``. The start is r11's final layout as main's flow builds it.
The ECO layout was signed off with
``signoff run signoff/guadiana_ixe_eco.toml --record -j 10`` (25 minutes)::

    SIGNOFF PASS guadiana_ixe_eco: 30 passed; not applicable: antenna,
    levels, faults, record

The goal on ``nets_rerouted`` was added to the configuration after this run,
from its figure (section 4); the release runs (README, section 3.1) judged
it.

1. The case
===========

Interface section 4.3 drops a PDU whose header digest fails whole, with one
ERROR completion (HEADER_DIGEST), and section 5.3 counts in ``DATA_ERRORS``
only PDUs with a good header digest. In the release 1.3 RTL, the data digest
check of the header parser and its counter event did not look at the header
digest. Two new runs of the ECO bench build the case (``eco/tb.patch``):

- ``both_digests``: a PDU with header and data digest both bad, for a Data-In,
  a Data-In with status, a SCSI Response with sense data and a text response
  with data, each between a Data-In of another connection, a Data-In and a
  NOP-In of its own, and a normal PDU of its own connection right after it,
  once with a long data segment and once with 8 bytes, so that the data ends
  in the beat of the header digest. Each is repeated with a PDU with only a
  bad data digest right after it.
- ``digest_neighbours``: the same PDUs with the header bad and the data good,
  and with the header good and the data bad.

Each case checks the counter increments (``PDUS``, ``HEADER_ERRORS``,
``DATA_ERRORS``, ``TASK_ERRORS``, ``STATSN_ERRORS``), the number and fields
of HEADER_DIGEST and DATA_DIGEST entries, that nothing of a dropped PDU
appears on ``dma_``, the next PDU's completion and transfer, the order of all
completions, and the task entries and both connections' records read back
through the table registers. Both runs also check the ID.

On the release 1.3 RTL the two runs gave the following.

=========================================  ===========================================================
Case                                       Release 1.3
=========================================  ===========================================================
both digests bad, each kind and length     ``DATA_ERRORS increment is 00000001, expected 00000000``;
                                           one HEADER_DIGEST entry, nothing on ``dma_``, tables and
                                           next PDU right
both bad, then a bad data digest           ``DATA_ERRORS increment is 00000002, expected 00000001``
header bad, data good                      as the interface says
header good, data bad                      as the interface says (DATA_DIGEST entry or the flag,
                                           ``DATA_ERRORS`` up by one)
ID                                         ``reads 1c5e0001, expected 1c5e0002`` (expected on 1.3)
=========================================  ===========================================================

``both_digests`` ended with 18 misses on release 1.3 (the ID, 16
``DATA_ERRORS`` misses and the counter read after the cases), and
``digest_neighbours`` with the ID miss alone. So release 1.3 differs from the
interface in ``DATA_ERRORS`` only; its completions were right (one
HEADER_DIGEST entry and no DATA_DIGEST entry for each such PDU). With ``eco/rtl.patch``, every run of the three benches
passes. Review item E1 lists the case.

2. The change
=============

``eco/rtl.patch`` changes two lines of the RTL. The PDU end event reports
the data digest as good when ``header_digest_bad`` is set: that register is
loaded at the header event and still holds the PDU's own result when the end
event is registered, since the next header event comes at least two beats
after the PDU's last beat. No new register was needed. The ID becomes
0x1C5E0002 (revision 0x02, interface section 10.2).

The same change on the layout is ``eco/patch.sv``: its outputs replace the
nets on three register inputs of the 1.3 layout, and its inputs read nets of
that layout, named in ``eco/patch_pins.txt`` (the old nets on those inputs,
the inverted outputs of ``header_digest_bad``, ``request_write`` and
``request_word[9:0]``). Synthesis maps it onto the eleven logic types of the
spare clusters (``tools/eco_patch.tcl``): 4 INVx2, 8 NAND2x1 and 5 NOR2x1.

The equivalence rounds (``make eco-compare``) found the changed endpoints in
round 0: ``u_parser.pdu_end[1]/D`` (the data digest flag) and
``u_regs.reg_rdata[0]/D`` and ``[1]/D``. Round 1 proved the 1.3 layout's
netlist with the 17 gates equal to the synthesis of the patched RTL, register
by register with ``scan_en`` at 0 (47 s). With the patch's ``read_bit0``
built wrongly on purpose, round 1 failed at ``u_regs.reg_rdata[0]``. The
earlier cone copy of the ECO flow would have added 74 gates here, because the
patched synthesis restructured the data digest compare.

3. Spare cells used
===================

The patch stage gives each gate the nearest free spare of its type to the
mean of the pins that it connects, in three passes that follow the chains of
gates, and rewires the spare's inputs from the cluster's tie net. The
farthest spare stood 26.8 um from its gate's target. The stage fails if a
cell would be added, removed, resized or moved, and every stage checks each
unused spare against the insertion (a used spare listed wrongly failed that
check once, on purpose). 17 spares in clusters 52, 53, 63, 64, 73 and 74 take
the logic, next to the header parser and the register port, and 5 spare
BUFx2 take the hold repair of section 5. 848 spares are as inserted. The
integration notes, section 11.1, list each used spare with its place and
nets.

.. image:: r12_spare_cells.png
   :width: 400
   :alt: spare clusters with the 22 used spares marked

4. Routing and mask layers
==========================

Only the nets whose pins changed are routed: a scratch session from the DEF
holds every other routed net as special wiring, routes the listed nets in M2
to M7, and their wiring is spliced back into the database
(``flow/eco/route_held.tcl``). The 40 nets of the patch (17 new, 15 read or
rewired, 8 tie nets) routed with 0 violations in 22 s, and the 14 nets of the
repair in the same way. A plain incremental route of the whole database,
tried first, also rerouted 2 and 8 other nets in two trials. In the final DEF, 54 nets differ from
r11's (32 changed, 22 new), and the sign-off's ``nets_rerouted`` is 54, the
bound now set as a goal. Its ``frozen`` check kept ``base_layers``, ``pins``,
``pin_order``, ``outline``, ``ports``, ``placement`` and ``clock_tree``, and
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are
0.

``make eco-xor`` compared the GDS with r11's layer by layer (a KLayout XOR of
each flattened layer, 3 minutes): M2, M3, M4, M5, M6 and M7 and V1, V2, V3,
V4, V5 and V6 differ, with 0.1 to 12.5 um2 of XOR area each. M1 holds 19 more
shapes that cover no new area. Every base layer (well, fin, gate, active,
select, LIG, LISD, SDT, Vt, boundary), V0, M8, V7, M9, V8 and every pin and
label layer are equal. The comparison failed, on purpose, on a copy with one
cell moved by a site.

5. Timing repair by mode
========================

The repair stage reads both modes' timing on extracted wires, one session a
mode, and repairs with spare cells and wires only.

Hold. At FF in shift mode r11 read +3.1 ps from ``scan_in[9]`` at sign-off,
where the flow's extraction read +9.2 ps: the port budget's reference
register and the long wire from the pins below the task row differ. Paths
from ``scan_in`` therefore keep 13 ps in the flow (7 ps plus that 6.1 ps),
and other paths 7 ps. Five scan inputs' first registers got a spare BUFx2 in
front of their SI pin, each the nearest free buffer: ``u_aligner.scan_data[46]``
(+9.3 ps at SS before), ``u_cpl.g_staging[3].slot_stored[68]`` (+7.4 ps),
``u_task.forward_record[106]`` (+9.2 ps, the r11 path),
``u_aligner.port_seq[18]`` (+11.2 ps) and
``u_payload.g_descriptor[8].entry[84]`` (+12.3 ps). No func endpoint was
under its margin. Sign-off then read +5.9 ps at FF in both modes, the goal.

Setup. One endpoint was under the flow's 55 ps: ``cpl_ready`` to
``u_cpl.end_count[4]``, +52.5 ps in the flow, +49.6 ps at sign-off. Its input
buffer at the pin (BUFx3) drives 24 fF over 160 um to the logic, with 96 ps of
slew and 28 ps of wire delay. Two metal-only repairs were tried on the
routed ECO and measured on the flow's extraction. Moving the two loads off
the path behind a spare BUFx2 next to the driver lost 9.4 ps (+43.1 ps): the
long wire is the path's own branch, and the buffer's branch added to it.
Wires of double width on that net lost 2.0 ps (+50.5 ps): the wider wire's
capacitance outweighed its lower resistance, and the via stacks stayed. A
repeater on the path's branch was not tried, since a BUFx2 adds about as much
delay as it saves at this load. Only a larger or moved input buffer would
mend the path, which a frozen base does not allow, so the stage lists setup
endpoints and leaves them. Setup at SS stays at +49.6 ps against the goal of
+50 ps.

6. Results against r11
======================

The figures of both layouts are given in the following table. Clock-pin
skew, mean arrival and the IR drop at the sensor pins come from the project's
target script.

=================================================  ===================  ===================
Figure                                             r11 (1.3)            r12 (1.4)
=================================================  ===================  ===================
setup, func, SS, TT, FF                            +49.6, +175.2,       +49.6, +175.2,
                                                   +241.4 ps            +241.0 ps
hold, func, SS, TT, FF                             +17.1, +10.9,        +17.2, +10.9,
                                                   +5.9 ps              +5.9 ps
setup, shift, SS, TT, FF                           +555.3, +565.0,      +555.3, +565.0,
                                                   +571.5 ps            +571.5 ps
hold, shift, SS, TT, FF                            +12.8, +7.2,         +17.2, +10.9,
                                                   +3.1 ps              +5.9 ps
register and SRAM clock-pin skew, SS, TT, FF (ps)  43.0, 34.0, 30.8     43.1, 34.0, 30.9
mean register arrival, SS, TT, FF (ps)             284.8, 211.5, 170.1  284.9, 211.5, 170.1
sign-off clock skew, all clock pins                32.9 ps              33.0 ps
port skew, SS                                      17.5 ps              17.6 ps
clock slew, TT                                     39.2 ps              39.2 ps
hold buffers                                       3,001                3,001, and 5 spare
                                                                        BUFx2
power, workload at TT                              116.1 mW             116.1 mW
  clock network                                    4.88 mW              4.88 mW
  registers                                        9.59 mW              9.59 mW
  combinational (with hold buffers, spares)        8.76 mW              8.76 mW
  macros                                           92.84 mW             92.84 mW
static IR drop, VDD rail                           0.88%                0.88%
IR drop at the sensor VDD and VSS pins (mV)        4.38, 5.78           4.38, 5.78
wire length                                        860,191 um           861,145 um
vias                                               900,428              900,950
DRC (sign-off deck) and LVS                        clean                clean
cells added, removed, resized, moved               (base)               0, 0, 0, 0
nets rerouted                                      (base)               54
=================================================  ===================  ===================

Of the 116.07 mW, the spare cells take 0.13 mW and the hold buffers 0.61 mW
as in r11 (``scripts/power_groups.py``). The hand-off views were rebuilt from
the 1.4 layout (``views/guadiana_ixe_eco``): the LEF equals 1.3's byte for
byte, and the chip-level check of section 8 compares the models with the
flat block.

7. Equivalence
==============

Against the synthesis of the patched RTL, the sign-off's equivalence left 82
registers of the data digest (``u_parser.data_crc``) undecided in a trial
run on this layout, since synthesis restructured the digest compare that the
1.3 layout keeps. ``files.synth`` of the ECO configuration is therefore the
1.3 layout's netlist with the patch (``build/guadiana_ixe_eco/compare/in/hybrid.v``),
against which it passed in 161 s. That netlist is proved equal to the
patched RTL in two steps: round 1 of ``make eco-compare`` proves it equal to
the patched synthesis register by register, and ``make eco-synth-equiv``
proves that synthesis equal to the patched RTL (exit 0, 35 s, from reset
with ``scan_en`` at 0). The sign-off's ``rtl`` check compares the ECO layout
with the patched RTL directly and passed, with 102 of 58,968 points resting
on random runs. A direct proof of the patched layout netlist against the
RTL with the base flow's job was inconclusive after 20 minutes with the
patched synthesis' hints and was stopped after 13 minutes with the base
synthesis', which is why the chain goes through the synthesis.

8. Sign-off and checks
======================

The sign-off passed every check: bench on the patched copy with all three
benches (the ECO bench's eight runs among them), coverage 99.0% of lines and
98.3% of branches, mutants 27 of 30 and 19 of 20, gate simulation, equiv,
rtl, frozen, slack in both modes at SS, TT and FF, DRC, LVS, IR drop and the
rebuilt views. Mutants 16, 20 and 22 of the general draw and 101 of the
control draw survive. 16 and 101 survived in r11 as well (README, section
2). 20 and 22 are new in the draw, whose text the patch moved: 20 holds the
header parser's ``head_age[2]`` at 0, and 22 holds ``data_check_next`` at 1
in ``data_ends``, which ``pdu_data_check`` masks wherever it matters, so no
run told them apart.

The project's own checks passed on the ECO layout with ``FINAL=eco``
(``make -k xcheck scan_shift check_targets views-check eco-equiv``, 5.5
minutes): the four-state check after reset on the patched RTL and the final
netlist, the scan shift through the 16 chains of the final netlist (18,484
registers through the five new buffers; the 116 spare registers are in no
chain), the target script (SLVT 6.5%, skew, sensor pins), the equivalence of
the final ECO netlist with the patched synthesis, register by register (exit
0), and the chip-level check of the views (integration notes, section 10.2):
every functional port's model agrees with the flat block within -0.75 to
+0.24 ps (r11: -0.76 to +0.24 ps), and the scan_in arcs differ by up to 4.05
ps as in r11, as ``flow/chip/differences.txt`` explains. ``make eco-xor``
passed (section 4) and ``make eco-synth-equiv`` passed (section 7).

9. Trace of r11's hold buffers at global route
==============================================

r11's record counted 206, 1,727, 1,458 and 28 hold buffers by stage, 3,419 in
all, against 3,001 in the layout. The base build's databases and logs were
read again, without a new layout. Each stage's figure was the sum of its
``Inserted N hold buffers`` lines. The databases hold 206, 1,933, 2,973,
2,973, 3,001 and 3,001 hold buffers after stages 6 to 11, and no stage
removed one. At global route the setup repair, which aims 55 ps above the
clock, ran four hold passes of its own (229, 40, 33 and 119 buffers), then
judged that the trial had cost hold slack and took it back whole (WNS 20.5 ps
kept, 83.2 ps discarded). Its 421 buffers never reached a database, and the
later hold repair added 1,037. The database gained 1,040, so 1,458 less
1,040 is the 418. The source of the 3 buffers beyond the logged 1,037, a
chain of three in front of ``u_seq.u_bank_0_high.u_macro/wdata_in[17]``, was
not found: only a replay of the stage would tell.

10. Not checked
===============

- The base flow's repair does not time the shift mode's constraints. The
  base is frozen here, so it stays open for the next base layout: shift hold
  at FF read +3.1 ps at r11's sign-off, and this ECO reached +5.9 ps with
  five spare buffers.
- The flow's hold margin for ``scan_in`` rests on one path's difference
  between the flow's extraction and the sign-off (6.1 ps); other ports were
  not compared.
- Setup at SS stays 0.4 ps short of its goal (section 5).
- Neither ``route_held.tcl``'s own comparison of the spliced DEF with the
  database was seen to fail, nor its loader on wiring other than paths, RECT
  patches and vias, which it refuses.
