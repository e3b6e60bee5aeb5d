=====================================================
r14: base layout of release 2.0 at 850 and 950 MHz
=====================================================

This run lays out the release 1.4 function with the RTL changes of run r13
(commit 277de5f) as a new base, from the flow of commit 13af99f, at the 950
MHz grade, and signs off the one database with both configurations, each
with ``--record``, side by side (``signoff run signoff/guadiana_ixe_950.toml
--record -j 7`` and ``signoff run signoff/guadiana_ixe.toml --record -j 7``,
56 minutes). The verdicts were::

    SIGNOFF PASS guadiana_ixe_950: 29 passed; not applicable: frozen, antenna,
    levels, faults, record
    SIGNOFF PASS guadiana_ixe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The outline, the pin map, the layers and the macro and sensor places are
those of release 1.4, since no report gave a reason to move them. The LEF
abstract that ``make views`` writes is byte for byte the one committed with
release 1.4, which the ``[[rebuilt]]`` entry of both configurations
compares. The project's own checks passed at both grades: the target script,
the scan shift through the 16 chains, the four-state check after reset on the
RTL and the netlist, and the chip-level check of the views.

1. Flow
=======

The flow differs from r11's in the following points.

- Synthesis and every layout stage time the 950 MHz grade (``GRADE``), and
  every repair from the placement on reads the func and shift constraints as
  two modes at SS and FF, in place of the flow mode alone (run record r13).
- Repair prices area low (``area_per_period`` 15), since the outline is
  fixed (run record r13). The SLVT share is 5.7% of the placed cells.
- Input ports whose loads lie beyond 40 um get a BUFx12f at their pin ahead
  of the repair on global routes, which keeps them: 23 ports of the register
  port's inputs in this run. ``cpl_ready``'s first cell stood within 15 um of
  its pin and needed none.
- The spare clusters are inserted on the same grid, and free row space is
  checked for reach: every sampled point lay within 37.0 um of a cluster, so
  none was added. On the legal placement and on the finished layout every
  placed cell lies within 38.7 um of a cluster. r11's 55 cells beyond 40 um
  were counted at global placement, before legalisation, and the count now
  comes from the legal placement.
- The routed ECO keeps 9 ps of hold, and the clock tree stage feeds a late
  SRAM from the tree net timed to the register mean (section 2).

2. First layouts
================

Two layouts came before this one, from the same RTL. The first (flow of
commit 56cdd8b) read hold at FF at +4.7 ps at sign-off, into
``u_task.u_bank_3.u_macro/wd_in[82]``, against +7.2 ps in the flow, and its
950 MHz power check failed because the workload ran at 1.176 ns::

    fail period/clk_core: the workload test=workload runs clk_core at 1.176
    ns, and the mode func signs it off at 1.052 ns

The 950 MHz configuration now runs its workload at 1.052 ns, and the routed
ECO keeps 9 ps of hold. The second layout (commit 6bbfda0) gave ``SIGNOFF
PASS guadiana_ixe_950`` with setup +44.8 ps and hold +5.3 ps, but the
project's target script failed on the skew over registers and SRAMs::

    FAIL clock clk_core at SS: mean register arrival 282.7 ps, register and
    SRAM arrival 263.3 to 318.3 ps, skew 55.1 ps at 18623 pins, limit 52.6 ps

The registers alone spread over 41.4 ps. The sequence banks' clock pins came
33 to 38 ps after the register mean, behind the wire from their leaf's input
net to the buffer at their pin. The clock tree stage now measures each SRAM
once it hangs on the tree, and feeds one that comes more than 10 ps late
from the ungated tree net whose arrival, plus the delay that its buffer and
wire added, lands nearest the mean. A first version that fed them from the
net one level up made them 55 to 60 ps early. In this run 14 SRAMs were fed
again, and the SRAM clock pins arrive within 20.2 ps of each other, inside
the registers' spread, so the skew is that of the registers, 34.4 ps at SS.

3. Figures at 950 MHz
=====================

The figures of the 950 MHz grade are given in the following table, from the
sign-off of ``signoff/guadiana_ixe_950.toml`` and the project's own checks
at that grade.

====================================  ==============================================
Figure                                r14 at 950 MHz
====================================  ==============================================
setup, func, SS / TT / FF             +51.6 / +145.3 / +184.5 ps
hold, func, SS / TT / FF              +20.7 / +13.9 / +6.5 ps
setup, shift, SS / TT / FF            +496.8 / +505.0 / +510.9 ps
hold, shift, SS / TT / FF             +20.7 / +13.9 / +6.5 ps
worst setup path at SS                ``u_seq.stage_conn[4]`` to
                                      ``u_seq.retire_write[44]``, the retire loop
worst setup path at TT and FF         ``cpl_ready`` to ``u_cpl.staging_count[3]``
clock insertion, SS / TT / FF         280.9 / 207.0 / 166.1 ps (register mean)
register and SRAM skew, SS / TT / FF  34.4 / 29.5 / 26.5 ps (limit 52.6 ps)
port register skew                    17.5 ps (limit 52.6 ps)
clock-pin slew at TT                  39.9 ps (limit 60 ps)
SLVT share                            5.7% (4,416 of 76,919 cells; limit 35%)
hold buffers                          2,624, counted in the final DEF
cells                                 66,041 synthesized, 76,919 placed
cell area                             12,986.5 um2 after routing
power, workload at 950 MHz, TT        129.78 mW (clock 5.38, registers 10.74, logic
                                      10.09, macros 103.57, leakage 2.49)
