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

Sixth rehearsal: two groups side by side
----------------------------------------

``make ci`` used to run its steps one after another, each sign-off run at ``-j 8``. It now runs two groups side by side, pinned to the machine's 15 cores:

- The first group holds the 8 threads that the partition's flow is pinned to (``NUM_CORES``). It places the partition, runs the floorplan and utilization checks with their failing inputs, and runs early sign-off of both levels, now also at ``-j 8``. It then gives its threads to the function sign-off of each level at ``-j 3`` and to the short checks (two threads): the four-state simulation, its failing input and the unit benches.
- The second group runs the mutants at ``-j 7``, the top first because it takes longest, then the partition.

The function and mutant runs are now one target a level, so the summary counts 13 steps. ``check-units`` is new. It runs every ``tb/unit/*/run.sh`` and fails when there is none.

Run: ``.ci/run`` under ``nice -n 5`` in a fresh clone of commit 27607c3 with the new ``Makefile`` and ``.ci/run``, with an empty ``HOME`` and an empty build folder. It ended with::

    ci: 12 passed, 1 failed in 34 min 45 s

The one failure is ``check-units``, because the commit has no unit bench yet::

    check-units: FAIL, no unit bench found (tb/unit/*/run.sh)

.. list-table::
   :header-rows: 1

   * - group
     - step
     - threads
     - time
   * - 1
     - ``place-shank``
     - 8
     - 11 min 25 s
   * - 1
     - ``check-floorplan-shank``
     - 1
     - 35 s
   * - 1
     - ``check-floorplan-bad-shank``
     - 1
     - 22 s
   * - 1
     - ``check-utilization-shank``
     - 1
     - 1 s
   * - 1
     - ``check-utilization-shank-bad``
     - 1
     - 2 s
   * - 1
     - ``check-early``
     - 8
     - 4 min 8 s
   * - 1
     - ``check-function-shank``
     - 3
     - 2 min 39 s
   * - 1
     - ``check-function-top``
     - 3
     - 2 min 48 s
   * - 1
     - ``check-four-state``
     - 1
     - 3 s
   * - 1
     - ``check-four-state-bad``
     - 1
     - 4 s
   * - 1
     - ``check-units``
     - 2
     - failed at once
   * - 2
     - ``check-mutants-top``
     - 7
     - 20 min 23 s
   * - 2
     - ``check-mutants-shank``
     - 7
     - 14 min 22 s

The first group was done after 19 min 21 s. The mutants are the critical path at 34 min 45 s. The sign-off runs that overlapped wrote only into their own folders under ``build/signoff-ci``.

The machine was far from idle. Over the run the load average was 21 on 15 cores (38 samples a minute apart, highest 27): an 8-thread and a 4-thread OpenROAD session, a second mutant run of the top at normal priority, Verilator builds and simulations of unit benches, OpenSTA sessions and Python scripts. Our steps ran at a lower priority, so they slowed more than the rest. Global placement took 9 min 12 s, against 5 min 39 s in flow run r4. The top's mutants took 1,220 s at ``-j 7``, against 874 s at ``-j 6`` on commit 6caa0af.

We then copied the five unit benches of the working tree, not yet committed, into the clone and ran ``make check-units`` on its own under the same load. All passed in 4 min 25 s (``counters`` 34 s, ``parameters`` 37 s, ``register_port`` 32 s, ``sample_fifo`` 35 s, ``scheduler_deadline`` 127 s). This fits in the first group, which waits for the mutants anyway.

.. list-table::
   :header-rows: 1

   * - rehearsal
     - steps passed
     - time
     - beside it
   * - fifth
     - 10 of 10
     - 39 min 51 s
     - a partition flow run
   * - sixth
     - 12 of 13
     - 34 min 45 s
     - load average 21 on 15 cores

The 20-minute aim was not reached in this run. The earlier mutant times at ``-j 6`` suggest that the second group would take about 20 minutes on an idle machine, but we have not measured that. The bench counts most, because every mutant runs it again. Sign-off notes at the top that "the runs took 49 s in all; over 40 s makes gatesim and mutants slow".

Seventh and eighth rehearsals
-----------------------------

