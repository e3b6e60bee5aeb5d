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

Release 2.3 has the function of release 2.2 with three defects of the
receive path mended (design review items V8, V10, V11 and W1 to W8): PDUs
that completed a cycle late behind a burst that lost markers, control PDUs
with headers longer than 64 bytes, which now send their early beats on
``dma_`` before their header is checked, and a RESYNC entry that never left
completion staging at ``COMPLETION_DEPTH`` 4 and 5. The specification
(sections 3.2, 3.3 and 3.5) and the interface specification (sections 8.1,
8.2 and 9) give the behaviour, and the ID reads 0x1C5E0005. The DMA engine
must take the empty last beat and the short descriptor of a failed control
PDU's early transfer, and software the ERROR entry's flag ``early``
(interface section 9). The block is a new base layout, run r17, timed from
one database for two speed grades, 850 MHz and 950 MHz (section 4.3). Its
outline, pin map and layers are release 2.0's, and so is its LEF abstract,
byte for byte, so the chip's floorplan and routing need no change. The
timing models are new and replace those of earlier releases.

Section 4.3 gives what the chip must meet for each grade. Sections 4.2, 6,
8, 9.3, 9.4 and 10.2 give a figure for each grade wherever the two differ,
which is the case for setup slacks, power and IR drop. The clock figures of
section 4.1, the hold slacks, the scan chains of section 6 and the spare
cells of section 11 belong to the layout and hold for both grades. Every
figure of the layout in these notes is that of run r17: the sign-off of each
grade, the stage reports of the layout, the project's own checks, the
hand-off views and the chip-level check. Figures that rest on the SRAM
macros or the sensor have typical-only views behind them and are estimates.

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
mean arrival of ``clk_core`` at the clock pins of the block's 18,649
registers, the 116 spare registers among them, measured by the sign-off on
extracted wires (run r17). The tree is the same at both grades, and so are
these figures. The first buffer of the tree stands at the pin, so the pin
carries 1.3 fF.

======  ============  ==================  =================
Corner  Mean arrival  Port register skew  Register and SRAM
                                          skew, own script
======  ============  ==================  =================
SS      280.2 ps      18.9 ps             70.9 ps
TT      207.5 ps      14.1 ps             54.8 ps
FF      166.3 ps      12.4 ps             45.7 ps
======  ============  ==================  =================

The port register skew is the largest distance of a port register's clock
arrival from the mean, over the 1,449 port registers of ``func``. The register
and SRAM skew is the spread over the 18,667 register and SRAM clock pins that
the project's target script reads from its own extraction of the layout. The
limit of both is 5% of the period, 58.8 ps at 850 MHz and 52.6 ps at 950 MHz
(specification, section 11.4). The port register skew meets the limit of
either grade at every corner. The register and SRAM skew exceeds both limits
at SS and the 950 MHz limit at TT, and meets both at FF. Its spread comes from
the 18 SRAM clock pins, which arrive as early as 231.2 ps at SS
(``u_payload.u_stage_even.u_macro``), while the registers alone spread over
40.9 ps. The worst clock slew is 43.4 ps at TT (limit 60 ps).

The register that divides the sensor clock hangs on the register tree, so the
sensor clock reaches the sensor about 150 ps after the registers at SS. In
the sign-off's path reports of run r17 it arrives at the sensor's clock pin
at 397.8 ps early and 458.2 ps late, 428.0 ps midway, against the registers'
mean of 280.2 ps. Section 9.3 gives the sensor's interface slacks that
follow from it.

The chip's clock tree must treat the block's ``clk_core`` pin as a sink that
already has this insertion delay behind it. The chip's registers on the far
side of every interface then see the same edge as the block's registers, and
the port budgets of section 4.2 hold as written. A chip that balances the pin
itself with zero delay makes every block register late by the insertion
delay, which costs that much of every input budget and adds it to every
output.

4.2 Port budgets
----------------

The port budgets are the specification's input and output delays outside the
block, and they are the same at both speed grades. They count from the mean
clock arrival at the block's registers. The constraints set every port delay
against the clock pin of the register whose arrival lies nearest that mean at
every corner. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded with 4 fF. The minimum delay is 0 in both directions, so an input may
change no earlier than the mean clock arrival, and an output changes no
earlier than it. The budgets are given in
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
``rst_n``              north  see below   see below    asynchronous, no hold check
=====================  =====  ==========  ===========  ================================================

