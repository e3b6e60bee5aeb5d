================================
Guadiana-IXE integration notes
================================

1. Block
========

Guadiana-IXE is delivered as one flat hard block, ``guadiana_ixe``, in ASAP7,
with the voltage and temperature sensor placed and supplied inside it. The
adapter carries one such block. Its ports and registers are specified in the
Guadiana-IXE interface specification and its structure in the Guadiana-IXE
specification.

The figures in this document come from run r11, the full sign-off of the
release 1.3 layout, a new base layout of the release 1.2 design with spare
cells (section 11). Its outline, pins and LEF abstract are those of release
1.2. Where a section still names run r10 or an earlier run, its figure was
not measured again in r11. Figures that rest on the SRAM macros or the sensor
have typical-only views behind them and are estimates.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle with the west and east edges as its long edges. Its
outline is given in the following table.

======================  ===================================================
Item                    Value
======================  ===================================================
die                     184.842 x 294.570 um (54,449 um2)
core                    182.682 x 292.410 um, inset 1.080 um on every side
rows                    1,083 rows of 0.270 um, 3,383 sites of 0.054 um
signal layers           M1 to M7
supply layers           M1 and M2 rails, M5, M6, M8 and M9 straps
======================  ===================================================

2.2 Pin map
-----------

The tables of this section are generated from the final DEF by the
project's ``pin_map`` make target (script ``scripts/pin_map.py``), and are
not edited by hand. Every signal pin is a 0.5 um stub at the die edge. Each
interface keeps one edge, and where two layers are given the pins alternate
between them.

.. include:: pin_map.rst

2.3 Supply pins
---------------

The supply pins are the M9 straps of the table above, 34 for ``VDD`` and 34
for ``VSS``, each 1.6 um wide and running the whole height of the die. The two
nets alternate every 2.7 um. The block has no other supply pin, no ring and no
second supply. The chip's grid must join every strap of both nets, because
the block's IR drop (section 8) was analysed with every strap fed along its
length.

3. Blockages
============

The block routes its signals on M1 to M7, and its grid covers the whole area
on M8 and M9, so the chip routes no wire across the block. Inside the block,
the placement and routing blockages of the following table are part of the
layout. Coordinates are in um from the die's south-west corner.

=====================  ==============================  ===============================================
Blockage               Area                            Content
=====================  ==============================  ===============================================
sensor keep-out        x 83.400 to 101.400,            no cells over the sensor or within 3 um of it
                       y 139.290 to 155.290
sensor routing         the keep-out less the sensor    no routing on M1 to M5 on the west, north and
                                                       east sides, and on M1, M2 and M5 on the south
                                                       side, so that M3 and M4 reach the sensor pins
sensor obstruction     x 86.400 to 98.400,             M1 to M5 obstructed by the sensor's abstract,
                       y 142.290 to 152.290            M3 open only at the pins on the south edge
task row channels      the channel inside each of the  no cells, routing only
                       four facing pairs of task
                       banks, y 1.080 to 85.860
sequence row channels  the channel inside each of the  no cells, because the rows there are too
                       four facing pairs of sequence   narrow for tap cells
                       macros, y 218.700 to 253.800
=====================  ==============================  ===============================================

4. Clock
========

4.1 Insertion delay
-------------------

``clk_core`` is the only clock input. The sensor clock is divided from it
inside the block, and no clock leaves the block. The clock tree of the block
is complete, and its insertion delay is given in the following table as the
mean arrival of ``clk_core`` at the block's 18,489 registers, measured by the
sign-off on extracted wires (run r11). The first buffer of the tree stands
at the pin, so the pin carries 1.3 fF.

======  ============  ==================  ==================
Corner  Mean arrival  Port register skew  Register and SRAM
                      (limit 58.8 ps)     skew, own script
======  ============  ==================  ==================
SS      284.8 ps      17.5 ps             43.0 ps
TT      211.5 ps      12.7 ps             34.0 ps
FF      170.1 ps      11.0 ps             30.8 ps
======  ============  ==================  ==================

