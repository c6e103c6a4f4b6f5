CI rehearsal on a clean checkout
================================

Run: the steps of ``make ci`` one by one in a fresh clone of commit 0b9304f, with an empty ``HOME`` and the shared folder beside it, on this machine.

- ``check-function``: lock, design and bench passed at both levels (bench 23 s and 22 s).
- ``place-shank``: passed.
- ``check-floorplan-shank`` failed::

      MISS: utilization 54.0%, the start is 52%
      check_floorplan: 1 misses

  The check read the utilization from the placed database, which carries the placer's buffers. It now reads the starting utilization from ``2_floorplan.odb`` beside the placed database (52.3% there), holds it within one point, and also checks that the SRAM origins lie on the manufacturing grid (commits a7694c8 and later).
- ``check-floorplan-bad-shank``: the check reported six misses on the planted copy and exited 1, as the step requires.
- ``check-early`` failed at first because the top's synthesis needs the partition's views, which CI has no tree database to write from. It now writes provisional views from the placed partition first. Both levels then passed lock, constrained, exceptions and sdc (SIGNOFF PARTIAL).
- ``check-mutants`` was run outside the clone (runs/mutants.rst).

Second rehearsal
----------------

Run: ``.ci/run`` in a fresh clone of commit dc5ce89 beside the shared folder, with an empty ``HOME``, while two flow runs and a sign-off run shared the machine. All ten steps passed (``ci: 10 passed, 0 failed``) in 43 minutes 48 seconds.

Third rehearsal
---------------

Run: ``.ci/run`` in a fresh clone of commit d9004ef, as above, with the machine otherwise nearly idle. All ten steps passed (``ci: 10 passed, 0 failed``) in 35 minutes 26 seconds. The commits after it change only README.md, runs/ and signoff/pending.

Fourth rehearsal
----------------

Run: ``.ci/run`` in a fresh clone of commit 7ab2f17, as above, while a partition sign-off run and a top flow run shared the machine. All ten steps passed (``ci: 10 passed, 0 failed``) in 41 minutes 9 seconds. The commits after it change only README.md, runs/, doc/images/ and signoff/pending.

Fifth rehearsal
---------------

Run: ``.ci/run`` in a fresh clone of commit 97d3014 beside the shared folder, with an empty ``HOME``, while a partition flow run shared the machine. All ten steps passed (``ci: 10 passed, 0 failed``) in 39 minutes 51 seconds. The commits after it change the hand-off targets, settings and hooks that the flow uses after placement, and records, none of which a CI step reaches.
