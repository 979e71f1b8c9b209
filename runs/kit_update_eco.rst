Kit update: ECO onto the updated kit
====================================

The kit's correlation update withdraws the delay cells, clkbuf_1, clkinv_1
and fa_1, and raises met1 to met3 capacitance by 12%. The what-if (whatif-1)
put the full-2 database at -0.539 ns of setup and 2,843 slew violators at ss
under the update, so the design needs a real ECO before it can be signed off
on the new kit. This record covers the make plumbing for that ECO and its
first trial.

How the ECO build runs
----------------------

``make eco-update`` builds ``build/birdwing_ltm_update``. It copies the
installed build's ``1_synth.v`` and its signed-off ``6_final.odb``, which
becomes the ECO's ``6_route.odb``, and then runs ``gds views`` in a make of
its own with ``BUILD_DIR`` on the ECO build and the kit on
``build/kit_update``. That make reuses the rules of the back end from the ECO
onwards, and is told to take ``6_route.odb`` as it stands, so that it never
reaches back to placement. The variables that change are:

.. list-table::
   :header-rows: 1

   * - Variable
     - ECO build
   * - ``LIB_SLOW``, ``LIB_FAST``
     - updated Liberty, withdrawn cells removed
   * - ``RCX_RULES_MAX``, ``RCX_RULES_MIN``
     - updated OpenRCX rules, met1 to met3 capacitance times 1.12
   * - ``TECH_LEF``
     - updated technology LEF (read by the stream only)
   * - ``LAYER_RC_TCL``
     - ``layer_rc.tcl`` of the update, sourced after ``set_parasitics``
   * - ``ECO_WITHDRAWN``
     - the withdrawn cells, as name patterns from ``flow/update_kit.py``
   * - ``ECO_KEEP_TREE``
     - 1, so the clock tree is held through repair

With these variables unset the ECO stage behaves as before, which is how the
installed build runs it. The copied start is stamped with the installed
netlist and database and every file of the updated kit, and a change to any
of them runs the ECO again.

In the repair session the ECO first replaces any instance of a withdrawn
master by the nearest allowed size of its family (clkinv_1 by clkinv_2, fa_1
by fa_2). The delay cells have no other size, so they fall back to buf of the
nearest size. The timer crashes in its swap callback when one of the two
masters has no Liberty cell (signal 11 in ``equivCellsArcs``), so the
instance is destroyed and made again under its own name and connections. The
flow has barred these cells from the start, so none is expected. The
withdrawn-cell check then reads the ECO build's synthesized netlist, final
DEF and final netlist.

With ``ECO_KEEP_TREE`` every net of signal type CLOCK and each cell driving
one is set dont-touch ahead of ``repair_design`` and ``repair_timing``. After
legalization the session fails if a tree cell changed its master, place or
orientation, or if a macro moved. Every cell that repair leaves alone is
locked during legalization as before, and the macros are FIRM, so
``detailed_placement`` cannot move them. The router may still rip up and
reroute clock wires next to changed nets, and the clock check measures the
result on the ECO build's views.

The floorplan check takes an optional start database. It then compares the
lower-left corner and orientation of every macro with the start, and fails on
any difference. ``check-floorplan-start-fault`` moves the first macro two
sites east in a copy and requires that failure.

``make signoff-update`` runs the clock check, the floorplan check against the
start, the withdrawn-cell check, the fault target of each, and
``signoff run signoff/birdwing_ltm_update.toml``. It goes on after a failure
and fails at the end if any of them failed.

Trial on the full-2 databases (upd-1)
-------------------------------------

The trial took the full-2 databases as the installed build: ``1_synth.v``
and ``6_final.odb`` of the released full pass, copied into a scratch
installed folder, with ``make eco-update`` on four threads
(``BACKEND_THREADS=4``) into a scratch ECO build. The other ECO test and the
closure route shared the machine.

The ECO's own extraction with the updated rules read the start at -0.560 ns
of setup, 21 ps worse than sign-off's -0.539 ns in whatif-signoff, as the
engineering-change settings expect. Repair then worked on 905 slew, 25
fanout and 1 capacitance violations and on 47 setup endpoints:

