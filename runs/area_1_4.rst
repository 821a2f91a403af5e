Release 1.4: area recovery at 833 ps
====================================

Release 1.3 met 833 ps, but its cells took 54.21% of the frozen core at the
floorplan, against the specification's 53% within the project's 1 point.
Release 1.4 takes that area back with the same function, latency, ports,
pins, outline and supply straps. This record gives where the area was, the
two RTL changes that removed it with their slack, the flow change that
followed from the ECO's timing, and the runs on the way.

Where the area was
------------------

``make area-by-unit`` sums the cells of the flat synthesized netlist, which
is what the floorplan counts. Named cells (flops, clock gates, macros) go to
their unit by instance path, and each unnamed cell goes to the unit of the
nearest named cell that it feeds. The total equals the floorplan report's
cell area exactly (8,397.02 um2 for release 1.3, 54.207% with the ten
macros' 13,342.56 um2 on the core of 40,104.46 um2). 54.0% allows
8,313.9 um2 of cells, so at least 83.2 um2 had to go.

Release 1.2's netlist at 941 ps against 1.3's shows where the speed grade
put its area: the lanes grew by 366.8 um2, almost all of it in AND-OR
selects (+438.7 um2), and the FFT twiddle units by 68.8 um2. The
butterflies did not grow (-12.5 um2), so their carry selection was not a
source. The lanes' selects are the 3:1 final select of each of the 2,048
accumulator bits and the 2:1 select of the first value by the negate.

A second source showed in the kinds of cell: 1,782 inverters sat between
the slots of the four FFT delay lines, each one between a flop's inverted
output (the kit's flops have no other) and the next flop. They took 76 um2.

Changes
-------

Lane (commit d22ce6a). Each accumulator now starts a word by clearing the
accumulator into the add on the first epoch, in place of selecting the
negated or plain cell at the end. The final select becomes 2:1, the
first-value select goes, and so does the per-group negated copy of each
cell, since the add already forms the negate as the inverted cell plus a
carry in. The upper nibble and clip stay formed for either carry, which
keeps the word side short. The clear adds a gate at the head of the loop,
driven by the lane's own copy of the first-epoch flag.

FFT delay lines (commit 62d13d4). Odd slots hold the complement, so each
flop's inverted output feeds the next slot directly. The tail is taken back
to true form where the depth is even (stages 3 and 4).

The butterflies' carry selection was measured and kept: 9-bit segments in
place of 6-bit ones saved 4.3 um2 in the butterflies, and the netlist as a
whole grew by 8.0 um2 from the re-mapping elsewhere. The other speed-grade
structures were measured the same way, against the 1.2 netlist, and are
not sources either. The FFT twiddle units grew by 68.8 um2, a third of it
the flops of the registered sums, and their products are the lowest paths
after the placement's repair (+19.2 ps), so their segments stay. The NCO's
three-part phase is 195.36 um2 against 205.13 um2 at 1.2, and the sample
port's precomputed selects are 23.62 um2 against 23.53 um2.

Area of the flat netlist by unit (um2, ``make area-by-unit``):

=========================== ========= ========= =========
unit                        1.3       1.4       change
=========================== ========= ========= =========
combiner lanes              2,669.60  2,410.99  -258.61
correlators                 1,588.30  1,582.92  -5.38
FFT butterflies and lines   837.52    758.92    -78.60
combiner control            525.05    527.84    +2.79
epoch store                 523.60    523.14    -0.46
detector                    476.72    477.38    +0.66
FFT twiddle                 425.97    431.25    +5.28
other units                 1,349.96  1,348.46  -1.50
all cells                   8,397.02  8,060.90  -336.12
utilization at floorplan    54.21%    53.37%
=========================== ========= ========= =========

By kind of cell, the selects and inverters went and some simple gates and
adder cells came:

=========================== ========= ========= =========
kind                        1.3       1.4       change
=========================== ========= ========= =========
flops                       4,225.34  4,225.20  -0.14
adders and XOR              1,163.05  1,208.06  +45.01
AND-OR selects              1,881.53  1,532.84  -348.69
NAND, NOR, AND, OR          546.79    627.96    +81.17
inverters                   493.08    382.36    -110.72
buffers                     29.39     26.67     -2.72
=========================== ========= ========= =========

Of the lanes' 258.6 um2, the selects gave 346.3 and the inverters 42.0,
and the clear and the add took back 88.1 in simple gates and 44.9 in adder
cells. The amount removed is four times what the target needed, so
re-mapping elsewhere (the twiddle units moved by +5.3 um2) can't bring the
check back near its edge.

Slack of the changed paths
--------------------------

Endpoints under +50 ps with ideal clocks at SS (``make unit-slack``), at
global placement and after the placement's repair, for the release 1.3
build and for 1.4 (the 1.4 placement does not depend on the ECO change
below):

=============================== ============ ============ ============ ============
stage                           1.3 under 0  1.3 < +50    1.4 under 0  1.4 < +50
=============================== ============ ============ ============ ============
global placement                0            26           0            29
after the placement's repair    0            4            0            29
=============================== ============ ============ ============ ============

The worst path of each changed group (ps):

=============================== ============ ============ ============ ============
group                           1.3, global  1.3, repair  1.4, global  1.4, repair
=============================== ============ ============ ============ ============
lane loop                       +34.6        +84.5        +115.7       +116.3
lane, from the word             +34.6        +66.3        +22.9        +58.4
FFT butterfly and lines         +77.7        +93.9        +65.3        +46.9
=============================== ============ ============ ============ ============

After the repair every changed path keeps at least 46.9 ps, above the
13.7 ps that the clock tree and routing took from the worst path at 1.3.
The word side starts at the group's copy of the negate or the word and is
the lane's lowest path at 1.4. In a first run of the lane change alone,
before the delay lines changed, the clear was still driven at global
placement by an unbuffered flag of 128 loads (loop +36.8 ps), and the repair
buffered it (+115.1 ps). The butterfly group's worst path after the repair
runs from stage 1's output register into stage 2's delay line, through the
unchanged segmented add.

Of the 29 endpoints under +50 ps after the repair, 25 are in units that
did not change: FFT twiddle products (worst +19.2 ps, 15 endpoints), the
detector (+21.4 ps, 8) and the NCO (+42.1 ps, 2). They move with the
placement from run to run: the twiddle products read +61.2 ps and the
detector +94.7 ps in the first run of the lane change.

ECO timing against sign-off
---------------------------

The first 1.4 layout (run ``area-1.4-first``) ended the ECO at +20.0 ps at
SS, and sign-off read +16.0 ps. The cause was the reference register of the
port budgets, chosen before the parasitics were loaded (record *Port budgets
in the ECO's timing*). With the constraints read again on the parasitics in
global routing, detailed routing and the ECO (commit cd76195), the routed
layout read +17.6 ps in the flow where it had read +1.2 ps, and the ECO and
sign-off agreed within 0.3 ps on the whole layout:

=========================== ============ ============ ============ ============
run                         ECO setup    sign-off     ECO hold     sign-off
                            SS (ps)      setup SS     FF (ps)      hold FF
=========================== ============ ============ ============ ============
``area-1.4-first``          +20.0        +16.0        +1.9         +1.3
``area-1.4-budgets``        +20.0        +19.7        +1.8         +1.2
``rel-1.4``                 +20.0        +19.9        +1.6         +1.6
=========================== ============ ============ ============ ============

The ECO's recovery keeps 20 ps at SS, so its setup figure is the margin
that it leaves, and sign-off's is the same layout read on sign-off's own
extraction.

Port buffers
------------

The whole sign-off of run ``area-1.4-budgets`` passed (30 passed, 34.94 mW
in all, 8.56 mW of standard cells), but its views asked more of the chip
than 1.3's at the result port: output transitions up to 221 ps slower at
the tables' largest load, and up to 5.2 fF of pin capacitance on
``res_data`` and 5.7 fF on ``res_ready`` (1.3: 0.3 and 0.8 fF). The buffer
insertion at the clock step had left the result port's buffers 15 um from
their pins on average and up to 45 um (``res_ready``), where 1.3's were all
within 4 um, and the legalization had moved none of them by more than
1.2 um. The clock step now places each buffer that alone loads a port's net
on the core edge beside its pin before the legalization (commit 9739283).
In run ``rel-1.4`` every port buffer is within 4.0 um of its pin, and the
largest change of an output transition against 1.3 is +3.5 ps.

Sign-off
--------

Run ``rel-1.4`` is the layout of commit 9739283, built from a clean
checkout and signed off by the whole run (``runs/signoff.rst``). Against
release 1.3:

================================ ================ ================
figure                           1.3              1.4
================================ ================ ================
utilization at the floorplan     54.21%           53.37%
cells at the floorplan           8,397.02 um2     8,060.90 um2
cells at sign-off                10,012.6 um2     9,668.8 um2
synthesized cells                52,833           49,111
wire length                      460,045 um       434,787 um
placed cells                     55,221           51,310
cells after the ECO              57,893           54,700
SLVT share after the ECO         3.9%             4.2%
setup, func SS / TT / FF         +10.2 / +64.6 /  +19.9 / +72.4 /
                                 +92.5 ps         +96.9 ps
hold, func SS / TT / FF          +10.7 / +6.6 /   +7.3 / +5.2 /
                                 +2.1 ps          +1.6 ps
setup, shift SS                  +424.1 ps        +472.8 ps
sample port in / out (SS)        +10.2 / +65.2    +22.2 / +65.1
result port in / out (SS)        +78.2 / +115.5   +68.7 / +179.5
port hold at FF (sample, result, +6.5, +25.1,     +5.0, +16.2,
APB)                             +3.3 ps          +3.2 ps
power in all                     35.17 mW         35.08 mW
standard cells                   8.79 mW          8.71 mW
flops / clock / other logic      3.82 / 2.40 /    3.69 / 2.50 /
                                 2.57 mW          2.51 mW
leakage (of it SLVT)             1.20 (0.42) mW   1.17 (0.43) mW
clk mean, skew (sign-off)        202.2, 29.9 ps   200.8, 26.4 ps
IR drop VDD / VSS                0.63 / 0.57%     0.76 / 0.76%
================================ ================ ================

The flops draw 0.13 mW less, most of it in the lanes (1.69 to 1.61 mW)
and the FFT (0.80 to 0.77 mW), and the other logic 0.06 mW less. The clock
tree of the new placement draws 0.10 mW more in its buffers (2.34 against
2.24 mW), about the spread between two placements of the same flow at 1.3.
Hold at SS and FF ends lower than at 1.3, and the ECO keeps it positive at
every corner. The IR drop's worst point on both rails is at a clock buffer
in the middle of the core (4.78 mV), against 4.0 mV at 1.3.

Runs that failed or were left
-----------------------------

* The lane with its upper nibble added after the carry, in place of the two
  candidates, grew the netlist by 50 um2 when the clip was taken from the
  sum's sign, and removed 53 um2 (54.08%) with the clip still chosen by the
  carry. Neither was kept, since the clear at the head of the loop removed
  five times as much.
* 9-bit segments in the butterflies removed 4.3 um2 there and added 8.0 um2
  in all.
* The first run of the function checks on the 1.4 RTL was stopped, because
  the FFT sources changed while it ran. Its second run, on the final RTL,
  passed (16 of 16 bench runs, coverage, mutants).
* The whole sign-off of run ``area-1.4-budgets`` passed, and its own checks
  were stopped once the views showed the port buffers' wires. That layout
  is not released.
