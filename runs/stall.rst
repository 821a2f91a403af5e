Stall hold by region
====================

The bench's ``test=stalls`` runs check the stall only at the ports. The
stall check binds a checker into ``bhola_acq`` that follows every region.
It takes the regions from the RTL itself: the width of ``u_stall.stall_q``
gives their number, and the RTL elaborated into one flat module gives, for
each clock gate, the stall copy that its enable reads and the registers that
its gated clock loads. A register that only delays a stall copy is followed
as well, so a unit that registers its hold once more still lands in its
region. The map is refused if a region covers no register or if a gate reads
the stall through no copy. This was seen on two hand-made copies of the RTL,
one with the FFT held by ``stall_port`` and one with a ninth copy that
drives nothing.

The checker rebuilds the two stall registers from the ports (``~smp_valid``
while samples are owed, or ``~res_ready``) and compares the model with the
eight copies at every edge. From the third edge after a request it requires
every stall-driven enable at 0 and every register behind one of them to keep
its value. For each stall and region the checker records the edge from which
the region stays closed until the stall ends, counted from the first edge
after the fall.

Clearing gates
--------------

A start, an abort or the core reset may reach a unit while it is held, and a
few gates open then so that the unit clears its control state. The map tells
these gates from the rest by their declarations. It evaluates every
stall-driven enable in three-valued logic with every stall copy at 1 and
``scan_mode`` at 0, once for each combination of the core reset
(``u_clk_reset_sync.reset_stage4``), ``pass_start``
(``u_sequencer.pass_start_q``) and ``pass_abort``
(``u_sequencer.pass_abort_q``), and evaluates the next value of every
register behind the gate in the same way. A gate is a clearing gate when its
enable is 0 with none of the three raised, opens for at least one of them,
and then loads every register bit with a constant, with its own value, or
with a value computed only from registers outside the regions (the settings
of the pass). Every other stall-driven gate is a hold gate and must stay
closed through the whole hold. A gate that opens on a start but loads a held
register from the datapath is a hold gate, and the map says so in a note.

The RTL of releases 1.0 and 1.1 has the same eleven clearing gates:

====== ===================================== ====================== =============
region gate                                  opened under a stall   register bits
                                             by
====== ===================================== ====================== =============
3      ``u_corner_turn.u_control_gate``      reset, start, abort    47
3      ``u_fft.u_control_gate``              reset, start, abort    59
3      ``u_fft.u_stage_1.u_control_gate``    reset, start, abort    10
3      ``u_fft.u_stage_2.u_control_gate``    reset, start, abort    9
3      ``u_fft.u_stage_3.u_control_gate``    reset, start, abort    2
3      ``u_fft.u_stage_4.u_control_gate``    reset, start, abort    2
3      ``u_fft.u_transpose.u_control_gate``  reset, start, abort    1
4      ``u_epoch_store.u_control_gate``      reset, start, abort    14
5      ``u_combiner.u_control_gate``         reset                  190
5      ``u_combiner.u_cycles_gate``          reset                  32
7      ``u_detector.u_control_gate``         reset                  49 (1.1), 29
                                                                    (1.0)
====== ===================================== ====================== =============

The enables of regions 3 and 4 read ``clear`` (``reset | pass_start |
pass_abort``) beside ``~hold``. The combiner and the detector clear their
registers on ``stop`` and on a start as well, but only the reset term of
their enables bypasses the hold, so a start or an abort waits there for an
edge at which they are not held. Three registers take a setting at a start:
``u_fft.round_mask`` and ``u_fft.shift`` (from ``cfg_fft_shift``) and
``u_epoch_store.last_epoch`` (from ``cfg_epochs``). The other 180 gates are
hold gates. Release 1.2 adds a clock gate to each of the ten memory wrappers,
which makes 190 hold gates, the nine gates of the 256x128 macros among them,
and one bypass gate.

At an edge that is held with one of the three raised the checker requires:

* every hold gate closed, as at any held edge
* each clearing gate open where its enable evaluates to 1, and closed where
  it evaluates to 0
* every register word behind an open clearing gate equal to its declared
  value after the edge
* no other register changed

A constant bit must match and a kept bit must not change. A bit from the
settings may change only at the first edge of a run of held edges with the
same terms raised, because the settings stay still through a pass.

The run lists the clearing gates when it starts, prints the first five runs
of such edges as it meets them, and ends with the count of these edges by
term. ``regions.txt`` marks each clearing gate with its terms and gives the
value of each of its registers after each term, for example
``u_detector.over_count_q 20 (set to 0 on reset)``.