::

   ECO: 0 withdrawn cells replaced
   ECO: clock tree held, 2060 nets and cells
   [INFO RSZ-0039] Resized 685 instances.
   [INFO RSZ-0038] Inserted 228 buffers in 558 nets.
   [INFO RSZ-0040] Inserted 35 buffers.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO: 1029 clock tree cells and every macro as before
   ECO: 270 new cells, 663 resized or moved, 0 removed, 2580 nets routed again
   [WARNING FLW-0004] the ECO's global route leaves 5660 overflow

.. list-table:: Before and after repair, at the ECO's estimate (upd-1)
   :header-rows: 1

   * - Figure
     - Start, extracted
     - Repaired, changed nets estimated
   * - ss setup worst / total (ns)
     - -0.560 / -32.330
     - +0.042 / 0
   * - ss hold worst (ns)
     - +0.306
     - +0.304
   * - ff setup worst (ns)
     - +4.825
     - +4.825
   * - ff hold worst (ns)
     - +0.031
     - +0.051
   * - Pins over max slew
     - 2,843
     - 97
   * - Pins over max capacitance
     - 1
     - 0

The clock check on the start, with the ECO's extraction of it and the
updated Liberty, gave the figures that whatif-1 gave:

.. list-table:: Clock check on the start with the updated kit (upd-1)
   :header-rows: 1

   * - Clock
     - ss insertion
     - ss skew
     - ff insertion
     - ff skew
   * - clk
     - 3.416
     - 0.577
     - 1.311
     - 0.196
   * - cfg_clk
     - 3.409
     - 0.280
     - 1.352
     - 0.110

Times on four threads: extraction 33 s, repair to legalization under a
minute, the incremental global route and decap about a minute, and the
detailed route 50 minutes 39 seconds (23,121 violations after the first
pass, none after the last). That route left 40 nets with antenna
violations. The first antenna round inserted 120 diodes (one net already
had diodes and was not repaired, GRT-0243) and cleared 2,483 congested
guides. Its detailed route ran the router's first pass over the whole
design again. It was stopped at 14 violations, about 100 minutes in, to
give the machine to the closure route.

Not reached
-----------

The ECO's check session, finish, stream, views, the clock check and the
floorplan and withdrawn-cell checks on the ECO build, and
``signoff run --only slack,electrical,clocks,frozen``. So there are no
extracted figures after the ECO yet, and no insertion delay or skew after
it. ``[frozen] start`` now takes the installed build from the ``installed``
variable of the configuration, which ``make signoff-update`` sets, so that a
trial can name its own start.

What was checked apart from the trial:

- The withdrawn-cell replacement, in a scratch session on the full-2
  database with five cells turned into withdrawn ones: clkinv_1 became
  clkinv_2, clkbuf_1 clkbuf_2, dlygate4sd3_1 and dlymetal6s6s_1 buf_1, and
  clkdlybuf4s50_2 buf_2.
- The tree and macro guard, in the same session: with one tree inverter
  resized it failed with ``the ECO changed 1 clock tree cells, e.g.
  clk_solver_0_2``, and with the first macro moved by 0.92 um with
  ``macro u_pass1.g_macro\[0\].u_sram.u_macro moved in the ECO``. With the
  tree held, resizing a tree cell stopped in OpenROAD itself (ODB-0362).
- The floorplan check against a start, on the full-2 database against
  itself (passed, 14 s) and in ``check-floorplan-start-fault`` with the
  first macro moved two sites:

  ::

     FAIL  u_pass1.g_macro\[0\].u_sram.u_macro as at the start: (270.020, 81.060) R0 at the start, now (270.940, 81.060) R0

  The move also fails the pass-1 macro spacing and the halo checks. Those
  halo checks took 8 minutes on a final database, since each cell looked up
  its row among all rows, and take 22 s once the rows are indexed by height.

First ECO on the closure database (eco-update-1)
------------------------------------------------

``make eco-update`` on ``full-4``'s final database (flow at ``2d124d8``):
the ECO stage with the updated kit's Liberty, extraction rules and
technology LEF, the tree held, in up to three rounds. No withdrawn cell was
in place (``ECO: 0 withdrawn cells replaced``), since the installed build
bars them from synthesis on. Figures are the stage's own extraction with the
updated max rules at ss and min rules at ff:

