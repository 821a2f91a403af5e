Integration notes
=================

Bhola-ACQ is delivered as a hard macro for the positioning receiver SoC,
which carries two instances: one for L1, E1 and B1C, one for L5, E5a and
B2a. This page tells you what the chip around it must provide. The ports and
registers are in :doc:`interface`, the arithmetic in :doc:`specification`
and the layout in :doc:`physical`.

Views
-----

The views of the macro come from the routed database. The layout is not
routed yet, so none of them is built so far. They will be:

=================  ==============================================
view               content
=================  ==============================================
GDS                layout with the ten SRAM macros merged
LEF                abstract with pins on their edges, M1 to M7
                   obstructed, M8 and M9 supply straps as pins
Liberty            timing views at the slow and fast corners
netlist            final Verilog netlist with scan stitched
SPEF               extracted parasitics of the final netlist
SDC                the func and shift constraints
=================  ==============================================

The SRAM macros have a typical view only, so every timing and power figure
that rests on them is an estimate.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz and ``pclk`` at 100 MHz, with no phase relation.
Drive both from the north edge. Each reset is asserted asynchronously and
released through the macro's own synchronizer, so you can release them in any
order. A reset of one domain leaves the other working, as :doc:`interface`
describes.

Sample source
-------------

The snapshot memory drives ``smp_valid`` and ``smp_data`` and samples
``smp_ready`` combinationally, within the 612 ps budget at the west edge.
``smp_ready`` comes straight from a flop. Keep ``smp_valid`` high while you
have samples. A drop stalls the whole engine for at least three cycles, so a
source that runs at full rate gives the shortest pass.

Result sink
-----------

Drive ``res_ready`` from your own state, without waiting for ``res_valid``.
While ``res_ready`` is low the whole engine stalls, including the correlation
of samples, so hold it high during a pass unless you must stop the engine.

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

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz with
``scan_mode`` and ``scan_en`` high. Chain 7 holds the ``pclk`` flops and
chains 0 to 6 the ``clk`` flops. Tie ``scan_mode`` and ``scan_en`` low in
mission mode.
