Coverage
========

The sign-off command's coverage check (``signoff run signoff/bhola_acq.toml
--only coverage``) counts lines and branches of the RTL over all eleven bench
runs. It passed from the first measurement, but left seven points open, all in
the register file, the clock crossing and the reset synchronizer::

    PASS  coverage     3 of 3 items passed, 83 s
    lines     99.503 %, 1202 of 1208 covered
    branches  98.52 %, 466 of 473 covered

    rtl/acq_apb_regs.sv:193       else     end else if (apb_pwdata[0]) begin
    rtl/acq_apb_regs.sv:262       else     if (settle_finished) begin
    rtl/acq_apb_regs.sv:306       else     end else if (settings_write) begin
    rtl/acq_apb_regs.sv:376       else     end else if (start_accepted) begin
    rtl/acq_cdc_handshake.sv:113  if       if (request_sync) begin
    rtl/acq_cdc_handshake.sv:127  elsif    if (~request_sync) begin
    rtl/acq_reset_sync.sv:25      cond_then  assign reset = scan_mode ? ...

Four of them can be reached from the ports, and new checks in the existing
``apb`` and ``reset_apb`` runs now reach them. The other three cannot, and have
a ``[[coverage.exclude]]`` entry with its reason. No run was added.

Added checks
------------

=====================================  ===========  ==============================================
check                                  run          point reached
=====================================  ===========  ==============================================
CONTROL written with 0 and with        apb          ``acq_apb_regs.sv:193`` else: a CONTROL write
0xFFFF_FFFC, idle and while BUSY,                   with neither START nor ABORT
completes without error and changes
nothing
presetn held from the last sample      reset_apb    ``acq_cdc_handshake.sv:113``: the ``pclk``
group until after the fourth report:                side leaves reset with the done request
the reports match, DONE and the DONE                still raised and refuses it
event are lost, the next pass runs
normally
ABORT with a report held by            reset_apb    ``acq_cdc_handshake.sv:127``: the request
``res_ready`` low, then presetn                     falls while the ``clk`` side holds it
during an open code write: the held                 pending
report is taken and no other, a
rewritten word and the next pass
are correct
presetn released with ``scan_mode``    reset_apb    ``acq_reset_sync.sv:25``: the synchronizer
high: an access in the next cycle                   bypassed in scan mode
takes as many wait states as an
ordinary one (in mission mode it
takes one more)
=====================================  ===========  ==============================================

Each new check was seen to fail once, on a scratch copy of the RTL changed
at the point it covers:

* CONTROL writes of 0 taken as START: ``smp_ready high while no pass owes
  samples`` at the first write of 0.
* The done request answered after a ``pclk`` reset: ``STATUS 0x12 after
  presetn held across the end of a pass, expected 0x10``.
* ``scan_mode`` ignored by the reset synchronizer: ``ID read in the first
  pclk cycle after presetn with scan_mode high took 2 wait states, an
  ordinary read 1``.
* A withdrawn request acknowledged and left pending: ``APB write of
  CODE_DATA_HI still waiting after 200 cycles`` at the rewrite after presetn.

Exclusions
----------

``acq_apb_regs.sv:306`` and ``:376`` are the hold arms of the settings and
count registers. Those registers run on gated clocks whose enables are exactly
the conditions of the if chain, so with ``scan_en`` low they never clock with
all conditions false. With ``scan_en`` high the netlist shifts them through the
scan chain, which the RTL does not model.

``acq_apb_regs.sv:262`` is the wait in ``APB_SETTLE`` for the busy flag. The
``clk`` side raises the flag at the same edge as its acknowledge of a start,
and lowers it before its acknowledge of an abort. Both cross through equal
two-flop synchronizers, so the flag already matches when the command
completes. A core reset that clears the flag also clears the outcome, so that
start is refused. A scratch run with ``scan_mode`` high and a ``rst_n`` pulse
between two ``pclk`` edges, just after a start was taken, gave a refused
start and not the wait. The wait remains for synchronizer resolution in
silicon.

