Bhola-ACQ interface
===================

This page gives what you see at the ports and registers of ``bhola_acq``,
and what happens when requests meet on one address or resource. The
arithmetic behind the results is in :doc:`specification`.

Ports
-----

================  ===  =====  =====  =============================================
port              dir  width  edge   description
================  ===  =====  =====  =============================================
``clk``           in   1      north  core clock, 833 ps
``rst_n``         in   1      north  core reset, active low, asynchronous assert
``pclk``          in   1      north  APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in   1      north  APB reset, active low, asynchronous assert
``smp_valid``     in   1      west   sample transfer offered
``smp_ready``     out  1      west   sample transfer accepted when both are 1
``smp_data``      in   32     west   four complex 4-bit samples
``res_valid``     out  1      east   report offered
``res_ready``     in   1      east   report taken when both are 1
``res_data``      out  64     east   report
``apb_psel``      in   1      north  APB select
``apb_penable``   in   1      north  APB enable
``apb_pwrite``    in   1      north  APB write
``apb_paddr``     in   12     north  APB byte address
``apb_pwdata``    in   32     north  APB write data
``apb_prdata``    out  32     north  APB read data
``apb_pready``    out  1      north  APB ready
``apb_pslverr``   out  1      north  APB error, valid with ``apb_pready``
``irq``           out  1      north  interrupt, active high, on ``pclk``
``scan_en``       in   1      north  scan shift enable, 0 in mission mode
``scan_mode``     in   1      north  scan mode, 0 in mission mode
``scan_in``       in   8      north  scan chain inputs
``scan_out``      out  8      north  scan chain outputs
================  ===  =====  =====  =============================================

The sample and result ports follow the valid and ready rule: a transfer
happens at a rising edge of ``clk`` where both are 1. A source keeps its
valid and data still until the transfer. The sample source must raise
``smp_valid`` as soon as it has a group, without waiting for ``smp_ready``,
because ``smp_ready`` stays 0 while ``smp_valid`` is 0 and samples are owed.
A source that waited for ``smp_ready`` would never send again. ``smp_data`` and ``res_data`` are
laid out as :doc:`specification` describes under Samples and Reports.
``res_data`` has no defined value while ``res_valid`` is 0, and from release
1.2 it keeps its last report there, as :doc:`specification` gives under Stall.

The engine accepts exactly E x N/2 sample transfers in a pass and none
outside a pass. ``smp_ready`` is 0 in every cycle in which no pass owes
samples. While no pass owes samples (after the last transfer, an ABORT or
``rst_n``), the source may withdraw or change its group. A group still
offered when the next pass asks for samples is that pass's first. The result sink must drive ``res_ready`` without waiting for
``res_valid``, since ``res_ready`` low stalls the whole engine, as
``smp_valid`` low does while samples are owed.

The stall holds the datapath only. Every APB access, code write, START and
ABORT completes, and the DONE event and the interrupt are raised, while
``res_ready`` or ``smp_valid`` is 0. A sink may therefore keep ``res_ready``
at 0 from reset until the host has set it up, and may take each report with
a single cycle of ``res_ready``. A pass that is started while the engine
stalls waits at its first step and runs once the stall ends.

APB follows AMBA APB with wait states and error response. Every access takes
at least one wait state. Registers are 32 bits wide at word addresses; an
access to an address that is not listed, or not a multiple of four, completes
with ``apb_pslverr`` set, writes nothing and reads zero.

Registers
---------

=======  ==================  ====  ==============  ================================
offset   name                type  reset           content
=======  ==================  ====  ==============  ================================
0x000    ID                  RO    see below       bits 31:16 0x4143, 15:8 version
                                                   0x02 (0x01 in release 1.0),
                                                   7:0 LANES
0x004    CONTROL             WO    0               bit 0 START, bit 1 ABORT (write
                                                   1 to act; reads 0)
0x008    STATUS              RO    0; BUSY and     bit 0 BUSY, 1 DONE, 2
                                   CORE_READY      START_ERROR, 3 ABORTED, 4
                                   follow the      CORE_READY
                                   ``clk`` side
                                   and are not
                                   reset by
                                   ``presetn``
0x00C    IRQ_STATUS          W1C   0               bit 0 DONE event, bit 1 ERROR
                                                   event
