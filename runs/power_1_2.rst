Release 1.2: power recovery
===========================

Release 1.1 was signed off at 63.40 mW. Release 1.2 is the same function on
a new layout that keeps 1.1's ports, pins, outline and supply straps, and
signs off at 34.71 mW. This record gives the power before and after, the RTL
and flow changes that made the difference, the macro gates' timing and
places, and the runs that failed on the way. The figures of the release come
from run ``rel-1.2`` (commit 6e87c6b), whose layout the whole sign-off
rebuilt bit for bit from a clean checkout.

Where the power went
--------------------

``scripts/power_split.py`` splits sign-off's power report by cell class and
by unit, from ``power/instances.tsv``, the activity of the workload run and
the layout's netlist. Its class sums equal sign-off's figures in both runs.
The 1.1 column is the power check of the 1.1 whole sign-off, and ``make
power-split-1.1`` gives the same table from the rebuilt 1.1 layout.

=============================== ======== ======== =======================
figure (mW)                     1.1      1.2      target of 1.2
=============================== ======== ======== =======================
``power_mw``                    63.40    34.71    at most 36.0
macros, fixed per instance      24.00    24.00
macros, their Liberty power     29.94    2.34
standard cells                  9.45     8.37     at most 8.5
  flops                         4.05     3.50
  clock tree buffers and gates  2.77     2.57
  other logic                   2.63     2.29
leakage of standard cells       1.34     0.91
  of which SLVT cells           0.65     0.11
=============================== ======== ======== =======================

Flops, clock and other logic each include their own leakage. By unit, with
each unnamed cell given to the unit of the registers that it feeds:

======================= ================== ==================
unit                    1.1 (mW)           1.2 (mW)
======================= ================== ==================
``u_epoch_store``       24.21              2.09
``u_front_end``         4.17               1.19
``u_corner_turn``       3.14               0.43
``u_combiner``          3.07               2.70
clock tree              2.62               2.43
``u_fft``               1.14               1.02
``u_detector``          0.42               0.37
``u_carrier_nco``       0.14               0.13
``u_sequencer``         0.12               0.12
ports and top           0.14               0.12
``u_result_port``       0.08               0.01
``u_sample_port``       0.07               0.04
other units             0.08               0.08
======================= ================== ==================

