==================
Guadiana-IXE runs
==================

Every run that decided something is listed in the following table, with the
commit it was made from. Slacks are at SS with the flow's constraints and ideal
clocks before the clock tree. Overflow is that of the global route estimate.
DRC is the sign-off's count of markers where a full sign-off ran.

====  ===========  =======  ===================  ========  =======  ========  ========  =====  ===============  =============================
Run   Commit       Stage    Cells (registers)    WNS ps    TNS ps   Hold ps   Overflow  DRC    Area um2         Record
====  ===========  =======  ===================  ========  =======  ========  ========  =====  ===============  =============================
r01   5f91529      synth    72,865 (18,598)      +12 est.  0 est.   n/a       n/a       n/a    27,535 (cells    ``r01_synthesis.rst``
                                                                                               and macros)
r02   5f91529 +    place    79,542 (18,598)      +35.2     0        +5.3 FF   0         n/a    13,218 cells in  ``r02_place.rst``
      outline                                                                                  a 53,531 core
r03   c47cc4c      place    72,483 synth         +36.7     0        +5.1 FF   0         n/a    13,124 cells in  ``r03_depth_place.rst``
                                                                                               a 53,531 core
r04   c47cc4c      GDS,     90,904 placed        +42.3     0        +2.8 FF   0         197    14,039 cells     ``r04_first_signoff.rst``
      (sign-off    full                          sign-off           sign-off                   after routing
      c321576)     run
r05   5106797      GDS,     72,513 synth,        +44.8     0        +6.5 FF   0         0      14,608 cells     ``r05_signoff.rst``
      (RTL         PASS     97,585 placed        sign-off           sign-off                   after routing
      a788e15)
r06   f757cb4      GDS,     72,513 synth,        +43.0     0        +6.9 FF   0         0      13,440 cells     ``r06_closure.rst``
      (RTL         PASS     83,221 placed        sign-off           sign-off                   after routing
      a788e15)
r07   423eb75      GDS,     72,274 synth,        +73.1     0        +0.07 FF  0         0      13,440 cells     ``r07_closure.rst``
      (RTL         PASS     83,318 placed        sign-off           sign-off                   after routing
      fbf11e6)
r08   71f917d      GDS,     72,274 synth,        +73.1     0        +10.4 FF  0         0      13,452 cells     ``r08_release.rst``
      (RTL         PASS,    83,474 placed        sign-off           sign-off                   after routing
      fbf11e6)     release
r09   db6fc11      GDS,     72,820 synth,        +63.0     0        +8.3 FF   0         0      13,642 cells     ``r09_latency.rst``
      (RTL         PASS,    85,245 placed        sign-off           sign-off                   after routing
      7fdcbdc)     release
r10   5b96dd5      ECO,     73,167 synth,        +64.2     0        +8.2 FF   0         0      13,772 cells     ``r10_eco.rst``
      (RTL 1.1     OPEN     86,574 placed        sign-off           sign-off                   after routing
      and eco/)    (tool)
r11   8b90490      GDS,     65,340 synth,        +49.6     0        +3.1 FF   0         0      12,911 cells     ``r11_base.rst``
      (RTL 1.2     PASS     76,913 placed        sign-off           sign-off                   after routing
      locked)
r12   683de2c      ECO,     76,913 placed,       +49.6     0        +5.9 FF   0         0      12,911 cells     ``r12_eco.rst``
      (r11 base,   PASS     22 spares used       sign-off           sign-off                   after routing
      eco/)        metal
r13   6d94416 to   place,   66,041 synth,        +46.7     0        +5.2 FF   0         n/a    12,466 cells     ``r13_trial.rst``
      ebfd7a1      950 MHz  73,565 placed        placed             placed                     placed, trial 3
      (RTL 1.4     trials,  (trial 4)            trial 4;
      folded)      one to                        +45.8
                   GDS                           sign-off
                                                 trial 3
r14   13af99f      GDS,     66,041 synth,        +51.6     0        +6.5 FF   0         0      12,986 cells     ``r14_base.rst``
      (RTL         PASS at  76,919 placed        sign-off           sign-off                   after routing
      277de5f)     850 and                       950 MHz
                   950 MHz                       (+175.6
                                                 at 850)
r15   1643624      ECO,     77,647 placed,       +49.2     0        +7.0 FF   0         0      13,049 cells     ``r15_eco.rst``
      (r14 base,   PASS at  728 added            sign-off           sign-off                   after routing
      eco/rtl.     850 and                       950 MHz
      patch)       950 MHz                       (+173.2
                                                 at 850)
r16   790850b      GDS,     66,942 synth,        +63.2     0        +5.4 FF   0         0      13,244 cells     ``r16_base.rst``
      (RTL 2.2)    PASS at  79,618 placed        sign-off           sign-off                   after routing
                   850 and                       950 MHz
                   950 MHz                       (+187.2
                                                 at 850)
r17   843b381      GDS,     66,971 synth,        +38.3     0        +5.55 FF  3 tracks  0      13,085 cells     ``r17_base.rst``
      (RTL 2.3)    PASS at  78,026 placed        sign-off           sign-off  at GR,           after routing
                   850 and                       950 MHz                      routed
                   950 MHz                       (+162.3
                                                 at 850)
r18   ebf71e5      route,   82,571 inst.         +27.8     0        +9.1 FF   1 track   n/a    n/a              ``r18_trial.rst``
      (RTL 2.3)    trial    after ECO            flow               flow
====  ===========  =======  ===================  ========  =======  ========  ========  =====  ===============  =============================