IR drop, rails                        0.98% (6.85 mV, at a sequence bank)
IR drop, sensor pins                  VDD 4.42 mV, VSS 5.81 mV (limit 12.6 mV)
wire length                           857,902 um
DRC, LVS, routing                     clean; no marker beyond a stock block's
====================================  ==============================================

Every setup and hold figure is the same at 850 MHz but the functional setup
slacks, which are 124 ps larger there, and the shift setup, which the reset
bound (588 against 526 ps) raises by 62 ps.

4. Before and after at 850 MHz
==============================

The figures of the 850 MHz grade are given in the following table against
release 1.4 (run r12).

======================================  ==================  ==================
Figure                                  r12 (1.4)           r14 (2.0)
======================================  ==================  ==================
setup, func, SS / TT / FF               +49.6 / +175.2 /    +175.6 / +269.3 /
                                        +241.0 ps           +308.5 ps
hold, func, SS / TT / FF                +17.2 / +10.9 /     +20.7 / +13.9 /
                                        +5.9 ps             +6.5 ps
hold, shift, SS / TT / FF               +17.2 / +10.9 /     +20.7 / +13.9 /
                                        +5.9 ps             +6.5 ps
register and SRAM skew, SS / TT / FF    43.1 / 34.0 /       34.4 / 29.5 /
                                        30.9 ps             26.5 ps
port register skew                      17.6 ps             17.5 ps
clock-pin slew at TT                    39.2 ps             39.9 ps
SLVT share                              6.5%                5.7%
hold buffers                            3,001 and 5 spare   2,624
                                        buffers
placed cells                            76,913              76,919
cell area after routing                 12,911.4 um2        12,986.5 um2
power, workload at 850 MHz, TT          116.07 mW           116.30 mW
IR drop, rails                          0.88%               0.88%
IR drop, sensor pins (VDD, VSS)         4.38, 5.78 mV       4.41, 5.80 mV
wire length                             861,145 um          857,902 um
======================================  ==================  ==================

Setup at 850 MHz rose by 126 ps at SS, the 124 ps of the grade and 2 ps of
layout. Hold at FF rose from +5.9 to +6.5 ps with 377 fewer hold buffers,
since the repair now times both modes at every stage and the SRAMs are
clocked at the register mean.

5. Sign-off and checks
======================

Both sign-offs passed every check: bench with the four extra benches in
coverage and mutants (coverage 99.0% of lines and 98.3% of branches by the
design's own bench), mutants 27 of 30 and 19 of 20, gate simulation, equiv,
rtl, slack in both modes at SS, TT and FF, clocks, electrical, DRC, LVS,
routing, grid, IR drop, power, the rebuilt views and the goals (setup at
least +50 ps at 850 MHz, hold at least +5 ps, die area 54,448 to 54,450 um2,
throughput and latency in cycles). Excerpts of both reports stand in
``runs/r14_signoff.txt``.

The project's own checks passed at both grades (``make -k xcheck scan_shift
check_targets views-check CHECK_GRADE=850`` and ``=950``): the target script
with the figures of section 3, the scan shift through the 16 chains of the
final netlist (18,484 registers; the 116 spare registers are in no chain),
the four-state check after reset on the RTL and the netlist, and the
chip-level check of the views. The functional ports' models agree with the
flat block within -0.84 to +0.26 ps at both grades, and the scan_in arcs
differ by up to 5.1 ps, as ``flow/chip/differences.txt`` explains.

6. Mutants
==========

Mutants 16, 19 and 21 of the general draw and 102 of the control draw
survive. 16 holds an SRAM's read enable at 1, which changes only power. 19
holds the header parser's ``head_age[2]`` at 0 and 21 holds
``data_check_next`` at 1 where ``data_ends`` is loaded (20 and 22 of release
1.4's draw). Neither changes an output under any input:

- ``head_age[2]`` at 0 differs from the design only at a hold queue head of
  age 4 or 12. Every PDU gives one header event in order, and only entries
  pushed before their own PDU counts in ``released`` wait at the head, at
  most three beats of one PDU, so the head's age never exceeds 3. This bound
  was also proved on the parser alone, with the aligner's stream rules as
  assumptions (a first beat only outside a PDU, every beat but a PDU's last
  full, no beat in reset), and the digest bench's run ``hold_full`` reaches
  age 3.
- ``data_check_next`` equals ``pdu_data_check`` on every beat after a PDU's
  first, so the mutant differs only for a PDU without a data digest check.
  For such a PDU it loads the final data CRC registers at its end, which are
  read only through ``end_pending_check``, whose ``pdu_data_check`` term
  stays 0, and the next PDU's first beat clears ``data_final_valid`` before
  any read.

102 holds the aligner's ``stage_valid`` at 1 in the flush branch of
``emit_second``, a condition that the bound check of the aligner confirms in
every run of the second bench; mutants are drawn on the flattened design,
where the bound checks cannot attach.

The retire check of the second bench now compares the record without
``cmd_sn`` and the ExpCmdSN compare on its own. It fails on a copy of the
RTL that drops the held command write's snoop hit (``commands``: "retire on
connection 56 takes ExpCmdSN 0000560a as past cmd_sn 0000560a"). A copy that
drops the table write's snoop hit passed every run of that bench, so no run
makes a table write's CmdSN decide a retire; that source rests on the proof
of ``make from-equiv``.

7. Not checked
==============

The ECO flow was not run on the new base. The chip-level check times SS and
FF only. Power and IR drop rest on typical-only SRAM and sensor views and
leave out glitch power. The dynamic drop was not judged. No run cuts a
framed burst inside its data segment (review item T6).

8. Release
==========

Release 2.0 and its release runs are given in the README, section 3.1.
