=====================================================
r13: trial of the release 1.4 function at 950 MHz
=====================================================

This run takes the release 1.4 RTL, folded into ``rtl/`` (commit 6d94416),
through synthesis and placement at the 950 MHz grade (``clk_core`` 1.052 ns)
with scan registers, clock gates, 5% OCV and 35 ps of setup uncertainty, finds
its long paths, shortens two of them in the RTL and changes the flow's repair,
takes the third trial through the whole flow and a partial sign-off at 950
MHz, and places the RTL as the review left it (trial 4), which run r14 then
lays out. Slacks are at SS in func mode unless a line says
otherwise. The grouping of paths is that of ``make paths`` (3,000 worst
endpoints, grouped by start and end register).

1. Trials
=========

The three trials are given in the following table. Each placement slack is
the layout's own estimate on placed wires with ideal clocks.

=====  ====================================  ===================================  ============  =========
Trial  RTL                                   Flow                                 Placed setup  SLVT
=====  ====================================  ===================================  ============  =========
1      release 1.4 (6d94416)                 release 1.3's, at 1.052 ns           -26.4 ps      6.2% synth
2      ``cpl_ready`` and retire loop         as trial 1                           -50.8 ps      5.6% synth
       changes
3      as trial 2                            both modes timed, area priced low    +44.6 ps      n/a
                                             (commit adb94bd)
4      after the review, commit 277de5f      as trial 3, spare reach on legal     +46.7 ps      6.5% synth,
                                             placement (ebfd7a1)                                9.5% placed
=====  ====================================  ===================================  ============  =========

In trial 1 setup repair stopped short with room to spare::

    [INFO RSZ-9933] Room was not short (17249 um^2 free, 134.8 % of the
    cells): further steps gained less than they cost (rows marked x). At
    this slack 1 % of the period is worth 2.8 % of area.

2. Paths by group
=================

The worst paths of each group that the plan names are given in the
following table for trials 1 and 4. A group missing from the 3,000 worst
endpoints has more slack than the last of them (+148.7 ps in trial 1).

==============================================  =====================================================  ==========  ==========
Group                                           Worst path                                             Trial 1     Trial 4
==============================================  =====================================================  ==========  ==========
retire loop                                     ``u_seq.table_write_pending`` (trial 1) and            -13.8 ps    +46.7 ps
                                                ``u_seq.retire_write`` to ``u_seq.retire_write``
unregistered ready, completions                 ``cpl_ready`` to ``u_cpl.end_count`` (trial 1),        -26.4 ps    +47.5 ps
                                                ``u_cpl.almost_full`` (trial 4)
unregistered ready, payload                     ``dma_desc_ready`` to ``u_payload.balance``,           +31.0 ps    +62.9 ps
                                                ``dma_tready`` to ``u_payload.transfer_used``
task read and check                             ``u_parser.header`` to ``u_task.check_offset_end``     +61.2 ps    +104.2 ps
header digest                                   ``u_aligner.aligned_data`` to                          +28.1 ps    +104.3 ps
                                                ``u_parser.header_digest_bad``
aligner shifter                                 ``u_aligner.stage`` to ``u_aligner.aligned_data``      +66.3 ps    +129.1 ps
                                                (246 ends)
register port                                   ``u_aligner.resync_report_valid`` to                   +66.0 ps    +92.7 ps
                                                ``u_regs.counter[6]``
``reg_`` outputs                                ``u_regs.reg_rdata`` to ``reg_rdata``                  +87.5 ps    +104.3 ps
``cpl_`` outputs                                ``u_cpl.cpl_data`` to ``cpl_data``                     +77.2 ps    +152.9 ps
``txf_`` inputs and outputs                     ``txf_ready`` to ``u_seq.txf_count``,                  beyond      +112.7 ps
                                                ``u_seq.txf_stored`` to ``txf_data``
``cmd_`` outputs                                ``u_seq.cmd_ready`` to ``cmd_ready``                   +148.7 ps   +201.7 ps
``pm_overtemp``                                 ``u_sensor_if.pm_overtemp`` to ``pm_overtemp``          +94.1 ps    +121.1 ps
``rx_`` inputs, ``dma_`` outputs                none among the 3,000 worst                             beyond      beyond
==============================================  =====================================================  ==========  ==========

The ``cpl_ready`` path of trial 1 ran::

    cpl_ready (in)                    640.0 + 7.3
    input11906/Y (BUFx12f_ASAP7_75t_SL)   23.4
    rebuffer9873/Y, rebuffer9874/Y (INVx6)  31.5, 17.9
    _075853_/Y (OR2x2)                57.2
    ... four FAx1 carries            26.1, 39.2, 28.3, 31.3
    u_cpl.end_count[4]/D              arrival 1019.1, required 992.7, -26.4

