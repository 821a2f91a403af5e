Physical design
===============

Bhola-ACQ is closed flat in ASAP7 at 833 ps and delivered as a hard macro.
It holds about 50,000 placed standard cells and ten SRAM macros: the code
memory (``fakeram_256x64``), the corner-turn buffer and eight epoch banks
(``fakeram_256x128``). The outline was fixed at RTL freeze, and the other
sizes below are derived by the flow from the synthesized netlist at 16
lanes. The macros have a typical Liberty view only, so every timing figure
that passes through them is an estimate.

Running the flow
----------------

You run the flow from the repository root. Each stage redoes its work only
when the content of its inputs has changed::

    make synth        # synthesis at the slow corner
    make units        # cells by unit, from a synthesis that keeps the units apart
    make floorplan    # outline, macros, pins, power grid, taps, scan flops
    make place        # global placement, scan stitching, repair, detailed placement
    make checks       # constraints, endpoints, macros and supplies of the placed design
    make equiv        # placed netlist against the RTL, scan held off
    make ci-flow      # all of the above, the floorplan check and the spare check
    make route        # clock trees, global and detailed routing
    make eco          # sign-off's extraction of the routed layout, the timing ECO and the power recovery
    make gds          # the GDS of the layout after the ECO
    make metal-change PATCH=FILE NAME=NAME   # a metal-only change of that layout
    make unit-slack   # setup endpoints by unit and band at a stage, with each unit's worst path
    make clock-power  # power at a stage with the activity of a sign-off power run

The stages write their databases and DEF files to
``build/flow/bhola_acq/results`` and their reports, including the layout
picture ``placed.png``, to ``build/flow/bhola_acq/reports``. The tools that
run each step are listed in ``tools/README.rst``, and the settings of every
stage are in ``flow/settings.tcl``.

Outline
-------

The outline is fixed. It was sized at RTL freeze as a 1.4:1 rectangle
(width to height) in which the synthesized standard cells and the macros of
the frozen netlist fill 53% of the core, snapped to whole sites (0.054 um)
and rows (0.27 um). The die adds a margin of 2.16 um on every side for the
pins. The flow now takes the core and the margin as figures from
``flow/settings.tcl`` and reports the utilization that they give the current
netlist. The floorplan check fails when the die or the core differ from
these figures by more than half a nanometre, or when the utilization leaves
53% by more than one point, which would mean that the netlist has changed
enough to review the outline.

=============================== ========================= ======================
quantity                        at RTL freeze             derivation
=============================== ========================= ======================
standard cells, synthesized     7,904 um\ :sup:`2`
macros                          13,343 um\ :sup:`2`
core area                       40,104 um\ :sup:`2`       21,247 / 0.53
core                            236.898 x 169.29 um       4,387 sites by 627
                                                          rows, 1.399:1
die                             241.218 x 173.61 um       core + 2 x 2.16 um
die area                        41,878 um\ :sup:`2`       the specification's
                                                          limit
=============================== ========================= ======================

Macro placement
---------------

The data flows west to east, so the macros follow it. The south row holds,
west to east, the corner-turn buffer and the eight epoch banks in four
mirrored pairs, all flush with the south edge of the core. Each macro has
its pins on one long edge, so a pair is placed MY and R0 with its pin edges
facing a shared channel, where the bank wrappers, read registers and hold
buffers go. The corner-turn buffer is placed R0 with its pins facing a
channel of the same width on the west side, towards the front end. The
macros' backs abut, so no row is cut into slivers between them.

The south row is 9 x 16.72 = 150.48 um of macros, and the rest of the core
width is shared by the five channels: (236.90 - 150.48) / 5, or 17.28 um on
the site grid. The flow refuses channels under 12 um. The code memory stands
MY in the north-west corner of the core, facing east towards the code
generator.
The flow finds the macros by master name, tells the corner-turn buffer by
its instance name and orders the banks by the index in theirs.

Every macro has a keep-out of 1.08 um on each side, in which no row is
left. Rows beside the macros still get tap cells, because the flow gives a
tap to every row piece that the tap step left without one.

Pins
----

The pins sit on the edge that faces the logic behind them, on M4 on the
west and east edges and on M5 on the north edge.

======= ====== ======================================================== ========================
edge    pins   ports                                                    span
======= ====== ======================================================== ========================
west    34     ``smp_valid``, ``smp_ready``, ``smp_data[31:0]``         87.2 to 128.3 um
east    66     ``res_valid``, ``res_ready``, ``res_data[63:0]``         87.2 to 170.6 um
north   104    clocks, resets, APB, ``irq`` and the scan ports          20.0 to 238.2 um
======= ====== ======================================================== ========================

