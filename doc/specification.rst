Bhola-ACQ specification
=======================

Bhola-ACQ is an acquisition engine for GNSS signals with tiered codes. One
pass searches one satellite over 32 code-phase bins at half-chip spacing and
16 Doppler bins, combines up to 16 primary epochs coherently under every
secondary-code chip position, and reports the four strongest cells. The block
runs at 1.2 GHz (833 ps) in ASAP7 and is delivered as a hard macro with ten
SRAM macros. Release 1.3 is this speed grade of the function of release 1.2,
which closed at 1.0625 GHz (941 ps). The ports and registers are listed in :doc:`interface`, the
physical plan in :doc:`physical`.

The reference model (``model/bhola_acq_model.py``) implements this document
bit for bit. Where this text and the model disagree, the text is right and the
model is corrected.

A pass
------

You load the primary and secondary codes into the code memory over APB, write
the pass configuration and set ``CONTROL.START``. The engine then runs two
phases.

1. Correlation. Samples stream in on the sample port, four per cycle. For
   each primary epoch the 32 correlators form 16 partial sums, one per
   segment. Each epoch's 512 complex sums pass through the corner-turn buffer
   to the Doppler FFT, which writes 512 correlations (32 code bins by 16
   Doppler bins, 12-bit I and Q) to the epoch store.
2. Combining. For each round of ``LANES`` hypotheses, and for each of the 128
   store words in turn, the combiner reads that word from every epoch (epoch
   inner). Each lane ends a word with four coherent sums. The detector takes
   their magnitudes and keeps the four best cells of the pass.

After the last round the four reports leave on the result port, ``STATUS.DONE``
is set and the interrupt is raised if enabled.

Pass parameters
---------------

============  =================  ==========================================
symbol        register           range accepted at start
============  =================  ==========================================
N             PRIMARY_LENGTH     even, 1,024 to 10,230 chips
S             SECONDARY_LENGTH   1 to 1,800 chips
B             SECONDARY_BASE     0 to 255 (code memory word)
E             EPOCHS             1 to 16
H             CODE_PHASE         0 to 2N-1 half-chips
F             CARRIER_STEP       any 32-bit value (phase step a sample)
P0            CARRIER_PHASE      any 32-bit value
K             FFT_SHIFT          0 to 15
T             THRESHOLD          0 to 65,535
tag           PASS_TAG           0 to 255
L             (parameter LANES)  12 to 22, not 19
============  =================  ==========================================

A start with N, S, E or H outside these ranges is refused (see
:doc:`interface`). The lower bound on N comes from the corner-turn buffer,
whose single port takes 128 writes and 128 reads in every epoch, and an epoch
of N/2 cycles must hold them with room for the segment dumps.

Derived quantities:

* G = N/2, the number of four-sample groups in an epoch (samples arrive at two
  per chip, so an epoch is exactly 2N samples).
* The pass consumes E x G groups.
* D = ceil(L/4), the cells the detector takes each cycle.
* W = max(E, ceil(4L/D)), the cycles each store word is held by the combiner.
* R = ceil(S/L), the number of rounds.
* The combine phase lasts exactly 128 x W x R cycles when nothing stalls,
  from the first store read to the end of the last word's W-cycle slot.

At L = 16 and E = 16, W = 16. A 100-chip secondary code then combines in
128 x 16 x 7 = 14,336 cycles, with no gap between words or rounds.

Rounding
--------

Every rounding in the engine is to nearest with ties away from zero, written
rnd(v, s) for a right shift by s bits:

* rnd(v, 0) = v
* rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for v >= 0
* rnd(v, s) = -floor((-v + 2^(s-1)) / 2^s) for v < 0

In two's complement this is ``(v + 2^(s-1) - (v < 0)) >>> s``. sat12 clips to
-2,048 to 2,047 and sat16 to -32,768 to 32,767.

Samples
-------

