Integration notes
=================

Bhola-ACQ is a GNSS acquisition engine, delivered as a flat ASAP7 hard macro
of 241.218 x 173.61 um that is closed at 833 ps (1.2 GHz). The positioning receiver SoC
carries two instances, one for L1, E1 and B1C and one for L5, E5a and B2a.
This page tells you what the chip around each instance must provide and what
it may assume. The ports and registers are specified in "Bhola-ACQ
interface", the arithmetic in "Bhola-ACQ specification" and the layout in
"Physical design".

Unless a figure names another run, it comes from the layout of run
``eco-hold3`` (RTL of commit 3c0c5aa, with the timing ECO on sign-off's
parasitics), which passed the whole sign-off of commit aec9ae3, and from the
views that ``make handoff`` built from it. The run record "Hand-off views of
run eco-hold3" describes those views. Release 1.1 changed none of these
figures at the block's edge beyond what its section below states. Release
1.2 keeps the abstract and the port budgets, and its section below gives
each figure of the block's edge that moved, from run ``rel-1.2``. Release
1.3 keeps them again at 833 ps, and its section gives the figures of run
``rel-1.3``. Release 1.4 keeps the 1.3 abstract and budgets, with the
figures of run ``rel-1.4``, release 1.5 keeps them again, with the figures
of run ``rel-1.5``, and so does release 1.6, with the figures of run
``rel-1.6``.

Release 1.6
-----------

Release 1.6 mends two faults of the 1.5 RTL. A START, code write or ABORT
whose request met a short ``rst_n`` pulse could reach a ``clk`` side that
had already left its reset, so a START ended with ``apb_pslverr`` while its
pass ran. Now such a write ends with ``apb_pslverr`` and nothing runs
after the reset ("Bhola-ACQ interface", row "``rst_n`` low during a
start"). And ``res_data`` changed after the last report of a pass was
taken, or after an abort; it now keeps its last report, as
:doc:`specification` gives under Stall. The
register map (ID version 0x02), clock, ports, pin places and order, outline
and supply straps are those of 1.5, and so is the spare island plan. It is a
new layout. ``make release-compare`` finds the 1.6 abstract equal to
1.5's in size, in its 206 pins and in its 32 obstruction rectangles, and
the sign-off's ``frozen`` check holds the ports, pins, pin order, outline
and the M8 and M9 straps to the 1.5 DEF.

One behaviour at the ports changed beyond the two mends. A START or code
write issued as soon as CORE_READY reads 1 after ``rst_n`` is held with
wait states until the ``clk`` side takes requests again, which follows the
rise of CORE_READY through two synchronizers, where 1.5 launched it at once.

Taken over each port group, the arcs below ask more of the chip than 1.5's
(``make release-compare`` lists every arc). Only the ``pclk`` minimum
period was traced (``make release-trace``). The others follow the new
placement, and their paths were not traced.

======================================= ========== ========== ==============================================
arcs, worst of the group                SS, ps     FF, ps     cause
======================================= ========== ========== ==============================================
``pclk`` minimum period                 +82.8      +53.6      the synchronized ``presetn`` reaches the
                                                              settings registers through four rebuffer
                                                              cells, 793.4 ps of the 10 ns period
                                                              against 710.3 ps at 1.5
hold of ``scan_en`` at ``clk`` in       +77.1      +51.0      up to 236.7 ps at SS (below)
shift
setup of ``presetn`` in shift           +72.5      +41.7      not traced
earliest ``pclk`` to ``apb_prdata[0]``  -48.0      -22.7      earlier output, so more hold at the chip
setup of ``apb_pwdata[1]``              +44.1      +31.2      not traced, inside the 5 ns budget
earliest ``clk`` to ``scan_out[3]``     -38.4      -24.1      earlier output
earliest ``rst_n`` to ``res_valid``     -28.9      -16.1      earlier output
``clk`` to ``res_data[44]``             +24.7      +5.1       later output, inside the 425 ps budget
setup of ``smp_data[9]``                +20.1      +10.1      inside the 612 ps budget (``smp_data[6]``
                                                              +10.9 at FF)
======================================= ========== ========== ==============================================

Each arc is met inside the block's budgets at sign-off, and the block's own
hold at every port passes at FF. Time your top with the 1.6 views.

Release 1.5
-----------

Release 1.5 is release 1.4 with spare cells designed in, so that a later
fix of function or timing can be made in metal and via layers alone once
the chip's base masks exist. Function and results bit for bit, register map
(ID version 0x02), clock, ports, pin places and order, outline and supply
straps are those of 1.4. It is a new layout. ``make release-compare`` holds
the 1.5 abstract to 1.4's: the same size, the same 206 pins with the same
shapes, and the same 32 obstruction rectangles on 13 layers. The sign-off's
``frozen`` check holds the ports, pins, pin order, outline and the M8 and
M9 straps to the 1.4 DEF, so a floorplan, power grid and top-level route
made for 1.4 stand.

Every port buffer sits within 3.7 um of its pin, and ``smp_ready`` keeps
the ``BUFx6f`` of 1.4. The timing views were written again, each corner in
a session of its own. Taken over each port group, the arcs below ask more
of the chip than 1.4's. Every other arc asks at most 36.4 ps more than
1.4's at SS (clock to ``scan_out[5]``, for the cause of ``scan_out[3]``),
or less, in both modes (``make release-compare`` lists every arc). The
sample port's largest change is 42.4 ps less setup on ``smp_data[6]``, and
its hold arcs ask up to 27.1 ps more.

======================================= ========== ========== ==============================================
arcs, worst of the group                SS, ps     FF, ps     cause
======================================= ========== ========== ==============================================
setup of ``apb_paddr[4]`` at ``pclk``   +114.2     +56.8      the address input buffers are ``BUFx4``,
(the other address bits up to +88.0)                          where the 1.4 repairs had sized them up to
                                                              ``BUFx6f``, and the decode reaches the read
                                                              data registers 785 ps after the pin, against
                                                              704 ps at 1.4. The APB budget leaves about
                                                              4.1 ns over
setup of ``rst_n`` at ``clk``           +87.7      +58.2      ``rst_n``'s input buffer is a ``BUFx4`` (1.4:
                                                              ``BUFx6f``), and repair put an inverter pair
                                                              on the path to the FFT's twiddle selects,
                                                              which is 492.1 ps long with sharp edges
                                                              against 443.2 ps (``make release-trace``)