The block's constraints bound ``rst_n`` at half the functional period in both
modes, 588 ps at 850 MHz and 526 ps at 950 MHz, from the pin and without clock
latency (``-ignore_clock_latency``). The timing models fold the block's clock
insertion delay into the reset arc, so a chip that times the block from its
models must count clock latency in this bound, with a plain ``set_max_delay``
of half the period from the pin, as the chip-level check does
(``flow/chip/chip_ports.sdc``). With ``-ignore_clock_latency`` a model reads
the insertion delay as slack that the flat block does not have. At SS at
950 MHz in run r17, the model gives +713.9 ps on ``rst_n`` in the chip-level
check and the flat block +494.6 ps under the block's own bound in the
sign-off, so the model reads 219 ps more than the block has. The chip-level
check adds almost no clock latency ahead of the block's clock pin, so the
model's figure is about the same with or without it.

Every input is registered at the port and every output leaves a register,
except the ready inputs ``dma_tready``, ``dma_desc_ready``, ``txf_ready`` and
``cpl_ready``, which reach the load enable of their output register and the
queue behind it directly. The worst port paths of run r17 in ``func`` are
given in the following table, in ps, from the sign-off's per-endpoint slacks
of each grade. Hold does not depend on the period, and both grades gave the
same hold slacks.

=====================  ===========================  ===========================
Check                  SS                           FF
=====================  ===========================  ===========================
input setup, 950 MHz   +50.1 (``cpl_ready``)        +182.3 (``cpl_ready``)
input setup, 850 MHz   +174.1 (``cpl_ready``)       +306.3 (``cpl_ready``)
output setup, 950 MHz  +141.3 (``cpl_data[94]``)    +246.8 (``cpl_data[28]``)
output setup, 850 MHz  +265.3 (``cpl_data[94]``)    +370.8 (``cpl_data[28]``)
input hold             +18.4 (``rx_tdata[111]``)    +7.1 (``rx_conn[8]``)
output hold            +90.1 (``dma_tkeep[8]``)     +41.3 (``dma_tkeep[8]``)
=====================  ===========================  ===========================

At SS the worst setup path of the whole block lies between registers and ends
in ``u_seq.retire_write`` (+38.3 ps at 950 MHz and +162.3 ps at 850 MHz),
11.8 ps below the worst input path, from ``cpl_ready`` to
``u_cpl.end_count[4]``. At TT and FF the worst setup path of the block is
the input path from ``cpl_ready``.

4.3 Speed grades
----------------

Release 2.3 is one layout timed for two speed grades, and the chip may run
the block at either of them. The function, the ports, the pin map and the
abstract are the same at both, so the block is a drop-in at either grade. The
clocks of each grade are given in the following table. Uncertainty is 35 ps
for setup and 8 ps for hold at both grades. The sensor clock is divided
inside the block and has no pin. It is listed because the sensor's interface
timing (section 9.3) runs on it.

==============  ============  ============  ============
Clock           850 MHz       950 MHz       shift
==============  ============  ============  ============
``clk_core``    1.176 ns      1.052 ns      10.0 ns
``clk_sensor``  4.704 ns      4.208 ns      40.0 ns
==============  ============  ============  ============

The delays outside the block (section 4.2) are the same at both grades,
because neither the chip's wires nor the logic beside the block get faster
with its clock. The share inside the block is the period less the outside
delay and the 35 ps of setup uncertainty, so at 950 MHz it is 124 ps shorter
on every interface. The shares of the specification (section 11.2) are given
in the following table. The block meets them at both grades (section 4.2),
so the chip has only to meet the outside delays.

====================  ========  ============  ============
Ports                 Outside   Inside 850    Inside 950
====================  ========  ============  ============
``rx_`` (west)        530 ps    611 ps        487 ps
``dma_`` (east)       470 ps    671 ps        547 ps
``cmd_``, ``reg_``    590 ps    551 ps        427 ps
``txf_``              530 ps    611 ps        487 ps
``cpl_``              640 ps    501 ps        377 ps
``pm_overtemp``       590 ps    551 ps        427 ps
====================  ========  ============  ============

``make views`` writes the block's constraints for each mode and grade, and
the chip reads the files of its grade from the following table. The files of
the two grades differ only in the period of ``clk_core`` in ``func`` and in
the bound on ``rst_n``.