``smp_data`` carries four complex samples a transfer. Sample j (0 to 3) of a
group has I in bits 8j+3..8j and Q in bits 8j+7..8j+4, both 4-bit two's
complement. Sample 0 is the earliest. Sample n of the pass (n counted from 0
over every accepted transfer) is sample n mod 4 of group n div 4. Sample n
lies in epoch e = n div 2N at index m = n mod 2N.

Carrier wipe-off
----------------

The carrier NCO holds a 32-bit phase. Sample n is wiped with the phase

  theta(n) = (P0 + n x F) mod 2^32

Its top five bits, i = theta(n) >> 27, select cos_tab[i] and sin_tab[i],
which are round(7 cos(2 pi (i + 0.5) / 32)) and round(7 sin(...)):

==========  ==============================================================
i           0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
cos_tab     7 7 6 5 4 3 2 1 -1 -2 -3 -4 -5 -6 -7 -7
sin_tab     1 2 3 4 5 6 7 7 7 7 6 5 4 3 2 1
i           16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
cos_tab     -7 -7 -6 -5 -4 -3 -2 -1 1 2 3 4 5 6 7 7
sin_tab     -1 -2 -3 -4 -5 -6 -7 -7 -7 -7 -6 -5 -4 -3 -2 -1
==========  ==============================================================

With C = cos_tab[i] and S = sin_tab[i], the sample (I, Q) is multiplied by
exp(-j theta):

  yI = rnd(I x C + Q x S, 3)

  yQ = rnd(Q x C - I x S, 3)

Both lie within -9 to 9, because abs(C) + abs(S) never exceeds 9, and are carried
as 5-bit two's complement.

Code replica
------------

Primary chip c (0 to N-1) is bit c mod 64 of code memory word c div 64.
Secondary chip c (0 to S-1) is bit c mod 64 of word (B + c div 64) mod 256.
A chip bit of 0 stands for +1 and a bit of 1 for -1.

Code bin k (0 to 31) lags the prompt replica by k half-chips. For sample n
at epoch index m, code bin k uses the half-chip index

  h = (H + m - k) mod 2N

and the primary chip h div 2. Its sign is sigma(k, n).

Segments and partial sums
-------------------------

Group g of an epoch (0 to G-1) belongs to segment j (0 to 15) when

  floor(j x G / 16) <= g < floor((j + 1) x G / 16)

so segment j starts at group floor(j x G / 16). Segments hold
floor(G/16) or floor(G/16) + 1 groups. The partial sum of epoch e,
segment j and code bin k is

  P[e][j][k] = sum of sigma(k, n) x (yI(n) + i yQ(n)) over the samples n of
  that segment

in 16-bit two's complement for I and Q. A segment holds at most 320 groups,
so no sum exceeds 320 x 4 x 9 = 11,520 in magnitude and none saturates.

Doppler FFT
-----------

For each epoch e and code bin k, the 16 partial sums x[j] = P[e][j][k] are
transformed by a radix-2 decimation-in-frequency FFT with 20-bit two's
complement I and Q in every stage. No stage overflows, because no output
component can exceed 16 x 11,520 x sqrt(2) < 2^19.

A stage of span s (8, then 4, 2 and 1) works on blocks of 2s values. For the
value pair (u[b + t], u[b + t + s]) of block b and t = 0 to s-1 it writes

  u'[b + t] = u[b + t] + u[b + t + s]

  u'[b + t + s] = tw(u[b + t] - u[b + t + s], t x 8 / s)

where tw(v, r) multiplies v = a + ib by W^r = exp(-2 pi i r / 16). Each twiddle
component is an integer in units of 2^-12:

===  ===========  ===========
r    Wr           Wi
===  ===========  ===========
0    4096         0
1    3784         -1567
2    2896         -2896
3    1567         -3784
4    0            -4096
5    -1567        -3784
6    -2896        -2896
7    -3784        -1567
===  ===========  ===========

tw(v, 0) = v and tw(v, 4) = b - ia are exact. For the other values of r

  tw(v, r) = rnd(a x Wr - b x Wi, 12) + i rnd(a x Wi + b x Wr, 12)

