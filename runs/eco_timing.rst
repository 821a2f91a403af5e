Port budgets in the ECO's timing
================================

The sample inputs (``smp_valid``, ``smp_data[*]``) have the smallest setup
slack of any port group at SS. In release 1.3 the ECO read them at +16.1 ps
and sign-off read +10.2 ps on the same layout. The ECO times every net on
sign-off's parasitics except the ones that it routes again, whose extraction
is pessimistic, so the wires could not explain an optimistic ECO. The cause
was in the constraints, as the stages read them.

Cause
-----

The port budgets count from a reference register, the one whose clock
arrival is nearest the mean of all registers. ``at_mean_arrival`` chooses it
when the constraints are read, from the arrivals that the timer has at that
moment. Sign-off loads its parasitics first. The ECO, global routing and
detailed routing read the constraints as they open the database
(``load_corner_stage``), before any wire is loaded, and keep that register
once the parasitics are read. On the 1.3 layout it was
``u_combiner.g_lane[14].u_lane.accumulator_inverted[51]``, which on
sign-off's parasitics sits 6.4 ps under the mean at SS. Sign-off chose
``u_epoch_store.g_pair[1].data_q[72]``.

An input path starts at the late clock arrival of the reference register
plus the budget, so the ECO started the inputs on ``clk`` 6.7 ps early at
SS. The same register made their hold at FF look 5 ps worse than it is. The
APB inputs count from another register, for ``pclk``, which was 2.7 ps
early.

