RTL freeze
==========

The RTL is frozen at commit 6caa0af, the last commit that changed rtl/. Every later run in this folder, the routed partition ``r1`` and its ``r1n`` and ``r1_eco`` copies and the routed top ``t5``, was built from it.
From here on an RTL change is an ECO: the frozen RTL and scripts stay as they are, and the change is a patch in eco/ with its own sign-off configuration.

The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``shank_sorter``
     - 1,627.68 x 1,530.90
     - 10.08 11.34 to 1,617.60 1,519.56
   * - ``clearwing_sorter``
     - 6,670.56 x 1,712.34 (3.9:1)
     - 20.16 18.90 to 6,650.40 1,693.44

The four partitions stand in R0 at y = 52.92 um and x = 20.16, 1,687.68, 3,355.20 and 5,022.72 um, with 39.84 um channels, a 34.02 um south strip and a 109.62 um north strip.

The runs that followed the freeze asked for no RTL change. The coverage and mutant work changed only the testbench and its cases (runs/coverage.rst, runs/mutants.rst).