The port register skew is the largest distance of a port register's clock
arrival from the mean, over the 1,711 port registers of ``func``. The
register and SRAM skew is the spread over the 18,623 register and SRAM clock
pins that the project's target script reads from its own extraction of the
layout of run r11, against its limit of 60 ps at SS. The worst clock slew is
39.2 ps at TT (limit 60 ps).

The register that divides the sensor clock hangs on the register tree, so the
sensor clock reaches the sensor about 150 ps after the registers at SS, as
section 6 of the run record "r07: bench checks, the port reset fix, the
divider, own clock figures" gives. Section 9.3 gives the sensor's interface
slacks that follow from it.

The chip's clock tree must treat the block's ``clk_core`` pin as a sink that
already has this insertion delay behind it. The chip's registers on the far
side of every interface then see the same edge as the block's registers, and
the port budgets of section 4.2 hold as written. A chip that balances the pin
itself with zero delay makes every block register late by the figure above,
which costs that much of every input budget and adds it to every output.

4.2 Port budgets
----------------

The port budgets are the specification's input and output delays outside the
block. They count from the mean clock arrival at the block's registers. The
constraints set every port delay against the clock pin of the register whose
arrival lies nearest that mean at every corner. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF. The minimum delay is
0 in both directions, so an input may change no earlier than the mean clock
arrival, and an output changes no earlier than it. The budgets are given in
the following table.

=====================  =====  ==========  ===========  ================================================
Ports                  Edge   func        shift        Note
=====================  =====  ==========  ===========  ================================================
``rx_*``               west   530 ps      3.0 ns       offload receive stream
``dma_*``              east   470 ps      3.0 ns       payload and descriptors
``cmd_*``              north  590 ps      3.0 ns       host commands
``reg_*``              north  590 ps      3.0 ns       register port
``txf_*``              north  530 ps      3.0 ns       transmit framer
``cpl_*``              north  640 ps      3.0 ns       completions, across the die
``pm_overtemp``        north  590 ps      3.0 ns       overtemperature flag
``scan_*``             south  cut         3.0 ns       no timing in func
``rst_n``              north  588 ps max  588 ps max   asynchronous, no hold check
=====================  =====  ==========  ===========  ================================================

Every input is registered at the port and every output leaves a register,
except the ready inputs ``dma_tready``, ``dma_desc_ready``, ``txf_ready`` and
``cpl_ready``, which reach the load enable of their output register and the
queue behind it directly. The worst port paths of run r10 in ``func`` are
given in the following table, in ps, from the sign-off's per-endpoint slacks.

=============  ============================  ============================
Check          SS                            FF
=============  ============================  ============================
input setup    +64.2 (``cpl_ready``)         +253.5 (``cpl_ready``)
input hold     +44.0 (``rx_resync``)         +18.0 (``rx_tdata[241]``)
output setup   +155.8 (``cmd_ready``)        +321.3 (``cpl_data[63]``)
output hold    +93.8 (``dma_tkeep[15]``)     +45.0 (``dma_tkeep[17]``)
=============  ============================  ============================

The input path from ``cpl_ready`` ends at ``u_cpl.end_count[4]`` and is the
worst setup path of the whole block at SS, TT and FF. At SS the worst setup
path between registers lies in ``u_seq.retire_write`` (+73.6 ps), 9.4 ps above
the port path.

5. Reset
========

``rst_n`` is asynchronous and active low, and may be asserted and released at
any time. It is sampled by three plain registers in series on ``clk_core``,
none of them in a scan chain. The port handshake registers are reset while
the second or the third register is low, and all other logic while the third
is low. Every register behind them takes a synchronous reset, so ``clk_core``
must run while ``rst_n`` is low. A pulse on ``rst_n`` that is sampled low at one
rising edge is a full reset.

The ports behave as the interface specification gives in its section 3. From
the second rising edge after ``rst_n`` is sampled low until the third rising
edge after it is sampled high, ``rx_tready``, ``cmd_ready`` and ``reg_ack`` are
0, every valid output is 0, and no transfer is accepted or offered. A port
closes one edge before the logic behind it enters reset, and opens at the edge
at which that logic leaves it, so a beat, command or register request offered
in the first cycle after the ports open is accepted normally. After reset
``CONTROL.enable`` is 0, so ``rx_tready`` and ``cmd_ready`` stay 0 until software
sets it. The task table and the sequence records keep their contents over a
reset.