0x010    IRQ_ENABLE          RW    0               bits 1:0, as IRQ_STATUS
0x020    PRIMARY_LENGTH      RW    1023            bits 13:0, N
0x024    SECONDARY_LENGTH    RW    1               bits 10:0, S
0x028    SECONDARY_BASE      RW    160             bits 7:0, B
0x02C    EPOCHS              RW    16              bits 4:0, E
0x030    CODE_PHASE          RW    0               bits 14:0, H
0x034    CARRIER_STEP        RW    0               F
0x038    CARRIER_PHASE       RW    0               P0
0x03C    FFT_SHIFT           RW    0               bits 3:0, K
0x040    THRESHOLD           RW    0               bits 15:0, T
0x044    PASS_TAG            RW    0               bits 7:0
0x050    CODE_ADDR           RW    0               bits 7:0, next code word
0x054    CODE_DATA_LO        RW    0               chips 31:0 of the word
0x058    CODE_DATA_HI        RW    0               chips 63:32; a write launches
                                                   the code write
0x060    COMBINE_CYCLES      RO    0               cycles of the last combine phase
0x064    PASS_COUNT          RO    0               passes started since ``rst_n``,
                                                   updated at each accepted start
                                                   and with each DONE event; 0
                                                   after ``presetn`` until the
                                                   next of these
0x068    OVER_COUNT          RO    0               bits 19:0, cells of the last pass
                                                   that ended with DONE whose
                                                   magnitude met THRESHOLD (from
                                                   version 0x02)
=======  ==================  ====  ==============  ================================

Unused bits read 0 and ignore writes. The PRIMARY_LENGTH reset value 1023 is
odd on purpose, so a start before configuration is refused.

IRQ_STATUS bits are set by the events and cleared by writing 1. ``irq`` is 1
while any bit of IRQ_STATUS AND IRQ_ENABLE is 1, from a ``pclk`` register.

Code loading
------------

You write CODE_ADDR once, then for each word CODE_DATA_LO and CODE_DATA_HI.
The write to CODE_DATA_HI sends the 64-bit word {CODE_DATA_HI, CODE_DATA_LO}
to code memory word CODE_ADDR, holds ``apb_pready`` low until the ``clk``
side has written it, and then increments CODE_ADDR (255 wraps to 0). Chip c
of a word is bit c.

Starting, finishing and aborting
--------------------------------

A write of 1 to CONTROL.START holds ``apb_pready`` low while the ``clk`` side
checks the request. The start is refused if a pass is running (BUSY), or if
N, S, E or H is out of range (:doc:`specification`). A refused start
completes with ``apb_pslverr`` set, sets START_ERROR and the ERROR event, and
changes nothing else. An accepted start completes without error, clears DONE,
START_ERROR and ABORTED, sets BUSY and starts the pass with the register
values of that moment.

When the fourth report of a pass has been taken, BUSY falls, DONE rises and
the DONE event is set. COMBINE_CYCLES then holds the pass's combine phase,
and OVER_COUNT the number of the pass's cells that set FOUND, that is whose
magnitude M met M >= THRESHOLD. A pass has at most 32 x 16 x 1,800 = 921,600
cells, so the count never wraps. OVER_COUNT changes only with the DONE event,
as COMBINE_CYCLES does: an aborted pass, a refused start and a pass ended by
``rst_n`` without DONE leave it as it was, and ``presetn`` clears it. A write
to it is ignored and completes without error, as for the other read-only
registers. A part of release 1.0 (ID version 0x01) answers 0x068 with
``apb_pslverr``, so software reads ID first.

A write of 1 to CONTROL.ABORT while a pass runs ends the pass. No further
sample is accepted, reports not yet in the result port's output register are
dropped, and a report already offered stays offered until it is taken. BUSY
falls, ABORTED rises and no DONE event is raised. The write completes once
the ``clk`` side has stopped. ABORT while no pass runs completes without
error and has no effect. A write with both bits set is an abort.

Requests that meet
------------------

=========================================  ====================================
case                                       outcome
=========================================  ====================================
CODE_DATA_HI write while BUSY              refused with ``apb_pslverr``; the
                                           memory, CODE_ADDR and CODE_DATA_HI
                                           are unchanged. BUSY is as the
                                           ``clk`` side sees it: a code write
                                           that reaches the ``clk`` side after
                                           the edge that takes the fourth
                                           report is accepted, though STATUS
                                           may still read BUSY