::

   round   cells added   nets rerouted   ss setup   ss hold   ff hold   slew pins   latest sink, ss
   -       -             -               +0.148     +0.180    +0.007    61          3.535 ns
   1       27            104             +0.148     +0.227    +0.054    31          3.535 ns
   2       6             12              +0.148     +0.228    +0.055    19          3.535 ns
   3       -             -               +0.148     +0.228    +0.055    20          rejected

Round 1 buffered 11 changed nets that its global route detoured. Round 3
made one more slew pin and its check rejected it, so round 2's database is
the result. The update took 0.25 ns of setup at ss from the installed
build's +0.395 ns (sign-off), and the insertion trim did not run, since slew
pins were still open. Finish, stream and views of the ECO build ran. A
partial sign-off run of the ECO build (``update-trial1``: ``signoff run
signoff/birdwing_ltm_update.toml --only slack,electrical,clocks,frozen``)
and its own clock check:

::

   PASS  frozen       5 of 5 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 19 pins over; worst u_pass2.g_macro[5].u_sram.wr_data_q[29]_reg/SCE 1.007 ns (at most 0.75)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  ss clk insertion 3.535 ns at u_regs.active_curve[57][5]_reg/CLK, limit 3.500 ns
   FAIL  ss clk skew 0.708 ns (2.827 at u_pass1.history[62]_reg/CLK to 3.535 at u_regs.active_curve[57][5]_reg/CLK), limit 0.600 ns
   PASS  ss cfg_clk insertion 3.387 ns, skew 0.455 ns
   PASS  tt clk 2.038 ns, skew 0.465 ns; cfg_clk 1.966 ns, 0.260 ns
   PASS  ff clk 1.403 ns, skew 0.337 ns; cfg_clk 1.350 ns, 0.173 ns

The 19 slew pins are scan-enable pins (``SCE``) of the write-data registers
beside one SRAM. The ECO times the func mode, where the SDC holds
``scan_en`` at 0, so its repair leaves that net alone in every round,
while sign-off judges slew on it. The tree stage lifts the case analysis for
its repair of the scan enable. A trial round (``se-1``, a scratch copy
of the stage with the case analysis lifted around its repair_design, on
eco-update-1's database, not in the flow) resized the three drivers it
found and read no slew pin at its estimate, but 16 of the 19 stayed over (worst 1.007 to 0.86 ns)
at its extraction (ss setup +0.148 ns and hold at ff +0.055 ns unchanged),
so these branches need buffers rather than larger drivers, and the
estimate of the resized nets ran short of their routed wires. The own
checks of the ECO build other than the clock check, its full sign-off run
and release 1.0 have not run.

Scan enable and insertion trim (se-2)
-------------------------------------

The ECO stage now counts slew and load pins, runs its electrical repair and
puts its detour buffers with the case analysis on ``scan_en`` lifted, as the
tree stage's repair does, so that the rounds see the scan-enable nets that
sign-off judges. ``se-2`` ran the stage as changed, with the update's kit,
on eco-update-1's start (full-4's final database), in a scratch build at six
threads; figures are the stage's own extraction:

::

   round   cells added / removed   nets rerouted   ss setup   ff hold   slew pins (scan_en free)   latest sink, ss
   -       -                       -               +0.148     +0.007    61                         3.535 ns
   1       25 / 0                  105             +0.148     +0.054    28                         3.535 ns
   2       4 / 0                   8               +0.148     +0.054    0                          3.535 ns
   3       10 / 20                 35              +0.171     -0.050    0                          rejected

Rounds 1 and 2 took every slew pin, the scan-enable ones among them: round
1 repaired 7 nets at their driver after the electrical repair and 11 nets
that its global route detoured, and round 2 one more at its driver. With
nothing else open, round 3's insertion trim ran against the 3.4 ns target.
Its first session stopped with ``ODB-0370`` (a held tree cell's pin cannot
be disconnected); with the held cells below a stand buffer released for the
reconnection, it took 20 stand buffers out under the 0.5 ns skew guard and
read 3.419 ns at its estimate, but 3.696 ns extracted, with hold at ff at
-0.050 ns, and the stage's check rejected the round. A stand buffer's input
is a fifth of the inverter's that it drives, so taking it out loads the
upper net, and the Steiner estimate of the changed clock nets does not show
the new wire. A round whose latest sink ends more than 0.02 ns later and
over the target now counts as worse, so that such a round is rejected even
where slack holds.

Kit update on the closure database (eco-update-2, eco-update-3)
---------------------------------------------------------------

