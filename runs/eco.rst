Timing ECO on sign-off's parasitics
===================================

Run ``routed-hold10`` closed hold with a repair margin of 10 ps in the clock
tree, global routing and detailed routing stages. That took 7,715 hold cells,
13% of the routed cells, and sign-off still read 1.7 ps less hold slack than
the flow. On the layout before it, with a margin of 5 ps, the flow read
+5.1 ps and sign-off +2.7 ps. This record finds where the difference comes
from, and replaces the margin by an ECO on sign-off's own parasitics.

Flow against sign-off
---------------------

Sign-off's parasitics and slack were run on the routed layout of
``routed-hold10``::

    signoff run signoff/bhola_acq.toml --only parasitics,slack --out build/signoff/eco_before -j 4

    PASS  parasitics   3 of 3 items passed, 388 s
    PASS  slack        42 of 42 items passed, 389 s
    figures: period_ns=0.941 setup_slack_ns=0.041913 hold_slack_ns=0.00827

It writes ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``, which are the
same file, and its paths and slack of each endpoint under
``timing/MODE/CORNER``. The flow times the typical corner nowhere.

=======  ======  ============  ================  ===========  ===============
mode     corner  setup, flow   setup, sign-off   hold, flow   hold, sign-off
=======  ======  ============  ================  ===========  ===============
func     SS      +34.3 ps      +41.9 ps          +21.4 ps     +20.0 ps
func     TT                    +142.4 ps                      +14.2 ps
func     FF      +175.8 ps     +174.9 ps         +10.0 ps     +8.3 ps
shift    SS      +488.3 ps     +495.2 ps         +21.4 ps     +20.0 ps
shift    TT                    +630.0 ps                      +14.2 ps
shift    FF      +701.2 ps     +704.4 ps         +10.0 ps     +8.3 ps
=======  ======  ============  ================  ===========  ===============

The worst hold endpoints at FF, with the slack of each in both (ps):

=======  ========  ==========================================================
flow     sign-off  endpoint
=======  ========  ==========================================================
+10.98   +8.27     ``u_epoch_store.u_epoch_bank[0].captured[65]$_DFF_P_/SI``
+10.16   +8.28     ``u_combiner.g_lane[3].u_lane.shadow_data[80]$_DFF_P_/D``
+10.20   +8.55     ``u_combiner.g_lane[0].u_lane.shadow_data[98]$_DFF_P_/D``
+10.30   +8.63     ``u_detector.abs_min[51]$_DFF_P_/SI``
+10.31   +8.95     ``u_combiner.g_lane[13].u_lane.shadow_data[108]$_DFF_P_/SI``
=======  ========  ==========================================================

Each possible cause was checked on its own:

* Derates and uncertainty are equal, because both read the same
  constraints (5% OCV on cells and nets, 10% on the SRAMs, 8 ps hold and
  30 ps setup uncertainty).
* Corners loaded are not the cause. The flow times both modes at SS and FF
  in one session, and sign-off one mode and corner in each. With sign-off's
  SPEF files read into the flow's session, one for each scene, the first
  endpoint above read +8.30 ps against sign-off's +8.27, and hold at SS
  +19.9 ps against +20.0. Setup came within 1.2 ps.
* The extraction is the cause. The flow's reads 69.7 pF of wire capacitance
  where sign-off's reads 64.2 pF, 17% more on the median net and 0.93 to 1.35
  times as much on the clock nets. Its resistance is 2% lower on the
  median net. On the first endpoint above, the required time is 2.0 ps
  later with sign-off's parasitics and the data arrives 0.7 ps earlier.

Over the 21,089 endpoints under 30 ps at sign-off, the flow's hold slack at
FF is higher by 0.5 ps on the median, by up to 2.1 ps on 99% of them and by
4.3 ps at most. Most hold-critical paths are scan paths between
neighbouring flops on two leaf nets, where the skew is nearly all of the
slack, so uneven clock-net capacitance moves them most.

Fix
---

The stage ``flow/eco.tcl`` (``make eco``) opens the routed database, reads
sign-off's SS file into the slow scenes and its FF file into the fast
ones, and repairs slew and capacitance, setup at SS to 0 ps and hold at FF
to 1 ps. It locks every cell that kept its master around detailed
placement, destroys the wires of the nets whose pins changed, routes those
nets again, fills the rows and writes ``14_eco.odb``, ``eco.def``, ``eco.v``
and ``eco.spef``. Its last timing reads sign-off's parasitics for every
other net. ``make eco-parasitics`` runs sign-off's extraction first, with
its own ``--out``.

With the ECO in place the stages' hold margin went from 10 to 0 ps. The
ECO's margin of 1 ps covers the error of the nets that it routes again,
which it can only time on the flow's extraction. From the log of the ECO on
the layout with the margin at 0 ps::

    eco: sign-off parasitics: fast       setup WNS 187.0 TNS 0.0 ps, hold WNS -1.8 TNS -8.7 ps
    eco: repair added 160 cells
    eco: 160 new or resized cells, 53389 cells locked
    eco: 314 nets to route again
    eco: fast       setup WNS 187.0 TNS 0.0 ps, hold WNS 1.1 TNS 0.0 ps

Sign-off before the ECO had 29 endpoints below 0 ps at FF (worst -1.7 ps)
and 148 under 1 ps. Sign-off on the layout after it::

    signoff run signoff/bhola_acq.toml --only slack,electrical,parasitics --out build/signoff/eco_after -j 4

    PASS  electrical   13 of 13 items passed, 350 s
    PASS  parasitics   3 of 3 items passed, 353 s
    PASS  slack        42 of 42 items passed, 354 s
    figures: period_ns=0.941 setup_slack_ns=0.041573 hold_slack_ns=0.000908