START while BUSY                           refused as above; the running pass
                                           goes on
START in the last cycles of a pass         if the request reaches the ``clk``
                                           side before the edge that takes the
                                           fourth report, it is refused as
                                           START while BUSY and the pass ends
                                           with DONE. Otherwise the write is
                                           held with wait states until the
                                           pass's DONE event has reached the
                                           register file (IRQ_STATUS DONE set,
                                           COMBINE_CYCLES, PASS_COUNT and
                                           OVER_COUNT of the ending pass), and
                                           the start is then accepted. Exactly
                                           one of the two happens. A write
                                           whose setup edge (``apb_psel`` 1,
                                           ``apb_penable`` 0) comes at least
                                           three ``pclk`` cycles, and at least
                                           two ``pclk`` cycles plus four
                                           ``clk`` cycles, before that edge is
                                           refused, one at or after it is
                                           accepted, and between the two the
                                           outcome is free
configuration write while BUSY             takes effect at the next start only
ABORT in the cycle the pass ends           either the pass ends normally (DONE)
                                           or it is aborted (ABORTED); the order
                                           is free, and exactly one of them is
                                           reported
START or code write while ``rst_n`` is     completes at once with
low, or before CORE_READY                  ``apb_pslverr``; nothing changes
``rst_n`` falls before the ``clk`` edge    no further report is offered and
that would take the fourth report          the pass ends without DONE. STATUS
                                           reads BUSY 0 and DONE 0, the DONE
                                           bit of IRQ_STATUS stays 0 and
                                           ``irq`` does not rise for the pass
``rst_n`` low at the edge that would take  ``res_valid`` is 0 at that edge, so
the fourth report                          the report is not taken and the
                                           outcome is that of the row above
``rst_n`` falls after the edge that takes  the DONE event is raised as at a
the fourth report                          normal end, however soon after that
                                           edge ``rst_n`` falls, as long as
                                           ``presetn`` stays high. STATUS reads
                                           DONE 1 and BUSY 0, the DONE bit of
                                           IRQ_STATUS is set and ``irq`` rises
                                           if enabled. COMBINE_CYCLES and
                                           OVER_COUNT hold the pass's figures
                                           and PASS_COUNT reads 0
``rst_n`` low during a start               the write completes with
                                           ``apb_pslverr``, or without error
                                           if the ``clk`` side accepted the
                                           start before its reset took hold,
                                           and the reset then ends that pass
                                           as in the rows above. No pass runs
                                           after the reset
``rst_n`` low during a code write          the APB write completes with
                                           ``apb_pslverr``; the word may or may
                                           not have been written, and
                                           CODE_ADDR and CODE_DATA_HI are
                                           unchanged
``presetn`` low during a pass              the pass runs to its end and sends
                                           its reports; its DONE event is lost
                                           as :doc:`specification` gives under
                                           Resets
``presetn`` low during a code write or     the request may or may not reach the
start                                      ``clk`` side; the handshake returns
                                           to idle
read of STATUS while a pass ends           BUSY and DONE change together in one
                                           ``pclk`` cycle
=========================================  ====================================

The rows for ``rst_n`` falling before or at that edge assume that it stays low
until the third ``clk`` edge after it falls, where the core reset takes hold.
Because ``rst_n`` is asynchronous, a fall within the setup and hold window of
the edge that takes the fourth report is not covered by the rows, since the
sink and the engine can see that edge differently.

After ``presetn`` rises, an access in the very next cycle is held with wait
states until the register file is out of reset, then completes normally.
After ``rst_n`` rises, CORE_READY returns to 1 at the fourth ``pclk`` edge,
because the ``pclk`` copy of ``rst_n`` passes its own four-stage
synchronizer. If the ``clk`` side is still in reset then (only at a ``clk``
far slower than specified), CORE_READY follows within three ``pclk`` cycles
of the end of the ``clk`` synchronizer's reset. A start in the first cycles
after ``rst_n`` rises can therefore still be refused with ``apb_pslverr``, so
you poll CORE_READY first.

Scan
----

In scan shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7
holds the ``pclk`` flops and chains 0 to 6 the ``clk`` flops, so no chain
crosses a domain. ``scan_mode`` bypasses both reset synchronizers. In mission
mode both are 0.
