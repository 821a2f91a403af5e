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

Hand-made mutants of release 1.1
--------------------------------

The draw over the 1.1 RTL took no mutant in the logic that release 1.1
added: the count in ``acq_detector.sv``, OVER_COUNT, its read and
``ID_VALUE`` in ``acq_apb_regs.sv``, and the 68-bit payload of the done
handshake in ``bhola_acq.sv``. That logic was tested at commit 8262f5a with
sixteen mutants made by hand. Each is one edit of the sources that
``make eco-source`` writes to ``build/eco/source``, run through the twelve
runs of the 1.1 bench::

    signoff run signoff/bhola_acq-1.1.toml --only design,bench --out build/signoff/mutNN -j 2

With no mutant every run passes::

    PASS  bench        16 of 16 items passed, 175 s

Twelve mutants were caught and four survived. The bench now catches one of
the four, mutant 8, with a read added for it. The last column gives the first
``BENCH FAIL`` line of the first run listed, without its prefix and mask. For
a mutant that fails in all twelve runs it is the line of ``workload``.

======  ============================================  ========  ================  ============================================
mutant  change                                        verdict   runs that fail    first failing line
======  ============================================  ========  ================  ============================================
1       ``acq_detector.sv``: ``count_carry_q`` no     caught    all twelve        OVER_COUNT reads 0x00000000 after DONE,
        longer added into ``count_high_q``                                        expected 0x0000c800
2       ``acq_detector.sv``: ``count_carry_q`` added  caught    all twelve        OVER_COUNT reads 0x0000c000 after DONE,
        only when ``found_count_q`` is nonzero, so a                              expected 0x0000c800
        carry is lost before a step without
        candidates
3       ``acq_detector.sv``: ``count_low_q`` 3 bits   caught    ``detector``      OVER_COUNT reads 0x00061000 after DONE,
        wide                                                                      expected 0x000e1000
4       ``acq_detector.sv``: ``found_count_q`` loads  survived  none              unobservable
        ``found_count`` without ``new_step``
5       ``acq_detector.sv``: ``found_count_q``        survived  none              unobservable
        cleared by the reset alone, not by
        ``pass_start``
6       ``acq_detector.sv``: the count cleared by     survived  none              unobservable
        ``pass_abort`` as well
7       ``bhola_acq.sv``: the count one bit up in     caught    all twelve        OVER_COUNT reads 0x00019000 after DONE,
        the done payload, with bit 19 lost                                        expected 0x0000c800
8       ``acq_apb_regs.sv``: OVER_COUNT loaded from   caught    ``reset_apb``     survived the first bench, see below; with
        the payload on ``start_accepted`` as well               with the added    the added read: OVER_COUNT reads 0x00003c00
                                                                read              after a START that followed a DONE event
                                                                                  lost in presetn
9       ``acq_apb_regs.sv``: OVER_COUNT not cleared   caught    ``reset_apb``,    OVER_COUNT reads 0x00003c00 after a DONE
        by ``preset``                                           ``reset_edge``    event lost in presetn, expected 0x00000000
10      ``acq_apb_regs.sv``: the ``~core_ready``      caught    ``detector``      OVER_COUNT reads 0x00001df2 after DONE of a
        branch does not load OVER_COUNT                                           pass cut by rst_n (OVER_COUNT from a pass
                                                                                  ended under rst_n), expected 0x00001ebf
11      ``acq_apb_regs.sv``: the read of 0x068        caught    ``detector``      OVER_COUNT reads 0x00061000 after DONE,
        returns bit 19 as 0                                                       expected 0x000e1000
12      ``acq_apb_regs.sv``: ID version left at 0x01  caught    all twelve        ID reads 0x41430110, expected 0x4143_02xx
13      ``acq_apb_regs.sv``: ``apb_pslverr`` set on   caught    all twelve        APB read of OVER_COUNT with pslverr returned
        every access to 0x068                                                     0x0000c800, not zero
14      ``acq_detector.sv``: bit 19 of                caught    ``detector``      OVER_COUNT reads 0x00061000 after DONE,
        ``over_count`` stuck at 0                                                 expected 0x000e1000
15      ``acq_detector.sv``: ``count_low_q`` not      caught    ``detector``,     OVER_COUNT reads 0x00002801 after DONE,
        cleared by ``pass_start``                               ``reset_edge``    expected 0x00002800
