Sign-off of the closure run (full-4)
====================================

``signoff run signoff/birdwing_ltm.toml -j 8 --record``, run by ``make
signoff-installed SIGNOFF_FLAGS=--record`` on the final database of the
closure run: placement ``place-6``, tree ``cts-8``, route ``route-9`` and the
post-route repair ``eco-7`` in three rounds, with the flow as committed at
``2d124d8``. The pending list was empty. Lines of the run's summary:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 131 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  grid         7 of 7 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  electrical   19 of 19 items passed, 370 s
   PASS  slack        36 of 36 items passed, 373 s
   PASS  corners      12 of 12 items passed, 421 s
   PASS  placement    4 of 4 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 563 s
   PASS  constrained  19 of 19 items passed, 563 s
   PASS  clocks       16 of 16 items passed, 564 s
   PASS  sdc          21 of 21 items passed, 565 s
   PASS  antenna      1 of 1 items passed, 578 s
   PASS  macros       7 of 7 items passed, 606 s
   PASS  power        4 of 4 items passed, 672 s
   PASS  routing      6 of 6 items passed, 745 s
   PASS  ir           2 of 2 items passed, 788 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  mutants      2 of 2 items passed, 929 s
   PASS  rtl          7 of 7 items passed, 1076 s
   PASS  lvs          10 of 10 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 13 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS birdwing_ltm: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures from the run's report:

::

   setup slack, func       ss +0.395 ns, tt +3.365 ns, ff +4.152 ns
   hold slack, func        ss +0.225 ns, tt +0.089 ns, ff +0.036 ns
   setup slack, shift      ss +17.776 ns
   clock slew              104.09 ps (tt, at most 150 ps)
   clock arrival, ss       clk 3.090 ns, cfg_clk 2.964 ns (mean at the port registers)
   clock skew figure       0.642 ns
   cells                   39,532 synthesized (37,569 logic, 6,906 registers), 52,407 placed
   cell area               559,278 um2, utilization 50.1%
   die                     7,186,399 um2
   power                   170.95 mW at ss, 118.36 mW of it in the SRAMs (typical-only model)
   IR drop                 1.191 mV (0.074%), static, ideal supplies on the met5 pins
   DRC, router             0 violations
   wire length             2,962,854 um, 389,933 vias

The same make target then failed on the own clock check at ss, where the
skew of ``clk`` is 0.674 ns against 0.6 ns (``closure`` record). Sign-off's
``clocks`` check judges the skew among the port registers (``clk`` 0.238 ns
against 0.5 ns at ss, ``cfg_clk`` 0.222 ns against 0.772 ns) and the clock
slew; its whole-tree skew figure, 0.642 ns, carries no limit there.
