First synthesis and the lane count
==================================

The first full synthesis at 16 lanes gave 61,944 cells, of which the
Doppler FFT took 23,336 against the 7,000 the plan estimated. The plan had
four 16-point pipelines in lockstep, one for each code bin of a corner-turn
word. An epoch has 512 points and lasts at least 512 cycles (N = 1,024), so
one pipeline that takes the four code bins of a word one after another,
a point a cycle, keeps up exactly. Synthesized alone, the lockstep FFT came
to 22,260 cells and the interleaved one to 9,649, with bit-identical
results in the unit bench. The corner turn now serves its reads ahead of its
writes while one of its two word registers is free, and the eight writes of
a dump still finish within about 11 cycles of the 32 between dumps.

Cells by unit
-------------

Counted by ``make units`` at 16 lanes after the FFT change, from a synthesis
that keeps every module apart. That synthesis does not optimize across unit
boundaries, so its total is about 14% above the flat netlist's 48,141
cells.

==================  ======  ===================
unit                cells   plan estimate
==================  ======  ===================
combiner and lanes  20,152  16,000
front end           11,624  8,500 (with code)
FFT                  9,893  7,000
epoch store          3,949  1,500
detector             3,218  2,000
corner turn          1,787  700
carrier NCO          1,434  700
APB registers        1,264  1,500 (with CDC)
sequencer              854  800
total               54,981  about 40,000
==================  ======  ===================

The lanes cost about 950 cells each. The detector and the epoch store came
out above the plan because every bank keeps its own read-hold register and
the detector sorts its new cells before the one-cycle merge.

Lane count
----------

The combine phase lasts 128 x W x ceil(S/L) cycles, and the locked goal is at
most 14,336 cycles for S = 100 and E = 16. That needs 7 rounds, so
LANES >= 15. Fewer lanes need 8 rounds: 14 lanes give 16,384 cycles.

======  =============  ==============  =====================
LANES   placed cells   combine cycles  goal (at most 14,336)
======  =============  ==============  =====================
14      50,077         16,384          missed
15      51,056         14,336          met
16      50,067         14,336          met
======  =============  ==============  =====================

The three placements used RTL snapshots a few hours apart, so their cell
counts differ by less than their noise. LANES stays at 16, the planned
value, which meets the goal exactly and comes nearest 50,000 placed cells
among the counts that meet it.
