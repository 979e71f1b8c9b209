Reset pairing ECO on the kit-update layout
==========================================

The active parameter set takes its reset values only when both resets are
low together, and together means that one ``cfg_clk`` edge samples both low.
Release 1.0 decided it on ``clk`` from ``!rst_n && !cfg_reset_seen``, where
``cfg_reset_seen`` is a ``cfg_clk`` register of ``cfg_rst_n``. That compares
``rst_n`` at the current edge with ``cfg_rst_n`` as the last ``cfg_clk`` edge
saw it, one or two ``clk`` edges old, so the block got both cases wrong:

- ``cfg_rst_n`` at its minimum (``cfg_clk`` edges c and c+2) and then
  ``rst_n`` at its minimum from ``clk`` edge c+3 or c+4. No edge samples both
  low, yet the stale sample still read low, the active set went back to
  512 x 512 with the identity curve, and every frame was wrong until the
  next commit. STATUS and the staging registers give software no sign of it.
- ``rst_n`` on ``clk`` edges c-3 to c and ``cfg_rst_n`` from edge c. Both
  are low on edge c, but the register had not yet seen it, so the committed
  set stayed.

The fix
-------

The mended RTL samples both resets on ``cfg_clk`` in one register,
``reset_pair <= ~rst_n & ~cfg_rst_n``, and resets the active set from it
alone. The reset lands on the ``clk`` edges after the shared ``cfg_clk``
edge. The first beat after a core reset is taken into the input register on
the first edge after it, and a frame uses the active set from the edge after
that, so even a frame whose first beat comes on that edge starts with the
reset values. No other place judges one domain's reset from the other's
sample: the COMMIT clear and the STATUS clear cross with their own pulses,
and each reset clears only its own domain.

The block is laid out and released, so the change is an ECO on the
kit-update build's final database. ``rtl/`` and ``tb/`` stay as release 1.0
has them, and ``eco/reset_pairing.patch`` mends a copy that make writes to
``build/birdwing_ltm_reset/src`` with its own ``design.json``
(``flow/eco_source.py``). The copy is synthesized again, as the
equivalence check's reference.

The resynthesized netlist shows the change in gates. In the released
netlist ``u_regs.cfg_reset_seen_reg`` took ``cfg_rst_n`` and drove one
``nor2`` with the buffered ``rst_n``, whose output fanned out to the active
set's reset. In the mended one the ``nor2`` of the two resets drives the
register, and the register drives the same fan-out. So the layout needs no
new cell: ``flow/reset.tcl`` moves the ``nor2``'s input from the register's
output to ``cfg_rst_n``, hangs the ``nor2``'s loads on the register's output
(which keeps its scan load), connects the ``nor2``'s output to the register's
data pin, and gives the register and its nets the names of the mended RTL.
Three nets lose their wires and are routed again by an incremental global
route and a detailed route among the untouched wiring.

The bench
---------

The ``reset_min`` run of the mended bench adds the two resets at their
minimum lengths one right after the other, ``cfg_rst_n`` on the ``cfg_clk``
edges rc and rc+2 and ``rst_n`` from rc+k: at k = -4, 3 and 4 they share no
``cfg_clk`` edge (at 3 both pins are low on the clk-only edge rc+3), at -3
and 2 they share one. Each follows a commit of a 16 x 16 set and a frame
that takes it, and is followed by a frame without a commit, which must be
exact under the kept 16 x 16 set or run as 512 x 512 under the reset set.
A last step shares only the last edge of ``rst_n`` and starts the reset
set's frame on the first edge after it. The bench's own model reset its
active set on any ``clk`` edge with both pins low, which also counted the
clk-only edge, and now counts only ``cfg_clk`` edges. Case 1 of the fault
has ``cfg_rst_n`` high again before edge c+3; the bench's reset task holds it
through the clk-only edge after its last ``cfg_clk`` edge, so k = 4 (no pin
overlap) and k = 3 (pins overlapping on a clk-only edge) stand for it.