``rst_n`` to ``res_valid``,             +48.0      +30.7      the same ``rst_n`` buffer, 20 ps slower into
combinational                                                 the reset gate
clock to ``scan_out[3]``                +45.7      +25.3      the chain's last flop is another one in the
                                                              new placement, 20.2 um from the port buffer
                                                              (1.4: 12.5 um)
======================================= ========== ========== ==============================================

The ``pclk`` register path that the view's minimum period follows is
710.3 ps against 731.6 ps at 1.4, and ``presetn`` to ``apb_pready`` is
112.4 ps against 111.3 ps at 10 fF. Each arc is met inside the block's
budgets at sign-off, and the block's own hold at every port passes at FF.
Time your top with the 1.5 views.

Spare cells
~~~~~~~~~~~

63 islands of 24 LVT cells lie on a 12 by 4 grid over the band above the
south macro row and in a column of three on the centre line of each of the
five channels between and beside the south-row macros.
``runs/spare_islands.txt`` lists every island and cell with its place, and
"Physical design", section *Spare cells*, gives the mix and the grid. Every
standard cell lies within 25 um (x plus y) of a spare of each kind (worst
22.95 um). The spares' inputs are tied to their island's tie cells, their
outputs are open and the spare flops' ``CLK``, ``SE`` and ``SI`` are tied
low, so they draw leakage only (0.016 mW at SS) and carry no timed path.

A metal-only change may rewire every layer from M1 to M7 and the vias
between them (V1 to V6), and nothing else. Cells keep their masters and
places, fill and taps stay, and M8, V8, M9 and the pins stay as released,
so the abstract, the supply straps and the pin places do not change. The
views and the netlist change with the function that the change makes.

The table gives, for each unit, the fewest spares of each kind within reach
of any one of its cells, which a change anywhere in the unit can count on,
and the pool within reach of at least one of its cells (``make
spare-check``, placed layout of run ``rel-1.5``).

================= ====== ============== ===== =========== ============ =====================
unit              cells  fewest islands flops NAND2, NOR2 INVx1, INVx4 complex and exclusive
================= ====== ============== ===== =========== ============ =====================
``u_combiner``    19,365 1              82    165, 164    82, 41       331
``u_front_end``   10,756 1              46    92, 91      46, 23       184
``u_fft``         8,140  1              60    123, 120    60, 30       242
``u_epoch_store`` 3,634  1              72    144, 144    72, 36       288
``u_detector``    3,278  1              48    96, 95      46, 24       190
``u_corner_turn`` 1,879  1              48    96, 96      48, 24       192
``u_carrier_nco`` 1,417  1              25    52, 48      24, 12       100
``u_apb_regs``    1,255  1              18    36, 36      18, 9        73
``u_sequencer``   893    1              26    52, 52      26, 13       104
``u_result_port`` 240    2              27    52, 54      28, 14       104
``u_sample_port`` 146    1              26    52, 52      26, 13       104
================= ====== ============== ===== =========== ============ =====================

"Fewest islands" is one island's worth (2 flops, 4 NAND2, 4 NOR2, 2
small inverters and a large one, 2 AOI22, 2 OAI22, an AOI21, an OAI21, an
XOR2, an XNOR2 and a ``BUFx2``) for every unit but the result port, which
has two. The other columns are the pool. The complex and exclusive column
counts AOI22, OAI22, AOI21, OAI21, XOR2 and XNOR2 together. The smaller
units (handshakes, stall, reset synchronizers) have at least one island's
worth too, and the spare check prints them all.