The macro column excludes the fixed 24.0 mW. In 1.1 the clock gates of 12
register groups (582 flops) were open at every edge of the workload and 231
flops ran on the free clocks, so 743 flops of ``clk`` were clocked at every
edge (0.87 mW). In 1.2 no ``clk`` gate is open at over 99% of the edges,
and only the 231 registers on the free clocks are clocked at every edge
(0.19 mW, most of it the sequencer's).

Changes
-------

* Macro clock gates. Each SRAM wrapper clocks its macro through a gate of
  its own, opened by the access (``ce & ~hold``, and in the code memory
  the hold that code writes bypass). In the workload the gates open on
  6.8% of the edges (corner turn), 3.4% (each epoch bank) and 1.2% (code
  memory).
* Idle gating. The sample port register, the front end's counters and low
  sum stage, the code generator's and NCO's control and the result data
  register (224 flops) take the stall term and the unit's own activity. The
  control gates of the combiner, FFT, FFT transpose, detector, corner turn
  and epoch store (364 flops) take ``(~hold & active) | clear``. In the
  workload these gates now open on 14% to 28% of the edges.
* Clock step. Each macro gate is sized to ``ICGx8DC``, placed at its
  macro's clock pin and fed through a buffer of its own from the tree net
  that brings the macro about 50 ps ahead of its neighbours (below).
* Clock tree. LVT buffers but for the first two levels, which are SLVT.
* Recovery. After the timing ECO, SLVT cells are swapped to LVT where
  every path through them keeps 40 ps at SS and 185 ps at FF: 4,147 swaps,
  SLVT from 5,120 of 55,540 cells (9.2%) to 973 (1.8%), logic leakage at
  SS from 422 to 277 uW.

Macro gates of the release
--------------------------

Leads are the flow's, at the ECO stage on sign-off's parasitics: the macro
clock pin's arrival ahead of the mean flop within 30 um. Enable slacks are
sign-off's (``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``), at the gate's
``ENA`` against the gate's own clock. Slew is at the gate's clock pin at
SS, and at the macro's clock pin it is 32.0 to 32.6 ps.

=================== =========== ====== ====== ========= ============ ==========
macro               1.1 lead SS lead   lead   gate      enable setup enable
                                SS     FF     slew      SS           hold FF
=================== =========== ====== ====== ========= ============ ==========
corner turn         21.1        52.2   34.8   33.2      +450.5       +119.4
epoch bank 0        46.6        57.5   39.1   21.0      +382.8       +155.7
epoch bank 1        47.0        55.0   36.4   23.8      +395.7       +149.0
epoch bank 2        53.0        49.5   30.6   28.8      +407.3       +144.0
epoch bank 3        49.6        49.4   30.0   24.4      +345.3       +150.2
epoch bank 4        50.3        48.4   29.6   25.2      +401.2       +151.5
epoch bank 5        48.9        48.5   29.6   29.6      +347.8       +145.4
epoch bank 6        51.7        38.1   22.8   49.0      +327.7       +170.0
epoch bank 7        51.0        27.4   16.7   25.4      +317.9       +151.3
code memory         48.4        37.4   23.2   32.4      +267.3       +116.4
=================== =========== ====== ====== ========= ============ ==========

The tightest enable is the code memory's, from
``u_front_end.u_code_gen.pair_index_q[4]``. Banks 6 and 7 and the code
memory lead by less than the 50 ps aim, because the nets that the ranking
tried reached them later than the tree's ideal; every hold at their inputs
still passes at sign-off. The 1.1 leads are those of its clock step, on
wires estimated from the placement.

.. image:: macro_gates.png
   :width: 600

The picture (``scripts/macro_gates_picture.py`` on the release DEF) shows
the macros in grey, each macro gate in red beside its macro's clock pin, the
tap buffers in blue beside their tree drivers, the feed from tap to gate in
orange, and the other clock gates in green.

Timing of the release
---------------------

Sign-off's slack (ps), release 1.1 against 1.2:

===== ====== ========== =========== ========= ===========
mode  corner 1.1 setup  1.2 setup   1.1 hold  1.2 hold
===== ====== ========== =========== ========= ===========
func  SS     +36.7      +36.9       +11.6     +9.8
func  TT     +148.6     +155.7      +6.9      +4.9
func  FF     +181.1     +186.3      +1.6      +1.4
shift SS     +517.1     +548.2      +11.6     +9.8
shift FF     +711.5     +739.9      +1.6      +1.4
===== ====== ========== =========== ========= ===========

Setup is at or above 1.1's at every corner. Hold is 0.2 ps lower at FF and
1.8 ps lower at SS, both met; the worst hold paths are again scan shift
paths between flops behind different gates, repaired by the stages to 3 ps
and by the ECO to 1 ps. The port budgets, from ``scripts/port_slack.py`` on
the sign-off's timing tables (ps):

=================  ======  ======  =========  ==========  =========  =========
group              budget  corner  setup in   setup out   hold in    hold out
=================  ======  ======  =========  ==========  =========  =========
sample             612 ps  SS      +93.9      +127.1      +28.9      +141.9
sample             612 ps  FF      +186.3     +198.9      +6.3       +73.2
result             425 ps  SS      +138.4     +246.0      +50.4      +129.5
result             425 ps  FF      +294.9     +357.9      +15.3      +65.8
APB and interrupt  5 ns    SS      +4,127.6   +4,791.5    +14.8      +93.7
APB and interrupt  5 ns    FF      +4,529.2   +4,878.9    +2.1       +47.0
=================  ======  ======  =========  ==========  =========  =========

The result inputs lost about 60 ps of setup against 1.1 (+199.6 at SS),
because the LVT tree reaches the port registers later. The clock reached
the flops at 246.2 ps on average at SS (sign-off), skew 24.5 ps, clock
slew 35.0 ps.

Runs of the release layout that failed
--------------------------------------

* ``idle-gates-moved-pins`` (RTL f00e939 with the new clock step): power
  34.37 mW and standard cells 8.03 mW, but the pin placer, fed a new
  netlist, had moved 179 of the 204 signal pins from their 1.1 places,
  which the frozen table forbids. The pin stage now places every pin from
  ``flow/pins_1_1.tcl``, written from the 1.1 DEF by
  ``scripts/frozen_pins.py``; the placed pins equal 1.1's, 204 of 204.
* ``frozen-pins``: frozen passed, power 34.72 mW and standard cells 8.38
  mW, but sign-off's ``port_buffers`` failed on ``scan_in[0]``, which met
  its first scan flop with no buffer. In 1.1 a hold delay cell had happened
  to sit there. The clock step now buffers every scan input that reaches a
  cell other than a buffer.

The clock tree's power moved by 0.4 mW between the first two runs (2.05 and
2.43 mW in the tree's buffers, the same count of 1,216 to 1,221 buffers but
more ``BUFx12f`` and fewer ``BUFx4``), with no change to the tree's
settings, only to the placement around it. That spread is about as large as
the 0.13 mW left under the standard-cell target.

