Static drop with edge-fed straps
================================

The block takes its supplies on horizontal met5 straps, 79 for ``VPWR`` and
79 for ``VGND``, each 1.6 um wide and 3,223.22 um long (x 29.9 to
3,253.12 um), at a 27.2 um pitch per net with the two nets interleaved
13.6 um apart. Sign-off's ``ir`` check feeds a net over its block pins on
their highest layer, so by default every strap is held at the supply along
its whole length, and ``update-3`` read 1.19 mV. The top can only hold the
straps like that if it reaches them from above at a fine pitch. We ran the
same check on the kit-update build with each strap fed only at its east and
west ends.

How it was run
--------------

``scripts/edge_sources.py`` reads a database with ``openroad -python``,
finds the met5 straps of each supply net and writes
``signoff/birdwing_ltm_edge_fed.toml``, which includes the configuration
named as its third argument, so that the corners, the updated kit, the
modes and the 3% limit are that configuration's, and adds ``power.sources``
with one point half a strap width in from each end of every strap.
Sign-off draws a 1.6 um square around each point, which then covers exactly
the last 1.6 um of the strap (``x`` 29.9 to 31.5 um and 3,251.52 to
3,253.12 um in the solver's script). ``[vars]`` comes with the include, so
``-D build=...`` points the run at another build with the same grid.

::

   openroad -python -no_splash -exit scripts/edge_sources.py \
       build/birdwing_ltm_update/6_final.odb signoff/birdwing_ltm_edge_fed.toml \
       signoff/birdwing_ltm_update.toml
   signoff run signoff/birdwing_ltm_edge_fed.toml --only power,ir --out build/ir_edge -j 4

``ir-edge-1`` is that run on the kit-update build's final database (the
database of ``update-3``), 7 minutes 41 seconds on four threads. The same
run through make (``ir-edge-2``) gave the same figures to the last digit.
The committed configuration includes the reset build's configuration
(``make edge-sources`` writes it from ``$(IR_BUILD)/6_final.odb``), whose
grid is the same, and ``make ir-edge`` runs it on the reset build, or on
another with ``IR_BUILD``. On the reset build (``ir-edge-3``, release 1.1)
it gave the figures of ``ir-edge-1`` again, 10.27 mV and 10.26 mV at
173.2 mW. The generator stops on a database without a
supply net or without a met5 strap on one (tried on the installed build's
floorplan database, ``no supply net``).

Results
-------

.. list-table:: Worst static drop at ss, 1.60 V, 100 C, 173.2 mW (limit 3%, 48 mV)
   :header-rows: 1

   * - Feed
     - Run
     - ``VPWR``
     - ``VGND``
   * - Every strap along its whole length
     - ``update-3``
     - 1.12 mV (0.070%)
     - 1.19 mV (0.074%)
   * - Every strap at its east and west ends only
     - ``ir-edge-1``
     - 10.27 mV (0.642%)
     - 10.26 mV (0.641%)

::

   PASS  power        4 of 4 items passed, 363 s
           pass total: 173.2 mW on the run test=workload, mode func, corner ss_100C_1v60
   PASS  ir           2 of 2 items passed, 460 s
           pass drop/VPWR: 0.64175 % (at most 3), 10.3 mV at u_pass2.g_macro[1].u_sram.u_macro (1415.19, 1358.83)
           pass drop/VGND: 0.64094 % (at most 3), 10.3 mV at u_pass2.g_macro[4].u_sram.u_macro (1415.19, 1897.03)
           note: static, with ideal supplies: VPWR at the 158 points of power.sources; VGND at the 158 points of power.sources
   SIGNOFF PARTIAL birdwing_ltm_edge_fed (not signed off): 2 passed; not run: lock, design, ...

The worst point of each net is the centre of a pass-2 SRAM in the middle
column (``g_macro[1]`` for ``VPWR``, ``g_macro[4]`` above it for ``VGND``,
both at x 1,074 to 1,757 um), 1,385 um from the west ends of the straps and
1,838 um from the east ends. In ``ir/NET.voltage.csv`` the drop is under
1.1 mV within 100 um of either end, rises to 9.2 to 10.3 mV over x 1,200
to 2,200 um and averages 4.1 mV over every pin. The worst standard cell is a
decap beside that SRAM at 9.4 mV (``VPWR``). The 158 end segments of each
net carry 0.38 to 0.97 mA, 108.2 mA in all.

Why
---

Each strap has 2,014 squares of met5 at the kit's 0.0285 ohm per square,
so 57.4 ohm from end to end. The 108.2 mA of each net (173.2 mW at 1.60 V)
spreads over 79 straps, 1.37 mA each. A strap that is fed at both ends and
loaded evenly along its length drops I R / 8 at its middle, which gives
9.8 mV. The run reads 10.3 mV because the SRAMs, 118.4 mW of the total,
draw their current at the middle columns rather than evenly. The met4
straps below share the load between neighbouring straps, which does not
shorten the path along them. With the default feed the supply sits on every
strap over its whole length, so only the met4, via and rail path below it
is left, hence 1.19 mV.

By the same estimate, feed points a distance p apart leave about
9.8 mV x (p / 3,223 um) squared, so the default figure holds to within
0.1 mV only if every strap is fed at least every 325 um or so. Met5 is the
kit's top metal, however, and the block's abstract obstructs met5 over the
whole die, so no top wire can come onto a strap between its ends. The
edge-fed figure is therefore the one to plan with, and the top's own drop
up to the block's east and west edges adds to it.

Not checked
-----------

- A feed at one end only. An evenly loaded strap would then drop I R / 2,
  about 39 mV (2.5%), before the SRAMs' share, so close to the 48 mV limit.
- How the top's met5 meets the straps. They end 29.9 um (west) and 30.11 um
  (east) inside the die edge, under the abstract's met5 obstruction.
- Current density, which sign-off does not judge. The largest met5 end
  segment carries 0.97 mA against the kit's 10.17 mA per um of width.