After the four stages, position p (0 to 15) of u holds Doppler bin
d = bitrev4(p), the 4-bit reversal of p. The bin d stands for a carrier offset
of d / Tp for d < 8 and (d - 16) / Tp for d >= 8, relative to the NCO, where Tp
is the primary epoch. Each output component X is scaled and clipped to

  Z = sat12(rnd(X, K))

Epoch store
-----------

The store keeps Z for E epochs. Epoch e is in bank e div 2 at address
(e mod 2) x 128 + w. Word w (0 to 127) holds code bin k = w div 4 and output
positions 4q to 4q + 3, with q = w mod 4. Cell c (0 to 3) of the word is
position 4q + c, that is Doppler bin bitrev4(4q + c), with I in bits
24c+11..24c and Q in bits 24c+23..24c+12. Bits 127..96 are written as zero.

===  ==============================
q    Doppler bins of cells 0 to 3
===  ==============================
0    0, 8, 4, 12
1    2, 10, 6, 14
2    1, 9, 5, 13
3    3, 11, 7, 15
===  ==============================

Combining
---------

Hypothesis p (0 to S-1) aligns epoch 0 of the pass with secondary chip p.
The coherent sum of hypothesis p for cell c of word w starts at zero and takes
the epochs in order e = 0 to E-1:

  A = sat16(A + s(p, e) x Z[e][w][c])

for I and Q separately, where s(p, e) is the sign of secondary chip
(p + e) mod S. Saturation is applied at every step.

Round r covers hypotheses p = r x L + l for lanes l = 0 to L-1. Lanes with
p >= S in the last round take part in no result.

Coherent coverage of a pass
---------------------------

The FFT bins are 1/Tp apart, and the engine does not derotate between epochs.
Combining E epochs keeps its full gain only for a carrier within about
1/(2 E Tp) of a bin centre. A carrier a quarter of a bin off turns by 90
degrees an epoch, and at 16 epochs its sum cancels. To cover the whole bin,
you step CARRIER_STEP by 2^32 / (E x 2N) between passes, which moves the NCO by
1/(E Tp), and repeat the pass E times. The results of a pass off a bin centre
are still exactly those of this document.

Detection
---------

The magnitude of a cell with sums (A_I, A_Q) is

  M = max(abs(A_I), abs(A_Q)) + rnd(3 x min(abs(A_I), abs(A_Q)), 3)

an alpha-max-beta-min estimate with alpha = 1 and beta = 3/8. M fits in 16 bits
unsigned (at most 45,056).

A cell is a candidate when M >= T. The cells are taken in this order: round r,
then word w, then lane l, then cell c. Within a word the detector takes D cells
a cycle, cell number j = 4l + c in increasing order. The four best candidates
of the pass are kept, ranked by M. On equal magnitude the cell taken first
ranks higher, and both are kept. When more than four candidates tie, the
first four in that order are kept. Because the order depends on L, the model
takes L as a parameter.

The detector also counts the candidates of the pass (release 1.1). The
count is OVER_COUNT of the register map, at most 32 x 16 x 1,800 = 921,600,
so it never wraps in its 20 bits. It adds the registered FOUND flags of the
cells taken, not the compare itself. The flags of a cycle are summed into a
3-bit register, that sum goes into the low four bits of the count, and their
carry reaches the high sixteen bits through a register of its own. No path
therefore holds the compare, the sum and a 20-bit add, and the count is
complete two edges after the last cell, long before the done event carries
it to ``pclk``. An accepted start clears the count, and the stall holds it
with the detector's other registers.

Two hypotheses whose E-chip windows are equal, or complementary, give equal
magnitudes, unless a sum saturates (sat16 gives 32,767 where the complement
gives -32,768). This happens for a few E5 pilot codes whose characteristic
length is just above 16. Both then appear among the four best, in the order
above, and you resolve them with a later pass.

Reports
-------