The west span lies between the top of the macro row and the bottom of the
code memory, and the east span above the macro row, so no port wire has to
cross a macro. The north span starts east of the code memory.

From release 1.2 the pin stage places no pin of its own choosing. Chip
integration holds the 1.1 abstract, and the pin placer, fed a new netlist,
moved 179 of the 204 signal pins. ``flow/pins_1_1.tcl`` gives every signal
pin's layer, centre and size as the 1.1 DEF has them, and the stage places
each pin from it and stops if a pin lies outside the span of its edge.
``make frozen-pins`` writes the table again from the rebuilt 1.1 layout
(``scripts/frozen_pins.py``).

Power grid
----------

============ ============================== ==================================
layer        shape                          purpose
============ ============================== ==================================
M1, M2       rails on every row             cell supplies
M5           0.12 um straps, 5.4 um pitch   rails up, and over the macros' M4 supply pins
M6           0.288 um straps, 5.4 um pitch  rails up
M7           0.544 um straps, 21.6 um pitch joins M6 to M8, which run the same way
M8, M9       1.6 um straps, 21.6 um pitch   mesh and the block's supply pins
============ ============================== ==================================

The M6 to M7 vias are spaced at a cut pitch of 0.078 um and the M8 to M9
vias at 0.114 um, because the generator's default spacing breaks the via
spacing rules of the kit. Signals route on M2 to M7 only.

Clock plan
----------

Both clocks enter on the north edge. Placement and repair run with ideal
clocks, and the clock tree is built later. The tree targets an insertion
delay under 300 ps and a skew under 50 ps among the flops.

The port budgets count from the mean clock arrival at the registers, which
the constraints take from the sign-off procedure ``at_mean_arrival``. The
insertion delay of the tree then cancels, as long as the port registers are
clocked near the mean. With the setup uncertainty of 30 ps, this leaves
inside the block:

=================== ================ =========================== ==========================================
interface           external budget  inside the block, ps        for
=================== ================ =========================== ==========================================
sample input        612 ps           833 - 612 - 30 = 191        input wire, one gate, setup
``smp_ready``       612 ps           833 - 612 - 30 = 191        clock to output, reset gate, buffer, wire
result port         425 ps           833 - 425 - 30 = 378        one gate and the load enable
APB and ``irq``     5,000 ps         10,000 - 5,000 - 30 = 4,970 register file logic
=================== ================ =========================== ==========================================

After a scan flop's setup time (about 20 ps), the sample port keeps about
170 ps. The 5% derates then apply to the whole clock latency on both sides,
because the budget counts from a reference register and the port register
shares no clock path with it that the timer credits: about 17 ps each way at
SS. What is left is enough for the port buffer and one gate between the port
and its flop, and for the hold delay cells that the same derates ask for at
FF, but not for logic.

The reference register is chosen when the constraints are read, from the
clock arrivals that the timer has then. The routing stages and the ECO
therefore read the constraints again once their parasitics are loaded.
Chosen on bare pins, the register can sit several picoseconds from the
mean, and every port path moves by as much.

The macros need 50 ps of hold on every input at every corner, and their
typical view is derated by 10%. A flop's earliest clock-to-output at the
fast corner is well under that, so about 1,300 macro inputs would each need
delay cells. The macros are therefore clocked about 50 ps ahead of the flops
around them. Setup on flop-to-macro paths loses those 50 ps, which the
macro-to-flop paths gain, and the read data (218 ps from the clock, 240 ps
with the derate) has the cycle to spare.

Each macro is clocked through a clock gate of its own in its wrapper
(``u_macro_gate``), which the macro's access opens, so that the macro draws
clock power only in the cycles in which it is read or written. The clock
step handles these gates as follows:

1. It finds each macro by its master and its gate as the driver of the
   macro's clock pin, and stops if that driver is no clock gate or drives
   anything else.
2. It sizes the gate to ``ICGx8DC`` and places it beside the macro's clock
   pin. ``ICGx1`` would give about 130 ps of delay and 270 ps of slew into
   the macro's 25 fF clock pin, and ``ICGx8DC`` gives about 35 ps and 45 ps
   at SS, under the tree's 60 ps limit.
3. It takes the gate's clock pin off ``clk``, so the tree builder neither
   balances the macro nor bypasses its gate.
