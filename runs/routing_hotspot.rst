Routing hotspot in the north-east cluster
=========================================

The slew and load misses of route-8, and the nets that the post-route repair
of eco-5 rerouted into new misses, run through one area of about 500 x
500 um in the north-east of the die (x 2,750 to 3,250 um, y 1,500 to
2,000 um). That area holds the curve registers of the register file and the
output unit's curve select, packed at the placement density of 0.55 while
large parts of the die stay empty (``4_place.png`` of place-5). The global
router of route-7 needed 21 of its 50 extra iterations to remove its
overflow, at a mean usage of 14% over the die, and it removed it by detours: on
route-8 the guides of the detoured nets are as long as their routed wires
(``closure``, eco-5).

Trials
------

Each trial ran global placement and the placement stage from place-5's
power-grid database with one change, on four threads, and then one global
route with the route stage's layer adjustments and congestion iterations,
without a clock tree. A net counts as detoured when it spans more than
50 um and its guides are longer than three times its half perimeter plus
100 um. The hotspot column counts those nets whose centre lies in the two
250 um bins at y 1,750 to 2,000 um and x 2,750 to 3,250 um. Setup is the
placement stage's own figure at ss for ``clk``, before the tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Detoured nets
     - In the hotspot
     - Guides / half perimeter (m)
     - Setup ss, clk (ns)
   * - base
     - place-5 as built (density 0.55, padding 1 site)
     - 653
     - 238
     - 5.26 / 2.14
     - -0.27
   * - A
     - routability-driven placement
     - 579
     - 137
     - 5.08 / 2.19
     - -0.15
   * - B
     - density 0.45
     - 532
     - 141
     - 5.31 / 2.20
     - -0.94
   * - C
     - routability-driven, density 0.45
     - 496
     - 86
     - 5.21 / 2.30
     - -1.74
   * - D
     - density 0.45, padding 2 sites
     - 473
     - 89
     - 5.46 / 2.34
     - -0.57
   * - E
     - density 0.35
     - 402
     - 69
     - 5.55 / 2.41
     - -1.21
   * - F
     - routability-driven, with the route stage's layer adjustments set before it
     - 529
     - 90
     - 5.11 / 2.26
     - -0.20
   * - G
     - routability-driven, 3 sites of padding on 1,624 curve and select registers
     - 579
     - 137
     - 5.08 / 2.19
     - -0.15

Routability-driven placement alone takes the hotspot's detours down by 42%
and does not cost setup at placement. With the route stage's layer
adjustments set before it (F), so that the placer's own congestion estimate
sees the capacity that the router will have, it takes them down by 62% for
0.05 ns of setup against A, the best trade of these trials. Padding given
to instances ahead of global placement (G) changed nothing: G's placement
equals A's, so the placer did not apply it, and instance padding is still
untried. Lower density and wider padding take
them down by up to 71% but cost 0.3 to 1.5 ns of setup at placement, which
the later repairs would have to buy back with buffers in the same area. No
trial took the detours away, which suggests that the cluster's wiring demand
(the curve registers feeding the curve select) exceeds what met1 and met2
offer there with the route stage's adjustments of 0.45 and 0.35, at any of
these densities.

Not yet tried
-------------

- Padding on the curve registers and the select cells alone, so that the
  rest of the logic keeps its density, in a form that the global placer
  applies (for example cell inflation from a first placement).
- F together with a density of 0.45 to 0.5.
- Lower adjustments on met1 and met2 inside the hotspot only.

None of these went through a clock tree or a detailed route, so the trials
give detours at global route only, not slew or setup after routing.
