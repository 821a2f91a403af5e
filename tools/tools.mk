# Tools of the Bhola-ACQ flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Threads, pinned for a shared machine
SYNTH_THREADS := 4
PNR_THREADS := 8
EQUIV_THREADS := 4

# Synthesis reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC and SYNTH_OUT from the environment
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Place and route runs one stage script and exits, failing on a Tcl error
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS)

# Equivalence of a placed netlist with the RTL, scan held off
EQUIV_RUN = python3 tools/equivalence.py --synthesis $(SYNTH_TOOL) --checker $(EQUIV_TOOL) --threads $(EQUIV_THREADS)

# Four-state simulation of the reset check, on the RTL or on a netlist with cell timing off
XCHECK_RUN = $(SIM_TOOL) sim --threads 4 --top bhola_acq_reset_xcheck
XCHECK_NETLIST_RUN = $(SIM_TOOL) sim --threads 4 --top bhola_acq_reset_xcheck -nospecify

# Four-state scan shift of the placed netlist, cell timing off
SCAN_RUN = $(SIM_TOOL) sim --threads 4 --top bhola_acq_scan_tb -nospecify

# Flat elaboration of the RTL with its names kept, from which the stall check finds its regions
STALL_ELAB_RUN = $(SYNTH_TOOL) elab --top bhola_acq --names $(addprefix --lib ,$(STALL_LIBS)) -o

# Bench with the stall checker bound in, on the RTL or on a netlist with cell timing off
STALL_RUN = $(SIM_TOOL) sim --threads 4 --top bhola_acq_tb
STALL_NETLIST_RUN = $(SIM_TOOL) sim --threads 4 --top bhola_acq_tb -nospecify

# Unit check of the FFT twiddle stage, on the RTL or on a mutated copy
FFT_TWIDDLE_RUN = $(SIM_TOOL) sim --threads 4 --top acq_fft_twiddle_check

# Reports on one layout database, four threads
REPORT_RUN = $(PNR_TOOL) -exit -no_splash -threads 4

# Options of the layout tool beyond OpenROAD's, which the flow's stages take from here
export PNR_HOOKS := tools/pnr_hooks.tcl

# Options of the layout tool for the metal-only change stage
export PNR_METAL_HOOKS := tools/metal_hooks.tcl
