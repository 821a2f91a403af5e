Own checks at 833 ps
====================

Release 1.3 moves the core clock to 833 ps. The locked testbench takes its
period from ``+period_ns`` and falls back to 941 ps without it, and the
four-state reset check had its clock written in as ``#0.4705``. The reset
check now takes ``+period_ns`` the same way, split into whole picoseconds
as the locked testbench does, keeps 0.941 ns when the plusarg is absent, and
prints the period it runs at. The Makefile gives
``+period_ns=$(CLK_PERIOD_NS)``, read from ``design.json``, to every run of
it: ``xcheck``, ``xcheck-fails``, ``xcheck-netlist`` and the stall check's
passes (``STALL_PLUSARGS``). The stall check's bench runs and the idle macro
model runs already had it. Scan shift stays at 10 ns.

Each check was run on the RTL of commit aa08113. Every log states the
period::

    xcheck: clk 0.833 ns, pclk 10 ns
    test stalls, seed 1, clk 0.833 ns, pclk 10 ns, cases in tests/cases
    test workload, seed 1, clk 0.833 ns, pclk 10 ns, cases in tests/cases

The workload run of the idle macro model ends its pass at 54.251 us with
COMBINE_CYCLES 14336, which only a clock near 833 ps gives.

==============================  =======================================================
check                           result at 833 ps
==============================  =======================================================
``make xcheck``                 XCHECK PASS in both runs, four passes around two aborts
                                and a core reset bit-exact, abort checker 0 faults
``make xcheck-fails``           fails before the first edge as it must, and
                                ``port_gate_owed`` is caught
``make stall-check``            7 bench runs BENCH PASS and STALL PASS, the reset check's
                                passes XCHECK PASS and STALL PASS, every region held
                                from edge 3 at the latest
``make -j3 macro-idle-check``   12 bench runs passed with the macro outputs unknown
                                after their access cycles
``make xcheck-netlist``         not run, because it needs the layout after the ECO
==============================  =======================================================
