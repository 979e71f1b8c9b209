Releases
========

Release 1.2
-----------

Release 1.2 of birdwing_ltm is the reset pairing ECO build ``reset-2``,
made on the kit-update build ``update-5``, which was made on the
installed-kit build ``full-6``. Its flow repairs antennas by their real
ratios, and the own antenna check found no net over the ratio on any of the
three GDS files (record of the antenna ratios on the GDS). The flow is
committed at ``0835336``. The installed build came from an empty build
folder at ``103fb88`` (``full-6``), and its ECO stage ran again at
``0835336`` with a byte-identical database. The kit-update and reset builds
came from ``make eco-update`` and ``make eco-reset`` at ``0835336``. Each
build's own checks and ``signoff run --record`` passed, through ``make
signoff-installed-run`` (at ``5edfa8b``), ``make signoff-update-run`` and
``make signoff-reset-run`` run as separate makes, and then ``signoff run
--release`` ran on the reset build. The kit-update build's two floorplan
checks ran again on their own, as the record says. No single ``make
signoff`` from an empty build folder was run for this release. The pending
list holds the power recovery's rows, which are not part of the release,
and a ``tool:`` row on sign-off's antenna check, for which the own check on
the GDS stands in.

``signoff run signoff/birdwing_ltm_reset.toml -D build=build/birdwing_ltm_reset
-D kit=build/kit_update -D start=build/birdwing_ltm_update -j 8 --release
--out build/signoff/birdwing_ltm_reset_release``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  crossings    2 of 2 items passed, 231 s
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  frozen       8 of 8 items passed, 474 s
   PASS  electrical   19 of 19 items passed, 551 s
   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  slack        36 of 36 items passed, 555 s
   PASS  placement    4 of 4 items passed, 610 s
   PASS  corners      17 of 17 items passed, 614 s
   PASS  grid         7 of 7 items passed, 694 s
   PASS  macros       7 of 7 items passed, 742 s
   PASS  exceptions   3 of 3 items passed, 826 s
   PASS  constrained  19 of 19 items passed, 827 s
   PASS  clocks       16 of 16 items passed, 827 s
   PASS  sdc          21 of 21 items passed, 827 s
   PASS  routing      6 of 6 items passed, 835 s
   PASS  gatesim      24 of 24 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  power        4 of 4 items passed, 1110 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  rtl          7 of 7 items passed, 1300 s
   PASS  lvs          10 of 10 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 2676 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39291 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.6934e+05 wire_length_um=2.9677e+06 power_mw=173.29 period_ns=12.86 setup_slack_ns=0.010088 hold_slack_ns=0.027056 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm_reset: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1
-----------

Release 1.1 of birdwing_ltm is the reset pairing ECO build
(``build/birdwing_ltm_reset``, ``reset-1``), made on the kit-update build's
final database with the mended RTL and bench of ``eco/reset_pairing.patch``
(record of the reset pairing ECO). The flow that built it is committed at
``4f2863b`` (later commits change comments and documents only). All three builds came from an empty build folder on a new
machine, through the steps of ``make signoff`` run as separate makes in its
order (``make gds views-installed``, ``make eco-update``, ``make
eco-reset``), and the installed and kit-update builds came out with release
1.0's sign-off figures (``rebuild-1``, both SIGNOFF PASS). The reset build's
own checks passed in ``make signoff-reset-run``, whose sign-off failed on
``frozen`` alone before the renamed register was listed. Then ``signoff run
--record`` and ``signoff run --release`` ran on the reset build. The pending
list holds only the power recovery's rows, which belong to the power
configuration and are not part of this release.