=======  ==============================  ===============================
Grade    func                            shift
=======  ==============================  ===============================
850 MHz  ``guadiana_ixe_func_850.sdc``   ``guadiana_ixe_shift_850.sdc``
950 MHz  ``guadiana_ixe_func_950.sdc``   ``guadiana_ixe_shift_950.sdc``
=======  ==============================  ===============================

One set of timing models (section 10.1) serves both grades. Their arcs are
delays from the clock pin and setup and hold times at the ports, none of
which depends on the period, so the chip sets the grade's period on its own
clock and uses the same models. The models were written at the layout's
grade, 950 MHz.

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

A reset of the block in mid-traffic ends an open ``dma_`` transfer without
``dma_tlast`` and drops the part of an ``rx_`` burst that was accepted. The
chip therefore resets the offload engine, the DMA engine, the transmit framer
and the host queue manager together with the block, or each of them drops its
own side of the open transfers as the interface specification gives in its
section 3.

6. Scan
=======

The block has full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``
on the south edge, shifted with ``scan_en`` at 1 and ``clk_core`` at 100 MHz.
The chains are stitched after the clock tree in the order of a walk down the
tree, so that most neighbouring registers in a chain share a clock net. Their
lengths in the final layout of run r17 are given in the following table.
The chains are those of this layout alone, so test patterns of earlier
releases do not serve release 2.3.

==========================  =========  =========  ===================================
Chains                      Registers  Inverting  Note
==========================  =========  =========  ===================================
0 to 15                     1,158      no         even length
all                         18,528
==========================  =========  =========  ===================================

The scan registers (SDFH) have only a complement output, so every register
inverts the data that it passes on. A chain of odd length therefore delivers
the complement of what was shifted in, and a chain of even length the true
value. The three reset synchronizer registers and the two sensor clock divider
registers are left out of the chains, so that shift data can never reset the
block and the sensor clock keeps running at ``clk_core``/4. The 116 spare
registers of section 11 are in no chain either. Every clock gate is open
while ``scan_en`` is 1. In functional operation ``scan_en`` must be 0, and
``scan_in`` is ignored.

In run r17 the worst hold path from a scan input has +26.6 ps at SS (from
``scan_in[4]``) and +13.2 ps at FF (from ``scan_in[8]``) at both grades.
Shift runs at 100 MHz at both grades, so setup in ``shift`` has more than
6.4 ns of slack on every port path at both (+6,478.5 ps at SS, from
``dma_desc_ready``). The worst setup path of the mode is the bound on
``rst_n``, with +556.6 ps at 850 MHz and +494.6 ps at 950 MHz at SS.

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
feeds it add, so the block's figures leave the rest of each limit to the
chip, measured at the block's M9 straps. The sign-off of each grade solves the
grid at the typical supply of 0.70 V, fed by ideal sources on all 34 straps of
each net, with the power of the testbench's workload run at TT at that grade's
period. Each macro draws the power that its view gives at that activity plus
the specification's figure for IR analysis at that grade (section 9.4). The
figures of run r17 are given in the following table, with percentages of the
0.70 V at which the grid is solved. The share left to the chip is the limit
less the larger of the two grades' drops, which is the 950 MHz grade's on
every row.

============================  ===============  ===============  =====  ================
Figure                        850 MHz          950 MHz          Limit  Left to the chip
============================  ===============  ===============  =====  ================
power, workload at TT         116.6 mW         130.2 mW
worst drop, VDD               6.13 mV (0.88%)  6.85 mV (0.98%)  3%     2.02%
worst drop, VSS               5.77 mV (0.82%)  5.77 mV (0.82%)  3%     2.18%
drop at the sensor's VDD pin  4.40 mV (0.63%)  4.41 mV (0.63%)  2%     1.37%
drop at the sensor's VSS pin  5.77 mV (0.82%)  5.77 mV (0.82%)  2%     1.18%
============================  ===============  ===============  =====  ================

The worst VDD drop lies at the SRAM ``u_seq.u_bank_3_low.u_macro``, and the
worst VSS drop at the sensor's VSS pin, at both grades. The sensor's figures
are also given against the slow corner's 0.63 V in section 9.4, where the
limit is tightest.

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
sensor in the middle third         centre at 91.32, 146.21 um in the core    final DEF, run r17
no cell within 3 um                0 cells                                   final DEF, run r17
no M1 to M5 shape over the sensor  0 shapes, routed and supply wires         final DEF, run r17
macro inside, on grid, no overlap  0 faults on every macro                   sign-off, macros
sensor abstract, Liberty, model    0 differences from the layout's LEF       sign-off, macros
sensor supply pins                 0 faults                                  sign-off, macros
=================================  ========================================  ========================

