Release 1.2 layout: macro clock gates and power recovery
========================================================

Release 1.1 was signed off at 63.40 mW, of which 28.6 mW was clock-pin
energy of the ten macros, spent at every edge. The 1.2 RTL clocks each
macro through a clock gate of its own (``u_macro_gate``, an ``ICGx1`` in
the wrapper), and this record follows the layout flow through that change:
the clock step that keeps the gate in the macro's clock path, the clock
tree's threshold flavor, and the swap of SLVT cells to LVT after the timing
ECO. Every run used the RTL of commit 47aa585, which has the macro gates
and not yet the idle gating of the register groups.

Clock step
----------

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
-----------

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
--------------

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
-----------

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
--------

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
estimates. The tree flavor comparison rests on wires estimated from the
placement, before the ECO. The function, the bench on the netlist,
equivalence, the crossings, the stall and scan checks, the frozen table
and the release run were not run on this layout.
