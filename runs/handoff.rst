Hand-off views of run eco-hold3
===============================

``make handoff`` built the hand-off views from the layout of run
``eco-hold3`` (RTL of commit 3c0c5aa, with the stages repairing hold to
3 ps and the timing ECO repairing it to 1 ps on sign-off's parasitics). The
build was a clean checkout of commit aec9ae3, in which ``make signoff`` ran
the flow to the ECO, the whole sign-off (SIGNOFF PASS), the project's own
checks and then ``make handoff``. The views are built from ``14_eco.odb``
and the ``eco`` DEF, netlist, SPEF and GDS beside it, which
``flow/handoff.mk`` names in one place. The whole target, checks and
comparison included, took about 71 seconds by the times of its first and
last files.

Views
-----

========================== ================================ ===========
file                       mode and corner                  bytes
========================== ================================ ===========
``bhola_acq.gds``          layout                           107,161,662
``bhola_acq.lef``          abstract                         35,242
``bhola_acq.v``            netlist                          7,532,930
``bhola_acq_func_ss.lib``  functional, SS                   534,390
``bhola_acq_func_ff.lib``  functional, FF                   539,562
``bhola_acq_shift_ss.lib`` scan shift, SS                   560,143
``bhola_acq_shift_ff.lib`` scan shift, FF                   564,642
``bhola_acq_ss.spef``      SS views (same file as FF)       62,254,401
``bhola_acq_ff.spef``      FF views (same file as SS)       62,254,401
``bhola_acq_func.sdc``     functional constraints           88,277
``bhola_acq_shift.sdc``    scan shift constraints           92,380
========================== ================================ ===========

The kit has one set of extraction rules, so both SPEF files are copies of
``eco.spef``, the extraction that the ECO stage writes after its repair,
and every view is timed with it. Until the views of ``routed-hold10``, each
corner's session extracted the wires again. The two files then had equal net
totals, but the coupling capacitances of 428 of 2,527,830 lines were split
differently between neighbours, by up to 0.11%.

Note that ``eco.spef`` is the layout tool's extraction. Sign-off and the
ECO's own timing read sign-off's extraction instead, so the views' slacks
differ slightly from sign-off's (see Shift views below).

Supply pins of the abstract
---------------------------

The abstract as the layout tool writes it obstructs every layer from M1 to
M9 over the whole block, so the obstructions on M8 and M9 cover every
supply strap, and a chip router would take the block's supply pins as
blocked. This was found on the abstract of run ``routed-hold10``, and the
check of the supply layers was added with the fix. The layout tool's
abstract of ``eco-hold3`` is kept as ``handoff_work/bhola_acq_blocked.lef``.
Checked by hand with ``scripts/check_handoff.py --abstract``, it fails with
the same lines as on ``routed-hold10``::

    check_handoff: FAIL 16 of 16 supply straps on M8 are covered by an obstruction on M8, the first VDD at (2.16, 157.86, 239.058, 159.46)
    check_handoff: FAIL 22 of 22 supply straps on M9 are covered by an obstruction on M9, the first VDD at (222.66, 2.151, 224.26, 171.459)

``scripts/open_supply_pins.py`` replaces the obstruction of M8 and M9. It
obstructs each layer everywhere but on the tracks of its straps, which it
leaves open across the whole block and 1.0 um wider on each side, the
spacing that the grid keeps between the straps. M1 to M7 stay obstructed
over the whole block. The chip can reach the straps only by running its own
straps on the same tracks, and has no room for a signal wire on any layer
over the block. The figures below are those of ``eco-hold3``, before and
after the script.

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
supply straps covered on M8            16 of 16        0 of 16
supply straps covered on M9            22 of 22        0 of 22
obstruction rectangles on M8 and M9    2               21
area left open for a chip signal       none            none
abstract size                          34,574 bytes    35,242 bytes
=====================================  ==============  ==============

Shift views
-----------

The shift views are written from the scan shift constraints with one change.
``scan_en`` is timed against both clocks (5 ns maximum, 0 minimum) instead
of being held at 1, so that the views carry its setup and hold, and it is
excluded from the crossing bounds between the clocks, which would otherwise
hold its 5 ns budget to 941 ps. ``scan_mode`` stays held at 1 and has no
arcs. The table gives the worst slack in each view's session, with the
budgets counted from the mean clock arrival, from the ``handoff-*.log``
files of the build. The views of ``routed-hold10`` are given for
comparison.

=============  ==========  =========  ====================  ===================
view           setup (ps)  hold (ps)  setup, routed-hold10  hold, routed-hold10
=============  ==========  =========  ====================  ===================
func, SS       +30.8       +10.5      +34.3                 +21.3
func, FF       +184.4      +3.0       +179.6                +10.1
shift, SS      +505.9      -22.6      +488.3                -27.8
shift, FF      +706.1      -19.1      +701.2                -20.5
=============  ==========  =========  ====================  ===================

Hold is lower than on ``routed-hold10``, whose stages repaired it to 10 ps
instead of 3 ps, on the RTL of commit b81480f. The sessions time the layout
tool's extraction, while sign-off read its own extraction of the same layout
and gave +36.7 ps setup at func SS and +1.6 ps hold at func FF. At those two
points the sessions read setup 5.9 ps lower and hold 1.4 ps higher than
sign-off.

The negative hold of the shift views comes from ``scan_en``. The session
logs name no path, but the shift constraints differ from sign-off's only in
timing ``scan_en``, and with ``scan_en`` held the shift mode's hold in the
sign-off of this layout is +11.6 ps at SS and +1.6 ps at FF. A change at the
mean clock arrival, which the 0 ps minimum allows, reaches some scan flops
before their hold time has passed. The shift views carry this as a hold
time at ``clk`` of 185 ps at SS and 123 ps at FF, counted from the clock
pin, for a falling ``scan_en`` at the least slew on both pins (the rising
edge needs 170 ps and 115 ps). On ``routed-hold10`` it was 217 ps at SS.
The comparison below reads the same figure: its ``scan_en`` hold slack of
-193.4 ps at SS is these 185.4 ps plus the 8 ps hold uncertainty. The
integration notes pass the SS figure on to the tester.

Views against the block
-----------------------

``make handoff-compare`` times a few ports of each group in two sessions at
the view's corner, with the same constraints and the same SPEF. The first
opens the block's database (``14_eco.odb``), the second a wrapper that holds
only the timing view. Both count every budget from the clock pin, because
the view has no register to count from, so the slacks are larger or smaller
than sign-off's by about the insertion delay. Only the difference is of
interest here. It is the view's slack less the block's, so a positive
difference would be an optimistic view. Figures are in picoseconds, from
``handoff_work/compare.rst`` of the build.

========  ======  ==================  ============  ===========  ==========  ===========  ==========  ==========
view      group   port                setup, block  setup, view  difference  hold, block  hold, view  difference
========  ======  ==================  ============  ===========  ==========  ===========  ==========  ==========
func ss   sample  ``smp_data[0]``     346.5         346.5        +0.0        -126.4       -126.4      +0.0
func ss   sample  ``smp_ready``       -74.7         -74.9        -0.2        304.0        304.0       +0.0
func ss   result  ``res_ready``       402.6         402.5        -0.1        -147.3       -147.3      +0.0
func ss   result  ``res_data[63]``    141.9         141.6        -0.3        281.1        281.1       +0.0
func ss   APB     ``apb_pwdata[31]``  4925.6        4925.6       +0.0        -54.0        -54.0       +0.0
func ss   APB     ``apb_prdata[0]``   4738.7        4738.6       -0.1        188.1        188.1       +0.0
func ff   sample  ``smp_data[0]``     348.1         348.1        +0.0        -96.7        -96.7       +0.0
func ff   sample  ``smp_ready``       72.2          71.8         -0.4        182.7        182.6       -0.1
func ff   result  ``res_ready``       461.5         461.5        +0.0        -102.2       -102.2      +0.0
func ff   result  ``res_data[63]``    280.2         280.0        -0.2        168.4        168.3       -0.1
func ff   APB     ``apb_pwdata[31]``  4956.0        4956.0       +0.0        -44.6        -44.6       +0.0
func ff   APB     ``apb_prdata[0]``   4838.1        4838.0       -0.1        106.5        106.5       +0.0
shift ss  sample  ``smp_data[0]``     5017.5        5017.5       +0.0        -126.4       -126.4      +0.0
shift ss  sample  ``smp_ready``       4596.3        4596.1       -0.2        304.0        304.0       +0.0
shift ss  result  ``res_ready``       4886.6        4886.5       -0.1        -147.3       -147.3      +0.0
shift ss  result  ``res_data[63]``    4625.9        4625.6       -0.3        281.1        281.1       +0.0
shift ss  APB     ``apb_pwdata[31]``  4925.6        4925.3       -0.3        -54.0        -54.0       +0.0
shift ss  APB     ``apb_prdata[0]``   4738.7        4738.6       -0.1        188.1        188.1       +0.0
shift ss  scan    ``scan_in[0]``      5022.6        5022.6       +0.0        -141.6       -141.6      +0.0
shift ss  scan    ``scan_in[7]``      4985.8        4985.8       +0.0        -66.2        -66.2       +0.0
shift ss  scan    ``scan_en``         4302.9        4302.9       +0.0        -193.4       -193.4      +0.0
shift ss  scan    ``scan_out[0]``     4618.5        4618.3       -0.2        293.0        292.9       -0.1
shift ss  scan    ``scan_out[7]``     4731.1        4730.9       -0.2        196.8        196.6       -0.2
shift ff  sample  ``smp_data[0]``     5019.1        5019.1       +0.0        -96.7        -96.7       +0.0
shift ff  sample  ``smp_ready``       4743.2        4742.8       -0.4        182.7        182.6       -0.1
shift ff  result  ``res_ready``       4945.5        4945.5       +0.0        -102.2       -102.2      +0.0
shift ff  result  ``res_data[63]``    4764.2        4764.0       -0.2        168.4        168.3       -0.1
shift ff  APB     ``apb_pwdata[31]``  4956.0        4956.0       +0.0        -44.6        -44.6       +0.0
shift ff  APB     ``apb_prdata[0]``   4838.1        4838.0       -0.1        106.5        106.5       +0.0
shift ff  scan    ``scan_in[0]``      5003.6        5003.6       +0.0        -90.7        -90.7       +0.0
shift ff  scan    ``scan_in[7]``      4986.9        4986.9       +0.0        -53.0        -53.0       +0.0
shift ff  scan    ``scan_en``         4590.5        4590.5       +0.0        -131.2       -131.2      +0.0
shift ff  scan    ``scan_out[0]``     4748.3        4748.2       -0.1        183.6        183.5       -0.1
shift ff  scan    ``scan_out[7]``     4833.4        4833.3       -0.1        111.8        111.8       +0.0
========  ======  ==================  ============  ===========  ==========  ===========  ==========  ==========

Every view is within 0.4 ps of the block, and never optimistic. The scan
ports have no arcs in the functional views, so they are compared in the
shift views only.

Both sessions read the same constraints, with the clock uncertainty and
the 5% derates on cell and net delays, and neither derates a check. That the
view then matches the block shows that its arcs hold no uncertainty, that
its setup and hold arcs hold the block's 5%, and that its clock-to-output
arcs take their 5% from the derate of the session that reads them. On the
views of ``routed-hold10`` the view's session of ``func ss`` was run once
more without the 5% derates. It then read the clock-to-output paths as
optimistic, while the input checks stayed as they were. This was not
repeated on the views of ``eco-hold3``, so the figures below are those of
``routed-hold10``.

==================  ================  ===============  =================
port                setup, derated    setup, without   hold, without
==================  ================  ===============  =================
``smp_data[0]``     362.1             362.1            -140.1 (same)
``smp_ready``       -81.6             -63.5            334.3 (+17.2)
``res_data[63]``    71.5              91.2             357.6 (+18.2)
``apb_prdata[0]``   4745.7            4756.4           190.5 (+9.9)
==================  ================  ===============  =================

Checks
------

``make handoff`` passed. Its check of the views printed, among others::

    check_handoff: none of 16 supply straps on M8 is covered by an obstruction
    check_handoff: none of 22 supply straps on M9 is covered by an obstruction
    check_handoff: M1 to M9 obstructed over the block, but for the supply straps' tracks on M8 and M9
    check_handoff: ss and ff parasitics are the same files
    check_handoff: func views have the arcs of 81 inputs and 101 outputs with budgets
    check_handoff: shift views have the arcs of 89 inputs and 109 outputs with budgets
    check_handoff: shift fast clock-to-output is at most 64% of the slow one (scan_out[0])
    check_handoff: every view passed

On ``routed-hold10`` the last ratio was 63% (``scan_out[6]``).

``make handoff-check-fails`` runs the check on four bad cases, and each
failed with the line that names its fault:

========================  ==========================================  ====================================================
case                      fault                                       line
========================  ==========================================  ====================================================
``bad_abstract_covered``  every layer obstructed, straps covered      4 of 4 supply straps on M8 are covered
``bad_abstract_open``     M9 not obstructed                           M9 is left open over 1504.0 um2 of the block
``bad_shift_view``        functional SS view in place of shift SS     shift ss view: scan_en has no setup and hold arcs
                                                                      to clk
``bad_fast_view``         shift SS view in place of shift FF          shift fast clock-to-output at smp_ready is 100% of
                                                                      the slow one
========================  ==========================================  ====================================================

The scan shift of the hand-off netlist (``make scan-shift`` with
``SCAN_NETLIST`` set to ``eco.v``, the same file as ``bhola_acq.v``) passed
on all eight chains, and gave the chain polarities that the integration
notes give under Scan. The chains are now 1,997 or 1,998 flops long on
``clk`` and 407 on ``pclk``, and chains 1 and 5 now arrive true.

What was not checked
--------------------

* The comparison covers six ports of each functional view and eleven of
  each shift view, at the least input slew and the 10 fF load of the
  constraints. The other entries of the tables were not compared.
* The views leave out exceptions with ``-through`` or ``-to``, so their arcs
  through the ``scan_out`` bounds of the functional mode and the ``scan_en``
  exclusions of the shift mode can be tighter than the block's.
* The reset arcs (``rst_n`` and ``presetn`` to the handshake outputs, and
  their bounds) were not compared.
* The views are built on the layout tool's extraction. No view was written
  from sign-off's extraction, so the 5.9 ps of setup and 1.4 ps of hold
  between the sessions and sign-off were not traced to the port arcs.
* The run without derates was not repeated on the views of ``eco-hold3``.
* No chip-level placement, routing or power grid has read the abstract, so
  the opened supply tracks are checked only against their own rules.
* The SRAMs have a typical view only, so any figure through them is an
  estimate. No port path in the comparison passes through an SRAM.

Release 1.1
-----------

``make eco-handoff`` wrote the views of release 1.1 from ``16_repair.odb``
of run ``eco-1.1`` into ``build/eco/handoff``, and ``make release-compare``
compared them with the 1.0 views that ``make handoff`` wrote from the
rebuilt 1.0 database (``scripts/compare_releases.py``, report in
``build/eco/reports/release_compare.txt``). Sizes in bytes:

========================== =========== ===========
view                       1.0         1.1
========================== =========== ===========
``bhola_acq.gds``          107,161,662 107,521,774
``bhola_acq.lef``          35,242      35,242
``bhola_acq.v``            7,532,930   7,578,310
``bhola_acq_func_ss.lib``  534,390     533,516
``bhola_acq_func_ff.lib``  539,562     539,305
``bhola_acq_shift_ss.lib`` 560,143     559,367
``bhola_acq_shift_ff.lib`` 564,642     564,461
``bhola_acq_ss.spef``      62,254,401  62,861,517
``bhola_acq_func.sdc``     88,277      87,821
``bhola_acq_shift.sdc``    92,380      91,936
========================== =========== ===========

The abstract is the same::

    abstract: size unchanged, 241.218 by 173.61 um
    abstract: pins unchanged (206 pins)
    abstract: obstructions unchanged (32 rectangles on 13 layers)

No view gained or lost an arc. The largest change of any table in each
port group, in ps, with its arc:

=================  ======  ======  ======  ======  =====================================================
group              func    func    shift   shift   arc of the largest change
                   SS      FF      SS      FF
=================  ======  ======  ======  ======  =====================================================
sample             +0.29   +0.15   +0.29   +0.15   ``smp_ready`` from ``rst_n``, fall
result             +4.26   +2.34   +4.26   +2.34   ``res_valid`` from ``rst_n``, fall
APB                +49.38  +32.91  +46.80  +30.93  hold of ``apb_paddr[8]`` to ``pclk``
scan               +0.85   +0.47   +25.82  +12.56  setup of ``scan_en`` to ``pclk`` (shift)
clocks and resets  +34.98  +16.15  +34.60  +20.04  ``pclk`` minimum period; setup of ``presetn``
=================  ======  ======  ======  ======  =====================================================

The changes at the APB inputs are the change itself. The OVER_COUNT and ID
decode reads ``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``
after their input buffers and reaches ``prdata_q`` through fewer gates than
the 1.0 read path, so these inputs now ask for hold: ``apb_paddr[8]`` needs
+8.6 to +18.1 ps after ``pclk`` at FF, where 1.0 needed -17.4 to -9.2 ps.
An APB master holds the address and controls for the whole access, and the
block meets its own budget (minimum input delay 0) with +5.1 ps of hold at
FF. The ``pclk`` minimum period comes from the new OVER_COUNT paths and
stays far below 10 ns, and the ``scan_en`` setup to ``pclk`` grew with the
20 new scan flops on ``pclk``, within the 5 ns shift budget. Each 1.1 view
matches the 1.1 block's own setup and hold slack within 0.4 ps on the ports
of the table above, never optimistic (``build/eco/handoff_work/compare.rst``).

Release 1.2
-----------

``make handoff`` wrote the 1.2 views from ``14_eco.odb`` of run
``rel-1.2``, and ``make release-compare`` compared them with the views of
release 1.1, rebuilt from its own commit (``make release-1.1``)::

    abstract: size unchanged, 241.218 by 173.61 um
    abstract: pins unchanged (206 pins)
    abstract: obstructions unchanged (32 rectangles on 13 layers)

No view gained or lost an arc. Every view was read back by
``scripts/check_handoff.py`` ("every view passed"), and its bad cases were
caught. The largest change of any table in each port group, in ps:

=================  =======  =======  =======  =======  ====================================================
group              func     func     shift    shift    arc of the largest change
                   SS       FF       SS       FF
=================  =======  =======  =======  =======  ====================================================
sample             +139.39  +54.50   +139.39  +54.50   ``smp_ready`` from ``rst_n``, rise transition
result             +239.37  +102.31  +239.37  +102.31  ``res_data`` from ``clk``, rise transition and delay
APB                +237.87  +98.14   +237.87  +98.14   ``apb_prdata[6]`` from ``pclk``, rise transition
scan               +236.99  +97.13   +387.17  +184.28  ``scan_out[0]``; setup of ``scan_en`` to ``clk``
clocks and resets  -89.16   -67.01   -111.84  -64.64   setup of ``rst_n`` to ``clk`` and ``pclk``
=================  =======  =======  =======  =======  ====================================================

The report now lists every arc and pin that asks more of the chip than
1.1's did (806 in the func SS view, 891 at FF), and the integration notes
give them by kind with their causes: the output buffers (``BUFx2`` LVT where
1.1 had ``BUFx3`` SLVT), the LVT clock tree about 50 ps later at the flops,
the LVT scan enable tree, and input buffers of other sizes. The outputs'
clock-to-output arcs read 215.7 to 430.0 ps late at SS and 123.7 to 251.3
ps at FF (``check_handoff``), at the tables' largest loads.

Each 1.2 view matches the 1.2 block's own setup and hold slack within 0.6
ps on the ports of the comparison, never optimistic, except ``res_ready``,
whose setup the views give 7.2 ps (SS) and 3.7 ps (FF) lower than the block
(``build/flow/bhola_acq/handoff_work/compare.rst``).