``make eco-update`` on full-5's final database, flow at ``cdb550f``. The
update's capacitance took setup at ss from +0.262 ns (the installed ECO's
own extraction) to -0.168 ns at the update's extraction, with 14 slew pins
(worst 0.80 ns) and the latest clock sink at 3.396 ns. ``eco-update-2``'s
first round took setup to +0.015 ns but was rejected: its driver-side
buffer on a scan-enable branch, ``u_pass2.g_macro[5]``'s write-data
registers (``SCE``, 16 pins), moved the branch's far pins from 0.76 to
1.03 ns, since their slew comes from the branch's own wire, which a buffer
beside the driver does not shorten. A rejected first round stops the stage.
With ``ECO_OVER_LIMIT_AT_LOADS``, which the update's make sets, a net still
over its limit after the electrical repair gets its buffer at the centroid
of its load pins that are over, driving only those.

``eco-update-3`` is the stage at ``f19953e``, the buffers at the over-limit
loads, from the same start. No withdrawn cell was in place (``ECO: 0
withdrawn cells replaced``) and the tree was held; the insertion trim did
not run, since the latest sink stayed under its 3.4 ns aim. Figures are the
stage's own extraction with the updated rules:

::

   round   start       cells added / resized / removed   nets rerouted   ss setup   ss hold   ff hold   slew pins (worst)   latest sink, ss
   -       full-5      -                                 -               -0.168     +0.309    +0.052    14 (0.80 ns)        3.396 ns
   1       full-5      5 / 14 / 0                        48              +0.011     +0.309    +0.052    2 (0.76 ns)         3.395 ns
   2       round 1     4 / 0 / 0                         10              +0.046     +0.309    +0.052    0                   3.395 ns

Round 1 put three buffers at the over-limit loads (``net6775`` at its six
scan-enable pins, ``net2733`` and ``net2734`` at one each) and two on nets
that its global route detoured; round 2 put two more at their loads
(``net2733``, ``net430``). Before and after, from sign-off's figures
(installed build ``full-5``, ECO build ``update-3``) and the own clock
check on each:

::

   figure                         full-5 (installed kit)   update-3 (kit update)
   setup slack, ss / tt / ff      +0.294 / +3.487 / +4.222  +0.078 / +3.446 / +4.195
   hold slack, ss / tt / ff       +0.285 / +0.101 / +0.038  +0.280 / +0.096 / +0.039
   pins over slew or load limit   0                         0
   clock slew at tt               123.05 ps                 121.80 ps
   clk insertion / skew, ss       3.279 / 0.434 ns          3.374 / 0.454 ns
   cfg_clk insertion / skew, ss   3.337 / 0.161 ns          3.395 / 0.159 ns
   clk insertion / skew, ff       1.285 / 0.158 ns          1.316 / 0.163 ns

``signoff run signoff/birdwing_ltm_update.toml -D build=build/birdwing_ltm_update
-D kit=build/kit_update -D installed=build/birdwing_ltm -j 8 --record``
(``update-3``) on the ECO build's final database, after ``make eco-update``
(finish, stream and views of the ECO build) at ``f19953e``; lines of its
summary:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  antenna      1 of 1 items passed, 187 s
   PASS  corners      17 of 17 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  constrained  19 of 19 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 248 s
   PASS  sdc          21 of 21 items passed, 250 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  frozen       5 of 5 items passed, 319 s
   PASS  placement    4 of 4 items passed, 337 s
   PASS  routing      6 of 6 items passed, 468 s
   PASS  macros       7 of 7 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  power        4 of 4 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 906 s
   PASS  lvs          10 of 10 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39532 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.608e+05 wire_length_um=2.9614e+06 power_mw=173.16 period_ns=12.86 setup_slack_ns=0.078412 hold_slack_ns=0.038749 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm_update: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of the ECO build ran beside it: the clock check and its
fault, the floorplan check against the start and its moved-macro fault, the
withdrawn-cell check and its fault, scan shift, the four-state reset check
and the clock-gate window bench on the ECO netlist; all passed. Two of them
were first begun by a make whose start database's ECO stamp had changed
with the stage's script (see the closure record); they ran again once that
was settled. Each own check that reads the ECO build's final netlist ran
the ECO build's view rule again, from the same database and script; why
make takes those views as out of date was not traced.
