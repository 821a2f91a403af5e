Release 1.1
===========

Release 1.1 adds the over-threshold count, OVER_COUNT at 0x068, with ID
version 0x02. It was made as an ECO on the released 1.0 layout, so that the
abstract, the pins and the timing that chip integration holds stay as they
were. This record follows run ``eco-1.1``: the RTL, bench and cases of
``eco/over_count.patch`` on the 1.0 sources, the 1.0 layout of run
``eco-hold3`` rebuilt, and the edit and repair of ``eco/``, all of commit
6b3cda0.

Start
-----

``make eco-start-check`` rebuilt 1.0 to its timing ECO from an empty build
folder, on a clean checkout of commit 6b3cda0, and compared ``eco.def`` with
the released one::

    eco-start-check: build/flow/bhola_acq/results/eco.def is the released 1.0 layout

Its SHA-256 is ``4eb4189645836c72caa074fe1865a44419f7e2de46f2adcc90e41488736d4ed3``
and the GDS streamed from it has 107,161,662 bytes, both as handed off. The
edit reads ``14_eco.odb`` and writes only under ``build/eco``, so the 1.0
database is still the released one after the 1.1 build.

What was added
--------------

The added logic was synthesized alone from ``eco/over_count_delta.sv`` and
placed as 230 cells. The repair added one hold buffer.

====================================  =====  ===============================
group                                 cells  placed beside
====================================  =====  ===============================
detector count (``found_count_q``,    24     the found flags, east
``count_low_q``, ``count_carry_q``,
``count_high_q``)
done crossing payload                 20     COMBINE_CYCLES, north
(``payload_q[67:48]``)
APB OVER_COUNT (``over_count_q``)     20     COMBINE_CYCLES, north
gates                                 166    the pins that they join
hold buffer of the repair             1
====================================  =====  ===============================

The 64 flops are scan flops, named as the fresh synthesis of the 1.1 RTL
names them. The gates of the count sit beside the detector, those of the
register read beside the APB register file, and the 20 inverters that carry
the count to the payload flops stand along the way between them, where the
seeding by the pins that they join put them.

.. image:: eco_area.png
   :width: 480

The picture shows the die with the added cells coloured: count flops blue,
payload flops green, OVER_COUNT flops magenta, gates red, the repair's buffer
orange. The three squares below it are 24 um windows around each register
group (``make eco-picture``). Detailed placement moved 45 of the new cells
over more than 12 rows from their seeds, the farthest by 11.6 um
(``count_high_q[3]``), since the sites nearer were taken.

Clock and scan
--------------

Each group joined the single leaf net of its clock gate's tree, whose
buffer is a ``BUFx16f``: 24 flops on ``u_detector.u_control_gate`` (29
before), 20 on ``u_done_handshake.u_payload_gate`` (48 before) and 20 on
``u_apb_regs.u_counts_gate`` (48 before). Each group entered a chain of its
own clock at the link where the detour was shortest:

=====  =====  ======  ======  ================================================
chain  clock  1.0     1.1     entered after
=====  =====  ======  ======  ================================================
0      clk    1,997   1,997
1      clk    1,998   2,018   ``u_combiner.combine_cycles[7]`` (payload)
2      clk    1,998   1,998
3      clk    1,997   1,997
4      clk    1,998   1,998
5      clk    1,998   1,998
6      clk    1,998   2,022   ``u_detector.sorted_magnitude[14]`` (count)
7      pclk   407     427     ``u_apb_regs.prdata_q[15]`` (OVER_COUNT)
=====  =====  ======  ======  ================================================

Routing and repair
------------------

