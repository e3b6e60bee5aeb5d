=====================================================
r08: ECO margin, views in use, and release 1.0
=====================================================

This run takes the layout of r07 through the ECO stage with a hold margin of
5 ps, rebuilds the hand-off views from it, uses them in the project's
chip-level check, and runs the full sign-off with ``--record`` (``signoff run
signoff/guadiana_ixe.toml --record``, about 21 minutes on the whole machine).
The layout comes from the flow of commit 71f917d and the RTL of commit
fbf11e6. The verdict was::

    SIGNOFF PASS guadiana_ixe: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

1. Changes since r07
====================

r07 passed hold at FF by 0.07 ps into the task SRAMs, where the flow's
extraction had read +2.1 ps. With a hold margin of 5 ps the ECO stage added
156 hold buffers, routed 300 nets again with no router violation, and took
hold at FF on the flow's extraction from +2.1 ps to +10.5 ps, with setup
unchanged at +61.2 ps. The sign-off then read +10.4 ps.

The abstract was first written with obstructions grown from the block's
shapes. Those merged the M7 wiring along the north edge into strips over the
pin row, and five north M7 pins broke the spacing rule in the chip-level
route (``cmd_data[15]``, ``cmd_data[57]``, ``txf_data[61]``, ``cpl_data[13]`` and
``cpl_data[23]``). The abstract now blocks each occupied layer whole, with the
pins cut out, and the chip routes all 1,227 pins with no violation. The
sign-off rebuilds the committed abstract and timing models and compares them
(``rebuilt``, 4 of 4 items).

2. Results against r05
======================

The figures of each closure item against r05 are given in the following
table. Clock-pin skew and arrivals come from the project's target script on
extracted wires, midway between early and late arrival, and agree with the
sign-off's mean arrival within 0.1 ps at every corner.

=================================================  ==================  ==================
Figure                                             r05                 r08
=================================================  ==================  ==================
register and SRAM clock-pin skew, SS, TT, FF       166.6, 125.6,       24.9, 18.5,
                                                   102.9 ps            15.8 ps
register and SRAM clock pins, SS                   123.0 to 289.6 ps   269.6 to 294.5 ps
mean register arrival (insertion delay), SS, TT,   273.1, 201.0,       278.1, 208.0,
FF                                                 160.7 ps            167.8 ps
sign-off clock skew, all clock pins                166.6 ps            22.5 ps
port skew, SS                                      16.5 ps             9.3 ps
clock slew, TT                                     45.2 ps             43.4 ps
hold buffers in the netlist                        17,545              3,691
hold buffers at placement, tree, route, ECO        704, 9,031,         841, 1,764,
                                                   7,810, none         930, 156
placed cells                                       97,585              83,474
cell area after routing                            14,607.6 um2        13,452.0 um2
synthesized cells                                  72,513              72,274
wire length                                        860,863 um          846,994 um
power, workload at TT                              123.2 mW            122.4 mW
die area (goal at most 54,450 um2)                 54,449 um2          54,449 um2
=================================================  ==================  ==================

The worst slack of each mode and corner is given in the following table.

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup r05    Setup r08    Hold r05     Hold r08
=====  ======  ===========  ===========  ===========  ===========
func   SS      +44.8 ps     +73.1 ps     +18.0 ps     +26.7 ps
func   TT      +175.1 ps    +194.5 ps    +9.5 ps      +17.2 ps
func   FF      +241.3 ps    +257.9 ps    +6.5 ps      +10.4 ps
shift  SS      +560.1 ps    +560.4 ps    +18.0 ps     +26.7 ps
shift  TT      +567.5 ps    +567.7 ps    +9.5 ps      +17.2 ps
shift  FF      +573.1 ps    +573.3 ps    +6.5 ps      +10.4 ps
=====  ======  ===========  ===========  ===========  ===========

The project's own checks were run on the same layout. The scan shift
simulation passed all 16 chains (15 of 1,155 registers and one of 1,156), the
four-state simulation found no unknown control output after reset, and the
target script gave::

    PASS clock clk_core at SS: mean register arrival 278.1 ps, register and SRAM arrival 269.6 to 294.5 ps, skew 24.9 ps at 18504 pins
    PASS clock clk_core skew at SS: 24.9 ps over register and SRAM clock pins, limit 60 ps
    PASS IR drop at the sensor VDD: 4.46 mV at u_sensor_if.u_sensor/VDD (0.71% of 0.63 V), limit 12.6 mV
    PASS IR drop at the sensor VSS: 5.96 mV at u_sensor_if.u_sensor/VSS (0.95% of 0.63 V), limit 12.6 mV

