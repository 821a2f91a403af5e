FFT twiddle unit check
======================

In release 1.3 the twiddle stage of the FFT (``acq_fft_twiddle``) adds the
two products of each output part in 6-bit segments. Each segment is formed
for a carry in of 0 and of 1 (``add_select``), and the carry picks one. The
sum is registered from the rounding bit (bit 11) up, with a sticky bit for
the bits below, and is rounded to nearest, ties away from zero, in the next
cycle. An error in the sum below bit 11 reaches ``out_re`` and ``out_im``
only at an exact tie.

The sign-off mutant draw on the 1.3 RTL left this survivor::

    survivor 27 (all): rtl/acq_fft_twiddle.sv:69: bit 0 of a constant inverted in '{1'b0, a_padded[segment*SEGMENT +: SEGMENT]} + {1'b0, b_padded[segment*SEGMENT +: SEGMENT]} + 1'b1', in the logic of u_fft.u_stage_1.g_twiddle.u_twiddle.sum_re

The mutant takes the carry-in-0 sum of one segment K of the real sum of
stage 1 where the carry-in-1 sum belongs. Whenever a carry enters segment K,
the sum is then 2^(6K) too low. The draw does not say which segment it is.
The locked testbench stays as it is, so the mutant gets a check of its own
at the unit.

Check
-----

``tests/fft/acq_fft_twiddle_check.sv`` instantiates the twiddle stage with
both parameter sets that ``acq_fft`` uses. Stages 3 and 4 have no
multiplier.

=========  ====  ====  ========  ========  ==========  ===============
instance   BITS  FULL  sum bits  segments  powers      operand limit
=========  ====  ====  ========  ========  ==========  ===============
stage 1    17    1     30        5         0 to 7      46,344
stage 2    18    0     31        6         0, 2, 4, 6  92,689
=========  ====  ====  ========  ========  ==========  ===============

The controls of each power are set as ``acq_fft_stage`` decodes them. The
operand limit is the largest magnitude whose result fits the output at every
power, (2^(BITS-1) - 1) x 4096 / 5792. The operands of the FFT itself stay
far below it. Each instance gets one operation a cycle, in three groups:

* Carry cases. Thirteen values (0, 1, -1, 63, -64, 2,047, -2,048, 4,096,
  -4,096, plus and minus the limit, and two random values) are paired at
  every power. Forty more operations a power have operands that cancel or
  repeat, or a zero operand. A zero operand under a negate carries into
  every segment.
* Tie cases. At every power except 0 and 4, which are exact, four operations
  are drawn for each part and sign whose exact part is a tie, two with
  operands up to 1,000 and two up to the limit.
* 40,000 random operations at random powers (``+randoms=N``, seed
  ``+seed=N``).

The expected values are computed in the testbench from the twiddle table of
the specification. In the cycle after an operation the check compares the
full sums ahead of their register, ``sum_re`` with a x Wr - b x Wi and
``sum_im`` with -(a x Wi + b x Wr), because the RTL forms the imaginary sum
negated. Two cycles later it compares ``out_re`` and ``out_im`` with
rnd(a x Wr - b x Wi, 12) and rnd(a x Wi + b x Wr, 12). An unknown value
counts as a mismatch.

The check also counts the carries into each segment of both adds, from the
adder's own operands (``term_*``, ``negate_re_q``, ``subtract_im_q``), and
the ties of each sign at the outputs. It fails if the carry cases leave a
segment of either sum without a carry in, or if a part sees no tie of one
sign. It ends with ``FFT TWIDDLE PASS`` or ``FFT TWIDDLE FAIL`` and exits
non-zero on a failure.

You can run it with ``make fft-twiddle-check``. ``make fft-twiddle-mutants``
applies each patch of ``tests/cases/mutants/`` to a copy of the RTL in
``build/fft_twiddle`` and requires the check to fail on it.

Result on the RTL
-----------------

``make fft-twiddle-check`` passes in about a second::

    fft twiddle: stage 1 sum_re carries into segments 0 to 4, directed 627 528 531 576 581, all 15675 15188 15615 15594 15603
    fft twiddle: stage 1 real part ties, 64 positive and 59 negative
    fft twiddle: stage 1 mismatches, sum_re 0, sum_im 0, out_re 0, out_im 0
    FFT TWIDDLE PASS

=========  ==========  ===========  ============  ============  ==========
instance   operations  directed     ties, real    ties, imag.   mismatches
                                    (+ / -)       (+ / -)
=========  ==========  ===========  ============  ============  ==========
stage 1    41,768      1,768        64 / 59       48 / 52       0
stage 2    40,868      868          38 / 46       40 / 46       0
=========  ==========  ===========  ============  ============  ==========

Every segment of both sums of both instances had a carry in from the carry
cases (at least 181 each). Three more runs with seeds 2, 3 and 4 and 200,000
random operations each also passed with no mismatch. The RTL matched the
exact arithmetic in every comparison.

Mutants
-------

The stage 1 sum has five segments, so there are five patches,
``fft_twiddle_segment_0`` to ``fft_twiddle_segment_4``. Each replaces the
constant ``1'b1`` by ``(segment != K)``. ``make fft-twiddle-mutants`` caught
all five, and each one's first failing line is::

    FFT TWIDDLE FAIL stage 1 sum_im of power 0, operand 0 0 (carry, operation 0): -1, expected 0

with -64, -4096, -262144 and -16777216 in place of -1 for segments 1 to 4.

The patch changes ``add_select`` itself, so it also changes ``sum_im`` and
the stage 2 instance. To show that the check catches the survivor as drawn,
a scratch copy of the RTL in ``build/fft_twiddle`` gave ``add_select`` an
argument that names the segment, which only the ``sum_re`` call of the
stage 1 instance sets. The check failed on that copy for every segment, with
mismatches in the stage 1 real part alone:

=======  ===============  ===========  ===========  ========================================================
segment  error at a       ``sum_re``   ``out_re``   first failing line (scratch copy)
         carry            mismatches   mismatches
=======  ===============  ===========  ===========  ========================================================
0        -1               15,675       36           ``sum_re of power 5, operand 0 0``: -1, expected 0
1        -64              15,188       279          ``sum_re of power 1, operand 1 -19743``: -30933561,
                                                    expected -30933497
2        -4,096           15,615       15,615       ``sum_re of power 1, operand 1 1``: 1255, expected 5351
3        -262,144         15,594       15,594       ``sum_re of power 1, operand 1 -1``: -259927, expected 2217
4        -16,777,216      15,603       15,603       ``sum_re of power 1, operand 1 -1``: -16774999, expected
                                                    2217
=======  ===============  ===========  ===========  ========================================================

The ``sum_re`` mismatches equal the counts of carries into that segment on
the RTL. Segments 2 to 4 change the rounded output at every such carry.
Segments 0 and 1 change it only where the error crosses the rounding point,
at 36 and 279 operations. For segment 0 these can only be ties of a
positive real sum under a negate (powers 5 to 7). The full-sum comparison
sees every carry.

What is not covered
-------------------

* The stage around the twiddle: the decode of the power, the gated step
  clock with holds, and the delay line. The check drives the controls from
  its own table and runs on a free clock.
* Operands beyond the limit, including -2^(BITS-1), where the output would
  overflow.
* The carries of the adders inside ``acq_fft_constant`` are not counted,
  although their products reach the compared sums.
* No netlist was simulated, and the check was not run in Verilator.
* The sign-off mutant check was not run again. It runs the locked testbench
  only, so survivor 27 remains a survivor of that draw.
