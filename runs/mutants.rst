Mutants
=======

The sign-off command's mutant check (``make function``) first caught 24 of
the 30 mutants drawn over all modules, against a bar of 26. Two survivors
had a better test written for them:

* ``acq_fft.sv``: bit 12 of the rounding mask stuck at 0. No case used an
  FFT shift of 14 or 15. The new case ``high_shift`` places the planted cell
  near 10,000 before a shift of 14, where the mask decides the result.
* ``acq_result_port.sv``: the output register loading only on
  ``res_ready``. The reports were still right, only late. The ``tie`` run
  now repeats its pass with ``res_ready`` held low from just before the
  first report is due and fails unless the report is offered in that window.

The run at commit 538364b then caught 26 of 30 over all modules and 18 of 20
in control logic, and the check passes::

    PASS  mutants      2 of 2 items passed, 320 s

After the changes of commit b81480f and the bench runs of commit cd063ee
(twelve runs), the check caught 26 of 30 mutants over all modules and 20 of
20 in control logic (run ``function`` of that tree, 701 s)::

    PASS  mutants      2 of 2 items passed, 701 s

Four survivors remain. They are weaknesses of the bench, listed with what
is known of each:

=========================================================  =========================================
mutant                                                     why no port-level test sees it yet
=========================================================  =========================================
``acq_front_end.sv``: the abort ignored by the front end   after an abort the sample port owes no
(``pass_abort`` stuck at 0 in ``abort_event``)             groups, so the front end gets no valid
                                                           group to advance on, and the next start
                                                           clears it anyway
``acq_carrier_nco.sv``: the abort ignored by the NCO's     as above, for the NCO's valid bits
valid bits
``acq_reset_sync.sv``: first stage of the ``clk``          the domain then leaves the reset one
synchronizer never reset                                   ``clk`` edge early; CORE_READY waits for
                                                           the slower ``pclk`` copy of ``rst_n``, so
                                                           no port shows the difference
``acq_cdc_handshake.sv``: acknowledge register of the      not analysed
command handshake inverted
=========================================================  =========================================

After the reset and crossing checks
-----------------------------------

The run of the RTL of commit 3d69a8f with the twelve runs as they stood drew
the same 30 mutants and left the same four survivors::

    PASS  mutants      2 of 2 items passed, 515 s
    mutants all      86.667 % (at least 85), 26 of 30 caught
    mutants control  100 % (at least 70), 20 of 20 caught

Two of them now have a test. The run ``reset_core`` ends with a section at a
core clock of 64 ns, below the APB clock: a code write, a START, a refused
START, an ABORT, and a ``rst_n`` pulse followed by polling of STATUS and a
START as soon as CORE_READY reads 1. The crossings and the core reset must
work at any ratio of the two clocks, and at this one the ``clk`` side answers
slower than a ``pclk`` cycle.

* ``acq_reset_sync.sv``: first stage of the ``clk`` synchronizer never reset.
  The ``clk`` logic then leaves its reset at the third edge after ``rst_n``
  rises instead of the fourth. At 941 ps the ``pclk`` copy of ``rst_n`` held
  CORE_READY low for longer and hid that edge. At 64 ns the ``clk`` reset is
  the longer one, and CORE_READY must not read 1 before it ends::

      CORE_READY 1 in a read sampled 39.3 ns before the fourth clk edge after
      rst_n rose

* ``acq_cdc_handshake.sv``: acknowledge register of the command handshake
  inverted. The inverted register toggles at every ``clk`` edge where it
  should hold. At 941 ps the sequencer answers within about four ``clk``
  cycles, before the first ``pclk`` edge samples the acknowledge, so only the
  wait states changed. At 64 ns the ``pclk`` side sees the toggling
  acknowledge before the answer, drops the START request and waits for a busy
  flag that never rises::

      APB write of CONTROL still waiting after 300 cycles

Both lines come from the sign-off's own mutated netlist of that draw, built
with the new bench (``+signoff_mutant=18`` and ``+signoff_mutant=20``). No
other run fails on them, apart from ``reset_edge``, which fails on that RTL
with no mutant at all (record *Core reset at the last report*).

The other two survivors can't change anything seen at the ports or
registers:

* ``acq_front_end.sv``: the abort ignored by the front end. The mutant misses
  an abort that arrives at an edge that is not held, since one during a stall
  still reaches it through ``abort_pending``. It then takes the group in
  flight at that edge and keeps its counters running. Nothing else reaches
  it, because the sample port owes no groups and the NCO drops its valid bits
  at the same edge. That group can end a segment, and the dump goes on
  through the corner turn and, at the end of an epoch, the FFT into the epoch
  store. Every one of these units clears on the next start, and the next pass
  writes every epoch it reads before it reads it.
* ``acq_carrier_nco.sv``: the abort ignored by the NCO's valid bits. The
  group in the port register at the abort edge reaches ``wipe_valid`` an edge
  later, but the front end stopped at the abort edge and takes no group until
  the next start.

A scratch run tried both, on a copy of the RTL with each mutant switched in
by a parameter. It started 64 passes of ``short_epochs``, aborted each one
after 440 to 503 sample groups, around the end of the first epoch, and ran a
whole pass after each abort. A scratch copy of the bench, which may look
inside the design, counted what the aborted passes left behind:

=================  ===========  =============  ============  ============  ===============
mutant             group at     dumps after    store writes  groups wiped  whole passes
                   abort edge   the abort      after it      after it      bit-exact
=================  ===========  =============  ============  ============  ===============
none               64 of 64     0              0             0             64 of 64
front end          64 of 64     13             191           0             64 of 64
NCO                64 of 64     0              0             64            64 of 64
=================  ===========  =============  ============  ============  ===============

The mutants act as described, and no report, register or handshake output
differs from the design's.

With the RTL that holds the done request through a core reset (not yet
committed, in a scratch copy of this repository) and the bench of this
change, the check passes with 28 of 30::

    PASS  mutants      2 of 2 items passed, 476 s
    mutants all      93.333 % (at least 85), 28 of 30 caught (1 others
                     proved equivalent, 2 set aside)
    mutants control  100 % (at least 70), 20 of 20 caught

The changed RTL moved the draw by one. The mutant of the first synchronizer
stage (now 19) is caught by ``reset_core``. The acknowledge mutant left the
draw, and a mutant of the new outcome logic of the command handshake was
proved equivalent and replaced. The two abort mutants remain the only
survivors.

========================  ==================  ===================================
figure                    before (3d69a8f)    after (held done request, this bench)
========================  ==================  ===================================
all modules               26 of 30            28 of 30
control logic             20 of 20            20 of 20
survivors                 7, 9, 18, 20        7, 9
========================  ==================  ===================================
