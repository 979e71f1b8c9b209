RTL freeze
==========

The RTL is frozen as of the first full pass (``full-2`` and ``full-3``). The
files under ``rtl/`` and ``design.json`` last changed in commit ``bbe0f8a``;
the pass called for no RTL change, since its misses are physical (cell
spacing, slew, one input path, leaf clock slew at tt) and are listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - RTL commit
     - ``bbe0f8a``
     - 
   * - Synthesized cells
     - 39,527 (sign-off ``size``); 37,569 logic cells, 6,906 registers
     - ``full-2``
   * - Die
     - 3,283.23 x 2,188.82 um
     - ``full-2``
   * - Core
     - 3,223.22 x 2,148.80 um at (29.90, 19.04)
     - ``full-2``
   * - Utilization
     - 46.0% at the floorplan, 49.5% final (cells, diodes, taps and macros)
     - ``full-2``
   * - Worst setup, func
     - ss -0.130 ns, tt +3.574 ns, ff +4.879 ns
     - ``full-2``
   * - Worst hold, func
     - ss +0.303 ns, tt +0.098 ns, ff +0.029 ns
     - ``full-2``
   * - Worst setup and hold, shift
     - setup ss +17.050 ns; hold ss +0.303 ns, ff +0.029 ns
     - ``full-2``

Slacks are sign-off's, on its own extraction, with 5% OCV at ss and the SDC's
uncertainty; paths through the SRAMs rest on their typical-only model and are
estimates.

From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and in a record under ``runs/``.
