Release 1.3: the 833 ps speed grade
===================================

Release 1.2 closed at 941 ps. Release 1.3 is the same function at 833 ps
(1.2 GHz) on a new layout that keeps 1.2's ports, pins, outline and supply
straps. This record gives the measurement of the 1.2 RTL at the new period,
each RTL change with the path that it fixed, the flow changes, and the runs
that failed on the way.

Moving the period
-----------------

Every value derived from the core period moved with it: the clock in both
SDC files, the one-period ``set_max_delay`` bounds on ``rst_n``,
``scan_out`` and both crossings (four in the functional mode, two in
shift), ``design.json`` (so the bench and the power check run at 833 ps),
the flow's target period and its check in global placement, and the
periods in the integration notes. The project's own runs of the bench (stall
check, idle macro model) and the four-state reset check take the period
from ``design.json`` as ``+period_ns``. The port budgets stay at their values
in ns.

The 1.2 RTL at 833 ps
---------------------

The 1.2 RTL and flow were run at 833 ps through placement (``make
unit-slack`` on commit aa08113). At global placement, before any timing
repair, 81 endpoints were under zero and 1,130 under +50 ps, with ideal
clocks at SS:

======================== ======= ========= ======== ====== ====== ====== ========= ========
unit                     < -100  -100..-50 -50..-25 -25..0 0..25  25..50 under 0   worst ps
======================== ======= ========= ======== ====== ====== ====== ========= ========
FFT twiddle              19      8         6        18     50     11     51        -148.8
carrier NCO              0       4         3        2      6      17     9         -82.8
FFT butterfly and lines  0       0         3        7      11     18     10        -40.7
lane accumulate          0       0         0        7      86     786    7         -17.0
detector                 0       0         0        4      6      2      4         -4.8
front end other          0       0         0        0      16     34     0         +8.0
sample port              0       0         0        0      0      2      0         +27.3
output ports             0       0         0        0      0      1      0         +40.4
all                      19      12        12       38     175    871    81
======================== ======= ========= ======== ====== ====== ====== ========= ========

The placement's repair then met every path with ideal clocks, by upsizing
and by SLVT cells (14.5% of 50,650 cells), and left 277 endpoints under
+50 ps, 51 of them FFT twiddle products at +9.1 to +25 ps. Routed and
recovered with the 1.2 flow, the layout ended at +11.7 ps at SS on
sign-off's parasitics, with 35.41 mW in all and 9.02 mW of standard cells
on the workload run at 833 ps.

The worst path of each group at global placement:

=========================== ===================================================================== ==========
group                       path                                                                  slack (ps)
=========================== ===================================================================== ==========
FFT twiddle                 ``u_fft.u_stage_1...u_twiddle.im_minor_q[0]`` to ``out_im[16]``      -148.8
carrier NCO                 ``u_carrier_nco.step_q[0]`` to ``phase_q[31]``                        -82.8
FFT butterfly               ``u_fft.u_stage_3.out_re[0]`` to ``u_stage_4.line_im[0][19]``         -32.8
lane, from the word         ``u_combiner.g_group[0].sign_copy[3]`` to a lane accumulator           -17.0
lane loop                   accumulator to accumulator                                             +66.5
detector                    ``u_detector.abs_max[0]`` to ``mag_value[15]``                         -4.8
sample input                ``smp_valid`` to ``u_sample_port.samples_owed``                        +27.3
sample output               ``u_sample_port.ready_q`` to ``smp_ready``                             +40.4
reset to ``smp_ready``      ``rst_n`` to ``smp_ready`` (one-period bound, 612 ps outside)          +56.9
reset to ``res_valid``      ``rst_n`` to ``res_valid`` (one-period bound, 425 ps outside)          +182.0
=========================== ===================================================================== ==========

The lane loop itself kept +66.5 ps; the lane's failing paths came in from
the word side. The three carry chains named by the 1.0 closure (NCO phase,
FFT twiddle products, the butterfly adds into stage 4) and the lane were
changed in the RTL, in that order of failure.

RTL changes
-----------

Each change is bit-exact to the model in every locked run and keeps the
combine count at 14,336 cycles. None moves a group by a cycle, so no port
behaviour changed. Slacks are at global placement (before repair) and after
the placement's repair, ideal clocks at SS, from the worktree of each
change against the same 1.2 baseline.

FFT (commit 1c7869e)
    The twiddle's two products are added in 6-bit segments formed for
    either carry in, and the sum is registered from the rounding bit up with
    a sticky bit for the bits below; rounding and the increment take the
    next cycle. The register sits inside the stage's delay-feedback loop and
    takes one slot of its delay line (stage 1: 30 to 29, stage 2: 14 to 13),
    so each loop still takes 32 or 16 steps and the stage offsets (33, 50,
    59) and the output index (65) stand. The constant products and the
    butterfly adds use the same segmented add. Twiddle worst -148.8 to
    +51.0 ps, butterfly into stage 4 -32.8 to +181.8 ps, FFT endpoints under
    zero 61 to 0. 82 flops added, 70 delay-line flops and 3 constant flops
    taken out.

