Clock slew at tt
================

Sign-off of ``full-2`` (route-4 databases, commit ``c70a17b``) failed the
clock slew limit of 150 ps at tt on 34 of 6,906 clock pins:

::

   slew/func/tt_025C_1v80  338.13 ps (at most 150), u_pass2.history[147]_reg/CLK; 34 of 6906 pins over

Cause
-----

The 34 pins hang on 22 leaf nets. On sign-off's tt extraction every sink
within 150 um of its leaf driver stayed under 130 ps, except on one net whose
driver alone gave 168 ps from a 0.25 pF load. The others were 200 to 600 um
from their driver:

::

   distance to driver (um)   sinks   worst slew (ps)
   0 to 200                  6,838   168
   200 to 400                   29   205
   400 to 600                   48   338
   600 and more                  9   333

The worst net, ``clk_pass2_0_42_net``, runs 662 um on met1 and 498 um on
met2 in its global-route guides and 213 um on met3. The global router keeps
a clock net to the clock layers (met3 and met4) only when it drives no
register, so every leaf net may take met1 and met2, whose resistance is five
to six times that of met3. A leaf cluster that the bisection left wide, with
its driver at the corner nearest the clock source, then drives its far sinks
through hundreds of micrometres of met1 and met2.

Fix
---

The leaf level gets a reach: the bisection goes on until no sink of a leaf
lies further than 200 um from its driver, so that long wires become upper
nets, which the router keeps on met3 and met4. The leaf load limit goes from
0.25 to 0.22 pF, so that the driver itself stays near 135 ps at tt
(clkinv_16's table at tt gives 11 ps plus 0.63 ns/pF).

A first version split each wide leaf among siblings placed at their own
sinks and joined to the leaf driver's parent net, so that the levels above
stayed as built. It mended the tt slew, but the parent nets then carried the
long wires outside the upper level's 0.5 pF limit, and at global route of the
closure run (route-5, stopped) ten of them read 0.82 ns at ss, over the SDC's
0.75 ns. The reach now goes into the bisection itself, and the upper levels
are clustered over the split leaves under their own limits.

Trials
------

Each trial built the tree and its repair on a placed database. The tt slew
was read on a global route of the tree database with the tt Liberty, which
read 257 ps and 40 pins where sign-off later read 338 ps and 34 pins. Latest
sink and skew are the tree stage's own figures at global route.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Database
     - clk latest / skew (ns)
     - cfg_clk latest (ns)
     - tt slew, worst and pins over
   * - 0.25 pF (cts-4)
     - place-3
     - 3.299 / 0.536
     - 3.352
     - 257 ps, 40
   * - 0.25 pF, siblings beside the leaf driver
     - place-3
     - 3.454 / 0.623
     - 3.469
     - 304 ps, 15
   * - 0.25 pF, 150 um, siblings at their sinks
     - place-3
     - 3.564 / 0.493
     - 3.504
     - 120 ps, 0
   * - 0.25 pF
     - closure placement
     - 3.358 / 0.576
     - 3.388
     - 281 ps, 36
   * - 0.25 pF, 150 um, siblings at their sinks
     - closure placement
     - 3.469 / 0.567
     - 3.454
     - not read
   * - 0.22 pF, 200 um, siblings at their sinks
     - closure placement
     - 3.452 / 0.547
     - 3.450
     - 138 ps, 0
   * - 0.22 pF, 200 um, bisection (adopted, cts-6)
     - closure placement
     - 3.330 / 0.610
     - 3.291
     - see the closure record

On the place-3 database the bisection by reach gave latest sinks of 3.43 to
3.47 ns at 0.17 to 0.22 pF and 150 to 300 um. Siblings beside the leaf
driver kept the long met1 and met2 wire and did not mend the slew.

The slew fix costs about 0.09 ns of insertion delay. That leaves little
margin under the 3.5 ns limit, and the kit update's 12% more met1 to met3
capacitance adds about 0.09 ns more (the capacitance what-if record).