6. Scan
=======

The block has full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``
on the south edge, shifted with ``scan_en`` at 1 and ``clk_core`` at 100 MHz.
The chains are stitched after the clock tree in the order of a walk down the
tree, so that most neighbouring registers in a chain share a clock net. Their
lengths in the final layout of run r10 are given in the following table.

=====================  =========  ==========  ===================================
Chains                 Registers  Inverting   Note
=====================  =========  ==========  ===================================
1 to 6, 8 to 12, 14    1,155      yes         odd length
0, 7, 13, 15           1,156      no          even length
all                    18,484
=====================  =========  ==========  ===================================

The scan registers (SDFH) have only a complement output, so every register
inverts the data that it passes on. A chain of odd length therefore delivers
the complement of what was shifted in, and a chain of even length the true
value. The three reset synchronizer registers and the two sensor clock divider
registers are left out of the chains, so that shift data can never reset the
block and the sensor clock keeps running at ``clk_core``/4. Every clock gate
is open while ``scan_en`` is 1. In functional operation ``scan_en`` must be 0,
and ``scan_in`` is ignored.

In run r10 the worst hold path from a scan input had +38.1 ps at SS and
+26.4 ps at FF, both from ``scan_in[12]``. Setup in ``shift`` has more than
6.5 ns of slack on every path to an output port (+6,569.8 ps at SS, to
``cmd_ready``), and +559.6 ps on the ``rst_n`` bound, the worst setup path of
the mode.

7. Overtemperature flag
=======================

``pm_overtemp`` is a registered output on the north edge, with the 590 ps
budget of section 4.2, for the chip's power manager. It is 0 after reset. It
sets when a sensor code taken while the sensor is enabled is at or above the
set level of OVERTEMP_THRESHOLD, and clears when a taken code is below the
clear level. The sensor resets disabled, so the flag stays 0 until software
enables it. Both levels reset to 0x3FF, at which only the highest code sets
the flag.

8. Power and IR drop
====================

The block's static IR drop limit is 3% of the supply on each rail, and 2% at
the sensor's supply pins. The drops of the block and of the chip grid that
feeds it add, so the block's figures below leave the rest of each limit to the
chip, measured at the block's M9 straps. The sign-off solves the grid at the
typical supply of 0.70 V, fed by ideal sources on all 34 straps of each net,
with the power of the workload run of the testbench at TT. Each macro draws
the power that its view gives at that activity plus the specification's figure
for IR analysis. The figures of run r10 are given in the following table, with
percentages of the 0.70 V at which the grid is solved.

==============================  ==================  =============  ==================
Figure                          Block (run r10)     Limit          Left to the chip
==============================  ==================  =============  ==================
power, workload at TT           121.6 mW
worst drop, VDD                 6.13 mV (0.88%)     3%             2.12%
worst drop, VSS                 5.93 mV (0.85%)     3%             2.15%
drop at the sensor's VDD pin    4.45 mV (0.64%)     2%             1.36%
drop at the sensor's VSS pin    5.93 mV (0.85%)     2%             1.15%
==============================  ==================  =============  ==================

The worst VDD drop lies at the SRAM ``u_seq.u_bank_3_low.u_macro``, and the
worst VSS drop at the sensor's VSS pin. The sensor's figures are also given
against the slow corner's 0.63 V in section 9.4, where the limit is tightest.

9. Sensor
=========

9.1 Views
---------

The sensor is the analog team's black box, ``vt_sensor``. The project wrote its
views from the sensor sheet, keeps them in ``views/vt_sensor`` and hands them
over with the block. They are listed in the following table.

==================================  ===================================================================
View                                Content and source figures
==================================  ===================================================================
LEF abstract                        12.0 x 10.0 um block with clock, enable, 8-bit configuration,
                                    10-bit code, valid, VDD and VSS, all on M3 on the south edge,
                                    and M1 to M5 obstructed over the whole footprint
