Birdwing-LTM plan
=================

Birdwing-LTM is the local tone mapper of the monochrome HDR camera SoC. It
receives 20-bit linear pixels from the defect-correction block, one per clock
at 77.76 MHz, and sends 12-bit display pixels on. The tone curve is a
self-guided filter over a 7x7 window in the log domain: we split each pixel's
log luminance into a smooth base layer and a detail layer, compress the base
through a programmable curve of SEGMENTS uniform segments, and add the detail
back with a gain.
The block is one flat hard macro on sky130hd, ``birdwing_ltm``, signed off at
ss, 1.60 V, 100 C with 5% OCV.

The ports, registers and the rules at the pins are in the interface document.
This document gives the arithmetic, the pipeline, the memories, the clocking
and the floorplan.

Arithmetic
----------

Every step is integer arithmetic, and ``model/ltm_model.py`` computes it bit
for bit. ``floor`` of a negative quotient rounds toward minus infinity.

Log luminance
~~~~~~~~~~~~~

The target is L = floor(2048 log2(1 + x) / 20), clamped to 2047, which spreads
the 20-bit range over the full 11 bits. We compute it as follows, which stays
within one code of the target:

1. y = x + 1 (21 bits), e = floor(log2 y) (0 to 20).
2. f = the 16 bits below the leading one of y, left-aligned (zeros shifted in
   when e < 16).
3. k = f[15:10], r = f[9:0], and T[i] = round(65536 log2(1 + i/64)) for
   i = 0 to 64 (a 65-entry table, T[64] = 65536).
4. lf = T[k] + floor((T[k+1] - T[k]) r / 1024).
5. v = 65536 e + lf, and L = min(floor(3277 v / 2^21), 2047).

For example x = 0 gives L = 0, x = 1,048,575 gives v = 1,310,720 and L = 2047,
and x = 1023 gives e = 10, f = 0, v = 655,360 and L = 1024.

Window sums and counts
~~~~~~~~~~~~~~~~~~~~~~

For a pixel (r, c) of a frame of H lines and W columns, the window is rows
r-3 to r+3 and columns c-3 to c+3, clipped to the image. Its count is
N = n_r n_c, where n_r = min(r+3, H-1) - max(r-3, 0) + 1 and n_c likewise, so
n_r and n_c lie in 4 to 7 and N in 16 to 49. Pass 1 forms

- S1 = sum of L over the window (at most 49 x 2047 = 100,303, 17 bits),
- S2 = sum of L^2 over the window (at most 205,318,441, 28 bits).

Coefficients
~~~~~~~~~~~~

The solver works on exact integers. With eps the EPSILON register:

- D = N S2 - S1^2, which is never negative (34 bits),
- T = D + eps N^2 (at most 2^35),
- a = 0 if T = 0, else min(floor(2048 D / T), 2047), an 11-bit fraction of 1,
- m = floor(2 S1 / N), the window mean of L in half codes (12 bits),
- b = floor((2048 - a) m / 2048), in half codes (12 bits, at most 4094).

Both a and b are zero for every position outside the image. The means use a
16-entry table of reciprocals indexed by (n_r - 4, n_c - 4), with enough bits
that multiplying and shifting gives floor division exactly for every numerator
in range. The model checks this exhaustively.

Output
~~~~~~

Pass 2 forms A and B, the window sums of a and b with the same windows and
counts. Then, with L the pixel's own log luminance:

- ma = floor(A / N) (11 bits) and mb = floor(B / N) (12 bits),
- q = min(floor(ma L / 1024) + mb, 4095), the base layer in half codes,
- s = floor(q / 2^(12-g)) and t = q mod 2^(12-g), where SEGMENTS = 2^g,
- base = K[s] + floor((K[s+1] - K[s]) t / 2^(12-g)), with K the CURVE knots,
- d = 2L - q, the detail in half codes (signed),
- out = clamp(base + floor(G d / 16), 0, 4095), with G the DETAIL_GAIN.

