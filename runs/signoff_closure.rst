Sign-off of the closure run (full-5)
====================================

``signoff run signoff/birdwing_ltm.toml -j 8 --record`` on the final
database of the second closure pass: placement ``place-6``, tree ``cts-9``,
route ``route-12`` and the post-route repair ``eco-8`` in three rounds, with
the flow as committed at ``cdb550f``; finish, stream and views ran from make
on that database. The pending list was empty. Lines of the run's summary:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  crossings    2 of 2 items passed, 137 s
   PASS  antenna      1 of 1 items passed, 231 s
   PASS  parasitics   3 of 3 items passed, 315 s
   PASS  electrical   19 of 19 items passed, 317 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  corners      12 of 12 items passed, 357 s
   PASS  grid         7 of 7 items passed, 392 s
   PASS  macros       7 of 7 items passed, 514 s
   PASS  routing      6 of 6 items passed, 522 s
   PASS  exceptions   3 of 3 items passed, 620 s
   PASS  clocks       16 of 16 items passed, 620 s
   PASS  constrained  19 of 19 items passed, 620 s
   PASS  sdc          21 of 21 items passed, 620 s
   PASS  placement    4 of 4 items passed, 700 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  power        4 of 4 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  ir           2 of 2 items passed, 881 s
   PASS  rtl          7 of 7 items passed, 984 s
   PASS  lvs          10 of 10 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39532 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.6057e+05 wire_length_um=2.9609e+06 power_mw=171.86 period_ns=12.86 setup_slack_ns=0.29409 hold_slack_ns=0.037754 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks on the same database, run beside it (``make check-floorplan
check-floorplan-fault``, ``check-clocks``, ``check-clocks-fault``,
``scan-shift``, ``scan-shift-fault``, ``xcheck-final``, ``xcheck-fault``,
``gate-window-final``) all passed; the clock check's lines:

::

   PASS  ss clk insertion 3.279 ns at u_pass2.g_macro[3].u_sram.wr_data_q[30]_reg/CLK, limit 3.500 ns, 6063 sinks
   PASS  ss clk skew 0.434 ns (2.845 at u_output.scaled_low_3[9]_reg/CLK to 3.279 at u_pass2.g_macro[3].u_sram.wr_data_q[30]_reg/CLK), limit 0.600 ns
   PASS  ss cfg_clk insertion 3.337 ns at u_regs.staging_curve[25][2]_reg/CLK, limit 3.500 ns, 866 sinks
   PASS  ss cfg_clk skew 0.161 ns (3.175 at u_regs.staging_curve[37][10]_reg/CLK to 3.337 at u_regs.staging_curve[25][2]_reg/CLK), limit 0.600 ns
   PASS  tt clk insertion 1.889 ns, skew 0.234 ns; cfg_clk insertion 1.922 ns, skew 0.096 ns
   PASS  ff clk insertion 1.285 ns, skew 0.158 ns; cfg_clk insertion 1.325 ns, skew 0.072 ns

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
