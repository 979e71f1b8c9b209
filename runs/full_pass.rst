First full pass: clock tree, route, GDS, views and sign-off
==========================================================

``make signoff`` ran end to end in a fresh clone with an empty HOME and an
empty build folder, on eight threads. It started at commit ``7cccda0``; the
tree settings changed while synthesis and placement ran, so the clone moved to
``c70a17b`` before its tree stage and make went on, taking synthesis to
placement from their content stamps (the same inputs). Runs of this pass:

- ``cts-4``: clock tree and repair, 4 minutes.
- ``route-4``: global route with repair, antenna repair, detailed route and
  three antenna rounds, 2 hours 14 minutes.
- ``full-2``: fill, GDS, views, own checks and ``signoff run``.
- ``eco-1``: a trial post-route repair stage (``defbce3``) on a copy of the
  routed database; not adopted.
- ``full-3``: own checks and the recorded ``signoff run --record`` on the
  same databases at ``0e049dc``, after the own-check fixes that ``full-2``
  called for.

Clock tree (cts-4)
------------------

Leaves of 24 sinks and 0.25 pF and upper levels of fanout 6 and 0.5 pF. On
the ``place-3`` database trials read at global route (latest sink of clk):

::

   leaf 20/0.2, upper 4/0.4 (cts-3)      3.249 to 3.649 ns
   leaf 20/0.2, upper 8/0.6              3.318 to 3.673 ns
   leaf 24/0.25, upper 6/0.5 (adopted)   3.095 to 3.484 ns
   as above, repeaters every 1600 um     3.114 to 3.492 ns
   leaf 32/0.3, upper 6/0.6, 1600 um     3.153 to 3.537 ns

The tree has 702 cells, 18 of them repeaters, 17 inverters for the sense and
324 stand buffers from six trim rounds. After setup repair and 110 hold
buffers, at placement estimates:

::

   ss setup worst -0.106 total -0.220, hold worst 0.210 total 0.000
   ff setup worst 4.778 total 0.000, hold worst 0.050 total 0.000

Route (route-4)
---------------

Global route had no overflow. Repair against global-route parasitics (573 slew
and 22 capacitance violations; 476 cells resized, 241 buffers):

::

   == global route, repaired
   ss setup worst -0.151 total -0.768, hold worst 0.311 total 0.000
   ff setup worst 4.557 total 0.000, hold worst 0.054 total 0.000
   clock clk: 6060 sinks, insertion 3.091 to 3.501 ns, skew 0.410 ns
   clock cfg_clk: 866 sinks, insertion 3.178 to 3.482 ns, skew 0.304 ns

Antenna repair before detailed routing went from 996 violations to 0 with
3,737 diodes. Detailed routing converged in 17 iterations (56 minutes), from
30,974 violations to 0. It left 73 antenna nets; the first round (272 diodes,
39 minutes) left 7, the second 1, the third 0. Each round repairs once on the
detailed route: in ``route-3`` five iterations a round had re-legalized about
50,000 cells and rerouted 11,863 nets.

Final database (full-2)
-----------------------

::

   logic       45674 cells     507865.8 um2
   antenna      4024 cells      10069.7 um2
   tap         51613 cells      64578.2 um2
   macro          10 cells    2845384.7 um2
   core 6926055.1 um2, utilization 49.5% (cells, diodes, taps and macros)

Wire 2,885,592 um (met1 1,073,808, met2 887,610, met3 650,269, met4 273,905,
met5 0), 383,897 vias, 0 router violations. The picture is ``route.png``.

Timing on the views' own extraction, one corner a session:

::

   func ff: setup worst 4.879 total 0.000, hold worst 0.029 total 0.000
   func ss: setup worst -0.130 total -0.149, hold worst 0.303 total 0.000
   shift ss: setup worst 17.050 total 0.000, hold worst 0.303 total 0.000

Own checks (full-2)
-------------------

::

   PASS  ss clk insertion 3.327 ns at u_pass2.history[68]_reg/CLK, limit 3.500 ns, 6063 sinks
   PASS  ss clk skew 0.557 ns (2.770 at u_timing.coef_tag[3][2]_reg/CLK to 3.327 at u_pass2.history[68]_reg/CLK), limit 0.600 ns
   PASS  ss cfg_clk insertion 3.346 ns at u_regs.staging_curve[34][8]_reg/CLK, limit 3.500 ns, 866 sinks
   PASS  ss cfg_clk skew 0.271 ns (3.075 at u_regs.staging_curve[59][1]_reg/CLK to 3.346 at u_regs.staging_curve[34][8]_reg/CLK), limit 0.600 ns
   PASS  ff clk insertion 1.291 ns at u_timing.solver_tag[2][0]_reg/CLK, limit 3.500 ns, 6063 sinks
   PASS  ff clk skew 0.201 ns (1.090 at u_timing.coef_tag[3][2]_reg/CLK to 1.291 at u_timing.solver_tag[2][0]_reg/CLK), limit 0.600 ns
   PASS  ff cfg_clk insertion 1.328 ns at u_regs.staging_curve[21][6]_reg/CLK, limit 3.500 ns, 866 sinks
   PASS  ff cfg_clk skew 0.108 ns (1.220 at u_regs.staging_curve[59][1]_reg/CLK to 1.328 at u_regs.staging_curve[21][6]_reg/CLK), limit 0.600 ns

