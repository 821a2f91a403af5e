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
its value. A start, an abort or the core reset opens the gates that clear
control state even under a stall, as the Stall section of the specification
says, so at such an edge only registers behind an open gate may move. For
each stall and region the checker records the edge from which the region
stays closed until the stall ends, counted from the first edge after the
fall.

On a netlist the same gates and register bits are found by name
(``u_x.reg[bit]$_DFF_P_`` and ``u_x.u_gate.u_icg``), and each gate's clock is
traced through the tree's buffers to its flip-flops. You run the check with
``make stall-check`` on the RTL and ``make stall-check-netlist`` on the
routed netlist (``STALL_NETLIST`` names another). ``build/stall/*/regions.txt``
lists every gate with its registers, and the free gates and registers.

Runs
----

The figures below are those of ``make signoff`` on a clean checkout of
commit aec9ae3: the RTL of commit 3c0c5aa, and the netlist ``eco.v`` of
layout run ``eco-hold3`` after the timing ECO. The same runs on the RTL of
b81480f and its routed netlist gave the same counts.
Both seeds of the bench's stalls run were used. Pass 0 drops
``smp_valid`` and ``res_ready`` at random, and pass 1 holds ``res_ready`` high
in long stretches. The duty is the share of the cycles from the first owed
sample group to the edge that takes the last report in which a stall was
requested.

===================  ======  =======================  ===========  ==========
sources              seed    stall requested, pass    bench        checker
                             0 and 1
===================  ======  =======================  ===========  ==========
RTL                  1       38.5%, 17.9%             BENCH PASS   STALL PASS
RTL                  2       38.2%, 18.8%             BENCH PASS   STALL PASS
routed netlist       1       38.5%, 17.9%             BENCH PASS   STALL PASS
routed netlist       2       38.2%, 18.8%             BENCH PASS   STALL PASS
===================  ======  =======================  ===========  ==========

``make stall-check`` takes about 10 s for both seeds, elaboration included,
and ``make stall-check-netlist`` about 60 s, 26 s a seed.

In pass 0 of seed 1 ``smp_valid`` was low with samples owed in 9.1% of the
cycles and ``res_ready`` low in 31.7% (the bench's own count gives 30% and
31%). The reports of all four runs are bit-exact. Each run checked 20,920
(seed 1) or 20,980 (seed 2) held edges and measured 10,712 or 10,774
stalls. No start, abort or reset met a held edge in these runs. Every gate
of every region was seen open at least once.

==========================================  =====  ===========  ==============  ===========
region and units                            gates  register     flip-flops      latest hold
                                                   bits (RTL)   found by name   (edge after
                                                                in eco.v        the fall)
==========================================  =====  ===========  ==============  ===========
0 sample port, carrier NCO                  7      236          236             3
1 code generator, correlators 0 to 15       53     1,439        1,439           3
2 correlators 16 to 31, front-end counters  49     1,325        1,319           3
3 corner turn, FFT                          28     3,273        3,273           3
4 epoch store                               6      530          530             3
5 combiner, lanes 0 to 7                    24     2,812        2,812           3
6 lanes 8 to 15                             18     2,248        2,248           3
7 detector                                  6      689          679             3
==========================================  =====  ===========  ==============  ===========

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
gates with 1,857 register bits, among them the memory wrappers' capture
registers, the sequencer and the register file.

Late hold
---------

``tests/cases/faults/stall_late.patch`` registers the hold of the FFT's
scaling stage once more before its step gate. ``make stall-check-fails``
applies it to a copy of the RTL under ``build/stall/late`` and requires the
checker to fail there. The map notes the extra register::

    stall map: note: gate u_fft.u_scale.u_step_gate reads copy 3 through 1 more register(s)

and the checker fails at the first stall that meets a step of the FFT::

    STALL FAIL region 3 gate u_fft.u_scale.u_step_gate open at edge 3 of a stall that began at edge 37779 at 35.551 us

===============================  ============================  =================================
                                 RTL                           RTL with stall_late.patch
===============================  ============================  =================================
region 3, latest hold            edge 3                        edge 4 (1,713 of 9,292 stalls)
first fault                      none                          35.551 us
bench                            BENCH PASS                    BENCH FAIL, reports differ
===============================  ============================  =================================

The run takes about 5 s.

Not checked
-----------

* Only the stalls runs are part of the check. By hand, the checker also
  passed on the RTL in the bench's ``stall_control``, ``reset_core``,
  ``reset_apb``, ``apb``, ``detector``, ``reset_edge`` and ``source_rule``
  runs. ``stall_control`` had 1,275 held edges with a start or abort raised,
  which is the only test of that case. None of these ran on the netlist.
* At an edge where a start, abort or reset is raised under a stall the enable
  check is skipped, and any gate that was open may move its registers. The
  check does not tell a gate that clears control state from one that should
  have stayed closed at that edge.
* The SRAM macros are not registers. Their access gating and contents, the
  free gates and the registers on the free clocks are listed but not held.
* The netlist runs without cell delays, so glitches on an enable and the
  timing of the gated clocks are not seen. Each enable is read once a cycle,
  at the falling edge.
* The model of the stall registers reads two internal flops besides the
  ports, the sample port's ``samples_owed`` and the last flop of the core
  reset synchronizer (``scan_mode`` is 0).
* Pass 1 of each seed stays near 18% duty, below the 30% that pass 0 exceeds.
