Setup at ss on the configuration read path
==========================================

Sign-off of ``full-2`` (route-4 databases, commit ``c70a17b``) missed setup
at ss on three endpoints of one path, by 0.130 ns at worst:

::

   setup/func/ss_100C_1v60: -0.12978 ns, s_axil_araddr[5] to s_axil_rdata[9]_reg/D; 3 of 14316 endpoints miss

Cause
-----

The path starts at the AXI4-Lite read address, whose port budget leaves
12.9 ns of the 25.72 ns ``cfg_clk`` period, and runs through the register
map's read multiplexer to the read data register. The path report shows
where its 11.7 ns go:

::

   input90/X (buf_4)            0.484   fanout 7
   _62543_, _62544_ (address decode, nor2_2, nand2_4)       0.74
   wire2788 ... load_slew2781 (8 buffers)                   2.74
   _62883_/Y (a222oi_1)         0.568   curve word select
   wire1983 ... wire1967 (18 buffers)                       4.43
   _62886_/Y (nand4_2)          0.607
   _62897_/X (or4_1)            1.590   input slew 0.665 ns
   _62898_/Y (nor3_4)           0.783
   _62900_/Y (o21ai_0)          0.348

Two thirds of the path is wire: 26 repeaters take the select and the read
word across the curve registers (64 segments of staging and active curve)
to the read data register. The decode depth is four gates and the multiplexer
tree is a222oi, nand4, or4 and nor3, as the register map needs. What broke the
budget is one weak gate, an or4_1 that takes 1.59 ns at ss behind a 0.665 ns
input slew, and global-route repair aimed at zero slack (``-0.151`` ns at its
estimate).

The cause is sizing and margin, not the RTL, so the register map and the
read response stay as they are.

Fix
---

Setup repair after the tree and at global route now aims at 0.5 ns of slack,
the margin that the specification wants after routing for the kit update, and
the post-route repair stage repairs against extracted parasitics. The
capacitance what-if found this path group the one that the kit update hits
hardest (135 endpoints miss at ss, all in ``cfg_clk``'s group, worst -0.539 ns
on the full-2 database).