16      ``bhola_acq.sv``: done handshake ``WIDTH``    caught    ``detector``      OVER_COUNT reads 0x00061000 after DONE,
        67, which drops bit 19 of the count                                       expected 0x000e1000
======  ============================================  ========  ================  ============================================

Five of the caught mutants fail in one run only. Mutants 3, 11, 14 and 16
change bit 19, which only ``count_all`` in the ``detector`` run sets
(OVER_COUNT 0xE1000). Mutant 3 is in effect a 19-bit counter, because the
carry then leaves at bit 3 and ``{count_high_q, count_low_q}`` still equals
the count below 2^19. Mutant 10 shows only in the ``count_cell`` pass that
``detector`` cuts with ``rst_n`` just after the fourth report. The cuts of
``reset_edge`` repeat one case, so OVER_COUNT already holds the right figure
there.

Three survivors can't change anything seen at the ports or registers:

* Mutant 4. ``new_found`` is never set without ``new_step``. The combiner
  raises ``cell_valid`` only with ``sel_active``, which also drives
  ``cell_step``, and the detector carries the valid bits and the step bit
  through the same register stages with the same clear. ``found_count`` is
  therefore 0 whenever ``new_step`` is 0.
* Mutant 5. A start reaches the detector only while its pipeline is empty
  (``new_step`` 0), so the mutant loads 0 at that edge as well.
  ``count_low_q``, which adds ``found_count_q``, is cleared at the same edge.
* Mutant 6. No test should catch it. The register map asks only that an
  aborted pass leave OVER_COUNT as it was and that a start clear the count,
  and the mutant keeps both. The count leaves the detector only in the done
  payload, which the handshake takes when the done event is launched. The
  sequencer raises ``pass_abort`` only in CORRELATE and COMBINE, takes an
  abort ahead of ``reports_done``, and launches no done event after an abort
  until the next start has cleared the count.

A scratch copy of the 1.1 RTL checked these three arguments in all twelve
runs, with ``$error`` on a broken rule in the detector and the top (the
design check fails on that copy for its ``$display`` lines). None fired in
103 starts, 84 done events and 7 aborts of a running pass, and
``found_count_q`` was already 0 at every start.

Mutant 8 is a test gap. The payload register of the done handshake keeps the
last launched count, which equals OVER_COUNT except after a done event that
was lost in ``presetn``. The mutant then copies the lost pass's count into
OVER_COUNT at the next accepted start, although OVER_COUNT must change only
with the DONE event and ``presetn`` clears it. The ``reset_apb`` run has this
sequence (``test_reset_apb_pass_end``), but it reads OVER_COUNT only before
the next START and after the next DONE. The missing test reads OVER_COUNT
once the START after the lost done event is accepted, before the pass ends,
and expects 0. A scratch copy of the bench with that read passes on the 1.1
RTL and fails in ``reset_apb`` on mutant 8::

    BENCH FAIL OVER_COUNT reads 0x00003c00 after a START that followed a DONE event lost in presetn, expected 0x00000000 under mask 0xffffffff

That read is now in ``eco/over_count.patch``, added after the whole
sign-off of release 1.1. With it the bench passes on the 1.1 RTL
(``--only lock,design,bench,coverage``), and mutant 8, applied to the 1.1
sources by hand, fails ``reset_apb`` with the line above.

Release 1.2
-----------

The draw over the 1.2 RTL (``signoff run signoff/bhola_acq-1.2.toml --only
lock,design,bench,coverage,mutants`` at commit f00e939) caught 28 of 30 over
all modules and 19 of 20 in control logic. Two survivors are the abort
mutants of the front end and the NCO described above. The third is new::

    survivor 90 (control): rtl/acq_combiner.sv:291: bit 0 of a constant inverted in 'if (stop) begin', in the logic of u_combiner.p2_first

The mutant sets ``p2_first`` to 1 at a reset or an abort instead of 0. The
flag then moves to ``rd_first`` and ``lane_first`` and loads ``lane_sign``
from the window, but every lane reads ``lane_first`` only together with a
valid group, and no group is valid after a stop until the next round's
reads have passed the store latency, by which time the round's own first
read has loaded ``p2_first``, ``lane_sign`` and ``lane_first`` again. With
the combiner's control gate closed while the unit is idle, the stale 1
waits for the next combine start instead of clearing at the next edge,
and the same holds there. So no report, register or port can differ. This
rests on reading the RTL, not on a proof or a run with the mutant switched
in.

Release 1.3
-----------