The floorplan and scan check passed on the final database (utilization,
pin sides and layers, macro orientation, routing layers met1 to met4, 8
chains, longest 866 against a mean of 863.2); its fault run failed as it
must. The clock check's fault run (skew limit 0.02 ns) failed as it must.

Three own checks failed in ``full-2`` and were fixed for ``full-3``:

- The scan shift bench did not compile in Icarus (``$value$plusargs`` into a
  memory word). Once it compiled, the zero-delay cell models let the clock
  tree race the shift, and 893 bits came out one flop early; with a unit
  clock-to-output delay on the flops all eight chains shift, and a chain
  taken one flop longer than built fails (123 mismatches).
- The four-state reset check saw scan_out unknown after reset: each pin is
  the last flop of a chain, a data register without reset. scan_out is no
  control output, so the check leaves it out; every other output is known
  after reset on the final netlist, and the run without reset still fails.

Sign-off (full-2)
-----------------

``SIGNOFF FAIL``: every check that still had a pending row from before the
route passed (gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, ir, lvs, corners, parasitics, sdc, constrained,
exceptions), which fails those rows until they are removed. The real misses:

::

   OPEN  structure  constant_output: s_axil_bresp[0], s_axil_rdata[28], s_axil_rdata[29], s_axil_rdata[31], s_axil_rresp[0]
   OPEN  structure  unread_input: s_axil_wdata[26] to s_axil_wdata[31]
   OPEN  drc        79 of 'npc.2 : min. npc spacing ... 0.27um' at (2302.22, 1627.76) and 78 more
   OPEN  slack      setup/func/ss_100C_1v60: -0.12978 ns, s_axil_araddr[5] to s_axil_rdata[9]_reg/D; 3 of 14316 endpoints miss, by 0.1487 ns in all
   OPEN  clocks     slew/func/tt_025C_1v80: 338.13 ps (at most 150), u_pass2.history[147]_reg/CLK; 34 of 6906 pins over
   OPEN  electrical slew/func/ss_100C_1v60: 1555 pins over; worst _51576_/B1 1.433 ns (at most 0.75)
   OPEN  electrical slew/func/tt_025C_1v80: 26 pins over; worst _51576_/B1 0.8397 ns (at most 0.75)

The structure items follow the register map (no register has bits 28, 29 or
31; responses are OKAY or SLVERR; no writable field lies above bit 25) and are
now allowed with that reason. Figures of ``full-2``: 39,527 synthesized cells,
ir drop 1.19 mV (0.07%), power 170.0 mW of which 118.4 mW in the SRAMs (an
estimate on their typical-only model), hold worst +0.029 ns at ff.

Post-route repair trial (eco-1)
-------------------------------

``flow/eco.tcl`` extracts the routed database in a session of its own,
repairs against those parasitics with every untouched cell locked, destroys
the wires of the 1,692 nets that changed and routes them again. Repair
reported the 550 slew and 3 setup violations fixed (276 new cells, 391
resized), and the route converged to 0 violations, but once extracted:

::

   == after the ECO, extracted
   ss setup worst -3.004 total -210.379, hold worst 0.322 total 0.000
   ff setup worst 4.818 total 0.000, hold worst 0.054 total 0.000

Repair saw no wires on the nets it made (EST-0027), so the new buffers drive
long nets with up to 4 ns of slew, and the stage's full global route on the
routed database overflowed (2,315), so it skipped its antenna rounds and
left 39 antenna nets. The stage stays out of the chain; finish reads the
route.

Sign-off (full-3)
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on the same databases at ``0e049dc``
rebuilt only the views (the same figures) and ran every own check and the
sign-off command; make returned 0. Own checks: scan shift ``SCAN PASS: 8
chains, longest 866, 1122 cycles``, its fault run failed as it must; the
four-state reset check ``XCHECK PASS`` on the final netlist, and its run
without reset failed as it must; floorplan and clock checks as in ``full-2``.
Sign-off, which wrote ``runs/signoff.csv``:

::

   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  lvs          10 of 10 items passed, 995 s
   OPEN  drc          3 of 4 items passed, 1813 s
           fail rule/npc.2: 79 of 'npc.2 : min. npc spacing ... 0.27um' at (2302.22, 1627.76) ...
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   OPEN  slack        setup/func/ss_100C_1v60: -0.12978 ns, 3 of 14316 endpoints miss
   OPEN  clocks       slew/func/tt_025C_1v80: 338.13 ps (at most 150); 34 of 6906 pins over
   OPEN  electrical   slew/func/ss_100C_1v60: 1555 pins over; worst _51576_/B1 1.433 ns
   SIGNOFF OPEN birdwing_ltm (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The drc check took 30 minutes of the 32-minute run. Not run in this pass: the
release bars (``--release``), and any check of the SRAM's inside, which
sign-off reads as a black box.