SEGMENTS is a power of two from 16 to 64. It moves the size more than anything
else and leaves the throughput alone. Trial synthesis gave 33,126 cells at 32
segments and 37,934 at 64, against the planned 36,000, so the block is built
with 64. At the reset values (eps = 2,560, G = 16 and the identity curve) a flat image
gives a = 0, q = 2L and out = 2L wherever 2L is at most 4,096 - 4,096 /
SEGMENTS (4,032 at 64 segments). In the last segment the top knot clamps to
4,095.

Data flow and pipeline
----------------------

Slots
~~~~~

The block works in slots (y, x), one a clock, with y the line of the frame
(0 to H+5, the last six being flush lines) and x the slot of the line (0 to
W+5, the last six being flush slots). Pixel (y, x) enters in slot (y, x) for
y < H and x < W. Every other slot carries a zero pixel.

Pass 1 in slot (y, x) finishes the window sums centered on (y-3, x-3). The
solver turns them into that pixel's a and b, or zeros when the center lies
outside the image. Pass 2 in slot (y, x) then finishes the sums of a and b
centered on (y-6, x-6), which is output pixel (y-6, x-6). So an output pixel
leaves six lines and six slots after its input pixel, plus the pipeline depth
D = 39 clocks.

Units and latency
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Clocks
   * - Input register
     - ``birdwing_ltm``
     - Pixel and beat flags registered at the west pins
     - 1
   * - Log converter
     - ``ltm_log``
     - Linear to L, as above
     - 4
   * - Frame timing
     - ``ltm_timing``
     - Slot generator, line and frame counters, flush lines, gate enables,
       error flags
     - control
   * - Box sum, pass 1
     - ``ltm_boxsum``
     - Column sums of L and L^2 by read-modify-write, row sums in flops
     - 3
   * - Solver
     - ``ltm_solver``
     - D, a, m and b
     - 19
   * - Box sum, pass 2
     - ``ltm_boxsum``
     - The same module over a and b
     - 3
   * - Center delay
     - ``ltm_delay``
     - L of the output pixel, from the pass-1 history
     - parallel
   * - Output stage
     - ``ltm_output``
     - Means, q, curve, detail, clamp
     - 8
   * - Output register
     - ``birdwing_ltm``
     - Registered at the east pins
     - 1
   * - Configuration
     - ``ltm_regs``
     - AXI4-Lite slave, staging and active sets, status
     - control
   * - Wrappers
     - ``ltm_sram``, ``ltm_clock_gate``
     - SRAM macro with port and read-data registers, and the clock gate cell
     -

The depth sums to 39. No stream input drives logic beyond its input flop, so the slot
generator sees each beat a clock after the pins. This costs no latency,
because pass 1 asks for its column on the edge that starts the slot, from the
generator's next state, rather than a clock later. The first log stage works
on the pixel before its slot flag arrives, and the second forces a zero pixel
where there is no beat. Wide products are split into partial products that
the next stage sums, so that no stage holds a whole wide multiply. So
the latency from input pixel to output pixel is six line periods plus 45
clocks, or 3,501 clocks at 576-clock lines, inside the window of six lines
plus 48 clocks that the sensor's sync timing allows.
Nothing stalls, so the latency is fixed.

Box sums
~~~~~~~~

Each pass keeps, for every column, a seven-row history of its inputs and the
column sums in SRAM, one word per column. In row y it reads column x's word,
adds the new value, subtracts the one from row y-7, and writes the word back.
The history is circular: row y overwrites entry y mod 7, so only one entry
changes a row. In its first row (row 0 for pass 1, row 3 of the frame for
pass 2, whose first coefficient row that is) a pass takes the read word as
zeros, so that row's write clears every entry and starts both sums exactly.
Flush slots read and write nothing and give column sums of zero.

A seven-deep delay of column sums then gives the row sum:
rowsum = rowsum + colsum(x) - colsum(x-7), restarted at slot 0 of each line.
The subtracted term is forced to zero in slots 0 to 6, since the delay still
holds the previous line's sums there. With a flat image of L = 1000, slot 0 of
a middle line gives a row sum of 7,000 after the restart, and slot 6 gives
49,000.