The routed layout, the placed layout and the placement's congestion map are
shown below.

.. image:: r08_final.png
   :width: 300
   :alt: routed layout of r08

.. image:: r08_place.png
   :width: 300
   :alt: placed layout of r08

.. image:: r08_congestion.png
   :width: 300
   :alt: congestion map of the placed layout of r08

3. Views in use
===============

``make views-check`` builds a chip of 254.016 x 363.690 um that holds
``guadiana_ixe`` from its abstract and timing models alone at (34.56, 34.56) um,
joins its 68 M9 supply pins to a chip grid, routes each of its 1,227 signal
pins to the die edge (west 333, east 421, north 440, south 33), and times the
chip at SS and FF in both modes with the chip-side delays that the port
budgets leave. The block's own netlist and parasitics are timed under the
same constraints. The run fails on a missing view, an unread line, an
unmatched pin, an unlisted routing violation, a lost arc or a difference over
5 ps. It was seen to fail on a dropped arc (``pm_overtemp`` in the SS model),
on a pin moved 5 um into the block, on a deleted FF model and on a malformed
line. On r08 every difference lies within 5 ps. The worst slack of each port
group and of the clock is given in the following table, as the check writes
it (``build/guadiana_ixe/views_check/comparison.txt``). The timing model has
no internal hold arc, so its clock hold row gives only the flat figure.

=====  ======  =================  ======  =====  ==========  ==========  ==========
Mode   Corner  Group              Side    Check  Flat, ps    Model, ps   Difference
=====  ======  =================  ======  =====  ==========  ==========  ==========
func   SS      ``rx_``            input   setup      166.70      166.74        0.04
func   SS      ``rx_``            input   hold        48.71       48.63       -0.08
func   SS      ``rx_``            output  setup      337.79      337.35       -0.44
func   SS      ``rx_``            output  hold       148.29      148.19       -0.10
func   SS      ``dma_``           input   setup       76.53       76.29       -0.24
func   SS      ``dma_``           input   hold        49.23       49.85        0.62
func   SS      ``dma_``           output  setup      378.72      378.44       -0.28
func   SS      ``dma_``           output  hold        49.72       49.78        0.06
func   SS      ``cmd_``           output  setup      188.56      188.07       -0.49
func   SS      ``cmd_``           output  hold       223.75      223.63       -0.12
func   SS      ``cmd_``           input   setup      222.52      222.56        0.04
func   SS      ``cmd_``           input   hold        46.98       47.92        0.94
func   SS      ``txf_``           input   setup      177.62      177.66        0.04
func   SS      ``txf_``           input   hold        64.18       64.08       -0.10
func   SS      ``txf_``           output  setup      248.41      247.99       -0.42
func   SS      ``txf_``           output  hold        98.07       98.13        0.06
func   SS      ``cpl_``           input   setup       78.42       78.08       -0.34
func   SS      ``cpl_``           input   hold        56.10       56.35        0.25
func   SS      ``cpl_``           output  setup      125.96      125.47       -0.49
func   SS      ``cpl_``           output  hold       128.60      128.65        0.05
func   SS      ``reg_``           output  setup      164.57      164.03       -0.54
func   SS      ``reg_``           output  hold       182.79      182.69       -0.10
func   SS      ``reg_``           input   setup      214.80      214.59       -0.21
func   SS      ``reg_``           input   hold        48.30       48.92        0.62
func   SS      ``pm_overtemp``    output  setup      152.50      152.00       -0.50
func   SS      ``pm_overtemp``    output  hold       265.37      265.23       -0.14
func   SS      ``clk_core``       inner   setup       61.70       61.70        0.00
func   SS      ``clk_core``       inner   hold        26.83      no arc         n/a
func   FF      ``rx_``            input   setup      374.59      374.62        0.03
func   FF      ``rx_``            input   hold        18.34       18.28       -0.06
func   FF      ``rx_``            output  setup      467.33      467.12       -0.21
func   FF      ``rx_``            output  hold        72.46       72.37       -0.09
func   FF      ``dma_``           input   setup      348.90      348.74       -0.16
func   FF      ``dma_``           input   hold        23.00       23.58        0.58
func   FF      ``dma_``           output  setup      515.71      515.62       -0.09
func   FF      ``dma_``           output  hold        20.12       20.11       -0.01
func   FF      ``cmd_``           output  setup      369.50      369.27       -0.23
func   FF      ``cmd_``           output  hold       107.67      107.57       -0.10
func   FF      ``cmd_``           input   setup      371.73      371.76        0.03
func   FF      ``cmd_``           input   hold        19.82       20.87        1.05
func   FF      ``txf_``           input   setup      363.46      364.69        1.23
func   FF      ``txf_``           input   hold        31.82       31.76       -0.06
func   FF      ``txf_``           output  setup      428.38      428.19       -0.19
func   FF      ``txf_``           output  hold        43.54       43.49       -0.05
func   FF      ``cpl_``           input   setup      261.40      261.13       -0.27
func   FF      ``cpl_``           input   hold        29.87       30.06        0.19
func   FF      ``cpl_``           output  setup      307.76      307.53       -0.23
func   FF      ``cpl_``           output  hold        60.32       60.27       -0.05
func   FF      ``reg_``           output  setup      348.51      348.28       -0.23
func   FF      ``reg_``           output  hold        88.15       88.05       -0.10
func   FF      ``reg_``           input   setup      354.29      354.11       -0.18
func   FF      ``reg_``           input   hold        16.98       16.92       -0.06
func   FF      ``pm_overtemp``    output  setup      336.17      335.97       -0.20
func   FF      ``pm_overtemp``    output  hold       137.34      137.26       -0.08
func   FF      ``clk_core``       inner   setup      487.54      487.54        0.00
func   FF      ``clk_core``       inner   hold        10.53      no arc         n/a
shift  SS      ``scan_``          input   setup     6652.15     6647.43       -4.72
shift  SS      ``scan_``          input   hold        40.29       43.94        3.65
shift  SS      ``scan_``          output  setup     6572.78     6572.99        0.21
shift  SS      ``scan_``          output  hold        96.57       96.50       -0.07
shift  SS      ``clk_core``       inner   setup     8885.15     8885.70        0.55
shift  SS      ``clk_core``       inner   hold        26.83      no arc         n/a
shift  FF      ``scan_``          input   setup     6789.81     6786.06       -3.75
shift  FF      ``scan_``          input   hold        17.14       20.40        3.26
shift  FF      ``scan_``          output  setup     6762.48     6762.52        0.04
shift  FF      ``scan_``          output  hold        50.26       50.09       -0.17
shift  FF      ``clk_core``       inner   setup     9311.54     9311.54        0.00
shift  FF      ``clk_core``       inner   hold        10.53      no arc         n/a
=====  ======  =================  ======  =====  ==========  ==========  ==========

