First clock tree and route of the placed design
===============================================

Runs ``cts-3`` and ``route-3`` (scripts of commit ``a556ecf``) took the
``place-3`` database through the clock tree, timing repair, global route with
repair, antenna repair and detailed routing on eight threads. The route was
stopped during its antenna reroute rounds at the end of the session, so there
is no final database, GDS, views or sign-off run of this design yet.

Clock tree
----------

The tree stage took 17 minutes. Its setup repair and 164 hold buffers gave:

::

   ss setup worst -0.121 total -0.147, hold worst 0.201 total 0.000
   ff setup worst 4.758 total 0.000, hold worst 0.050 total 0.000
   clock clk: 6060 sinks, insertion 2.776 to 3.642 ns, skew 0.866 ns
   clock cfg_clk: 866 sinks, insertion 3.419 to 3.783 ns, skew 0.364 ns

These insertion figures use placement estimates. After global routing the
tree reads closer to the limits in skew, but not in insertion:

::

   == global route, repaired
   ss setup worst -0.117 total -0.773, hold worst 0.267 total 0.000
   ff setup worst 4.383 total 0.000, hold worst 0.051 total 0.000
   clock clk: 6060 sinks, insertion 3.255 to 3.682 ns, skew 0.427 ns
   clock cfg_clk: 866 sinks, insertion 3.370 to 3.613 ns, skew 0.243 ns

The limit is 3.5 ns at ss, so both clocks miss it by up to 0.18 ns at
global-route estimates. On the earlier trial placement the same kind of tree
read 3.56 ns at global route and 3.37 ns extracted, so the extracted figure may
come in lower. The gated pass-2 branch sets the latest arrival. Each clkinv_16
level costs about 0.28 ns at ss and the gate cell about 0.5 ns, and the tree
has levels that fan out without covering distance, so the next step is a tree
whose upper levels travel and fan out at once.

Routing
-------

The first global route, with 10% of met3 and met4 held back, left 77 overflow
in gcells over the curve registers of ``u_regs`` and the knot select, each by
one track at a mean usage of 16%. With met3 and met4 at full capacity it
routed with no overflow. Note that the tree stage of this run had still used
the old adjustment for its own trial routes, so a clean ``make`` rebuilds the
tree with the new one.

Antenna repair before detailed routing went from 992 violations to 2. The
first detailed route converged to zero violations in 22 iterations:

::

   36506 20293 18497 6178 3135 1794 1258 830 641 465 190 65 21 14 11 6 6 6 1 1 1 0

The antenna reroute that followed was at 336 violations after eight
iterations when the run was stopped.

Not run
-------

Fill, the final database, GDS, views, the clock check on extracted
parasitics, the scan shift and four-state checks on the final netlist, and
``signoff run`` on a routed database.