This add and subtract of up to 28 bits is a one-cycle loop and must close in
one clock. At ss a 28-bit carry-lookahead add and subtract take about 4 ns of
the 12.46 ns budget.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Maximum
     - Bits
   * - L
     - 2,047
     - 11
   * - Column sum of L (7 rows)
     - 14,329
     - 14
   * - Column sum of L^2
     - 29,331,463
     - 25
   * - Row sum S1 (49 pixels)
     - 100,303
     - 17
   * - Row sum S2
     - 205,318,441
     - 28
   * - D = N S2 - S1^2
     - 49 x S2 = 1.0 x 10^10
     - 34
   * - eps N^2
     - (2^20 - 1) x 2,401
     - 32
   * - a, and its sums over 7 and 49
     - 2,047, 14,329, 100,303
     - 11, 14, 17
   * - b, and its sums over 7 and 49
     - 4,094, 28,658, 200,606
     - 12, 15, 18

Memories
--------

Ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, 512 words of 32 bits, hold
one word per column. Port 1 (read only) reads a column ahead of its slot, and
port 0 (read-write) writes the updated word back later, so the same address is
never read and written in one cycle. The macro drives read data after the
falling edge and its dout pins can load only 27.6 fF, so every read bit is
registered at once by a flop at its pin, inside ``ltm_sram``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Macros
     - Word
     - Fields
   * - 1
     - 4
     - 128 bits
     - 7 x 11-bit L, column sum of L (14), column sum of L^2 (25), 12 spare
   * - 2
     - 6
     - 192 bits
     - 7 x (11-bit a + 12-bit b), column sum of a (14), column sum of b (15),
       2 spare

The center delay takes L of the output pixel (y-6, x-6) from the pass-1 word
of column x-6, whose history still holds row y-6 in entry (y+1) mod 7, and
delays it to the output stage. That saves a separate line store.

Spare bits are written as zero and never read. Macro m of a pass holds word
bits 32m+31 to 32m.

.. list-table::
   :header-rows: 1

   * - Pass
     - Field
     - Word bits
   * - 1
     - L of history entry i (i = 0 to 6)
     - 11i+10 to 11i
   * - 1
     - column sum of L
     - 90 to 77
   * - 1
     - column sum of L^2
     - 115 to 91
   * - 2
     - a and b of history entry i
     - a at 23i+10 to 23i, b at 23i+22 to 23i+11
   * - 2
     - column sum of a
     - 174 to 161
   * - 2
     - column sum of b
     - 189 to 175

Pass 1 keeps only L in its history and squares the leaving entry again, so its
word needs no L^2 history. Each pass asks for column x three clocks before
slot x reaches it, and writes the word back four clocks after the macro read,
so the write of column x meets the read of column x+4 and never one address.
Pass 2 addresses coefficient column x-3 and makes no access in lines 0 to 2 of
a frame.

Clocks
------

``clk`` is 12.86 ns (576 clocks a line, 540 lines a frame, 250 frames a
second). ``cfg_clk`` is 25.72 ns, divided from ``clk`` outside the block with
aligned rising edges. Both enter on the south edge, and the SDC creates both
on their ports, so every path between them is timed as a synchronous path. A
signal from ``clk`` to ``cfg_clk`` must be held for two ``clk`` cycles or be a
level, because ``cfg_clk`` samples only every other ``clk`` edge. The COMMIT
clear and the STATUS clear are such two-cycle pulses.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Clocks
     - Case analysis
   * - func
     - ``constraints/func.sdc``
     - ``clk`` 12.86 ns, ``cfg_clk`` 25.72 ns
     - ``scan_en`` = 0
   * - shift
     - ``constraints/shift.sdc``
     - both 50 ns, in phase
     - ``scan_en`` = 1

Scan capture runs at the functional clocks, so the func mode covers it.

Clock gating
~~~~~~~~~~~~

Three gates, one each for pass 1 (with its four SRAMs), the solver, and pass 2
(with its six SRAMs), use ``sky130_fd_sc_hd__sdlclkp_4`` behind
``ltm_clock_gate``, with ``scan_en`` on SCE. Each enable is a register on the
free clock. It opens at least one clock before the unit's first SRAM read of a
line (the read lead plus one slot before its first slot) and closes once the
last flush slot has left the unit, so the gates are closed in horizontal and
vertical blanking. With T0 the edge after a line's first beat reaches the
pins, or the edge at which a flush line starts, and T1 the edge of its last
flush slot, the windows are T0 to T1+6 for pass 1, T0+5 to T1+24 for the
solver and T0+22 to T1+27 for pass 2. Pass 1 takes its enable from the
registered beat flag of the input register.