Flow development on the macro gates alone
-----------------------------------------

The runs below used the RTL of commit 47aa585, which has the macro gates
and not yet the idle gating, and the configuration's 1.0 name.

Clock step
~~~~~~~~~~

The 1.1 clock step took every macro clock pin off ``clk`` and joined it to
an ungated tree net through a buffer of its own. With the macro gates that
leaves each gate without a load and the macro on the free clock. The step
now takes the gate's clock pin off ``clk`` instead, sizes the gate to
``ICGx8DC`` beside the macro's clock pin, and hangs it on the tree after
the tree is built. ``ICGx8DC`` drives the 25 fF clock pin in about 35 ps
with 45 ps of slew at SS, where ``ICGx1`` gives 130 ps and 270 ps.

Hung straight on the tree, the gates moved the flops behind their tree nets
later. The ``ICGx8DC`` clock pin is 5.7 fF against 0.5 fF for the
``BUFx4`` that each macro had before, and the wire to the gate hangs on the
same net. The skew among the flops rose from 24.7 ps to 53.9 ps in run
``macro-gates-direct``, on the combiner's and epoch store's gated branches
below ``clknet_3_3__f_clk``, which also carried the wire to bank 1's gate.
Counting the delay that a join adds to the net's own sinks against that net
brought it to 33.2 ps. With LVT tree buffers, which are weaker, the same
joins gave 39.6 ps and a latest flop at 296.7 ps. A buffer of its own at
the tap, placed beside the tap net's driver, takes the wire off the tree:
the nets then moved by 0.4 to 1.6 ps, and the skew stayed within 1 ps of
the bare tree's.

Two faults showed in the gates' places. The code memory's gate ended 15 um
from its clock pin, drawn towards its tap, so the gates are now legalized
before the tree and fixed there. With the wire off the tree, the
ranking's 0.05 ps a micron let the code memory's gate take a tap 160 um
away, with 126 ps of slew at its clock pin. Distance now counts 0.2 ps a
micron, and a gate slew over 60 ps counts against a net.

The tree's trunk carries half its insertion delay: the root buffer's output
was at 74 ps and the first level's at 118 to 127 ps at SS. Swapping the
nine buffers of the first two levels to SLVT brought the latest flop from
291.5 ps to 275.5 ps. An SLVT root cell for the builder was tried first,
but the builder used it at the root of every gated branch as well (208
cells), and the skew went to 47.3 ps.

============================ ============ ======================= ========== ========== =========
run                          tree         macro gate join         skew SS    latest     hold
                                                                  bare/hung  flop SS    cells
============================ ============ ======================= ========== ========== =========
``macro-gates-direct``       SLVT         on the tree net         24.7/53.9  265.0 ps   2,340
``macro-gates-shift``        SLVT         net's delay counted     24.7/37.0  248.1 ps   2,547
``macro-gates-slvt``         SLVT         net's total delay       24.7/33.2  244.3 ps   2,380
``macro-gates-lvt``          LVT          as above                22.8/39.6  296.7 ps   2,887
``macro-gates-lvt-roots``    LVT, SLVT    as above                29.8/47.3  283.5 ps   3,148
                             roots
``macro-gates-lvt-taps``     LVT          through a tap buffer    22.8/23.8  279.3 ps   2,734
``macro-gates-lvt-held``     LVT          gates and taps fixed    18.2/19.6  291.5 ps   3,492
``macro-gates-lvt-trunk``    LVT, SLVT    distance and slew       18.5/18.0  275.5 ps   3,322
                             trunk        counted
============================ ============ ======================= ========== ========== =========

Skew and latest flop are the flow's figures at the clock tree stage, wires
estimated from the placement. ``make clock-check`` on the last run::

    clock tree: clk     14030     257.5     265.7     275.5      18.0
    clock tree: pclk      431     168.4     170.3     173.0       4.6
    clock tree: PASS, skew within 50 ps and insertion within 300 ps

Macro gates
~~~~~~~~~~~

