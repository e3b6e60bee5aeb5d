=================================================
r18: trial of the SRAM clock re-feed (950 MHz)
=================================================

This run lays out release 2.3's RTL (commit 843b381) again with one change
to the clock tree stage (commit ebf71e5), to mend the skew over register
and SRAM clock pins that run r17 missed (review item W9). It ran in a
scratch build from the stored placement of the same commit, through the
flow's own reports and the target script's clock part. No sign-off has run
on it.

1. Cause
========

The stage feeds each SRAM clock pin through a buffer of its own from a
leaf net of the ungated tree near the pin. An SRAM that then comes more
than 10 ps late is fed again from the tree net whose arrival, plus the
delay that the first feed added, lands on the register mean. That delay
includes the first feed's long wire, which a nearer net does not have, so
in r17 the re-fed SRAMs came 19 to 50 ps early at the stage (26 to 49 ps
at sign-off), and the skew over register and SRAM clock pins was 70.9 ps
at SS against 58.8 ps at 850 MHz and 52.6 ps at 950 MHz.

2. Attempts
===========

- A second, two-sided pass (scratch, not committed) took the delay from
  the SRAM's buffer input to its pin alone. It chose nets high in the tree,
  whose long wires it did not count, then leaf nets again, and oscillated:
  the SRAMs ended from -24 to +32 ps at the stage, and the routed layout
  gave +24.5 ps of setup at SS.
- Commit ebf71e5 predicts the arrival at the SRAM's pin for every candidate
  net: the driver's arrival, the wire to the SRAM's buffer at the delay per
  um that the current feed shows, and the buffer's own delay. Up to three
  passes move every SRAM more than 10 ps off the mean, early or late, and at
  the end each SRAM goes back to the best feed measured. One task bank came
  back that way.

3. Figures
==========

The figures of r17 and of this trial are given in the following table, in
ps at 950 MHz, from the flow's own reports and the target script.

=====================================  ==================  ==================
Figure                                 r17                 r18 trial
=====================================  ==================  ==================
SRAM clock pins against the register   -49.0 to +1.2       -26.5 to +14.3
mean, SS (ten SRAMs early in r17)
skew over register and SRAM clock      70.9 / 54.8 / 45.7  48.7 / 33.9 / 25.8
pins, SS / TT / FF (limit 52.6)
skew over registers alone, SS          40.9                39.2
setup at SS, flow                      +32.1               +27.8
hold at FF, flow                       +9.1                +9.1
global route overflow                  3 tracks            1 track
router violations                      0                   0
=====================================  ==================  ==================

4. Not checked
==============

No sign-off, IR drop, power, equivalence or views check has run on this
layout, and its SLVT share (14.0% by the target script) and cell counts
differ from r17's after the tree's repair. Release 2.3 stays the layout of
run r17, with the skew item pending, until a release run of a commit with
this stage passes.
