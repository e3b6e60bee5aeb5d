=====================================
r01: first synthesis of the full RTL
=====================================

The first synthesis of the complete RTL at ``COMPLETION_DEPTH`` 8, at SS with
LVT and SLVT cells, gave the figures of the following table (commit 5f91529,
``make synth``).

==============================  ==================  ===============
Figure                          Plan                Synthesis
==============================  ==================  ===============
cells                           50,000              72,865
registers                       10,700              18,598
standard cell and macro area    24,115 um2          27,535 um2
SLVT share                      at most 35%         4.8%
worst slack, layout estimate    0                   +12 ps
==============================  ==================  ===============

The synthesis report names the retire loop as its worst path::

    Path from u_seq.retire_write[87] to u_seq.retire_write[32]: slack +12 ps (layout estimate)

The size parameter moves the count by little: 71,870 cells at depth 4,
72,865 at 8 and 74,213 at 12. No allowed depth comes near 50,000, so the
planned size is corrected in the specification instead. Against the plan's
estimate, the task unit takes 20,700 cells (8,500 planned), the aligner
17,000 (6,000) and the parser 16,900 (11,000), from a trial synthesis that
kept the hierarchy. The excess comes from the 2,048-bit free map with its
search, from the beat buffers of the aligner, and from the descriptor and
transfer queues of the payload path, which the plan's estimate did not count.

Equivalence of the synthesized netlist with the RTL was proved. One earlier
run on a netlist built while the RTL was being edited ended not equivalent at
``rx_tready``; every later netlist from a consistent RTL proved equal, and the
cause of that one result was not traced.
