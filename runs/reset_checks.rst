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

Passes around an abort and a core reset
---------------------------------------

The four-state reset check now has a second run, with ``+passes``. After the
same power-up reset and idle cycles with ``res_ready`` low, it writes the
settings and the 17 code words of case ``one_epoch`` and runs a sequence of
passes. Control outputs must be known at every ``clk`` cycle, every whole pass
must take exactly its 512 groups and give its four reports bit-exact (PASS
field and tag included), and no group or report may be taken outside a pass:

=====  ==========================================================================
step   what the run does
=====  ==========================================================================
1      a whole pass right after the power-up reset, whose stall copies were at 1
       when the reset ended
2      a pass aborted after a third of its groups, with ``smp_valid`` and
       ``res_ready`` high
3      a whole pass
4      a pass stalled by ``res_ready`` after a third of its groups and aborted
       20 cycles into the stall, the stall held for 50 cycles after the abort
5      a whole pass
6      a pass stalled in the same way, then ``rst_n`` low for ten cycles 20
       cycles into the stall, and the stall held for 50 cycles after the rise,
       so that every stall copy is 1 at the first and the last edges of the
       reset
7      a whole pass, PASS field 0 again
=====  ==========================================================================

After each abort and after the reset, groups are offered for 200 more cycles
and none may be taken. The ports are driven at the falling edge of ``clk``,
so that the stall checker, which ``make stall-check`` binds into the same run,
models the stall registers correctly. ``make xcheck`` runs both the short run
and the passes, and ``make xcheck-netlist`` runs both on the netlist.

On the RTL of release 1.2 the run ends::

    xcheck: pass aborted under a stall after 172 of 512 groups
    xcheck: pass after an abort under a stall done, 512 groups, 4 reports checked
    xcheck: core reset under a stall after 172 of 512 groups
    xcheck: pass after a core reset under a stall done, 512 groups, 4 reports checked
    XCHECK PASS

``tests/cases/faults/port_gate_owed.patch`` closes the sample port's gate
while no samples are owed, which is the idle term that keeps a stale group.
``make xcheck-fails`` applies it to a copy of the RTL and requires the passes
to fail. The aborts and the reset that meet a stall leave ``group_valid`` at 1
behind the closed gate, and the next pass takes that group first::

    XCHECK FAIL pass after an abort under a stall report 0 is 00045349b00005b8, expected 00045349b00005ad at 14.265 us

============================================  ==============  =====================
step                                          RTL             RTL with the patch
============================================  ==============  =====================
whole pass after the power-up reset           4 reports       4 reports bit-exact
                                              bit-exact
whole pass after an abort outside a stall     bit-exact       bit-exact
whole pass after an abort under a stall       bit-exact       4 reports wrong
whole pass after a core reset under a stall   bit-exact       4 reports wrong
verdict                                       XCHECK PASS     XCHECK FAIL, 8 checks
============================================  ==============  =====================

The locked bench also fails this patch, in eleven of its twelve runs, so the
patch shows that the passes can fail rather than that they reach further.
The abort outside a stall does not show it, because the gate is still open
at the edge of the abort and clears ``group_valid`` there.

``make xcheck-netlist`` passed, both runs included, on ``eco.v`` of a layout
of the 1.2 RTL built with the flow as it stands, and the passes also passed
by hand on the synthesized netlist, with and without the stall checker. In
that layout the macros still run on the free clock, because the flow's clock
step joins their clock pins to ungated tree nets. The four-state RTL simulation treats a clock edge
out of an unknown gate as an edge, so a register that misses its reset
behind a closed gate is not always left unknown there. That case is left to
the gate-level runs of the bench, which start from all ones.

Checks for idle gating
----------------------

Idle gating closes the sample port's, the front end's and the result port's
register groups when their unit is idle. Each hazard of such an enable has
checks that will show it once the RTL is in:

=====================================  ==========================================  ==========================
hazard                                 checks that show it                         case beyond the bench
=====================================  ==========================================  ==========================
a group misses its reset behind a      gate-level runs of the bench from all       steps 1 and 6 of the
gate that the stall copy closes at     ones; ``make xcheck-netlist``, where the    passes: a whole pass after
the first reset edge                   group can stay unknown into the first       a reset that ends with
                                       pass; ``make stall-check`` at the held      every stall copy at 1
                                       edges with the reset raised
                                       (``reset_core``, ``reset_edge``, the
                                       passes)
an abort in mid-pass that a closed     the bench's ``apb`` and ``stall_control``   steps 2 to 5 of the
gate hides from the front end          runs; the passes, which abort in            passes: an abort in
                                       mid-correlation outside and under a stall   mid-correlation outside
                                       and run a whole pass after each;            and under a stall, no
                                       ``make stall-check`` at 1,515 held edges    group taken after it
                                       with the abort raised
a stale group taken by the next pass   the passes (``port_gate_owed`` fails        steps 4 to 7 of the passes
                                       there); the bench in eleven of its runs
=====================================  ==========================================  ==========================

The stall map takes a gate that opens on the reset under a hold as a clearing
gate only if every register behind it takes a constant, keeps its value or
takes a setting. A group enable with the reset inside the stall term that
also clocks datapath registers without a reset is therefore a hold gate to
the map, and fails the stall check at the first reset edge with the stall
copies at 1.