The draw over the 1.3 RTL (``signoff run signoff/bhola_acq-1.3.toml --only
design,bench,coverage,mutants`` at commit 67dcb54) caught 27 of 30 over all
modules and 19 of 20 in control logic, against bars of 85% and 70%. Three
survivors are those of 1.2 under new numbers, and one is new::

    survivor 9 (all): rtl/acq_front_end.sv:98: u_fft.u_transpose.pass_abort stuck at 0 in 'pass_abort | abort_pending', in the logic of u_front_end.abort_event
    survivor 12 (all): rtl/acq_carrier_nco.sv:340: u_carrier_nco.abort_event stuck at 0 in '~abort_event', in the logic of u_carrier_nco.table_valid
    survivor 27 (all): rtl/acq_fft_twiddle.sv:69: bit 0 of a constant inverted in '{1'b0, a_padded[segment*SEGMENT +: SEGMENT]} + {1'b0, b_padded[segment*SEGMENT +: SEGMENT]} + 1'b1', in the logic of u_fft.u_stage_1.g_twiddle.u_twiddle.sum_re
    survivor 90 (control): rtl/acq_combiner.sv:292: bit 0 of a constant inverted in 'if (stop) begin', in the logic of u_combiner.p2_first

Survivor 27 drops the carry of one segment of the new twiddle sum, an error
below the rounding bit that shows at the FFT's outputs only at exact ties.
The FFT twiddle unit check catches it for every segment (run record *FFT
twiddle unit check*). The locked testbench stays as it is, so the draw
itself still counts it as a survivor.

The three survivors of the 1.2 draw (9, 12 and 90 in the 1.3 draw) are now
run, not only read. Each one is written as a patch in
``tests/cases/mutants/`` on the 1.3 sources. ``make -j3 mutant-survivors``
applies the first two to a copy of the RTL, after it has shown that the
unmutated RTL passes the same checks, and ``make mutant-combiner-proof``
runs the proof of the third.

========  ===========================  ==========================================
survivor  patch                        change
========  ===========================  ==========================================
8         ``front_end_abort_unheld``   ``pass_abort`` stuck at 0 in the front
                                       end's ``abort_event``
10        ``nco_valid_on_abort``       ``abort_event`` stuck at 0 in the NCO's
                                       ``table_valid``
90        ``combiner_first_on_stop``   ``p2_first`` set to 1 instead of 0 by a
                                       reset or an abort
========  ===========================  ==========================================

Survivors 8 and 10 change nothing seen at the ports, as the 1.2 record found.
They do break the rule of the specification (Stall) that the abort edge
itself clears the running and valid flags of a unit, and the rule of the
unit descriptions that after ``pass_abort`` a unit returns to idle and
produces no further output for the pass. A small checker,
``tests/xcheck/acq_abort_check.sv``, is bound into the carrier NCO and the
front end in the reset check's passes on the RTL (``make xcheck`` runs it
too). It follows ``pass_start`` and ``pass_abort`` as the unit sees them,
raised until an edge at which its ``hold`` is 0. From the edge after an
abort or a reset until the next start it requires the NCO's output valid
(``wipe_valid``), the front end's dump valid and its running flag to be 0.
For the NCO it reads only the module's ports, so the check can be bound
unchanged into the NCO of release 1.3.

On the unmutated RTL the checker sees two aborts and two resets (power-up
and the core reset under a stall) of each unit and checks 4,839 idle edges
with no fault. Both mutants fail, while
the bench itself still passes, so the reports stay bit-exact::

    ABORT FAIL front end: running flag is 1 while idle at edge 7659, 1 edges after its stop edge, at 6.380 us
    ABORT FAIL carrier NCO: output valid is 1 while idle at edge 7660, 2 edges after its stop edge, at 6.380 us
    ABORT FAIL carrier NCO: output valid is 1 while idle at edge 12018, 2 edges after its stop edge, at 10.011 us

Survivor 8 holds the front end's running flag at 1 from the abort outside a
stall to the next start (410 faulty edges), which also keeps the counter and
code generator clock gates open while the unit is idle. An abort under a
stall still reaches it through ``abort_pending``. Survivor 10 lets the group
in the port register leave the NCO an edge after both aborts, the one under
a stall included.