The first three rows were read from the final DEF of run r17 by the rules
of the project's floorplan check: no standard cell overlaps the sensor grown
by 3 um on every side, and no supply shape, routed wire or via on M1 to M5
overlaps the sensor, apart from the southmost 0.3 um where the signal wires
reach its pins. The floorplan check itself passes every item on the placed
layout of run r17, at 55.2% utilization. The other rows are items of the
sign-off of run r17.

9.3 Interface timing
--------------------

The sensor's inputs ``en`` and ``cfg`` are launched by ``clk_core`` registers
and captured at the sensor clock pin, and its outputs ``code`` and ``valid``
are captured by ``clk_core`` registers. The worst slacks of these paths in run
r17 are given in the following table, in ps. They are taken from the
per-endpoint slack list (``sta.tsv``) that the sign-off's timing run writes
for each grade, mode and corner. Hold and the ``shift`` figures were the same
at both grades.

=====  =======  ======  ============  ============  ============  ============
Mode   Grade    Corner  Setup, in     Hold, in      Setup, out    Hold, out
=====  =======  ======  ============  ============  ============  ============
func   850 MHz  SS      +756.1        +72.6         +606.6        +374.7
func   950 MHz  SS      +632.1        +72.6         +482.6        +374.7
func   850 MHz  FF      +877.5        +28.3         +708.9        +315.4
func   950 MHz  FF      +753.5        +28.3         +584.9        +315.4
shift  both     SS      +9,580.1      +72.6         +9,430.6      +374.7
shift  both     FF      +9,701.5      +28.3         +9,532.9      +315.4
=====  =======  ======  ============  ============  ============  ============

The worst input paths are ``u_sensor_if.sensor_enable_launch`` to ``en``
for setup and ``sensor_config_launch[7]`` to ``cfg[7]`` for hold, at both
corners. The worst output paths are ``valid`` at SS and ``code[4]`` at FF
for setup, and ``code[8]`` for hold at both corners. The sensor
clock arrives about 150 ps after the registers (section 4.1), so the output
paths have less setup slack and more hold slack than the input paths. The
setup figures of ``shift`` are larger because ``clk_core`` runs at 100 MHz
there. The input paths are also listed in the sign-off's setup and hold path
reports, in the ``clk_sensor`` group, with the same values. The output paths
fall in the ``clk_core`` group, whose path reports list only its worst paths,
so their figures come from the per-endpoint slacks alone.

9.4 Supply and IR drop
----------------------

The sensor's VDD and VSS pins lie on M3 on its south edge, at x 87.489 and
97.281 um (die). Each is joined by an M3 wire inside the keep-out strip south
of the sensor to a 0.216 um M4 bar of its net, which runs along the strip to
the first two M5 straps of that net beyond the keep-out. No grid shape crosses
the sensor below M6.

The drop at the sensor's supply pins is taken from each grade's grid solution
of run r17, with the sources and powers of section 8: ideal sources on the 34
M9 straps of each net, the workload power at TT at the grade's period, the
sensor at 0.4 mW, and each macro at the power that its Liberty view gives at
the workload's activity plus the specification's figure for the grade (2.0,
1.2 and 2.5 mW at 850 MHz, and 2.24, 1.35 and 2.80 mW at 950 MHz, for the
256x128, 128x64 and 64x256 macros). The sign-off configuration of each grade
gives these figures in its power table as the power added to each instance of
the macro. The macro powers used are given in the following table, in mW for
each instance. Their sums are the 92.84 mW and 103.57 mW of macro power that
the sign-off reports for the two grades.

==================  =====  =======  =======  =======  =======  =======  =======
Macro               Count  Liberty  Added    Used     Liberty  Added    Used
                           850 MHz  850 MHz  850 MHz  950 MHz  950 MHz  950 MHz
==================  =====  =======  =======  =======  =======  =======  =======
fakeram_256x128     8      2.42     2.0      4.42     2.69     2.24     4.93
fakeregfile_128x64  8      4.70     1.2      5.90     5.24     1.35     6.59
fakeram7_64x256     2      2.44     2.5      4.94     2.71     2.80     5.51
vt_sensor           1      0        0.4      0.40     0        0.40     0.40
==================  =====  =======  =======  =======  =======  =======  =======

