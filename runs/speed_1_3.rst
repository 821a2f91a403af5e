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