Release 1.4
-----------

Release 1.4 has the function, results bit for bit, register map (ID
version 0x02), clock and abstract of release 1.3, in a smaller netlist: the
lanes clear their first word at the head of the accumulate loop, and the
FFT delay lines alternate the polarity of their slots. It is a new layout.
``make release-compare`` holds the 1.4 abstract to 1.3's: the same size,
the same 206 pins with the same shapes, and the same 32 obstruction
rectangles on 13 layers. The sign-off's ``frozen`` check holds the ports,
pins, pin order, outline and the M8 and M9 straps to the 1.3 DEF. A
floorplan, power grid and top-level route made for 1.3 stand.

Every port buffer sits within 4 um of its pin, as in 1.3. The timing views
were written again, each corner in a session of its own. Taken over each
port group, the arcs below ask more of the chip than 1.3's. Every other
group and kind of arc asks at most 4 ps more than 1.3's, or less (``make
release-compare`` lists every arc).

======================================= ========== ========== ==============================================
arcs, worst of the group                SS, ps     FF, ps     cause
======================================= ========== ========== ==============================================
setup of ``scan_en`` in shift           +428.3     +173.3     the scan enable is held in both of the
(``clk``; +295.8 at ``pclk``), hold                           block's timed modes, so nothing times its
+71.6 at ``pclk``                                             buffer chain, which the repairs left as
                                                              ``BUFx2`` to ``BUFx8`` LVT in a row (1.3 had
                                                              ``BUFx12f``). It needs 1.29 ns of the 10 ns
                                                              shift period at SS
hold of ``res_ready``, setup +12.5      +26.6      +11.1      the input buffer is a ``BUFx12f`` SLVT (a
                                                              ``BUFx4`` in 1.3), sized for the 10.3 fF that
                                                              it drives (7.3 fF in 1.3), so the shortest
                                                              path to the stall flop is 21 ps shorter; its
                                                              pin capacitance is 1.9 fF more
earliest clock to output of             -18.3      -9.4       paths of other length in the new netlist and
``apb_pready`` (``scan_out`` -15.9,                           placement. The clock reaches the port
``res_valid`` -13.9)                                          registers within 3 ps of 1.3's (``clk`` mean
                                                              213.1 ps against 215.1 ps at the clock step)
hold of ``apb_penable`` and             +17.0      +6.6       as above
``apb_psel``, of ``smp_valid`` +14.5
setup of ``apb_pwdata``                 +12.2      +2.4       as above
latest clock to output of               +7.3       +1.8       as above
``apb_prdata``
hold of ``apb_paddr``                   +6.2       < 0.5      as above
======================================= ========== ========== ==============================================

The three kinds traced for 1.3 below all ask less at 1.4 (``make
release-trace``, SS): ``presetn`` to ``apb_pready`` 111.3 ps against
114.1 ps at 10 fF, the longest ``pclk`` register path 731.6 ps against
812.0 ps (655.3 ps in shift), and ``rst_n`` into ``clk`` 443.2 ps against
446.8 ps with sharp edges.

Each arc is met inside the block's budgets at sign-off, and the block's own
hold at every port passes at FF. Time your top with the 1.4 views.

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of release 1.2: ``clk`` at 833 ps,
with the function, register map (ID version 0x02), results and abstract of
1.2. It is a new layout. ``make release-compare`` holds the 1.3 abstract to
1.2's: the same size, the same 206 pins with the same shapes, and the same
32 obstruction rectangles on 13 layers. The sign-off's ``frozen`` check
holds the ports, pins, pin order, outline and the M8 and M9 straps to the
1.2 DEF. The port budgets stay in ns, so the sample port's 612 ps is now 73%
of the period and the result port's 425 ps 51%. ``rst_n`` is bounded to one
core period, 833 ps.

The timing views were written again from the 1.3 layout, each corner in a
session of its own. Every port meets its budget inside the block, but the
arcs below ask more of the chip than 1.2's did, largest change of each kind
at SS and FF (``build/flow/bhola_acq/reports/release_compare.txt`` lists
each of the 574 arcs of the functional SS view and the others). Two causes
run through them. The clock trees are SLVT now and reach the registers
earlier (``clk`` mean 202 ps at SS against 246 ps, ``pclk`` 104 ps against
134 ps), which raises every setup constraint at an input and lowers the
earliest clock-to-output by about as much. And the new netlist has other
paths behind some ports.

======================================= ========== ========== ==============================================
arcs                                    SS, ps     FF, ps     cause
======================================= ========== ========== ==============================================
setup of the APB inputs at ``pclk``     +210.0     +119.0     the address decode is longer in the 1.3
(``apb_paddr``, ``apb_psel``, ...)                            netlist, weak LVT cells on paths with 4 ns
                                                              to spare (848 ps from ``apb_paddr[11]`` to
                                                              its deepest flop at SS, 731 ps in 1.2), and
                                                              ``pclk`` arrives about 30 ps earlier