Each pass ends with exactly four reports, rank 0 first. A rank with no
candidate is reported with FOUND = 0 and zero in MAGNITUDE, PHASE, CODE_BIN
and DOPPLER. RANK, LAST, TAG and PASS are filled as usual.

=======  ==========  ===================================================
bits     field       content
=======  ==========  ===================================================
15:0     MAGNITUDE   M
26:16    PHASE       secondary hypothesis p
31:27    CODE_BIN    k
35:32    DOPPLER     d
37:36    RANK        0 to 3
38       FOUND       1 if the rank holds a candidate
39       LAST        1 on rank 3
47:40    TAG         PASS_TAG of the pass
63:48    PASS        number of passes started since ``rst_n``, minus one
=======  ==========  ===================================================

Stall
-----

A global stall holds every pipeline register within three cycles of
``smp_valid`` or ``res_ready`` falling. The stall request is ``~res_ready``,
or ``~smp_valid`` while samples are still owed for the current pass, so a
source that runs dry after the last sample of a pass stalls nothing. Each
request is registered at its port, the two are joined and registered once
more in one copy for each region of the floorplan, and each copy drives the
enables of its region's clock gates. A register can therefore change on the
first and second edges after the request rises, and holds from the third.

Beside the stall, each clock gate also closes while its own unit is idle.
Its enable adds the unit's activity: the running or valid flags that the
abort edge itself clears, a start or an abort, and reset, kept for one edge
after the flags fall so that the last valid group and the dump leave. Each
SRAM is clocked only in the cycles in which it is read or written, and the
code memory's gate opens for a code write under a stall, since code writes
bypass the stall. None of this changes what a register holds at any edge
where it matters, or any cycle count.

Every sample group carries a valid bit through the front end. The NCO, code
generator, segment counters and correlators advance only on a valid group, so
the two edges before the stall takes hold never consume a group twice, nor a
group that did not arrive.

``smp_ready`` comes from a flop. While a pass owes samples and no stall is in
force it is 1, and it falls in the cycle after the stall request is
registered. Every flop that ``smp_valid`` reaches is written in the RTL as a
choice by ``smp_valid`` between two next values formed from registers and
``rst_n``, which keeps the input's own logic short. The sample port register holds under the same stall copy as the
front end, so a transfer accepted in the cycle before ``smp_ready`` falls is
held, not lost. No skid buffer beyond the port register is needed, and none is
built.

The result port's output register loads the next report when it is empty
or when its report is taken (``res_valid`` and ``res_ready`` both 1), one
gate behind ``res_ready``, so a report is never offered twice. It loads only
when a report enters it. While it is empty it therefore keeps the last
report it offered, also after the fourth report and after an abort, which
drops the reports that have not entered it. A report that enters it at one
of the first three ``clk`` edges after ``rst_n`` falls is never offered,
since ``res_valid`` carries the raw ``rst_n``, and ``res_data`` then keeps
that report. A report offered while ``rst_n`` is low is not taken, and it
raises no DONE. The result sink must
drive ``res_ready`` without waiting for ``res_valid``. The four reports of a
pass wait in the detector's best list until the output register takes them,
so the stall latency needs no queue.

With stalls injected on both ports at any duty, the reports are bit-exact to
this document.

The sequencer, both crossings, the code-memory write port and the result
port's control run on the free clock. A start, abort or code write is answered
while the engine stalls, and the end of a pass is signalled as soon as the last
report is taken, held or not. A start or abort reaches the held units as a
level that stays raised until an edge at which they are not held. An abort
that is still waiting for such an edge delays the start that follows it to
the next such edge, so the units never see both at once.

Resets
------

Each clock has its own reset, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``, active low. Each is asserted asynchronously into a two-flop reset
synchronizer, whose output passes two more flops before it reaches the
domain, so the reset is timed at its assertion as well as at its release.
``scan_mode`` bypasses all four. Control registers are reset synchronously
from the last flop, and datapath registers are not reset. The domain's logic
is therefore reset from the third edge after the raw reset falls until the
fourth edge after it rises, and every register enters and leaves the reset at
the same edge.

