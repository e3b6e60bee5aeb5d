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

The figures in this document come from run r06, the full sign-off of the
layout built from commit f757cb4, unless a figure names another run. Figures
that rest on the SRAM macros or the sensor have typical-only views behind
them and are estimates.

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
mean arrival of ``clk_core`` at the block's registers, measured by the
sign-off on extracted wires (run r06).

======  ============  =================================
Corner  Mean arrival  Port register skew (limit 58.8 ps)
======  ============  =================================
SS      266.8 ps      11.2 ps
TT      196.4 ps      8.7 ps
FF      156.4 ps      8.1 ps
======  ============  =================================

The port register skew is the largest distance of a port register's clock
arrival from the mean, over the 1,692 port registers of ``func``. Over all
18,505 clock pins, SRAMs and clock gates included, the skew is 143.7 ps, and
the worst clock slew is 46.0 ps at TT (limit 60 ps).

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
queue behind it directly. In run r06 the worst setup path of the whole block
starts at a port (``cpl_ready``, +43.0 ps at SS in ``func``). The worst path to
an output port has +144.5 ps of setup at SS (``cpl_data[14]``) and +41.3 ps of
hold at FF (``dma_tkeep[7]``).

5. Reset
========

``rst_n`` is asynchronous and active low, and may be asserted and released at
any time. It is sampled by three plain registers in series on ``clk_core``,
none of them in a scan chain. Every register behind them takes a synchronous
reset, so ``clk_core`` must run while ``rst_n`` is low, and ``rst_n`` must stay
low for at least two clock periods to be sampled with certainty.

The ports behave as the interface specification (section 3) gives. From the
second rising edge after ``rst_n`` is sampled low until the second rising edge
after it is sampled high, ``rx_tready``, ``cmd_ready`` and ``reg_ack`` are 0,
every valid output is 0, and no transfer is accepted or offered. A port closes
one edge before the logic behind it enters reset and opens one edge after that
logic leaves it. After reset ``CONTROL.enable`` is 0, so ``rx_tready`` and
``cmd_ready`` stay 0 until software sets it. The task table and the sequence
records keep their contents over a reset.

6. Scan
=======

The block has full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``
on the south edge, shifted with ``scan_en`` at 1 and ``clk_core`` at 100 MHz.
The chains are stitched after the clock tree in the order of a walk down the
tree, so that most neighbouring registers in a chain share a clock net. Their
lengths in the final layout are given in the following table.

=================  =========  ==========  ===================================
Chains             Registers  Inverting   Note
=================  =========  ==========  ===================================
0, 1, 3 to 15      1,155      yes         odd length
2                  1,156      no          even length
all                18,481
=================  =========  ==========  ===================================

The scan registers (SDFH) have only a complement output, so every register
inverts the data that it passes on. A chain of odd length therefore delivers
the complement of what was shifted in, and a chain of even length the true
value. The three reset synchronizer registers and the two sensor clock divider
registers are left out of the chains, so that shift data can never reset the
block and the sensor clock keeps running at ``clk_core``/4. Every clock gate
is open while ``scan_en`` is 1. In functional operation ``scan_en`` must be 0,
and ``scan_in`` is ignored.

In run r06 the worst hold path from a scan input had +11.1 ps at SS
(``scan_in[3]``) and +7.9 ps at FF (``scan_in[9]``). Setup in ``shift`` has
more than 6.6 ns of slack on every path to an output port, and +560.0 ps on
the ``rst_n`` bound, the worst setup path of the mode.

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
for IR analysis. The figures of run r06 are given in the following table, with
percentages of the 0.70 V at which the grid is solved.

==============================  ==================  =============  ==================
Figure                          Block (run r06)     Limit          Left to the chip
==============================  ==================  =============  ==================
power, workload at TT           122.4 mW                           
worst drop, VDD                 6.13 mV (0.88%)     3%             2.12%
worst drop, VSS                 5.96 mV (0.85%)     3%             2.15%
drop at the sensor's VDD pin    4.46 mV (0.64%)     2%             1.36%
drop at the sensor's VSS pin    5.96 mV (0.85%)     2%             1.15%
==============================  ==================  =============  ==================

The sensor's figures are also given against the slow corner's 0.63 V in
section 9.4, where the limit is tightest.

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

=================================  ========================================  ==================
Check                              Result                                    Source
=================================  ========================================  ==================
sensor in the middle third         centre at 91.32, 146.21 um in the core    floorplan check
no cell within 3 um                0 cells                                   floorplan check
no M1 to M5 shape over the sensor  0 shapes, routed and supply wires         floorplan check
macro inside, on grid, no overlap  0 faults on every macro                   sign-off, macros
sensor abstract, Liberty, model    0 differences from the layout's LEF       sign-off, macros
sensor supply pins                 0 faults                                  sign-off, macros
=================================  ========================================  ==================

The floorplan check was run on the final layout of run r06 and on its placed
stage, and passed every sensor item on both. On the final layout it fails its
utilization item only, because that item is defined before the clock tree and
the final layout holds fill cells. The placed stage gives 56.0%.

