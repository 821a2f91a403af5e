A start across a short core reset and res_data after the last take
===================================================================

Release 1.5 had two faults in its RTL. A START whose request met a short
``rst_n`` pulse was answered with ``apb_pslverr`` while the ``clk`` side ran
its pass, and ``res_data`` changed after the last report of a pass was
taken, or after an abort. Release 1.6 mends both in the RTL and closes a
new layout on the 1.5 floorplan, pins, power grid and spare islands. This
record gives the cause of each fault, the bench cases that show it, the
mend, and the layout run ``rel-1.6``.

A START across a short ``rst_n`` pulse
--------------------------------------

The ``pclk`` copy of ``rst_n`` lowers CORE_READY two ``pclk`` edges after
``rst_n`` falls, up to 20 ns later, while a legal pulse of three ``clk``
cycles keeps the ``clk`` side in reset for only a few ns. A START whose
setup edge came just before the fall passed its access edge with
CORE_READY still 1, and the register file raised the request at the next
edge. The ``clk`` side, already out of reset and idle, took it as a new
START. At the edge after, the register file saw CORE_READY 0, dropped the
request and ended the access with ``apb_pslverr`` without waiting for the
outcome. A code write and an ABORT take the same path.

The bench's new case at the end of run ``reset_core`` writes START, then a
code word, then ABORT, each with ``rst_n`` falling 0.5, 2.5, 4.5, 6.5 or
8.5 ns after the setup edge and low for 3, 6 or 11 ``clk`` cycles, with
the sample source offering groups throughout. On the 1.5 RTL with only the
result port mended, all 15 START cases failed the same way::

    BENCH FAIL START with rst_n low 3 cycles from 0.5 ns after the setup edge ended with pslverr, but a pass took 10 groups

The mend (commit 9119b54) holds the ``clk`` side of the command crossing
refusing every request from its reset until it has seen the ``pclk``
side's registered view of the core reset rise and fall through a two-flop
synchronizer. The hold returns to the ``pclk`` side through a second
synchronizer, and the register file launches only once it reads the hold
released. "Bhola-ACQ specification", section *Clock domain crossings*,
gives the argument. A first form released the hold on the ``clk`` side
alone. That was dropped before any run, because at a ``clk`` slower than
about a third of ``pclk`` (run ``reset_core`` slows it to 64 ns) the
release and a START issued as soon as CORE_READY reads 1 can arrive at the
same ``clk`` edge, and the START would be refused.

On the mended RTL every one of the 15 STARTs ended with ``apb_pslverr``,
took no group, left BUSY 0, PASS_COUNT 0 and the DONE bit 0, and its retry
ran a bit-exact pass. Every code write ended with ``apb_pslverr`` and left
CODE_ADDR, and every ABORT completed and started nothing. The fault patch
``start_across_core_reset`` takes the hold out again, and the bench fails on
it.

``res_data`` after the last take
--------------------------------

The result port's output register was clocked at every take, so at the take
of the fourth report it loaded the rank-0 fields (rank counter at 4), and
at a take that met an abort it loaded the next rank, which the abort had
dropped. The result sink now fails in every run when ``res_data`` changes
while ``res_valid`` is 0. On the 1.5 RTL all 12 runs failed at their first
pass end, for example::

    BENCH FAIL res_data changed from 0x000031f5684e2037 to 0x00003145682a3ffa while res_valid was 0, 4 reports taken

Run ``apb`` also holds the first report with ``res_ready`` low, writes
ABORT and raises ``res_ready`` at a searched edge until the abort meets the
take of report 1 and of report 2. On variants of the RTL that fail only in
those cases, the check caught each::

    BENCH FAIL res_data changed from 0x0004b95800050cbf to 0x0004b96808060cb2 ..., 2 reports taken
    BENCH FAIL res_data changed from 0x0004b96808060cb2 to 0x0004b9f800010c7d ..., 3 reports taken

The register now loads only when a report enters it (a take or an empty
register, with a report waiting, the rank below 4 and no abort). The fault
patch ``res_data_load_on_take`` puts the old enable back, and all 12 runs
fail on it.

Function checks on the mended RTL
---------------------------------

``signoff run signoff/bhola_acq-1.6.toml --only
lock,design,bench,coverage,mutants`` on commit 2b66af7 passed. The 12
bench runs took 48 s in all (1.5: about 45 s). Coverage passed with the
same three exclusions. Mutants: the draw is that of 1.5, with the same
four survivors (9, 12, 27 and 90, ``runs/mutants.rst``). ``make xcheck``
and ``make stall-check`` passed.

Layout run ``rel-1.6``
----------------------

Synthesis gave 49,478 cells (1.5: 49,121) with 14,489 registers, seven more
than 1.5 (the crossing's hold and its two synchronizers), and the same
estimate of the ``smp_ready`` path. The flow is that of 1.5, unchanged.

==========================  =============  =============
stage, worst setup (ps)     1.5            1.6
==========================  =============  =============
placement, after repair     +45.8          +28.8
clock tree                  +19.5          +6.1
global route                +5.7           +3.8
detailed route              +16.6          +5.3
timing ECO (SS / FF hold)   +20.0 / +1.8   +20.0 / +1.4
==========================  =============  =============

The worst routed paths of 1.6 are sample inputs (``smp_data[27]``, +5.3
ps), whose capture clock arrives 37.2 ps before the clock arrival that the
input budget counts from, so they carry two hold buffers each. The timing ECO on sign-off's parasitics brought setup
to +20.0 ps at SS.

A first layout was started before the crossing's hold was reduced to its
final form and was stopped in the sign-off extraction ahead of the ECO.
Its figures are not used.

Sign-off
--------

The whole sign-off of ``signoff/bhola_acq-1.6.toml`` on a clean checkout of
commit 2b66af7 ended in SIGNOFF PASS (30 passed), and every own check of
``make signoff`` passed (``runs/signoff.rst``). Against the whole run of
1.5:

==========================  ==============  ==============
figure                      1.5             1.6
==========================  ==============  ==============
setup, func SS              +18.0 ps        +19.2 ps
hold, func FF               +1.8 ps         +1.4 ps
clock skew, port skew       33.0, 8.1 ps    27.3, 11.9 ps
power, standard cells       35.12, 8.75 mW  35.11, 8.74 mW
static drop VDD, VSS        0.70, 0.80%     0.87, 1.09%
cells after the ECO         56,309          56,807
SLVT share after the ECO    3.7%            3.3%
utilization at floorplan    53.83%          53.90%
spare reach, worst          22.95 um        22.92 um
mutants caught, all         27 of 30        27 of 30
faults caught               12 of 12        14 of 14
==========================  ==============  ==============

Four more runs of the DRC deck with seeds 19906, 25439, 171837 and 11 found
no marker judged and together read every pin window and SRAM pin edge
(``runs/closure.rst``).

The drop on VSS rose by 0.29 points to 1.09%, worst at the clock leaf
buffer ``clkbuf_leaf_0_clk`` (54.6, 82.4 um), still within the 2% limit. The
cause of the rise was not traced.
