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

Minimum reset pulse
-------------------

The integration notes require each reset to stay low for at least three
cycles of its own clock. The runs ``reset_core`` and ``reset_apb`` now end
with five pulses of exactly that length in mid-traffic. Each pulse falls and
rises at 0.05, 0.25, 0.45, 0.65 or 0.85 of the period after an edge of the
reset's own clock. The plusarg ``+reset_cycles=N`` (default 3) sets the length
of these pulses only, and the twelve runs keep the default.

In ``reset_core`` a pass streams samples with ``smp_valid`` and ``res_ready``
high. When ``rst_n`` falls, the bench forbids any further transfer but keeps
offering samples. After the pulse it checks STATUS, the DONE event, ``irq``,
PASS_COUNT 0, the ten settings, IRQ_ENABLE and COMBINE_CYCLES, and then runs a
whole pass bit-exact. In ``reset_apb`` a pass streams and a read of PASS_TAG
is open when ``presetn`` falls. Its first access edge is the second ``pclk``
edge after the fall, the last edge before the register file is reset. The read
must complete after the fourth edge after the rise, where the synchronized
reset ends, and return the reset value 0. The bench then reads every register
against its reset value while the pass goes on, and takes the pass's reports
bit-exact.

With N = 3 both runs pass at all five phases::

    rst_n low 3 cycles at phase 0.45: 2.823 ns, fell and rose 0.423 ns after a clk edge
    rst_n cut the pass with 0 reports taken (rst_n low 3 cycles at phase 0.45): no report after, DONE 0
    registers as before and a whole pass bit-exact after the pulse (rst_n low 3 cycles at phase 0.45)
    presetn low 3 cycles at phase 0.45: 30.0 ns, fell and rose 4.5 ns after a pclk edge
    read of PASS_TAG open across the pulse completed at pclk edge 6 after presetn rose, reading 0
    reset values read and the running pass bit-exact after the pulse (presetn low 3 cycles at phase 0.45)

Both runs were then made by hand with N = 1 and N = 2, with the command line
of the sign-off build of this bench and ``+reset_cycles=N`` added. Each run
stops at its first failure, which is at phase 0.05. A scratch copy of the
bench that takes one phase from a plusarg ran the other four phases, and
every phase failed on the same check at the same edge.

===  ==========================  ==========================================
N    ``rst_n`` (``reset_core``)  ``presetn`` (``reset_apb``)
===  ==========================  ==========================================
3    passes at all five phases   passes at all five phases, the read
                                 completes at the sixth edge after the rise
2    fails at all five phases,   fails at all five phases, the read
     ``smp_ready`` 1 at the      completes at the first edge after the
     first edge after the rise   rise and returns 0x42
1    fails at all five phases,   fails at all five phases, the read
     ``smp_ready`` 1 at the      completes at the second edge after the
     first edge after the rise   rise and returns 0x42
===  ==========================  ==========================================

The failing lines at phase 0.05::

    rst_n low 1 cycles at phase 0.05: 0.941 ns, fell and rose 0.047 ns after a clk edge
    BENCH FAIL smp_ready high while no pass owes samples
    rst_n low 2 cycles at phase 0.05: 1.882 ns, fell and rose 0.047 ns after a clk edge
    BENCH FAIL smp_ready high while no pass owes samples
    presetn low 1 cycles at phase 0.05: 10.0 ns, fell and rose 0.5 ns after a pclk edge
    BENCH FAIL read of PASS_TAG open across the pulse completed at pclk edge 2 after
    presetn rose, within the reset (presetn low 1 cycles at phase 0.05)
    presetn low 2 cycles at phase 0.05: 20.0 ns, fell and rose 0.5 ns after a pclk edge
    BENCH FAIL read of PASS_TAG open across the pulse completed at pclk edge 1 after
    presetn rose, within the reset (presetn low 2 cycles at phase 0.05)

A pulse shorter than three cycles releases the handshake gates before the
third edge after the fall, where the synchronized reset takes hold. The port
flops still hold their state from before the reset, so the port completes one
more transfer. For ``rst_n`` this is a sample transfer at the second edge after
the fall (N = 1) or the third (N = 2). The sample source's own check fires,
because ``reset_gates_handshakes`` looks only while ``rst_n`` is low. For
``presetn`` the register file takes the read at the second edge and answers
it with the value from before the reset, which is 0x42 (the case's PASS_TAG).
The scratch copy left out the timing check to show this value. The data
check then fails instead::

    BENCH FAIL read of PASS_TAG open across the pulse gave 0x00000042, pslverr 0,
    expected the reset value 0 (presetn low 2 cycles at phase 0.05)

The first version of the ``rst_n`` pulse used the same call of the sample
source as the other core-reset cases. That call drops ``smp_valid`` for one
cycle, and the stall it causes closed the port before ``rst_n`` rose. With
N = 2 the run then passed at phases 0.05 to 0.45 and failed only at 0.65. The
pulse cases now keep ``smp_valid`` high through the pulse.

The pulses ran on RTL only, and no gate-level run was made. The ``presetn``
pulse places the open read at one point, with its first access edge at the
second edge after the fall. Reads that reach the register file at other edges
were not tried.
