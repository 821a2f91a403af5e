Integration notes
=================

Bhola-ACQ is delivered as a hard macro for the positioning receiver SoC,
which carries two instances: one for L1, E1 and B1C, one for L5, E5a and
B2a. This page tells you what the chip around it must provide. The ports and
registers are in :doc:`interface`, the arithmetic in :doc:`specification`
and the layout in :doc:`physical`.

Hand-off views
--------------

``make handoff`` builds the views of the macro from the routed database into
``build/flow/bhola_acq/handoff/`` and checks them. You can repeat the check
alone with ``make handoff-check``.

=========================  ================================================
file                       content
=========================  ================================================
``bhola_acq.gds``          layout, with the kit's cells and the ten SRAM
                           macros merged
``bhola_acq.lef``          abstract of the block
``bhola_acq_ss.lib``       timing view at SS, 0.63 V, 100 C
``bhola_acq_ff.lib``       timing view at FF, 0.77 V, 0 C
``bhola_acq.v``            final netlist with the scan chains stitched, tap
                           cells kept and fill cells left out
``bhola_acq_ss.spef``      parasitics of the routed wires, for the SS view
``bhola_acq_ff.spef``      parasitics of the routed wires, for the FF view
``bhola_acq_func.sdc``     functional constraints, written after the clock
                           tree
``bhola_acq_shift.sdc``    scan shift constraints, written after the clock
                           tree
=========================  ================================================

In the abstract the signal pins lie on M4 at the west edge (sample port) and
the east edge (result port), and on M5 at the north edge (every other port).
``VDD`` and ``VSS`` are the M8 and M9 straps of the block's grid. M1 to M9 are
obstructed over the whole block, so no wire of the chip can cross it.

Each timing view is written in a session that has only its own corner
loaded, because with both corners loaded the fast view would take the slow
clock-to-output and hide hold misses at the chip level. The views model the
functional mode, in which ``scan_en``, ``scan_mode`` and ``scan_in`` are held
by case analysis and have no arcs. Time the scan shift on the netlist with
``bhola_acq_shift.sdc`` instead. The arcs carry no on-chip variation derate,
and you apply your own at the chip level.

The kit has one set of extraction rules, so both SPEF files hold the same
resistances and capacitances. They name the nets of ``bhola_acq.v``. For flat
timing, read them with ``read_spef -path`` once for each instance.

The SDC files give times in picoseconds and capacitances in femtofarads, as
the ASAP7 libraries do. Port budgets count from the mean clock arrival at the
registers, so every input and output delay names a register clock pin as its
``-reference_pin``.

The SRAM macros have a typical view only. Both timing views take it at their
own corner, derated by 10% each way, so every timing and power figure that
rests on the SRAMs is an estimate.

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

The source must raise ``smp_valid`` as soon as it has a group, without
waiting for ``smp_ready``, and hold it with the data until the transfer. A
FIFO whose not-empty flag drives ``smp_valid`` does this. A source that
reads only while ``smp_ready`` is high deadlocks the engine, because
``smp_ready`` stays 0 while samples are owed and ``smp_valid`` is 0. Confirm
this for the snapshot memory before you connect it.

Result sink
-----------

Drive ``res_ready`` from your own state, without waiting for ``res_valid``.
While ``res_ready`` is low the whole engine stalls, including the correlation
of samples, so hold it high during a pass unless you must stop the engine.
Register accesses, code loading, start, abort and the done interrupt never
wait on the stall, so the sink may hold ``res_ready`` low from reset until
the host has set it up, and may take the last report and then drop it.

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
