Runs
====

Every run that decided something, newest last. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and ideal
clocks, since no clock tree is built yet. Hold, overflow and DRC need the
clock tree and routing, which no run has reached. Runs marked "snapshot" used
RTL between commits and are kept for the decision they supported.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - placed cells
     - core (um2)
     - record
   * - ``synth-lockstep-fft``
     - snapshot
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 61,944 synthesized
     - 
     - :doc:`first_synthesis`
   * - ``placed-14-lanes``
     - snapshot
     - detailed placement
     - 
     - 
     - not timed
     - not routed
     - not routed
     - 50,077
     - 
     - :doc:`first_synthesis`
   * - ``placed-15-lanes``
     - snapshot
     - detailed placement
     - 
     - 
     - not timed
     - not routed
     - not routed
     - 51,056
     - 
     - :doc:`first_synthesis`
   * - ``placed-16-lanes-trial``
     - snapshot
     - detailed placement
     - +50.3
     - 0
     - not timed
     - not routed
     - not routed
     - 50,067
     - 40,095
     - :doc:`first_synthesis`
   * - ``placed-16-lanes``
     - 538364b
     - detailed placement
     - +5.5
     - 0
     - not timed
     - not routed
     - not routed
     - 50,150
     - 39,995
     - :doc:`first_placement`