Survivor 90 can't break any rule of the specification, since the stale
``p2_first`` moves to ``rd_first`` and ``lane_first`` only with a valid bit
of 0 beside it, and a lane reads ``acc_first`` only through its accumulator
gate, which ``acc_valid`` opens. It was first left to the equivalence
checker, on the 1.2 combiner. The mutant's combiner was synthesized, proved
against its own RTL, and then compared with the released RTL after the
``reset`` input had been held for one edge. The checker paired ``p2_first``
with its released twin, found that the two differ after a stop with no port
showing it, and then found no relation between the registers that it could
prove::

    mutant proof: acq_combiner, netlist proof, exit 0 (equivalent)
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1630 s; no-proof no relation between the registers was found
    mutant proof: acq_combiner NOT PROVED

Mode ``replace`` ended the same way without using its 900 s, and mode
``reset`` with 900 s used up its budget. The relation that is needed is an
implication, not an equality, so survivor 90 is now proved by induction on
an invariant that states it.

Proof of survivor 90
--------------------

``make mutant-combiner-proof`` proves survivor 90 with SymbiYosys, by
k-induction with Yices. The miter ``tests/formal/acq_combiner_miter.sv``
holds the released combiner and the mutant's, which the target makes by
applying the patch to a copy of the RTL in ``build/mutants``. Both copies
take the same inputs, and every input is free at every step, ``clk``
included, except ``scan_en``, which is held at 0. Every sequence that the
rest of the design can give the combiner is therefore covered. Both copies
have ``LANES`` = 16, as in ``bhola_acq``. The clock gates are the functional
model of the gate cell (``sim/ICGx1_ASAP7_75t_L.v``), and the solver runs on
its own global clock, so every edge of every gated clock is modelled.
``clk`` can change at every step of that clock, so a ``clk`` period takes
two steps at least.

The miter asserts at every step that the 14 outputs of the two copies are
equal. It also asserts the invariant below, which makes the proof
inductive:

=============================  ================================================
register of the two copies     relation
=============================  ================================================
``p2_first``                   equal while ``p2_valid`` is 1
``rd_first``                   equal while ``rd_valid`` is 1
``lane_first[l]``              equal while ``group_valid[l/4]`` is 1
every other register           equal (55 registers, counting each group's
                               copies, and the 10 clock gate latches)
=============================  ================================================

The 16 lanes hold 4,096 flip-flops in each copy and are left out. Each lane
is replaced by ``tests/formal/acq_lane_free.sv``, whose ``shadow_data`` is a
free input of the miter that both copies of that lane share. This rests on
one assumption about the lane: two copies of a lane show the same
``shadow_data`` as long as all their inputs are equal, except ``acc_first``
while ``~hold & acc_valid`` is 0. A lane reads ``acc_first`` only in the
clear of ``start`` (``acq_lane.sv`` line 59). Its accumulators load only
on the edges that ``u_acc_gate`` passes, with the enable ``~hold &
acc_valid`` (line 24), and its shadow copy loads from them (line 31). The
miter asserts this rule at the inputs of every lane in every step, and task
``lane`` proves it on ``acq_lane`` itself, with two copies of the lane whose
first-epoch flags are free while the gate is shut. A lane's ``shadow_data``
is a register, so the two copies of a lane can only differ after their
inputs have broken the rule at an earlier step, which the miter would
report.

Both copies start from the same power-up state, which is otherwise free.
Registers without a reset (``cell_i``, for example) would otherwise make the
outputs of any two copies differ from the first cycle on. No reset is
required, so the proof also covers the cycles before the first reset. The
sign-off command's proofs start from zeros, which is one such state.

The target checks the miter itself before it proves the survivor. The
released combiner must pass against itself. The control mutant
``combiner_last_on_stop`` sets ``p2_last`` to 1 at a stop instead of 0 and
must be refused. It fails the invariant at the first edge, and task
``outputs``, which asserts only the outputs, must find it at a port. In
that counterexample ``reset`` is high at the first ``clk`` edge, the
mutant's ``p2_last`` moves through ``rd_last``, ``cp_last`` and
``shadow_event`` to ``sel_active``, and ``cell_step`` rises in the mutant
alone at the sixth edge (step 11). Task ``outputs`` lets ``clk`` alternate
at every step (``acq_clock_toggle.smtc``) to keep the search short, and is
not part of the proof. Task ``reach`` shows that the survivor's stale flags
do occur, so the first three rows of the invariant are needed.