setup of ``rst_n`` at ``clk`` and       +103.9     +54.5      the capture flops are clocked 54 ps (``clk``)
``pclk`` (+120.8 in shift)                                    and 30 ps (``pclk``) earlier, and the input
                                                              buffer of ``rst_n`` is a ``BUFx4`` where 1.2's
                                                              repair had made a ``BUFx6f``, 34 ps slower at
                                                              the table's 320 ps slew. The path into the
                                                              FFT's twiddle selects has 12 ps more wire,
                                                              and in shift the path into the pass counter
                                                              has two more LVT cells and a smaller buffer
                                                              (57 ps)
earliest clock to output of every       -99.2      -51.7      the earlier tree, and the SLVT ``BUFx4``
``clk`` output (``res_data``,                                 buffers of the sample and result ports; your
``smp_ready``, ``scan_out``)                                  flops see the data sooner, which asks more
                                                              hold of them
setup of ``smp_data`` at ``clk``        +66.3      +42.0      the sample flops are clocked about 35 ps
                                                              before the mean, and the hold delay cells
                                                              that the derates ask for
latest clock to output of ``scan_out``  +59.2      +29.7      the chains end on other flops, further from
                                                              their pins, behind two inverters
latest clock to output of ``res_data``  +49.3      +26.4      an ``INVx1`` between the result register and
                                                              its port buffer drives a longer wire (10.8
                                                              fF against 7.7 fF in 1.2); the held port
                                                              cells are the buffers and reset gates only
shortest clock tree path (``clk``)      -41.4      -27.6      the SLVT tree
``presetn`` to ``apb_pready``           +33.6      +23.6      the 1.3 table reaches 184 fF, the limit of
                                                              the ``BUFx4`` port buffers, where 1.2's
                                                              stopped at 92 fF. At equal load and slew
                                                              the arc is slower only below about 10 to 30
                                                              fF (6.2 ps at 10 fF, in the larger buffers
                                                              and 1.5 ps of wire) and 59 to 104 ps faster
                                                              at 92 fF
output transitions (``apb_prdata``,     +22.0      +23.2      as the clock to output above
``scan_out``)
minimum period of ``pclk`` in shift     +99.9      +55.3      1.2's longest ``pclk`` path starts at the
                                                              reset synchronizer (798.8 ps at SS), which
                                                              shift bypasses, so its shift figure came from
                                                              the APB write into CODE_DATA_LO (699.2 ps).
                                                              The 1.3 netlist drives the CARRIER_PHASE
                                                              write enable through four x1 and x2 LVT
                                                              cells in a row, with 14 to 19 loads each,
                                                              where 1.2 had a ``BUFx4`` and an ``INVx2``
                                                              (812.0 ps against 619.0 ps), and that path
                                                              sets both modes, far inside the 10 ns period
======================================= ========== ========== ==============================================

``make release-trace`` times the paths behind the ``rst_n``, ``presetn`` and
minimum period rows in both layouts, stage by stage, and writes them to
``build/flow/bhola_acq/reports/release_trace.txt``.

Other figures of the block's edge:

* Clock latency. The mean arrival at the registers is 202.2 ps at SS and
  127.4 ps at FF for ``clk``, and 103.6 ps and 64.9 ps for ``pclk``.
  Balance your tree against the clock-tree arcs of the 1.3 views.
* Power. 35.17 mW at SS on the bench's workload at 833 ps, of which 24.0 mW
  is the macros' mission figure. The block's static IR drop is 0.63% (4.0
  mV) on ``VDD`` and 0.57% on ``VSS``, which leaves 1.37% of the 2% for your
  grid and bumps.
* The minimum reset pulse is still three cycles of the reset's own clock,
  and the reset sequence, CORE_READY and the register map are unchanged.

Each arc in the table is met inside the block's budgets at sign-off, and
the block's own hold at every port passes at FF. Time your top with the 1.3
views. Where your top met 1.2's output hold with little margin, an output
can reach your flops up to about 99 ps sooner at SS and 52 ps at FF.

Release 1.2
-----------

Release 1.2 has the function, register map (ID version 0x02) and abstract
of release 1.1 and draws 34.71 mW where 1.1 drew 63.40 mW (SS, the bench's
workload). It is a new layout: each SRAM is clocked through a clock gate of
its own, the register groups' clock gates close when their unit is idle,
the clock tree is LVT but for its first two levels, and SLVT cells with
margin were swapped to LVT. ``make release-compare`` holds the 1.2 abstract
to 1.1's: the same size, the same 206 pins with the same shapes, and the
same 32 obstruction rectangles on 13 layers. The sign-off's ``frozen`` check
holds the ports, pins, pin order, outline and the M8 and M9 straps to the
1.1 DEF. A floorplan, a power grid and a top-level route made for 1.1 stand.