Bypass gate
-----------

A code write from APB bypasses the stall at the code memory
(``memory_hold = hold & ~code_wr_req`` in ``acq_code_gen.sv``), because the
sequencer that requests it runs on the free clock and is not held. In
release 1.2 the code memory's own clock gate,
``u_front_end.u_code_gen.u_code_mem.u_macro_gate``, takes that hold, so it
opens at a held edge for each code write. The map reads this exception from
a declaration in ``tests/stall/gen_stall_map.py`` (``BYPASSES``), which names
the gate, its term ``u_sequencer.code_wr_req_q`` and the reason, and the run
prints all three when it starts. The map evaluates the gate's enable with the
term at 0 to tell a hold gate from a clearing gate, as for any other gate.

At a held edge the checker then requires the bypass gate open while its term
is 1, and checks it as the hold gate that it is while the term is 0. Every
other gate is checked as before, so a gate that reads the code write without
a declaration still fails. A declaration is refused for a gate that clocks a
register, because the checker would have no value to hold that register to,
and for a term that is not a register of the design. A declaration whose gate
is not in the design, as in the 1.0 and 1.1 RTL, is left unused with a note.
The run ends with the count::

    stall check: 18 held edges with a code write (u_sequencer.code_wr_req_q 1), at which its bypass gates opened 18 times

An opening for the code write is not counted in the region's hold latency.

Netlist and sources
-------------------

