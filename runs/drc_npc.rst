DRC npc.2 on and2_0
===================

Sign-off's DRC of the ``full-2`` GDS (route-4 databases, commit ``c70a17b``)
found 79 errors of npc.2, the 0.27 um spacing of the nitride poly cut layer,
and nothing else. Every marker lies on the right or left edge of a
``sky130_fd_sc_hd__and2_0``:

::

   'npc.2' edge-pair: (2302.3,1627.805;2302.3,1627.935)|(2302.14,1627.935;2302.14,1627.588)
   'npc.2' edge-pair: (2520.34,1429.345;2520.34,1429.475)|(2520.18,1429.692;2520.18,1429.345)

Cause
-----

Looking up the cell under each marker in the final database, every one of the
79 is an and2_0. The neighbour was a decap in 78 of them (decap_12 41, decap_6 12, decap_8 10,
decap_4 9, decap_3 6) and an o21ai_0 in the last one. The cells' own layout shows why. In
most cells the NPC shape runs across the whole cell width at mid height, so
two such cells abut into one shape. and2_0 is the exception: beside its A
input contact the NPC stops 0.16 um short of the cell edge, over a height that
overlaps the full-width NPC of the decap cells. Abutted, the two shapes leave
a 0.16 um notch.

A pairwise check of the 234 masters in the design (each pair abutted in all
four mirror combinations, NPC merged and spaced at 0.27 um, in KLayout) found
42 failing ordered pairs. Every one of them has and2_0 or the tie cell conb_1
on one side. and2_0 fails beside the five decap sizes and beside buf_1,
o21ai_0, o21ai_1, a21boi_0/1/2, a2111oi_0, a222oi_1, a311oi_1, a32oi_1 and
and3b_1. The flow already keeps a free site on either side of conb_1 in
every legalization. Filler placement does not honour that padding, and the
decap step fills most free gaps, so padding and2_0 would not have kept the
decaps away from it.

Fix
---

and2_0 joins the flow's dont-use list, in synthesis and in every repair.
and2_1 has the same 2.30 um footprint, and its NPC runs across the full
width. The outline is now fixed in rows and sites at its RTL-freeze size, so
that the new netlist keeps the die (3,283.23 x 2,188.82 um).

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - and2_0 instances
     - npc.2 errors
   * - full-2 (c70a17b)
     - 374 in the final netlist (399 in synthesis)
     - 79
   * - closure run
     - 0 in synthesis
     - see the closure record
