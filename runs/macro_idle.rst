Macro output after the access cycle
===================================

Each memory wrapper reads its macro in the cycle after the access and keeps
its own copy of the word from the next edge on, so nothing reads the macro
output after the access cycle. The equivalence check takes the macros as
black boxes and can't show this. Up to release 1.1 the bench showed it,
because the macro ran on the free clock and its model turned the output
unknown at every edge without an access, so a late read gave unknown
results.

From release 1.2 each macro is clocked through a gate of its own that opens
only for an access. The model then sees no edge in an idle cycle and keeps
its last word, so a wrapper that reads the output late passes the bench. The
figures below rest on the typical-only memory model and are estimates.

Model of the idle edges
-----------------------

``sim/acq_macro_idle.sv`` is bound into both wrappers. At every edge of the
wrapper's free clock it compares the time of the last edge at the macro's
clock pin with the edge itself. At the first free edge after a clocked one
that the gate does not pass, it makes ``u_macro.rd_out`` unknown, 1 ps after
the edge so that flops clocked at that edge still take the word. The output
stays unknown until the next clocked edge writes it, as the free-clock model
had it. Each instance prints its counts at the end of the run, for example::

    macro idle: bhola_acq_tb.dut.u_corner_turn.u_corner_turn_mem.u_macro_idle: 4097 clocked edges, output made unknown at 1598 idle edges after them

``make macro-idle-check`` runs the twelve runs of the bench (the plusargs of
``design.json``) on the RTL with the model, each in its own log under
``build/macro_idle``, and you can run them in parallel with ``make -j3``. A
run fails unless it ends with ``BENCH PASS`` and all ten instances report.

Runs
----

All twelve runs passed on the RTL with the macro gates:

=============== ============= ===================== ===========
run             clocked edges output made unknown   bench
                (10 macros)   at an idle edge
=============== ============= ===================== ===========
workload        21,248        10,018                BENCH PASS
stalls 1        42,203        28,405                BENCH PASS
stalls 2        42,203        28,480                BENCH PASS
reset_core      28,632        12,684                BENCH PASS
reset_apb       32,553        14,682                BENCH PASS
apb             13,094        5,538                 BENCH PASS
lengths         8,854         5,074                 BENCH PASS
doppler         29,985        13,696                BENCH PASS
detector        125,271       69,456                BENCH PASS
stall_control   5,414         3,918                 BENCH PASS
reset_edge      51,083        25,752                BENCH PASS
source_rule     2,742         1,234                 BENCH PASS
=============== ============= ===================== ===========

Late copy
---------

``tests/cases/faults/sram_copy_late.patch`` makes the 256x128 wrapper take
its copy one edge late and show the macro output for one more cycle. On the
gated clock the output still holds the word then, so the bench passes.
``make macro-idle-fails`` applies the patch to a copy of the RTL and requires
the run ``stalls`` of seed 1 to fail with the model::

    BENCH FAIL reports of case workload differ from the expected ones

====================== ======================= =========================
``stalls``, seed 1     gated clock alone       gated clock and the model
====================== ======================= =========================
RTL                    BENCH PASS              BENCH PASS
RTL with the late copy BENCH PASS              BENCH FAIL at 72.021 us
====================== ======================= =========================

Not checked
-----------

* The sign-off's own bench runs the memory models without this model, so
  only ``make macro-idle-check`` shows a late read.
* The model is bound by wrapper name and runs on the RTL only. The netlist
  is held to the RTL by the equivalence check, with the macros as black
  boxes.
* In scan shift the gates pass every edge and the macro model acts alone.
* The memory model is typical-only and has no timing, so the output is
  taken as valid for the whole access cycle.