4. Release 1.0
==============

Release 1.0 is commit 3cddae6. It was cloned into a new working copy with
``build/`` linked to an empty folder, and the following commands were run
there on the whole machine, the flow pinned to four cores. The second command
is ``signoff run signoff/guadiana_ixe.toml --release``.

==============================================  ===========  ========  ======================================
Command                                         Started      Took      Verdict
==============================================  ===========  ========  ======================================
``make signoff``                                23:13 UTC    28.8 min  exit 0
``signoff run ... --release``                   23:42 UTC    22.2 min  exit 0
==============================================  ===========  ========  ======================================

``make signoff`` synthesized the RTL, built the layout through the ECO and
finish stages, built the views, and ran the full sign-off, which ended::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS guadiana_ixe: 30 passed; not applicable: frozen, antenna,
    levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of r08,
which this run did not write. The project's own checks then passed: the four-
state simulation (18 outputs), the scan shift simulation (16 chains), the
target script (skew 24.9 ps at SS, sensor pins 4.46 mV and 5.96 mV) and the
chip-level check of the views (model and flat within 5 ps). The checkout was
left unchanged. The release run gave::

    SIGNOFF PASS guadiana_ixe: 30 passed; not applicable: frozen, antenna,
    levels, faults

Its mutation check, which at a release counts the design's own bench alone,
caught 28 of 30 mutants and 19 of 20 in control logic, with survivors 6, 16
and 102. The figures of the release runs equal those of r08 in sections 2 and
3. ``.ci/run`` was also run on the release commit in a clone with an empty
``HOME`` and passed in 449 s.

5. Not run
==========

The chip-level check times SS and FF only, compares no pulse width, and does
not catch a pin moved along its own edge, because the chip follows the
abstract. The flat block is timed as its own top, so the chip's wires are
timed apart from it. The sign-off's DRC deck judged 114 of the die's 570
windows.