Liberty at SS (0.63 V, 100 C)       clock to ``code`` and ``valid`` 280 ps, setup 150 ps and hold 30 ps
                                    on ``en`` and ``cfg`` at the clock pin, 40 ps output transition
Liberty at TT (0.70 V, 25 C)        the same figures
Liberty at FF (0.77 V, 0 C)         the same figures
simulation model and its stimulus   takes the code that the testbench sets at each clock edge while
package                             ``en`` is 1 and raises ``valid``, and ignores ``cfg``
stub                                port list only, marked as a black box
==================================  ===================================================================

The sheet gives one figure for each arc, so the three Liberty files carry the
same timing and differ only in their operating conditions. The Liberty files
state no supply power, because the sign-off adds the sheet's 0.4 mW from core
VDD to the sensor instance. The sensor's readings are calibrated against the
core supply, which is why its supply pins have the tighter IR limit. The
views carry 10% derates in timing, as the SRAM views do, because they are
typical figures.

9.2 Placement and clearance
---------------------------

The sensor is placed at x 86.400, y 142.290 um (die), orientation R0, with its
pins facing south. Its centre lies at 91.32, 146.21 um in the core, which is
the centre of the 182.682 x 292.410 um core within 0.03 um, inside the middle
third (x 60.89 to 121.79 and y 97.47 to 194.94 um in the core). The results of
the checks on the placement are given in the following table.

=================================  ========================================  ========================
Check                              Result                                    Source
=================================  ========================================  ========================
sensor in the middle third         centre at 91.32, 146.21 um in the core    floorplan check, run r10
no cell within 3 um                0 cells                                   floorplan check, run r10
no M1 to M5 shape over the sensor  0 shapes, routed and supply wires         floorplan check, run r10
macro inside, on grid, no overlap  0 faults on every macro                   sign-off, macros
sensor abstract, Liberty, model    0 differences from the layout's LEF       sign-off, macros
sensor supply pins                 0 faults                                  sign-off, macros
=================================  ========================================  ========================

The floorplan check was run on the final layout of run r10 and passed every
sensor item. It fails its utilization item (88.2%), because that item is
defined before the clock tree and the final layout holds fill cells, and its
scan chain item, because the chain list stays with the release 1.1 layout,
whose chains the ECO keeps. The placed stage of run r09 gave 56.1%, and the
ECO moved no released cell.

9.3 Interface timing
--------------------

The sensor's inputs ``en`` and ``cfg`` are launched by ``clk_core`` registers
and captured at the sensor clock pin, and its outputs ``code`` and ``valid``
are captured by ``clk_core`` registers. The worst slacks of these paths in
run r10 are given in the following table, in ps. They are taken from the
per-endpoint slack list (``sta.tsv``) that the sign-off's timing run writes for
each mode and corner.

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup, in     Hold, in      Setup, out    Hold, out
=====  ======  ============  ============  ============  ============
func   SS      +766.8        +74.2         +602.4        +380.4
func   FF      +880.9        +28.7         +708.3        +316.4
shift  SS      +9,590.9      +74.2         +9,426.4      +380.4
shift  FF      +9,704.9      +28.7         +9,532.3      +316.4
=====  ======  ============  ============  ============  ============

The worst input paths are ``u_sensor_if.sensor_enable_launch`` to ``en``
(setup at SS and FF) and ``sensor_config_launch[3]`` to ``cfg[3]`` (hold at SS
and FF). The worst output paths are ``valid`` (setup) and ``code[9]`` (hold) at
both corners. Because the sensor clock arrives about 150 ps after the
registers (section 4.1), the output paths have about 140 ps less setup slack
and about 145 ps more hold slack at SS than in run r06, where the divider ran
ahead of the registers. The input figures moved by less than 8 ps. The setup
figures of ``shift`` are larger because ``clk_core`` runs at 100 MHz there. The
input paths are also listed in the sign-off's setup and hold path reports, in
the ``clk_sensor`` group, with the same values. The output paths fall in the
``clk_core`` group, whose path reports list only its worst paths, so their
figures come from the per-endpoint slacks alone.