Run: ``env -i PATH=... HOME=<empty> PDK_ROOT=... FLOW_HOME=... bash .ci/run`` in fresh clones beside the shared folder.

The seventh, on commit 56922fb, ran beside the partition's flow run (8 threads) and the tail of two mutant runs: 12 passed and ``check-floorplan-shank`` failed in 18 min 18 s::

    MISS: starting utilization 56.3%, the target is 52%
    check_floorplan: 1 misses

The floorplan check judged the starting utilization a second time, without the listed-miss row that ``check-utilization-shank`` honours. It now only reports the figure (commit 44f24fa), and the utilization check alone judges it.

The eighth, on commit 56f9c45, ran beside an ECO round of the partition (6 threads) and the top's release sign-off (4 threads), at a load average of about 22 on the 15 cores:

.. code-block:: text

   ci: place-shank passed, 9 min 3 s
   ci: check-early passed, 1 min 57 s
   ci: check-function-top passed, 0 min 56 s
   ci: check-function-shank passed, 0 min 56 s
   ci: check-units passed, 2 min 20 s
   ci: check-mutants-top passed, 13 min 48 s
   ci: check-mutants-shank passed, 6 min 12 s
   ci: 13 passed, 0 failed in 20 min 0 s

The mutants of both levels are the critical path, as before, and the run meets the 20-minute aim under that load.

Ninth rehearsal
---------------

Run: ``.ci/run`` in a fresh clone of commit 8f2fe4b beside the shared folder, with an empty ``HOME``, while the release build's own checks, its hand-off and an ECO sign-off run (4 threads) shared the machine:

.. code-block:: text

   ci: 13 passed, 0 failed in 17 min 46 s

The commits after 8f2fe4b change README.md, doc/ and runs/ text and signoff/pending rows only.

Tenth rehearsal
---------------

Run: ``.ci/run`` in a fresh clone of commit 1235b12, with an empty ``HOME`` and only ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME`` in the environment, on an otherwise idle machine:

.. code-block:: text

   ci: 13 passed, 0 failed in 17 min 4 s

The commits after it change runs/ text only.

Eleventh to thirteenth rehearsals
---------------------------------

Run: ``.ci/run`` in fresh clones with an empty ``HOME`` and only ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME`` in the environment, each beside a release build of eight threads.
The eleventh, on commit 03df6cc, ended ``ci: 13 passed, 0 failed in 18 min 32 s``.
The twelfth, on commit 0578166, is the first with the step table's listed misses counted apart:

.. code-block:: text

     check-utilization-shank        listed miss   0 min  0 s
     check-mutants-top              passed       12 min  5 s
   ci: 12 passed, 1 listed misses (signoff/pending), 0 failed in 18 min 30 s

Function sign-off coverage in the twelfth: partition lines 98.5% (1,274 of 1,293) and branches 98.6% (570 of 578), top lines 98.8% (1,518 of 1,537) and branches 98.9% (696 of 704).

The thirteenth, on commit 979f2ca, beside the trial top's sign-off, ended ``ci: 12 passed, 1 listed misses (signoff/pending), 0 failed in 18 min 2 s``; the commits after it change runs/ text and the closing record only.