A handshake output (``smp_ready``, ``res_valid``, ``apb_pready``) is gated by
its domain's raw reset input, so it falls as soon as the reset is asserted,
not at the next edge, and stays low until the synchronized reset ends. No
transfer completes while the logic behind a port is in reset. This holds
for a reset that stays asserted until the third edge of its clock after it
falls, where the synchronized reset takes hold, so each reset must be held
low for at least three cycles of its clock. A shorter pulse can let the
port complete a transfer before its logic is reset.

Reset of ``clk`` alone (``rst_n``)
  The pass in progress sends no further report. It ends without DONE unless
  its fourth report was taken before ``rst_n`` fell, as :doc:`interface` gives
  under Requests that meet. The code memory keeps its contents, except that a
  code write in flight may or may not land.
  ``STATUS.CORE_READY`` reads 0 from at most three ``pclk`` cycles after
  ``rst_n`` falls until the fourth ``pclk`` edge after ``rst_n`` rises, or, if
  the ``clk`` side is still in reset then, until at most three ``pclk``
  cycles after its synchronized reset ends. Meanwhile a code write or a
  start completes at once with
  ``apb_pslverr`` set, and ``STATUS.BUSY`` reads 0. A start, code write or
  abort that is under way when ``rst_n`` falls completes with
  ``apb_pslverr`` (an abort without it) and changes nothing on the ``clk``
  side after its reset, unless the ``clk`` side answered it before the reset
  took hold. The ``pclk`` registers keep their values.

Reset of ``pclk`` alone (``presetn``)
  The registers return to their reset values and the interrupt falls. A pass
  in progress on ``clk`` runs to its end and sends its reports. Its DONE event
  is lost if it reaches the register file from the fall of ``presetn`` until
  the fourth ``pclk`` edge after it rises. A code write or start in flight may
  or may not have reached the ``clk`` side. The handshake returns to idle from
  either side's reset.

Clock domain crossings
----------------------

The configuration is held in ``pclk`` registers and copied into ``clk``
registers when the synchronized start request arrives, while the request
holds the values still. Code-memory writes travel as held address and data
with a request. Both use a four-phase request and acknowledge handshake with
two-flop synchronizers, and the acknowledge returns a one-bit outcome
(accepted or refused). The busy and ready states travel back through
synchronizers, the pass-done event as a four-phase handshake whose request
is held through a core reset until the ``pclk`` side answers it, and the
interrupt is registered in the ``pclk`` domain. Config register writes during a
pass change only the next pass.

The ``pclk`` side learns of a core reset from its own copy of ``rst_n``
within two ``pclk`` edges, but a legal ``rst_n`` pulse can end the ``clk``
side's reset well before that. A request that the ``pclk`` side launches in
that gap would reach a ``clk`` side that is already out of reset and looks
new. The command crossing therefore holds its ``clk`` side refusing every
request from the core reset on, until it has seen the ``pclk`` side's view
of the core reset (``~CORE_READY``, registered) rise and fall again through
a two-flop synchronizer. By then the ``pclk`` side has dropped any request
it launched before it saw the reset, and ended that access with
``apb_pslverr``. The hold itself returns to the ``pclk`` side through a
second two-flop synchronizer, and a request is launched only once it reads
the hold released. The release therefore always arrives at the ``clk`` side
before the next request, at any ratio of the two clocks. A refused request is
answered with the refused outcome, as after the ``clk`` side's own reset, and
the ``pclk`` side has already ended the access, so it drains the
acknowledge. Each synchronizer samples a single flop, so no asynchronous
reset output reaches the command path.

Throughput
----------

The correlation phase takes E x G cycles of accepted samples, one group a
cycle. The FFT of the last epoch follows, then the combine phase of
128 x W x R cycles and the four reports. At L = 16 the sustained workload
(N = 1,024, E = 16, S = 100) measures the combine phase in
``COMBINE_CYCLES``.

Unit interfaces
---------------

.. include:: units.rst
