Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the fix
now in the specification and the test or run that covers it. Bench runs are
named by their plusargs (``test=stalls`` is ``tb/bhola_acq_tb.sv`` run with
``+test=stalls``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - An E5a carrier 250 Hz off a bin centre turns 90 degrees an epoch, and
       16 coherent terms sum to zero.
     - serious
     - The specification states the coherent coverage of a pass. You step
       the NCO by 1/(E Tp) between passes.
     - ``test=doppler``: case ``doppler_inside`` reports the planted cell at
       rank 0, and ``doppler_quarter`` is bit-exact to the model.
   * - DR-2
     - At 16 lanes and 8 epochs only 32 of 64 cells reach the detector
       before the shadow registers are overwritten.
     - serious
     - Each word is held W = max(E, ceil(4L/D)) cycles with D = ceil(L/4).
     - ``test=lengths`` (E = 4 and E = 1) bit-exact; ``test=workload``
       measures 14,336 cycles.
   * - DR-3
     - ``smp_valid`` drops for one cycle and the front end takes the held
       group twice, so the NCO and code run a group ahead.
     - serious
     - A valid bit travels with each group; the NCO, code generator,
       counters and correlators advance only on valid groups.
     - ``test=stalls``: single-cycle drops at 30% duty, bit-exact, with the
       accepted transfers counted. ``make stall-check`` holds every
       register of the eight stall regions from the third edge after a
       fall, on the RTL and on the routed netlist.
   * - DR-4
     - ``rst_n`` falls between edges while samples stream, and ``smp_ready``
       stays high until the next edge.
     - serious
     - Each handshake output is ANDed with its raw reset input.
     - ``test=reset_core`` and ``test=reset_apb``: outputs checked before
       the next edge, and an access in the first cycle after each reset. The
       bench check ``reset_gates_handshakes`` holds in every run that
       ``smp_ready`` and ``res_valid`` are 0 from 1 ps after ``rst_n``
       falls.
   * - DR-5
     - Any N under 512 chips oversubscribes the single-port corner-turn
       buffer.
     - serious
     - N must be even, from 1,024 to 10,230; a start outside is refused.
     - ``test=apb``: starts at 1,022 and 10,232 refused; ``min_length``
       (N = 1,024) bit-exact.
   * - DR-6
     - Two secondary positions with equal 16-chip windows tie, and the
       reported phase was arbitrary.
     - serious
     - The cell taken first ranks higher, and both are kept.
     - ``test=detector`` (case ``tie``).
   * - DR-7
     - Rounds are whole, so 24 lanes take 10,240 cycles for a 100-chip code
       instead of 9,557.
     - minor
     - The combine time is 128 x W x ceil(S/L), and LANES avoids 19, 23
       and 24.
     - ``test=workload`` (``FIGURE combine_cycles``).
   * - DR-8
     - With a registered ``res_ready``, a report taken at one edge is
       offered again in the next cycle.
     - minor
     - ``res_ready`` drives the output register's load enable through one
       gate.
     - ``test=stalls``: long stretches of ``res_ready`` high, every report
       seen once.
   * - DR-9
     - Four general complex multipliers would exceed the whole FFT
       estimate.
     - minor
     - Constant shift-and-add twiddles; cells counted at the first
       synthesis.
     - First synthesis, cells by unit in ``runs/``.
   * - DR-10
     - The ``smp_ready`` output budget measured from the clock pin through
       a 250 ps tree.
     - not a fault
     - Port budgets count from the mean clock arrival.
     - Placed timing of ``smp_ready`` at the slow corner, in ``runs/``.
   * - DR-11
     - The FFT became one pipeline with the four code bins of a word
       interleaved. At N = 1,024 an epoch gives it exactly 512 cycles for 512
       points, and dumps closer than 32 cycles would overrun the corner turn.
     - minor
     - Dumps closer than 32 cycles need N under 1,024, which DR-5 refuses.
       The corner turn serves reads first while a word register is free and
       asserts that no dump arrives before the last one is written.
     - ``test=apb`` (case ``min_length``, N = 1,024) bit-exact, and every
       N = 1,024 case of the other runs.
   * - DR-12
     - ``res_ready`` is 0 at boot, or a sink takes the last report and drops
       it. The end of a pass waited for an unheld edge and an abort held the
       sequencer, so the interrupt never came and the next code write or
       start left the APB access waiting.
     - serious
     - The sequencer, crossings, code write and result-port control run on
       the free clock. ``reports_done`` follows the last transfer at once,
       and a pending abort is dropped by its own flop at the first unheld
       edge.
     - ``test=stall_control``: code load, start, abort, code write and
       start with ``res_ready`` at 0, reports taken by single-cycle pulses,
       DONE and ``irq`` with ``res_ready`` back at 0.
   * - DR-13
     - ``presetn`` falls just before a ``pclk`` edge and the synchronous
       resets see the asynchronous assertion at different edges, so a start
       request leaves with half-reset settings. A ``clk`` reset can raise a
       false done event the same way.
     - serious
     - Each synchronizer drives its domain through two more flops, so the
       assertion is timed as well as the release. The handshake outputs are
       still gated by the raw reset.
     - Setup and hold of the reset net in sign-off timing;
       ``test=reset_edge`` for the port behaviour (an RTL simulation resets
       every flop at one edge, so it can't show the original fault).
   * - DR-14
     - A sample source that waits for ``smp_ready`` before it raises
       ``smp_valid`` deadlocks, because ``smp_ready`` stays 0 while samples
       are owed and ``smp_valid`` is 0.
     - serious
     - The interface requires the source to raise ``smp_valid`` without
       waiting for ``smp_ready`` and to hold it until the transfer, as a
       FIFO's not-empty flag does. The integration notes ask you to confirm
       this for the snapshot memory.
     - ``test=source_rule``: a source that obeys the rule runs dry while
       the pipeline holds and finishes bit-exact, and a bench assertion holds
       the source to the rule.
   * - DR-15
     - ``rst_n`` falls within about 30 ns after the edge that takes the fourth
       report. The core reset clears the done request before the ``pclk``
       side has answered it, so whether DONE and ``irq`` are raised depends
       on the clock phases. A report offered at the edge where ``rst_n``
       falls was also counted as taken although ``res_valid`` was 0, and only
       one edge of margin kept that from raising a false DONE.
     - serious
     - The result port counts a report as taken only when ``res_valid`` and
       ``res_ready`` are both 1. The done crossing holds its request through
       the core reset until the ``pclk`` side answers it, and drops it only
       while that side is in reset too. A start waits until the crossing is
       idle, and PASS_COUNT takes no count from a done event that crossed a
       core reset.
     - ``test=reset_edge``: ``rst_n`` falls 1.041 ns and 100 ps before, and
       100 ps, 1.041 ns and 9.51 ns after the edge that takes the fourth
       report, with the transfer, DONE, the IRQ_STATUS bit and ``irq``
       checked at each, and a bit-exact pass after the reset.
   * - DR-16
     - A START written while a pass ends had no specified outcome, and the
       sequencer's wait for the done crossing in its CHECK state was never
       reached by a test.
     - minor
     - The interface states the outcome: refused as START while BUSY, or
       held until the ending pass's DONE event has reached the register
       file and then accepted.
     - ``test=reset_edge``: START at 13 offsets from 60 ns before to 30 ns
       after the edge that takes the fourth report, both outcomes seen, and
       the wait in CHECK covered.

Change 1.1
----------

The over-threshold count of release 1.1 was reviewed as a change made on
the released 1.0 layout. The ECO's files named below (``eco/``) are those of
the release commit b9ab73a, which ``make release-1.1`` builds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - ECO-1
     - The 1.0 netlist is flat, so splicing in resynthesized detector,
       register file, done crossing and top would remove about 4,500 frozen
       cells with their repair and tree cells, and break chain 7.
     - serious
     - The edit works at the level of cell instances. Every 1.0 cell is
       kept, and only the synthesized added logic (``eco/over_count_delta.sv``)
       is placed and joined to 1.0 nets. A fresh synthesis of the 1.1 RTL
       is only the reference of the equivalence checks.
     - Sign-off's ``frozen`` check of release 1.1 against the 1.0 DEF, with
       no exception: cells_removed 0, cells_moved 0, cells_resized 0.
       ``equiv`` and ``rtl`` on the final netlist.
   * - ECO-2
     - ``flow/eco.tcl`` run again would let resized cells legalize, remove
       buffers, and overwrite the names that the 1.0 configuration reads.
     - serious
     - The repair of 1.1 is a script of its own (``eco/repair.tcl``). The
       1.0 cells are kept as they are, only added cells are sized, no
       buffer is removed, and the results go to ``build/eco/results``.
     - The ``frozen`` check, the script's own check that no 1.0 cell moved
       or changed, and the 1.0 DEF's checksum after the 1.1 build.
   * - ECO-3
     - A thirteenth bench run would break the bench's limit of twelve.
     - serious
     - The new cases go into the detector run.
     - ``test=detector`` with the cases ``count_all``, ``count_cell``,
       ``count_above`` and ``count_abort``, in the bench check of the whole
       run.
   * - ECO-4
     - The compare, the popcount and a 20-bit add in one cycle, on cells
       in scattered free sites, next to the NCO's +36.7 ps at SS.
     - minor
     - The count adds the registered found flags, through a registered sum
       and a registered carry between its low and high bits.
     - The slack of the count's paths at SS in sign-off's timing of 1.1.
   * - ECO-5
     - A threshold of 65,535 lies above the largest magnitude (45,056), so
       it tests only a count of zero and the top bits never switch.
     - minor
     - A threshold of 0 with S = 1,800, a threshold equal to a known
       magnitude and one above it.
     - ``test=detector``: ``count_all`` (921,600), ``count_cell`` and
       ``count_above`` (7,871 and 7,666), ``count_abort`` (66,560 after an
       aborted pass). Together the figures set every bit of the count.
   * - ECO-6
     - A 1.0 part answers 0x068 with an error, and software can't tell the
       parts apart.
     - minor
     - The ID version field is 0x02.
     - ``test=apb`` reads ID and OVER_COUNT, and every run checks the
       version at start.

Change 1.2
----------

Release 1.2, the power recovery on a new layout with the 1.1 abstract, was
reviewed against the 1.1 sources, the flow's clock step and the stall check.
The release keeps every figure of 1.1, so the earlier rows stand with the
checks named there, now run on the 1.2 sources and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R12-1
     - Gate-level runs start from all ones, so the stall copies hold every
       gate closed at the first reset edge. An idle term taken from BUSY
       keeps the sample port, the front end and the code generator from
       their reset, hides a mid-pass abort from the front end, and an idle
       term of "samples owed" leaves the last group for the next pass.
     - serious
     - Each idle enable is the stall term and the unit's own activity: the
       running or valid flags that the abort edge itself clears, start,
       abort and reset, open one edge after the flags fall. The clearing
       gates of the back-end units keep reset, start and abort outside the
       stall term.
     - Sign-off ``gatesim``: every locked run on the synthesized and final
       netlists from all ones and three random starts. ``make xcheck`` and
       ``xcheck-netlist`` with the run ``+passes`` (a reset that ends with
       the stall copies at 1, aborts in mid-correlation outside and under a
       stall, each followed by a bit-exact pass); fault ``port_gate_owed``
       must fail it. ``make stall-check`` and ``stall-check-netlist`` by
       region.
   * - R12-2
     - The clock step joins every SRAM clock pin to the free tree through a
       buffer of its own, which bypasses a wrapper's gate, and an ICGx1
       drives the macro's 25 fF pin with about 270 ps of slew.
     - serious
     - The clock step takes each macro gate's clock pin off the tree, hangs
       it on the tree net that its measured delay ranks first for the
       macro's lead, sizes the gate up to drive the pin, and places the gate
       at the pin. The enable is timed at the gate's own clock arrival.
     - The clock step's report of each macro gate (lead at SS and FF, clock
       slew, enable setup at SS and hold at FF), sign-off's ``slack`` and
       ``clocks``, and the power check (``runs/power_1_2.rst``).
   * - R12-3
     - Code writes bypass the stall at the code memory, so its macro gate
       opens at held edges, and the stall check accepts only reset, start
       and abort.
     - serious
     - The code memory's gate follows the bypass. The stall check declares
       it with its reason and checks it open under a hold exactly while a
       code write is requested.
     - ``make stall-check`` and ``stall-check-netlist``; faults
       ``code_bypass_on_read`` and ``code_write_held`` must fail it.
   * - R12-4
     - With the 1.1 sources in ``rtl/``, this checkout could no longer
       rebuild 1.0, 1.1 or the frozen start of 1.2.
     - serious
     - ``make release-1.0`` and ``make release-1.1`` build each release
       from its own commit in a folder of its own, and the fault patches
       follow the new sources.
     - Both rebuilds hold their DEF to the released checksum; ``make
       fault-patches`` holds every patch to the sources with no offset.
   * - R12-5
     - The plan's split of the standard-cell power counted leakage twice.
     - minor
     - The split is corrected, and the standard-cell target is a goal on
       ``power_mw - macro_power_mw``.
     - ``scripts/power_split.py`` gives the figures of the 1.1 run exactly,
       and sign-off's ``goals``.
   * - R12-6
     - The equivalence check takes the macros as black boxes, so it can't
       show that nothing reads a macro after its access cycle.
     - minor
     - The wrappers keep their copy of the read data.
     - ``make macro-idle-check``: the locked runs with each macro's output
       unknown from the first idle edge, as under the free clock (an
       estimate, on the typical-only model); fault ``sram_copy_late`` must
       fail it.
   * - R12-7
     - The locked testbench already has twelve runs.
     - minor
     - Cases that the change needs go into the project's own checks.
     - The reset check's ``+passes``, four more bench runs under the stall
       check, and the idle macro model.

Change 1.3
----------

Release 1.3, the 833 ps speed grade on the 1.2 abstract, was reviewed
against the 1.2 sources, constraints, flow and run records. The function is
that of 1.2, so the earlier rows stand with the checks named there, run on
the 1.3 sources and layout at the new period.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R13-1
     - Precomputing the lane's negate doesn't shorten its loop, and the
       quoted lane slack predates the Vt recovery of 1.2.
     - serious
     - The 1.2 RTL was measured at 833 ps first. The loop is restructured:
       the first-word clear sits in the final select, the add is 12 bits
       wide, and the upper four bits and the clip are formed beside it for
       either carry.
     - The placed histogram at 833 ps before and after, the loop's own
       path and the word-side path (``make unit-slack``), the SLVT cells on
       the lane paths, and the locked bench; faults ``lane_no_negate`` and
       ``lane_no_saturation`` moved onto the new loop.
   * - R13-2
     - Splitting the NCO accumulate leaves the four sample-phase adds in
       one cycle and misaligns the code generator's taps.
     - serious
     - The phase and the sample phases are split into three parts with
       registered carries, the lower parts primed ahead after a start. No
       group takes a cycle more, so the taps stay as they are.
     - The locked bench bit-exact, ``make stall-check`` with the new
       registers in region 0, and ``make equiv``; fault
       ``stall_open_on_start`` moved; the abort checker catches the NCO's
       surviving mutant (``make mutant-survivors``).
   * - R13-3
     - The one-period bounds and the reset-gated outputs stay at 941 ps.
     - serious
     - Both SDC files, ``design.json`` and the flow's target move to
       833 ps. The reset gates of ``smp_ready`` and ``res_valid`` are held
       after the clock step with the port buffers.
     - ``make unit-slack`` (groups ``reset_to_smp_ready`` and
       ``reset_to_res_valid``) and sign-off's ``slack`` at SS.
   * - R13-4
     - Scaling all dynamic power by the clock ratio overstates the bounds.
     - minor
     - The bounds are scaled part by part: 37.2 mW in all and 9.6 mW of
       standard cells.
     - Sign-off's ``goals`` on ``power_mw`` and
       ``standard_cell_power_mw``.
   * - R13-5
     - Six fault patches touch code that the change rewrites.
     - minor
     - They are moved onto the new code.
     - ``make fault-patches`` (no offset or fuzz) and sign-off's
       ``faults``.
   * - R13-6
     - The sample input and output share ``ready_q`` with about 5 ps
       between them at 833 ps.
     - minor
     - Each flop that ``smp_valid`` reaches selects between outcomes formed
       from registers, and the output leaves ``ready_q`` through the reset
       gate and the port buffer alone. Port buffers are sized and held.
     - ``make unit-slack`` (``sample_input``, ``sample_output``) and
       sign-off's port budgets.
   * - R13-7
     - Port buffers alone don't bring the output arcs back to 1.1's with
       an LVT tree.
     - minor
     - The 1.3 views are compared with 1.2's, and each arc that asks more
       is listed with its cause.
     - ``make release-compare`` and the integration notes.
   * - R13-8
     - A register added in an FFT stage pairs the wrong points unless the
       delay line moves.
     - minor
     - The register takes one slot of the stage's delay line, so each loop
       stays 32 or 16 steps and the offsets and output index stand.
     - The locked bench bit-exact on the Doppler and workload runs,
       and ``make fft-twiddle-check`` against exact arithmetic with its
       segment mutants.
   * - R13-9
     - The project's own checks run the testbench at its fallback of
       941 ps.
     - minor
     - The stall check, the four-state reset check and the idle macro model
       are given the period from ``design.json``.
     - Their logs at 833 ps (run record *Own checks at 833 ps*); the scan
       shift stays at 10 ns.

Change 1.4
----------

Release 1.4 takes back the area of the 833 ps speed grade on the 1.3
abstract, with the function, latency and register map of 1.3. It was
reviewed against the 1.3 sources, flow and run records. The earlier rows
stand with the checks named there, run on the 1.4 sources and layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R14-1
     - Sharing lane terms per group and per-unit synthesis settings give no
       area, so 54.0% rests on the lanes and part of the FFT's carry
       selection.
     - serious
     - Each source was budgeted from the flat netlist by unit and kind of
       cell before it was changed. The lane's first word is cleared at the
       head of the loop in place of a third select at its end, and the odd
       slots of each FFT delay line hold the complement, which removes the
       inverter between slots. The butterflies' carry selection was
       measured and kept.
     - ``make area-by-unit`` on the 1.3 and 1.4 netlists and ``make
       floorplan-check`` without the pending row (run record *Area
       recovery at 833 ps*).
   * - R14-2
     - The lane faults and the FFT twiddle segment mutants patch lines that
       the change rewrites.
     - minor
     - ``lane_no_negate`` and ``lane_no_saturation`` are moved onto the new
       lane. The twiddle unit is not rewritten, so its mutants stand.
     - ``make fault-patches``, sign-off's ``faults`` and ``make
       fft-twiddle-mutants``.
   * - R14-3
     - A margin kept at global placement is lost again in the placement's
       repair on the lane loop.
     - minor
     - The margin is judged after the placement's repair, on the changed
       paths themselves.
     - ``make unit-slack`` at global placement and after the repair, with
       the groups ``lane_loop``, ``lane_from_word`` and ``fft_butterfly``.
   * - R14-4
     - Taking 85 um2 from the rounded 54.21% can leave the check just
       failing.
     - minor
     - The amount was taken from the cell area in the floorplan report
       (8,397.02 um2 against 8,313.9 um2 allowed), and the change removes
       about four times that.
     - The floorplan report and ``make floorplan-check``.
   * - R14-5
     - The ECO reads more setup on the sample inputs than sign-off does,
       and the gap is not one of parasitics.
     - minor
     - The port budgets count from a reference register that is chosen
       when the constraints are read. The routing stages and the ECO read
       the constraints again once the parasitics are loaded.
     - The ECO's and sign-off's slack by port group (run record *ECO
       timing against sign-off*).

Change 1.5
----------

Release 1.5 is 1.4 with spare islands for metal-only changes and the stage
that makes such a change. It was reviewed against the 1.4 sources, flow and
macro places. The earlier rows stand with the checks named there, run on
the 1.5 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R15-1
     - The scan stitching and the floorplan check take every ``SDFH`` cell
       as a chain flop, so the tied spare flops stop both.
     - serious
     - Island cells share the prefix ``spare_``, which both skip. The
       floorplan check holds instead that every spare flop is on no chain,
       with ``QN`` open and ``CLK``, ``SE`` and ``SI`` on a tie-low net.
     - ``make scan-shift``, ``make floorplan-check`` and ``make
       spare-check`` on the 1.5 layout, and the bad case
       ``bad_floorplan_spare`` in ``make check-cases``.
   * - R15-2
     - A dont_touch spare flop stops the clock tree step.
     - serious
     - Spare gates and ties are dont_touch, the spare flops are not. The
       ECO's Vt recovery skips the prefix, and the hold trim and the port
       sizing reach only cells on timed paths or at ports, which the spare
       flops, with their clock tied, are not.
     - The 1.5 clock step's log, ``make checks`` (spares fixed, gates and
       ties dont_touch, flops not) with its bad case
       ``bad_spare_state``, and ``make clock-check``.
   * - R15-3
     - A plain grid leaves the channels between the south-row macros out of
       reach, and the island count was not derived from this floorplan.
     - serious
     - A 12 by 4 grid over the band and three islands on each channel's
       centre line, 63 islands derived in "Physical design", section
       *Spare cells*. The spare area (182.8 um2) stays within the
       252.9 um2 that 54.0% leaves.
     - ``make spare-check`` (worst 22.95 um of 25) and its failing case
       without island 55, and ``make floorplan-check`` (53.83%).
   * - R15-4
     - A retired cell left with floating inputs and an unclocked register
       fails the structure and constrained checks.
     - serious
     - The change stage ties every input of a retired cell, its clock
       among them, to the nearest island's tie cell.
     - The drill's whole sign-off (run record *Spare cells and the
       metal-only drill*).
   * - R15-5
     - The router moves untouched wires and clock trunks when it routes a
       change, with 1.6 ps of hold at FF.
     - serious
     - The changed nets are routed in a scratch session in which every
       other net is held as special wiring, and the new wiring is spliced
       into the patched DEF. The stage compares every untouched net's
       wiring with the released one and fails on a difference.
     - The drill's record: nets rerouted, untouched nets changed, and hold
       at FF before and after.
   * - R15-6
     - The floorplan check counts the cells of the floorplan's DEF only.
     - minor
     - The islands are created in the floorplan stage.
     - ``make floorplan-check`` reports the spares in its utilization
       line.
   * - R15-7
     - The scan bench reads the chain report, and a spare flop stitched
       between leaf nets of different clock gates adds a short shift path.
     - minor
     - The stage clocks a used spare flop from a leaf net of its stall
       region's clock gate, stitches it between two flops of that leaf net
       and rewrites the chain report.
     - Scan shift through the drill's netlist with its rewritten report.