The mended bench on the released RTL fails in ``reset_min`` at the first
shared edge (Verilator, the kit's SRAM model and a behavioural clock gate):

::

   [66560] rst_n -3 clocks from cfg_rst_n
   ERROR cycle 68234: output valid with no pixel due (tdata 000 tuser 1 tlast 0)
   BENCH FAIL 20 errors, first: output valid with no pixel due (tdata 000 tuser 1 tlast 0)

With the error limit raised, k = 3 and 4 fail as well (frame 53 pixel
(0, 0) missing, tvalid low) and k = -4 and 2 pass. On the mended RTL all
twelve runs pass, ``reset_min`` in 81,330 cycles against 65,642 before, and
the twelve together take 11 s in that build.

Runs
----

All three builds came from an empty build folder on a new machine: ``make
gds views-installed`` and ``make eco-update`` at the flow of release 1.0,
then ``make eco-reset``, with each build's own checks and sign-off started
as its database and views appeared (the steps of ``make signoff``, run as
separate makes). The installed and kit-update builds came out as release
1.0's, with the same sign-off figures to the last digit (``rebuild-1``):
setup at ss +0.29409 and +0.078412 ns, hold at ff +0.037754 and +0.038749
ns, power 171.86 and 173.16 mW, wire 2.9609 and 2.9614 m, both SIGNOFF
PASS. This is also the first run of the installed build's ECO, all three
rounds, through make with the current script; release 1.0 kept eco-8's
database from rounds run as sessions outside make.

``reset-dev`` tried the stage on the installed build's routed database
before the kit-update database existed. It found the register and the
``nor2`` (a ``nor2_8`` after repair, with ``rst_n`` on B), rerouted the
three nets (1,442 um of global route) and routed clean. That database still
had the installed route's 78 antenna nets, which the stage's antenna rounds
repaired, and its own extraction kept every worst slack positive (ss setup
+0.314 against +0.326 ns, ff hold +0.045 against +0.043 ns).

``reset-1`` is the stage on the kit-update build's final database. Its
route report:

::

   start: register u_regs.cfg_reset_seen_reg, gate _59300_
   start nets: output u_regs.cfg_reset_seen, pair _27685_, data net8642
   gate _59300_ (sky130_fd_sc_hd__nor2_8): A on net8642
   net u_regs.reset_pair: wire4970/A rebuffer8710/A wire5777/A u_regs.reset_pair_reg/Q
   net u_regs.reset_pair_next: u_regs.reset_pair_reg/D _59300_/Y
   net net8642: _59300_/A ANTENNA_2751/DIODE ANTENNA_2750/DIODE ANTENNA_2749/DIODE fanout6327/A ...
   router violations 0
   antenna violations 0
   routed yes

``wire5777`` carries the register's output to the next scan flop, so the
chain is as it was. The stage's own extraction against the start's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update build
     - Reset build
   * - ss setup, worst
     - +0.0462 ns
     - +0.0466 ns
   * - ss hold, worst
     - +0.3091 ns
     - +0.3091 ns
   * - ff setup, worst
     - +4.1948 ns
     - +4.1948 ns
   * - ff hold, worst
     - +0.0519 ns
     - +0.0519 ns

In that extraction the new path from ``rst_n`` through the ``nor2`` to the
pairing register has 4.82 ns of setup slack at ss and 0.50 ns of hold slack
at ff, and the register's paths to the active set have 6.68 ns (setup, ss)
and 0.34 ns (hold, ff).

Sign-off of ``reset-1``
-----------------------

The first sign-off run failed ``frozen`` alone: the register keeps its place
and clock but not its name, and the check reads a renamed cell as one
removed and one added (``placement: u_regs.cfg_reset_seen_reg (removed)``,
``clock_tree: ... (removed), u_regs.reset_pair_reg (added)``). The
configuration now lists the register under ``except``, with the reason, and
the run was stopped before DRC. The run of record and the release run
followed on the same database:

::

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  frozen       8 of 8 items passed, 275 s
   PASS  rtl          7 of 7 items passed, 694 s
   PASS  lvs          10 of 10 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1660 s
   figures: bench_pixels_per_clock=1 bench_latency_clocks=3501 bench_cycles=6.1347e+05 synth_cells=39291 die_area_um2=7.1864e+06 core_area_um2=6.9261e+06 cell_area_um2=5.608e+05 wire_length_um=2.9614e+06 power_mw=173.16 period_ns=12.86 setup_slack_ns=0.078892 hold_slack_ns=0.038749 timed_endpoints=28750 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS birdwing_ltm_reset: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update build (``update-3``, ``rebuild-1``)
     - Reset build (``reset-1``)
   * - Setup slack at ss
     - +0.078412 ns
     - +0.078892 ns
   * - Hold slack at ff
     - +0.038749 ns
     - +0.038749 ns
   * - Power
     - 173.16 mW
     - 173.16 mW
   * - Wire
     - 2.9614 m
     - 2.9614 m
   * - Cells changed (``frozen``)
     - -
     - none resized or moved; the renamed register reads as 1 added and 1 removed
   * - Nets rerouted (``frozen``)
     - -
     - 5 (the three nets, counted under their old and new names)
   * - RTL equivalence left to random runs
     - 227 of 21,955 points
     - 225 of 21,955 points, all in ``u_log``
   * - Mutants surviving
     - 2
     - the same 2

The own checks on the reset build all passed in ``make signoff-reset-run``
(the run whose sign-off failed on ``frozen``): clock insertion and skew at
ss, tt and ff (ss ``clk`` 3.374 ns and 0.454 ns, ``cfg_clk`` 3.395 ns and
0.160 ns, as the kit-update build) and its fault, the floorplan check
against the kit-update build and its moved-macro fault, the withdrawn-cell
check and its fault, the view constraints in plain OpenSTA and their faults,
scan shift through all eight chains (``SCAN PASS: 8 chains, longest 866,
1122 cycles``), the four-state reset check and the clock-gate window bench
on the final netlist. With the met5 straps fed only at their ends the drop
is 10.27 mV (``ir-edge-3``, 0.642%), as on the kit-update build.

What was not done
-----------------

The latch warnings on the loop index ``r`` in ``rtl/ltm_regs.v`` stay in the
mended copy, since the patch changes the pairing only. No single ``make
signoff`` invocation ran the three builds: its steps ran as separate makes
in the same order. The bench's case 1 stands in by the two sequences above,
as the bench's reset task cannot release ``cfg_rst_n`` between ``cfg_clk``
edges.
