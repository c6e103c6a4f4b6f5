Event port minimum delays
=========================

The limits now allow the event ports' minimum delays down to 0 ns and below, so the SDC models the packetizer as it is: a register on the same ``clk_core`` root, up to 0.6 ns either side of ours (specification, Event port timing).
The minimum output delay on ``evt_valid`` and ``evt_data`` is now -0.70 ns and the minimum input delay on ``evt_ready`` -0.48 ns, where both were 3.8 ns before.

We read the top ``t10``, built and signed off under the old minimums, with the new SDC of each mode (written by ``make handoff`` into build/handoff-trial, OpenSTA with sign-off's netlist and SPEF).
Setup is unchanged. Hold at the event ports is not met:

.. list-table::
   :header-rows: 1

   * - path
     - hold, slow corner (ns)
     - hold, fast corner (ns)
   * - event outputs (``evt_valid``, ``evt_data``)
     - -0.218
     - -0.538
   * - ``evt_ready`` to its capture registers
     - -0.272
     - -0.535

With a 3.8 ns minimum the output registers' launch was checked against a capture edge 3.8 ns earlier, so no delay was ever needed; now the flow's hold repair has to add about 0.6 ns at the fast corner on each of the 34 ports, which the slow corner's 4.4 ns output budget can carry.
``t10`` is therefore no longer signed off under the present limits. The next top build repairs these paths in its own flow, since the flow reads the same SDC; until then the top's row stays as it is and this record stands for the difference.
