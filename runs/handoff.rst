Hand-off views of run routed-hold10
===================================

``make handoff`` built the hand-off views from the routed database of run
``routed-hold10`` (RTL of commit b81480f, layout of commit f93c905), which is
the layout that passed the whole sign-off in :doc:`signoff`. The views are
built from ``13_detail_route.odb`` and the ``final`` DEF, netlist, SPEF and
GDS beside it, which ``flow/handoff.mk`` names in one place. The whole target,
checks and comparison included, took 77 seconds.

Views
-----

========================== ================================ ===========
file                       mode and corner                  bytes
========================== ================================ ===========
``bhola_acq.gds``          layout                           108,910,510
``bhola_acq.lef``          abstract                         35,267
``bhola_acq.v``            netlist                          7,966,522
``bhola_acq_func_ss.lib``  functional, SS                   526,990
``bhola_acq_func_ff.lib``  functional, FF                   529,102
``bhola_acq_shift_ss.lib`` scan shift, SS                   552,870
``bhola_acq_shift_ff.lib`` scan shift, FF                   554,553
``bhola_acq_ss.spef``      SS views (same file as FF)       65,556,588
``bhola_acq_ff.spef``      FF views (same file as SS)       65,556,588
``bhola_acq_func.sdc``     functional constraints           92,077
``bhola_acq_shift.sdc``    scan shift constraints           96,712
========================== ================================ ===========

The kit has one set of extraction rules, so both SPEF files are copies of
the routing stage's extraction (``final.spef``), and every view is timed with
it. Before this change each corner's session extracted the wires again. The
two files then had equal net totals, but the coupling capacitances of 428 of
2,527,830 lines were split differently between neighbours, by up to 0.11%.

Supply pins of the abstract
---------------------------

The abstract as the layout tool writes it obstructs every layer from M1 to
M9 over the whole block, so the obstructions on M8 and M9 covered every
supply strap, and a chip router would have taken the block's supply pins as
blocked. The check of the supply layers, added with this change, reports it
on that abstract::

    check_handoff: FAIL 16 of 16 supply straps on M8 are covered by an obstruction on M8, the first VDD at (2.16, 157.86, 239.058, 159.46)
    check_handoff: FAIL 22 of 22 supply straps on M9 are covered by an obstruction on M9, the first VDD at (222.66, 2.151, 224.26, 171.459)

``scripts/open_supply_pins.py`` now replaces the obstruction of M8 and M9.
It obstructs each layer everywhere but on the tracks of its straps, which it
leaves open across the whole block and 1.0 um wider on each side, the
spacing that the grid keeps between the straps. M1 to M7 stay obstructed
over the whole block. The chip can reach the straps only by running its own
straps on the same tracks, and has no room for a signal wire on any layer
over the block.

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
supply straps covered on M8            16 of 16        0 of 16
supply straps covered on M9            22 of 22        0 of 22
obstruction rectangles on M8 and M9    2               21
area left open for a chip signal       none            none
abstract size                          34,599 bytes    35,267 bytes
=====================================  ==============  ==============

Shift views
-----------

The shift views are written from the scan shift constraints with one change.
``scan_en`` is timed against both clocks (5 ns maximum, 0 minimum) instead
of being held at 1, so that the views carry its setup and hold, and it is
excluded from the crossing bounds between the clocks, which would otherwise
hold its 5 ns budget to 941 ps. ``scan_mode`` stays held at 1 and has no
arcs. Worst slack in each view's session, with the budgets counted from the
mean clock arrival:

=============  ==========  =========
view           setup (ps)  hold (ps)
=============  ==========  =========
func, SS       +34.3       +21.3
func, FF       +179.6      +10.1
shift, SS      +488.3      -27.8
shift, FF      +701.2      -20.5
=============  ==========  =========

The negative hold of the shift views is ``scan_en`` itself. A change at the
mean clock arrival, which its 0 ps minimum allows, reaches some scan flops
before their hold time has passed. The views carry this as a hold time of up
to 217 ps at ``clk``, counted from the clock pin (SS, least slew), and the
integration notes pass it on to the tester. With ``scan_en`` held, as in
sign-off, the shift mode's hold is +20.0 ps at SS.

Views against the block
-----------------------

``make handoff-compare`` times a few ports of each group in two sessions at
the view's corner, with the same constraints and the same SPEF. The first
opens the routed block, the second a wrapper that holds only the timing
view. Both count every budget from the clock pin, because the view has no
register to count from, so the slacks are larger or smaller than sign-off's
by about the insertion delay. Only the difference is of interest here. It is
the view's slack less the block's, so a positive difference would be an
optimistic view. Figures are in picoseconds.