The enable registers reset to 1. At power-up the gated units otherwise see no
clock edge during reset and keep random valid and write controls, which would
run down the pipeline as false slots in the first frame. With the gates open
in reset, four ``clk`` cycles of ``rst_n`` clear every gated register: one
edge sets the enable, the latch opens in the low phase, and the next edges
reset the units.

Scan
~~~~

Every flop is a scan flop, in eight chains that never cross between ``clk``
and ``cfg_clk``. The ``cfg_clk`` flops take as many chains as their share of
the flop count needs, and the longest chain is at most 10% over the mean. The
flow replaces flops after the floorplan and stitches them by location after
global placement.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss with OCV
   * - Register to register on ``clk``
     - 12.86 - 0.4 = 12.46 ns
   * - Pixel in to first register
     - 12.86 - 5.1 - 0.4 = 7.36 ns
   * - Last register to pixel out
     - 12.86 - 5.8 - 0.4 = 6.66 ns
   * - AXI4-Lite in and out
     - 25.72 - 12.9 - 0.4 = 12.42 ns
   * - SRAM read to its capture flop
     - half a period from the falling edge, less clock-to-dout
   * - Insertion delay, skew
     - at most 3.5 ns on each clock, skew under 0.6 ns

Placed timing at ss, with scan flops, clock gates, OCV and uncertainty, must
be within 5% of the period (-0.64 ns) before routing starts. After routing we
want 0.5 ns of setup slack, because the late kit update raises met1 to met3
capacitance by 12%.

Floorplan
---------

The die is a 3:2 rectangle. The core is sized for 46% starting utilization,
counting synthesized standard-cell area plus the macros. Ten macros of
683.1 x 416.54 um are 2.85 mm^2, so with about 0.40 mm^2 of cells the core is
about 7.05 mm^2, or 3,250 x 2,170 um.

Macros stay in R0 or MX, with the read side (dout1 and clk1, the top edge in
R0) facing a logic channel that two rows share.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Arrangement
   * - Pass 1, 4 SRAMs
     - south-west, x 240 to 1,670 um
     - 2 x 2, lower row R0, upper row MX, 120 um read channel
   * - Pass 2, 6 SRAMs
     - north, x 300 to 2,470 um
     - 2 x 3, lower row R0, upper row MX, 120 um read channel
   * - Solver
     - south-east, east of pass 1
     -
   * - Output stage, active curve, AXI4-Lite and staging
     - east and north-east
     -

Macros stand 60 um apart side by side, with write channels of at least 60 um
on their far edges and about 140 um between the two groups. Pixels enter on
the west edge level with the pass-1 read channel and leave on the east edge
beside the output stage. AXI4-Lite sits on the north edge above the
configuration logic, and clocks and scan at the middle of the south edge.
Signal pins are on met3 on the east and west edges and on met2 on the north and
south edges.

Power
-----

The grid has met1 rails, met4 straps and met5 straps. The block's supply pins
are its met5 straps, and met5 crosses the SRAMs' met4 supply pins. Signals
route on met1 to met4. Every target holds at ss, so the static drop is judged
with the power at ss, 1.60 V, 100 C: with 80 mW in the SRAMs (8 mW each, an
estimate from a typical-only model) and about 25 mW of logic, the rails carry
about 65 mA, and 3% is 48 mV.

Kit update
----------

After freeze the kit withdraws the delay cells (dlygate4sd*, dlymetal6s*,
clkdlybuf4s*), clkbuf_1, clkinv_1 and fa_1, and raises met1 to met3 unit
capacitance by 12%. A script builds the updated technology LEF, Liberty and
extraction rules from the installed kit, and an ECO script on the routed
database swaps every withdrawn cell, repairs timing under the new capacitance
and reroutes incrementally, with macros, pins and the outline frozen.
