Closure on the frozen outline
=============================

This record gives, for each class that the sign-off reports, the figure on
the signed-off layout, the worst paths or items, what limits each, and what
to try next. The layout is that of run ``eco-hold3``: RTL of commit
3c0c5aa, the outline fixed at RTL freeze (die 241.218 x 173.61 um, core
236.898 x 169.29 um), the stages' hold repair at 3 ps and the timing ECO on
sign-off's own parasitics. The figures come from the whole sign-off run of
that layout (``runs/signoff.rst``), which read the same values as the
partial run ``--only timing,layout`` made on it first.

Timing
------

===========  ======  ===========  ===========  ==========================================================
mode         corner  setup (ps)   hold (ps)    worst path
===========  ======  ===========  ===========  ==========================================================
func         SS      +36.7        +11.6        setup ``u_carrier_nco.step_q[0]`` to ``phase_q[31]``
func         TT      +148.9       +6.9         setup ``smp_valid`` to ``u_sample_port.ready_q``
func         FF      +180.6       +1.6         hold ``u_combiner.g_lane[4].u_lane.shadow_data[122]`` to
                                               ``g_group[0].data_copy[90]/SI``
shift        SS      +517.0       +11.6        setup ``u_command_handshake.payload_q[0]`` to
                                               ``acknowledge_q``
shift        TT      +641.5       +6.9
shift        FF      +711.4       +1.6         hold as in func FF
===========  ======  ===========  ===========  ==========================================================

Setup at SS is limited by three carry chains that the architecture keeps in
one cycle: the NCO's 32-bit phase accumulate (+36.7 ps), the FFT's
constant twiddle products (``u_fft.u_stage_2.g_twiddle.u_twiddle``,
+38.6 ps) and the butterfly adds between FFT stages 3 and 4 (+40.6 ps).
The lane accumulate, which the plan named as the critical loop, comes 32nd
among the endpoints, with +64.2 ps
(``u_combiner.g_lane[9].u_lane.accumulator_inverted[78]``). To gain more,
the next step would be to split the NCO phase accumulate over two cycles
with a registered carry, checked bit-exact against the model, and to give
the twiddle products' final adds a faster adder mapping in synthesis. Neither
was tried, because every target is met.

::

    Startpoint: u_carrier_nco.step_q[0]$_DFF_P_
    Endpoint: u_carrier_nco.phase_q[31]$_DFF_P_
                                            0.0367   slack (MET)
    Startpoint: u_fft.u_stage_2.line_re[13][2]$_DFF_P_
    Endpoint: u_fft.u_stage_2.g_twiddle.u_twiddle.re_major_q[28]$_DFF_P_
                                            0.0386   slack (MET)

Hold is limited at FF by scan shift paths between flops behind different
clock gates, whose leaf nets arrive up to 24 ps apart. The worst path
launches at 117.8 ps and is captured at 142.0 ps, and the ECO repaired it
to +1.6 ps. The stages repair hold to 3 ps and the ECO to 1 ps on
sign-off's parasitics (``runs/eco.rst``), so the small positive figure is
by design. Next, stitching chains within each clock gate's leaf net would
remove most of that skew and of the 1,920 scan hold cells.