Lead is the macro clock pin's arrival ahead of the mean flop within 30 um,
from the flow's timing on sign-off's parasitics in the ECO stage. Enable
slacks are sign-off's: setup at SS and hold at FF at the gate's ``ENA``,
against the gate's own clock. Slew is at the gate's clock pin at SS. The
1.1 layout's leads are those of its clock step (``clock_tree: ... lead``),
at SS on estimated wires.

=================== =========== ====== ====== ========= ============ ==========
macro               1.1 lead SS lead   lead   gate      enable setup enable
                                SS     FF     slew      SS           hold FF
=================== =========== ====== ====== ========= ============ ==========
corner turn         21.1        53.6   31.7   24.8      +488.8       +119.2
epoch bank 0        46.6        48.7   26.8   29.6      +441.5       +132.4
epoch bank 1        47.0        48.1   33.4   29.4      +421.3       +147.7
epoch bank 2        53.0        48.8   28.7   42.9      +431.0       +134.3
epoch bank 3        49.6        52.4   33.4   35.7      +408.7       +142.1
epoch bank 4        50.3        55.2   34.4   20.7      +476.3       +128.2
epoch bank 5        48.9        50.6   30.4   24.9      +404.1       +140.0
epoch bank 6        51.7        50.6   30.3   35.4      +341.2       +170.4
epoch bank 7        51.0        49.4   29.0   42.3      +377.3       +155.4
code memory         48.4        58.5   31.0   49.6      +142.6       +141.2
=================== =========== ====== ====== ========= ============ ==========

Every enable meets setup with over 140 ps. The tightest is the code
memory's, from ``u_front_end.u_code_gen.pair_index_q[4]``. The lead is set
at SS, and like the delays that make it, it is about 40% smaller at FF,
where the hold repair meets the macros' 50 ps of hold.

Power recovery
~~~~~~~~~~~~~~

The ECO now swaps SLVT cells to LVT, most slack first, where the paths keep
40 ps at SS and 185 ps at FF. In run ``macro-gates-lvt-trunk``::

    eco: before recovery: 5050 SLVT of 55690 cells (9.1%), leakage at SS sequential 455.0 uW, combinational 404.0 uW, clock 70.6 uW
    eco: 4821 SLVT cells with slack over 40 ps, 3468 swapped to LVT, 21 taken back, 11 cells protected
    eco: after recovery: 1582 SLVT of 55690 cells (2.8%), leakage at SS sequential 455.0 uW, combinational 288.0 uW, clock 70.6 uW
    eco: after recovery: slow       setup WNS 40.0 TNS 0.0 ps, hold WNS 7.7 TNS 0.0 ps

The swaps keep the footprint, so the ECO routed only the 12 nets of its own
repair. Three other ways were tried on the same database and dropped:

* The layout tool's own power recovery in its timing repair changed no
  cell.
* Swapping every SLVT cell with slack over 40 ps at once, then taking back
  the swaps on failing paths, kept only 1,876 swaps.
* One size down, after the swaps, on 2,289 cells whose paths kept 40 ps:
  leakage fell by 5 uW, internal power rose by 0.2 mW at the default
  activity, setup at SS fell to +34.8 ps on paths that held no sized cell,
  and hold at FF to -8.1 ps.

The 11 protected cells sit on the sample input paths to ``ready_q`` and
``samples_owed``, whose FF setup was already under 185 ps.

Tree flavor
~~~~~~~~~~~

The clock tree stage of ``macro-gates-lvt-trunk`` and the same stage with
SLVT tree and tap buffers, both timed by the flow at SS with the activity of
sign-off's workload run annotated on every pin that it names:

====================== ============= ============= ==========
figure                 LVT tree      SLVT tree     difference
====================== ============= ============= ==========
tree buffers           1,241         840           +401
internal power         1.226 mW      1.124 mW      +0.102
switching power        1.438 mW      1.346 mW      +0.092
leakage                0.069 mW      0.281 mW      -0.212
clock class, total     2.89 mW       2.92 mW       -0.03
latest flop SS         275.5 ps      237.4 ps      +38.1
skew SS                18.0 ps       25.8 ps       -7.8
hold cells             3,322         2,167         +1,155
====================== ============= ============= ==========

The SLVT buffers cost 0.21 mW of leakage, but the LVT tree needs half as
many buffers again for the 60 ps slew, so the clock power is about equal.
The LVT tree keeps insertion and skew inside the targets, with 24 ps left
under 300 ps.

Sign-off
~~~~~~~~

``signoff run signoff/bhola_acq.toml --only timing`` on the layout after
the ECO, against release 1.1 (ps):

