Runs
====

Every run below was made with ``make`` from this repository at 8 threads.
Timing is at SS (0.63 V, 100 C) with the flow's constraints, 5% derates and
35 ps setup uncertainty, with ideal clocks before the clock tree. Overflow is
from a trial global route of the placed design with congestion allowed.
Cells are standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Synth cells
     - Placed cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - place-1
     - first full RTL
     - placed
     - 103,648
     - n/a
     - 15,100 (synth)
     - +5.1
     - 0
     - +6.1 (ideal)
     - not run
     - not run
   * - place-2
     - 4b89607
     - placed
     - 86,004
     - 87,052
     - 12,283
     - +11.1
     - 0
     - +6.1 (ideal)
     - not run
     - not run
   * - place-3
     - register side mid-rework
     - placed
     - 85,321
     - 88,340
     - 12,439
     - -65.5
     - -6,443
     - +1.6 (ideal)
     - 12,820
     - not run
   * - place-4
     - f87962f with the register side rework in progress
     - placed
     - 76,156
     - 76,919
     - 11,646
     - +20.3
     - 0
     - +6.3 (ideal)
     - 26
     - not run

Records
-------

* ``size.rst``: the cell count against the plan, and the mux rewrites that
  cut it (place-1 to place-4).
* ``place.rst``: the placed design, worst paths and congestion (place-3 and
  place-4).
