Stall, reset and source cases
=============================

A second reading of the plan gave three cases, DR-12 to DR-14 in
:doc:`../doc/design_review`. Each got a bench run written from the
specification, and each run was tried on the RTL before and after the change
that the case called for.

Stall against control (DR-12)
-----------------------------

``test=stall_control`` holds ``res_ready`` at 0 from reset. On the RTL of
be63f77 the code load, the START and the ABORT completed, but the code write
that followed the abort did not::

    stall_control: CODE_DATA_HI write after the abort still waiting after
    300 pclk cycles (apb_pready 0), res_ready 0, at 7.036 us

The abort left the sequencer in a state that waited for an unheld edge, and
it answered nothing meanwhile. The end of a pass had the same dependence:
``reports_done`` waited for an unheld edge after the last report was taken.
The bench's two done passes (single-cycle ``res_ready`` pulses, and a sink
that drops ``res_ready`` at once after the last report) passed on that RTL
too, because ``hold`` follows ``res_ready`` two edges late and the done pulse
slipped through before it rose. A sink that had ``res_ready`` low in the two
cycles before it took the last report would have frozen the done event, as
a reading of the RTL shows.

Commit b81480f drops the abort with a flop of its own at the first unheld
edge, returns the sequencer to idle at once, holds back a start that meets a
pending abort, and raises ``reports_done`` at the edge after the last
transfer. The run passes on it, with DONE and ``irq`` 90 ns and 59 ns after
the last report while ``res_ready`` stays 0.

Reset assertion (DR-13)
-----------------------

The synchronizers asserted the domain's synchronous resets asynchronously,
so a register could enter the reset an edge before its neighbour. Commit
b81480f passes each synchronizer's output through two more flops, so the
assertion reaches every register from one flop at one edge and the timing of
that net is checked like any other register path. ``test=reset_edge``
checks what the ports and STATUS show. On be63f77 it failed on the latency
that the specification now gives::

    reset_edge: first access after presetn rose completed after 2 wait
    states, with the logic still in reset, at 3.53 us

On b81480f it passes: ``presetn`` 0.3 ns before each edge of a START runs
the pass bit-exact with the settings written before, or runs none, and
``rst_n`` 0.2 ns before a ``clk`` edge near the end of a pass gives no false
DONE. An RTL simulation resets every register at the same edge, so the run
can't show the original fault; the timing of the reset net covers it.

Sample source rule (DR-14)
--------------------------

``test=source_rule`` runs a source that obeys the rule and goes dry at eight
chosen points, while ``res_ready`` is low, and brings ``res_ready`` back
before the data. It passes on both commits, since the design relies on the
rule rather than on a change. The bench checks its own source against the
rule, and that check was seen to fail on a source that drops ``smp_valid``
and on one that changes ``smp_data`` before the transfer (``+bad_source=drop``
and ``+bad_source=data``, run by hand).

=====================  ===============  ===============
run                    be63f77          b81480f
=====================  ===============  ===============
``stall_control``      fail, 7.036 us   pass
``reset_edge``         fail, 3.53 us    pass
``source_rule``        pass             pass
=====================  ===============  ===============

Not checked: the reset net's timing is judged by the sign-off's slack check,
not by a check of the project's own. A check that no raw reset reaches a
register outside its synchronizer was tried on the netlist and dropped,
because the handshake outputs gated by the raw reset feed their own port
logic by design, and the scan bypass multiplexer was mapped with a redundant
term that a structural search reads as a path.
