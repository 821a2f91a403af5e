Routing at 941 ps
=================

Run ``routed-16-lanes`` went on from the clock tree of :doc:`clock_tree`
through ``make route gds``: global routing on M2 to M7, a hold repair on
the global routes, detailed routing with eight threads, extraction, one
hold repair on the extracted wires, fill and the GDS merge. Every step
times four scenes, the functional and the shift mode at SS and at FF.

Global routing
--------------

Global routing ended without overflow, and no layer is more than a fifth
used. From ``logs/global_route.log``::

    M4              990547        195118           19.70%             0 /  0 /  0
    M6              966652        177099           18.32%             0 /  0 /  0
    Total          6654914        742898           11.16%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (124.3, 4.6) (126.5, 6.8) um: 119% of what detailed routing can fill; 2.2% of the die is above 100%.

The tightest spot lies 3.6 um inside the pin edge of epoch bank 3, near the
south edge of the core, where the bank's pins and the channel's wires meet.
The router cleared it without a layer adjustment.

Hold after extraction
---------------------

The first detailed route met hold on the global routes but missed by 4.3
ps in shift mode at SS after extraction::

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_fft.u_stage_2.line_im[9][15]$_DFF_P_
         1    8.9   47.7   43.8  285.6 v load_slew4901/Y (BUFx2_ASAP7_75t_L)
                                  -3.9   slack (VIOLATED)

The scan input crosses half the die to the first flop of its chain, and
the extracted wire is faster at its end than the estimate. A hold margin
of 10 ps on the global routes did not cure it and added 4,075 hold cells,
so it was taken back. The stage now repairs hold once more on the
extracted wires, routes the change incrementally and extracts again when
any scene misses hold. That round added 123 cells.

Results
-------

========================== ============== =========== ==============
figure                     global routes  routed      routed, after
                                                      hold repair
========================== ============== =========== ==============
setup WNS at SS            +27.9 ps       +44.3 ps    +44.3 ps
setup TNS at SS            0              0           0
hold WNS at FF             +5.0 ps        +1.7 ps     +5.1 ps
hold WNS, shift mode, SS   +13.3 ps       -4.3 ps     +13.7 ps
hold WNS, shift mode, FF   +5.0 ps        -2.1 ps     +5.1 ps
overflow                   0
router DRC violations                     0           0
antenna violations                                    0
hold cells in all          4,653                      4,776
cells (taps, fill excl.)   56,146                     56,269
utilization                58.0%                      58.0%
========================== ============== =========== ==============

Setup comes out 16 ps better on extracted wires than on the global routes.
The final database is ``results/13_detail_route.odb``, with ``final.def``,
``final.v`` (fill left out), ``final.spef`` and ``final.gds``. The GDS
takes the standard cells from the kit's GDS and the SRAMs from their LEF
views, because the kit has no GDS of them. Its pins are on datatype 251,
as the kit's technology file maps them.

Sign-off
--------

``signoff run signoff/bhola_acq.toml --only slack,clocks,electrical`` on
the final DEF first failed twice::

    fail port_buffers: 38 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
    fail hold/shift/SS: -0.048005 ns (at least 0), scan_in[5] to u_result_port.res_data[50]$_DFF_P_/SI

The clock tree stage now buffers the ports and times the shift mode, as
:doc:`clock_tree` describes. On the final layout it gave::

    PASS  electrical   13 of 13 items passed, 327 s
    PASS  slack        42 of 42 items passed, 329 s
    PASS  clocks       16 of 16 items passed, 713 s
    figures: period_ns=0.941 setup_slack_ns=0.04802 hold_slack_ns=0.003524

Sign-off's own extraction gives 48.0 ps of setup slack and 3.5 ps of hold
slack over both modes and the SS, TT and FF corners, against 44.3 and 5.1
ps in the flow.

Not checked
-----------

DRC and LVS of the GDS, the power grid's drop, antennas as sign-off counts
them and the typical corner were not run. Every path through an SRAM rests
on its typical view, so those figures are estimates. The SRAMs in the GDS
are their LEF views only.