===== ====== ========== ============ =========== ========= ============ ===========
mode  corner 1.1 setup  slvt setup   final setup 1.1 hold  slvt hold    final hold
===== ====== ========== ============ =========== ========= ============ ===========
func  SS     +36.7      +47.1        +39.2       +11.6     +11.1        +7.8
func  TT     +148.6     +135.6       +135.3      +6.9      +6.1         +4.1
func  FF     +181.1     +163.9       +166.6      +1.6      +1.8         +1.1
shift SS     +517.1     +505.9       +507.9      +11.6     +11.1        +7.8
shift TT     +641.5     +638.3       +639.4      +6.9      +6.1         +4.1
shift FF     +711.5     +711.1       +711.8      +1.6      +1.8         +1.1
===== ====== ========== ============ =========== ========= ============ ===========

"slvt" is run ``macro-gates-slvt`` without recovery, "final" is
``macro-gates-lvt-trunk``. Mean clock arrival at SS is 247.6 ps (217.0 ps
with the SLVT tree), skew 29.5 ps, port register skew 6.4 ps and clock
slew 35.3 ps. Every item of electrical, parasitics, slack, corners,
constrained, clocks, exceptions and sdc passed.

TT and FF setup are 13 and 15 ps under 1.1's on the same path as 1.1's
TT figure, ``smp_valid`` to ``u_sample_port.ready_q`` through the
owed-samples qualification. At FF its budget counts from the reference
register ``u_front_end.u_code_gen.word_q[26]``, reached at 164.7 ps late,
while ``ready_q`` is reached at 140.0 ps early. A ``BUFx4`` ahead of the
clock pins of ``ready_q`` and ``samples_owed``, tried on the ECO database,
gave +179.9 ps at FF in the flow, with their input hold at SS down to
6.3 ps and the two flops 26 ps later at SS, near the latest flop. It was not
put into the flow.

``signoff run signoff/bhola_acq.toml --only power`` on the same layout
(the bench's whole workload, 56,969 ns):

======================== ========= =========
figure                   1.1       1.2 layout
======================== ========= =========
power_mw                 63.40     35.53
macro_power_mw           53.94     26.34
standard cells           9.45      9.19
clock_power_mw           2.77      2.77
sequential_power_mw      4.05      4.05
combinational_power_mw   2.63      2.36
standard-cell leakage    1.34      0.93
======================== ========= =========

The macros' own Liberty power fell from 29.94 to 2.34 mW. Their gates
opened on 6.77% of the edges (corner turn), 3.38% (each epoch bank) and
1.21% (code memory). The flops saw 15.5% of the clock edges on average,
and 743 of the 14,461 were clocked at every edge.

================ ====== ====== ========= ========= ======== =========
class            cells  SLVT   internal  switching leakage  total
================ ====== ====== ========= ========= ======== =========
flops            14,461 212    3.270     0.369     0.414    4.054
logic            35,777 1,361  0.817     1.043     0.429    2.290
clock buffers    1,231  9      1.189     1.278     0.069    2.535
clock gates      208    0      0.108     0.030     0.006    0.144
macro gates      10     0      0.010     0.004     0.001    0.014
gate tap buffers 10     0      0.033     0.047     0.000    0.081
hold cells       4,272  0      0.034     0.027     0.012    0.073
================ ====== ====== ========= ========= ======== =========

Figures are in mW, from ``power/instances.tsv``. The total meets the 36.0 mW
target. The standard cells are 0.69 mW over their 8.5 mW target. The flops
and the clock are as in 1.1, and the 743 flops behind gates that never
close are left for the idle gating of the RTL.

``signoff run signoff/bhola_acq.toml --only
placement,macros,grid,routing,antenna,ir,drc,lvs`` on the same layout
passed every item: no router or DRC violation (on the deck's 90 windows of
the default seed), LVS traced, signals on M2 to M7 only, IR drop 0.74%
(4.65 mV), 55,969 placed cells at 58.0% utilization. The kit has no
antenna rules.

Not checked
-----------

All figures through the macros rest on their typical view and are
estimates, the macros' power included. The tree flavor comparison above
rests on wires estimated from the placement, before the ECO, on the RTL
without idle gating. The release's own function, equivalence, crossings,
gate-level, stall, scan and frozen checks are those of the whole sign-off
and ``make signoff`` (``runs/signoff.rst``). No run measured the power of
the SLVT tree with the final RTL, so the choice of the LVT tree rests on the
estimate above.
