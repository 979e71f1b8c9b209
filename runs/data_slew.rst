Data slew at ss
===============

Sign-off of ``full-2`` (route-4 databases, commit ``c70a17b``) found 1,555
pins over the SDC's 0.75 ns transition at ss and 26 at tt:

::

   slew/func/ss_100C_1v60  1555 pins over; worst _51576_/B1 1.433 ns (at most 0.75), ANTENNA_3514/DIODE 1.433 ns (at most 0.75)

Cause
-----

The 1,555 pins lie on 200 nets. Each net was read twice, on sign-off's ss
extraction of the final database and on the route stage's own global-route
estimate of the database that went into detailed routing, which already
held the diodes of the first antenna repair.

- Diodes: 65 of the 200 nets carry diodes, 324 in all, and only two nets
  gained a diode after global route. The diodes are 0.7% of these nets'
  capacitance on average and 4.7% at most. They are not the cause.
- The estimate: extracted wire capacitance was 13% over the global-route
  estimate on the median net and 30% over it at the 90th percentile, and
  extracted slew 13% over estimated slew on the median net. Repair ran with
  no slew margin, so every net that it left just under 0.75 ns went over.
- Repair order: 51 of the 200 nets were already over 0.75 ns at the route
  stage's own estimate. Electrical repair had cleared all 573 slew
  violations at global route, and setup repair then removed 13 of its
  buffers, cloned gates and resized others, and no electrical repair
  followed. Most of these nets are fanout-20 buffer nets of up to 0.4 pF
  (``net5436``, a buf_6 at 1.433 ns).

Detours as such could not be told apart from the estimate, since the
global-route guides already follow the detours round the SRAMs.

Fix
---

The route stage now repairs twice before detailed routing, each time
electrical repair, setup repair that keeps the electrical repair's buffers,
hold repair, and electrical repair again. The second round runs with the
diodes in place, and an antenna repair follows it for the nets that it made.
Electrical repair at global route aims 25% under the slew limit, which covers
the estimate's gap on nine nets in ten, and cuts nets longer than 1,000 um
with repeaters, which spares the long strings of diodes on them.