The results are given in the following table, read from each grade's solution
at the sensor instance's VDD and VSS terminals. The limit is 2% of the slow
corner's 0.63 V (12.6 mV), the tighter reading of the target.

========  =========================  =========================  ========  ========
Pin       850 MHz                    950 MHz                    Limit     Result
========  =========================  =========================  ========  ========
VDD       4.40 mV (0.70% of 0.63 V)  4.41 mV (0.70% of 0.63 V)  12.6 mV   met
VSS       5.77 mV (0.92% of 0.63 V)  5.77 mV (0.92% of 0.63 V)  12.6 mV   met
========  =========================  =========================  ========  ========

The sensor's VSS pin is also the worst point of the whole VSS grid at both
grades, and its drop is the figure of this section that lies nearest its
limit.

10. Hand-off views
==================

10.1 Views
----------

``make views`` builds the hand-off views from a clean checkout and the final
layout. The block's LEF abstract and its Liberty models are committed as
generated files in ``views/guadiana_ixe`` (``guadiana_ixe.lef``,
``guadiana_ixe_ss.lib``, ``guadiana_ixe_tt.lib`` and ``guadiana_ixe_ff.lib``),
each with a header that names the command that wrote it. ``make views-update``
copies a new build over them after a change of the layout. The sign-off of
each grade compares the build with the committed files. The committed files
are those that the views build of run r17 writes, and its 850 MHz sign-off
found the LEF equal and no entry of the three Liberty files different.
The views are listed in the following table.

===============================  ===================================================================
View                             Content
===============================  ===================================================================
GDS                              layout, merged with the kit's cells, with the SRAM macros and
                                 the sensor as abstracts only
LEF                              abstract with outline, signal pins and M9 supply pins, in which
                                 every layer that the block occupies is blocked over the whole
                                 outline, with the pins cut out at the edge
Liberty at SS, TT and FF         timing model of the block, one per corner for both modes and
                                 both grades, each written in a session of its own, from
                                 constraints without the port driving cell
netlist                          final netlist with scan chains, without fill and tap cells
SPEF at SS, TT and FF            parasitics of the final layout
SDC for each mode and grade      ``guadiana_ixe_func_850.sdc``, ``guadiana_ixe_shift_850.sdc``,
                                 ``guadiana_ixe_func_950.sdc`` and ``guadiana_ixe_shift_950.sdc``,
                                 the block's constraints of sections 4.2 and 4.3, written by the
                                 timer with every reference pin resolved
sensor views                     the views of section 9.1
===============================  ===================================================================

The GDS, the netlist, the SPEF and the SDC are built and not committed.

One timing model per corner serves both modes and both grades. It is written
from the ``func`` constraints of the 950 MHz grade with the scan inputs left
timed, so it also holds the arcs of ``scan_in[15:0]`` and ``scan_out[15:0]``.
The chip times ``shift`` by setting its own 100 MHz clock and the 3.0 ns
budgets of section 4.2 on the same model. ``scan_en`` has no arcs, because it
is held constant in each mode.

The model's clock-to-output arcs are written without the block's 5% OCV
derates, while its setup and hold arcs already hold the derated clock inside
the block. The chip must therefore derate the model's delay arcs as it derates
its own cells. Without that derate, the model's output slacks read better
than the flat block's.

10.2 Chip-level check
---------------------

The check ran for each grade in run r17 (``views_check_850`` and
``views_check_950``). At both grades it failed on one item alone, a row of
``flow/chip/differences.txt`` (``cpl_ready`` setup at SS) that lies within the
tolerance in this layout, which the check counts as a fault. The model and the
flat block agree within 1.0 ps on every functional port at both grades,
``rst_n`` included (-0.81 to +0.16 ps). The model is optimistic by at most
0.16 ps (on ``dma_desc_ready`` hold at SS). The ``scan_in`` ports differ by up
to 4.7 ps in ``shift``, with the model pessimistic on setup by up to 4.4 ps
and optimistic on hold by up to 4.7 ps, because their pins lie 86 um south of
the first row below the task banks. A chip should keep 4.8 ps of hold margin
on ``scan_in`` in ``shift`` or time those ports flat. The ``scan_out`` ports
agree within 0.6 ps.