9.3 Interface timing
--------------------

The sensor's inputs ``en`` and ``cfg`` are launched by ``clk_core`` registers
and captured at the sensor clock pin, and its outputs ``code`` and ``valid``
are captured by ``clk_core`` registers. The worst slacks of these paths in the
sign-off's timing run (run r06, per-endpoint slacks) are given in the following
table, in ps.

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup, in     Hold, in      Setup, out    Hold, out
=====  ======  ============  ============  ============  ============
func   SS      +766.9        +75.2         +743.8        +237.3
func   FF      +873.3        +27.6         +770.8        +237.3
shift  SS      +9,590.9      +75.2         +9,567.8      +237.3
shift  FF      +9,697.3      +27.6         +9,594.8      +237.3
=====  ======  ============  ============  ============  ============

The worst input paths are ``u_sensor_if.sensor_config_launch[4]`` to
``cfg[4]`` (setup at SS), ``sensor_config_launch[5]`` to ``cfg[5]`` (hold at SS)
and ``sensor_config_launch[1]`` to ``cfg[1]`` (hold at FF). The worst output
paths are ``code[5]`` (setup at SS), ``valid`` (setup at FF) and ``code[3]``
(hold). The setup figures of ``shift`` are larger because ``clk_core`` runs at
100 MHz there. The input paths are also listed in the sign-off's setup and hold
path reports, in the ``clk_sensor`` group, with the same values. The output
paths fall in the ``clk_core`` group, whose path reports list only its worst
paths, so their figures come from the per-endpoint slacks alone.

9.4 Supply and IR drop
----------------------

The sensor's VDD and VSS pins lie on M3 on its south edge, at x 87.489 and
97.281 um (die). Each is joined by an M3 wire inside the keep-out strip south
of the sensor to a 0.216 um M4 bar of its net, which runs along the strip to
the first two M5 straps of that net beyond the keep-out. No grid shape crosses
the sensor below M6.

The drop at the sensor's supply pins is taken from the sign-off's grid
solution of run r06, with the sources and powers of section 8: ideal sources
on the 34 M9 straps of each net, the workload power at TT, the sensor at
0.4 mW, and each 256x128, 128x64 and 64x256 macro at the power that its
Liberty view gives at the workload's activity plus 2.0, 1.2 and 2.5 mW. The
sign-off configuration gives these four figures in its power table as the
power added to each instance of the macro. The macro powers used are given in
the following table.

==================  =====  ====================  ==============  ==============
Macro               Count  Liberty, mW           Added, mW       Used, mW
==================  =====  ====================  ==============  ==============
fakeram_256x128     8      2.42                  2.0             4.42
fakeregfile_128x64  8      4.70                  1.2             5.90
fakeram7_64x256     2      2.46 and 2.57         2.5             4.96 and 5.07
vt_sensor           1      0                     0.4             0.40
==================  =====  ====================  ==============  ==============

The results are given in the following table, as the project's target script
reads them from that solution. The limit is 2% of the slow corner's 0.63 V
(12.6 mV), the tighter reading of the target.

========  ===============  =========  ============  ========
Pin       Drop (run r06)   Of 0.63 V  Limit         Result
========  ===============  =========  ============  ========
VDD       4.46 mV          0.71%      12.6 mV       met
VSS       5.96 mV          0.95%      12.6 mV       met
========  ===============  =========  ============  ========

The sensor's VSS pin is also the worst point of the whole VSS grid in run r06,
and its drop is the figure of this section that lies nearest its limit.

10. Hand-off views
==================

``make views`` builds the hand-off views from a clean checkout and the final
layout. The block's LEF and Liberty are committed under
``views/guadiana_ixe``. The views are listed in the following table.

===============================  ===================================================================
View                             Content
===============================  ===================================================================
GDS                              layout, merged with the kit's cells, with the SRAM macros and
                                 the sensor as abstracts only
LEF                              abstract with outline, signal pins, M9 supply pins and obstructions
Liberty at SS, TT and FF         timing model of the block, each corner written in a session of
                                 its own, from constraints without the port driving cell
netlist                          final netlist with scan chains, without fill and tap cells
SPEF at SS, TT and FF            parasitics of the final layout
SDC for ``func`` and ``shift``   the block's constraints of section 4.2 in each mode
sensor views                     the views of section 9.1
===============================  ===================================================================

The GDS, the netlist and the SPEF are built and not committed.

11. What was not checked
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
- The sign-off's DRC deck ran on 114 of the die's 570 windows, and the
  106,131 markers in rules that stock blocks also break were not judged.
- The project's target script reads ``clk_core`` arrivals of 56.1 to 174.6 ps
  (mean 161.8 ps) at SS on the final layout of run r06, about 105 ps below the
  sign-off's mean of 266.8 ps. The cause has not been found, so section 4.1
  gives the sign-off's figures, and the difference stays listed as open.
- The hand-off views were used only in the project's own chip-level run. No
  chip has integrated them.