The timing views were written again from the 1.2 layout. Every port still
meets its budget inside the block, but the arcs below ask more of the chip
than 1.1's did. The figures are the largest change of each kind over the
table of the arc, at SS and at FF (``build/flow/bhola_acq/reports/
release_compare.txt`` lists each arc).

======================================= ========== ========== ==============================================
arcs                                    SS, ps     FF, ps     cause
======================================= ========== ========== ==============================================
clock to output and output transition   +239.4     +102.3     the output buffers are ``BUFx2`` LVT where 1.1
of every output (``res_data``,                                had ``BUFx3`` SLVT: the clock step's repair
``apb_prdata``, ``smp_ready``,                                sized them down and the recovery swapped their
``scan_out``, ``irq``, ...)                                   threshold, since the budgets left the margin
hold of every input at its clock        +69.5      +31.7      the LVT tree reaches the flops about 50 ps
(``apb_pwdata`` at ``pclk``,                                  later than 1.1's SLVT tree (``clk`` mean 264 ps
``smp_data`` at ``clk`` +50.6 at SS)                          against 207 ps at SS)
clock tree paths (``clk``, ``pclk``)    +41.5      +16.8      as above
``rst_n`` to ``smp_ready`` and          +236.8     +97.0      output buffers, as above
``res_valid``, ``presetn`` to
``apb_pready``
setup of ``scan_en`` in shift           +387.2     +184.3     the scan enable tree, now LVT, is slower
hold of ``scan_en`` in shift            +73.1      +44.5      as above
setup of ``res_ready``, ``rst_n``       +29.1      +14.5      input paths through LVT cells
and some APB inputs
minimum pulse width of ``clk``          +28.1      +4.7       slower edges of the LVT tree
input pin capacitance                   +6.0 fF    +5.9 fF    input buffers resized (``res_ready``, the
                                                              largest)
======================================= ========== ========== ==============================================

Other figures of the block's edge that moved with the new layout:

