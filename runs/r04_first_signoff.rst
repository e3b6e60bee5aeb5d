=====================================================
r04: first pass to GDS and the first full sign-off
=====================================================

The placed design of r03 (RTL and flow of commit c47cc4c) was taken through
the clock tree, global and detailed routing and the GDS merge with
``make finish`` (four threads, about 12 minutes for all ten stages), and the
full sign-off ran on it once with the configuration of commit c321576, in
both modes, at SS, TT and FF (31 minutes).

The tree of ``clk_core`` has an insertion delay of 294 to 311 ps at SS and a
skew of 16.5 ps at the registers; the sign-off reads 288 ps of arrival and
120 ps of skew over all clock pins, the SRAMs and clock gates included. Repair
after the tree inserted 8,577 hold buffers. Global routing ended without
overflow. The router left five violations on VDD where the sensor's supply
wire meets a strap's via stack (x 87.5 um, y 138 to 139 um).

The sign-off's verdicts by check are given in the following table.

===========  =======  ============================================================
Check        Verdict  Figure or cause
===========  =======  ============================================================
lock         pass
design       pass
bench        pass     rx_bits_per_cycle 256, pdu_interval_cycles 2.0, latency 9
coverage     pass     98.5% of lines, 97.8% of branches
mutants      fail     23 of 30 caught in the draw over all modules (bar 26)
size         pass     72,483 cells
structure    fail     reserved cmd_data[127:64] and reg_addr[1:0] unread,
                      cpl_data[127] and txf_data[31] constant, not yet listed
crossings    pass     one crossing, the reset synchronizer
placement    pass     farthest tap 12.4 um
macros       pass     19 macros
grid         pass
routing      pass     no open, short or rule violation
lvs          pass     metal and vias traced to the cells' pins
corners      pass
parasitics   pass
slack        pass     setup +42.3 ps (func, SS), hold +2.8 ps (FF)
clocks       pass     clock slew 45.5 ps at TT, port skew 7.7 ps
sdc          pass
constrained  pass
exceptions   pass     6 exceptions on 36 endpoints
equiv        fail     16 SRAM clock pins differ from the synthesized netlist
rtl          fail     the same 16 clock pins; 210 registers undecided
gatesim      fail     every run on the final netlist; registers run on the
                      synthesized netlist from a random start
electrical   fail     21 ports meet logic with no buffer
power, ir    error    the workload fails on the final netlist, so no activity
drc          fail     196 M7.W.2 on the M6 to M9 via stacks, 1 M4.W.3 at the
                      sensor supply wire
record       error    no row in ``runs/signoff.csv`` yet
===========  =======  ============================================================

Three causes account for most of the failures. The clock tree stage hung each
SRAM's clock pin on the input of the nearest leaf buffer, and 16 of those
leaves lay behind clock gates, so the SRAMs took gated clocks. Only buffers
reached from ``clk_core`` through buffers alone are now used (commit f5cc2a0),
and the final netlist of the rerun is equivalent to the RTL::

    PASS  equiv        6 of 6 items passed, 60 s

The sensor's valid output is unknown from power-up, and a random start made
the registers run read a code as taken right after reset; codes are now taken
only while the sensor is enabled (commit b8f36d1). Placement did not buffer
the ports, and now does. The rerun with these fixes had -3.9 ps of hold at
FF on an SRAM data input after detailed routing, about 10 ps below the global
route figure, so the hold margin went from 5 to 15 ps. The structure items are
listed with their reasons in the sign-off configuration. The grid's via
stacks and the sensor supply wire are reworked in the power grid stage, and
the mutants are answered with better tests.

The finished layout is ``r04_final.png``. The sign-off's report was read in
full; only the lines above are copied here.