Carrier NCO (commit c358b75)
    The phase and the three sample phases are split into bits 10 to 0, 21
    to 11 and 31 to 22, each part with the carry that the part below
    registered at its last advance. The low part runs two groups ahead of
    the high part and the middle part one, primed by two flags on the two
    edges after a start, so the parts are in step before the first group.
    The triple step is formed in the same three parts. Phase accumulate
    -82.8 to +131.4 ps, triple step -56.4 to +153.1 ps, table registers
    +25.9 to +82.5 ps. No group takes a cycle more, so the code generator's
    taps keep their alignment. 12 flops and two clock gates added, in stall
    region 0.

Lane accumulate (commit 04f04ed)
    The first-word clear moved into the final select (first cell, clipped
    limit or sum), the add is 12 bits wide, and the upper four bits and the
    clip test are formed beside it for either carry, because the operand's
    upper bits are its sign. The negated first cell is formed once per
    group and shared by its four lanes. Word side -17.0 to +18.9 ps (+15.5
    to +48.4 after repair), loop +66.5 to +82.8 ps (+54.8 to +75.0). Lane
    endpoints under 50 ps after repair: 147 to 1. SLVT cells on the worst
    path of each of the 2,048 accumulator bits after repair: loop paths 47%
    to 39% of their cells, word-side paths 49% to 41%.

Sample port (commit 04f04ed)
    Every flop that ``smp_valid`` reaches selects, in the RTL, between two
    next values formed from registers and ``rst_n``. Input +27.3 to +68.4
    ps, output from ``ready_q`` +40.4 to +96.1 ps. Synthesis restructures the
    selection: ``smp_valid`` still passes four cells on its way to some
    flops, so the gain is partly placement.

All four together (commit 67dcb54) left no endpoint under zero at global
placement and 26 under +50 ps, against 81 and 1,130:

======================== ======= ========= ======== ====== ====== ====== ========= ========
unit                     < -100  -100..-50 -50..-25 -25..0 0..25  25..50 under 0   worst ps
======================== ======= ========= ======== ====== ====== ====== ========= ========
detector                 0       0         0        0      2      2      0         +0.2
output ports             0       0         0        0      1      0      0         +14.2
front end other          0       0         0        0      0      8      0         +31.8
lane accumulate          0       0         0        0      0      5      0         +34.6
FFT twiddle              0       0         0        0      0      8      0         +36.7
all                      0       0         0        0      3      23     0
======================== ======= ========= ======== ====== ====== ====== ========= ========

After the placement's repair 4 endpoints were under +50 ps (worst +37.2)
and 10.2% of 55,221 cells were SLVT. The changes added about 4,600 placed
cells (9,246 to 9,751 um2 of cells), most of them in the lanes' carry
selection.

Flow changes
------------

Clock tree
    ``make clock-power`` timed the clock stage of the 1.2 RTL at 833 ps with
    each tree, annotated with the activity of sign-off's workload run on
    every pin that it names. The SLVT tree was taken:

    ====================== ============= =============
    figure                 LVT tree      SLVT tree
    ====================== ============= =============
    tree cells             1,476 LVT     770 SLVT
    internal power         1.37 mW       1.07 mW
    switching power        1.34 mW       1.23 mW
    leakage                0.08 mW       0.28 mW
    clock class, total     2.79 mW       2.59 mW
    ``clk`` mean at SS     261.7 ps      215.7 ps
    skew at SS             17.3 ps       26.5 ps
    setup SS after step    +7.2 ps       +23.5 ps
    hold cells             2,250         2,063
    ====================== ============= =============

Port buffers
    The clock step sizes every port buffer to ``BUFx4`` (SLVT on the sample
    and result ports) and the reset gates of ``smp_ready`` and
    ``res_valid`` to SLVT, brings back any that its repair made smaller, and
    holds them. A first version held them before the repair: the repair then
    put inverter pairs behind the held buffers, and ``smp_ready`` ended at
    -15.3 ps after the tree. Held after the repair, it met.

Hold delay cells on the sample inputs
    The first routed layout of the 1.3 RTL (run ``speed-1.3-first``) ended
    at +1.3 ps at SS on sign-off's parasitics. The 22 lowest endpoints were
    all in the sample port, 19 of them ``smp_data`` into ``group_data``
    through three hold delay cells. The budget counts from the mean clock
    arrival and the derates act on the whole latency on both sides, so at
    FF those paths need about 35 ps of delay; the clock step, repairing on
    estimated clock wires, had put in about 49 ps. Every other endpoint was
    at +20 ps or more, the recovery's floor. The ECO now shrinks those cells
    where hold keeps its margin: 48 steps down and 12 removals, and the ECO
    ended at +16.1 ps (+10.2 ps at sign-off).

