Runs
====

One row per run that decided something. Timing is at SS with the flow's own estimate (ideal
clocks before the tree); hold is the worst hold slack of the same report. Area is standard-cell
area over the core, as utilization. Each record holds the report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - keymatch_way
     - synthesis
     - -234.7
     - -13,482
     - --
     - --
     - --
     - 9,622 cells
     - `way_input_registers.rst`_
   * - 2
     - keymatch_way
     - detailed placement
     - +33.3
     - 0
     - +18.1
     - --
     - --
     - 57.7%
     - `way_channels.rst`_
   * - 3
     - keymatch_way
     - detailed placement
     - +32.7
     - 0
     - +17.7
     - --
     - --
     - 61.7%
     - `way_channels.rst`_
   * - 4
     - keymatch
     - detailed placement
     - -143.6
     - -12,829
     - +27
     - 582 edges (trial route)
     - --
     - 25,830 cells
     - `top_first_placement.rst`_
   * - 5
     - keymatch
     - detailed placement
     - +16.1
     - 0
     - +34.8
     - --
     - --
     - 75.7%
     - `top_first_placement.rst`_
   * - 6
     - keymatch_way
     - sign-off
     - +24.4
     - 0
     - +7.6
     - 0
     - 0
     - 63.1%
     - `way_signoff.rst`_
   * - 7
     - keymatch
     - sign-off (layout, timing, decks; logic)
     - +6.7
     - 0
     - +6.7
     - 0
     - 0
     - 31,436 cells
     - `top_signoff.rst`_
   * - 8
     - keymatch
     - sign-off (layout, timing, decks, ir) after the grid change
     - +5.4
     - 0
     - +4.4
     - 162 edges over derated capacity
     - 0
     - 37,517 instances
     - `top_signoff.rst`_
   * - 9
     - keymatch
     - whole sign-off run, SIGNOFF PASS
     - +5.4
     - 0
     - +4.4
     - 162 edges over derated capacity
     - 0
     - 37,517 instances
     - `top_signoff.rst`_
   * - 10
     - keymatch
     - whole sign-off run again, with the new testbench checks (partition run again too), SIGNOFF PASS
     - +5.4
     - 0
     - +4.4
     - 162 edges over derated capacity
     - 0
     - 37,517 instances
     - `top_signoff.rst`_

.. _way_input_registers.rst: way_input_registers.rst
.. _way_channels.rst: way_channels.rst
.. _top_first_placement.rst: top_first_placement.rst
.. _way_signoff.rst: way_signoff.rst
.. _top_signoff.rst: top_signoff.rst
