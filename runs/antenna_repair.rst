Antenna ratios on the GDS
=========================

The process antenna rule of sky130A is a ratio for each layer: the side area
of the metal (the area, for a cut layer) that is joined to a gate through
that layer and the ones below it, over the gate area. The limit grows with
the diffusion joined through the same layers, by the technology LEF's PWL
(met1 to met5: 400 with no diffusion, about 2,600 + 400 per um2 with it). A
driver or diode only counts from the layer where the wiring joins it to the
gate.

Release 1.1 passed sign-off's ``antenna`` check, which is ``check_antennas``
on the routed wires, while its GDS had nets over the ratio:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Layer
     - Ratio on the GDS
     - Limit
     - Builds
   * - u_pass2.history[70]_reg/D
     - net2720
     - met4
     - 5,547
     - 3,308
     - all three
   * - u_pass2.history[10]_reg/D
     - net2670
     - met4
     - 4,672
     - 3,308
     - all three
   * - _64474_/B
     - net8641
     - met3
     - 8,004
     - 5,938
     - all three
   * - u_pass2.history[153]_reg/D
     - net2738
     - met3
     - 5,443
     - 4,106
     - all three
   * - u_pass1.history[55]_reg/D
     - net7719
     - met4
     - 5,473
     - 4,721
     - all three
   * - u_pass2.history[38]_reg/D
     - net2696
     - met4
     - 4,533
     - 4,004
     - all three
   * - u_pass2.g_macro[4].u_sram.wr_data_q[22]_reg/D
     - net3961
     - met3
     - 4,862
     - 3,487
     - installed build

Cause
-----

Every one of these nets carries an antenna diode. The kit's LEF gives the
pin of ``sky130_fd_sc_hd__diode_2`` an ANTENNAGATEAREA of 0.4347 um2 as well
as its ANTENNADIFFAREA of 0.4347 um2, and ``check_antennas`` adds that gate
area to the gates of the net. A diode has no gate, so each diode cut the
ratio that the flow saw. net2720 is a ``buf_6`` driving one ``sdfxtp_1`` D
pin (0.159 um2) over about 550 um of met4, with one diode next to the flop:

::

   check_antennas -net net2720 -verbose, rebuild-2's routed database
   kit's LEF:                 met4 PAR 1478.94, required 3308.48 (Side area)
   diode's gate area removed: met4 PAR 5522.31, required 3308.48 (Side area) (VIOLATED)

The limit is the same both ways, since it comes from the diffusion of the
driver and the diode. Antenna repair at global route and in the ECO stage
read the same figures, so it stopped at one diode where the net needs
about four times the diffusion or a shorter wire.

Every input pin of the cells has a gate area in the kit's LEF, and the
flow's copy of the SRAM LEF gives each of its 59 inputs 0.06 um2, so no
input was left without one.

Fix
---

The route stage empties the diode pin's antenna model in the database
before its first antenna repair (``flow/route_global.tcl``). The pin keeps
its diffusion. Every later stage, and the kit-update and reset builds,
read that database, so ``check_antennas`` and ``repair_antennas`` in the
route, ECO and reset stages all see the real ratios. Nothing else in the
flow changed, and placement and the clock tree come out as before.

``rebuild-2`` is release 1.1's flow from an empty build folder up to the
routed database, which is the same as ``full-5``'s. ``full-6`` is this
flow's installed build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rebuild-2`` (release route)
     - ``full-6``
   * - Violations at the first antenna check
     - 939
     - 939
   * - Diodes after the global route stage
     - 4,371
     - 7,165
   * - Setup at ss after global route repair (estimate)
     - -0.022 ns
     - -0.211 ns
   * - Antenna nets left after detailed routing
     - 78
     - 71
   * - Diodes in the final database
     - -
     - 7,600

The first check finds the same 939 violations, since no diode is in yet.
``full-6``'s ECO stage repaired the 71 nets in two rounds (19, 1 and 1
left after its antenna rounds in the first, 0 in the second). The last net
was ``net4197`` into an SRAM address pin, at 11,477 against 10,251 on met3
with the pin's 0.06 um2.