4. After the tree, it feeds the gate from the ungated tree net that brings
   the macro's clock pin nearest to 50 ps ahead of the flops within 30 um of
   the pin. A ``BUFx8`` of its own stands next to that net's driver, so that
   the wire to the gate loads the buffer and not the tree. The step measures
   buffer, wire and gate on the net that ranks first, tries the nine nets
   that then rank best and keeps the one nearest the aim. A net made later
   by the join, and a slew over 60 ps at the gate, count against a net.
5. It fixes the gate and its buffer in place and keeps later repairs off
   them.

The gate's enable is timed against the gate's own clock pin, which the
clock reaches about 50 ps plus the gate delay before the macro's
neighbours. In scan shift ``scan_en`` holds every macro gate open, so the
macros see every shift edge with whatever chip enable the shifted flops
give them; their contents are not part of any test. In capture
(``scan_en`` low) each gate follows its macro's access as in mission mode.
Sign-off holds ``scan_en`` constant in each mode, so the gates' ``SE``
pins carry no timed path there; the shift views give ``scan_en``'s setup and
hold against the clocks for the tester. The gates' ``ENA`` paths are timed
in the functional mode, and in shift mode every macro pin is timed against
the open gate's clock at the 10 ns shift period.

The register tree is built by ``make clock-tree`` from SLVT buffers
(``BUFx4`` to ``BUFx12f``, with ``BUFx16f`` at the roots), with the clock
wires estimated on M5 and the skew bounded at 30 ps. The threshold was
chosen at 833 ps by ``make clock-power``, which times a clock stage with the
activity of sign-off's workload run on every pin that it names. On the 1.2
RTL at 833 ps the LVT tree drew 2.79 mW of clock power (1,476 buffers,
0.08 mW of it leakage) and the SLVT tree 2.59 mW (770 buffers, 0.28 mW
leakage), because the weaker LVT buffers need about twice as many for the
60 ps slew. The SLVT tree also reached the flops 46 ps earlier (mean 216
against 262 ps at SS), left 16 ps more setup after the step (+23.5 against
+7.2 ps) and needed 187 fewer hold cells, for 9 ps more skew (26.5 against
17.3 ps). Release 1.2, at 941 ps, had chosen an LVT tree, whose power was
then about equal. After the tree the port budgets are read again from the
mean arrival, and setup and hold are repaired with the FF libraries loaded
beside the SS ones and the shift mode timed beside the functional one.

The clock step first buffers every port and places each port buffer on the
core edge beside its pin, before the legalization. The buffer insertion
alone left some result port buffers up to 45 um inside the block, and the
wire to the pin then showed in the views as pin capacitance and slower
output edges.

The clock step also sizes the port buffers for the port load: at least ``BUFx4`` at
every port, SLVT on the sample and result ports and LVT on the others, and
the reset gates of ``smp_ready`` and ``res_valid`` take SLVT. After the
step's repairs each of these cells that repair made smaller is brought back
to that size, and all of them are held (``dont_touch``), so the later
repairs and the power recovery neither shrink nor swap them and the views
keep their arcs.

The figures below are from run ``rel-1.4``, with wires estimated from the
placement at the clock stage. Latencies are those of the flop clock pins.

================================== ============== ==============
figure                             ``clk``        ``pclk``
================================== ============== ==============
registers                          14,051         431
insertion at SS                    199 to 225 ps  100 to 107 ps
skew among flops at SS             25.9 ps        7.9 ps
macro clock ahead of the mean flop 15 to 58 ps
================================== ============== ==============

The code memory's clock leads by 15 ps in this run (47 ps in ``rel-1.3``)
and the epoch banks' by 24 to 58 ps. Sign-off reads the skew at 26.4 ps.

The scan chains are stitched by location and not by leaf net, so a shift
path between neighbouring flops on two leaf nets sees the whole leaf skew
with no logic to absorb it. Most of the hold cells sit on those paths.

Hold margin and timing ECO
--------------------------

Hold is closed in two steps. The clock tree, global routing and detailed
routing stages repair hold to a margin of 3 ps on the flow's own wire
values. The sign-off command then extracts the routed layout itself
(``make eco-parasitics``, into ``build/signoff/eco_parasitics``), and
``flow/eco.tcl`` repairs slew, capacitance, setup at SS and hold at FF
against those parasitics, each scene with the file of its corner. Only the
new and resized cells are legalized, and only the nets whose pins changed
are routed again. The stage writes ``14_eco.odb``, ``eco.def``, ``eco.v``
and ``eco.spef``, ``make gds`` streams ``eco.gds`` from ``eco.def``, and the
sign-off configuration reads that layout. Its own parasitics run reads the
routed one with ``-D layout=final``.

