Kit update: the updated technology
==================================

The kit's correlation update withdraws the delay cells (dlygate4sd*,
dlymetal6s*, clkdlybuf4s*), clkbuf_1, clkinv_1 and fa_1 of sky130_fd_sc_hd,
and raises the unit capacitance of met1, met2 and met3 by 12%. The flow has
barred those cells from the start, so the design should need no new cells,
only resizing and buffers against the higher wire load. We build the updated
technology from the installed sky130A with ``flow/update_kit.py``, which
writes into ``build/kit_update/`` by default:

.. list-table::
   :header-rows: 1

   * - Output
     - Source in sky130A
     - Change
   * - ``lib/`` ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - the cell Liberty of the three sign-off corners
     - the 17 withdrawn cell groups removed
   * - ``techlef/`` nom, min, max
     - the cell library's technology LEF
     - CPERSQDIST and EDGECAPACITANCE of met1 to met3 times 1.12
   * - ``rules/`` min, nom, max
     - the OpenRCX rules (ss takes max, tt nom, ff min)
     - coupling and fringe of every met1 to met3 table times 1.12
   * - ``layer_rc.tcl``
     - ``set_parasitics`` of the flow's session set-up
     - met1 to met3 capacitance times 1.12 at ss and ff

Nothing of the kit goes into the repository. The script parses each file
fully and stops with the file and line on anything it does not expect, and it
writes into a staging folder that replaces the output only when every file is
complete. It then reads the three Liberty files in OpenSTA and checks the cell
counts. On a copy of the max rules cut at line 700 it stops with
``rules.openrcx.sky130A.max.calibre:700: file ends before END DensityModel 0``
and leaves no output folder.

Extraction rules
----------------

OpenRCX numbers the layers by routing level, and li1 is a routing layer in
sky130A, so met1 to met3 are ``Metal 2`` to ``Metal 4`` in the rules. The
script takes that numbering from the technology LEF and checks it against
the width in every table (li1 0.17, met1 0.14, met2 0.14, met3 0.3 um). A row
of a capacitance table is distance, coupling, fringe and resistance. Only the
two capacitance columns are scaled, in the tables whose signal wire is on
met1 to met3 (OVER, UNDER, DIAGUNDER and OVER/UNDER). The resistance
tables are copied unchanged, and so are the li1 and met4 tables, even where
their neighbour lies on met1 to met3.

.. list-table:: Scaled tables, each rule set (kit-1)
   :header-rows: 1

   * - Layer
     - Rules layer
     - Tables
     - Rows
   * - met1
     - Metal 2
     - 14
     - 172
   * - met2
     - Metal 3
     - 15
     - 183
   * - met3
     - Metal 4
     - 14
     - 170

Technology LEF and flow layer RC
--------------------------------

The three technology LEFs carry the same capacitance, so each gets the same
new values (kit-1):

.. list-table::
   :header-rows: 1

   * - Layer
     - CPERSQDIST (pF/um2)
     - EDGECAPACITANCE (pF/um)
   * - met1
     - 25.7784E-6 to 28.8718E-6
     - 40.567E-6 to 45.435E-6
   * - met2
     - 16.9423E-6 to 18.9754E-6
     - 37.759E-6 to 42.2901E-6
   * - met3
     - 12.3729E-6 to 13.8576E-6
     - 40.989E-6 to 45.9077E-6

``layer_rc.tcl`` is read from the table in ``set_parasitics`` and sourced
after it. It gives resistance and capacitance again for met1 to met3 at each
corner, because ``set_layer_rc`` without ``-resistance`` sets the resistance
to zero, and it repeats both ``set_wire_rc`` calls, which take the layer
values at the time they run. In an OpenROAD session on the floorplan, the
estimated signal wire (met2 and met3) went from 0.1949 to 0.2183 fF/um at ss
and the clock wire (met3 and met4) from 0.2015 to 0.2158 fF/um, with the
resistance unchanged.

Liberty
-------

Each corner's Liberty has 428 cells installed and 411 updated (kit-1). The
removed cells, the same at all three corners:

::

   clkbuf_1 clkinv_1 fa_1
   clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2
   clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1 clkdlybuf4s50_2
   dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1
   dlymetal6s2s_1 dlymetal6s4s_1 dlymetal6s6s_1

OpenSTA reads all three without a warning and finds none of these names.
``scripts/check_withdrawn.py`` found none of them in the full-2 netlists
(39,537 instances synthesized, 101,321 in the final netlist) or in its DEF
(394,579 components). On the final netlist with one inv_1 renamed to
clkinv_1 it fails and names the instance.

One net, both rule sets
-----------------------

``net5414`` has the largest capacitance of the full-2 database (route-4
databases, commit c70a17b) at ss. It runs from the buffer ``fanout5426`` to 20
loads over 1,965 um of wire: met1 82 um, met2 572, met3 738 and met4 573. Both
rule sets were run on the database with ``extract_parasitics``, as the views
do (run whatif-1):

.. list-table::
   :header-rows: 1

   * - Rules
     - Total (fF)
     - Ground (fF)
     - Coupling (fF)
     - R (ohm)
   * - max, installed
     - 407.65
     - 205.29
     - 202.35
     - 2,072.27
   * - max, updated
     - 442.51
     - 223.33
     - 219.17
     - 2,072.27
   * - min, installed
     - 326.70
     - 150.43
     - 176.27
     - 1,445.64
   * - min, updated
     - 354.68
     - 163.66
     - 191.02
     - 1,445.64

The total rises 8.6% at both corners, since 71% of the wire lies on met1 to
met3 and met4 keeps its capacitance. The resistance is the same to the
hundredth of an ohm. The installed extraction at max is the same SPEF that the
views of full-2 hold, line for line apart from the date.

Runs
----

- ``kit-1``: ``python3 flow/update_kit.py`` on the installed sky130A, from the
  working tree at ``bfb821d`` with this change.
- ``whatif-1``: the extraction and timing sessions of the capacitance
  what-if, with the ``kit-1`` rules, in the record of that name.

Not checked: OpenRCX's reading of the rules beyond a full extraction of the
design, the min and max technology LEFs in any tool, and ``layer_rc.tcl`` in
a flow stage (it was only sourced in a session on the floorplan).
