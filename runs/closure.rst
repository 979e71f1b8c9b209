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

Post-route repair (eco-2, eco-3)
--------------------------------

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

The closure run has not reached sign-off. The route, the post-route repair,
finish, stream, views, the own checks and ``signoff run`` remain. Every
detailed route with its antenna rounds took over an hour here, and the ECO
stage's full-design detailed route per antenna round is the slowest part of
the chain.