The port budgets, counted from the mean clock arrival at the port
registers (``scripts/port_slack.py`` on the sign-off's timing tables):

=================  ======  ======  =========  ==========  =========  =========
group              budget  corner  setup in   setup out   hold in    hold out
=================  ======  ======  =========  ==========  =========  =========
sample             612 ps  SS      +88.4      +124.3      +31.3      +136.6
sample             612 ps  FF      +180.6     +201.7      +8.7       +72.7
result             425 ps  SS      +200.2     +310.5      +20.0      +98.7
result             425 ps  FF      +330.0     +392.5      +8.1       +50.8
APB and interrupt  5 ns    SS      +4,185.6   +4,814.2    +12.4      +90.7
APB and interrupt  5 ns    FF      +4,532.6   +4,890.5    +4.6       +46.2
=================  ======  ======  =========  ==========  =========  =========

The sample input is the tightest port path: ``smp_valid`` reaches the
registered ``smp_ready`` through the owed-samples qualification with
88.4 ps to spare. Port register skew is 13.8 ps at SS against 47.1 ps
allowed for ``clk``.

Slew, capacitance and fanout
----------------------------

No pin is over its limit in either mode at any corner. The worst slew is
183.5 ps at SS (limit 320 ps) on the enable of bank 7's capture clock gate,
and the worst load 5.5 fF (limit 23.04 fF) on an input buffer. Neither the
Liberty nor the constraints limit fanout, and the sign-off notes so. The
clock slew is at most 43.0 ps against 60 ps.

DRC and LVS
-----------

The deck reads 90 of the die's 450 windows in each run. The run with the
default seed and two runs of ``--only drc`` with seeds 4 and 5 found no
marker. ``scripts/drc_windows.py`` lists the windows of each run and the
SRAM pin edges they cover: seed 4 reads bank 7's pin edge, which the seeds
tried at the last sign-off missed, and the three runs together read every
SRAM pin edge. LVS traced every pin and port with the SRAMs as black boxes.

DRC windows of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of release 1.1 ran the deck with the default seed and
found no marker in its 90 windows. The stock rules gave 45,822 markers there,
which the deck counts and does not judge. Three more runs of ``--only drc``
on the 1.1 layout, with seeds 19906, 25439 and 171837, found no marker
either (42,695, 44,788 and 44,409 markers in stock rules). The deck draws
its windows weighted by the signal wires in each, so the windows at the
block's pins, where few wires run, are seldom drawn: the default seed and
seeds 4 and 5 read 3 of the 14 windows that hold pins. These three seeds
were chosen so that together they read all 14, and every SRAM pin edge as
well (``scripts/drc_windows.py --pins``, one ``--drc`` for each run)::

    drc windows: 10 of 10 SRAM pin edges read
    drc windows: 14 of 14 pin windows read

=====  ========  =====  ==================================================  =====================
edge   window    pins   ports                                               read by seed
=====  ========  =====  ==================================================  =====================
east   (24, 16)  41     res_data[16:26] res_data[29:33] res_data[35] re...  19906
east   (24, 15)  19     res_data[6:15] res_data[27:28] res_data[34] res...  25439
east   (24, 14)  6      res_data[0:5]                                       171837
north  (2, 17)   6      scan_in[2:7]                                        171837
north  (3, 17)   9      apb_pwdata[23:31]                                   25439
north  (4, 17)   23     apb_prdata[16:31] apb_pwdata[16:22]                 19906, 25439, 171837
north  (5, 17)   8      apb_prdata[14:15] apb_pwdata[8] apb_pwdata[11:15]   19906, 25439, 171837
north  (6, 17)   21     apb_prdata[1] apb_prdata[3] apb_prdata[5:9] apb...  25439, 171837
north  (7, 17)   26     apb_paddr[0:11] apb_penable apb_prdata[0] apb_p...  19906
north  (8, 17)   1      clk                                                 19906, 25439, 171837
north  (12, 17)  8      scan_out[0:7]                                       171837
north  (24, 17)  2      scan_in[0:1]                                        25439
west   (0, 13)   31     smp_data[0:8] smp_data[10:31]                       171837
west   (0, 12)   3      smp_data[9] smp_ready smp_valid                     19906
=====  ========  =====  ==================================================  =====================

Windows read by the three runs together, north at the top::

    ..#########.#...........#
    #.#.#####.#..#.#.##..#..#
    ......########.#.##.....#
    ..###...####.##.#.#.....#
    ##.####.############..#..
    #.###.###.##########.....
    .#.######.####.#.#####...
    .######.#.###.######.....
    ##.#####.####.#####..#...
    ##.#.......##...##.......
    .##...#.........#........
    .....##....##....#...#...
    .#..#.#....#....##.......
    ...........#.............
    .#..........##...........
    .#.........#....##.#...#.
    .......#...##...#.......#
    .#........###..###.......

The windows depend on the wiring, so a seed reads other windows on another
layout. The three seeds were found on the 1.0 layout and read the same pin
windows on the 1.1 layout, as the maps above, made from the 1.1 runs, show.

DRC windows of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of release 1.2 ran the deck with the default seed and
found no marker in its 90 windows (44,856 markers in stock rules, not
judged). The windows follow the wiring, so the seeds of 1.1 were tried on
the 1.2 layout first: 19906, 25439 and 171837 read all 14 pin windows but
missed the pin edge of epoch bank 1. Seed 11 reads it. The four runs of
``--only drc`` on the 1.2 layout (DEF sha256 b3e796cb...) found no marker
(41,952, 44,278, 43,821 and 45,160 markers in stock rules), and together
they read every pin window and every SRAM pin edge
(``scripts/drc_windows.py --pins`` with the four runs)::

    drc windows: 10 of 10 SRAM pin edges read
    drc windows: 14 of 14 pin windows read

=====  ========  =====  ==================================================  ==========================
edge   window    pins   ports                                               read by seed
=====  ========  =====  ==================================================  ==========================
east   (24, 16)  41     res_data[16:26] res_data[29:33] res_data[35] re...  19906
east   (24, 15)  19     res_data[6:15] res_data[27:28] res_data[34] res...  25439
east   (24, 14)  6      res_data[0:5]                                       171837
north  (2, 17)   6      scan_in[2:7]                                        171837
north  (3, 17)   9      apb_pwdata[23:31]                                   25439, 171837
north  (4, 17)   23     apb_prdata[16:31] apb_pwdata[16:22]                 19906, 25439, 11
north  (5, 17)   8      apb_prdata[14:15] apb_pwdata[8] apb_pwdata[11:15]   19906, 25439, 171837, 11
north  (6, 17)   21     apb_prdata[1] apb_prdata[3] apb_prdata[5:9] apb...  25439, 171837, 11
north  (7, 17)   26     apb_paddr[0:11] apb_penable apb_prdata[0] apb_p...  19906
north  (8, 17)   1      clk                                                 19906, 25439, 171837
north  (12, 17)  8      scan_out[0:7]                                       171837, 11
north  (24, 17)  2      scan_in[0:1]                                        25439
west   (0, 13)   31     smp_data[0:8] smp_data[10:31]                       171837
west   (0, 12)   3      smp_data[9] smp_ready smp_valid                     19906
=====  ========  =====  ==================================================  ==========================

Windows read by the four runs together, north at the top::

    ..###########...........#
    #...########.####....#..#
    ..#.##.#######.####.....#
    ..##########.#####......#
    ##.####.###########...#..
    #..##.###.##########.....
    .#######..####.#.###.#...
    ####################.....
    ########.###########.#...
    #..#..#....##...##.#.....
    .##...#....#....#........
    #....##....##....#...#...
    ##..#.#....#....##.......
    ......#....##............
    .#..........##...#.......
    .#.........#....##.#...#.
    .#.....#...##...#.......#
    .#........###..###.......

The seeds were chosen by their windows alone: each run's window files,
written at its start, were read with ``scripts/drc_windows.py`` and the run
then stopped, for seeds 19906, 25439, 171837, 4, 5 and 11, before the four
chosen ones ran whole.

DRC windows of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of release 1.6 ran the deck with the default seed and
found no marker judged in its 90 windows (45,111 markers in stock rules,
not judged). On the 1.6 layout (DEF sha256 e98f8364...) the four seeds of
1.5 ran whole with ``--only drc``, each on 90 windows, side by side at
``-j 4``, and found no marker judged (43,644, 45,492, 46,694 and 47,499
markers in stock rules for seeds 19906, 25439, 171837 and 11). Together
they read every pin window and every SRAM pin edge
(``scripts/drc_windows.py --pins`` with the four runs)::

    drc windows: 201 windows read by the 4 runs together
    drc windows: 10 of 10 SRAM pin edges read
    drc windows: 14 of 14 pin windows read

Each seed is needed on this layout. Seed 171837 alone reads the result
port's lowest window, ``scan_in[2:7]`` and ``scan_out``, seed 19906 alone
the top result window, the window of ``smp_ready`` and ``smp_valid`` and
the pin edges of banks 0, 2, 6 and 7, seed 25439 alone the window of
``res_ready`` and ``res_valid`` and ``scan_in[0:1]``, and seed 11 alone
bank 1's pin edge.

DRC windows of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of release 1.5 ran the deck with the default seed and
found no marker judged in its 90 windows (45,860 markers in stock rules,
not judged). On the 1.5 layout (DEF sha256 321fc87c...) the four seeds of
1.4 ran whole with ``--only drc``, each on 90 windows, and found no marker
judged (44,059, 46,323, 45,444 and 46,889 markers in stock rules for seeds
19906, 25439, 171837 and 11). Together they read every pin window and every
SRAM pin edge (``scripts/drc_windows.py --pins`` with the four runs)::

    drc windows: 212 windows read by the 4 runs together
    drc windows: 10 of 10 SRAM pin edges read
    drc windows: 14 of 14 pin windows read

The first three seeds alone read all of them. Seed 171837 alone reads the
result port's lowest window, ``scan_in[2:7]`` and ``scan_out``, and seed
19906 alone reads the pin edges of banks 0, 2, 6 and 7.

DRC windows of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of release 1.4 ran the deck with the default seed and
found no marker in its 90 windows (45,565 markers in stock rules, not
judged). On the 1.4 layout (DEF sha256 b5827874...) the four seeds of 1.3
ran whole with ``--only drc``, each on 90 windows, and found no marker
judged (43,207, 45,566, 44,178 and 46,221 markers in stock rules for seeds
19906, 25439, 171837 and 11). Together they read every pin window and
every SRAM pin edge, and seed 171837 alone reads the result port's lowest
window and the scan pins (``scripts/drc_windows.py --pins`` with the four
runs)::

    drc windows: 207 windows read by the 4 runs together
    drc windows: 10 of 10 SRAM pin edges read
    drc windows: 14 of 14 pin windows read

Epoch bank 2's and bank 7's pin edges are read by seed 19906 alone.

DRC windows of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of release 1.3 ran the deck with the default seed and
found no marker in its 90 windows (46,078 markers in stock rules, not
judged). On the 1.3 layout (DEF sha256 089de3d9...) seed 19906 alone read 6
of the 14 pin windows and 8 of the 10 SRAM pin edges, so the window files of
seeds 25439, 171837, 11, 4, 5, 21, 22 and 23 were read at the start of their
runs, which were then stopped, and the smallest set that reads everything
was the four seeds of 1.2 again. Their four runs of ``--only drc`` found no
marker judged (43,072, 45,222, 45,789 and 46,490 markers in stock rules for
seeds 19906, 25439, 171837 and 11), and together they read every pin window
and every SRAM pin edge (``scripts/drc_windows.py --pins`` with the four
runs)::

    drc windows: 204 windows read by the 4 runs together
    drc windows: 10 of 10 SRAM pin edges read
    drc windows: 14 of 14 pin windows read

=====  ========  =====  ==================================================  ==========================
edge   window    pins   ports                                               read by seed
=====  ========  =====  ==================================================  ==========================
east   (24, 16)  41     res_data[16:26] res_data[29:33] res_data[35] re...  19906
east   (24, 15)  19     res_data[6:15] res_data[27:28] res_data[34] res...  25439
east   (24, 14)  6      res_data[0:5]                                       171837
north  (2, 17)   6      scan_in[2:7]                                        171837
north  (3, 17)   9      apb_pwdata[23:31]                                   25439
north  (4, 17)   23     apb_prdata[16:31] apb_pwdata[16:22]                 19906, 25439, 11
north  (5, 17)   8      apb_prdata[14:15] apb_pwdata[8] apb_pwdata[11:15]   19906, 25439, 171837
north  (6, 17)   21     apb_prdata[1] apb_prdata[3] apb_prdata[5:9] apb...  25439, 11
north  (7, 17)   26     apb_paddr[0:11] apb_penable apb_prdata[0] apb_p...  19906
north  (8, 17)   1      clk                                                 19906, 25439, 171837
north  (12, 17)  8      scan_out[0:7]                                       171837
north  (24, 17)  2      scan_in[0:1]                                        25439
west   (0, 13)   31     smp_data[0:8] smp_data[10:31]                       25439, 171837
west   (0, 12)   3      smp_data[9] smp_ready smp_valid                     19906
=====  ========  =====  ==================================================  ==========================

Epoch bank 1's pin edge is read by seed 11 alone, bank 2's, 6's and 7's by
seed 19906 alone.

IR drop and power
-----------------

===========  ======================  ===========================================
item         figure                  place
===========  ======================  ===========================================
VDD drop     1.03% (6.5 mV), at      ``u_epoch_store.u_epoch_bank[7].u_macro``
             most 2%                 at (230.6, 44.1) um
VSS drop     1.14% (7.2 mV), at      the same macro
             most 2%
power        63.36 mW                bench run ``test=workload`` at SS, 941 ps
===========  ======================  ===========================================

The drop is worst at the south-east macro, which is farthest along the bank
row from the middle of the M9 pins. The sign-off's power run loads each
256x128 macro with 5.5 mW and the code memory with 4.5 mW, more than the
specification's 2.5 mW and 1.5 mW, so the drop is on the safe side. The
activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM figures are estimates from their typical views. The
sign-off feeds the grid over its eleven M9 pin shapes per net, so the chip's
own grid and bumps add to the figure. To lower the worst point, the next
step would be M7 straps over the bank row at half the pitch.

DRC windows read
----------------

``scripts/drc_windows.py`` wrote these maps from the window files of each
run: the die is 25 windows wide and 18 high, north at the top, and ``#``
marks a window that the deck read. The SRAM pin edges that each run read
are listed below its map.

Default seed (whole sign-off)::

    ....#.....#...........#..
    ........#.##..#.##.......
    ....#.#.....#............
    ...#...##.#.#######......
    ..####......#.###.##.....
    ..##.####.#..###..##.....
    ......#...#...#..#.#.....
    ...##.....##..#..##......
    #..#.#.....#.......#.....
    .#.........#.....#.......
    #.....#.....#...##.......
    #.....#....##........#...
    .......#...##............
    ...............#.........
    .........................
    .#.........#....##.......
    ##.....#.................
    ##.....#........#........

Pin edges read: corner turn, bank 1, bank 3, bank 4, bank 5, bank 6, code memory.

Seed 4::

    .......##..#.....#.......
    ...#.###.##......#.......
    .......#..####.####.#....
    ..###..#..#..............
    ...#.###....#.#..####....
    ..#..##....#...##........
    ....#.#...##...##........
    ..#..#....###.#..#.......
    .#.#.##.#.#..##.#.##.....
    #..........##...##.......
    .....##..........#.......
    .#...............#.....#.
    ...........##...#........
    .##.........#............
    #.....#..................
    .#.......................
    .#..............##.......
    ................#........

Pin edges read: corner turn, bank 0, bank 3, bank 4, bank 5, bank 7, code memory.

Seed 5::

    ....#..#.#.......#.......
    ....#.###.#.......#......
    .......#.#...#..##.......
    ....#..#......#..##......
    ...##.#.##.####..#.......
    ..#.####..#...#####......
    .....#....###.#...#......
    #.##....#..#..#.#.##.....
    ...#.##...###...#.#......
    #..#.##...#.....#........
    ....#............#.......
    .#.......................
    .#..............#........
    ....#....................
    .#..........#............
    .#.........###...........
    .#...................#...
    .#.........#..#..#.#.#...

Pin edges read: corner turn, bank 0, bank 2, bank 3, bank 4, bank 5, bank 6.

Not checked
-----------

The typical corner is not repaired by the ECO and reads +6.9 ps of hold.
Paths through the SRAMs rest on their typical views. The DRC runs sampled
windows, and the three seeds together read 270 of the 450 windows at most.
