Closure run
===========

The closure run took the design from the RTL freeze through the closure
fixes to sign-off, with ``make`` in the main build folder at eight threads.
Synthesis, floorplan and placement ran again, since and2_0 left the cell
list. The records of the causes are ``drc_npc``, ``clock_slew``,
``data_slew`` and ``setup_cfg``; this record holds the run itself.

Runs
----

- ``place-5``: synthesis to placement with and2_0 barred (commit ``e66b8a6``).
- ``cts-6``: the tree with leaves of 0.22 pF and 200 um.
- ``route-5``: stopped at global route. With the first form of the leaf
  reach (siblings on the parent net) ten upper clock nets read 0.82 ns at ss.
- ``route-6``: stopped by the tool after its first repair round:

  ::

     antenna diodes after global route: 3319
     [ERROR EST-0104] inconsistent parasitics state

  Any repair after an antenna repair in the same session stops there once
  parasitics were estimated before the antenna repair. The same error came
  back in a short test with ``estimate_parasitics -global_routing`` called
  again ahead of the repair. The route stage now runs the antenna repair on
  the first global route, estimates after it, repairs once with the diodes
  in place, and repairs antennas again for the nets that repair made.
- ``route-7``: the route stage as committed at ``6a52227``.
- ``route-8``: the route stage split in two sessions (``c9a3947``). The
  global-route session is route-7's first half command for command, so
  route-7's ``6_1_global_route.odb`` (same inputs, same stamp) was kept and
  the detailed route ran from it. Its passes read the same violation counts
  as route-7's (39,640, 22,520, 20,626, ...). Antenna rounds after the
  detailed route now belong to the ECO stage, which repairs the violations
  it finds on arrival ahead of its own route.

Placement and tree (place-5, cts-6)
-----------------------------------

39,542 synthesized cells, no and2_0, die 3,283.23 x 2,188.82 um as before.
Placement at ss with estimated wires: setup -0.271 ns before the tree. The
tree stage reported, at placement estimates after its repair:

::

   ss setup worst 0.191 total 0.000, hold worst 0.243 total 0.000
   clock clk: 6060 sinks, insertion 2.721 to 3.330 ns, skew 0.610 ns
   clock cfg_clk: 866 sinks, insertion 3.016 to 3.291 ns, skew 0.275 ns

Route (route-7)
---------------

Global route had no overflow. The first antenna repair put in 3,732 diodes.
Repair against global-route parasitics with the diodes in place found 4,300
slew, 42 fanout and 41 capacitance violations and 249 long wires (3,623 cells
resized, 1,897 buffers), then setup repair to +0.105 ns at its estimate, two
hold buffers, and a second electrical pass (261 slew violations, 49 buffers):

::

   == global route, diodes in, repaired
   ss setup worst -0.004 total -0.004, hold worst 0.329 total 0.000
   ff setup worst 4.401 total 0.000, hold worst 0.026 total 0.000
   clock clk: 6060 sinks, insertion 3.188 to 3.492 ns, skew 0.304 ns
   clock cfg_clk: 866 sinks, insertion 3.148 to 3.483 ns, skew 0.335 ns

Legalization after the repair moves some of its buffers off their wires, so
a few nets read over the slew limit again at the same estimate (worst
1.70 ns on ``_57545_/Y``). The second antenna repair added 770 diodes on the
nets that repair made, 4,502 in all.

Detailed routing went from 39,640 violations to 0 in 14 passes, about 80
minutes on a machine shared with two ECO trials. check_antennas then found
146 nets over the ratio, and the first antenna round put in 264 diodes. Its
detailed route was at 908 violations after six passes when the session
ended, so route-7 wrote no routed database.

Detailed route (route-8)
------------------------

The detailed route from route-7's global-route database repeated route-7's
passes exactly (39,640, 22,520, 20,626, 8,001 ... 4, 4, 0 violations, 22
passes, 77 minutes on eight threads):

::

   router violations 0
   antenna violations 62
   routed yes
   Design area 3466583 um^2 50% utilization.

Extracted at both corners, with the same rules as sign-off, the routed
database read (``6_eco_before.rpt``, and a partial sign-off run ``trial8``
of the clocks, slack and electrical checks on the same database):

.. list-table::
   :header-rows: 1

   * - Figure
     - full-2 (sign-off)
     - route-8, own extraction
     - route-8, sign-off ``trial8``
   * - Setup at ss, func
     - -0.130 ns
     - -0.041 ns
     - -0.016 ns
   * - Hold at ff
     - +0.029 ns
     - +0.054 ns
     - +0.053 ns
   * - Pins over the slew limit at ss
     - 1,555
     - 123
     - 123
   * - Pins over the slew limit at tt
     - 26
     - not timed
     - 13
   * - Pins over the load limit at ss
     - 0
     - 5
     - 5
   * - Clock slew at tt
     - 338 ps (34 pins over)
     - not timed
     - 91.5 ps (0 over)
   * - Mean clock arrival at ss, clk and cfg_clk
     - 2.917, 3.085 ns
     - not timed
     - 2.944, 3.082 ns

The clock slew item passes in ``trial8``, so its pending row was taken out.
The 123 slew pins sit on 21 nets. Their wire capacitance, read as length at
0.18 fF/um, is 1.7 to 11 times the half perimeter of their pins: the
detailed router took detours around the curve registers and past the
pass-2 SRAMs.