The edit routed 297 nets again, the ones whose pins changed, and the
router touched 344 in all (sign-off's ``nets_rerouted``). The repair on
sign-off's parasitics of the edited layout found setup met and added one
hold buffer. Sign-off's ``frozen`` check against the 1.0 DEF, with no
exception::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=231 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=344

Timing
------

Worst slack of each mode and corner at sign-off, 1.0 (run ``eco-hold3``)
and 1.1 (run ``eco-1.1``), in ps. The worst paths are the same 1.0 paths in
both.

=====  ======  ===========  ===========  ==========  ==========
mode   corner  setup 1.0    setup 1.1    hold 1.0    hold 1.1
=====  ======  ===========  ===========  ==========  ==========
func   SS      +36.7        +36.7        +11.6       +11.6
func   TT      +148.9       +148.6       +6.9        +6.9
func   FF      +180.6       +181.1       +1.6        +1.6
shift  SS      +517.0       +517.1       +11.6       +11.6
shift  TT      +641.5       +641.5       +6.9        +6.9
shift  FF      +711.4       +711.5       +1.6        +1.6
=====  ======  ===========  ===========  ==========  ==========

The paths that start or end at an added cell, or end at the D input of
``prdata_q`` or ``pslverr_q`` (``eco/new_path_slack.py`` on the sign-off's
timing tables)::

    new paths: func SS setup: 208 endpoints, worst +133.0 ps from u_detector.count_high_q[0]$_DFF_P_/QN to u_detector.count_high_q[15]$_DFF_P_/D
    new paths: func FF hold: 164 endpoints, worst +5.3 ps from u_apb_regs.prdata_q[15]$_DFFE_PP_/QN to u_apb_regs.over_count_q[0]$_DFFE_PP_/SI
    new paths: shift SS setup: 241 endpoints, worst +800.5 ps from u_done_handshake.payload_q[56]$_DFF_P_/QN to u_apb_regs.over_count_q[8]$_DFFE_PP_/D
    new paths: shift FF hold: 164 endpoints, worst +5.3 ps from u_apb_regs.prdata_q[15]$_DFFE_PP_/QN to u_apb_regs.over_count_q[0]$_DFFE_PP_/SI

Four edits came before this one, each on the same 1.0 database:

* The first RTL kept the count in one 20-bit register with an enable, and
  the added logic was synthesized with the flow's period and no input
  delays. The count's add came out as a ripple of 20 stages, and its path
  from the found flags was not timed in that synthesis. Placed in free
  sites, it missed setup at SS by 356 ps, and by 70 ps after the repair.
* With input delays on the flags and a 650 ps period for the added logic
  alone, the miss was 232 ps, and 30 ps after the repair.
* Registering the sum of the flags alone left the 20-bit ripple in one
  cycle: -147 ps before the repair and +3.9 ps after it, too little to
  carry into sign-off.
* The count was then split in the RTL: the flags of a cycle are summed
  into a register, the low four bits add that sum, and their carry reaches
  the high sixteen bits through a register. The worst new path is now the
  16-bit increment, at +133.0 ps. The model and the bench did not change,
  since the count is complete long before the done event takes it.

A first seeding also let the nets of many pins, the resets and
``pass_start``, pull the count's gates 90 um from their registers towards
the middle of the die. The seeding now leaves nets of more than eight pins
out. The equivalence proof of the second edit found one flop of the added
logic (``count_carry_q``) missing from the layout, because its name carried
no bracket and the script that reads the added netlist skipped it. That
script now checks that every net of the added logic has one driver.

Clock tree at sign-off, 1.0 (``--only parasitics,clocks`` on the rebuilt 1.0
layout) and 1.1:

=====================  ========  ========
figure                 1.0       1.1
=====================  ========  ========
``clk`` insertion      207.2 ps  207.4 ps
``clk`` skew           30.9 ps   30.9 ps
port register skew     13.8 ps   13.7 ps
clock slew, worst      43.0 ps   43.0 ps
=====================  ========  ========

Verdicts
--------

Both sign-off runs of release 1.1 are in the sign-off record ("Sign-off
runs"). ``equiv`` proved the final netlist equal to the fresh synthesis of
the 1.1 RTL, and ``rtl`` compared it with the RTL. The project's own
``make eco-equiv`` proved it equal to the 1.1 RTL as well.

Not checked
-----------

The flow's typical corner is not repaired, as in 1.0. The repair times the
nets that it routes again on the flow's extraction, and the sign-off's own
timing of the final layout is the figure above.
