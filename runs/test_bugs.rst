Deliberate test bugs
====================

Each patch in ``tests/cases/faults`` breaks the RTL in one place. Every patch
was applied to a scratch copy of the repository with the RTL of commit
3d69a8f and the testbench of this change, and the bench was run there::

    signoff run signoff/bhola_acq.toml --only design,bench -j 4

Every patch failed at least one run. On that RTL ``reset_edge`` fails without
any patch, at its case with ``rst_n`` falling 100 ps after the edge that takes
the fourth report, so that failure is left out of the table unless the patch
made the run fail earlier.

======================== ============================ ===============================================
patch                    runs that fail               first failing line
======================== ============================ ===============================================
``lane_no_saturation``   ``detector``                 ``reports of case saturate differ from the
                                                      expected ones``
``lane_no_negate``       all twelve                   ``reports of case workload differ from the
                                                      expected ones`` (``workload``)
``smp_ready_late``       all twelve                   ``smp_ready high while no pass owes samples``
                                                      (``workload``), ``smp_ready still high two
                                                      cycles after res_ready fell`` (``stalls``)
``sample_skid_short``    both ``stalls`` runs,        ``pass not done in time, 0 reports taken``
                         ``stall_control``,
                         ``source_rule``
``res_valid_ungated``    ``reset_core``,              ``reset_gates_handshakes: smp_ready 0 and
                         ``reset_edge``               res_valid 1 while rst_n is low, at 49837.149
                                                      ns``
``scan_bypass_removed``  ``reset_apb``                ``scan_reset_bypass: irq 1 after a pclk edge
                                                      with presetn low and scan_mode high, at
                                                      83296.301 ns``
``reset_sync_one_stage`` ``reset_core``               ``CORE_READY 1 in a read sampled 8.9 ns before
                                                      the fourth clk edge after rst_n rose``
======================== ============================ ===============================================

With the sample port register free of the stall, the group that arrives in
the cycle before ``smp_ready`` falls is overwritten, so the front end counts
fewer groups than the pass owes and the pass never ends. The workload run
does not see it, because nothing stalls there.

The ``scan_reset_bypass`` check has three rules, and the patch trips the
first. Two scratch variants, not kept, showed the other two. With only the
``pclk`` synchronizer's bypass removed and the ``irq`` rule switched off::

    scan_reset_bypass: read set up at the first pclk edge after presetn rose
    with scan_mode high took 4 wait states, the fewest seen 1

With only the bypass of the two ``rst_n`` synchronizers removed::

    scan_reset_bypass: CORE_READY 0 in a read sampled 36.5 ns after rst_n
    rose with scan_mode high

``reset_sync_one_stage`` is meant for the sign-off's crossings check, which
needs a synthesized netlist. That check was not run on it. The bench catches
the patch anyway, because the ``clk`` logic then leaves its reset at the
third edge after ``rst_n`` rises, which the slowed core clock of
``reset_core`` shows through CORE_READY.

Every patch also applies to the RTL that holds the done request through a
core reset (not yet committed). On a scratch copy with that RTL, run with the
simulator directly rather than through the sign-off, each patch failed the
same runs with the same first lines, and ``reset_edge`` failed only where the
table lists it.

Patches on the 1.2 sources
--------------------------

With the 1.1 RTL, bench and cases as the committed sources and the macro
clock gates of release 1.2, every patch was made again from a patched copy,
so that each applies without offset or fuzz (``make fault-patches``). Only
``res_valid_ungated`` changed: its hunk had no context and applied 37 lines
off. The sign-off's fault check then passed on all nine, with the layout of
the same RTL built by ``make gds`` for the crossings check::

    signoff run signoff/bhola_acq.toml --only faults -j 4
    PASS  faults       9 of 9 items passed, 970 s

======================== ================================================================
patch                    caught by
======================== ================================================================
``lane_no_negate``       ``test=workload``: reports of case workload differ
``lane_no_saturation``   ``test=detector``: reports of case saturate differ
``smp_ready_late``       ``test=workload``: smp_ready high while no pass owes samples
``sample_skid_short``    ``test=stalls`` seed 1: pass not done in time, 0 reports taken
``res_valid_ungated``    ``test=reset_core``: reset_gates_handshakes
``scan_bypass_removed``  ``test=reset_apb``: scan_reset_bypass, irq 1 with presetn low
``reset_sync_one_stage`` crossings: ``reset_stage2`` of both synchronizers matches no
                         crossing entry
``stall_late``           ``make stall-check``: STALL FAIL
``stall_open_on_start``  ``make stall-check``: STALL FAIL
======================== ================================================================

A first run without a layout failed only ``reset_sync_one_stage``, because
the crossings check could not run on the clean copy either. The four patches
added for the macro gates and the passes of the reset check are caught by
``make stall-check-fails``, ``make macro-idle-fails`` and ``make
xcheck-fails`` (records *Stall hold by region*, *Macro output after the
access cycle* and *Core reset at the last report*).