==============================  ========  ========================================  ======
run                             task      result                                    time
==============================  ========  ========================================  ======
lane rule on ``acq_lane``       lane      proved by k-induction, depth 4            2 s
released combiner against       prove     proved by k-induction, depth 4            29 s
itself
control                         prove     counterexample, ``inv_p2_last`` at        5 s
``combiner_last_on_stop``                 step 1
control                         outputs   counterexample, ``out_cell_step`` at      84 s
``combiner_last_on_stop``                 step 11
survivor 90                     reach     ``p2_first`` differs at step 1,           8 s
``combiner_first_on_stop``                ``rd_first`` at 3, ``lane_first`` at 5
survivor 90                     prove     proved by k-induction, depth 4            31 s
``combiner_first_on_stop``
==============================  ========  ========================================  ======

The whole target took 2 min 44 s (3 min 8 s of user time), and between
2 min 27 s and 2 min 53 s in the runs before. The solver runs the base case
and the induction step as two processes, so the target uses two threads at
most. It ends with::

    combiner proof: build/mutants/combiner_first_on_stop/miter, task prove
    SBY  8:21:15 [acq_combiner_miter_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY  8:21:15 [acq_combiner_miter_prove] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY  8:21:15 [acq_combiner_miter_prove] summary: successful proof by k-induction.
    SBY  8:21:15 [acq_combiner_miter_prove] DONE (PASS, rc=0)
    combiner proof: combiner_first_on_stop (survivor 90) was proved unobservable at the ports of the combiner

The outputs are equal for every input sequence, so the rest of the design
sees the same combiner, and survivor 90 changes nothing at the ports of
``bhola_acq``. The target fails when a patch does not apply, when the
solver or SymbiYosys is not installed, and unless each task ends as stated
above. ``make signoff`` and CI run it.

The invariant is written for this survivor. Two other mutants of the same
block, ``p1_first`` or ``p2_valid`` set to 1 at a stop, were run through
task ``prove`` on scratch copies, and each failed its own row of the
invariant at step 1 (``inv_p1_first``, ``inv_p2_valid``). Neither was run
through task ``outputs``, and a proof of either would need its own rows.

========  =====================================  =========================
survivor  how it was decided                     outcome
========  =====================================  =========================
8         abort checker, reset check's passes    caught
10        abort checker, reset check's passes    caught
90        induction proof of the combiner        proved unobservable at
          against the released RTL               the combiner's ports
========  =====================================  =========================

The checks of survivors 8 and 10 were first run on the 1.2 RTL (commit
aa08113). On the 1.3 RTL, with the patches moved onto it, ``make -j3
mutant-survivors`` passes: the unmutated RTL shows 0 faults of the abort
checker, and both mutants fail it with the lines above. The proof of
survivor 90 was first run on the combiner and lane of commit 9f09fa6, which
are those of the 1.3 draw (commit 67dcb54). On the 1.4 combiner and lane,
whose lanes clear the first word at the head of the loop, the same target
passed in 2 min 29 s, with every task ending as in the table above.

Release 1.4
-----------

The draw over the 1.4 RTL, in the whole sign-off of release 1.4 (commit
9739283), caught 27 of 30 over all modules and 19 of 20 in control logic,
with the survivors of the 1.3 draw under the same numbers::

    survivor 9 (all): rtl/acq_front_end.sv:98: u_fft.u_transpose.pass_abort stuck at 0 in 'pass_abort | abort_pending', in the logic of u_front_end.abort_event
    survivor 12 (all): rtl/acq_carrier_nco.sv:340: u_carrier_nco.abort_event stuck at 0 in '~abort_event', in the logic of u_carrier_nco.table_valid
    survivor 27 (all): rtl/acq_fft_twiddle.sv:69: bit 0 of a constant inverted in '{1'b0, a_padded[segment*SEGMENT +: SEGMENT]} + {1'b0, b_padded[segment*SEGMENT +: SEGMENT]} + 1'b1', in the logic of u_fft.u_stage_1.g_twiddle.u_twiddle.sum_re
    survivor 90 (control): rtl/acq_combiner.sv:291: bit 0 of a constant inverted in 'if (stop) begin', in the logic of u_combiner.p2_first

The 1.4 change rewrites the lanes and the FFT stage's delay line, but not
the lines of these four. In the same ``make signoff``, ``make -j3
mutant-survivors`` caught 9 and 12 with the abort checker, ``make
fft-twiddle-mutants`` caught 27's five segment patches, and ``make
mutant-combiner-proof`` proved 90 unobservable at the combiner's ports.
The survivor 90 patch moved one line up with the combiner, whose per-group
negated copies of the word are gone.
