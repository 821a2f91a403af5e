Clock trees at 941 ps
=====================

Run ``routed-16-lanes`` took the placed database of run ``placed-16-lanes``
(RTL of commit 538364b) through ``make clock-tree``, with both corners
loaded: SS for setup and FF for hold, the SRAMs' typical view in both. The
trees of ``clk`` and ``pclk`` were built from LVT buffers with the clock
wires estimated on M5 and a skew bound of 30 ps. The SRAMs' clock pins were
taken off ``clk`` before the tree was built and joined to it afterwards.
Trial run ``cts-16-lanes-trial`` used the same database and the first
version of the stage.

Results
-------

Latencies are those of the flop clock pins, with wires estimated from the
placement, macros excluded. From ``logs/clock_tree.log``::

    [INFO CTS-0901]  Latency 267.1 - 285.5 ps, skew 18.5 ps, largest slew at a register 54.2 ps, wire 36374 um
    [INFO CTS-0901]  Latency 172.2 - 179.8 ps, skew 7.7 ps, largest slew at a register 26.7 ps, wire 725 um
    final: clock clk slow sinks 13982 insertion min 261.8 mean 276.0 max 294.1 skew 32.4 ps
    final: clock clk fast sinks 13982 insertion min 156.9 mean 165.1 max 176.0 skew 19.2 ps
    final: clock pclk slow sinks 405 insertion min 169.5 mean 173.4 max 175.4 skew 6.0 ps
    final: clock pclk fast sinks 405 insertion min 98.8 mean 101.6 max 102.4 skew 3.6 ps

============================== ================ ================
figure                         ``clk``          ``pclk``
============================== ================ ================
flops                          13,982           405
tree buffers                   1,066            71
insertion at SS, max           294.1 ps         175.4 ps
skew among flops at SS         32.4 ps          6.0 ps
skew among flops at FF         19.2 ps          3.6 ps
SRAM lead on nearby flops      42 to 58 ps      
============================== ================ ================

``make clock-check`` reads the same database at SS and finds the same
figures, with every SRAM clocked 42.3 to 57.8 ps ahead of the mean flop.

Before the tree, every port that switches got a buffer of its own (83
inputs and 109 outputs), which sign-off asks for. After the tree the
budgets were read again from the mean arrival, and setup and hold were
repaired with four scenes: the functional and the shift mode, each at SS
and FF. Setup missed by 7.7 ps on the twiddle products of the second FFT
stage, which sizing mended. Hold missed by up to 37.5 ps on the sample
inputs and the scan inputs, whose minimum input delay of 0 counts from the
mean arrival, so the late capture flops and the derates give them about 20
to 40 ps of hold.

================================ =========== ============
figure                           after tree  after repair
================================ =========== ============
setup WNS at SS                  -7.7 ps     +31.4 ps
setup TNS at SS                  -11.9 ps    0
hold WNS at FF                   -26.8 ps    +5.0 ps
hold WNS at SS                   -37.5 ps    +11.3 ps
hold WNS in shift mode, SS       -37.5 ps    +11.3 ps
hold WNS in shift mode, FF       -26.8 ps    +5.0 ps
hold cells                       0           3,902
cells (taps excluded)            50,150      55,395
utilization                      56.7%       57.9%
SLVT cells                       8.8%        7.9%
================================ =========== ============

Hold cells and the SRAM clocks
------------------------------

In the trial run each SRAM was given the tree net whose arrival looked
right with an assumed 20 ps for its own buffer and wire. The real delay was
larger, so every SRAM ended on a leaf net and was clocked 1 to 38 ps after
its flops instead of 50 ps before. Hold repair at a margin of 10 ps then
padded 8,946 endpoints with 11,058 buffers. The stage now measures the
delay of the SRAM's buffer, ranks the tree nets with it, tries the nine
best and keeps the one that comes nearest to the 50 ps lead.

With the SRAMs right, 1,722 endpoints still missed hold at FF before repair,
and 1,390 of them were scan inputs (``SI``). The chains are stitched by
location, so neighbouring flops on different leaf nets see the full leaf
skew and derate on a path with no logic. Shift mode needs these repaired
anyway. Three changes brought the count down:

=============================================== ==========
hold repair, functional mode only               hold cells
=============================================== ==========
trial, margin 10 ps, SRAMs late                 11,058
margin 5 ps, SRAMs 42 to 58 ps ahead            7,310
the same, ``HB1xp67`` to ``HB4xp67`` freed      6,176
the same, ``-hold_missed_only``                 3,922
=============================================== ==========

Without ``-hold_missed_only`` the repair also pads endpoints that already
meet the margin. The delay cells are freed only for the hold repair, since
the platform bars every ``xp`` cell. The functional constraints hold the
scan inputs at 0, so the first flop of each chain was left untimed, and
sign-off found it 48 ps short in shift mode at SS. The shift mode is now
timed beside the functional one from the tree on, which gave the 3,902
hold cells of the final run.

Not checked
-----------

The figures rest on wires estimated from the placement, and every path
through an SRAM rests on its typical view, so they are estimates. The
typical corner is not timed in the flow. The guard that gives an unbuffered
clock a root buffer did not trigger, because both clocks got a tree. Run
alone on the placed database, where neither clock has a tree, it gave each
clock a root buffer. Hold at FF after extraction is in :doc:`routing`.
