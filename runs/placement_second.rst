Placement after the pipeline rebalance
======================================

Run ``place-3`` (commit ``bbe0f8a``, 39,537 synthesized cells at SEGMENTS 64)
is the first placement that meets the placed timing target. It ran the whole
front of the flow from synthesis, with the placement stage of commit
``7c99489``: port buffers, electrical repair with the scan enable free,
legalization, timing repair, and a second short electrical repair after the
last legalization. Global placement took about a minute and the placement
stage 23 minutes on six threads.

What changed since ``place-1``
------------------------------

The paths of ``place-1`` and of the uncommitted trial ``place-2`` had more
logic than a clock once placed, and the pixel inputs drove the slot generator
across the die. The RTL now registers every stream input at the west pins,
and pass 1 asks for its column from the slot generator's next state, so the
depth stays at 39 clocks and the latency at 3,501. Wide products are split
into partial products summed in the next stage, and the leaving history entry
and the curve knot are decoded a stage early. With ideal wires the worst
register-to-register slack went from +1.72 to +2.23 ns, and the paths that
had failed by 2 to 4.75 ns once placed now have more than +4 ns.

In the flow, ``improve_placement`` is dropped and a second electrical repair
follows the last legalization, which had left 726 slew violations.

Results
-------

::

   [INFO RSZ-0038] Inserted 6286 buffers in 3362 nets.
   Before timing repair:
   worst slack max -3.293
   tns max -232.452
   [INFO RSZ-0094] Found 390 endpoints with setup violations.
   == ss setup   cfg_clk 0.01   clk -0.21
   == ss hold    cfg_clk 0.52   clk 0.32
   == ff hold    cfg_clk 0.12   clk 0.06
   worst slack max -0.209
   tns max -0.349
   Design area 3378157 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - Figure at ss, estimated wires
     - place-1
     - place-3
   * - Worst setup slack
     - -9.12 ns
     - -0.21 ns
   * - Total negative slack
     - -262.4 ns
     - -0.35 ns
   * - Slew violations left
     - 4,270 found, 726 left in place-2
     - 3, each under 5 ps
   * - Hold, ss and ff
     - +0.32, +0.06 ns
     - +0.32, +0.06 ns

The worst path runs from ``u_output.inverse[14]`` to the partial products of
the window means (``b_mid_high_1``), where the reciprocal fans out to four
slices. The target of -0.64 ns at ss is met with 0.43 ns to spare.
