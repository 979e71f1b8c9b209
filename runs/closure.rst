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
- ``route-7``: the route stage as committed.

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
