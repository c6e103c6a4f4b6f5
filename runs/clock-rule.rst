Clock routing rule
==================

The requirements ask for every non-leaf clock net on Metal4 and Metal5 at double width and spacing, with lower layers only at pin access (specification, Clock routing).
The detailed router takes the global route's layer assignment only as a cost, and in run ``r4`` it joined nearby tree cells on Metal3: 626 shapes on 148 of 229 nets under the earlier 2 um reach, 770 on 159 nets under the point-wise 1.5 um reach of the specification.

Attempt 1: clock nets routed first
----------------------------------

Commit 10961a2 added a step before detailed routing at both levels (flow/common/clock_first.tcl of that commit, set as ``PRE_DETAIL_ROUTE_TCL``):

- every other signal net was taken off its pins with its guides, and Metal1 to Metal3 were blocked over the block except windows of 1.2 um around the pins of the non-leaf clock nets;
- the router connected the clock nets alone;
- the clock wires were marked FIXED and lost their guides, and the router was started again on all other nets around them.

Trials before the commit, on ``r5``'s global route, had measured the clock pass alone: 2.5 to 4 minutes, Metal1 0, Metal2 120 to 195 um, Metal3 460 to 610 um of clock wire against 41.3 mm on Metal4 and 46 mm on Metal5, and 37 of 268 nets still below Metal4 away from their pins, where no free Metal4 track for a double-width wire lay within a window and the router ran the stub out on Metal3 through the blockage.
Routing those nets again alone, with only their own windows open, gave the same stubs.

The first full build of the partition with the step (``make build-shank`` from a clean checkout of c75588c, variant ``base``, 8 threads) gave in its detailed-route log:

.. code-block:: text

   [INFO FLW-0994] clock_first: 60 of 479 clock nets below Metal4 away from their pins
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:08, memory = 3003.40 (MB).

The first iteration of the main route then stood at 10% for 28 more minutes at about 780% CPU, and we stopped it.
The same global route without the step reached the end of that iteration in about four minutes (15,977 markers, as usual for the first iteration).
The fixed clock wires take tracks next to the pins of nearby cells, and the router's search around them did not finish.
The step was taken out of the flow in the next commit, and the rule stays a listed miss at both levels (signoff/pending, ``clock-rule-shank`` and ``clock-rule-top``), with the figures of the runs of record.

Not tried: a clock pass whose wires are kept as ordinary routed wires with guides confined to Metal4 and Metal5, and a pass that reroutes the strays with wider windows; either needs the router to keep the clock wires in its own later iterations, which it did not do for guides alone in ``r4``.
