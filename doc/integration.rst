Birdwing-LTM integration notes
==============================

Birdwing-LTM is delivered as one flat hard macro, ``birdwing_ltm``, for the
camera SoC's top level on sky130hd. It holds the whole tone mapper, its ten
512x32 SRAMs and its own clock trees, and is signed off on its own at ss,
1.60 V, 100 C with 5% OCV. This note gives what the top needs to place,
connect and time it. The ports and their behaviour are in the Birdwing-LTM
interface document, and the arithmetic in the plan.

The views handed over are those of the reset build. The design was taken
onto the late kit update (met1 to met3 capacitance 12% higher, the delay
cells, clkbuf_1, clkinv_1 and fa_1 withdrawn) by ECO, and a second ECO on
that layout mends how the two resets pair (release 1.1). It rewires one
register and one gate and moves no cell, so the abstract, pins and clock
trees are those of the kit-update build. Every figure below names the run
and the build it comes from.

Instantiation
-------------

The macro is instantiated like any other module. Every port is a single
net at the top. The scan ports must be connected even when the top does not
use the block's chains: ``scan_en`` low, ``scan_in`` tied, ``scan_out`` left
open.

::

   birdwing_ltm u_ltm (
       .clk(ltm_clk), .rst_n(ltm_rst_n),
       .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
       .s_axis_tdata(raw_tdata), .s_axis_tvalid(raw_tvalid),
       .s_axis_tuser(raw_tuser), .s_axis_tlast(raw_tlast),
       .m_axis_tdata(disp_tdata), .m_axis_tvalid(disp_tvalid),
       .m_axis_tuser(disp_tuser), .m_axis_tlast(disp_tlast),
       .s_axil_awaddr(ltm_awaddr), .s_axil_awvalid(ltm_awvalid), ...
       .s_axil_rdata(ltm_rdata), .s_axil_rresp(ltm_rresp),
       .s_axil_rvalid(ltm_rvalid), .s_axil_rready(ltm_rready),
       .scan_en(scan_en), .scan_in(ltm_scan_in), .scan_out(ltm_scan_out));

The RTL has no supply ports. The layout's ``VPWR`` and ``VGND`` pins are
joined to the top's grid in layout (see Power).

The views are built by ``make views`` under ``build/birdwing_ltm_reset/``
(the GDS beside them as ``6_final.gds``):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``6_final.gds``
   * - Abstract
     - ``views/birdwing_ltm.lef``
   * - Timing, ss 1.60 V 100 C and ff 1.95 V -40 C
     - ``views/birdwing_ltm_ss_100C_1v60.lib``, ``views/birdwing_ltm_ff_n40C_1v95.lib``
   * - Netlist
     - ``views/birdwing_ltm.v``
   * - Parasitics at both corners
     - ``views/birdwing_ltm_ss_100C_1v60.spef``, ``views/birdwing_ltm_ff_n40C_1v95.spef``
   * - Constraints, functional and shift mode, at each corner
     - ``views/birdwing_ltm_ss_100C_1v60.func.sdc``, ``views/birdwing_ltm_ss_100C_1v60.shift.sdc``,
       ``views/birdwing_ltm_ff_n40C_1v95.func.sdc``, ``views/birdwing_ltm_ff_n40C_1v95.shift.sdc``
   * - Pin order
     - ``views/birdwing_ltm.pin_order.cfg``

Each Liberty view is written in a session with only its own corner loaded,
so the fast view carries the fast clock-to-output delays.

The constraint files are plain SDC, written by the flow from
``constraints/func.sdc`` and ``constraints/shift.sdc`` with OpenSTA's
``write_sdc``, one corner and mode a session. They are meant for the block's
netlist and SPEF. The port budgets of the design count from the mean clock
arrival at the block's registers, and in these files each budget is an
input or output delay with ``-reference_pin`` on the register whose arrival
is nearest that mean at the corner; its name is in the file's header. The
own view check (``make check-views``) reads each file in a plain OpenSTA
session with the view netlist and SPEF and gets the flow's own worst and
total slack and the worst slack at every data port, within 1 ps. The SRAM
derates name the SRAM's Liberty library
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``), so a top that reads
the SRAM under another library name must rename them.

Power
-----

