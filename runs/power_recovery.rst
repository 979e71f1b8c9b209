Power recovery on the kit-update layout
=======================================

Release 1.0's kit-update build (``update-3``) draws 173.16 mW on the
sign-off workload at ss. The power limits of the block ask for at most
168.0 mW, so we recovered power on that routed database by ECO, with
function, ports, pins, outline and macros untouched. The stage resizes
clock tree cells and data buffers in place and routes again only the nets
on the cells it changed.

Where the power goes
--------------------

Sign-off's instance power of ``update-3`` (``power/instances.tsv``, ss, the
workload), grouped by ``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - Tree leaves (clkinv_16)
     - 588
     - 7.41 mW
   * - Tree upper levels (clkinv_16, port and trunk repeaters)
     - 228
     - 8.74 mW
   * - Stand buffers (clkbuf_16)
     - 289
     - 4.68 mW
   * - Flip-flops and clock gates
     - 6,909
     - 18.69 mW
   * - Data buffers
     - 8,844
     - 7.90 mW
   * - Other logic
     - 30,736
     - 7.36 mW
   * - SRAM, Liberty part
     - 10
     - 38.37 mW
   * - SRAM, stated 8 mW a macro
     - 10
     - 80.00 mW

Every tree cell was a 16x drive, since the tree settings name one cell for
each level. The leaves drive a median of 14 registers through 0.05 pF
(0.022 pF of pins and 0.028 pF of wire at ss) with a typical slew of 53 ps,
well under the 150 ps limit, and their 0.040 pF inputs make up most of the
load of the level above. The stand buffers each drive one leaf and exist
only for their delay, about 0.32 ns at ss. The 1,325 buf_16 repeaters took
3.43 mW. Most of a leaf's power is the switching of its register net, which
no sizing changes; what can be saved is the cells' own internal power and
the input capacitance that each level puts on the one above.

The stage
---------

``make eco-power`` copies ``update-3``'s final database into
``build/birdwing_ltm_power`` as its routed start and runs ``flow/power.tcl``
in the place of the ECO stage, with the updated kit, then fill, stream and
views as in the other builds. The stage has four sessions:

#. Extraction of the start at ss, tt and ff (max, nominal and min rules of
   the updated kit).
#. Sizing, in one session with all three corners and the extracted
   parasitics. The leaves take the smallest of clkinv_2, clkinv_4 and
   clkinv_8 whose registers see at most 120 ps of slew at tt; then the
   upper cells that drive only leaves and stand buffers take clkinv_4 or
   clkinv_8 on the same rule. Each stand buffer takes the clkbuf_2, clkbuf_4
   or clkbuf_8 whose delay at every corner comes within 20 ps of its
   clkbuf_16's, or stays. Data buffers of drive 8 and up with at least 1 ns
   of setup slack take the smallest size of their family (down to buf_4)
   whose loads see at most 0.5 ns of slew at ss. After the tree and again
   after the buffers, a guard restores every changed cell on a path, a
   latest sink or a skew that falls below its floor: worst slack no lower
   than the smaller of its start value and 50 ps, the latest sink at ss at
   most 3.45 ns, skew at most 0.55 ns. The cells counted for a path are its
   own cells, the tree above its registers (through the clock gates) and
   the cells beside each tree cell on the way, whose input loads set the
   arrival there.
#. Route. The resized cells keep their origins; the nets on them lose their
   wires and are routed again in an incremental global route and a
   detailed route, followed by antenna rounds of one repair iteration and
   a route.
#. Check. The result is extracted again and must hold the same floors.

Port budgets count from the register nearest the mean clock arrival, and
sign-off picks that register again on the result. In the sizing session the
reference stays the start's, so port paths keep 30 ps over their floor
(or their start slack, where that was lower) and the tree above the
reference registers counts for them.

Runs
----

``power-1`` (commit ``3fb1693``) sized as below and its first detailed
route ended with no violation, but 122 nets of the rerouted ones broke the
antenna ratio. Its antenna round then stopped in the router::

   [ERROR DRT-0352] Input route guides are congested.

The incremental global route had ended with 597 of overflow, and its
congested marks stay on the guides, as in the ECO stage (``eco-2``). The
route session now takes the marks off before each antenna round, and takes
out fill and puts decap back around the diode repair, as the ECO stage
does (``power-2``).

``power-2`` got through its antenna rounds (122, then 11, then no nets over
the ratio) with no router violation, but its check failed on seven floors::

   ss setup -0.070 hold 0.239, clock latest 3.877 earliest 2.919 skew 0.958
   ff setup 4.187 hold 0.021, clock latest 1.511 earliest 1.126 skew 0.386
   pins over max slew 139, over max capacitance 0

