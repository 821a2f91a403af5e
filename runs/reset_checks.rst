Core reset at the last report
=============================

The specification raises the DONE event exactly when the fourth report of a
pass has been transferred, even when ``rst_n`` falls at any time after that
edge, and not at all when ``rst_n`` falls before it. The run ``reset_edge``
now holds the fourth report with ``res_ready`` low, lets ``res_ready`` rise so
that a known ``clk`` edge E takes the report, and drives ``rst_n`` low at five
points around E. At each point it checks the transfer at E, STATUS.DONE, the
DONE bit of IRQ_STATUS and ``irq`` with the DONE interrupt enabled,
COMBINE_CYCLES when DONE is raised and PASS_COUNT 0, and then runs a whole
pass bit-exact. The four streaming cases that follow, with ``rst_n`` near the
last report of a pass counted from a reference pass, now require DONE exactly
when four reports were taken, where they used to allow it.

===================  =============  ==========================  ====================
``rst_n`` falls      reports taken  RTL of 3d69a8f              RTL with the held
                                                                done request
===================  =============  ==========================  ====================
1.041 ns before E    3              no DONE, as required        no DONE
0.100 ns before E    3              no DONE, as required        no DONE
0.100 ns after E     4              no DONE, the run fails      DONE, event and irq
1.041 ns after E     4              not reached                 DONE, event and irq
9.510 ns after E     4              not reached                 DONE, event and irq
===================  =============  ==========================  ====================

On the RTL of 3d69a8f the core reset clears the done request before the
``pclk`` side has seen it::

    BENCH FAIL DONE 0, DONE event 0 and irq 0 after rst_n cut a pass with 4
    reports taken, expected 1 (100 ps after)

The RTL change that holds the done request through the core reset was not
committed yet. With it copied into a scratch copy of this repository, all
twelve runs pass, and every whole pass after a cut one is bit-exact::

    rst_n asserted 0.100 ns from edge E (100 ps after): 4 reports taken
    rst_n cut the pass with 4 reports taken (100 ps after): no report after, DONE 1
    rst_n asserted 9.510 ns from edge E (ten cycles after): 4 reports taken
    rst_n cut the pass with 4 reports taken (ten cycles after): no report after, DONE 1

An RTL simulation has no setup and hold window, so the points 100 ps from E
show the decision of the logic, not the timing of the flops at E.

Checks behind two crossing entries
----------------------------------

Two ``[[crossing]]`` entries of scheme ``other`` in the sign-off
configuration rest on reasons that the sign-off does not verify. A bench
check now stands behind each, and each was seen to fail on a patch of
``tests/cases/faults`` (record *Deliberate test bugs*).

``reset_gates_handshakes`` checks in every run, 1 ps after ``rst_n`` falls and
after every rise of ``smp_ready`` or ``res_valid``, that both are 0 while
``rst_n`` is low and ``scan_mode`` is low. The sample source and the result
sink already checked both at every ``clk`` edge. ``res_valid_ungated`` makes
it fail in ``reset_core`` and ``reset_edge``.

``scan_reset_bypass`` checks, while ``scan_mode`` is high, that ``irq`` is 0
after every ``pclk`` edge with ``presetn`` low, that a read set up at the first
``pclk`` edge after ``presetn`` rises takes no more wait states than the
fastest read of the run, and that a read of STATUS sampled more than three
``pclk`` cycles after ``rst_n`` rose shows CORE_READY. The run ``reset_apb``
now raises ``irq`` before it asserts ``presetn`` with ``scan_mode`` high, and
pulses ``rst_n`` with ``scan_mode`` high before a read whose first access
edge comes 37 ns after the rise. ``scan_bypass_removed`` makes it fail there.

A block that waited on ``posedge rst_n`` missed the later rises of ``rst_n``
in the simulator, and one that waited on any change read the old value, so
``scan_reset_bypass`` takes the rise of ``rst_n`` at the next ``clk`` edge.

Not checked
-----------

The new checks ran on RTL only. No gate-level run (``gatesim``) was made,
because the layout of the new RTL has not been built.