The supply pins ``VPWR`` and ``VGND`` are the block's horizontal met5
straps, 79 of each, 1.6 um wide at a 27.2 um pitch with the two nets 13.6 um
apart. They run from x = 29.9 um to 3,253.12 um, so they end 30 um inside
the die's west and east edges. Met5 carries no signal inside the block.
Below it the block has its own met4 straps (1.6 um at 27.14 um) and met1
rails, and the SRAMs take their supplies (``vccd1``, ``vssd1``) from the
met5 straps that cross them.

Sign-off's static drop feeds every strap along its whole length, as if the
top held each strap at the supply everywhere. That is the figure in the
table below, and it holds only if the top ties into every strap at a pitch of
about 300 um or less along it (the drop between feed points grows with the
square of their distance). Met5 is the kit's top metal, so the top cannot
reach the straps from above. In practice it feeds them at their ends, by
continuing its own met5 straps into the block's at the east and west edges.
With every strap fed only at its two ends, the drop at the middle of the
die is about nine times larger, still well under the 3% limit. The top's own
drop up to the block's edges adds to it. Note that the abstract
(``birdwing_ltm.lef``) covers the whole die with a met5 obstruction, including
the 30 um between each strap's end and the die edge, so a top router must be
allowed to join the pin shapes there.

.. list-table:: Power and static drop at ss, 1.60 V, 100 C on the sign-off workload
   :header-rows: 1

   * - Build
     - Power
     - Drop, straps fed along their length
     - Drop, straps fed at both ends only
   * - Installed kit (``full-6``)
     - 172.1 mW
     - 1.19 mV (0.07%)
     - not run
   * - Kit update (``update-5``)
     - 173.3 mW
     - 1.19 mV (0.07%)
     - not run
   * - Reset pairing, handed over (``reset-2``)
     - 173.3 mW
     - 1.19 mV (0.07%)
     - 10.3 mV (0.64%, ``ir-edge-4``)

Of each figure, 118.4 mW is the SRAMs' share from their typical-only model
(80 mW of it the stated 8 mW a macro), so all of them are estimates. The
edge-fed runs are the ``power`` and ``ir`` checks of
``signoff/birdwing_ltm_edge_fed.toml``, which feeds each strap at points on
its last 1.6 um (``make ir-edge``, record of the edge-fed drop).

Clocks
------

``clk`` (77.76 MHz, 12.86 ns) and ``cfg_clk`` (38.88 MHz, 25.72 ns) must come
from one generator, with ``cfg_clk`` divided from ``clk`` and each of its
rising edges on a rising edge of ``clk``. The block times every path between
them as synchronous and has no synchronizer, so a free-running or
phase-shifted ``cfg_clk`` is not allowed.