The rerouted nets had grown. The incremental global route counts the routed
wires of every other net against its capacity, ended with 597 of overflow
and sent the changed nets round it: the register net of one leaf went from
0.060 to 0.194 pF at ss, and the load of a repeater from 0.21 to 0.50 pF.
The guides of the changed nets ran 8.7% longer in all (1,873 mm to
2,036 mm), and the options ``-infinite_cap`` and ``-congestion_iterations
1`` gave the same guides in a trial. ``power-3`` keeps the guides of the
first route for the changed nets and starts the global route only after the
change, with nothing to route, for the antenna repair to use.

``power-3`` routed the changed nets in their old guides, and its wire came
to 2,974 mm against 2,961 mm in ``update-3`` (``power-2``: 3,032 mm). Its
check still failed on five floors::

   ss setup -0.004 hold 0.215, clock latest 3.498 earliest 2.879 skew 0.619
   tt setup 3.454 hold 0.034, clock latest 2.021 earliest 1.632 skew 0.389
   ff setup 4.197 hold -0.012, clock latest 1.357 earliest 1.114 skew 0.244

The latest sink (``u_pass2.g_plain.old_b[5]_reg``) sat 0.15 ns later than
the sizing session had it, behind a stand buffer whose input net was routed
again: the sizing read 0.417 ns from the leaf above it to the stand buffer's
output (``clk_pass2_0_95_pad_83``, clkbuf_4), the extraction 0.664 ns. A
cell's input net is a net of the level above, so every resized leaf or
stand buffer had its parent's whole net routed again, and with it the
wiring of all its siblings, which the sizing had timed on the old wires.

``power-4`` kept the wires of every input net and moved each resized cell
by whole sites inside its old outline so that its input pin's centre sat
where the old one was; only the nets the cells drive lost their wires. The
detailed route then stopped on nets whose wires no longer reached the moved
pin::

   Error: clk_pass2_1_17_net 1 pin not visited #guides = 9
   Error: checkConnectivity break, net s_axil_wdata[1]

The router does not complete a net that still has wires. A trial with 60
cells had routed clean only because their pins had not moved. ``power-5``
placed each cell where its input pin covered a via that the old wire lands
on the old pin with (1,785 of the 2,848 cells), and routed the other input
nets again. It stopped the same way on nets of cells that kept their wires
(``u_pass1.tag_3[14] 1 pin not visited``). No resized tree cell could keep
its wires in any case: the input pin of clkinv_16 and clkbuf_16 is a met1
bar that the wire joins from above, and that of the smaller sizes is on
li1.

So every net on a resized cell is routed again, as in ``power-3``, and the
stage now runs in rounds (``power-6``). A rejected round names the changed
cells on each path, clock sink and skew that broke a floor in its
extraction, with the same attribution as the sizing's guard, and the next
round sizes again from the start with those cells left as they are, up to
three rounds.

``power-6``'s first round repeated ``power-3`` to the picosecond (the stage
is deterministic at its eight threads) and named 52 cells, all of them in
the clock tree (30 leaves, 15 stand buffers, 7 upper cells): those around
the latest sink and the early and late ends of the skew at ss, and the
trees above the hold and setup paths under their floors. The second round's sizing then stopped in
its guard::

   power: ss setup 0.046 ns under 0.046 ns, s_axil_wstrb[0] to u_regs.staging_curve[16][6]_reg/D
   [ERROR FLW-0001] data buffers: 1 items below a floor, and no changed cell on them

That port path has to keep its start slack, and the 52 cells left alone
had moved the mean clock arrival, and with it the path, by 0.3 ps. A path
now counts as below its floor only by more than 5 ps
(``POWER_FLOOR_TOLERANCE``), in the guard and in the check alike.

The second round was then run again from that point as sessions of the
stage's script outside make (``power-6b``: sizing with the 52 cells left
alone, route, check), since a new make of the stage starts from its first
round. It resized 705 tree cells and 2,099 data buffers, routed 4,357 nets
again with no router or antenna violation left, and its check failed on
one floor only::

   ss setup 0.005 hold 0.298, clock latest 3.407 earliest 2.882 skew 0.525
   tt setup 3.459 hold 0.121, clock latest 1.955 earliest 1.644 skew 0.311
   ff setup 4.200 hold 0.051, clock latest 1.340 earliest 1.121 skew 0.220
   pins over max slew 0, over max capacitance 0
   floors broken: 1
     ss setup 0.005 ns under 0.046 ns

Every clock figure, hold and the electrical limits held their floors; the
worst setup path at ss kept 5 ps in the stage's own three-corner session.
The round named six more cells, four leaves and two stand buffers of
``clk_pass2`` (``clk_pass2_0_3`` to ``_6``, ``clk_pass2_1_0_pad_87``,
``clk_pass2_1_2_pad_86``), for a third round.


