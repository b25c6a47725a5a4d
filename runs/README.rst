Runs
====

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - First full synthesis and placement (``2468464``)
     - detailed placement
     - +41.9 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 13,434 (63%)
   * - First route (``7435580``)
     - GDS
     - +11.5 (flow, extracted)
     - 0
     - +5.4
     - 0
     - 0
     - 13,659 (64%)
   * - Port buffers, L-shaped bands (``0fad1d8``)
     - GDS, sign-off
     - +15.3 (sign-off)
     - 0
     - +9.1
     - 0
     - 0
     - 9,026 cells + 4,588 macros
   * - Scan enable names, macro power (``e6e4f9e``)
     - GDS, SIGNOFF PASS
     - +15.3 (sign-off)
     - 0
     - +9.1
     - 0
     - 0
     - 9,026 cells + 4,588 macros

Records of the runs that decided something are in ``runs/*.rst``.