Change 1.6
----------

Release 1.6 mends two faults of the 1.5 RTL, in the command crossing and in
the result port, on a new layout with the 1.5 abstract. The mend of the
crossing was reviewed by working ``rst_n`` pulses and clock ratios through
it edge by edge. The earlier rows stand with the checks named there, run on
the 1.6 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R16-1
     - A START whose setup edge is followed within one ``pclk`` cycle by
       an ``rst_n`` pulse of three to about eleven ``clk`` cycles is
       launched after the ``clk`` side has left its reset. The ``clk`` side
       takes it as new and runs the pass, while the access ends with
       ``apb_pslverr``. A code write and an ABORT take the same path.
     - serious
     - The ``clk`` side of the command crossing refuses every request from
       its reset until it has seen the ``pclk`` side's registered view of
       the core reset rise and fall, and the register file launches only
       once the hold has come back released ("Bhola-ACQ specification",
       section *Clock domain crossings*).
     - The bench's START, code write and ABORT across ``rst_n`` pulses of
       3, 6 and 11 ``clk`` cycles falling at five points of the ``pclk``
       cycle after the setup edge (run ``reset_core``), and the fault
       ``start_across_core_reset``, which sign-off's ``faults`` check must
       see fail.
   * - R16-2
     - A hold released on the ``clk`` side only when it sees the ``pclk``
       view fall can meet the next request in the same ``clk`` cycle at a
       ``clk`` slower than about a third of ``pclk``, and refuse a
       legitimate start.
     - serious
     - The hold returns to the ``pclk`` side through its own synchronizer,
       and the register file launches only after it reads the hold
       released, so the release always arrives first.
     - The START issued as soon as CORE_READY reads 1 with the core clock
       at 64 ns in run ``reset_core``.
   * - R16-3
     - A mend that lets the asynchronous reset output reach the command
       path directly (a launch gated by the raw ``rst_n`` or by a reset
       synchronizer's first stages) lets flops of that path see one reset
       edge differently.
     - serious
     - Each new crossing samples a single flop through a two-flop
       synchronizer and is listed as one in the sign-off configuration.
     - Sign-off's ``crossings`` check.
   * - R16-4
     - The result port's output register loads at every take, so
       ``res_data`` shows the rank-0 fields after the fourth report, or a
       report that an abort dropped.
     - minor
     - The register loads only when a report enters it.
     - The result sink's check that ``res_data`` keeps its last report
       while ``res_valid`` is 0, restarted at each core reset, in every
       run. Run ``apb`` takes a report after an abort and meets the takes
       of reports 1 and 2 with an abort. The fault ``res_data_load_on_take``.