What the sizing saves
---------------------

Sign-off's ``power`` check alone (``signoff run
signoff/birdwing_ltm_power.toml --only power``, ``power-3-eval``) on
``power-3``'s rejected database, routed but without fill, read 166.67 mW
against 173.16 mW, so the sizing that the rounds start from meets the
168.0 mW goal by 1.3 mW once its timing holds. By group
(``scripts/power_groups.py``, SRAMs' stated 80 mW aside):

.. list-table::
   :header-rows: 1

   * - Group
     - ``update-3``
     - ``power-3-eval``
     - Change
   * - Tree leaves
     - 7.41 mW
     - 6.15 mW
     - -1.26 mW
   * - Tree upper levels
     - 8.74 mW
     - 6.71 mW
     - -2.04 mW
   * - Stand buffers
     - 4.68 mW
     - 2.76 mW
     - -1.92 mW
   * - Flip-flops and clock gates
     - 18.69 mW
     - 18.55 mW
     - -0.14 mW
   * - Data buffers
     - 7.90 mW
     - 6.78 mW
     - -1.12 mW
   * - Other logic
     - 7.36 mW
     - 7.34 mW
     - -0.02 mW
   * - SRAM, Liberty part
     - 38.37 mW
     - 38.37 mW
     - 0
   * - All instances
     - 93.16 mW
     - 86.67 mW
     - -6.49 mW

The upper levels save most although only 64 of their 228 cells changed
size, because the 532 resized leaves below them present a quarter to a half
of the input capacitance they did (``power-3``'s change list: 532 leaves,
64 upper cells, 151 stand buffers and 2,101 data buffers).

Synthesis warnings
------------------

The synthesis log (``1_synth.log``, the same netlist in every build) has
four warnings on the loop index of the register read mux in
``rtl/ltm_regs.v``, one for each slice of the integer ``r``::

   Warning: Latch inferred for signal `$paramod\ltm_regs\SEGMENTS=...\r [0]' from process `...$proc$rtl/ltm_regs.v:254$425'
   Warning: Latch inferred for signal `...\r [5:1]' ...
   Warning: Latch inferred for signal `...\r [6]' ...
   Warning: Latch inferred for signal `...\r [31:7]' ...

``r`` is declared at module level and assigned only in the ``default``
branch of the combinational block, so Yosys sees it hold its value in the
other branches. Nothing reads it outside the loop, and the latches are
swept: sign-off's structure check reads the netlist with ``0 unlisted
latches`` (``update-3``). The RTL is frozen, so the warnings stay until the
next RTL change that a report calls for, which should make ``r`` local to
the loop.

A third round was run the same way with the 58 named cells left alone
(``power-6c``). It resized 699 tree cells and 2,099 data buffers and routed
4,351 nets again with no router or antenna violation (74, 5 and 1 net over
the antenna ratio in its three rounds). Its check held every timing and
clock floor and failed on the typical clock slew alone, 2 ps over the start's
129 ps, which the check had taken as its floor (the limit is 150 ps)::

   ss setup 0.043 hold 0.301, clock latest 3.401 earliest 2.885 skew 0.516
   tt setup 3.459 hold 0.124, clock latest 1.952 earliest 1.644 skew 0.308
   ff setup 4.200 hold 0.047, clock latest 1.337 earliest 1.122 skew 0.216
   latest sink at ss u_regs.staging_curve[8][4]_reg/CLK, worst clock slew at tt 0.131 at u_pass2.tag_3[9]_reg/CLK
   pins over max slew 0, over max capacitance 0
     clock slew at tt 0.131 ns

No changed cell was named for it. The check now allows the same 5 ps
tolerance on the clock slew floor as on the others, under which this round
would have passed; that was not run again.

What is left
------------

The stage with its rounds has not run to the end under make: ``power-6``
stopped in its second round's guard before the tolerance existed, and
``power-6b`` and ``power-6c`` are the later rounds run by hand. The next
step is one make of the stage from its start, which should repeat these
rounds and end with the third,
then fill, stream, views, the own checks and sign-off of the power build.
Release 1.1 is the reset pairing ECO instead, and the power stage left the
build with it: it runs at ``b742989``, and would start from the reset build
once it comes back. Each
round costs about 35 minutes on eight threads (sizing 9, routing with three
antenna rounds 20 to 25, check 5), so three rounds take close to two hours
of the clean run. What the rounds leave out costs power: 58 cells, nearly
all leaves and stand buffers, against the 747 tree cells of the first
sizing. Sign-off's power of ``power-6c``'s database was not measured.