The tool matches an exclusion by the text of its line, so each entry also
takes out the reached arm of the same line. Together the three entries leave
out 6 branch points, three of them reached, and 8 line points, all reached.

Result
------

=========  ========================  ========================
figure     before                    after
=========  ========================  ========================
lines      99.50 % (1202 of 1208)    100 % (1200 of 1200)
branches   98.52 % (466 of 473)      100 % (467 of 467)
=========  ========================  ========================

::

    PASS  coverage     6 of 6 items passed, 104 s
    lines     100 % (at least 90), 1200 of 1200 covered
    branches  100 % (at least 90), 467 of 467 covered

Nothing is left uncovered. The eleven runs take 14.7 s one after the other
on this machine, about as before (the ``reset_apb`` run grew from 50 to 84 us
of simulated time). The bench and mutant checks still pass, with 19 of 20
control mutants caught against 18 of 20 in the mutant record
(``mutants.rst``). Whether a new
check or the draw made that difference was not analysed::

    PASS  bench        15 of 15 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 461 s
    mutants all      86.667 % (at least 85), 26 of 30 caught
    mutants control  95 % (at least 70), 19 of 20 caught

Not checked
-----------

The new checks ran on the RTL only. The sign-off gate-level check
(``gatesim``) was not run, because the layout database was being rebuilt
during this work and held no final netlist. A scratch Verilator build of the synthesized
netlist with the platform's cell models failed on the first pass of
``reset_apb``, which is older than the new checks, so it says nothing about
them. That failure most likely comes from the scratch cell models and was not
followed up. The ``scan_mode`` and presetn checks therefore still have to pass
``gatesim``.

The reason given for ``acq_apb_regs.sv:262`` rests on reading the sequencer
and the crossing, and on the one scratch run above, not on a formal proof.

After the control and reset changes
-----------------------------------

With the RTL of commit b81480f and the twelve bench runs of commit cd063ee,
two lines and one branch are no longer reached::

    lines     99.834 % (at least 90), 1200 of 1202 covered; not
              rtl/acq_cdc_handshake.sv:127, rtl/acq_cdc_handshake.sv:128
    branches  99.784 % (at least 90), 462 of 463 covered; not
              rtl/acq_cdc_handshake.sv:127 (elsif)

They are the destination's return to idle when the request falls before it
is answered. The sequencer used to leave a request unanswered while an abort
waited for the stall to end, and a ``presetn`` in that wait took the request
away. It now answers every request within a few ``clk`` cycles, far sooner
than a ``presetn`` can lower the request, so no bench run reaches the branch.
It was kept, because a request can still fall there if the two clocks' ratio
changes, and it was not excluded, since that reasoning is not a proof. The
``gatesim`` check passed on the routed netlist of this RTL in the whole
sign-off run of ``runs/signoff.rst``.

After the reset and crossing checks
-----------------------------------

With the RTL that holds the done request through a core reset (not yet
committed, in a scratch copy of this repository) and the bench of this
change, coverage moved with the RTL::

    lines     99.836 % (at least 90), 1214 of 1216 covered; not
              rtl/acq_cdc_handshake.sv:152, rtl/acq_cdc_handshake.sv:153
    branches  99.577 % (at least 90), 471 of 473 covered; not
              rtl/acq_cdc_handshake.sv:152 (elsif), rtl/acq_sequencer.sv:237 (else)

=========  ==========================  ==========================
figure     before (3d69a8f)            after (held done request)
=========  ==========================  ==========================
lines      99.834 % (1200 of 1202)     99.836 % (1214 of 1216)
branches   99.784 % (462 of 463)       99.577 % (471 of 473)
=========  ==========================  ==========================

``acq_cdc_handshake.sv:152`` is the destination's return to idle described
above, at its new line. ``acq_sequencer.sv:237`` is new: a START that reaches
the ``clk`` side while the done event of the last pass is still crossing
waits in CHECK. No run reaches it, since no run starts a pass within the few
``pclk`` cycles after a last report. The interface gives no outcome for a
START that meets the end of a pass, so no test was written for it yet. The
slowed core clock of ``reset_core`` reaches neither point.
