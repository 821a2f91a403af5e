Placement at 941 ps, 16 lanes
=============================

Run ``placed-16-lanes`` took the RTL of commit 538364b through synthesis,
the floorplan, scan flop replacement, global placement, scan stitching,
repair and detailed placement (``make place checks``, eight threads). It
decided that the RTL meets the clock at placement without further changes,
so the clock tree is the next step.

.. image:: placed.png
   :width: 480

The picture is the flow's ``placed.png`` scaled down by ``make runs-picture``.

Results
-------

================================== ==============================
figure                             value
================================== ==============================
placed cells (taps excluded)       50,150
synthesized cells                  47,758 (14,387 registers)
core                               236.63 x 169.02 um (1.40:1)
die                                240.95 x 173.34 um
utilization at floorplan           53.0% (cells and macros)
utilization after placement        56.7% (cells, taps and macros)
SLVT cells                         8.8% (limit 35%)
worst setup slack                  +5.5 ps
total negative slack               0 ps
scan flops                         14,389 in 8 chains
================================== ==============================

The worst paths, from ``reports/placed_timing.txt``::

    Startpoint: u_fft.u_stage_2.line_im[13][0]$_DFF_P_
    Endpoint: u_fft.u_stage_2.g_twiddle.u_twiddle.im_major_q[28]$_DFF_P_
                                   5.5   slack (MET)
    Endpoint: u_fft.u_stage_2.g_twiddle.u_twiddle.im_major_q[25]$_DFF_P_
                                  16.4   slack (MET)

They run through the constant twiddle product of the second FFT stage, a
chain of full adders that synthesis built as ripple carry. The lane
accumulate loop, which ended the worst path in the trial run, now sits
below them.

Port paths
----------

The port budgets count from the mean clock arrival, so with ideal clocks
they count from the edge. From ``reports/placed_ports.txt``:

========================================  =========
path                                      slack
========================================  =========
``u_sample_port.ready_q`` to smp_ready    +121.0 ps
smp_valid to ``u_sample_port.ready_q``    +90.6 ps
``u_result_port.out_valid`` to res_valid  +267.8 ps
res_ready to the result port registers    +250.6 ps
========================================  =========

This is the run that answers the plan's review item on the ``smp_ready``
output budget: with a flop, the reset gate and a buffer, 121 ps of the 299
ps left inside the block remain. The figure will move by the skew between
``ready_q`` and the mean arrival once the tree is built.

Not checked
-----------

Hold, clock skew and insertion delay, routing congestion and the power grid's
drop are not measured, because the clock tree and routing are not built.
Every figure that passes through an SRAM macro rests on its typical view and
is an estimate.