``signoff run signoff/birdwing_ltm_reset.toml -D build=build/birdwing_ltm_reset
-D kit=build/kit_update -D start=build/birdwing_ltm_update -j 12 --release``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  crossings    2 of 2 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  corners      17 of 17 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 168 s
   PASS  constrained  19 of 19 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 168 s
   PASS  sdc          21 of 21 items passed, 171 s
   PASS  macros       7 of 7 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  placement    4 of 4 items passed, 264 s
   PASS  frozen       8 of 8 items passed, 275 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  routing      6 of 6 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 409 s
   PASS  power        4 of 4 items passed, 503 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 694 s
   PASS  lvs          10 of 10 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1660 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39291 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.608e+05 wire_length_um=2.9614e+06 power_mw=173.16 period_ns=12.86 setup_slack_ns=0.078892 hold_slack_ns=0.038749 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm_reset: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0
-----------

Release 1.0 of birdwing_ltm is the kit-update ECO build, with the
installed-kit build it was made from. Each build went through ``signoff
run --record`` and then ``signoff run --release``, which applies the release
bars (nothing open, and the figures compared with the record). The flow
that built them is committed: the installed-kit build at ``cdb550f``
(``full-5``), and the ECO build at ``f19953e`` (``update-3``), each from make
on the stages' stamped inputs (``make gds views-installed``, ``make
eco-update``), with rounds 2 and 3 of the installed ECO run as sessions of
its script outside make (closure record). The own checks and the sign-off
runs were started beside each other, not through the one ``make signoff``
target, and no single ``make signoff`` from an empty build folder was run
for this release. The pending list was empty for both.

Installed kit
~~~~~~~~~~~~~

``signoff run signoff/birdwing_ltm.toml -j 8 --release`` on full-5's
database, after its run of record:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  crossings    2 of 2 items passed, 141 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  electrical   19 of 19 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  placement    4 of 4 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  corners      12 of 12 items passed, 307 s
   PASS  exceptions   3 of 3 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  sdc          21 of 21 items passed, 356 s
   PASS  macros       7 of 7 items passed, 379 s
   PASS  routing      6 of 6 items passed, 578 s
   PASS  power        4 of 4 items passed, 641 s
   PASS  gatesim      24 of 24 items passed, 711 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 825 s
   PASS  rtl          7 of 7 items passed, 965 s
   PASS  lvs          10 of 10 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 2057 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 9 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39532 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.6057e+05 wire_length_um=2.9609e+06 power_mw=171.86 period_ns=12.86 setup_slack_ns=0.29409 hold_slack_ns=0.037754 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm: 31 passed; not applicable: frozen, rebuilt, levels

Kit update
~~~~~~~~~~

``signoff run signoff/birdwing_ltm_update.toml -D build=build/birdwing_ltm_update
-D kit=build/kit_update -D installed=build/birdwing_ltm -j 8 --release`` on
update-3's database, after its run of record:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  crossings    2 of 2 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  corners      17 of 17 items passed, 223 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  grid         7 of 7 items passed, 239 s
   PASS  exceptions   3 of 3 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 311 s
   PASS  constrained  19 of 19 items passed, 311 s
   PASS  sdc          21 of 21 items passed, 312 s
   PASS  frozen       5 of 5 items passed, 319 s
   PASS  macros       7 of 7 items passed, 403 s
   PASS  placement    4 of 4 items passed, 412 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 567 s
   PASS  power        4 of 4 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 647 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  lvs          10 of 10 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1937 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39532 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.608e+05 wire_length_um=2.9614e+06 power_mw=173.16 period_ns=12.86 setup_slack_ns=0.078412 hold_slack_ns=0.038749 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm_update: 31 passed; not applicable: rebuilt, levels, faults

Own checks
~~~~~~~~~~

Run by make on each final database beside sign-off, all passed. Installed
kit: floorplan and scan check and its fault, clock check and its fault,
scan shift and its fault, four-state reset and its fault, clock-gate
window bench on the final netlist. Kit update: clock check and its fault,
floorplan check against the start and its moved-macro fault, withdrawn-cell
check and its fault, scan shift, four-state reset and clock-gate window
bench on the ECO build's netlist. Their clock figures are in the README and
in ``doc/integration.rst``.