On a netlist the same gates and register bits are found by name
(``u_x.reg[bit]$_DFF_P_`` and ``u_x.u_gate.u_icg``), and each gate's clock is
traced through the tree's buffers to its flip-flops. Each flip-flop takes the
declared value of its register bit, so the words compared there are single
bits. You run the check with ``make stall-check`` on the RTL and ``make
stall-check-netlist`` on the routed netlist (``STALL_NETLIST`` names
another, and ``STALL_CHAINS`` its scan chain report). ``build/stall/*/regions.txt``
lists every gate with its registers, and the free gates with theirs.

The netlist form needs the map of the RTL that the netlist was built from.
``STALL_SOURCE`` names a folder that holds another copy of ``rtl/``, and
``STALL_BUILD`` keeps its results apart. The runs below on the 1.0 RTL and
its netlist were made with::

    mkdir -p build/rtl_1_0/rtl
    for f in rtl/*.sv; do git show 3c0c5aa:$f > build/rtl_1_0/$f; done
    make stall-check stall-check-netlist STALL_SOURCE=build/rtl_1_0 STALL_BUILD=build/stall_1_0 \
      STALL_NETLIST=build/prev/eco.v STALL_CHAINS=build/prev/scan_chains.txt

where ``build/prev`` holds copies of ``eco.v`` and ``scan_chains.txt`` of
the 1.0 database.

Runs
----

``STALL_RUNS`` lists the bench runs that carry the checker. Both seeds of the
stalls run hold every region at random, but no start, abort or reset meets a
held edge there. ``stall_control`` holds ``res_ready`` low through most of a
pass and starts and aborts passes under it, and ``reset_core`` asserts
``rst_n`` in mid-pass, so these two are run as well. In the stalls runs pass
0 drops ``smp_valid`` and ``res_ready`` at random, and pass 1 holds
``res_ready`` high in long stretches. The duty is the share of the cycles
from the first owed sample group to the edge that takes the last report in
which a stall was requested.

The figures below come from this change, with the RTL of release 1.1 in
``rtl/`` and the RTL of commit 3c0c5aa (release 1.0), and with the routed
netlist ``eco.v`` of the 1.0 database, whose flip-flop counts match those
recorded for run ``eco-hold3``. No routed netlist of the 1.1 RTL exists yet, so the
netlist form was not run on 1.1. Every run ended with BENCH PASS and STALL
PASS.

==============  =============  ==============  =============  =====================  ===============  =============
sources         run            stall           held edges     held with a term       clearing gates   words
                               requested,      checked        raised (reset, start,  opened (at        compared
                               pass 0 and 1                   abort)                 edges)
==============  =============  ==============  =============  =====================  ===============  =============
RTL 1.1         stalls 1       38.5%, 17.9%    20,920         0                      0                0
RTL 1.1         stalls 2       38.2%, 18.8%    20,980         0                      0                0
RTL 1.1         stall_control  81.8%, 0%       36,652         1,275 (0, 451, 824)    10,200 (1,275)   77,775
RTL 1.1         reset_core     0%, 0%          21             3 (3, 0, 0)            33 (3)           369
RTL 1.0         reset_core     0%, 0%          21             3 (3, 0, 0)            33 (3)           366
netlist 1.0     stall_control  81.8%, 0%       36,652         1,275 (0, 451, 824)    10,200 (1,275)   183,600 bits
netlist 1.0     reset_core     0%, 0%          21             3 (3, 0, 0)            33 (3)           1,185 bits
==============  =============  ==============  =============  =====================  ===============  =============

The RTL 1.0 runs of stalls and ``stall_control``, and the netlist runs of
stalls, gave the same figures as the RTL 1.1 rows. The three more words on
1.1 in ``reset_core`` are ``u_detector.over_count_q``, set to 0 at each of
the three reset edges. A start or an abort under a stall opens the 8
clearing gates of regions 3 and 4, and the reset opens all 11.

``make stall-check`` takes about 16 s for the four runs, elaboration
included, and ``make stall-check-netlist`` about 90 s.

In pass 0 of seed 1 ``smp_valid`` was low with samples owed in 9.1% of the
cycles and ``res_ready`` low in 31.7% (the bench's own count gives 30% and
31%). The reports of all runs are bit-exact. The stalls runs measured 10,712
(seed 1) or 10,774 (seed 2) stalls. Every gate of every region was seen
open at least once in each stalls run.

Before this change the check skipped the enable check at a held edge with a
term raised, and let the registers behind any open gate move there:

=================================  =================================  =================================
``stall_control``, RTL             before                             after
=================================  =================================  =================================
held edges checked                 35,377, and 1,275 let through      36,652, with those 1,275
gates checked at the 1,275 edges   none                               180 closed, 11 against their
                                                                      declarations
registers checked there            none                               all, 77,775 words against their
                                                                      declared values
=================================  =================================  =================================

Regions
-------

==========================================  =====  ========  ===========  ==============  ===========
region and units                            gates  clearing  register     flip-flops      latest hold
                                                   gates     bits (RTL    found by name   (edge after
                                                             1.1)         in 1.0 eco.v    the fall)
==========================================  =====  ========  ===========  ==============  ===========
0 sample port, carrier NCO                  7      0         236          236             3
1 code generator, correlators 0 to 15       53     0         1,439        1,439           3
2 correlators 16 to 31, front-end counters  49     0         1,325        1,319           3
3 corner turn, FFT                          28     7         3,273        3,273           3
4 epoch store                               6      1         530          530             3
5 combiner, lanes 0 to 7                    24     2         2,812        2,812           3
6 lanes 8 to 15                             18     0         2,248        2,248           3
7 detector                                  6      1         709          679             3
==========================================  =====  ========  ===========  ==============  ===========

Region 7 has 689 register bits in the 1.0 RTL. The 20 more in 1.1 are the
detector's ``over_count_q``, behind ``u_detector.u_control_gate`` with the
detector's other control registers, cleared on the core reset.

Every flip-flop that a region's gates clock in the netlist is named after one
of its registers. The 16 bits not found were removed by synthesis because
nothing reads them: ``u_front_end.dump_epoch[3:1]`` and ``sum_epoch[3:1]``
(the corner turn reads bit 0 only) and the ten entries of
``u_detector.new_ahead`` on and below its diagonal. The latest hold is edge 3
in every region, and every region but region 6 is closed from exactly the
third edge of every stall. Region 6 has no gate without a local enable, so
its gates were closed from the first edge in 3,543 of the 10,712 stalls of
seed 1, while the lanes had no word to take.

Region 7 holds the detector alone. The result port reads copy 7 only to take
a start, and its output register loads on ``res_ready`` through a free gate,
as the Stall section of the specification requires. The check counts 17 free
gates with 1,901 register bits in 1.1 (1,861 in 1.0), among them the memory
wrappers' capture registers, the sequencer and the register file. The 40
more bits of 1.1 are free:

=================================  ===================================  =====
register                           gate                                 bits
=================================  ===================================  =====
``u_done_handshake.payload_q``     ``u_done_handshake.u_payload_gate``  68 (48
                                   (``clk``)                            in 1.0)
``u_apb_regs.over_count_q``        ``u_apb_regs.u_counts_gate``         20
                                   (``pclk``)
=================================  ===================================  =====

Late hold
---------

``tests/cases/faults/stall_late.patch`` registers the hold of the FFT's
scaling stage once more before its step gate. ``make stall-check-fails``
applies it to a copy of the RTL under ``build/stall/faults/stall_late`` and
requires the checker to fail in the stalls run of seed 1. The map notes the
extra register, and that the gate can therefore open under a hold::

    stall map: note: gate u_fft.u_scale.u_step_gate reads copy 3 through 1 more register(s)
    stall map: note: gate u_fft.u_scale.u_step_gate may open under a hold with no start, abort or reset raised

and the checker fails at the first stall that meets a step of the FFT::

    STALL FAIL region 3 gate u_fft.u_scale.u_step_gate open at edge 3 of a stall that began at edge 37779 at 35.551 us

===============================  ============================  =================================
                                 RTL                           RTL with stall_late.patch
===============================  ============================  =================================
region 3, latest hold            edge 3                        edge 4 (1,713 of 9,292 stalls)
first fault                      none                          35.551 us
bench                            BENCH PASS                    BENCH FAIL, reports differ
===============================  ============================  =================================

Gate opened by a start
----------------------

``tests/cases/faults/stall_open_on_start.patch`` lets the carrier NCO's
table gate open on ``pass_start`` as well (``(~hold & group_valid) |
pass_start``), so a start under a stall loads the held carrier table and
sample registers. ``make stall-check-fails`` applies it under
``build/stall/faults/stall_open_on_start`` and requires the checker to fail
in ``stall_control``. The map keeps the gate among the hold gates::

    stall map: note: gate u_carrier_nco.u_table_gate opens under a hold on pass_start, but loads u_carrier_nco.cos_q[0] there with pass_start raised, so it is checked as a hold gate

and the checker fails at the first held edge of the first start under a
stall::

    STALL FAIL region 0 gate u_carrier_nco.u_table_gate open at edge 3606 with pass_start raised at 3.392 us

That stall began before the checker was armed, so the line gives the edge
count alone.

===============================  ============================  =================================
``stall_control`` with           checker before this change    checker of this change
stall_open_on_start.patch
===============================  ============================  =================================
checker                          STALL PASS, 1,275 edges let   STALL FAIL, 452 faults
                                 through
first fault                      none                          3.392 us
bench                            BENCH PASS                    BENCH PASS
===============================  ============================  =================================

The bench does not see the fault, because the next valid group overwrites
the registers that the start loaded. Both patches are caught on the 1.0 and
the 1.1 RTL, and ``make stall-check-fails`` takes about 8 s.

Code memory gate in release 1.2
-------------------------------

The first run of the check on the 1.2 RTL, with the macro gates and the
checker of release 1.1, failed in ``stall_control``. That run writes the code
with ``res_ready`` low since reset, and each code write opened the code
memory's gate at a held edge, where the map had made it a hold gate::

    stall map: note: gate u_front_end.u_code_gen.u_code_mem.u_macro_gate may open under a hold with no start, abort or reset raised
    STALL FAIL region 1 gate u_front_end.u_code_gen.u_code_mem.u_macro_gate open at edge 320 at 0.300 us
    STALL FAIL region 1 gate u_front_end.u_code_gen.u_code_mem.u_macro_gate open at edge 4369 with pass_abort raised at 4.110 us
    STALL FAIL 18 faults, 6843 stalls measured

The gate is right to open there, since the code write bypasses the stall, so
the fix is the bypass declaration described above, not a change of the RTL.
The runs list now also holds ``apb`` (an abort in mid-pass and one in the
combine phase), ``reset_apb`` (an abort with a report offered and
``res_ready`` low), ``reset_edge`` (a reset at a held edge) and the four-state
reset check's passes (an abort in mid-correlation under a stall and a core
reset under a stall, see *Core reset at the last report*). Every run ended
with BENCH PASS (XCHECK PASS for the passes) and STALL PASS on the 1.2 RTL:

================  ============  =====================  ==============  ============  ============
run               held edges    held with a term       clearing gates  words         code writes
                  checked       raised (reset, start,  opened (at      compared      held, gate
                                abort)                 edges)                        open
================  ============  =====================  ==============  ============  ============
stalls 1          20,939        0                      0               0             0
stalls 2          20,996        0                      0               0             0
stall_control     36,780        1,317 (0, 451, 866)    10,536 (1,317)  80,337        18, 18
reset_core        21            3 (3, 0, 0)            33 (3)          378           0
apb               157           110 (0, 0, 110)        880 (110)       6,710         0
reset_apb         425           385 (0, 0, 385)        3,080 (385)     23,485        1, 1
reset_edge        677           1 (1, 0, 0)            11 (1)          126           0
reset check       3,655         155 (1, 0, 154)        1,243 (155)     9,520         17, 17
passes
================  ============  =====================  ==============  ============  ============

``make stall-check-netlist`` passed all eight runs, with the same held edges
and code writes, on ``eco.v`` of a layout of the 1.2 RTL built with the
flow as it stands (``make gds``), and so did the same runs by hand on the
synthesized netlist. The flow's clock step still joins each macro clock pin
to an ungated tree net, so in that layout the macro gates drive nothing and
the macros run on the free clock. The netlist runs therefore check the gate
enables, not a gated macro.

Two patches break the bypass rule, and ``make stall-check-fails`` requires
both to fail in ``stall_control``. ``code_bypass_on_read.patch`` lets
secondary-code reads bypass the stall as well, so the gate opens under a hold
without a code write. The map notes the gate, and the first fault comes at
the combine phase of the first held pass::

    stall map: note: gate u_front_end.u_code_gen.u_code_mem.u_macro_gate may open under a hold with no start, abort, reset or code write raised
    STALL FAIL region 1 gate u_front_end.u_code_gen.u_code_mem.u_macro_gate open at edge 3 of a stall that began at edge 19656 with no code write (u_sequencer.code_wr_req_q 0) at 18.497 us

``code_write_held.patch`` gives the code memory the plain hold, so the gate
stays closed for a code write under a stall::

    STALL FAIL region 1 bypass gate u_front_end.u_code_gen.u_code_mem.u_macro_gate closed at edge 320, where a code write (u_sequencer.code_wr_req_q 1) needs it open at 0.300 us

=================================  =======================  =========================  ===========================
``stall_control``                  RTL                      ``code_bypass_on_read``    ``code_write_held``
=================================  =======================  =========================  ===========================
checker                            STALL PASS               STALL FAIL, 278 faults     STALL FAIL, 18 faults
bypass gate open at held code      18 of 18                 18 of 18                   0 of 18
writes
bench                              BENCH PASS               BENCH PASS                 BENCH FAIL, reports differ
=================================  =======================  =========================  ===========================

The two faults of release 1.1 are still caught, with the same first lines as
above. ``make stall-check`` takes about two minutes for its eight runs, and
``make stall-check-fails`` about one.

Not checked
-----------

* By hand, the checker also passed on the 1.1 RTL in the bench's
  ``detector`` and ``source_rule`` runs, which are not in the list.
* The testbench accepts revision 0x01 or 0x02 in ``ID[15:8]``, so that the
  same bench runs on the 1.0 and the 1.1 RTL and netlists.
* The three-valued evaluation reads the elaborated expressions and statements
  of the flat module. An expression it cannot read is taken as unknown and
  named in a note, which makes its gate a hold gate. None was met in the 1.0
  or 1.1 RTL.
* Only the combinations of the three terms are evaluated. A clearing gate
  that opened on some other signal under a hold would be a hold gate, and
  fail at run time.
* The SRAM macros are not registers. From release 1.2 their clock gates are
  held by region, but their contents, the free gates and the registers on
  the free clocks are listed and not held. A bypass gate may clock no
  register.
* The netlist runs without cell delays, so glitches on an enable and the
  timing of the gated clocks are not seen. Each enable is read once a cycle,
  at the falling edge.
* The model of the stall registers reads two internal flops besides the
  ports, the sample port's ``samples_owed`` and the last flop of the core
  reset synchronizer (``scan_mode`` is 0).
* Pass 1 of each seed stays near 18% duty, below the 30% that pass 0 exceeds.

Sized clock gates in the netlist
--------------------------------

The first ``make signoff`` of release 1.2 passed the stall check on the RTL
and then stopped at the netlist form::

    stall map: FAIL gate u_epoch_store.u_epoch_bank[0].u_macro_gate not found as u_epoch_store.u_epoch_bank[0].u_macro_gate.u_icg in the netlist

The clock step sizes each macro gate up to ``ICGx8DC``, and the map looked
for the RTL's ``ICGx1`` cell by name and master. The map now takes any
clock gate cell of the kit under the gate's name. On the routed netlist of
run ``rel-1.2`` the stall check then passed all eight runs, with the bypass
declaration found and the four faults caught on the RTL.