* Clock latency. The mean arrival at the registers is 246.2 ps at SS and
  151.6 ps at FF for ``clk`` (207 ps at SS in 1.1's sign-off), and 134.0
  ps and 78.5 ps for ``pclk``. Balance your tree against the clock-tree
  arcs of the 1.2 views.
* Scan chains. Chains 0 to 6 hold 2,004 ``clk`` flops each and chain 7
  holds 427 ``pclk`` flops; scan shift through all eight passes on the
  final netlist. ``scan_en`` needs more setup before a ``clk`` edge in
  shift than in 1.1, up to about 1.05 ns at SS, well inside the 10 ns
  shift period.
* Power. 34.71 mW at SS on the bench's workload, of which 24.0 mW is the
  macros' mission figure. The block's static IR drop is 0.65% (4.1 mV)
  with the same loads as before, which leaves 1.35% of the 2% for your
  grid and bumps.
* The minimum reset pulse is still three cycles of the reset's own clock,
  and the reset sequence, CORE_READY and the register map are unchanged.

Each arc in the table is met inside the block's budgets at sign-off, and
the block's own hold at every port passes at FF. Time your top with the 1.2 views: where
your top met 1.1's input hold with little margin, it can miss 1.2's by up to
70 ps at SS and 32 ps at FF, and an output may reach your flops up to
about 100 ps later at FF and 240 ps at SS, at the tables' largest loads.

Release 1.1
-----------

Release 1.1 adds the OVER_COUNT register (ID version 0x02) and changes
nothing that the chip sees at the block's edge. It was made as an ECO on the
released 1.0 layout: every 1.0 cell stayed where it was, and 231 cells were
added in free sites. The die, the pins, their order and the abstract's pins
and obstructions are those of 1.0, so a floorplan and a top-level route made
for 1.0 stand. The timing views were written again from the 1.1 layout, and
the run record "Release 1.1" compares each of them with 1.0's, port group by
port group. Take the 1.1 views from ``build/eco/handoff/`` (``make
eco-handoff``), and the 1.0 ones from ``build/flow/bhola_acq/handoff/``
(``make handoff``, or a checkout of tag ``v1.0``).

The APB inputs are the one place where the 1.1 views differ from 1.0's by
more than a few picoseconds. The OVER_COUNT decode reads ``apb_paddr``,
``apb_psel``, ``apb_penable`` and ``apb_pwrite`` through fewer gates than the
1.0 read path, so they now ask for up to 18 ps of hold after ``pclk`` at FF,
where 1.0 asked for none. An APB master holds them for the whole access.

Software tells the releases apart by ID[15:8]. A 1.0 part answers a read of
0x068 with ``apb_pslverr``.

Placement and pins
------------------

Every signal pin is 0.024 um wide and 0.084 um deep and touches the block's
edge: on M5 at the north edge and on M4 at the west and east edges. Reach
each pin from outside the block. The table gives the pins as they are placed,
with their centres measured along the edge from the block's origin.
``make handoff-pins`` prints it from the DEF of the ECO (``eco.def``).

=====  =====  ====================  =========  ====  ================
edge   layer  port                  direction  pins  position (um)
=====  =====  ====================  =========  ====  ================
north  M5     ``scan_in[7:0]``      input      8     20.03 to 238.14
north  M5     ``apb_pwdata[31:0]``  input      32    36.92 to 65.34
north  M5     ``apb_prdata[31:0]``  output     32    40.57 to 68.22
north  M5     ``pclk``              input      1     63.52
north  M5     ``apb_paddr[11:0]``   input      12    68.12 to 69.37
north  M5     ``apb_pwrite``        input      1     69.18
north  M5     ``irq``               output     1     70.72
north  M5     ``apb_pslverr``       output     1     70.91
north  M5     ``apb_penable``       input      1     71.00
north  M5     ``apb_psel``          input      1     71.10
north  M5     ``rst_n``             input      1     71.29
north  M5     ``apb_pready``        output     1     72.06
north  M5     ``presetn``           input      1     73.40
north  M5     ``scan_mode``         input      1     74.27
north  M5     ``scan_en``           input      1     76.76
north  M5     ``clk``               input      1     78.97
north  M5     ``scan_out[7:0]``     output     8     117.66 to 124.57
west   M4     ``smp_valid``         input      1     125.15
west   M4     ``smp_ready``         output     1     125.24
west   M4     ``smp_data[31:0]``    input      32    125.34 to 128.32
east   M4     ``res_data[63:0]``    output     64    143.20 to 163.07
east   M4     ``res_ready``         input      1     151.45
east   M4     ``res_valid``         output     1     152.80
=====  =====  ====================  =========  ====  ================

The abstract (``bhola_acq.lef``) obstructs M1 to M7 over the whole block, so
no wire of the chip may cross it on those layers. On M8 and M9 it obstructs
everything but the tracks of the block's supply straps, which it leaves open
with 1.0 um of clearance on each side. The chip therefore routes no signal
over the block on any layer, and uses M8 and M9 over it only for the supply
straps described below.

Keep a placement halo of 1.08 um around the block, as the block itself keeps
around its SRAMs, so that your rows and their M1 and M2 rails stop short of
its obstructions. The block's own cells, rails and straps end about 2.16 um inside
its edge, so a wider halo is not needed for spacing. Leave the M4 tracks in
front of the west and east pin spans and the M5 tracks above the north pins
free for the pin wires.

Power
-----

``VDD`` and ``VSS`` are the straps of the block's M8 and M9 mesh. Each strap
is 1.6 um wide and the straps of one supply repeat every 21.6 um
(``m8_strap`` and ``m9_strap`` in ``flow/settings.tcl``). Each ``VSS`` strap
lies 1.0 um from the ``VDD`` strap beside it. The table gives the lower edge
of the first and the last strap of each set, measured from the block's
origin.

=======  =====  ==========  =====  ==================  ====================
supply   layer  direction   count  lower edges (um)    extent (um)
=======  =====  ==========  =====  ==================  ====================
``VDD``  M8     horizontal  8      y = 6.66 to 157.86  x = 2.16 to 239.058
``VSS``  M8     horizontal  8      y = 4.06 to 155.26  x = 2.16 to 239.058
``VDD``  M9     vertical    11     x = 6.66 to 222.66  y = 2.151 to 171.459
``VSS``  M9     vertical    11     x = 4.06 to 220.06  y = 2.151 to 171.459
=======  =====  ==========  =====  ==================  ====================

Connect your grid by running your own M8 and M9 straps of the same width
exactly on these tracks, across the block edge and over the block. The
straps stop about 2.15 um inside the edge, so a strap of yours that ends at
the edge does not reach them. A strap that is wider than 1.6 um or off the
track runs into the obstruction.

The static IR drop limit of 2% per rail covers the block and the chip
together, because their drops add. The ``ir`` check of the sign-off on
``eco-hold3`` found a worst static drop inside the block of 1.03% on ``VDD``
(6.5 mV) and 1.14% on ``VSS`` (7.2 mV), both at
``u_epoch_store.u_epoch_bank[7].u_macro``. It held each supply ideal over
the net's 11 pin shapes on M9 and took the instances' power from the bench run
``test=workload`` at SS (63.36 mW in all). That power loads each 256x128
SRAM with 5.5 mW and the code memory with 4.5 mW, more than the 2.5 mW and
1.5 mW of their mission power, and rests on the SRAMs' typical-only model,
so both drops are estimates. Budget your grid and bumps, up to the block's
M9 straps, for the rest of the 2%, which is 0.97% (6.1 mV) on ``VDD`` and
0.86% (5.4 mV) on ``VSS``.

Clocks
------

=====  ========  ===============  ===============
clock  port      functional mode  scan shift
=====  ========  ===============  ===============
core   ``clk``   833 ps           10 ns (100 MHz)
APB    ``pclk``  10 ns            10 ns (100 MHz)
=====  ========  ===============  ===============

The two clocks are asynchronous. Every crossing inside the block passes
through its own synchronizers, so you need no phase relation between them in
either mode.

The insertion delay of the block's trees is given by the clock-tree arcs of
the timing views. At the least slew on the clock pin, the latest register
of ``clk`` is 207 ps (rising) behind the pin at SS and 136 ps at FF, and the
earliest clock pin is 131 ps behind at SS and 84 ps at FF. For ``pclk`` the
spread is 87 to 99 ps at SS and 55 to 63 ps at FF. These arcs carry no
on-chip variation. Balance your tree against them where your own registers
talk to the block.

Resets
------

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. You can assert either one at any time, without a
clock, and release it in any order relative to the other, because each is
released through the block's own synchronizer. The domain's logic is in
reset from the third edge of its clock after the reset falls until the
fourth edge after it rises. The handshake outputs (``smp_ready``,
``res_valid`` and ``apb_pready``) fall as soon as their reset is asserted,
without a clock edge, and stay low until the synchronized reset ends, so no
transfer completes while the logic behind a port is in reset. Hold each reset
low for at least three cycles of its clock (2.5 ns for ``rst_n``, 30 ns for
``presetn``), because a shorter pulse can let a port complete a transfer
before the logic behind it is reset.

``rst_n`` alone
  The pass in progress ends. If the sink took the fourth report before
  ``rst_n`` fell, the DONE event is still raised (and ``irq`` with it when
  enabled), otherwise the pass ends with no DONE event. The section
  "Requests that meet" of "Bhola-ACQ interface" gives the outcome edge by
  edge. The code memory keeps its contents, except that a code write in
  flight may or may not land.
  ``STATUS.CORE_READY`` reads 0 from at most three ``pclk`` cycles after
  ``rst_n`` falls until the fourth ``pclk`` edge after ``rst_n`` rises, or, if
  the ``clk`` side is still in reset then, until at most three ``pclk``
  cycles after its synchronized reset ends. Meanwhile a code write or a
  start completes at once with
  ``apb_pslverr`` set. The APB registers keep their values. Poll
  ``CORE_READY`` before you start a pass after ``rst_n`` rises.

``presetn`` alone
  The registers return to their reset values and ``irq`` falls. A pass in
  progress on ``clk`` runs to its end and sends its reports, but its DONE
  event can be lost, as "Bhola-ACQ specification" gives under Resets. A code write or a start in
  flight may or may not have reached the ``clk`` side. An access in the first
  cycle after ``presetn`` rises is held with wait states until the register
  file is out of reset, and then completes normally.

In a four-state simulation of the chip, keep ``rst_n`` low at power-up until
``presetn`` has been low for five ``pclk`` cycles, so that the done crossing
starts from a known idle state.

Port budgets
------------

The block was closed on the budgets below, and the chip must meet them. A
budget is the time that the chip may use outside the block on a path to or
from a port, counted from the mean clock arrival at the block's registers,
so the block's insertion delay cancels. Every minimum is 0, which means that
data from the chip must not change before that mean arrival, and that the
chip must not need an output to hold past it.

===============  ===============================================  ========  ======
interface        ports                                            clock     budget
===============  ===============================================  ========  ======
sample           ``smp_valid``, ``smp_data``, ``smp_ready``       ``clk``   612 ps
result           ``res_ready``, ``res_valid``, ``res_data``       ``clk``   425 ps
APB, interrupt   ``apb_*``, ``irq``                               ``pclk``  5 ns
scan, in shift   ``scan_in``, ``scan_out`` (chain 7 on ``pclk``)  chain's   5 ns
===============  ===============================================  ========  ======

In scan shift every other port has a budget of 5 ns on its own clock as
well. In the functional mode each reset is bounded to one period of its
clock (833 ps for ``rst_n``, 10 ns for ``presetn``), because it reaches its
synchronizer and gates the handshake outputs at once.

Sample source
~~~~~~~~~~~~~

The snapshot memory drives ``smp_valid`` and ``smp_data`` and samples
``smp_ready`` combinationally, within the 612 ps budget. ``smp_ready`` comes
straight from a flop. The source must raise ``smp_valid`` as soon as it has
a group, without waiting for ``smp_ready``, and hold it with the data until
the transfer. A FIFO whose not-empty flag drives ``smp_valid`` does this. A
source that offers a group only while ``smp_ready`` is high deadlocks the
engine, because ``smp_ready`` stays 0 while samples are owed and
``smp_valid`` is 0. Confirm this for the snapshot memory before you connect
it.

Keep ``smp_valid`` high while you have samples. A drop stalls the whole
engine for at least three cycles, so a source that runs at full rate gives
the shortest pass.

Result sink
~~~~~~~~~~~

The sink must drive ``res_ready`` from its own state, without waiting for
``res_valid``. While ``res_ready`` is low the whole engine stalls, including
the correlation of samples, so hold it high during a pass unless you must
stop the engine. Register accesses, code loading, start, abort and the done
interrupt never wait on the stall, so the sink may hold ``res_ready`` low
from reset until the host has set it up, and may take each report with a
single cycle of ``res_ready``.

Scan
----

In scan shift you hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks
at 100 MHz. ``scan_mode`` bypasses the reset synchronizers, so the tester
drives both resets directly. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``. Chain 7 holds the ``pclk`` flops and chains 0 to 6 the
``clk`` flops, so no chain crosses a domain. Every scan flop has an inverted
output, so a chain delivers its input inverted or true as the table gives.
The lengths come from ``reports/scan_chains.txt`` of the build of
``rel-1.6``, and the polarities from ``make scan-shift`` on its final
netlist, which passed on all eight chains.

=====  ========  ======  ========
chain  clock     flops   output
=====  ========  ======  ========
0      ``clk``   2,007   inverted
1      ``clk``   2,008   true
2      ``clk``   2,007   inverted
3      ``clk``   2,008   true
4      ``clk``   2,007   inverted
5      ``clk``   2,008   true
6      ``clk``   2,008   true
7      ``pclk``  430     true
=====  ========  ======  ========

Tie ``scan_mode`` and ``scan_en`` low in mission mode. ``scan_mode`` has no
timing arcs, so it must be settled before the first shift and held for the
whole test. ``scan_en`` is timed against both clocks in the shift views.
In the 1.6 shift views at SS and the least slews it needs 560 ps of setup
and 212 ps of hold at ``clk`` (595 and 237 ps at the largest slews),
because it fans out to every scan flop and clock gate, so change it well
away from the shift edges.

Timing views
------------

``make handoff`` builds the views into ``build/flow/bhola_acq/handoff/``
and checks them, and ``make handoff-check`` repeats the check alone. Each
timing view is written in a session that has only its own corner loaded.

===========================  ==========================================================
file                         content
===========================  ==========================================================
``bhola_acq.gds``            layout, with the kit's cells and the SRAMs as outlines
``bhola_acq.lef``            abstract, with the supply straps open on M8 and M9
``bhola_acq_func_ss.lib``    functional mode at SS (0.63 V, 100 C)
``bhola_acq_func_ff.lib``    functional mode at FF (0.77 V, 0 C)
``bhola_acq_shift_ss.lib``   scan shift at SS
``bhola_acq_shift_ff.lib``   scan shift at FF
``bhola_acq.v``              final netlist, scan chains stitched, tap cells kept and
                             fill cells left out
``bhola_acq_ss.spef``        parasitics of the routed wires, for the SS views
``bhola_acq_ff.spef``        parasitics of the routed wires, for the FF views
``bhola_acq_func.sdc``       functional constraints, written after the clock tree
``bhola_acq_shift.sdc``      scan shift constraints, written after the clock tree
===========================  ==========================================================

Use a functional view for mission timing, with ``scan_en`` and ``scan_mode``
low. These views hold the scan ports by case analysis and give ``scan_in``
and ``scan_en`` no arcs. Use a shift view to time the scan shift at 100 MHz.
It has ``scan_mode`` at 1 and ``scan_en`` timed against both clocks, and
carries every other port's arcs at the shift period too. Time setup with the
SS views and hold with both corners.

The setup and hold arcs already contain the block's own 5% on-chip variation
(its clock tree and the paths behind each pin, derated early and late) and
the 10% derate of the SRAMs. The clock-to-output and clock-tree arcs contain
no derate. Apply your own 5% on-chip variation as a cell and net delay
derate to the instance as well, which covers those arcs, and apply no check
derate (``-cell_check``) to it. None of the arcs contains clock uncertainty,
so apply your own. Timed this way, each view matches the block's own setup
and hold slack within 0.5 ps on the ports that the run record "Hand-off
views of run eco-hold3" lists.

The kit has one set of extraction rules, so ``bhola_acq_ss.spef`` and
``bhola_acq_ff.spef`` are the same extraction and hold the same resistances
and capacitances. They name the nets of ``bhola_acq.v``. For flat timing,
read them with ``read_spef -path`` once for each instance, with the mode's
SDC. The SDC files give times in picoseconds and capacitances in
femtofarads, as the ASAP7 libraries do, and every port delay names a
register clock pin as its ``-reference_pin``.

The SRAM macros have a typical view only. Every view reads it at its own
corner, derated by 10% each way, so every timing and power figure that rests
on the SRAMs is an estimate.

Doppler search
--------------

The FFT bins are 1/Tp apart, but combining E epochs keeps its full gain only
within about 1/(2 E Tp) of a bin centre, because the engine does not derotate
between epochs. To cover a whole bin, run E passes with CARRIER_STEP stepped
by 2^32 / (E x 2N) between them. With E = 16 and the 1 ms E5a primary epoch
that is a step of 62.5 Hz, sixteen passes a bin.

Ties
----

For a few E5 pilot codes two secondary positions share a 16-chip window (or
its complement) and give equal magnitudes. Both appear among the four best,
the one taken first ranked higher. Resolve them with a later pass at another
code phase or with more epochs.