The margin follows from how the flow's timing compares with sign-off's on
the same routed layout. Both read the same constraints, so derates and
uncertainty are equal, and both use one set of wire values for every
corner. The difference is the extraction. The flow's reads 69.7 pF of
wire capacitance where sign-off's reads 64.2 pF, about 17% more on the
median net and 0.93 to 1.35 times as much on the clock nets. Uneven clock
nets shift the skew between neighbouring leaf nets, and that skew is most
of a short scan path's hold slack. Read with sign-off's parasitics, the
flow's own timing session gives sign-off's hold slack to 0.1 ps.

Over the 21,089 endpoints with less than 30 ps of hold slack at sign-off,
the flow reads more slack at FF than sign-off does, by:

=================== ===================
endpoints           flow minus sign-off
=================== ===================
median              +0.5 ps
99%                 up to +2.1 ps
99.9%               up to +2.7 ps
all                 up to +4.3 ps
=================== ===================

The stages therefore repair to 3 ps, which covers 99.9% of the endpoints,
and the ECO mends the few that are left from sign-off's own parasitics. It
repairs to 1 ps, because the nets that it routes again are timed on the
flow's extraction, whose error on one path is 0.5 ps on the median. The
10 ps margin used before took 7,715 hold cells, and 3 ps with the ECO takes
2,704 (run ``eco-hold3``). The run record "Timing ECO on sign-off's
parasitics" gives the figures of each margin tried.

Power recovery
--------------

After its repair, the ECO swaps SLVT cells to their LVT twins where the
paths through them keep 20 ps of setup at SS and 60 ps at FF. At 833 ps the
clock step leaves about +25 ps at SS and +95 ps at FF, and the ECO times on
sign-off's own parasitics. It takes the cells in order of their slack,
largest first, keeps a swap only if the slack through the cell stays over
20 ps at SS, and then takes back every swap on a path that still ends under
either margin. Cells on FF paths under 60 ps, the clock network, the macro
gates and their buffers, and the held port cells are left as they are. A
swap keeps the footprint, so the cell stays where it is and none of its
wires is routed again. Release 1.2 kept 40 and 185 ps, the slacks of 1.1.

Before that, the ECO shrinks the hold delay cells on paths under 20 ps at
SS, one delay cell at a time, and takes one cell a path out where hold
keeps 15 ps over its margin, undoing any step that leaves a hold check
under the margin. The clock step repairs hold on estimated clock wires, and
on the sample inputs, whose budgets count from the mean clock arrival with
the derates on the whole latency, it had put in about 49 ps at FF where
sign-off's parasitics ask for about 35. Those inputs then ended lowest at SS
(+1.3 ps); after 48 steps down and 12 removals they ended at +16.1 ps in
the ECO's own timing, which read them 6.7 ps better than sign-off until the
ECO read the port budgets again on its parasitics (``runs/eco_timing.rst``).

In the 1.3 layout the swap took the SLVT cells from 6,849 to 2,254 (3.9%
of 57,617 cells) and the leakage of the logic at SS from 483 to 326 uW
(run ``speed-1.3`` in ``runs/runs.rst``). In the 1.4 layout (run
``rel-1.4``) the ECO made one step down on a hold delay cell, and the swap
took the SLVT cells from 6,680 to 2,311 (4.2% of 54,424 cells) and the
leakage of the logic from 454 to 299 uW. Smaller cells were tried at 1.2
and are not used. One size down on 2,289 cells saved 5 uW of leakage, the
slower edges that they drive added about as much internal power as their
smaller inputs saved, and hold at FF fell to -8.1 ps.

Scan
----

The plain flops (``DFFHQNx1`` to ``x3``) are replaced by the scan flops of
the same drive (``SDFHx1`` to ``x3``) after the floorplan, and ``scan_en``
drives every scan enable. ``SDFH`` has only an inverted output, like the
flops it replaces, so the function is unchanged and each chain inverts at
every stage. The reset synchronizers' asynchronous flops have no scan twin
and stay out of the chains.

