The units below make up ``bhola_acq``. Every signal is on ``clk`` unless it
says otherwise, and vectors are packed with element 0 in the low bits.

Common signals
~~~~~~~~~~~~~~

==============  ===  ========================================================
signal          dir  meaning
==============  ===  ========================================================
``reset``       in   synchronous reset, active high, from the last flop of
                     the ``rst_n`` synchronizer; control registers only
``hold``        in   the region's stall copy (``stall_q``); feeds the enable
                     of every clock gate of the unit
``scan_en``     in   test enable of every clock gate
``pass_start``  in   raised until the first edge at which the unit is not
                     held; the ``cfg_*`` values are valid from then to the
                     end of the pass
``pass_abort``  in   raised in the same way, never together with
                     ``pass_start``; the unit returns to idle and produces
                     no further output for the pass
==============  ===  ========================================================

Every pipeline register sits behind an ``acq_clock_gate`` whose enable is
``~hold`` (ANDed with a local enable where useful) and whose test enable is
``scan_en``. When ``hold`` is 1 the unit is frozen, and a unit never relies on
time passing while it is held. A request to a neighbouring unit is made by a
register, so it is taken exactly once.

Memory wrappers
~~~~~~~~~~~~~~~

``acq_sram_256x128`` and ``acq_sram_256x64`` have the ports ``clk``, ``hold``,
``ce``, ``we``, ``addr[7:0]``, ``wdata`` and ``rdata``. An access takes place
at an edge where ``ce`` is 1 and ``hold`` was 0 in the cycle before (the
macro's ``ce_in`` is ``ce & ~hold``). A read returns its word on ``rdata`` in
the next cycle and keeps it there, through any hold, until the next access;
the wrapper registers the macro output after the first cycle for this,
because the macro's model gives X after a cycle with ``ce_in`` low. A write
replaces the whole word. The macro instance inside each wrapper is named
``u_macro``. Both wrappers also take ``scan_en`` for the clock gate of their
capture register.

Sample port ``acq_sample_port``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports ``smp_valid``, ``smp_ready``, ``smp_data`` and the raw ``rst_n`` (for
the output gate), with ``pass_groups[16:0]`` (E x G, valid with
``pass_start``). It counts the groups still owed and drives
``samples_owed`` (a register, 1 from the cycle after ``pass_start`` until the
last group is accepted). ``smp_ready`` is a flop ANDed with ``rst_n``. The
flop is 1 while groups are owed, ``stall_port`` is 0 and the last group has
not been accepted, so it falls in the cycle after the last transfer and in
the cycle after ``stall_port`` rises. The port register (valid bit and data)
loads ``smp_valid & smp_ready`` and ``smp_data`` through its clock gate. It
drives ``group_valid`` and ``group_data[31:0]``. ``smp_ready`` first rises in
the cycle after ``code_ready``, which the code generator raises once its
delay line is primed (13 cycles after ``pass_start``), so the first group
never waits for the code.

Stall ``acq_stall``
~~~~~~~~~~~~~~~~~~~

=================  ===  ===================================================
signal             dir  meaning
=================  ===  ===================================================
``smp_valid``      in   port
``samples_owed``   in   from the sample port
``res_ready``      in   port
``stall_port``     out  ``smp_stall_port | res_stall_port``, the two port
                        registers (``~smp_valid & samples_owed`` at the
                        west edge, ``~res_ready`` at the east edge)
``hold[7:0]``      out  ``stall_q[7:0]``, eight registered copies of
                        ``stall_port``, kept by name through synthesis
=================  ===  ===================================================

All ten stall registers are reset to 0 and are clocked by ``clk`` directly.
The copies serve these regions:

====  ======================================================
copy  region
====  ======================================================
0     sample port and carrier NCO
1     code generator and correlators 0 to 15
2     correlators 16 to 31 and the front end's counters
3     corner turn and FFT
4     epoch store
5     combiner and lanes 0 to L/2-1
6     lanes L/2 to L-1
7     detector, and the start that the result port and the
      sequencer take at an unheld edge
====  ======================================================

The result port's output register and handshake run on the free clock, so
copy 7 holds no register of the result port. It only makes the port take a
start at an edge that is not held.

Front end (``acq_carrier_nco``, ``acq_code_gen``, ``acq_front_end``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO and the code generator both advance on ``group_valid`` and deliver
the wiped group and the 35 code taps of that group to ``acq_front_end`` with
the same latency. ``acq_front_end`` holds the 32 ``acq_correlator``
instances and the segment and epoch counters, and dumps each segment:

=====================  ===  ===============================================
signal                 dir  meaning
=====================  ===  ===============================================
``dump_valid``         out  one-cycle pulse: a segment's 32 sums are final
``dump_epoch[3:0]``    out  epoch of the dump
``dump_segment[3:0]``  out  segment of the dump
``dump_last``          out  1 on the last segment of the last epoch
``dump_i[511:0]``      out  code bin k's I sum in bits 16k+15..16k
``dump_q[511:0]``      out  likewise Q
=====================  ===  ===============================================

The NCO keeps its 32-bit phase in three parts (bits 10 to 0, 21 to 11 and
31 to 22), each with the carry that the part below registered at its last
advance, so that no add is longer than 12 bits. The low part runs two groups
ahead of the high part and the middle part one group ahead, and the sample
phases plus one, two and three steps are split and carried the same way. A
start loads all three parts, and the low and middle parts are then advanced
on the next two edges (``prime_low_q``, ``prime_middle_q``) to get ahead. The
NCO is therefore ready three edges after the start, well before
``code_ready`` lets the first group in, about 14 edges after it. No group
takes a cycle more than in 1.2, so the code taps keep their alignment.

The dump values stay still until the next ``dump_valid``, at least 32
cycles later. The code generator owns the code memory (``u_code_mem``) and
serves two more ports: ``code_wr_req``, ``code_wr_addr[7:0]`` and
``code_wr_data[63:0]`` (a one-cycle write pulse, only while no pass runs),
and the secondary read port ``sec_rd_req`` and ``sec_rd_addr[7:0]``, whose
word appears on ``sec_rd_data[63:0]`` with the wrapper's timing (only
during the combine phase).

Corner turn, FFT and epoch store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``acq_corner_turn`` takes the dumps into ``u_corner_turn_mem`` (half
``dump_epoch mod 2``, address half x 128 + segment x 8 + k div 4) and reads
each finished epoch back in the order word group q = 0 to 7, segment 0 to 15,
four code bins a word. It hands the points to ``acq_fft`` one a cycle, the
four code bins of a word one after another. Reads go first while one of the
corner turn's two word registers is free, and the eight writes of a dump
still finish within about 11 cycles, well inside the 32 cycles between dumps
at N = 1,024. ``acq_fft`` is one delay-feedback pipeline with the four code
bins interleaved, so it does a quarter of the arithmetic of four lockstep
pipelines and exactly fills the minimum epoch of 512 cycles. In the two
stages with a twiddle (spans 16 and 8), the twiddle's sums are registered
before rounding inside the stage's feedback loop, in place of one slot of
its delay line, so each loop still takes 32 or 16 steps and the stage
offsets and the output index are unchanged. Their products and the
butterfly adds are built from 6-bit segments formed for either carry in.
The odd slots of each delay line hold the complement of the value, so
that each flop's inverted output drives the next slot without an inverter,
and the tail is taken back to true form where the depth is even. It writes
through a 4 x 4 transpose into ``acq_epoch_store``, which holds
``u_epoch_bank[0]`` to ``u_epoch_bank[7]`` with one write register for each
bank pair in the pair's channel. ``store_done`` (a level, cleared by
``pass_start``) rises when all E epochs are written. Inputs
``cfg_epochs[4:0]`` and ``cfg_fft_shift[3:0]``.