The worst hold path now runs from
``u_combiner.g_lane[11].u_lane.accumulator_inverted[59]`` to
``u_combiner.g_lane[11].u_lane.shadow_data[59]`` at +0.9 ps. The ECO
predicted +1.1 ps.

The same ECO on the layout of ``routed-hold10`` (run ``eco-hold10``) found
nothing to repair.

Margin of 3 ps
--------------

The margin of 0 ps left 177 endpoints for the ECO to mend, and its hold
figure rested on the 1 ps that the ECO keeps. The stages now repair to
3 ps instead, which covers the flow's optimism on 99.9% of the
near-critical endpoints (2.7 ps), and the ECO mends the rest. Run
``eco-hold3`` is that flow on the RTL of commit 3c0c5aa, rebuilt from a
clean checkout by ``make signoff``. From its ECO log::

    eco: sign-off parasitics: fast       setup WNS 183.1 TNS 0.0 ps, hold WNS -0.7 TNS -1.3 ps
    eco: repair added 4 cells
    eco: 8 nets to route again
    eco: fast       setup WNS 183.1 TNS 0.0 ps, hold WNS 1.6 TNS 0.0 ps

The whole sign-off then read +1.6 ps of hold at FF and +36.7 ps of setup at
SS (``runs/signoff.rst``). The margin costs 291 hold cells more than 0 ps
with the ECO, on a netlist that differs by the RTL change, and 5,011 fewer
than 10 ps.

Results
-------

Hold cells are the cells that hold repair inserted, counted by
``scripts/count_hold_cells.py`` on the netlist. A cell counts as scan shift
when every endpoint behind it is a scan input or a scan output, or when its
path starts at ``scan_in``, and as a crossing when its startpoints and
endpoints are clocked by different clocks only. The timer checks scan
inputs in both modes, because the flop's Liberty gives the scan input a
hold check without a condition, but only shift mode uses them. No hold cell serves a
crossing alone, because both modes leave the crossings without hold.
Area and leakage are the Liberty figures at SS, which is also sign-off's
power corner. The SRAMs (13,071 um2, 1,289 uW from their typical view) are
left out.

=============================  ===================  ================  ================  ================
figure                         ``routed-hold10``    ``routed-hold0``  ``eco-hold0``     ``eco-hold3``
=============================  ===================  ================  ================  ================
stage hold margin              10 ps                0 ps              0 ps, ECO 1 ps    3 ps, ECO 1 ps
cells (taps and fill excl.)    58,851               53,389            53,549            53,341
hold cells                     7,715                2,253             2,413             2,704
hold cells, scan shift         5,809                1,633             1,746             1,920
hold cells, functional         1,906                620               667               784
hold cells, crossings          0                    0                 0                 0
hold cell area                 483.5 um2            165.7 um2         175.0 um2         182.8 um2
standard cell area             9,865.5 um2          9,547.7 um2       9,557.0 um2       9,508.8 um2
hold cell leakage, SS          36.2 uW              9.7 uW            10.5 uW           12.4 uW
standard cell leakage, SS      1,597.9 uW           1,573.4 uW        1,574.1 uW        1,577.2 uW
SLVT share                     10.0%                11.0%             11.0%             11.5%
=============================  ===================  ================  ================  ================

Hold cells by the stage that inserted them (the clock tree's count holds
52 from its setup repair in both runs):

================  =====================  ====================
stage             margin 10 ps           margin 0 ps
================  =====================  ====================
clock tree        6,575                  1,829
global routing    814                    367
detailed routing  326                    57
ECO               0                      160
================  =====================  ====================

Worst slack from sign-off's ``slack`` check, before (layout of
``routed-hold10``) and after (layout of ``eco-hold0``):

=======  ======  ===============  ===============  ==============  ==============
mode     corner  setup, before    setup, after     hold, before    hold, after
=======  ======  ===============  ===============  ==============  ==============
func     SS      +41.9 ps         +41.6 ps         +20.0 ps        +7.4 ps
func     TT      +142.4 ps        +158.5 ps        +14.2 ps        +4.1 ps
func     FF      +174.9 ps        +186.8 ps        +8.3 ps         +0.9 ps
shift    SS      +495.2 ps        +496.7 ps        +20.0 ps        +7.4 ps
shift    TT      +630.0 ps        +631.0 ps        +14.2 ps        +4.1 ps
shift    FF      +704.4 ps        +705.2 ps        +8.3 ps         +0.9 ps
=======  ======  ===============  ===============  ==============  ==============

Before the ECO, the layout of ``routed-hold0`` read -1.7 ps of hold at FF
and +3.3 ps at TT. The ECO stage took 25 s, and sign-off's extraction ahead
of it 372 s. The flow from the floorplan to the GDS took 9.4 minutes with
four threads, 6.2 of them in that extraction.

Not checked
-----------

Sign-off's ``placement`` and ``routing`` checks passed on the layout after
the ECO (``--only placement,routing,antenna --out build/signoff/eco_layout``),
with no router marker on the nets that it routed again. The scan shift
simulation passed through all eight chains of ``eco.v``, and ``make
handoff`` wrote and read back the views of the ECO's database. No whole
sign-off has run on this layout, so DRC, LVS, equivalence, the gate-level
bench, power, IR drop and the clock checks are not known for it. The ECO
repairs no typical corner, which sign-off read at +4.1 ps. Every path
through an SRAM rests on its typical view, so those slacks are estimates.