After global placement the flops are stitched by location into eight
chains. Chain 7 holds the ``pclk`` flops, and chains 0 to 6 hold the ``clk``
flops in seven vertical strips of equal count. Each chain runs down the west
half of its strip and back up the east half, so it starts and ends near its
scan pins on the north edge. No chain ends on a synchronizer's first stage.
``reports/scan_chains.txt`` lists every chain in shift order.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

You run a shift through every chain of the placed netlist with::

    make scan-shift          # every chain, ends in PASS
    make scan-shift-fails    # chain 3 cut halfway down, must be caught

``tests/scan/gen_scan_bench.py`` prepares the run in ``build/scan``. It reads
the chain lengths from ``reports/scan_chains.txt``, traces every chain
through ``placed.v``, and fails where the traced flops differ from the
report. It also counts the inverters that repair put on the scan paths.
Every ``SDFH`` stage inverts and the stitching corrects nothing, so a chain
delivers its input inverted when its length plus those inverters is odd.
The cell models are the kit's RVT models renamed to the ``_L`` and ``_SL``
cells of the netlist, with the clock gate and SRAM models from ``sim/``.

The testbench (``tests/scan/bhola_acq_scan_tb.sv``) holds ``scan_mode`` and
``scan_en`` at 1 and runs ``clk`` and ``pclk`` at 100 MHz, ``pclk`` a quarter
period behind. It drives a pseudo-random bit into every ``scan_in[i]`` on
each falling edge for 4,060 cycles, twice the longest chain plus 64, and
compares ``scan_out[i]`` with the bit that entered exactly the chain length
in rising edges before. The simulation runs in four states from X with cell
timing off, so shift timing is left to the static timing of the shift mode.
With ``+break_chain`` the scan input of the flop halfway down chain 3 is
held at 0.

On the placed netlist of run ``routed-slvt-tree`` (14,387 scan flops)
every chain passed in about two seconds. The table gives each chain.

===== ===== ====== ================= ======== =============
chain clock flops  inverters on path output   bits compared
===== ===== ====== ================= ======== =============
0     clk   1,997  0                 inverted 2,065
1     clk   1,997  0                 inverted 2,065
2     clk   1,998  0                 true     2,064
3     clk   1,997  0                 inverted 2,065
4     clk   1,998  0                 true     2,064
5     clk   1,997  0                 inverted 2,065
6     clk   1,998  0                 true     2,064
7     pclk  405    0                 inverted 3,657
===== ===== ====== ================= ======== =============

The testbench has not been run in Verilator.

Release 1.1 as an ECO
---------------------

Release 1.1 adds the over-threshold count to the released 1.0 layout, not by
a new layout. ``make eco-gds`` first rebuilds 1.0 to its timing ECO and
checks the checksum of ``eco.def`` against the released one
(``eco-start-check``). The steps after it write only under
``build/eco``, so the 1.0 database and the files that the 1.0 sign-off
configuration reads stay as they are.

``make eco-source`` applies ``eco/over_count.patch`` to a copy of the RTL,
bench, model and cases in ``build/eco/source``, and ``make eco-synth``
synthesizes that RTL as the reference of the equivalence checks. The
layout's own change is the added logic alone. ``eco/over_count_delta.sv``
states it in terms of the 1.0 registers, ports and nets that it reads: the
found flags, ``new_step`` and ``pass_start_q`` in the core, the done
crossing's state, the APB register file's state, the APB ports, the D inputs
of ``prdata_q[19:0]`` and ``pslverr_q``, and the two reset nets behind the
scan bypass. ``make eco-delta`` synthesizes it, for a period of 650 ps
because its cells are spread over free sites, and ``eco/gen_edit.py`` turns
the netlist into a script of cell instances. Each of its flops becomes a
scan flop and takes the name that the fresh 1.1 synthesis gives the
register.

``eco/edit.tcl`` opens ``14_eco.odb``, removes the fill and adds the cells.
The new D nets of ``prdata_q`` and ``pslverr_q`` replace their old ones, and
the old nets feed the added gates. The three register groups are seeded
beside the 1.0 registers that they extend: the detector's count beside the
found flags, and the done crossing's new payload flops together with
OVER_COUNT beside COMBINE_CYCLES, because the paths from ``clk`` to ``pclk``
are bounded to one ``clk`` period. The gates are seeded at the middle of the
pins that they join, and detailed placement legalizes the new cells with
every 1.0 cell locked. Each new flop then joins the leaf net of its clock
gate's tree and the scan enable net of the nearest 1.0 scan flop. Each group
enters a chain of its own clock at the link where the detour is shortest,
through the link's hold cells. The script stops if any 1.0 cell moved,
changed or went away, and routes only the nets whose pins changed.

