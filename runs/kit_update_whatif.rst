Kit update: capacitance what-if on the routed design
====================================================

The kit's correlation update raises met1 to met3 capacitance by 12%. Before
the ECO that takes the design onto it, we timed the routed database of
full-2 (route-4 databases, commit c70a17b) with both extraction rule sets,
in the flow's own timing session, to see how much the wires alone cost. The
updated rules come from ``flow/update_kit.py`` (kit-1, see the record of
the updated technology); no cell was changed.

``scripts/kit_whatif.tcl`` runs one corner a session, as the clock check
does. It reads the kit Liberty of that corner and the SRAM copy from
``build/kit``, extracts the database with OpenRCX (max rules at ss, min at
ff), reads the SPEF back and then ``constraints/func.sdc`` with the tree
built. It prints setup and hold, pins over the SDC's 0.75 ns slew limit
(data and clock apart), and for each clock the latest sink arrival, the skew
over register and SRAM sinks and the largest sink slew, taken as the clock
check takes them. The database, corner, rules and SPEF come from
``WHATIF_DB``, ``WHATIF_CORNER``, ``WHATIF_RULES_MAX``, ``WHATIF_RULES_MIN``
and ``WHATIF_SPEF``, so it can be run again on the final database of the ECO.

Results
-------

.. list-table:: full-2 database, installed against updated rules (whatif-1)
   :header-rows: 1

   * - Figure
     - ss installed
     - ss updated
     - ff installed
     - ff updated
   * - Setup worst (ns)
     - -0.130
     - -0.539
     - +4.879
     - +4.786
   * - Setup total (ns)
     - -0.149
     - -29.464
     - 0
     - 0
   * - Setup endpoints missed
     - 3
     - 135
     - 0
     - 0
   * - Hold worst (ns)
     - +0.303
     - +0.288
     - +0.029
     - +0.031
   * - Data pins over 0.75 ns
     - 1,555
     - 2,843
     - 0
     - 0
   * - Worst data slew (ns)
     - 1.433
     - 1.516
     - -
     - -
   * - Clock pins over 0.75 ns
     - 0
     - 0
     - 0
     - 0
   * - clk insertion (ns)
     - 3.327
     - 3.416
     - 1.291
     - 1.311
   * - clk skew (ns)
     - 0.557
     - 0.577
     - 0.201
     - 0.196
   * - clk sink slew, max (ns)
     - 0.501
     - 0.558
     - 0.233
     - 0.259
   * - cfg_clk insertion (ns)
     - 3.346
     - 3.409
     - 1.328
     - 1.352
   * - cfg_clk skew (ns)
     - 0.271
     - 0.280
     - 0.108
     - 0.110
   * - cfg_clk sink slew, max (ns)
     - 0.175
     - 0.191
     - 0.075
     - 0.081

With the installed rules every figure equals the one that full-2 recorded
from its views and clock check, and the SPEFs are those of the views apart
from the date line, so the session reproduces the flow's own timing.

What the update costs
---------------------

Setup at ss is what the update breaks. clk keeps a margin (worst +0.112 ns
at ``pass1_column_reg/D``, from +0.372), so all 135 misses are in cfg_clk's
group. The worst five that sign-off lists start at AXI4-Lite address inputs,
behind the 12.9 ns input delay, and cross the die through the address decode
and its fanout buffers, where slew is already high:

::

   WHATIF ss setup worst -0.539 total -29.464 (135 endpoints), hold worst 0.288 total 0.000 (0 endpoints)
   WHATIF ss data slew over 0.75 ns: 2843 pins, worst 1.516 ns at _51576_/B1
   u_regs.staging_curve[4][0]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   27.722   28.261   -0.539 (VIOLATED)

The slew misses nearly double at ss and stay at zero at ff. full-2 already
had 1,555 such pins, since its repair ran against global-route parasitics
only, and the 12% pushes about 1,300 more over. The clock tree
moves less than the data: insertion grows by 89 ps on clk at ss, still under
the clock check's 3.5 ns, and skew by 20 ps to 0.577 ns, 23 ps under its
0.6 ns limit. Hold changes by at most 15 ps and stays met at both corners.

For the ECO this means repair on extracted parasitics at ss, aimed first at
the AXI4-Lite address nets and the slew misses, with the tree left as it is.

Sign-off with the updated corners
---------------------------------

``signoff run signoff/birdwing_ltm_update.toml --only timing``, with
``-D build`` on the full-2 database and ``-D kit`` on the kit-1 output
(run whatif-signoff), read the same setup figure from its own extraction
with the updated rules:

::

   fail setup/func/ss_100C_1v60: -0.5393 ns (at least 0), s_axil_awaddr[8] to u_regs.staging_curve[4][0]_reg/D; 135 of 14316 endpoints miss, by 29.46 ns in all
   fail slew/func/ss_100C_1v60: 2843 pins over; worst _51576_/B1 1.516 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst _51859_/Y 95.28 fF (at most 93.39)
   fail slew/func/tt_025C_1v80: 46 pins over; worst _51576_/B1 0.8889 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 377.21 ps (at most 150), u_pass2.history[147]_reg/CLK; 34 of 6906 pins over

Against full-2 that adds a capacitance miss at ss (one pin), 20 more slew
pins at tt and 39 ps on the worst clock-pin slew at tt. Its corners check
passed and named the kit-1 Liberty and rules for each corner.

Runs
----

- ``whatif-1``: four sessions of ``scripts/kit_whatif.tcl`` (installed and
  updated rules, ss and ff) on the full-2 database, four threads each, from
  the working tree at ``bfb821d`` with this change. The four took under three
  minutes in all.
- ``whatif-signoff``: the sign-off run above, timing groups only.

Not checked: the shift mode in our own sessions (sign-off's run above covered
it), the tt corner outside sign-off, and the flow's estimated parasitics with
``layer_rc.tcl``, which no stage sources yet.
