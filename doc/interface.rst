Birdwing-LTM interface
======================

Birdwing-LTM takes 20-bit linear pixels on an AXI4-Stream port without
TREADY, one per ``clk`` cycle, and sends 12-bit display pixels on a second
AXI4-Stream port six lines and 45 clocks later. Software sets the tone curve,
the filter strength and the frame size through a 32-bit AXI4-Lite slave on
``cfg_clk``. This document gives everything that can be seen at the ports and
in the registers. The arithmetic that turns an input frame into an output frame
is defined in the plan (section "Arithmetic"), and ``model/ltm_model.py`` is
its executable form.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output comes
from a register on that clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 77.76 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 38.88 MHz, divided from ``clk`` outside the block
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 20
     - ``clk``
     - Linear pixel, 0 to 1,048,575
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Pixel present
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - Start of frame, on the first pixel of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - End of line, on the last pixel of each line
   * - ``m_axis_tdata``
     - out
     - 12
     - ``clk``
     - Display pixel, 0 to 4,095
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Pixel present
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - Start of frame, with output pixel (0, 0)
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - End of line, with the last pixel of each output line
   * - ``s_axil_awaddr``
     - in
     - 10
     - ``cfg_clk``
     - Write byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 10
     - ``cfg_clk``
     - Read byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - Read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - Read response handshake
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs

Clocks and resets
-----------------

``cfg_clk`` has exactly twice the period of ``clk``, and each of its rising
edges falls on a rising edge of ``clk``. Both clocks come from one generator,
so every path between them is synchronous and the block has no synchronizer.

Both resets are synchronous to their own clock and act on the rising edges at
which they are sampled low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Pixel path, slot generator, frame and line counters, STATUS flags and
       frame count, output stream
     - Active parameter set, staging registers, COMMIT, SRAM contents (not
       read before row 0 of the next frame rewrites them)
   * - ``cfg_rst_n`` alone
     - 2 ``cfg_clk`` cycles (4 ``clk`` cycles)
     - AXI4-Lite slave, staging registers to their reset values, COMMIT
     - Active parameter set, everything on ``clk``
   * - Both together
     - 4 ``clk`` cycles and 2 ``cfg_clk`` cycles, both low on one
       ``cfg_clk`` edge
     - All of the above, and the active parameter set to the reset values
     -

The active parameter set takes its reset values only when both resets are low
together, which is required at power-up. Both resets count as together when
both are sampled low on one ``cfg_clk`` edge. A core reset alone keeps the last
committed set, so a half-written staging set never becomes active through a
reset. The minimum lengths cover the clock-gate enable registers (which reset
to open, so that the gated units see reset edges), the gate latches, and the
two-cycle COMMIT clear from ``clk`` to ``cfg_clk``.

While ``rst_n`` is low the block ignores ``s_axis_tvalid`` and holds
``m_axis_tvalid`` low. While ``cfg_rst_n`` is low it holds ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid``
low, so no transfer is accepted. A transfer in progress when a reset is
asserted is lost: its response is not sent. The first cycle after either reset
ends accepts transfers normally. After ``rst_n`` the block waits for a pixel
with ``s_axis_tuser``. Pixels before it are dropped and set FRAME_ERROR. That
first start of frame sets no FRAME_ERROR.

Pixel input
-----------

A frame is HEIGHT lines of WIDTH pixels, taken from the active GEOMETRY. The
block works in slots, one a clock. Each line takes WIDTH pixel slots and then
six flush slots, in which the filter sees zeros outside the image, so the
horizontal blanking must be at least six clocks. After the last line of a
frame the block makes six flush lines by itself, each starting one line period
after the previous one. The line period is the time between the starts of the
last two input lines of the frame, saturated at 4,095 clocks. The sensor gives
576-clock lines (512 pixels and 64 of blanking) and 540-line frames (512 lines
and 28 of blanking).