``make eco-edit-parasitics`` has sign-off extract the edited layout, and
``eco/repair.tcl`` repairs slew, capacitance, setup and hold on those
parasitics, as ``flow/eco.tcl`` does for 1.0. The 1.0 cells are set
``dont_touch`` for the repair, so only the added cells are sized, no buffer
is removed, and new buffers are legalized with every other cell locked. It
writes ``16_repair.odb``, ``final.def``, ``final.v`` and ``final.spef``, and
``make eco-gds`` streams ``final.gds``. ``signoff/bhola_acq-1.1.toml`` signs
that layout off with the same locked limits and a ``[frozen]`` table that
holds ports, pins, pin order, outline and placement to the 1.0 DEF with no
exception.

Spare cells
-----------

The layout carries islands of spare cells, so that a later fix of function
or timing can be made in the metal and via layers alone. Every island holds
the same mix in four abutted rows, all LVT, the design's main flavor, so
that a rewired path can still meet 833 ps.

============================ ===== ========================================
cells                        count use in a fix
============================ ===== ========================================
``SDFHx1``                   2     a register or a bit of one, in scan
``NAND2x1``, ``NOR2x1``      4, 4  any logic, and the enables of a register
``INVx1``, ``INVx4``         2, 1  polarity, and one stronger driver
``AOI22x1``, ``OAI22x1``     2, 2  a 2:1 select with an inverter
``AOI21x1``, ``OAI21x1``     1, 1  a set or clear term
``XOR2x2``, ``XNOR2x2``      1, 1  a compare, a parity or a sum bit
``BUFx2``                    1     a drive or a short delay
``TIEHIx1``, ``TIELOx1``     1, 1  the island's own input levels
============================ ===== ========================================

That is 24 cells and 2.90 um\ :sup:`2` an island. The spares' inputs are
held by the island's ties (NAND2, AOI and OAI inputs high, the others low),
their outputs are open, and the flops' ``CLK``, ``SE`` and ``SI`` are tied
low, so they carry no clock power and no timed path. Every island cell is
fixed and its name starts with ``spare_`` (``spare_NN_kind``). The gates and
ties are also dont_touch. The flops are not, because a dont_touch flop stops
the clock tree step, and the flow's own sizing, Vt and buffer loops skip the
prefix instead. The scan stitching and the floorplan check skip the spare
flops, and the check holds instead that each is on no chain with ``CLK``,
``SE`` and ``SI`` tied.

Islands are created in the floorplan stage, so the floorplan's utilization
counts them and the placer plans around them, and are placed and fixed
after the taps (``flow/taps.tcl``), clear of the macro halos and the port
buffers. An island that meets a tap or a row end moves a site at a time to
the east, or else to the west.

Grid
~~~~

Reach is measured along the routing directions, x plus y, from a cell's
centre to the centre of the nearest spare of each kind, and must be 25 um or
less for every standard cell. The standard-cell area outside the macro
halos is about 25,800 um\ :sup:`2`. It is the band above the south macro
row (236.9 um wide and 84.2 um high, about 19,180 um\ :sup:`2` without the
code memory) and the five channels of 17.28 um between and beside the
south-row macros (15.1 um inside the halos, 85 um deep, centres 50.7 um
apart).

A plain grid over the core leaves the channels out of reach, because their
centres are 50.7 um apart and a column of the grid falls in only some of
them. The islands are therefore a grid over the band and a column on each
channel's centre line.

==================================== ============== ==================================
quantity                             value          derivation
==================================== ============== ==================================
band grid                            12 by 4        pitch 19.74 x 21.05 um
worst point of the band grid         20.4 um        19.74 / 2 + 21.05 / 2
channel column                       3 islands      at 1/6, 1/2 and 5/6 of 85 um,
                                                    28.1 um apart
worst point of a channel             21.6 um        28.1 / 2 + 15.1 / 2
spread of the kinds in an island     up to 3 um     an island is 2.97 x 1.08 um
islands                              63             48 + 5 x 3
spare cells                          1,512          24 an island, 126 flops
spare area                           182.8 um2      63 x 2.90 um2
==================================== ============== ==================================

Eleven columns would put the worst band point at 21.3 um and leave under
4 um for the spread of the kinds and for islands moved past taps, row ends
and the code memory, where islands 24 and 36 move east of the macro. Twelve
columns leave about 4.6 um. The count is a little above the 55 to 60 of the
first estimate, because the estimate did not allow for the spread inside an
island.