The trees inside the block start at the clock ports. The top matches its own
trees to the insertion delays below, which are the latest arrival at any
register, SRAM or clock-gate clock pin, and balances the two clocks against
each other by the same figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` latest
     - ``clk`` skew
     - ``cfg_clk`` latest
     - ``cfg_clk`` skew
   * - ss, 1.60 V, 100 C
     - 3.481 ns
     - 0.517 ns
     - 3.364 ns
     - 0.163 ns
   * - tt, 1.80 V, 25 C
     - 2.006 ns
     - 0.311 ns
     - 1.939 ns
     - 0.097 ns
   * - ff, 1.95 V, -40 C
     - 1.355 ns
     - 0.202 ns
     - 1.333 ns
     - 0.069 ns

These come from the own clock check on the final database of the reset
build (``reset-2``, extracted with the updated kit's max, nominal and min
rules), the build that is handed over. They are the kit-update build's
(``update-5``) but for ``cfg_clk`` skew, 0.163 against 0.161 ns at ss,
since the reset ECO changes no tree cell or clock wire. Every figure is
within 3.5 ns of insertion and 0.6 ns of skew. The installed-kit build
read 3.363 and 3.387 ns at ss (``full-6``). The update's 12% more met1 to
met3 capacitance makes the trees slower, and the kit-update ECO took seven
stand buffers out of them, one above ``cfg_clk`` registers, so ``clk``
ends 0.118 ns later there and ``cfg_clk`` 0.023 ns earlier. Its latest
``clk`` pin is the clock of an SRAM (``u_pass2.g_macro[1]``). Sign-off
reads the mean arrival at the port registers at ss as 3.000 ns (``clk``)
and 3.149 ns (``cfg_clk``) on the reset build, with 0.217 ns of port skew
(sign-off of ``reset-2``).

Port timing
-----------

The block is built against these external delays at ss, 1.60 V, 100 C, with
0.4 ns of setup and 50 ps of hold uncertainty. Hold budgets are 0 ns outside
the block on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``s_axis_*``, ``rst_n``
     - ``clk``
     - 5.1 ns
     - 7.36 ns
   * - ``m_axis_*``
     - ``clk``
     - 5.8 ns
     - 6.66 ns
   * - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 12.9 ns
     - 12.42 ns

Port delays count from the mean clock arrival at the block's port
registers, so the top must place its own launching and capturing registers
on that arrival. Sign-off checked that every port register of the block lies
within 0.5 ns (``clk``) and 0.77 ns (``cfg_clk``) of that mean.

Resets
------

Both resets are synchronous to their own clock and act on the rising edges
at which they are sampled low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Pixel path, counters, status and output stream; the committed
       parameters stay
   * - ``cfg_rst_n`` alone
     - 2 ``cfg_clk`` cycles
     - AXI4-Lite slave and staging registers
   * - Both together
     - 4 ``clk`` cycles and 2 ``cfg_clk`` cycles, both low on one
       ``cfg_clk`` edge
     - Everything, with the parameters back to their reset values

Both resets count as together when both are sampled low on one ``cfg_clk``
edge. At power-up both must be low together, each for its minimum length,
with both clocks running.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - met3
     - ``s_axis_*``, level with the pass-1 read channel
   * - east
     - met3
     - ``m_axis_*``
   * - north
     - met2
     - ``s_axil_*``
   * - south, middle
     - met2
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_*``

``pin_order.cfg`` lists the pins of each edge in order along it. The die is
3,283.23 x 2,188.82 um, and the pins, the outline and the SRAM places are the
same in every build (the frozen and floorplan checks of the ECO builds).

Scan
----

Every flop is a scan flop in one of eight chains, ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``cfg_clk``. Shift runs at 20 MHz with ``scan_en`` high and both clocks in
phase. The chain lengths are in ``4_1_scan_chains.rpt`` of each build.

SRAM model
----------

The SRAM macro ships with a typical-only timing and power view
(``TT_1p8V_25C``). The block's constraints derate its cell delays by 10%
(0.90 early, 1.10 late) at every corner, and every figure that involves an
SRAM path or SRAM power rests on that model and is an estimate. The top
should keep the same derate on its own paths into the block's SRAM-facing
logic.

What sign-off covered
---------------------

Sign-off is the ``signoff`` command with ``signoff/birdwing_ltm.toml``
(installed kit), ``signoff/birdwing_ltm_update.toml`` (kit update) and
``signoff/birdwing_ltm_reset.toml`` (reset pairing, the build handed over).
Its
checks cover function (the bench on the RTL and on the synthesized and final
netlists, coverage, mutants), logic (equivalence of the final netlist to the
synthesized one and to the RTL, structure, clock-domain crossings),
layout (placement, macros, power grid, routing, antennas, DRC and LVS with
the kit's decks, power and static drop) and timing (both modes at ss, tt
and ff with extracted parasitics, slack, clock tree and port skew, slew and
load limits, the SDC against the specification's budgets, and exceptions).
The project's own checks add scan shift through every chain, the four-state
reset check and the clock-gate window bench on the final netlist, the
floorplan and scan check, the withdrawn-cell check of the kit update,
clock insertion and skew at each corner, and the view constraints read in
plain OpenSTA.

Some of it is partial. The equivalence of the final netlist to the RTL
proves all but 222 (installed kit), 227 (kit update) and 225 (reset pairing)
of its 21,955 compare points, all of them registers in ``u_log``, and those rest on 64
random runs of 20,000 cycles. Both equivalence checks compare with
``scan_en`` at 0 only, so the scan paths are left to the own scan shift
simulation. DRC ran the kit's deck without its density rules, so metal and
poly density was not checked. The SRAM is a black box in DRC and LVS, which
check its edge and its pins but not its inside, and its timing and power
come from its typical-only model.

It does not cover signal integrity (crosstalk delay or noise), electromigration,
dynamic drop, or the SRAM beyond its typical-only model, and the block has not
been timed flat inside the top.

For release 1.2 the installed-kit build passed sign-off in ``full-6``, the
kit-update build in ``update-5`` and the reset build, which is the one
handed over, in ``reset-2`` and its release run. The own checks passed on
all three, with the antenna ratios measured on each GDS (release record,
README).