``make views-check`` builds a small chip around the views and compares its
timing with the flat block's, and ``make signoff`` runs it after the sign-off
of each grade. The chip instantiates ``guadiana_ixe`` from its LEF and Liberty
only, in a die of 254.016 x 363.690 um with the block at 34.56, 34.56 um (R0).
Every one of the block's 1,227 signal pins is routed to the die edge, and its
68 M9 supply pins are joined by straps on the layer above through V9 cuts. The
chip is then timed at SS and FF in ``func`` and ``shift`` at the grade's
periods, with the chip-side delays that the port budgets leave, counted from
the block's mean clock arrival, with the driver, load, uncertainty and derates
of the block's constraints, and with ``rst_n`` bounded at half the grade's
period with clock latency counted (section 4.2). The flat block is its netlist
and SPEF timed as its own top under the same port constraints. The check fails
on a missing view, a log warning that it does not accept, a block pin that
does not reach an edge, a routing violation, an arc timed in one view only, or
a difference over the tolerance that its list of differences does not explain.
The tolerance is 1.0 ps, of which the model may be optimistic by 0.5 ps.

In run r17 the chip route left no violation on any of the 1,227 nets at
either grade, and all 68 supply pins were joined. The differences over the
tolerance are the four ``scan_in`` rows of ``flow/chip/differences.txt``,
which give the reason above. Hold and the ``shift`` figures are the same at
both grades. Every setup slack of ``func`` is 124 ps larger at 850 MHz, the
difference of the periods, and that of ``rst_n`` is 62 ps larger, half that
difference.

The worst slacks at SS are given in the following table, in ps, per port
group.

=====  ===============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Group            Side    Setup       Setup       Setup       Setup       Hold        Hold
                                flat 850    model 850   flat 950    model 950   flat        model
=====  ===============  ======  ==========  ==========  ==========  ==========  ==========  ==========
func   ``rx_``          input       +229.8      +229.8      +105.8      +105.8       +18.4       +18.4
func   ``dma_``         input       +185.9      +185.7       +61.9       +61.7       +26.2       +26.1
func   ``cmd_``         input       +313.6      +313.7      +189.6      +189.7       +24.4       +24.3
func   ``txf_``         input       +299.7      +299.7      +175.7      +175.7       +53.0       +52.8
func   ``cpl_``         input       +172.4      +172.4       +48.4       +48.4       +68.1       +68.0
func   ``reg_``         input       +289.8      +289.8      +165.8      +165.8       +23.6       +23.6
func   ``rst_n``        input       +775.8      +775.9      +713.8      +713.9    no check    no check
func   ``rx_``          output      +385.6      +385.1      +261.6      +261.1      +107.3      +107.1
func   ``dma_``         output      +385.2      +384.7      +261.2      +260.7       +50.1       +50.2
func   ``cmd_``         output      +324.1      +323.7      +200.1      +199.7      +109.3      +109.4
func   ``txf_``         output      +389.6      +389.1      +265.6      +265.1       +53.8       +53.8
func   ``cpl_``         output      +218.4      +217.7       +94.4       +93.7       +77.0       +77.1
func   ``reg_``         output      +217.8      +217.5       +93.8       +93.5      +116.1      +115.8
func   ``pm_overtemp``  output      +266.8      +266.5      +142.8      +142.5      +159.7      +159.5
func   ``clk_core``     inside      +156.1      +156.1       +32.1       +32.1       +23.6      no arc
shift  ``scan_``        input     +6,631.0    +6,629.3    +6,631.0    +6,629.3       +24.3       +27.3
shift  ``scan_``        output    +6,566.8    +6,567.1    +6,566.8    +6,567.1      +100.6      +100.5
shift  ``clk_core``     inside    +8,980.1    +8,980.1    +8,980.1    +8,980.1       +23.6      no arc
=====  ===============  ======  ==========  ==========  ==========  ==========  ==========  ==========

The worst slacks at FF are given in the following table, in ps.

=====  ===============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Group            Side    Setup       Setup       Setup       Setup       Hold        Hold
                                flat 850    model 850   flat 950    model 950   flat        model