Own check on the GDS
--------------------

``scripts/check_antenna.py`` (``make check-antenna``, ``-update``,
``-reset``) reads a build's final GDS with every cell and SRAM layout in
it, builds the connectivity layer by layer with KLayout, and checks each
metal and cut layer against the technology LEF's PWL, by the diffusion
joined through the layers formed so far. Net names come from the DEF. It
runs in about 16 minutes on four threads. On ``rebuild-2``'s routed
database it found the seven nets above with the same limits, at ratios
0.2% to 0.9% below the GDS measure (net2720 5,522, net8641 7,988), besides
the nets that the ECO stage repairs; ``check_antennas`` without the diode's
gate area gives the same figures for those (net2707 met3 2,112.86 against
400). ``make check-antenna-fault``, which CI runs, requires it to fail on
a one-transistor layout under 400 um of met4.

Results
-------

``full-6`` (flow at ``103fb88``; the commits after it change make files and
documents only):

::

   make check-antenna
   # antenna ratios of build/birdwing_ltm/6_final.gds, 11 layers checked
   violations 0

   signoff run signoff/birdwing_ltm.toml --record
   PASS  antenna      1 of 1 items passed, 368 s
   PASS  slack        36 of 36 items passed, 677 s
   PASS  lvs          10 of 10 items passed, 2304 s
   PASS  drc          3 of 3 items passed, 3183 s
   SIGNOFF PASS birdwing_ltm: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``full-5`` (release 1.1)
     - ``full-6``
   * - Setup, ss
     - +0.294 ns
     - +0.046 ns
   * - Hold, ff
     - +0.038 ns
     - +0.047 ns
   * - Cell area
     - 560,566 um2
     - 569,354 um2
   * - Wire length
     - 2.9609 m
     - 2.9676 m
   * - Power
     - 171.86 mW
     - 172.07 mW

Every own check on ``full-6`` passed in ``make signoff-installed-run``.

Kit-update ECO on ``full-6``
----------------------------

The kit-update ECO took four runs to finish on ``full-6``. Its check
rejected the first round of ``update-4a`` (``5edfa8b``), where a buf_8
beside an over-limit load took the driver, an a222oi_1, from 0.77 to
0.92 ns of slew (worst -0.095 to -0.222 ns). With a buf_4 there
(``update-4b``, ``087d76a``) the first round passed its check (setup
-0.128 ns, no pin over), and the second round stopped in
``repair_timing``:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_pass1.g_square.old_low\[3\]_reg/Q' and net 'u_pass1.g_square.old_low\[3\]'
   at grid (1066050, 569250): found route to 1 pins, expected 4

The resizer builds its buffer trees from the global routes, and the route
of that net reached one of its four loads. In trials outside make on the
first round's database, a full ``global_route`` ahead of the round's
incremental one gave the same error on the same net, and so did a repair
without buffering moves. The ECO stage now holds such a
net and starts the repair again (``cbaf9de``). That run (``update-4c``)
held ``old_low[3]`` and finished, but its second round came out at
-0.107 ns after the repair had read +0.099 ns, and its third round
(-0.109 ns) was rejected. The nets around the worst path have the same
kind of route (``_37172_``, ``_37132_`` and ``_37078_`` failed with
RSZ-0075 too), and each net that the resizer tries is estimated again from
its route, so the path lost most of its wires in the repair's view. After the
first call stopped, the second read the path at +0.016 ns with no move
made.

