================================
Guadiana-IXE integration notes
================================

1. Block
========

Guadiana-IXE is delivered as one flat hard block, ``guadiana_ixe``, in ASAP7
with the sensor placed inside it. The adapter carries one such block. Its
ports and registers are given in the Guadiana-IXE interface specification and
its structure in the Guadiana-IXE specification.

2. Views
========

``make views`` builds the hand-off views from a clean checkout into
``build/guadiana_ixe/views``. They are listed in the following table. None of
them is committed, because each is rebuilt from the committed sources.

===========================  ==============================================================
View                         Content
===========================  ==============================================================
guadiana_ixe.gds             layout, merged with the kit's cells and the macros' layouts
guadiana_ixe.lef             abstract: outline, pins, obstructions M1 to M7, supply pins on M9
guadiana_ixe_CORNER.lib      timing model for SS, TT and FF, each written in a session with
                             that corner alone, from an SDC without the driving cell
guadiana_ixe.v               final netlist, scan chains included
guadiana_ixe_CORNER.spef     parasitics
guadiana_ixe.sdc             constraints of both modes
vt_sensor views              LEF, Liberty and model written from the sensor sheet
===========================  ==============================================================

3. Placement in the chip
========================

The block's west edge faces the offload engine, its east edge the DMA engine,
and its north edge the host interface, as the pin sides of the interface
specification give. Port budgets are counted from the mean clock arrival at
the block's registers, so the chip's clock tree must deliver ``clk_core`` with
the insertion delay that the block's timing model states.

The supply pins are the M9 straps. The block's own static IR drop is held to
3% of the supply with the macro powers of the specification, fed at those
straps. A chip grid that feeds the block adds its own drop to that figure, and
the sum is the chip's to budget. The sensor's readings are calibrated against
the core supply, and the drop at its supply pins is held to 2% inside the
block.

4. Clocks, reset and test
=========================

``clk_core`` is the only clock input. The sensor clock is made inside. ``rst_n``
may be asserted and released at any time, and is synchronized inside. Scan
uses ``scan_en``, 16 inputs and 16 outputs on the south edge, with ``clk_core``
at 100 MHz while shifting. Each chain inverts once per register.

5. Overtemperature flag
=======================

``pm_overtemp`` is a registered output to the chip's power manager, set and
cleared by the thresholds in OVERTEMP_THRESHOLD. It is 0 after reset and stays
0 until software enables the sensor and sets the thresholds.

6. Figures for hand-off
=======================

The figures that the chip needs from the signed-off layout (run r05) are given
in the following table.

===================================  =========================================
Figure                               Value
===================================  =========================================
die                                  184.842 x 294.570 um
``clk_core`` arrival at registers    273 ps mean at SS, 201 ps at TT, 161 ps
                                     at FF
static IR drop, block alone          0.88% on VDD, 0.85% on VSS
IR drop at the sensor's pins         4.48 mV on VDD, 5.94 mV on VSS (0.71%
                                     and 0.94%)
power, workload at TT                123.2 mW
===================================  =========================================