::

   net                          pins  half perimeter  wire as length  driver
   _26466_                         2       177.6 um       1238.9 um   nand4_4
   net1316                         2       207.4 um       1486.7 um   buf_8
   net2160                         3       200.7 um       1771.7 um   buf_6
   u_pass2...u_sram.dout1[15]      3        66.0 um        718.9 um   SRAM dout1
   u_regs.staging_curve[14][7]     6       222.8 um       1221.1 um   sdfxtp_2

Post-route repair (eco-4, eco-5)
--------------------------------

``eco-4`` ran the stage as committed at ``acf4722`` on route-8. Its repair
of the 62 antenna nets found on arrival put in 264 diodes, and repair took
setup at ss from -0.041 to +0.089 ns at its estimate; but 32 slew pins and 2
load pins stayed over, although repair_design reported none left. It reads
those nets with a Steiner estimate of their length, which does not have the
detours. ``eco-4`` was stopped during its detailed route. The stage now puts
a buf_8 beside the driver of each net still over its limit after repair,
and both halves are routed again (``ac148b8``). On route-8 that left no pin
over either limit at the estimate (5 nets buffered), and ``eco-5`` is the
stage with that change.

``eco-5`` (commit ``ac148b8``, eight threads) ran to its extracted check:

::

   ECO: 292 new cells, 21 resized or moved, 0 removed, 279 nets routed again, 62 antenna violations on arrival
   global route overflow 17
   router violations 0
   antenna violations 0
   == routed, extracted
   ss setup worst -0.041 total -0.041, hold worst 0.302 total 0.000
   ff setup worst 4.717 total 0.000, hold worst 0.054 total 0.000
   pins over max slew 123, over max capacitance 5
   == after the ECO, extracted
   ss setup worst -0.108 total -0.317, hold worst 0.312 total 0.000
   ff setup worst 4.729 total 0.000, hold worst 0.057 total 0.000
   pins over max slew 53, over max capacitance 0
   [ERROR FLW-0001] the ECO made timing worse: ss setup worst -0.041 to -0.108, ss setup total -0.041 to -0.317

The stage's own detailed route took 56 minutes to no violations, and its
antenna rounds two more detailed routes (18 nets and 36 diodes, then one net
and 5 diodes; 43 and 7 minutes). The check rejected the result, so no final
database was made, and make removed the stage's database on the failure. A
rejected database is now kept as ``6_eco_rejected.odb``.

Cause
~~~~~

The 53 pins lie on nets that repair changed, and which were routed again
into the same detours. Repair times every net it touches with a Steiner
estimate, so a net that it resized or buffered looked clean to it (+0.089 ns
and no slew miss at its estimate), and its reroute met the same congestion.
The detours are the global router's: on route-8 the guides of the detoured
nets are as long as their wires.

::

   net        half perimeter   guides     routed wire
   _26466_         177.6 um   1435.2 um      975.3 um
   net1316         207.4 um   2132.1 um     1392.3 um
   net2160         200.7 um   2684.1 um     1639.4 um

The nine of them whose pins were read lie within x 2,827 to 3,248 um and
y 1,696 to 2,123 um, in the north-east cluster of the register file's curve
registers and the output unit's curve select (``routing_hotspot``). The global router needed 21 of its 50
extra iterations to remove its overflow, while mean usage over the die is
14%. The placement picture shows that cluster packed at the placement
density (0.55) with large empty areas around it. The fix belongs in
placement, so that the global router finds room there without detours,
and the closure run has to go again from placement. The placement trials
of ``routing_hotspot`` cut the hotspot's detoured nets by 42 to 71% but
took none of them away.

Post-route repair trials (eco-2, eco-3)
---------------------------------------

The stage was tried on a copy of the route-4 database, on four and six
threads, before it went into the chain.

::

   == routed, extracted
   ss setup worst -0.145 total -0.195, hold worst 0.307 total 0.000
   ff setup worst 4.918 total 0.000, hold worst 0.029 total 0.000
   pins over max slew 1555, over max capacitance 0
   == repaired, changed nets estimated
   ss setup worst 0.182 total 0.000, hold worst 0.317 total 0.000
   ff setup worst 4.918 total 0.000, hold worst 0.051 total 0.000
   pins over max slew 155, over max capacitance 0
   ECO: 152 new cells, 363 resized or moved, 0 removed, 1524 nets routed again

Its extraction of the routed database read within 15 ps of sign-off's, and
with the placement estimate on the nets that repair touches the repair no
longer sees wireless nets (EST-0027 in eco-1). The incremental global route
counts the wires around the changed nets against its capacity and ends with
overflow (3,033), which the detailed router cleared: 16,599 violations after
its first pass, 0 after 47 minutes. The antenna round that followed
stopped in eco-2 with ``[ERROR DRT-0352] Input route guides are congested``.
The stage now takes the congestion marks off the guides before each round
(2,135 in eco-3's first round), and eco-3's first round routed to 0
violations (51 antenna nets, 106 diodes). Its second round (15 nets, 18
diodes) was stopped to give the machine to route-7. No extracted figures
after the ECO exist yet.

What is not done
----------------

The closure run has not reached sign-off. Route-8 is routed to no violations
and clock slew at tt now passes (sign-off ``trial8``), but the post-route
repair of eco-5 left setup at ss at -0.108 ns and 53 pins over the slew
limit, and its own check rejected it. Finish, stream, views, the own checks
and ``signoff run`` have not run on the closure databases. DRC of npc.2 has
not been seen on a closure GDS.