9.4 Supply and IR drop
----------------------

The sensor's VDD and VSS pins lie on M3 on its south edge, at x 87.489 and
97.281 um (die). Each is joined by an M3 wire inside the keep-out strip south
of the sensor to a 0.216 um M4 bar of its net, which runs along the strip to
the first two M5 straps of that net beyond the keep-out. No grid shape crosses
the sensor below M6.

The drop at the sensor's supply pins is taken from the sign-off's grid
solution of run r10, with the sources and powers of section 8: ideal sources
on the 34 M9 straps of each net, the workload power at TT, the sensor at
0.4 mW, and each 256x128, 128x64 and 64x256 macro at the power that its
Liberty view gives at the workload's activity plus 2.0, 1.2 and 2.5 mW. The
sign-off configuration gives these four figures in its power table as the
power added to each instance of the macro. The macro powers used are given in
the following table. Their sum is the 92.84 mW of macro power that the
sign-off reports for run r10.

==================  =====  ====================  ==============  ==============
Macro               Count  Liberty, mW           Added, mW       Used, mW
==================  =====  ====================  ==============  ==============
fakeram_256x128     8      2.42                  2.0             4.42
fakeregfile_128x64  8      4.70                  1.2             5.90
fakeram7_64x256     2      2.44                  2.5             4.94
vt_sensor           1      0                     0.4             0.40
==================  =====  ====================  ==============  ==============

The results are given in the following table, as read from that solution at
the sensor instance's VDD and VSS terminals. The limit is 2% of the slow
corner's 0.63 V (12.6 mV), the tighter reading of the target.

========  ===============  =========  ============  ========
Pin       Drop (run r10)   Of 0.63 V  Limit         Result
========  ===============  =========  ============  ========
VDD       4.45 mV          0.71%      12.6 mV       met
VSS       5.93 mV          0.94%      12.6 mV       met
========  ===============  =========  ============  ========

The sensor's VSS pin is also the worst point of the whole VSS grid in run r10,
and its drop is the figure of this section that lies nearest its limit.

10. Hand-off views
==================

10.1 Views
----------

``make views`` builds the hand-off views from a clean checkout and the final
layout. The block's LEF abstract and its Liberty models are committed as
generated files in ``views/guadiana_ixe`` (``guadiana_ixe.lef``,
``guadiana_ixe_ss.lib``, ``guadiana_ixe_tt.lib`` and ``guadiana_ixe_ff.lib``),
each with a header that names the command that wrote it. ``make views-update``
copies a new build over them after a change of the layout. Every sign-off
rebuilds them and compares the build with the committed files, and in run r10
the LEF was equal and the three Liberty files differed in no entry. The views
are listed in the following table.

===============================  ===================================================================
View                             Content
===============================  ===================================================================
GDS                              layout, merged with the kit's cells, with the SRAM macros and
                                 the sensor as abstracts only
LEF                              abstract with outline, signal pins and M9 supply pins, in which
                                 every layer that the block occupies is blocked over the whole
                                 outline, with the pins cut out at the edge
Liberty at SS, TT and FF         timing model of the block, one per corner for both modes, each
                                 written in a session of its own, from constraints without the
                                 port driving cell
netlist                          final netlist with scan chains, without fill and tap cells
SPEF at SS, TT and FF            parasitics of the final layout
SDC for ``func`` and ``shift``   ``guadiana_ixe_func.sdc`` and ``guadiana_ixe_shift.sdc``, the
                                 block's constraints of section 4.2 in each mode, written by the
                                 timer with every reference pin resolved
sensor views                     the views of section 9.1
===============================  ===================================================================

The GDS, the netlist, the SPEF and the SDC are built and not committed. The
views of release 1.4 are built from its ECO layout with ``make views
FINAL=eco`` and committed in ``views/guadiana_ixe_eco``: the LEF is release
1.3's byte for byte, and the Liberty models hold the five spare buffers on
the scan inputs (run r12).

