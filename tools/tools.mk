GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# SYNTHESIS
# $(1) netlist, $(2) stages folder, $(3) SDC, $(4) sources
synthesize = $(GATESYN) tools/synth.tcl $(TOP) $(1) $(2) $(3) $(4)

# $(1) netlist, $(2) stages folder, $(3) SDC, $(4) sources, $(5) the unit modules to keep whole
count_units = SYNTH_KEEP_UNITS="$(5)" $(GATESYN) tools/synth.tcl $(TOP) $(1) $(2) $(3) $(4)

# LAYOUT
# $(1) stage script; the build folder and the SDC come through the environment.
layout_stage = $(LAYPNR) -exit $(1)

# EQUIVALENCE
# $(1) reference, $(2) sources; scan_out is left off because the RTL ties it low.
equivalence_reference = $(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1) $(2)
# run in the working folder, which holds job.yaml and has its inputs one folder below
equivalence_check = $(EQCHECK) --config job.yaml
equivalence_job = tools/eqcheck.yaml
# two netlists, register by register, both as gate netlists of the kit's cells
equivalence_netlists_job = tools/eqcheck_netlists.yaml
# a synthesized netlist against a layout's netlist of it, whose registers may be copied, merged or spare
equivalence_replace_job = tools/eqcheck_replace.yaml

# SIMULATION
# $(1) file list, $(2) bench top, $(3) plusargs. The kit's models are run without their specify blocks, whose hold
# checks fire at every edge of a simulation without delays.
simulate = $(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 2 $(3)
# Lines of a simulation log from $error, $fatal or a failed assertion, as an extended grep pattern. An $error does not
# stop the run, so its log can still end in the bench's pass line.
simulate_errors := ^(ERROR|FATAL):

# OWN CHECKS
# $(1) file list, $(2) bench top. The SRAM models are taken in their functional form, and a netlist that sets no
# timescale of its own runs in ns like the kit's cells.
check_simulate = $(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify -DFUNCTIONAL --timescale 1ns/10ps --threads 2
# $(1) timing script, which takes the layout, SDC, corner and report paths from the environment
check_timing = $(LAYPNR) -exit $(1)
