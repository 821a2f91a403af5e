Runs
====

Every run that decided something, newest last. Setup slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold
slacks at the fast corner (FF) with 8 ps hold uncertainty. Placed runs have
ideal clocks. Runs with a clock tree give the figures of their last stage:
wires estimated from the placement at the tree, and extracted wires once
routed. The DRC count is the router's own. Runs marked "snapshot" used RTL
between commits and are kept for the decision they supported.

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
   * - ``cts-16-lanes-trial``
     - 538364b
     - clock tree
     - +34.1
     - 0
     - +10.0 at FF, 11,058 hold cells
     - not routed
     - not routed
     - about 62,500
     - 39,995
     - :doc:`clock_tree`
   * - ``routed-16-lanes``
     - 538364b
     - detailed routing and GDS
     - +44.3
     - 0
     - +5.1 at FF, 4,776 hold cells
     - 0
     - 0
     - 56,269
     - 39,995
     - :doc:`routing`
   * - ``routed-16-lanes-scanfix``
     - 538364b (layout e8988e1)
     - detailed routing and GDS
     - +31.7
     - 0
     - +5.0 at FF
     - 0
     - 0
     - not counted
     - 39,995
     - :doc:`signoff`
   * - ``routed-resetfix``
     - b81480f
     - detailed routing and GDS
     - +41.0
     - 0
     - +5.0 at FF
     - 0
     - 0
     - not counted
     - 40,104
     - :doc:`review_cases`
   * - ``routed-slvt-tree``
     - b81480f (layout 67db3ee)
     - detailed routing, GDS and sign-off up to lvs (stopped)
     - +34.0 (+42.2 at sign-off)
     - 0
     - +5.1 at FF (+2.7 at sign-off)
     - 0
     - 0
     - 55,524 (50,339 placed)
     - 40,104
     - :doc:`signoff`
   * - ``routed-hold10``
     - b81480f (layout of the hold-margin commit)
     - detailed routing, GDS and whole sign-off
     - +34.3
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 58,851 (50,339 placed)
     - 40,104
     - :doc:`signoff`
   * - ``eco-hold10``
     - b81480f (layout of the ECO change)
     - timing ECO on the layout of ``routed-hold10``, nothing to repair
     - +40.7 (+41.9 at sign-off)
     - 0
     - +8.3 at FF, no cells added (+8.3 at sign-off)
     - 0
     - 0
     - 58,851 (50,339 placed)
     - 40,104
     - :doc:`eco`
   * - ``routed-hold0``
     - b81480f (layout of the ECO change)
     - detailed routing, hold margin 0 ps
     - +33.6
     - 0
     - +0.2 at FF, 2,253 hold cells (-1.7 at sign-off)
     - 0
     - 0
     - 53,389 (50,339 placed)
     - 40,104
     - :doc:`eco`
   * - ``eco-hold0``
     - b81480f (layout of the ECO change)
     - timing ECO, GDS and sign-off slack, electrical, parasitics
     - +40.2 (+41.6 at sign-off)
     - 0
     - +1.1 at FF, 2,413 hold cells (+0.9 at sign-off)
     - 0
     - 0
     - 53,549 (50,339 placed)
     - 40,104
     - :doc:`eco`
   * - ``eco-hold3``
     - 3c0c5aa (layout of commit aec9ae3)
     - stages' hold repair at 3 ps, timing ECO, GDS and whole sign-off from
       a clean checkout
     - +36.1 in the ECO (+36.7 at sign-off)
     - 0
     - +1.6 at FF, 2,704 hold cells (+1.6 at sign-off)
     - 0
     - 0
     - 53,341 (49,744 placed)
     - 40,104
     - :doc:`signoff`, :doc:`eco`, :doc:`closure`
   * - ``eco-1.1``
     - 1.1 (``eco/over_count.patch``)
     - the 1.0 layout of ``eco-hold3`` rebuilt, 230 cells added by the edit,
       repair on sign-off's parasitics, GDS and whole sign-off from a clean
       checkout
     - +36.1 in the repair (+36.7 at sign-off, new paths +133.0)
     - 0
     - +1.6 at FF, 1 hold cell added (+1.6 at sign-off, new paths +5.3)
     - 0
     - 0
     - 53,572 (231 added to 1.0's 53,341)
     - 40,104
     - :doc:`eco_1_1`, :doc:`signoff`, :doc:`closure`
   * - ``macro-gates-slvt``
     - 47aa585 (macro clock gates)
     - SLVT tree, macro gates hung straight on the tree, timing ECO, GDS and
       sign-off timing
     - +43.2 in the ECO (+47.1 at sign-off)
     - 0
     - +1.9 at FF, 2,380 hold cells at the tree (+1.8 at sign-off)
     - 0
     - 0
     - 50,256 placed
     - 40,104
     - :doc:`power_1_2`
   * - ``macro-gates-lvt-trunk``
     - 47aa585 (macro clock gates)
     - LVT tree with SLVT trunk, macro gates through tap buffers, timing ECO
       with power recovery, GDS and sign-off timing, power and layout
     - +40.0 in the ECO (+39.2 at sign-off)
     - 0
     - +1.1 at FF, 4,272 hold cells (+1.1 at sign-off)
     - 0
     - 0
     - 55,969 (50,256 placed)
     - 40,104
     - :doc:`power_1_2`
   * - ``idle-gates-moved-pins``
     - f00e939 (macro gates and idle gating), flow of abff5b9
     - timing ECO with recovery, GDS, sign-off timing and power; pins moved
       by the pin placer
     - +40.0 in the ECO (+39.0 at sign-off)
     - 0
     - +1.2 at FF (+1.3 at sign-off)
     - 0
     - 0
     - 55,731
     - 40,104
     - :doc:`power_1_2`
   * - ``frozen-pins``
     - 291a69e (pins of 1.1)
     - timing ECO with recovery, GDS, sign-off frozen, timing and power;
       ``port_buffers`` failed on ``scan_in[0]``
     - +46.6 in the ECO (+39.3 at sign-off)
     - 0
     - +1.0 at FF (+1.5 at sign-off)
     - 0
     - 0
     - 55,455
     - 40,104
     - :doc:`power_1_2`
   * - ``rel-1.2``
     - 6e87c6b (release 1.2)
     - scan inputs buffered, timing ECO with recovery, GDS and whole
       sign-off from a clean checkout
     - +36.4 in the ECO (+36.9 at sign-off)
     - 0
     - +1.5 at FF (+1.4 at sign-off)
     - 0
     - 0
     - 55,819
     - 40,104
     - :doc:`power_1_2`, :doc:`signoff`, :doc:`closure`
   * - ``speed-1.2-rtl-833``
     - aa08113 (1.2 RTL, constraints at 833 ps), flow of 1.2
     - timing ECO with recovery; sign-off power
     - -148.8 at global placement, +11.7 in the ECO
     - -3,953.9 at global placement
     - +1.8 at FF in the ECO
     - 0
     - 0
     - 50,650 placed, 55,263 after the ECO
     - 40,104
     - :doc:`speed_1_3`
   * - ``speed-1.3-first``
     - 67dcb54 (RTL of 1.3), SLVT tree, held port cells
     - timing ECO with recovery
     - +0.2 at global placement, +1.3 in the ECO on sign-off's
       parasitics
     - 0
     - +2.0 at FF
     - 0
     - 0
     - 55,221 placed, 57,618 after the ECO
     - 40,104
     - :doc:`speed_1_3`
   * - ``rel-1.3``
     - 430d248 (release 1.3; flow of c6c91be)
     - hold delay cells trimmed in the ECO, recovery, GDS and whole
       sign-off from a clean checkout
     - +16.1 in the ECO (+10.2 at sign-off)
     - 0
     - +1.4 at FF (+2.1 at sign-off)
     - 0
     - 0
     - 57,893
     - 40,104
     - :doc:`speed_1_3`, :doc:`signoff`, :doc:`closure`
   * - ``eco-budgets``
     - 430d248 (release 1.3), routed layout of ``rel-1.3``
     - timing ECO with the constraints read again on sign-off's
       parasitics; sign-off slack
     - +19.6 in the ECO (+19.5 at sign-off)
     - 0
     - +2.0 at FF (+2.1 at sign-off)
     - 0
     - 0
     - 57,891
     - 40,104
     - :doc:`eco_timing`
   * - ``area-1.4-lane``
     - snapshot of d22ce6a (lane change only)
     - detailed placement
     - -69.9 at global placement on ``res_valid`` before its buffer
       (lane word side +22.8), no endpoint under +50 after the placement's
       repair
     - 0 after the repair
     -
     - 0
     -
     - 
     - 40,104
     - :doc:`area_1_4`
   * - ``area-1.4-first``
     - 62d13d4 (1.4 RTL), flow of 1.3
     - timing ECO with recovery; sign-off slack
     - +1.2 routed, +20.0 in the ECO (+16.0 at sign-off)
     - 0
     - +1.9 at FF in the ECO (+1.3 at sign-off)
     - 0
     - 0
     - 54,175 in the ECO
     - 40,104
     - :doc:`area_1_4`
   * - ``area-1.4-budgets``
     - cd76195 (port budgets read again on the parasitics)
     - GDS and whole sign-off from a clean checkout (SIGNOFF PASS, 30
       passed); views compared with 1.3's
     - +17.6 routed, +20.0 in the ECO (+19.7 at sign-off)
     - 0
     - +1.8 at FF in the ECO (+1.2 at sign-off)
     - 0
     - 0
     - 54,173 in the ECO
     - 40,104
     - :doc:`area_1_4`
   * - ``rel-1.4``
     - 9739283 (release 1.4)
     - port buffers at their pins, GDS and whole sign-off from a clean
       checkout
     - +18.3 routed, +20.0 in the ECO (+19.9 at sign-off)
     - 0
     - +1.6 at FF in the ECO (+1.6 at sign-off)
     - 0
     - 0
     - 51,310 placed, 54,700 after the ECO
     - 40,104
     - :doc:`area_1_4`, :doc:`signoff`, :doc:`closure`
   * - ``spares-1.5-first``
     - 636994d (1.4 RTL, 63 spare islands)
     - GDS; sign-off's logic, timing and layout groups
     - +20.0 in the ECO (+18.0 at sign-off)
     - 0
     - +1.6 at FF in the ECO (+1.6 at sign-off)
     - 0
     - 0
     - 52,974 placed
     - 40,104
     - :doc:`spares_1_5`
   * - ``spares-1.5-firm``
     - port buffers FIRM at their pins
     - GDS; views compared with 1.4's
     - +20.2 routed, +20.0 in the ECO
     - 0
     - +1.7 at FF in the ECO
     - 0
     - 0
     - 52,974 placed
     - 40,104
     - :doc:`spares_1_5`
   * - ``rel-1.5``
     - 2989c1e (release 1.5)
     - ``smp_ready`` buffer at ``BUFx6f``, GDS and whole sign-off from a
       clean checkout
     - +16.6 routed, +20.0 in the ECO (+18.0 at sign-off)
     - 0
     - +1.8 at FF in the ECO (+1.8 at sign-off)
     - 0
     - 0
     - 52,974 placed, 56,309 after the ECO
     - 40,104
     - :doc:`spares_1_5`, :doc:`signoff`
   * - ``drill-1.5``
     - e8be47d (metal-only change of ``rel-1.5``)
     - drill patch, whole sign-off of its own configuration (SIGNOFF PASS,
       30 passed)
     - +18.0 at sign-off, unchanged
     - 0
     - +1.6 at FF at sign-off (+1.8 before)
     - 0
     - 0
     - 56,309, none moved
     - 40,104
     - :doc:`spares_1_5`
   * - ``rel-1.6``
     - 2b66af7 (release 1.6)
     - mended command crossing and result port, GDS and whole sign-off from a
       clean checkout
     - +5.3 routed, +20.0 in the ECO (+19.2 at sign-off)
     - 0
     - +1.4 at FF in the ECO (+1.4 at sign-off)
     - 0
     - 0
     - 53,125 placed, 56,807 after the ECO
     - 40,104
     - :doc:`faults_1_6`, :doc:`signoff`