One timing model per corner serves both modes. It is written from the ``func``
constraints with the scan inputs left timed, so it also holds the arcs of
``scan_in[15:0]`` and ``scan_out[15:0]``. The chip times ``shift`` by setting its
own 100 MHz clock and the 3.0 ns budgets of section 4.2 on the same model.
``scan_en`` has no arcs, because it is held constant in each mode.

The model's clock-to-output arcs are written without the block's 5% OCV
derates, while its setup and hold arcs already hold the derated clock inside
the block. The chip must therefore derate the model's delay arcs as it derates
its own cells. Without that derate, the output slacks of the views of run
r05 read 17 to 27 ps better than the flat block's at SS.

10.2 Chip-level check
---------------------

In run r11 the model and the flat block agree within 1.0 ps on every
functional port (-0.76 to +0.24 ps, model optimistic by at most 0.24 ps).
The scan_in ports differ by up to 4.1 ps in shift mode, with the model
optimistic on hold, because their pins lie 86 um south of the first row
below the task banks; a chip should keep 5 ps of hold margin on scan_in in
shift mode or time them flat. The rest of this section describes the check
and its earlier figures.

``make views-check`` builds a small chip around the views and compares its
timing with the flat block's, and ``make signoff`` runs it after the sign-off.
The chip instantiates ``guadiana_ixe`` from its LEF and Liberty only, in a die
of 254.016 x 363.690 um with the block at 34.56, 34.56 um (R0). Every one of
the block's 1,227 signal pins is routed to the die edge, and its 68 M9 supply
pins are joined by straps on the layer above through V9 cuts. The chip is then
timed at SS and FF in ``func`` and ``shift`` with the chip-side delays that the
port budgets leave, counted from the block's mean clock arrival, with the
driver, load, uncertainty and derates of the block's constraints. The flat
block is its netlist and SPEF timed as its own top under the same port
constraints. The check fails on a missing view, a log warning that it does not
accept, a block pin that does not reach an edge, a routing violation, an arc
timed in one view only, or a difference over 5 ps that its list of
differences does not explain.

In run r10 the chip route left no violation on any pin, all 68 supply pins
were joined, and every figure of the model lies within 5 ps of the flat
block's, so the list of differences is empty. The largest difference is
4.00 ps, on the setup of the ``cmd_`` outputs at SS, where the model is the
pessimistic one. Over the port groups of ``func`` the two differ by 2.3 to
4.0 ps, and the model is optimistic by up to 3.1 ps on input setup and output
hold.

The root clock buffer stands about 100 um from the ``clk_core`` pin. The model
therefore carries the pin-to-root wire, with the buffer's input, as one lumped
load of 13.8 fF on its clock pin, where the flat timing sees the resistance of
the wire shield part of it. With a lumped load in place of the wire, the flat
timing gives the model's driver delay exactly, and a chip timed on the model
sees the block's clock about 3.7 to 3.9 ps late at SS with a
``BUFx4_ASAP7_75t_L`` driver.

The worst slacks at SS are given in the following table, in ps, per port
group.

=====  ===============  ======  ===========  ===========  ===========  ===========
Mode   Group            Side    Setup flat   Setup model  Hold flat    Hold model
=====  ===============  ======  ===========  ===========  ===========  ===========
func   ``rx_``          input        +311.9       +314.9        +43.9        +40.3
func   ``dma_``         input        +134.3       +137.0        +51.3        +47.9
func   ``cmd_``         input        +204.2       +207.3        +45.6        +42.8
func   ``txf_``         input        +144.8       +147.9        +78.6        +75.0
func   ``cpl_``         input         +62.6        +65.4        +81.4        +78.1
func   ``reg_``         input        +233.3       +236.3        +68.9        +65.6
func   ``rx_``          output       +393.0       +389.2        +99.9       +103.0
func   ``dma_``         output       +245.8       +242.0        +54.4        +57.5
func   ``cmd_``         output       +110.2       +106.2       +297.7       +300.1
func   ``txf_``         output       +376.8       +372.9        +78.8        +81.7
func   ``cpl_``         output       +124.9       +121.0        +77.4        +80.4
func   ``reg_``         output       +135.6       +131.7       +104.2       +107.3
func   ``pm_overtemp``  output       +163.5       +159.8       +245.7       +248.0
func   ``clk_core``     inside        +54.4        +54.4        +26.9       no arc
shift  ``scan_``        input      +6,657.8     +6,658.4        +30.2        +29.7
shift  ``scan_``        output     +6,589.4     +6,586.2       +116.2       +118.7
shift  ``clk_core``     inside     +8,878.4     +8,878.4        +26.9       no arc
=====  ===============  ======  ===========  ===========  ===========  ===========