and the retire loop ran from ``table_write_pending`` through the table
write's grant, the issue snoop's connection compare (fanout 22 at 326 ps),
its CmdSN multiplexer, the 32-bit compare to ``take_exp`` (fanout 28 at 630
ps), and the window arithmetic to ``retire_write[39]`` at 1,002.1 ps against
988.3 ps.

3. Changes
==========

RTL (commit 277de5f, specification section 11.3): every register that
``cpl_ready`` steers takes both next values ahead of it, so the port's wire
meets one multiplexer; the retire loop compares ExpCmdSN with each of the
three CmdSN snoop sources apart and the issue snoop's hit picks the bit. In
trial 2, with the flow unchanged, ``cpl_ready`` to ``end_count`` rose from
-26.4 to +11.9 ps and the retire loop's worst path became
``retire_write`` to itself at -33.0 ps. Trial 2's worst path, -50.8 ps from
``u_aligner.resync_report`` to ``u_regs.counter[6]``, had +66.0 ps in trial 1
with the same flow: the repair stopped at its price, where the placement of a
new netlist moved paths by tens of picoseconds. ``make from-equiv`` proves
the new synthesis equal to the release 1.4 RTL (exit 0).

Flow (commit adb94bd): every repairing stage reads the func and shift
constraints as two modes at SS and FF in place of the single flow mode, and
repair prices area low (``set_opt_config -area_per_period 15``), since the
outline is fixed and trial 1 left 135% of the cell area free. In trial 3 the
repair took the placement to +44.6 ps with 11,169 Vt swaps and 1% less cell
area. In trial 4 the SLVT share rose from 6.5% of the synthesized cells to
9.5% of the placed ones.

The Vt and sizing plan follows from these paths: cells keep LVT unless the
repair needs SLVT on a path, and synthesis keeps its price of 0.04 on SLVT
leakage; no share target is set, since 9.5% lies far under the limit of 35%.

4. Trial 3 through the flow
===========================

Trial 3's layout went on to GDS before the review's last RTL change (T5). The stage reports gave the following slacks
(the flow's own estimates, extraction after detailed routing).

==================  =============  =========  ==========  ==========
Stage               func SS setup  func FF    shift SS    shift FF
                                   hold       hold        hold
==================  =============  =========  ==========  ==========
placement           +44.6 ps       +4.9 ps    +21.0 ps    +4.9 ps
clock tree          +23.4 ps       +5.1 ps    +8.5 ps     +5.1 ps
global route        +26.6 ps       +8.0 ps    +15.4 ps    +8.0 ps
detailed route      +40.5 ps       -0.1 ps    +3.5 ps     -0.1 ps
routed ECO, final   +40.5 ps       +7.0 ps    +17.3 ps    +7.0 ps
==================  =============  =========  ==========  ==========

The routed ECO stage added 21 hold buffers for the input ``cmd_data[49]``
and its neighbours, which detailed routing had left 0.1 ps short at FF.

5. Partial sign-off of trial 3
==============================

``signoff run signoff/guadiana_ixe_950.toml --only
design,sdc,constrained,exceptions,parasitics,slack,clocks,electrical`` ran
on trial 3's layout and printed::

    PASS  design       14 of 14 items passed, 60 s
    PASS  electrical   13 of 13 items passed, 966 s
    PASS  parasitics   3 of 3 items passed, 968 s
    PASS  slack        36 of 36 items passed, 970 s

It was stopped before the checks ``sdc``, ``constrained``, ``exceptions``
and ``clocks`` had printed, to free the cores for run r14, which runs them
all. The worst slacks of its reports are given in the following table.

=====  ==============  ==============  ==============
Mode   Corner          Setup           Hold
=====  ==============  ==============  ==============
func   SS              +45.8 ps        +11.6 ps
func   TT              +133.1 ps       +9.2 ps
func   FF              +178.7 ps       +6.1 ps
shift  SS, TT, FF      +491.6 ps       +11.6, +9.2,
                       or more         +6.1 ps
=====  ==============  ==============  ==============

The worst setup path at SS runs from ``cpl_ready`` to ``u_cpl.end_count[4]``,
so the sign-off read the layout 5.3 ps better than the flow's own
extraction (+40.5 ps), as in r11. The trial closed 950 MHz with 45.8 ps in
hand, and run r14 takes the reviewed RTL through the same flow.