The combiner reads the store through ``st_rd_req``, ``st_rd_epoch[3:0]`` and
``st_rd_word[6:0]``. The word appears on ``st_rd_data[95:0]`` exactly two
cycles later (not counting held cycles) and stays until the next request's
word replaces it.

Combiner, detector and result port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``acq_combiner`` starts on ``combine_start`` (a pulse after ``store_done``).
It loads each round's secondary window through the secondary read port,
reads the store word by word with the epoch inner, and broadcasts each word
to its ``LANES`` ``acq_lane`` instances. Each lane's accumulate is one
cycle: the lower 12 bits of the sum come from one add, and the upper four
bits and the clip test are formed beside it for either carry, since the
operand's upper bits are its sign. On the first epoch of a coherent sum
the accumulator enters the add as zero, so the first word passes through
the same negate and add as the rest, and the final select takes the
clipped limit or the sum. It counts the cycles of the combine
phase in ``combine_cycles[31:0]``, from the first store read to the end of
the last word's W-cycle slot, so the count is 128 x W x R without stalls
even when E < W (held cycles are not counted). ``acq_detector`` takes D cells a cycle and keeps
the best four. ``acq_result_port`` sends the four reports, drives
``res_valid`` (flop ANDed with ``rst_n``) and ``res_data``, and pulses
``reports_done`` when the fourth is taken. Inputs ``cfg_secondary_length``,
``cfg_secondary_base``, ``cfg_epochs``, ``cfg_threshold``, ``cfg_pass_tag``
and ``pass_number[15:0]``.

Control (``acq_sequencer``, ``acq_apb_regs``, ``acq_cdc_handshake``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer checks a start request against the ranges above and against
BUSY, copies the configuration, pulses ``pass_start``, drives
``pass_groups``, waits for ``store_done``, pulses ``combine_start`` and waits
for ``reports_done``, then returns the done event. ``acq_apb_regs`` holds the
register file in the ``pclk`` domain, and ``acq_cdc_handshake`` carries each
request across with its acknowledge. The command crossing also returns an
outcome bit (parameter ``OUTCOME``) and, after a core reset, refuses
requests until the register file has seen that reset (parameter
``HOLD_AFTER_RESET``, input ``src_dst_down``, output ``src_open``). The
done crossing holds its request through a core reset until it is answered
(parameter ``HOLD_REQUEST``).