The worst sample-input path, ``smp_valid`` to ``u_stall.smp_stall_port``,
was timed on ``14_eco.odb``, opened as ``flow/eco.tcl`` opens it but with
sign-off's SPEF of that layout in every scene, so that only the constraints
differed. From the ECO's session (ps)::

             20.0    0.2  212.4 ^ u_combiner.g_lane[14].u_lane.accumulator_inverted[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   612.0  824.4 v input external delay
       0.7   12.9    1.1  825.5 v smp_valid (in)
                          938.7   data arrival time
             11.1    0.0 1010.5 ^ u_stall.smp_stall_port$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
                   -25.1  955.4   library setup time
                           16.8   slack (MET)

From sign-off (``signoff run signoff/bhola_acq-1.3.toml --only slack``, ns)::

                        0.0400    0.0012    0.2191 ^ u_epoch_store.g_pair[1].data_q[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.6120    0.8311 v input external delay
         1    0.7131    0.0129    0.0012    0.8323 v smp_valid (in)
                                            0.9453   data arrival time
                        0.0111    0.0000    1.0107 ^ u_stall.smp_stall_port$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
                                 -0.0251    0.9555   library setup time
                                            0.0102   slack (MET)

The rest of the path agrees: 114.3 against 114.2 ps from the port to the
flop, the same slew at the port (12.9 ps, from the same driving cell), a
capture clock 0.2 ps apart, the same setup time, uncertainty and derates,
and no reconvergence credit in either. The ECO's own figure, +16.1 ps, is
0.7 ps lower than the +16.8 ps above, because it times the 64 nets that it
routed again on the flow's extraction.

Fix
---

``read_port_budgets`` in ``flow/corners.tcl`` reads both modes' constraints
again and propagates the clocks. It is called by ``flow/eco.tcl`` after
sign-off's parasitics are read, by ``flow/global_route.tcl`` after the first
estimate from the global routes, and by ``flow/detail_route.tcl`` after that
estimate and again after the extraction. The constraints written out after
the second reading, in the functional mode, differ from the first only in
the reference pins, with one minimum and one maximum delay on each port.

The clock tree stage already reads its constraints after the placement
estimate. Reading them again there changed no figure, so it is left as it
is.

Results on the 1.3 layout
-------------------------

The same session on ``14_eco.odb``, with sign-off's SPEF, before and after
the change. Sign-off's figures are from the slack check above. Setup is at
SS and hold at FF (ps):

=================== ===== =================================================== ========= ========= ==========
port group          check worst path                                          sign-off  ECO, 1.3  read again
=================== ===== =================================================== ========= ========= ==========
sample inputs       setup ``smp_valid`` to ``u_stall.smp_stall_port``         +10.2     +16.8     +9.1
sample inputs       hold  ``smp_data[30]`` to ``group_data[30]``              +6.5      +1.5      +6.4
``res_ready``       setup to ``u_result_port.rank[2]``                        +78.2     +84.6     +76.9
``res_ready``       hold  to ``u_stall.res_stall_port``                       +25.1     +20.0     +24.9
APB inputs          setup ``apb_paddr[9]`` to ``carrier_phase[31]``           +4,047.3  +4,050.0  +4,047.1
APB inputs          hold  ``apb_pwdata[14]`` to ``payload_q[56]``             +3.3      +4.3      +2.0
``res_data``        setup ``u_result_port.res_data[52]`` to ``res_data[52]``  +115.5    +87.4     +98.1
``res_data``        hold  ``u_result_port.res_data[38]`` to ``res_data[38]``  +56.6     +49.6     +46.5
``smp_ready``       setup ``u_sample_port.ready_q`` to ``smp_ready``          +85.6     +51.8     +56.8
``smp_ready``       hold  ``u_sample_port.ready_q`` to ``smp_ready``          +41.4     +30.7     +24.2
=================== ===== =================================================== ========= ========= ==========

The inputs now agree within 1.3 ps, on the safe side. The ECO's session
chooses ``u_detector.abs_max[49]``, whose arrival sits on the mean at SS
(202.06 ps midway between early and late) but whose late arrival is 220.1 ps,
1.0 ps after that of sign-off's register. Registers that are equally near the
mean differ that much in late arrival, so the choice itself leaves about
1 ps either way. With the ECO's own parasitics the sample inputs read +8.4 ps,
the 0.7 ps of the nets routed again included.

Outputs
-------

The outputs do not agree, before or after, and the ECO is the pessimistic
side. The two timers read the reference register of an output delay
differently. Sign-off takes its arrival on the side of the data path (late
for setup, early for hold) with no credit. The layout tool takes it as a
capture clock (early for setup, late for hold) and credits the clock path
that it shares with the launching flop. The gap is therefore the spread
between late and early arrival at the reference (34 to 36 ps at SS on the
registers above) less that credit, and it changes with the register chosen.
For ``res_data[52]`` at SS, from the ECO's session (ps)::

             28.6    0.7  217.4 ^ u_result_port.res_data[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          481.4   data arrival time
             37.9    1.5 1017.0 ^ u_detector.abs_max[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    17.4 1004.5   clock reconvergence pessimism
                  -425.0  579.5   output external delay
                           98.1   slack (MET)

and from sign-off's timing script of the same run, with this path reported
(ns)::

                 0.0286    0.0007    0.2175 ^ u_result_port.res_data[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                     0.4815   data arrival time
                 0.0400    0.0012    1.0521 ^ u_epoch_store.g_pair[1].data_q[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0000    1.0221   clock reconvergence pessimism
                          -0.4250    0.5971   output external delay
                                     0.1155   slack (MET)

For hold on ``res_data[38]`` at FF, the ECO takes the reference at 137.7 ps
late with 10.5 ps of credit, and sign-off at 117.1 ps early with none. The
data arrives at 181.7 ps in both. The order of reading can't change this, and
no margin is given for it, because it only makes the ECO stricter and no
output path is near a margin (the lowest is ``smp_ready`` at +56.8 ps at SS
and +24.2 ps at FF).

Earlier stages
--------------

Global and detailed routing open their database the same way, so the same
cause applies there. Each stage's saved database was opened as the stage
opens it, and the sample inputs timed on its own parasitics, with the
constraints as the stage read them and read again (setup at SS, hold at FF,
ps):

================== ====================== ============== ==============
stage              parasitics             as read        read again
================== ====================== ============== ==============
clock tree         placement estimate     +25.4 / +8.2   +25.4 / +8.2
global routing     global routes          +4.5 / +9.9    -7.5 / +17.8
detailed routing   the flow's extraction  -1.0 / +15.5   -7.5 / +19.9
================== ====================== ============== ==============

Opened this way, global and detailed routing read the worst slacks of
their logs within 0.1 ps, and the clock tree within 0.6 ps. Global routing
repairs hold on its own figures, and the second delay cell on the worst
sample-input path of 1.3 (``hold6332``) was put in there.

ECO run again
-------------

The ECO stage was run again with the change, from ``13_detail_route.odb``
of 1.3 into a folder of its own, and sign-off's slack check timed its
layout. It opened at -6.4 ps at SS on sign-off's parasitics where 1.3's
opened at +1.3 ps, and took 83 steps down and 27 removals of hold delay
cells, against 48 and 12::

    eco: sign-off parasitics: slow       setup WNS -6.4 TNS -26.6 ps, hold WNS 10.3 TNS 0.0 ps
    eco: 83 steps down and 27 removals of hold delay cells on paths under 20 ps at SS
    eco: slow       setup WNS 19.6 TNS 0.0 ps, hold WNS 10.2 TNS 0.0 ps
    eco: fast       setup WNS 94.2 TNS 0.0 ps, hold WNS 2.0 TNS 0.0 ps

    PASS  slack        42 of 42 items passed, 518 s
    figures: period_ns=0.833 setup_slack_ns=0.01949 hold_slack_ns=0.002101

=================== ===== ========= =========
port group          check ECO       sign-off
=================== ===== ========= =========
sample inputs       setup +19.6     +22.1
sample inputs       hold  +4.9      +5.0
``res_ready``       setup +76.7     +77.2
``res_ready``       hold  +24.9     +25.4
APB inputs          setup +4,047.1  +4,048.3
APB inputs          hold  +2.0      +3.3
``res_data``        setup +98.7     +117.2
``res_data``        hold  +46.5     +56.3
whole layout        setup +19.6     +19.5
whole layout        hold  +2.0      +2.1
=================== ===== ========= =========

Sign-off's setup slack at SS rose from +10.2 to +19.5 ps, and its worst
path is now inside the detector. The sample inputs' worst path is
``smp_valid`` to ``u_sample_port.group_valid``. Timed with sign-off's SPEF
of this layout, the ECO's session reads +22.1 ps on it, as sign-off does.
The 2.5 ps that the ECO's own figure lacks is the extraction of the 94 nets
that it routed again, 2.1 ps of it on the output net of ``_096564_`` (1.7 fF
in the flow's extraction, 1.5 fF in sign-off's).

Not checked
-----------

The stages from the clock tree to detailed routing were not run again, so
the hold cells that global routing would now leave out of the sample inputs
are not counted. The rerun ECO's layout had only sign-off's slack check (no
GDS, DRC or whole sign-off). The shift mode was compared only by its worst
slacks. Hold at FF reads +2.0 ps in the rerun ECO and +2.1 ps at sign-off.
Setup at SS reads +409.6 ps in the ECO and +424.1 ps at sign-off, the same
gap as in 1.3, and that path was not traced.