The spares take 182.8 um\ :sup:`2` of the 252.9 um\ :sup:`2` that the
utilization limit of 54.0% left at release 1.5. The floorplan check
reported 53.83% there with the spares and 8,243.7 um\ :sup:`2` of cells,
against 53.37% and 8,060.9 um\ :sup:`2` without them, the 1.4 figure,
since that netlist was unchanged. The 1.6 netlist reports 53.90% with the
spares.

Spare check
~~~~~~~~~~~

You check the islands with::

    make spare-check          # the placed layout
    make spare-check-routed   # the layout after the ECO
    make spare-list           # writes runs/spare_islands.txt
    make spare-check-fails    # the placed layout without island 55, must fail

``scripts/check_spares.py`` holds every island to the mix of
``flow/settings.tcl``, every island cell LVT and fixed, every spare input on
its own island's tie net, every output open and the flops' ``CLK``, ``SE``
and ``SI`` tied low. It measures the largest distance by kind from every
standard cell (taps, fill, decap and macros aside) and fails where one is
over 25 um. It also prints, for each unit, the fewest spares of each kind
within 25 um of any one of the unit's cells, and the pool within 25 um of
at least one of them. ``runs/spare_islands.txt`` is its listing of every
island and cell, generated from the placed layout.

On the placed layout the worst distance is 22.95 um (the tie cells, at the
foot of the west strip beside the corner-turn buffer), and 20.84 to 22.95 um
over the kinds. Without island 55, the middle one of the centre channel,
every kind is 34.0 to 36.4 um from the cells around it, and the check fails.

Size of a fix
~~~~~~~~~~~~~

Every standard cell has at least one island's worth of spares within reach,
so a fix anywhere in any unit can count on two registers, eight two-input
gates, three inverters, six complex gates, two exclusive gates and a
buffer. That is enough for a changed enable, an added or inverted term, a
mux, or a one-bit or two-bit register with its next-state logic. A larger
fix takes spares from the neighbouring islands, at about 20 um more wire for
each pitch of the grid. The pool within reach of at least one cell of a
unit is much larger (82 flops for ``u_combiner``, 72 for
``u_epoch_store``, 18 for ``u_apb_regs``), and the integration notes give
the count of each kind for every unit.

Metal-only changes
------------------

``make metal-change PATCH=FILE NAME=NAME`` applies a patch to the
signed-off layout (``14_eco.odb`` and ``eco.def``) and writes its results
under ``build/flow/bhola_acq/metal/NAME``, so the released files stay as
they were. The README gives the patch's edits. The stage runs in five
steps:

=================== =========================================================
step                what it does
=================== =========================================================
patch               applies the edits in file order and the flop hand-overs
                    last, ties every input of a retired cell to the nearest
                    island's tie cell (high for NAND, AOI and OAI, low for the
                    rest), and stops on a net with no driver or several, or a
                    new open input
timing before       times the release at both corners in both modes
route               opens the patched DEF in a scratch session, holds every
                    untouched net as special wiring, and routes the touched
                    nets on M2 to M7
splice              joins the touched nets' new wiring to the patched DEF,
                    holds every cell, tap and fill cell to its master and
                    place, and compares every net with the release
check               checks antennas and the router's DRC over the whole
                    layout, extracts, times and writes ``metal.v``
=================== =========================================================

The router moves the wires beside those that it routes, clock trunks too,
whatever their wire type, and FIXED wires stall it. Hold at FF has under
2 ps, and a metal-only change can't add delay cells, so the change's nets
are routed with every other net held. The session is opened from the DEF,
because holding nets this way crashes one opened from the database.

A spare flop in use takes its clock from the leaf net of its register's
clock gate that lies nearest the island, and joins its scan chain between
two flops of that leaf net, since a link between leaf nets of different
gates would be a short shift path with little hold margin. The stage then
closes the chain where the retired register left it, rewrites
``scan_chains.txt``, and swaps the two names, because the sign-off's
equivalence check pairs registers by name. The stage times on its own
extraction, which reads hold at FF about 1.4 ps better than sign-off's, so
a change's hold rests on its sign-off run.

The drill (``tests/cases/metal/drill.patch``) tried the stage on the 1.5
layout with a patch that keeps the function, and its sign-off has its own
configuration, ``signoff/bhola_acq-1.5-drill.toml``, frozen against the 1.5
DEF with ``base_layers`` kept. Both belong to the 1.5 layout and run at its
release commit 2af2b7d. ``runs/spares_1_5.rst`` gives their figures.