========  ======  ==================  ============  ===========  ==========  ===========  ==========  ==========
view      group   port                setup, block  setup, view  difference  hold, block  hold, view  difference
========  ======  ==================  ============  ===========  ==========  ===========  ==========  ==========
func ss   sample  ``smp_data[0]``     362.1         362.1        +0.0        -140.1       -140.1      +0.0
func ss   sample  ``smp_ready``       -81.2         -81.6        -0.4        317.4        317.1       -0.3
func ss   result  ``res_ready``       397.3         397.3        +0.0        -160.8       -160.9      -0.1
func ss   result  ``res_data[63]``    71.8          71.5         -0.3        339.4        339.4       +0.0
func ss   APB     ``apb_pwdata[31]``  4923.2        4923.2       +0.0        -50.7        -50.7       +0.0
func ss   APB     ``apb_prdata[0]``   4745.9        4745.7       -0.2        180.6        180.6       +0.0
func ff   sample  ``smp_data[0]``     360.4         360.4        +0.0        -110.6       -110.6      +0.0
func ff   sample  ``smp_ready``       62.1          61.6         -0.5        192.8        192.8       +0.0
func ff   result  ``res_ready``       462.0         462.0        +0.0        -118.3       -118.3      +0.0
func ff   result  ``res_data[63]``    236.0         235.8        -0.2        206.0        205.8       -0.2
func ff   APB     ``apb_pwdata[31]``  4955.3        4955.3       +0.0        -41.8        -41.8       +0.0
func ff   APB     ``apb_prdata[0]``   4841.7        4841.6       -0.1        102.8        102.8       +0.0
shift ss  sample  ``smp_data[0]``     5028.4        5028.4       +0.0        -141.4       -141.4      +0.0
shift ss  sample  ``smp_ready``       4589.8        4589.4       -0.4        317.4        317.1       -0.3
shift ss  result  ``res_ready``       4881.3        4881.3       +0.0        -160.8       -160.9      -0.1
shift ss  result  ``res_data[63]``    4555.8        4555.5       -0.3        339.4        339.4       +0.0
shift ss  APB     ``apb_pwdata[31]``  4923.1        4923.1       +0.0        -50.7        -50.7       +0.0
shift ss  APB     ``apb_prdata[0]``   4745.9        4745.7       -0.2        180.6        180.6       +0.0
shift ss  scan    ``scan_in[0]``      5048.6        5048.6       +0.0        -166.4       -166.4      +0.0
shift ss  scan    ``scan_in[7]``      4965.9        4965.9       +0.0        -54.0        -54.0       +0.0
shift ss  scan    ``scan_en``         4310.7        4310.7       +0.0        -224.9       -224.9      +0.0
shift ss  scan    ``scan_out[0]``     4577.4        4577.4       +0.0        330.4        330.1       -0.3
shift ss  scan    ``scan_out[7]``     4733.3        4733.1       -0.2        195.6        195.4       -0.2
shift ff  sample  ``smp_data[0]``     5029.8        5029.8       +0.0        -110.7       -110.7      +0.0
shift ff  sample  ``smp_ready``       4733.1        4732.6       -0.5        192.8        192.8       +0.0
shift ff  result  ``res_ready``       4946.0        4946.0       +0.0        -118.3       -118.3      +0.0
shift ff  result  ``res_data[63]``    4720.0        4719.8       -0.2        206.0        205.8       -0.2
shift ff  APB     ``apb_pwdata[31]``  4955.3        4955.3       +0.0        -41.8        -41.8       +0.0
shift ff  APB     ``apb_prdata[0]``   4841.7        4841.6       -0.1        102.8        102.8       +0.0
shift ff  scan    ``scan_in[0]``      5021.2        5021.2       +0.0        -110.0       -110.0      +0.0
shift ff  scan    ``scan_in[7]``      4977.6        4977.6       +0.0        -45.7        -45.7       +0.0
shift ff  scan    ``scan_en``         4569.3        4569.3       +0.0        -150.2       -150.2      +0.0
shift ff  scan    ``scan_out[0]``     4729.1        4728.8       -0.3        201.1        201.0       -0.1
shift ff  scan    ``scan_out[7]``     4834.7        4834.6       -0.1        111.2        111.1       -0.1
========  ======  ==================  ============  ===========  ==========  ===========  ==========  ==========

Every view is within 0.5 ps of the block, and never optimistic. The scan
ports have no arcs in the functional views, so they are compared in the
shift views only.

Both sessions read the same constraints, with the clock uncertainty and
the 5% derates on cell and net delays, and neither derates a check. That the
view then matches the block shows that its arcs hold no uncertainty, that
its setup and hold arcs hold the block's 5%, and that its clock-to-output
arcs take their 5% from the derate of the session that reads them. The
view's session of ``func ss`` was run once more without the 5% derates. It
then read the clock-to-output paths as optimistic, while the input checks
stayed as they were:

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
    check_handoff: shift fast clock-to-output is at most 63% of the slow one (scan_out[6])
    check_handoff: every view passed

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
``SCAN_NETLIST`` set to ``final.v``) passed on all eight chains, and gave the
chain polarities that the integration notes give under Scan.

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
* No chip-level placement, routing or power grid has read the abstract, so
  the opened supply tracks are checked only against their own rules.
* The block's static IR drop figure was not taken from the sign-off report,
  and the integration notes leave its sentence open.
* Sign-off was not run again, since the layout did not change.
* The SRAMs have a typical view only, so any figure through them is an
  estimate. No port path in the comparison passes through an SRAM.