Recovery margins
    1.2 kept the slacks of 1.1 (40 ps at SS, 185 ps at FF), which at 833 ps
    would have held every cell on an FF path. The ECO keeps 20 ps at SS and
    60 ps at FF. The recovery took SLVT from 6,849 to 2,254 cells and the
    logic's leakage at SS from 483 to 326 uW.

Timing at 833 ps
----------------

Sign-off's ``slack`` on the layout of run ``rel-1.3`` (ps, worst of each
mode and corner):

======== ========= ========= =========
mode     corner    setup     hold
======== ========= ========= =========
func     SS        +10.2     +10.7
func     TT        +64.6     +6.6
func     FF        +92.5     +2.1
shift    SS        +424.1    +10.7
shift    TT        +550.7    +6.6
shift    FF        +618.3    +2.1
======== ========= ========= =========

Ports (``scripts/port_slack.py``, setup at SS, hold at FF, ps):

================== ======== ======== ======== ======== =========
group              budget   in       out      hold in  hold out
================== ======== ======== ======== ======== =========
sample             612 ps   +10.2    +65.2    +6.5     +41.4
result             425 ps   +78.2    +115.5   +25.1    +56.6
APB and interrupt  5 ns     +4,047.3 +4,801.1 +3.3     +47.4
================== ======== ======== ======== ======== =========

The reset-gated outputs keep their one-period bound with the output delay
inside it: ``rst_n`` to ``smp_ready`` +68.1 ps at global placement and
+89.8 ps after the placement's repair (+56.9 and +61.9 ps for the 1.2 RTL),
``rst_n`` to ``res_valid`` +136.7 and +223.9 ps. On the routed layout,
timed by the flow on sign-off's parasitics, ``rst_n`` to ``smp_ready`` has
+65.3 ps (1.2: +161.2 ps at 941 ps).

The clock reaches the flops at 202.2 ps on average at SS (sign-off), skew
29.9 ps, port skew 9.5 ps, clock slew 41.7 ps. SLVT cells are 3.9% of the
57,893 cells of the signed-off layout (``make vt-check`` on ``eco.def``).

Power
-----

Sign-off's power check on the whole workload run at 833 ps (54,418 ns, 0.955
of 1.2's 56,969 ns), split by ``make power-split``:

=============================== ======== ======== =======================
figure (mW)                     1.2      1.3      target of 1.3
=============================== ======== ======== =======================
``power_mw``                    34.71    35.17    at most 37.2
macros, fixed per instance      24.00    24.00
macros, their Liberty power     2.34     2.38
standard cells                  8.37     8.79     at most 9.6
  flops                         3.50     3.82
  clock tree buffers and gates  2.57     2.40
  other logic                   2.29     2.57
leakage of standard cells       0.91     1.20
  of which SLVT cells           0.11     0.42
=============================== ======== ======== =======================

By unit, each unnamed cell given to the unit of the registers that it
feeds:

======================= ========== ==========
unit                    1.2 (mW)   1.3 (mW)
======================= ========== ==========
``u_combiner``          2.70       3.03
clock tree              2.43       2.24
``u_epoch_store``       2.09       2.14
``u_front_end``         1.19       1.27
``u_fft``               1.02       1.10
``u_corner_turn``       0.43       0.44
``u_detector``          0.37       0.40
``u_carrier_nco``       0.13       0.15
ports and top           0.12       0.14
``u_sequencer``         0.12       0.13
``u_sample_port``       0.04       0.05
``u_result_port``       0.01       0.01
======================= ========== ==========

The combiner's lanes grew most (the carry selection of each accumulator);
the clock tree drew less with SLVT buffers. The 1.2 column is the record of
release 1.2 at 941 ps.

Runs that failed or were left
-----------------------------

* ``speed-1.3-first``: routed at +1.3 ps at SS on sign-off's parasitics,
  with the sample inputs over-delayed for hold (above). The ECO's trimming
  followed.
* The clock stage with port cells held before its repair: ``smp_ready`` at
  -15.3 ps after the tree. Holding moved after the repair.
* The first whole sign-off of the 1.3 layout (in the working build, commit
  c6c91be's flow) passed every check but ``record``, which needs a row of
  its own (``--record``).
* ``make floorplan-check`` fails the utilization at the floorplan, 54.21%
  against 53% within 1 point (52.93% for the 1.2 RTL at 833 ps). It stands
  open in ``signoff/pending``. The growth is in the combiner (21,710 to
  24,308 cells by ``make units``): each of the 128 accumulators now has a
  3:1 final select, a 2:1 select of its first value by the lane's negate,
  and the upper bits formed for either carry. One attempt was measured in a
  scratch copy and not landed: the upper four bits added after the carry
  (``upper + {4{sign}} + carry``) in place of the two candidates gave 54.08%
  at the floorplan, with the lanes still at +47.2 ps at global placement.
  About 85 um2 of synthesized cells must go to reach 54.0%.
* The proof that mutant 90 changes nothing at the combiner's ports did not
  close (``runs/mutants.rst``).