Results at placement
--------------------

The figures below are from run ``rel-1.6`` in ``runs/runs.rst``, at the
slow corner after detailed placement, with ideal clocks, 5% OCV and the
uncertainty (``make report``). Figures through the SRAMs are estimates.

================================== ====================
figure                             value
================================== ====================
placed cells (no taps)             53,125, of them 1,512 spares (52,974 in
                                   ``rel-1.5``)
cell area                          9,606.9 um2 (9,610.3)
core                               236.90 x 169.29 um
utilization (cells, taps, macros)  57.6% (57.6%)
SLVT cells                         11.3% (limit 35%)
worst setup slack                  +24.9 ps (+39.3)
total negative slack               0 ps
scan flops                         14,483 in 8 chains, 126 spare flops off
                                   the chains
================================== ====================

After the placement's repair 18 endpoints are under +50 ps (``make
unit-slack``), 16 of them in the correlators, the worst a correlator's dump
register at +24.9 ps, and two in the lanes' accumulate loop.

Target checks
-------------

The sign-off command does not measure the targets below, so the project's
own scripts do. Each check has been seen to reject a bad case in
``tests/cases``, and ``make check-cases`` runs them all on those cases and
fails if one is passed.

======================== ========================== ========================== ===========================
target                   make target                limit                      bad case
======================== ========================== ========================== ===========================
SLVT share               ``make vt-check``          35% of placed cells        ``bad_vt_mix.def``
frozen outline           ``make floorplan-check``   die and core as set        ``bad_outline_start.def``
outline aspect           ``make floorplan-check``   1.4:1 within 1%            ``bad_aspect_start.def``
utilization at floorplan ``make floorplan-check``   53% within one point, at   ``bad_floorplan_start.def``
                                                    most 54.0% with spares
spare flops off chains   ``make floorplan-check``   CLK, SE, SI tied low, QN   ``bad_floorplan_placed.def``
                                                    open, on no chain
spare islands and reach  ``make spare-check``       the mix, fixed, tied, each ``make spare-check-fails``
                                                    kind within 25 um          (island 55 taken out)
spare state in the flow  ``make checks``            fixed, gates and ties      ``bad_spare_state.tcl``
                                                    dont_touch, flops not
clock skew               ``make clock-check``       50 ps among the flops      ``bad_clock_arrival.txt``
insertion delay          ``make clock-check``       300 ps at the latest flop  ``bad_clock_arrival.txt``
======================== ========================== ========================== ===========================

``make vt-check`` counts the components of ``placed.def`` without taps, fill,
decap and macros, as sign-off counts cells. ``make clock-check`` opens
``11_clock_tree`` with propagated clocks, and ``scripts/clock_arrival.tcl``
writes the mean of the early and late rising arrival at every register
clock pin to ``reports/clock_arrival_11_clock_tree.txt``.
``scripts/check_clock_tree.py`` then reports the minimum, mean and maximum by
clock. Skew and insertion delay count the flops only, because the SRAM clock
pins are hung ahead of them on purpose, and their lead is listed. You can
point the check at another stage with ``CLOCK_STAGE``, and
``CLOCK_PROPAGATE=0`` keeps the clocks ideal.

The results below are from run ``rel-1.6``.

=================================== ===============================================================
run                                 result
=================================== ===============================================================
``make vt-check``                   on ``eco.def``, the signed-off layout: 3.3% SLVT of 56,807
                                    cells, pass (``make signoff`` reads that layout; CI reads
                                    ``placed.def``, 11.3% of 53,125)
``make floorplan-check``            pass, utilization at the floorplan 53.90% with 1,512 spare
                                    cells (182.79 um2), 126 spare flops off the chains
``make spare-check``                pass, 63 islands, worst reach 22.92 um of 25
``make clock-check``                ``11_clock_tree``, ``clk`` 199.6 to 223.8 ps, skew 24.3 ps,
                                    ``pclk`` 101.4 to 106.9 ps, skew 5.5 ps, pass
=================================== ===============================================================

Arrival counts from the clock port, behind the driving cell that the
constraints give every input, at the slow corner. An LVT tree without the
SLVT trunk reached 291.5 ps in run ``macro-gates-lvt-held``, and the LVT
tree of the run before ``routed-slvt-tree`` failed at 304.8 ps on
``u_sample_port.group_valid``.