The worst slacks at FF are given in the following table, in ps.

=====  ===============  ======  ===========  ===========  ===========  ===========
Mode   Group            Side    Setup flat   Setup model  Hold flat    Hold model
=====  ===============  ======  ===========  ===========  ===========  ===========
func   ``rx_``          input        +450.1       +452.8        +16.6        +13.5
func   ``dma_``         input        +374.8       +377.2        +21.5        +18.5
func   ``cmd_``         input        +370.0       +372.8        +19.2        +16.1
func   ``txf_``         input        +353.6       +356.3        +35.8        +32.7
func   ``cpl_``         input        +251.9       +254.5        +33.4        +30.4
func   ``reg_``         input        +365.2       +367.7        +30.4        +27.5
func   ``rx_``          output       +499.7       +496.4        +44.8        +47.4
func   ``dma_``         output       +451.5       +448.2        +22.4        +25.1
func   ``cmd_``         output       +321.8       +318.4       +147.8       +150.5
func   ``txf_``         output       +489.8       +486.5        +34.3        +37.0
func   ``cpl_``         output       +300.4       +297.1        +38.2        +40.9
func   ``reg_``         output       +327.3       +324.0        +51.2        +53.9
func   ``pm_overtemp``  output       +342.3       +339.1       +127.4       +129.9
func   ``clk_core``     inside       +480.8       +480.3        +10.3       no arc
shift  ``scan_``        input      +6,800.2     +6,800.4        +19.4        +19.3
shift  ``scan_``        output     +6,751.2     +6,748.0        +59.0        +61.6
shift  ``clk_core``     inside     +9,304.8     +9,304.3        +10.3       no arc
=====  ===============  ======  ===========  ===========  ===========  ===========

The ``clk_core`` rows compare the model's minimum period with the flat block's
worst path between registers. The model holds no hold check inside the block,
so only the flat block's figure is given there.

The check was seen to fail on the bad inputs of the following table, each made
on a copy of the views of run r05 with an earlier version of the abstract
writer.

==============================================  ======================================================
Bad input                                       Result
==============================================  ======================================================
arcs of ``pm_overtemp`` removed from the SS     the log check fails on two more pins without timing,
model                                           and the comparison on ``pm_overtemp`` setup and hold
                                                timed in one view only
``rx_tvalid`` moved 5 um into the block in the  the chip layout stops, because the pin does not reach
LEF                                             an edge of the block
FF model deleted                                the chip layout stops, because the file cannot be
                                                opened
malformed attribute in the SS model             the timer stops with a syntax error on that line
==============================================  ======================================================

11. Spare cells
===============

The block carries 870 spare cells for fixes in the metal layers, in 29
clusters of 30 (specification, section 5.3). Each cluster holds four INVx2,
three BUFx2, four NAND2x1, four NOR2x1, one each of AOI21x1, OAI21x1,
AOI22x1, OAI22x1, XOR2x1 and XNOR2x1, two AO22x1, four SDFHx1 and one ICGx1,
with two TIELOx1 that tie every input low. The outputs are open. The spare
registers hang on the clock tree as ordinary sinks and are in no scan chain.
The cells are named ``spare_cRC_KIND``, where R and C are the row and column
of the cluster's grid point. The grid has five columns and eight rows at
36.54 um by 36.55 um over the core, its first point half a step in from the
core's south-west corner, and the points over
the task table (rows 0 and 1) and the staging macros (row 4, column 4) have
no cluster. The following table gives the south-west corner of each cluster's
lower row in um from the die's south-west corner (run r11). Each cluster
spans two rows, 0.54 um in all, and about 14 um in x. No placed standard cell
lies farther than 42.7 um (in x plus y) from a cluster's centre.