With ``ECO_EXTRACTED_SIZING`` (``0835336``, set for the kit-update build
only), each cell on the worst path first takes the size of its family
that gives the best setup slack on the extracted wires, with no new pin
over its slew or load limit and hold kept. A cell keeps its pins when it
is swapped, so every net keeps its extracted parasitics. On
``update-4c``'s second-round database this took setup from -0.107 to
+0.061 ns with nine cells, the largest step the o211a_1 ``_37172_`` to
an o211a_4 for 0.06 ns (a trial outside make). ``update-5`` is the make of
that flow:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup, ss (extracted)
     - Hold, ff
     - Pins over slew
     - Latest clock sink, ss
   * - start
     - ``full-6``'s final database on the updated kit
     - -0.333 ns
     - +0.037 ns
     - 37
     - 3.462 ns
   * - 1
     - 14 cells sized (estimate +0.038 ns), 10 new and 24 resized or
       moved cells, 85 nets routed again
     - -0.009 ns
     - +0.051 ns
     - 1
     - 3.462 ns
   * - 2
     - nothing sized, a buf_4 at the over-limit load of ``net520``, 4 nets
     - +0.010 ns
     - +0.051 ns
     - 0
     - 3.462 ns
   * - 3
     - insertion trim, 7 stand buffers out, 10 nets
     - +0.010 ns
     - +0.027 ns
     - 0
     - 3.481 ns

The third round is the insertion trim. It read the latest sink at 3.394 ns
once the seven stand buffers were out, and the extraction put it at
3.481 ns on ``u_pass2.g_macro[1].u_sram.u_macro/clk1``. The check counts a
later sink as worse from 0.02 ns on, so the round stood with a sink
0.019 ns later and 0.024 ns less hold at ff. No net was held for RSZ-0074
in ``update-5``.

The reset pairing stage, which did not change, ran on ``update-5``'s
final database (``reset-2``: three nets routed again, 0 router and antenna violations,
setup +0.010 ns and hold +0.027 ns by its own extraction, as at its
start). Both builds passed their sign-off of record, every own check, and
the own antenna check on their GDS:

::

   signoff run signoff/birdwing_ltm_update.toml --record
   PASS  antenna      1 of 1 items passed, 386 s
   PASS  frozen       5 of 5 items passed, 457 s
   PASS  slack        36 of 36 items passed, 615 s
   PASS  drc          3 of 3 items passed, 3472 s
   SIGNOFF PASS birdwing_ltm_update: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/birdwing_ltm_reset.toml --record
   PASS  frozen       8 of 8 items passed, 437 s
   PASS  slack        36 of 36 items passed, 492 s
   PASS  drc          3 of 3 items passed, 3251 s
   SIGNOFF PASS birdwing_ltm_reset: 30 passed; not applicable: rebuilt, levels, faults, record

   make check-antenna-update
   check_antenna: 11 layers, 0 violations
   make check-antenna-reset
   check_antenna: 11 layers, 0 violations

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``update-3`` (release 1.1)
     - ``update-5``
     - ``reset-2``
   * - Setup, ss
     - +0.078 ns
     - +0.010 ns
     - +0.010 ns
   * - Hold, ff
     - +0.039 ns
     - +0.027 ns
     - +0.027 ns
   * - Cell area
     - 560,798 um2
     - 569,339 um2
     - 569,339 um2
   * - Wire length
     - 2.9614 m
     - 2.9677 m
     - 2.9677 m
   * - Power
     - 173.16 mW
     - 173.29 mW
     - 173.29 mW

The two ECO changes left the installed build as it was: its ECO stage ran
again at ``0835336`` and wrote a ``6_eco.odb`` equal byte for byte to
``full-6``'s, so ``full-6``'s sign-off of record stands for this flow.
That run went beside ``make signoff-update-run``, whose floorplan check
against the installed build started a second make of the same stage. The
second make was stopped, the database put back from ``full-6``'s copy,
and the two floorplan checks of the kit-update build were run again on
their own (``make check-floorplan-update``,
``make check-floorplan-start-fault-update``).

The release run on the reset build passed with every figure within its
bar of the record (release record):

::

   signoff run signoff/birdwing_ltm_reset.toml --release
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  frozen       8 of 8 items passed, 474 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS birdwing_ltm_reset: 31 passed; not applicable: rebuilt, levels, faults

Not checked
-----------

The check reads the drawing and pin purposes of li1 to met5 and their
cuts, and the diffusion and poly layers, as sky130A maps them. Its ratios
come out up to 1% under the GDS measure above, so a net within 1% of its
limit could pass here. The kit's LEF has no cumulative rules, so none is
checked.