The slot generator is idle or busy. It is busy through the WIDTH + 6 slots of
each line, input or flush. A pixel beat is a cycle with ``s_axis_tvalid`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - Generator
     - Outcome
   * - ``tuser`` high
     - idle
     - Starts line 0 of a new frame, copies the staging set first if COMMIT
       is set, and counts a frame. Sets FRAME_ERROR if the previous frame had
       not yet started all of its HEIGHT lines and six flush lines, whose
       remaining lines are then not made. The new frame is exact.
   * - ``tuser`` low
     - idle
     - Starts the next line, if the frame has started fewer than HEIGHT
       lines. Otherwise the beat is dropped and sets FRAME_ERROR.
   * - any
     - busy in a pixel slot
     - The pixel of that slot. ``tuser`` here is ignored and sets
       FRAME_ERROR. ``tlast`` anywhere but the last pixel slot sets
       LINE_ERROR.
   * - any
     - busy in a flush slot or a flush line
     - Dropped, sets BLANK_ERROR.

A pixel slot without a beat takes the pixel as 0 and sets LINE_ERROR, and so
does a last pixel slot whose beat lacks ``tlast``. ``tlast`` on the first beat
of a line also sets LINE_ERROR. FRAME_COUNT counts every start of frame, one
that sets FRAME_ERROR too. A flush line due on the edge of a dropped beat still
starts, and a beat with ``tuser`` on the edge at which a flush line is due
starts the new frame instead. A line starts only on a beat
and always runs its full WIDTH + 6 slots. Each flag is set, and FRAME_COUNT
counts, on the ``clk`` edge after the one that samples its beat (for a pixel
slot without a beat, that slot's edge). After any error flag is set, the
output values are unspecified until the next start of frame, while the output
timing rules below still hold. That frame is exact, also when its own start
sets FRAME_ERROR.

Pixel output
------------

Output pixel (r, c) of a frame, for r from 0 to HEIGHT-1 and c from 0 to
WIDTH-1, leaves in slot c + 6 of line r + 6 of that frame (input or flush),
delayed by the 39-clock pipeline. In other words it leaves exactly 45 + c clocks after
line r + 6 started. With the sensor's periodic 576-clock lines, each output
pixel leaves 6 x 576 + 45 = 3,501 clocks after its input pixel.
``m_axis_tvalid`` is high for exactly those WIDTH x HEIGHT cycles of the frame,
``m_axis_tuser`` is high with pixel (0, 0) only, and ``m_axis_tlast`` with
pixel (r, WIDTH-1) of each line. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0 whenever ``m_axis_tvalid`` is low. An output line is WIDTH consecutive cycles.

A new frame may start once the previous one has started its six flush lines.
Pixels of the previous frame still in the pipeline keep its geometry and
timing. From the sixth clock after the copy edge they use the new curve and
DETAIL_GAIN, and before it either. The sensor's 28 lines of vertical blanking leave far
more than that.

Registers
---------

Byte addresses are 10 bits and every register is a 32-bit word. Bits not
listed read 0 and ignore writes. Reads of GEOMETRY, EPSILON, DETAIL_GAIN and
CURVE return the staging value, not the active one.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4C54, [15:8] revision 0x01, [7:0] SEGMENTS
     - 0x4C540140 at SEGMENTS = 64
   * - 0x004
     - CONTROL
     - W1S
     - [0] COMMIT: set by writing 1, cleared by the block after the copy.
       Writing 0 has no effect.
     - 0
   * - 0x008
     - STATUS
     - W1C, RO
     - [0] LINE_ERROR, [1] BLANK_ERROR, [2] FRAME_ERROR (sticky, write 1 to
       clear), [15:8] FRAME_COUNT (frames started, wraps at 256, read only)
     - 0
   * - 0x00C
     - GEOMETRY
     - RW
     - [9:0] WIDTH, [25:16] HEIGHT, each 16 to 512
     - 512, 512
   * - 0x010
     - EPSILON
     - RW
     - [19:0] eps, in units of L squared
     - 2,560
   * - 0x014
     - DETAIL_GAIN
     - RW
     - [7:0] gain, unsigned with 4 fraction bits (16 is 1.0)
     - 16
   * - 0x100 + 4k
     - CURVE[k]
     - RW
     - [11:0] display code of knot k, k = 0 to SEGMENTS
     - min(k x 4096 / SEGMENTS, 4095)

Writes honor ``s_axil_wstrb`` byte by byte. STATUS counts a strobed 1 as a
clear. A GEOMETRY write whose resulting WIDTH or HEIGHT lies outside 16 to 512
is refused.

Transfers
---------

Every output of the slave comes from a register, because the port budgets
leave no time for a combinational path from valid to ready. When the slave
sees ``s_axil_awvalid`` and ``s_axil_wvalid`` both high and no write response
pending, it raises ``s_axil_awready`` and ``s_axil_wready`` together on the
next edge for one cycle. The write takes effect on the edge that ends that
cycle (the handshake edge), and ``s_axil_bvalid`` rises on it and stays high
until ``s_axil_bready``. The address and data may arrive in different cycles,
and each must stay valid until its ready. Reads work alike: ``s_axil_arready``
rises one cycle after ``s_axil_arvalid`` with no read response pending, the
data is taken on the handshake edge, and ``s_axil_rvalid`` follows with it
until ``s_axil_rready``. A response counts as pending up to and including the
edge at which it is taken.

The response is SLVERR, with no effect and read data 0, for:

- an address with bits [1:0] not zero,
- an address that names no register,
- a write to ID,
- a write to GEOMETRY, EPSILON, DETAIL_GAIN or CURVE while COMMIT is set,
- a GEOMETRY write out of range.

Otherwise it is OKAY.

Commit
------

Software writes the staging registers and then sets COMMIT. At the next start
of frame the block copies the whole staging set into the active set on the
edge after the frame's first beat (the copy edge), so the frame uses it from
its first pixel, and then clears COMMIT. The block clears COMMIT on the first
``cfg_clk`` edge after the copy edge. While COMMIT is set,
staging writes are refused, so a frame never mixes two sets. Software polls
CONTROL until COMMIT reads 0 before it writes the next set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write to one address accepted on the same edge
     - The read returns the value from before the write.
   * - A write setting COMMIT on the edge at which the block clears it
     - The set wins. COMMIT stays 1 and the next start of frame copies again.
   * - A staging write on the edge at which COMMIT becomes 0
     - The write sees COMMIT as it was before the edge, so it is refused if
       COMMIT was 1.
   * - STATUS W1C on the clock edge at which the block sets that flag
     - The clear acts once, on the second ``clk`` edge after the handshake
       edge. A flag set on the handshake edge is cleared with the others, and
       one set on the edge of the clear stays 1. Software writes 1 only to
       flags that it has read as 1, so a flag that software has not seen set
       is never cleared. A clear accepted before ``cfg_rst_n`` is asserted
       still acts.
   * - A core reset during the two-cycle COMMIT clear
     - The clear may be cut. COMMIT then stays 1, and the next start of frame
       copies the same staging set again.
   * - A start of frame while COMMIT is set, with ``cfg_rst_n`` low
     - The copy takes COMMIT as it reads on the edge after the frame's first
       beat. COMMIT reads 0 from the first ``cfg_clk`` edge of the reset, so a
       frame whose first beat comes on that edge or later copies nothing, and
       one whose first beat comes earlier copies the staging set.
   * - ``rst_n`` alone while COMMIT is set
     - COMMIT stays set and the first start of frame after the reset copies.
   * - ``rst_n`` alone in mid-frame
     - The frame is lost, the output stops at once, and the active set stays.
       The next frame after the reset is exact.
   * - ``cfg_rst_n`` alone in mid-frame
     - The pixel stream is not disturbed. Staging returns to reset values,
       while the active set stays until the next commit.
   * - A start of frame before the previous frame has started all its input
       and flush lines
     - FRAME_ERROR. The previous frame's remaining lines are not made and its
       last output lines are not sent. The new frame is exact.
   * - A beat during a line's flush slots (horizontal blanking under six
       clocks)
     - Dropped, BLANK_ERROR.
   * - A line shorter or longer than WIDTH
     - LINE_ERROR. A longer line's extra beats fall into the flush slots
       (BLANK_ERROR) or start a new line.