===  =========  =========  =========  =========  =========
Row  Column 0   Column 1   Column 2   Column 3   Column 4
===  =========  =========  =========  =========  =========
7    17.33,     53.84,     90.40,     126.95,    163.46,
     275.13     275.13     275.13     274.86     275.13
6    17.33,     53.84,     90.40,     126.95,    164.97,
     238.41     254.07     253.80     253.80     238.68
5    17.33,     53.84,     90.40,     126.95,    163.46,
     201.96     202.23     201.96     201.96     213.84
4    17.33,     53.84,     90.40,     126.95,    none
     165.51     165.51     165.51     165.24
3    17.33,     53.84,     90.40,     126.95,    163.46,
     128.79     128.79     128.79     129.06     117.99
2    17.33,     53.84,     90.40,     126.95,    163.46,
     92.34      92.07      92.34      92.34      92.34
===  =========  =========  =========  =========  =========

A fix that uses spare cells changes the block's GDS on the metal and via
layers only, and needs new views. The abstract's pins and obstructions do not
change, but the timing models must be written again from the changed layout.

11.1 Spares used in release 1.4
-------------------------------

Release 1.4 is a metal-only change of the release 1.3 layout (run r12). Its
logic (interface, sections 4.3, 5.3 and 10.2) takes 17 spare gates: 4 INVx2,
8 NAND2x1 and 5 NOR2x1 in clusters 52, 53, 63, 64, 73 and 74. Five spare
BUFx2 in clusters 22, 30, 40 and 42 delay scan inputs for hold in shift mode.
Every other spare cell is as inserted. The used cells, with the nets that
they now drive and read, are given in the table below, which
``make eco-pictures`` writes from the ECO layout (generated file
``doc/spares_used.rst``).

.. include:: spares_used.rst

Compared with the release 1.3 GDS layer by layer (``make eco-xor``, a
KLayout XOR of each layer of the flattened layouts), release 1.4 changes the
masks M2, M3, M4, M5, M6 and M7 and V1, V2, V3, V4, V5 and V6. Every other
layer is equal, M1, V0, M8, V7, M9, V8 and the pin and label layers among
them. The abstract of release 1.4 equals release 1.3's byte for byte; its
timing models, which the ECO's hold buffers and rewiring change, stand in
``views/guadiana_ixe_eco``.

12. What was not checked
========================

The following is not covered by the figures in this document.

- No silicon exists. Every figure comes from static timing, the grid solver
  and simulation of the final layout.
- The SRAM macros and the sensor are placed as abstracts. The GDS holds no
  layout for them, and DRC and LVS saw only their LEF pins. ASAP7 has no LVS
  deck, so the sign-off traced the GDS's metal and vias to the cell pins
  without extracting devices.
- The SRAM and sensor timing views are typical only. The slow and fast
  corners use them with a 10% derate, so every path through a macro is an
  estimate. The sensor's views rest on the sheet's figures alone.
- The IR drop is static. It uses the testbench's workload activity without
  cell delays, so glitch power is left out, and no dynamic drop or
  electromigration limit was judged.
- ASAP7 has one set of extraction rules, so the slow, typical and fast SPEF
  carry the same parasitics.
- The sign-off's DRC deck ran on 114 of the die's 570 windows in run r10, and
  the 105,872 markers in rules that stock blocks also break were not judged.
- The chip-level check times SS and FF only. The TT model is built and
  rebuilt by the sign-off, but no chip was timed with it.
- The chip-level check compares setup and hold only. Minimum pulse width is
  not compared between the model and the flat block.
- A pin moved along its own edge in the abstract is not caught by the
  chip-level check, because the chip follows the LEF.
- The flat block is timed as its own top, not inside the chip, so the chip's
  wires are not part of its figures.
- The hand-off views were used only in the project's own chip-level run. No
  chip has integrated them.