=====  ===============  ======  ==========  ==========  ==========  ==========  ==========  ==========
func   ``rx_``          input       +405.2      +405.2      +281.2      +281.2        +7.7        +7.7
func   ``dma_``         input       +401.5      +401.1      +277.5      +277.1        +9.1        +9.0
func   ``cmd_``         input       +414.8      +414.9      +290.8      +290.9       +11.6       +11.5
func   ``txf_``         input       +440.2      +440.3      +316.2      +316.3       +22.8       +22.7
func   ``cpl_``         input       +303.8      +303.7      +179.8      +179.7       +40.4       +40.4
func   ``reg_``         input       +398.2      +398.3      +274.2      +274.3       +11.0       +11.1
func   ``rst_n``        input       +690.5      +690.6      +628.5      +628.6    no check    no check
func   ``rx_``          output      +496.8      +496.6      +372.8      +372.6       +46.9       +46.9
func   ``dma_``         output      +522.2      +522.0      +398.2      +398.0       +19.4       +19.4
func   ``cmd_``         output      +425.6      +425.3      +301.6      +301.3       +55.3       +55.2
func   ``txf_``         output      +495.3      +495.1      +371.3      +371.1       +23.0       +23.0
func   ``cpl_``         output      +342.8      +342.5      +218.8      +218.5       +38.4       +38.3
func   ``reg_``         output      +371.8      +371.8      +247.8      +247.8       +62.5       +62.3
func   ``pm_overtemp``  output      +391.4      +391.2      +267.4      +267.2       +85.8       +85.6
func   ``clk_core``     inside      +505.0      +505.0      +381.0      +381.0        +9.1      no arc
shift  ``scan_``        input     +6,780.9    +6,779.3    +6,780.9    +6,779.3       +12.5       +14.4
shift  ``scan_``        output    +6,738.1    +6,737.9    +6,738.1    +6,737.9       +50.6       +50.5
shift  ``clk_core``     inside    +9,329.0    +9,329.0    +9,329.0    +9,329.0        +9.1      no arc
=====  ===============  ======  ==========  ==========  ==========  ==========  ==========  ==========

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
core's south-west corner, and the points over the task table (rows 0 and 1)
and the staging macros (row 4, column 4) have no cluster. The following table
gives the south-west corner of each cluster's lower row in um from the die's
south-west corner, as the insertion reports it in run r17. Each cluster spans
two rows, 0.54 um in all, and about 14 um in x.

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

Every placed standard cell lies within 40 um (in x plus y) of a cluster's
centre. In run r17 the farthest of the 76,724 standard cells of the finished
layout lies 38.8 um away, and the legal placement gives the same figure.

No spare cell is used in release 2.3. Every spare cell is as inserted, with
its inputs tied low and its output open.

A fix that uses spare cells changes the block's GDS on the metal and via
layers only, and needs new views. The abstract's pins and obstructions do not
change, but the timing models must be written again from the changed layout.

12. DMA engine and software
===========================

A transfer can end before its descriptor's length. When a framed burst ends
before its PDU's length after a whole header, the transfer ends with
``dma_tlast`` on the beat that holds the last payload byte received, or on an
empty beat (``dma_tkeep`` at 0) right after it, while the descriptor keeps the
length that the BHS gives (interface specification, section 9). The DMA engine
must end every transfer at ``dma_tlast`` and take the length from the beats.
Lanes where ``dma_tkeep`` is 0 carry no data, and may hold bytes of the
stream.

Software acts on the ERROR entry of such a PDU, code PROTOCOL, as the
following table gives. The entry comes after the last beat of the PDU's
transfer and before any later completion, and ``DATA_ERRORS`` does not
count the PDU.

====================================  ===========  ====================================================
PDU                                   ``ended``    Task and what software does
====================================  ===========  ====================================================
Data-In without S, R2T, check passed  0            the task is as it was before the PDU; software
                                                   expects the PDU again (a retransmission is checked
                                                   against the old DataSN and offset) and treats the
                                                   bytes already written as not received
Data-In with S or SCSI Response,      1            the task is freed and its StatSN retired; software
check passed, not stale                            ends the command without its status and never frees
                                                   the task index, which a new command may hold
failed task check or stale status     0            the entry keeps that code (UNKNOWN_TASK to
                                                   STATSN_STALE); the task is unchanged
control PDU, NOP-In                   0            no task; a control PDU still retires its StatSN
====================================  ===========  ====================================================

A table write or new task that writes a task entry in the check cycle of a PDU
of that task is overwritten by the PDU's update, and one after it stands
(interface specification, section 10.4).

13. What was not checked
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
- The sign-off's DRC deck ran on 114 of the die's 570 windows in run r17, and
  the 104,082 markers in 17 rules that stock blocks also break were not
  judged.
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