The fourteenth, on commit 259ec67 (release 1.1's documents, the bench with its power-on reset), with the machine otherwise idle, ended ``ci: 12 passed, 1 listed misses (signoff/pending), 0 failed in 17 min 26 s`` (check-mutants-top 11 min 6 s, check-mutants-shank 6 min 20 s).
Its function sign-off coverage equals the twelfth's: partition lines 98.5% (1,274 of 1,293) and branches 98.6% (570 of 578), top lines 98.8% (1,518 of 1,537) and branches 98.9% (696 of 704).

The fifteenth, on commit a4a0ce6 (the area recovery of release 1.2), beside the first whole build of it, ended ``ci: 12 passed, 0 listed misses (signoff/pending), 1 failed in 18 min 33 s``: check-mutants-top caught 25 of 30 (83.3%, bar 85%), with the new survivor 22 in template 31's gate enable. The row ``clearwing_sorter:mutants:all`` in signoff/pending lists it since.
The sixteenth, on commit 399fd5c, with a cts trial of 4 threads beside it, ended ``ci: 13 passed, 0 listed misses (signoff/pending), 0 failed in 18 min 30 s`` (check-mutants-top 10 min 40 s with the listed item open, check-mutants-shank 7 min 50 s). check-utilization-shank passed on CI's own floorplan at 52.38% (36,977 cells, 620,008 um2).
Its function sign-off coverage: partition lines 98.6% and branches 98.7%, top lines 98.8% and branches 98.9%; mutants: partition 86.7% / 75%, top 83.3% (listed) / 90%.

The seventeenth, on commit 52872be (the release 1.2 record, with ``make ci`` counting a step whose log says ``SIGNOFF OPEN`` as a listed miss), with the machine otherwise idle, ended ``ci: 13 passed, 0 listed misses (signoff/pending), 0 failed in 18 min 35 s`` (check-mutants-top 11 min 16 s, check-mutants-shank 7 min 19 s). check-mutants-top still counted as passed: under ``--only`` its verdict line reads ``SIGNOFF PARTIAL clearwing_sorter (not signed off): 0 passed; open: mutants``, not OPEN. Commit b43961b then counts a PARTIAL line with ``; open: `` as a listed miss too; the pattern was run on that log (listed), on the release build's signoff-top log (listed), and on the partition's passing sign-off and the top's function run (not listed), and a ``make ci`` of the two four-state steps ran the changed recipe to its summary line.
The eighteenth, on commit 1e948db (after b43961b, with the clock share trials beside it for its first minutes), ended ``ci: 12 passed, 1 listed misses (signoff/pending), 0 failed in 20 min 26 s``, with ``check-mutants-top listed miss 12 min 18 s`` and check-mutants-shank 8 min 8 s. The commits after it change the clock balance hook behind a variable that is off by default, which CI does not reach (it stops at global placement), and runs/ text.

The nineteenth, on commit 225aad4 (the release 1.3 bench: eight runs in sign-off's bench and the long regression in ``make ci``), beside the first 40 minutes of the release build, ended ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 22 min 59 s``. check-regression was the listed miss (``long_round_limit``, row ``s2-round-limit``) in 1 min 38 s, check-mutants-top passed in 13 min 30 s and check-mutants-shank in 9 min 29 s.
Function sign-off: partition lines 98.7% and branches 99.2%, top lines 98.9% and branches 99.3%, with 31.4 and 29.3 s of RTL simulation for the eight runs; mutants: partition 90% / 75%, top 86.7% / 95%.

The twenty-second, on commit 0498a52 (release 1.5's RTL repairs, testbench and unit benches), beside two route trials of 8 threads each, ended ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 38 min 4 s``. check-regression was the listed miss (``long_round_limit``) in 2 min 39 s, check-mutants-top passed in 20 min 3 s and check-mutants-shank in 18 min 1 s, both slowed by the trials.
Function sign-off: partition lines 98.6% and branches 99.0%, top lines 98.8% and branches 99.2%; mutants: partition 93.3% / 75%, top 90% / 95% (runs/mutants.rst, Release 1.5 draws).

The twenty-third, on commit 909f909 (the release 1.5 build's commit 9ba747b with the partition's record figures in runs/signoff.csv), beside the partition's ``--release`` run, the top's flat timing check and ``make handoff``, ended ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 33 min 39 s``, with check-mutants-top 20 min 35 s and check-mutants-shank 13 min 4 s. The commits after it change runs/signoff.csv, the integration tables' generator, documents, pictures and signoff/pending, none of which a CI step reads but signoff/pending, whose rows the listed misses name.

The twenty-fourth, on commit 22c9d99 (main after release 1.5's record and the hash that names it), with the machine otherwise idle, ended ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 25 min 48 s``, with check-mutants-top 14 min 33 s and check-mutants-shank 11 min 15 s. The commit after it adds this paragraph only.

The twenty-fifth, on commit 78f54a6 (release 1.6: the mended RTL, the case reset_in_ack_crossing, the top's flat-reference hold repair and the release record), beside the top's ``--release`` run, ended ``ci: 14 passed, 1 listed misses (signoff/pending), 0 failed in 26 min 45 s``, with check-mutants-top 15 min 11 s and check-mutants-shank 11 min 34 s. The commits after it change the release record, the README and this paragraph only.
