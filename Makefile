TOP := gudgeon
SRAMS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EXTRA_RTL ?=
# SIGNOFF_ARGS goes to both sign-off runs, as --record after a change that moves the main figures.
SIGNOFF_ARGS ?=
SIGNOFF := env -u CLK_PERIOD_NS signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)

BUILD := build
FLOW_BUILD := $(abspath $(BUILD))/flow
FLOW_SDC := constraints/func.sdc
RUNTIME := $(FLOW_BUILD)/runtime.txt
TIMED := scripts/timed.sh $(RUNTIME)
# The sign-off runs and the kit's deck also record the peak memory of their whole process tree, from which the release
# run's concurrency is planned (record "Release 1.5").
MEMORY_RECORD := $(BUILD)/memory.txt
MEMORY = python3 scripts/peak_memory.py $(abspath $(MEMORY_RECORD)) $(1) --

# The layout is built for the faster grade's 7.5 ns and signed off at both periods. The constraints take the period
# from CLK_PERIOD_NS and default to the specification's 8.5 ns; the flow's recipes set it, the own checks take it
# from make's command line (CLK_PERIOD_NS=7.5), and the sign-off runs never inherit it.
FLOW_PERIOD_NS := 7.5
FLOW_ENV := CLK_PERIOD_NS=$(FLOW_PERIOD_NS)
# Synthesis aims 1 ns under the period. Given the period itself it spends every stage's spare time on area, and the
# grade's datapath stages then came out of placement under the 0.77 ns rule and missed at the clock tree stage
# (record "133 MHz grade: layout runs").
SYNTH_PERIOD_NS ?= 6.5
export FLOW_BUILD FLOW_SDC

include tools/tools.mk

.PHONY: drc-full clock-tree-table eco-frozen-except power-sources synth cell-counts gather-parts wire-capacitance floorplan place cts global-route route eco fill gds picture equivalence bench-own early check-floorplan check-floorplan-selftest signoff-design signoff signoff-quick ci clean-flow
.DELETE_ON_ERROR:

$(BUILD):
	mkdir -p $(BUILD)

# SYNTHESIS
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
# The synthesis and flow periods, written only when they change, so that a change of either rebuilds the netlist.
SYNTH_TARGET := $(FLOW_BUILD)/synth/target.txt
.PHONY: FORCE
FORCE:
$(SYNTH_TARGET): FORCE
	mkdir -p $(dir $@)
	echo "synthesis $(SYNTH_PERIOD_NS) ns, flow $(FLOW_PERIOD_NS) ns" | cmp -s - $@ || echo "synthesis $(SYNTH_PERIOD_NS) ns, flow $(FLOW_PERIOD_NS) ns" > $@
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL) $(EXTRA_RTL) $(FLOW_SDC) tools/synth.tcl $(SYNTH_TARGET) | $(BUILD)
	mkdir -p $(dir $@)
	rm -rf $(FLOW_BUILD)/synth/stages
	CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(TIMED) synth $(call synthesize,$@,$(FLOW_BUILD)/synth/stages,$(FLOW_SDC),$(RTL) $(EXTRA_RTL)) > $(FLOW_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }

# Cells by unit, from a separate synthesis that keeps the five units whole
UNIT_MODULES := intake ramp_filter gather ring_node register_file
cell-counts: | $(BUILD)
	mkdir -p $(FLOW_BUILD)/counts
	rm -rf $(FLOW_BUILD)/counts/stages
	CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(call count_units,$(FLOW_BUILD)/counts/$(TOP).v,$(FLOW_BUILD)/counts/stages,$(FLOW_SDC),$(RTL) $(EXTRA_RTL),$(UNIT_MODULES)) \
		> $(FLOW_BUILD)/counts/counts.log 2>&1 || { tail -20 $(FLOW_BUILD)/counts/counts.log; exit 1; }
	grep -E "^=== |cells$$" $(FLOW_BUILD)/counts/$(TOP).cells.rpt

# Cells of the gather by part, from a synthesis that keeps the gather's own modules whole as well
GATHER_MODULES := gather gather_band_fill gather_enumerator gather_enum_plane gather_divider gather_enum_line \
	gather_enum_base gather_enum_column gather_enum_zbound gather_pipe gather_recip gather_interp gather_fifo \
	gather_voxel gather_pipe_delay
gather-parts: | $(BUILD)
	mkdir -p $(FLOW_BUILD)/parts
	rm -rf $(FLOW_BUILD)/parts/stages
	CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(call count_units,$(FLOW_BUILD)/parts/$(TOP).v,$(FLOW_BUILD)/parts/stages,$(FLOW_SDC),$(RTL) $(EXTRA_RTL),$(UNIT_MODULES) $(GATHER_MODULES)) \
		> $(FLOW_BUILD)/parts/parts.log 2>&1 || { tail -20 $(FLOW_BUILD)/parts/parts.log; exit 1; }
	python3 scripts/gather_parts.py $(FLOW_BUILD)/parts/$(TOP).v --lib $(word 1,$(SLOW_LIBS)) | tee $(FLOW_BUILD)/parts/parts.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/wire_capacitance.tcl $(FLOW_SDC)
define stage_rule
$(FLOW_BUILD)/$(1)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON)
	mkdir -p $(FLOW_BUILD)/$(1)
	$(FLOW_ENV) $(TIMED) $(1) $(call layout_stage,flow/$(2).tcl) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
endef
$(eval $(call stage_rule,floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage_rule,scan_swap,scan_swap,$(FLOW_BUILD)/floorplan/floorplan.odb))
$(eval $(call stage_rule,pdn,pdn,$(FLOW_BUILD)/scan_swap/scan_swap.odb))
$(eval $(call stage_rule,global_place,global_place,$(FLOW_BUILD)/pdn/pdn.odb))
$(eval $(call stage_rule,spares,spares,$(FLOW_BUILD)/global_place/global_place.odb))
$(eval $(call stage_rule,scan_stitch,scan_stitch,$(FLOW_BUILD)/spares/spares.odb))
$(eval $(call stage_rule,placed,detail_place,$(FLOW_BUILD)/scan_stitch/scan_stitch.odb flow/reset_tree.tcl))

PLACED_DEF := $(FLOW_BUILD)/placed/placed.def

# The estimates' wire capacitance is fitted to sign-off's typical extraction of a final layout. It is made again by
# hand, from the DEF that a sign-off run read, when the layout or the kit's rules change much.
WIRE_SPEF ?= $(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef
wire-capacitance:
	python3 scripts/fit_wire_capacitance.py --def $(FINAL)/$(TOP).def --spef $(WIRE_SPEF) --out flow/wire_capacitance.tcl
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
place: $(FLOW_BUILD)/placed/placed.odb
	@head -4 $(FLOW_BUILD)/placed/timing.rpt

# CLOCK TREE AND ROUTING
ROUTE_COMMON := flow/timing.tcl scripts/scale_spef.py
$(eval $(call stage_rule,cts,cts,$(FLOW_BUILD)/placed/placed.odb $(ROUTE_COMMON) tools/clock_tree.tcl))
$(eval $(call stage_rule,global_route,route_global,$(FLOW_BUILD)/cts/cts.odb $(ROUTE_COMMON)))
$(eval $(call stage_rule,route,route_detail,$(FLOW_BUILD)/global_route/global_route.odb $(ROUTE_COMMON)))
$(eval $(call stage_rule,eco,eco,$(FLOW_BUILD)/route/route.odb $(ROUTE_COMMON) flow/fill_rules.json))
$(eval $(call stage_rule,fill,fill,$(FLOW_BUILD)/eco/eco.odb flow/fill_rules.json))

# The final views come from the metal fill after the ECO stage.
FINAL_FROM ?= fill
export FINAL_FROM
FINAL := $(FLOW_BUILD)/final
$(eval $(call stage_rule,final,finish,$(FLOW_BUILD)/$(FINAL_FROM)/$(FINAL_FROM).odb $(ROUTE_COMMON)))

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
# The merged GDS takes Activ filler in the space that no cell or macro covers, which brings the block to the kit's
# global Activ density.
GDS_MERGED := $(FINAL)/$(TOP)_merged.gds
$(FINAL)/$(TOP).gds: $(FINAL)/final.odb flow/merge_gds.py flow/activ_fill.py
	$(TIMED) gds klayout -zz -r flow/merge_gds.py -rd design=$(FINAL)/$(TOP).def -rd out=$(GDS_MERGED) \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(FINAL)/gds.log 2>&1 \
		|| { tail -20 $(FINAL)/gds.log; exit 1; }
	$(TIMED) activ_fill klayout -zz -r flow/activ_fill.py -rd source=$(GDS_MERGED) -rd out=$@ > $(FINAL)/activ_fill.log 2>&1 \
		|| { tail -20 $(FINAL)/activ_fill.log; exit 1; }

# LAYOUT PICTURE
PICTURE_LAYOUT ?= $(FINAL)
picture: $(PICTURE_LAYOUT)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_LAYOUT)/$(TOP).def PICTURE_PNG=runs/layout.png \
		openroad -no_splash -exit flow/picture.tcl > $(PICTURE_LAYOUT)/picture.log 2>&1 || { tail -20 $(PICTURE_LAYOUT)/picture.log; exit 1; }

cts: $(FLOW_BUILD)/cts/cts.odb
	@head -3 $(FLOW_BUILD)/cts/timing.rpt
global-route: $(FLOW_BUILD)/global_route/global_route.odb
	@head -3 $(FLOW_BUILD)/global_route/timing.rpt
route: $(FLOW_BUILD)/route/route.odb
	@head -3 $(FLOW_BUILD)/route/timing.rpt
eco: $(FLOW_BUILD)/eco/eco.odb
	@head -3 $(FLOW_BUILD)/eco/timing.rpt
fill: $(FLOW_BUILD)/fill/fill.odb

gds: $(FINAL)/$(TOP).gds
	@head -3 $(FINAL)/timing.rpt

# ECO ON THE BASE
# A later functional change is made as an ECO on this base's routed database before metal fill, as ECO 1 was on
# release 1.1's (the record "ECO 1 layout"). ECO_NAME names the ECO and its build folder; ECO_RTL lists its patched
# RTL files, ECO_CHANGED the registers whose logic changed (new registers are found alone), and ECO_START the start
# database. The ECO stage writes the routed database of the ECO's own build, and the released repair, fill and final
# stages run on it; its sign-off configuration names that build's files.
ECO_NAME ?= eco
ECO_FLOW := $(abspath $(BUILD))/$(ECO_NAME)/flow
ECO_RTL ?=
ECO_CHANGED ?=
ECO_START ?= $(FLOW_BUILD)/eco/eco.odb
ECO_CHAINS ?= $(FLOW_BUILD)/scan_stitch/chains.txt
ECO_NETLIST := $(ECO_FLOW)/synth/$(TOP).v
ECO_ENV := $(FLOW_ENV) FLOW_BUILD=$(ECO_FLOW)
.PHONY: eco-synth eco-patch eco-gds
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_RTL) $(FLOW_SDC) tools/synth.tcl
	test -n "$(ECO_RTL)" && test -n "$(ECO_CHANGED)"
	mkdir -p $(dir $@)
	rm -rf $(ECO_FLOW)/synth/stages
	$(FLOW_ENV) $(TIMED) $(ECO_NAME)_synth $(call synthesize,$@,$(ECO_FLOW)/synth/stages,$(FLOW_SDC),$(ECO_RTL)) \
		> $(ECO_FLOW)/synth/synth.log 2>&1 || { tail -20 $(ECO_FLOW)/synth/synth.log; exit 1; }
$(ECO_FLOW)/route/route.odb: flow/eco_patch.tcl scripts/eco_patch.py $(ECO_CHANGED) $(ECO_NETLIST) $(ECO_START) \
		$(FLOW_COMMON) $(ROUTE_COMMON)
	mkdir -p $(ECO_FLOW)/route
	$(ECO_ENV) ECO_NAME=$(ECO_NAME) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) ECO_CHANGED=$(ECO_CHANGED) ECO_CHAINS=$(ECO_CHAINS) \
		$(TIMED) $(ECO_NAME)_patch $(call layout_stage,flow/eco_patch.tcl) > $(ECO_FLOW)/route/route.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/route/route.log; exit 1; }
eco-patch: $(ECO_FLOW)/route/route.odb
	@head -3 $(ECO_FLOW)/route/timing.rpt

# $(1) stage, $(2) script, $(3) inputs
define eco_stage_rule
$(ECO_FLOW)/$(1)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON) $(ROUTE_COMMON)
	mkdir -p $(ECO_FLOW)/$(1)
	$(ECO_ENV) $(TIMED) $(ECO_NAME)_$(1) $(call layout_stage,flow/$(2).tcl) > $(ECO_FLOW)/$(1)/$(1).log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/$(1)/$(1).log; exit 1; }
endef
$(eval $(call eco_stage_rule,eco,eco_repair,$(ECO_FLOW)/route/route.odb))
$(eval $(call eco_stage_rule,fill,fill,$(ECO_FLOW)/eco/eco.odb flow/fill_rules.json))
$(eval $(call eco_stage_rule,final,finish,$(ECO_FLOW)/fill/fill.odb))

ECO_FINAL := $(ECO_FLOW)/final
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/final.odb flow/merge_gds.py flow/activ_fill.py
	$(TIMED) $(ECO_NAME)_gds klayout -zz -r flow/merge_gds.py -rd design=$(ECO_FINAL)/$(TOP).def -rd out=$(ECO_FINAL)/$(TOP)_merged.gds \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(ECO_FINAL)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FINAL)/gds.log; exit 1; }
	$(TIMED) $(ECO_NAME)_activ_fill klayout -zz -r flow/activ_fill.py -rd source=$(ECO_FINAL)/$(TOP)_merged.gds -rd out=$@ \
		> $(ECO_FINAL)/activ_fill.log 2>&1 || { tail -20 $(ECO_FINAL)/activ_fill.log; exit 1; }
eco-gds: $(ECO_FINAL)/$(TOP).gds
	@head -3 $(ECO_FINAL)/timing.rpt
# The [frozen] table's exceptions of the ECO's configuration are the cells that the ECO stage removed.
eco-frozen-except: $(ECO_FLOW)/route/route.odb
	python3 scripts/eco_frozen_except.py --removed $(ECO_FLOW)/route/removed.txt --config signoff/$(TOP)_$(ECO_NAME).toml

# NETS OF A METAL-ONLY ECO
# The ECO's final DEF against its base's: the same components, pins and supply nets, and only the nets that the ECO's
# plan lists (ECO_NETS) with other pins or wiring. A list short of one of them must fail.
ECO_NETS ?=
ECO_BASE_DEF ?= $(FINAL)/$(TOP).def
.PHONY: check-eco-nets
check-eco-nets: | $(BUILD)
	test -n "$(ECO_NETS)" || { echo "ECO_NETS must name the ECO's list of nets"; exit 1; }
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/eco_nets.py $(ECO_BASE_DEF) $(CHECK_DEF) --touched $(ECO_NETS) > $(CHECKS_BUILD)/eco_nets.log 2>&1 \
		|| { cat $(CHECKS_BUILD)/eco_nets.log; exit 1; }
	cat $(CHECKS_BUILD)/eco_nets.log
	head -n -1 $(ECO_NETS) > $(CHECKS_BUILD)/eco_nets_short.txt
	python3 scripts/eco_nets.py $(ECO_BASE_DEF) $(CHECK_DEF) --touched $(CHECKS_BUILD)/eco_nets_short.txt \
		> $(CHECKS_BUILD)/eco_nets_selftest.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  nets: .* not touched by the ECO: $$(tail -1 $(ECO_NETS))" $(CHECKS_BUILD)/eco_nets_selftest.log

# GDS LAYERS OF A METAL-ONLY ECO
# The ECO's GDS against its base's: every layer below Metal1 and from TopVia1 up identical, every cell of the top in
# its place with its master. The table of layers, with the shapes of the changed ones, is written beside the log.
GDS_BASE ?=
GDS_ECO ?=
GDS_CHECKS := $(abspath $(BUILD))/gds_layers
.PHONY: check-gds-layers check-gds-layers-selftest
check-gds-layers:
	test -n "$(GDS_BASE)" && test -n "$(GDS_ECO)" || { echo "GDS_BASE and GDS_ECO must name the base's and the ECO's GDS"; exit 1; }
	mkdir -p $(GDS_CHECKS)
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_ECO) --out $(GDS_CHECKS)/layers.txt > $(GDS_CHECKS)/layers.log 2>&1 \
		|| { cat $(GDS_CHECKS)/layers.log; exit 1; }
	cat $(GDS_CHECKS)/layers.txt

# Copies of the base, each with one fault: a truncated file, a cell moved by one site, a shape on TopMetal1 must
# fail; one more Metal2 shape must pass as a change of Metal2 alone. Each copy is deleted once it is checked.
GDS_SELFTEST := $(GDS_CHECKS)/selftest
check-gds-layers-selftest:
	test -n "$(GDS_BASE)" || { echo "GDS_BASE must name the base's GDS"; exit 1; }
	mkdir -p $(GDS_SELFTEST)
	head -c 1000000 $(GDS_BASE) > $(GDS_SELFTEST)/truncated.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_SELFTEST)/truncated.gds > $(GDS_SELFTEST)/truncated.log 2>&1; test $$? -eq 1
	rm -f $(GDS_SELFTEST)/truncated.gds
	grep -q "^FAIL  ECO GDS .*truncated.gds read: " $(GDS_SELFTEST)/truncated.log
	$(PYTHON_EXE) scripts/gds_bad_copy.py $(GDS_BASE) $(GDS_SELFTEST)/moved.gds --move spare_regs_buf_0
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_SELFTEST)/moved.gds > $(GDS_SELFTEST)/moved.log 2>&1; test $$? -eq 1
	rm -f $(GDS_SELFTEST)/moved.gds
	grep -q "^FAIL  instance spare_regs_buf_0 (sg13g2_buf_4) moved by (0.480, 0.000) um .*; base layers that differ: Activ.drawing, Cont.drawing, GatPoly.drawing, NWell.drawing, pSD.drawing" \
		$(GDS_SELFTEST)/moved.log
	grep -q "^FAIL  base layer Activ.drawing (1/0) differs" $(GDS_SELFTEST)/moved.log
	$(PYTHON_EXE) scripts/gds_bad_copy.py $(GDS_BASE) $(GDS_SELFTEST)/top_metal.gds --add 126/0
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_SELFTEST)/top_metal.gds > $(GDS_SELFTEST)/top_metal.log 2>&1; test $$? -eq 1
	rm -f $(GDS_SELFTEST)/top_metal.gds
	grep -q "^FAIL  base layer TopMetal1.drawing (126/0) differs: changed (-0 +1)" $(GDS_SELFTEST)/top_metal.log
	$(PYTHON_EXE) scripts/gds_bad_copy.py $(GDS_BASE) $(GDS_SELFTEST)/metal2.gds --add 10/0
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_SELFTEST)/metal2.gds > $(GDS_SELFTEST)/metal2.log 2>&1; status=$$?; \
		rm -f $(GDS_SELFTEST)/metal2.gds; test $$status -eq 0 || { cat $(GDS_SELFTEST)/metal2.log; exit 1; }
	grep -q "^Metal2.drawing .* metal .* changed (-0 +1) " $(GDS_SELFTEST)/metal2.log
	grep -q "^[0-9]* layers, 1 changed (Metal2.drawing), 0 failures" $(GDS_SELFTEST)/metal2.log
	@echo "the comparison refuses the truncated file, the moved cell and the TopMetal1 shape, and passes the Metal2 shape"

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the build folder's real path with its inputs one folder below.
EQ_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(FLOW_BUILD)/placed/placed.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	python3 scripts/drop_port.py $(FLOW_BUILD)/placed/placed.v scan_out $(EQ_DIR)/in/net.v
	cp -r $(FLOW_BUILD)/synth/stages $(EQ_DIR)/in/stages
	$(call equivalence_reference,$(EQ_DIR)/in/ref.v,$(RTL) $(EXTRA_RTL)) > $(EQ_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	sed "s|LIBS|[$(shell echo $(SLOW_LIBS) | sed "s/ /', '/g; s/^/'/; s/$$/'/")]|" $(equivalence_job) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(abspath scripts/timed.sh) $(RUNTIME) equivalence $(equivalence_check) > run.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/run.log; exit 1; }
	tail -3 $(EQ_DIR)/run.log

# REGISTERS OF AN ECO
# An ECO's final netlist against its base's, register by register. ECO_REGISTERS names the registers whose logic the
# ECO changes (a regular expression) and ECO_REGISTER_COUNT how many there are. The two netlists must differ at
# exactly those registers' data inputs, and be equal once those inputs are cut from their logic in both.
ECO_REGISTERS ?=
ECO_REGISTER_COUNT ?=
ECO_BASE_NETLIST ?= $(FINAL)/$(TOP).v
ECO_FINAL_NETLIST ?= $(ECO_FINAL)/$(TOP).v
ECO_REG_DIR = $(realpath $(BUILD))/eco_registers
equivalence_job_of = sed "s|LIBS|[$(shell echo $(SLOW_LIBS) | sed "s/ /', '/g; s/^/'/; s/$$/'/")]|" $(1)
.PHONY: eco-registers
eco-registers: | $(BUILD)
	test -n '$(ECO_REGISTERS)' && test -n "$(ECO_REGISTER_COUNT)" \
		|| { echo "ECO_REGISTERS and ECO_REGISTER_COUNT must name the ECO's changed registers"; exit 1; }
	rm -rf $(ECO_REG_DIR) && mkdir -p $(ECO_REG_DIR)/whole/in $(ECO_REG_DIR)/cut/in
	python3 scripts/drop_port.py $(ECO_BASE_NETLIST) scan_out $(ECO_REG_DIR)/whole/in/base.v
	python3 scripts/drop_port.py $(ECO_FINAL_NETLIST) scan_out $(ECO_REG_DIR)/whole/in/net.v
	for design in base net; do python3 scripts/cut_registers.py $(ECO_REG_DIR)/whole/in/$$design.v --registers '$(ECO_REGISTERS)' \
		--count $(ECO_REGISTER_COUNT) --out $(ECO_REG_DIR)/cut/in/$$design.v || exit 1; done
	$(call equivalence_job_of,$(equivalence_netlists_job)) > $(ECO_REG_DIR)/whole/job.yaml
	$(call equivalence_job_of,$(equivalence_netlists_job)) > $(ECO_REG_DIR)/cut/job.yaml
	cd $(ECO_REG_DIR)/whole && { $(equivalence_check) > run.log 2>&1; test $$? -eq 1; } || { tail -20 run.log; exit 1; }
	python3 scripts/eco_differences.py $(ECO_REG_DIR)/whole/report.json --registers '$(ECO_REGISTERS)' --count $(ECO_REGISTER_COUNT)
	cd $(ECO_REG_DIR)/cut && $(abspath scripts/timed.sh) $(RUNTIME) eco_registers $(equivalence_check) > run.log 2>&1 \
		|| { tail -20 run.log; exit 1; }
	tail -1 $(ECO_REG_DIR)/cut/run.log

# An ECO's final netlist against the synthesis of its RTL, whose registers the layout's netlist may copy, merge or
# leave spare
ECO_SYNTH_NETLIST ?= $(ECO_NETLIST)
ECO_EQ_DIR = $(realpath $(BUILD))/eco_equivalence
.PHONY: eco-equivalence
eco-equivalence: | $(BUILD)
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	python3 scripts/drop_port.py $(ECO_SYNTH_NETLIST) scan_out $(ECO_EQ_DIR)/in/base.v
	python3 scripts/drop_port.py $(ECO_FINAL_NETLIST) scan_out $(ECO_EQ_DIR)/in/net.v
	$(call equivalence_job_of,$(equivalence_replace_job)) > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(abspath scripts/timed.sh) $(RUNTIME) eco_equivalence $(equivalence_check) > run.log 2>&1 \
		|| { tail -20 run.log; exit 1; }
	tail -1 $(ECO_EQ_DIR)/run.log

# OWN BENCH RUN
# The workload run of the bench on the RTL with the kit's SRAM and cell models
KIT_MODELS := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
bench-own: | $(BUILD)
	mkdir -p $(BUILD)/bench
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["+incdir+" + i for i in d["bench"]["inc"]] + d["bench"]["files"]))' > $(BUILD)/bench/files.f
	for file in $(EXTRA_RTL) $(KIT_MODELS); do echo $$file; done >> $(BUILD)/bench/files.f
	$(TIMED) bench-own $(call simulate,$(BUILD)/bench/files.f,$(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])'),+test=workload) \
		> $(BUILD)/bench/workload.log 2>&1 || { tail -20 $(BUILD)/bench/workload.log; exit 1; }
	tail -2 $(BUILD)/bench/workload.log

# POWER PROBE
# The workload run of the bench on the RTL with tb/power_probe.sv bound in, which counts the SRAM accesses that the
# function needs against those made, and the filter lanes' zero operands (make power-table POWER_PROBE=...).
.PHONY: power-probe
power-probe: | $(BUILD)
	mkdir -p $(POWER_BUILD)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["+incdir+" + i for i in d["bench"]["inc"]] + d["bench"]["files"]))' > $(POWER_BUILD)/files.f
	for file in tb/power_probe.sv $(KIT_MODELS); do echo $$file; done >> $(POWER_BUILD)/files.f
	$(call simulate,$(POWER_BUILD)/files.f,$(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])'),$(shell python3 -c 'import json; print(next(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=workload ")))')) \
		> $(POWER_BUILD)/probe.log 2>&1 || { tail -20 $(POWER_BUILD)/probe.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_BUILD)/probe.log && ! grep -Eq '$(simulate_errors)' $(POWER_BUILD)/probe.log
	grep "^POWER PROBE" $(POWER_BUILD)/probe.log

# SIGN-OFF
# One layout, built at the faster grade's 7.5 ns, is signed off twice: as gudgeon against the specification's limits
# at 8.5 ns, and as gudgeon_133 against the grade's at 7.5 ns. The grade's configuration reads a copy of design.json
# with the grade's period (scripts/grade_design.py), and its modes set CLK_PERIOD_NS for the constraints.
GRADE := 133
GRADE_DESIGN := $(BUILD)/grade_$(GRADE)/design.json
# GRADE_SIGNOFF_ARGS goes to the grade's run alone: the release run gives it --release there.
GRADE_SIGNOFF_ARGS ?=
GRADE_SIGNOFF := env -u CLK_PERIOD_NS signoff run signoff/$(TOP)_$(GRADE).toml $(SIGNOFF_ARGS) $(GRADE_SIGNOFF_ARGS)
.PHONY: grade-design
grade-design: | $(BUILD)
	python3 scripts/grade_design.py --period $(FLOW_PERIOD_NS) --out $(GRADE_DESIGN)

signoff-design: grade-design
	$(SIGNOFF) --only lock,design --out $(BUILD)/signoff_design
	$(GRADE_SIGNOFF) --only lock,design --out $(BUILD)/signoff_design_$(GRADE)

early: $(FLOW_BUILD)/placed/placed.odb grade-design
	$(TIMED) early $(GRADE_SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# The whole run rebuilds what changed, up to the GDS, then runs every check of the program and the project's own
# checks on the final netlist and layout, gudgeon first and then gudgeon_133 ('make -k -j2 signoff' runs the two side by
# side). SIGNOFF_CHECKS names the own checks'
# make targets, which run at 7.5 ns; PERIOD_CHECKS are those whose verdict depends on the period, which run at 8.5 ns
# as well. Each runs even when the program fails.
SIGNOFF_CHECKS ?= $(OWN_CHECKS)
PERIOD_CHECKS ?= check-clocks check-ports check-fill-timing
# The own clock check reads the parasitics that the sign-off run extracted.
SIGNOFF_PARASITICS := $(BUILD)/signoff/$(TOP)/parasitics
SIGNOFF_SPEF := slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef,typ=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef,fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
FINAL_CHECKS := CHECK_NETLIST=$(FINAL)/$(TOP).v CHECK_DEF=$(FINAL)/$(TOP).def CHECK_SPEF=$(SIGNOFF_SPEF)
.PHONY: signoff-base signoff-grade
signoff: signoff-base signoff-grade
signoff-base: $(FINAL)/$(TOP).gds
	status=0; $(TIMED) signoff $(call MEMORY,signoff) $(SIGNOFF) || status=$$?; \
	$(if $(strip $(PERIOD_CHECKS)),$(MAKE) $(PERIOD_CHECKS) $(FINAL_CHECKS) CHECKS_BUILD=$(abspath $(BUILD))/checks_8p5 \
		|| status=1;) exit $$status
signoff-grade: $(FINAL)/$(TOP).gds grade-design
	status=0; $(TIMED) signoff_$(GRADE) $(call MEMORY,signoff_$(GRADE)) $(GRADE_SIGNOFF) || status=$$?; \
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) $(SIGNOFF_CHECKS) $(FINAL_CHECKS) CLK_PERIOD_NS=$(FLOW_PERIOD_NS) || status=1;) \
	exit $$status

# The drop is judged with the supplies fed only where a chip's TopMetal2 straps would cross the block's TopMetal1
# straps: the kit's reference grid of 2.2 um straps at a 75.6 um pitch (the integration notes derive it). The feed
# points are committed, and made again only when the grid or the outline moves.
POWER_SOURCES := signoff/$(TOP).sources.toml
power-sources: $(FINAL)/$(TOP).def
	python3 scripts/power_sources.py --def $< --pitch 75.6 --width 2.2 --offset 13.6 --out $(POWER_SOURCES)

signoff-quick: $(FINAL)/$(TOP).gds
	$(TIMED) signoff-quick $(SIGNOFF) --only slack,electrical --out $(BUILD)/signoff_quick

# THE KIT'S FULL DRC DECK
# Sign-off's DRC leaves out the kit's extra rules over 10,000 cells. This run of the kit's whole deck (main tables,
# maximal rules, density, antenna) stands beside it at a release: every table must end, and no marker may stand
# but the offgrid pins inside the kit's SRAM layouts and the TopMetal density, which the chip's fill brings. Its
# maximal table runs on one core for hours, so it starts first among the six parts.
DRC_FULL := $(abspath $(BUILD))/drc_full
DRC_PARTS ?= 6
DRC_LAYOUT ?= $(FINAL)
drc-full: $(DRC_LAYOUT)/$(TOP).gds
	rm -rf $(DRC_FULL) && mkdir -p $(DRC_FULL)
	sha256sum $(DRC_LAYOUT)/$(TOP).gds > $(DRC_FULL)/gds.sha256
	$(TIMED) drc_full $(call MEMORY,drc_full) $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(DRC_LAYOUT)/$(TOP).gds \
		--topcell=$(TOP) --mp=$(DRC_PARTS) --density_thr=2 --antenna --run_dir=$(DRC_FULL)/run > $(DRC_FULL)/drc.log 2>&1 || true
	python3 scripts/drc_tables.py --run $(DRC_FULL)/run --runner $(DRC_FULL)/drc.log --def $(DRC_LAYOUT)/$(TOP).def \
		--tables scripts/drc_tables.txt --out $(DRC_FULL)/tables.txt

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_BUILD)/placed/placed.odb
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings flow/settings.tcl

# The spare cells on the layout that the checks read, the final one at sign-off: every group with its masters, its
# tie cells and their loads, the flops on the clock tree, and in its unit's region. SPARES_USED lists the spares that
# an ECO uses, which are checked as connected instead of tied. The bad settings must fail it.
SPARES_USED ?=
check-spares: check-spares-used-selftest | $(BUILD)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings flow/settings.tcl --def $(CHECK_DEF) --spares-only \
		$(if $(SPARES_USED),--used $(SPARES_USED)) > $(CHECKS_BUILD)/spares.log 2>&1 || { cat $(CHECKS_BUILD)/spares.log; exit 1; }
	tail -2 $(CHECKS_BUILD)/spares.log
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings scripts/bad_settings.tcl --def $(CHECK_DEF) \
		--spares-only > $(CHECKS_BUILD)/spares_selftest.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  spare group regs at .* lies in the region of u_intake, .* nearest each of its cells" $(CHECKS_BUILD)/spares_selftest.log
	grep -q "^FAIL  spare group gather_recip: 0 of 23 cells" $(CHECKS_BUILD)/spares_selftest.log

# On the base's final layout, where every spare is tied, a list that uses the register file's first spare buffer
# must fail. A copy of that layout with the buffer put into a function net must fail without the list and pass
# with it.
SPARES_BASE_DEF ?= $(FINAL)/$(TOP).def
SPARES_USED_CASE := tests/cases/spares/used_regs_buf.txt
.PHONY: check-spares-used-selftest
check-spares-used-selftest: | $(BUILD)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings flow/settings.tcl --def $(SPARES_BASE_DEF) --spares-only \
		--used $(SPARES_USED_CASE) > $(CHECKS_BUILD)/spares_used_tied.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  spare spare_regs_buf_0 (sg13g2_buf_4) of group regs in use: .*A still on tie net" $(CHECKS_BUILD)/spares_used_tied.log
	python3 scripts/spare_connect.py --def $(SPARES_BASE_DEF) --spare spare_regs_buf_0 --out $(CHECKS_BUILD)/spares_connected.def
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings flow/settings.tcl --def $(CHECKS_BUILD)/spares_connected.def \
		--spares-only > $(CHECKS_BUILD)/spares_unlisted.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  spare group regs: inputs tied by its own tie cells, .* (not so: .*spare_regs_buf_0/A" \
		$(CHECKS_BUILD)/spares_unlisted.log
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings flow/settings.tcl --def $(CHECKS_BUILD)/spares_connected.def \
		--spares-only --used $(SPARES_USED_CASE) > $(CHECKS_BUILD)/spares_listed.log 2>&1 \
		|| { cat $(CHECKS_BUILD)/spares_listed.log; exit 1; }
	grep -q "^ok    spare spare_regs_buf_0 (sg13g2_buf_4) of group regs in use" $(CHECKS_BUILD)/spares_listed.log
	grep -q "^ok    spare group regs: inputs tied by its own tie cells, flops on clk, gate outputs open, but for the 1 in use$$" \
		$(CHECKS_BUILD)/spares_listed.log
	rm -f $(CHECKS_BUILD)/spares_connected.def
	@echo "the spare check refuses a used spare still tied and an unlisted spare in use, and passes the listed one"

# The bad settings ask for a fourth multiplexer in every spare group and for a group that the layout lacks, and put the
# register file's group under the intake.
check-floorplan-selftest: $(FLOW_BUILD)/placed/placed.odb
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) --settings scripts/bad_settings.tcl \
		> $(CHECKS_BUILD)/floorplan_selftest.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  utilization setting 0.70 is 0.54" $(CHECKS_BUILD)/floorplan_selftest.log
	grep -q "^FAIL  spare group regs: 22 of 23 cells and 7 tie cells, 3 mux2 of 4" $(CHECKS_BUILD)/floorplan_selftest.log
	grep -q "^FAIL  spare group gather_recip: 0 of 23 cells and 0 tie cells" $(CHECKS_BUILD)/floorplan_selftest.log
	grep -q "^FAIL  spare group regs at .* lies in the region of u_intake, .* nearest each of its cells ([0-9]* of 29 cells not so" \
		$(CHECKS_BUILD)/floorplan_selftest.log
	@echo "the check refuses the bad settings, as it should"

# CLOCK TREE TABLES
# Clock trees of a layout (DEF, or a database that the router reads), timed on parasitics at the slow and fast corners,
# sign-off's by default. With CLOCK_TREE_NAME the tables replace those between that name's markers in doc/plan.rst.
CLOCK_TREE_LAYOUT ?= $(FINAL)/$(TOP).def
CLOCK_TREE_SPEF ?= slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef,fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
CLOCK_TREE_NAME ?=
clock-tree-table: | $(BUILD)
	python3 scripts/clock_tree_table.py --layout $(CLOCK_TREE_LAYOUT) --spef $(CLOCK_TREE_SPEF) --sdc constraints/func.sdc \
		--out $(abspath $(BUILD))/clock_tree --run '$(call layout_stage,{script})' \
		$(if $(CLOCK_TREE_NAME),--doc doc/plan.rst --name $(CLOCK_TREE_NAME))

# POWER TABLES
# Where sign-off's power goes: by group, unit, clock gate, register, net and clock tree level, from sign-off folders of
# one layout (several give a column each) and that layout's DEF. POWER_PROBE adds the SRAM access and lane tables.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_DEF ?= $(FINAL)/$(TOP).def
POWER_PROBE ?=
POWER_BUILD := $(abspath $(BUILD))/power
.PHONY: power-table power-table-selftest
power-table: | $(BUILD)
	mkdir -p $(POWER_BUILD)
	python3 scripts/power_breakdown.py $(foreach run,$(POWER_RUN),--run $(run)) --def $(POWER_DEF) --cts flow/cts.tcl \
		$(if $(POWER_PROBE),--probe $(POWER_PROBE)) --registers $(POWER_BUILD)/registers.tsv --out $(POWER_BUILD)/power.rst

# Copies of the first run's folder, each with one fault, must be refused for it: instances.tsv cut short, report.json
# without power_mw, a DEF that the report does not list, and a probe log without a port's line.
POWER_SELFTEST := $(POWER_BUILD)/selftest
POWER_FIRST := $(firstword $(POWER_RUN))
power-table-selftest: | $(BUILD)
	rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)/short/power $(POWER_SELFTEST)/figure/power
	head -n 100000 $(POWER_FIRST)/power/instances.tsv > $(POWER_SELFTEST)/short/power/instances.tsv
	cp $(POWER_FIRST)/report.json $(POWER_SELFTEST)/short/
	cp $(POWER_FIRST)/power/instances.tsv $(POWER_SELFTEST)/figure/power/
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["power_mw"]; json.dump(r, open(sys.argv[2], "w"))' \
		$(POWER_FIRST)/report.json $(POWER_SELFTEST)/figure/report.json
	head -c 1000000 $(POWER_DEF) > $(POWER_SELFTEST)/cut.def
	grep -v "^POWER PROBE port u_kernel_ram" $(or $(POWER_PROBE),$(POWER_BUILD)/probe.log) > $(POWER_SELFTEST)/probe.log
	python3 scripts/power_breakdown.py --run $(POWER_SELFTEST)/short --def $(POWER_DEF) --cts flow/cts.tcl \
		--out $(POWER_SELFTEST)/short.rst > $(POWER_SELFTEST)/short.log 2>&1; test $$? -eq 1
	grep -q "short/power/instances.tsv adds up to .* mW against power_mw" $(POWER_SELFTEST)/short.log
	python3 scripts/power_breakdown.py --run $(POWER_SELFTEST)/figure --def $(POWER_DEF) --cts flow/cts.tcl \
		--out $(POWER_SELFTEST)/figure.rst > $(POWER_SELFTEST)/figure.log 2>&1; test $$? -eq 1
	grep -q "figure/report.json has no figure power_mw" $(POWER_SELFTEST)/figure.log
	python3 scripts/power_breakdown.py --run $(POWER_FIRST) --def $(POWER_SELFTEST)/cut.def --cts flow/cts.tcl \
		--out $(POWER_SELFTEST)/cut.rst > $(POWER_SELFTEST)/cut.log 2>&1; test $$? -eq 1
	grep -q "cut.def is not among the layouts that .* lists" $(POWER_SELFTEST)/cut.log
	python3 scripts/power_breakdown.py --run $(POWER_FIRST) --def $(POWER_DEF) --cts flow/cts.tcl \
		--probe $(POWER_SELFTEST)/probe.log --out $(POWER_SELFTEST)/probe.rst > $(POWER_SELFTEST)/probe.log.out 2>&1; test $$? -eq 1
	grep -q "probe.log lacks the probe's counts of port u_kernel_ram.A" $(POWER_SELFTEST)/probe.log.out
	rm -rf $(POWER_SELFTEST)/short $(POWER_SELFTEST)/figure $(POWER_SELFTEST)/cut.def
	@echo "the power tables refuse the short instance list, the report without power_mw, the cut DEF and the probe log without a port"

# CONTINUOUS INTEGRATION
# The lock of both configurations; the grade's design, bench, coverage and mutants; the counters' bench whole with
# the model's count check; the flow through placement at 7.5 ns with equivalence of the placed netlist and the early
# sign-off; the floorplan and spare cells; the RTL checks in the design's, the reset and the kernel bench.
# Sign-off's runs in CI take at most CI_JOBS jobs at once, because CI shares its machine.
CI_JOBS ?= 4

# The mutant check repeats every run for each mutant that the runs before it miss. CI's copy of the grade's
# configuration therefore leaves out the [[extra_bench]] runs whose plusargs hold a word of CI_LONG_RUNS, and
# bench-long runs each of them once in the simulator. The sign-off runs keep them. The one long run is the counters'
# stop run, which CI runs in the counters' bench.
CI_LONG_RUNS := +eco1=stop
CI_BUILD := $(BUILD)/ci
CI_CONFIG := $(CI_BUILD)/$(TOP)_$(GRADE).toml
.PHONY: ci-config bench-long bench-runs
ci-config: grade-design
	python3 scripts/ci_config.py --config signoff/$(TOP)_$(GRADE).toml --leave-out $(CI_LONG_RUNS) \
		--models $(KIT_MODELS) --out $(CI_BUILD)
	signoff validate $(CI_CONFIG)

LONG_RUNS ?= $(CI_BUILD)/long_runs.txt
bench-long: ci-config
	$(MAKE) bench-runs
bench-runs:
	mkdir -p $(CI_BUILD)/long
	test -s $(LONG_RUNS)
	status=0; while read -r top files args; do \
		log=$(CI_BUILD)/long/$$(echo $$top $$args | tr -c 'a-z0-9=\n' '_').log; \
		$(call simulate,$$files,$$top,$$args) > $$log 2>&1 < /dev/null; run=$$?; \
		if [ $$run -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -q "BENCH FAIL" $$log && ! grep -Eq '$(simulate_errors)' $$log; then \
			echo "ok    $$top $$args"; \
		else echo "FAIL  $$top $$args: see $$log"; status=1; fi; \
	done < $(LONG_RUNS); exit $$status

# COUNTERS' BENCH
# The model's check of the count rule, then every run of the counters' bench with the RTL checks bound
.PHONY: counters
counters: | $(BUILD)
	python3 model/check_counts.py
	$(MAKE) check-rtl RTL_CHECKS_BENCHES=eco1_tb RTL_CHECKS_DESIGN_BENCH= RTL_CHECKS_BUILD=$(CHECKS_BUILD)/counters

# VIEW BENCH
# Every run of the view bench that the sign-off configuration lists, on the RTL. A run passes when the simulator
# ends well and the log ends in BENCH PASS with no error line.
VIEWS_BUILD := $(BUILD)/views
.PHONY: bench-views
bench-views: | $(BUILD)
	mkdir -p $(VIEWS_BUILD)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["+incdir+tb", "tb/view_tb.sv"]))' > $(VIEWS_BUILD)/files.f
	for file in $(EXTRA_RTL) $(KIT_MODELS); do echo $$file; done >> $(VIEWS_BUILD)/files.f
	python3 -c 'import tomllib; c = tomllib.load(open("signoff/$(TOP).toml", "rb")); print("\n".join(a for b in c["extra_bench"] if b["top"] == "view_tb" for a in b["plusargs"]))' > $(VIEWS_BUILD)/runs.txt
	test -s $(VIEWS_BUILD)/runs.txt
	status=0; while read -r args; do \
		log=$(VIEWS_BUILD)/$$(echo $$args | tr -c 'a-z0-9=\n' '_').log; \
		$(call simulate,$(VIEWS_BUILD)/files.f,view_tb,$$args) > $$log 2>&1 < /dev/null; run=$$?; \
		if [ $$run -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -q "BENCH FAIL" $$log && ! grep -Eq '$(simulate_errors)' $$log; then \
			echo "ok    $$args"; \
		else echo "FAIL  $$args: see $$log"; grep -m 5 "MISMATCH" $$log; status=1; fi; \
	done < $(VIEWS_BUILD)/runs.txt; exit $$status

# CI runs three parts side by side, since none reads what another writes: sign-off's checks of the copy; the
# counters' bench; and the layout part (ci-layout), which is the flow through placement with equivalence, the early
# sign-off, the floorplan and spare cells, the RTL checks in the design's, the reset and the kernel bench alone, and
# the reset crossings of the synthesized netlist. Each part writes its own log, and CI fails if any part fails. The two other parts together take less time than the
# sign-off checks, so they add no wall time of their own.
ci: grade-design ci-config | $(BUILD)
	rm -f $(RUNTIME)
	$(SIGNOFF) --only lock,design -j $(CI_JOBS) --out $(BUILD)/signoff_ci_lock
	$(GRADE_SIGNOFF) --only lock,design -j $(CI_JOBS) --out $(BUILD)/signoff_ci_lock_$(GRADE)
	mkdir -p $(CI_BUILD)
	{ $(TIMED) counters $(MAKE) counters > $(CI_BUILD)/counters.log 2>&1; } & counters=$$!; \
	{ $(MAKE) ci-layout > $(CI_BUILD)/layout.log 2>&1; } & layout=$$!; \
	status=0; $(TIMED) bench env -u CLK_PERIOD_NS signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants \
		-j $(CI_JOBS) --out $(BUILD)/signoff_ci || status=1; \
	wait $$counters || { echo "ci: the counters' bench failed"; status=1; }; \
	wait $$layout || { echo "ci: the layout part failed"; status=1; }; \
	cat $(CI_BUILD)/counters.log $(CI_BUILD)/layout.log; exit $$status
	cat $(RUNTIME)
	@echo "ci: 10 passed, 0 failed"

.PHONY: ci-layout
ci-layout:
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-rtl RTL_CHECKS_BENCHES="reset_tb kernel_tb"
	$(MAKE) check-resets-selftest
	$(MAKE) check-resets

clean-flow:
	rm -rf $(FLOW_BUILD) $(BUILD)/equivalence

# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, unknown control outputs after reset, the SRAMs'
# early clock and reset crossings. The netlist and layout default to the placed design and can be given on the
# command line.
.PHONY: check-scan check-xprop check-clocks check-ports check-rtl check-fill-timing fill-timing-max-resistance check-own \
	check-own-selftest check-resets check-resets-selftest
OWN_CHECKS := check-scan check-xprop check-clocks check-ports check-rtl check-fill-timing check-spares check-resets
CHECKS_BUILD := $(abspath $(BUILD))/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/placed/placed.v
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_stitch/chains.txt
CHECK_DEF ?= $(PLACED_DEF)
CHECK_SPEF ?=
CHECK_RTL ?= $(RTL) $(EXTRA_RTL)
CHECK_DESIGN ?= design.json
CHECK_INTERFACE ?= doc/interface.rst
CHECK_RTL_CHECKS ?= tb/rtl_checks.sv
CHECK_CONFIG ?= signoff/$(TOP).toml
CHECK_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_MODELS := $(filter-out $(CHECK_CELLS),$(KIT_MODELS))
CHECK_MODES := func=constraints/func.sdc shift=constraints/shift.sdc

check-scan: | $(BUILD)
	python3 scripts/sim_scan.py --netlist $(CHECK_NETLIST) $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS)) \
		--cells $(CHECK_CELLS) --models $(CHECK_MODELS) --out $(CHECKS_BUILD)/scan \
		--simulate '$(call check_simulate,{files},{top})'

check-xprop: | $(BUILD)
	python3 scripts/sim_xprop.py --name rtl --out $(CHECKS_BUILD)/xprop_rtl --simulate '$(call check_simulate,{files},{top})' \
		scripts/sim_xprop_tb.sv $(CHECK_RTL) $(KIT_MODELS)
	python3 scripts/sim_xprop.py --name netlist --out $(CHECKS_BUILD)/xprop_netlist --simulate '$(call check_simulate,{files},{top})' \
		scripts/sim_xprop_tb.sv $(CHECK_NETLIST) $(KIT_MODELS)

check-clocks: | $(BUILD)
	python3 scripts/check_clocks.py --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --sdc $(CHECK_MODES) \
		--out $(CHECKS_BUILD)/clocks --run '$(call check_timing,{script})'

# Logic between each port and its registers, held to the logic column of the interface specification's port table,
# and each port's slack in func mode
check-ports: | $(BUILD)
	python3 scripts/check_ports.py --def $(CHECK_DEF) --sdc constraints/func.sdc $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
		--doc $(CHECK_INTERFACE) --out $(CHECKS_BUILD)/ports --run '$(call check_timing,{script})'

# Facts that the verification plan rests on inside the RTL, which the bench cannot reach because it stays at the
# ports: tb/rtl_checks.sv binds them into every run of the bench on the RTL and its extra runs in the configuration,
# into the runs of the reset bench, whose resets reach states that the design's bench does not, into the runs of the
# kernel bench, which rewrites the kernel between rows, and into the runs of the counters' bench, which read and clear
# the saturation counts at known cycles. Each run must end in BENCH PASS with every check reporting itself.
RTL_CHECKS_BUILD := $(CHECKS_BUILD)/rtl
RTL_CHECKS_BOUND := 39
RTL_CHECKS_BENCHES := gudgeon_tb reset_tb kernel_tb eco1_tb
# empty to run the extra benches alone
RTL_CHECKS_DESIGN_BENCH := yes
check-rtl: | $(BUILD)
	mkdir -p $(RTL_CHECKS_BUILD)
	python3 scripts/rtl_check_runs.py --design $(CHECK_DESIGN) --config $(CHECK_CONFIG) \
		--benches $(RTL_CHECKS_BENCHES) $(if $(RTL_CHECKS_DESIGN_BENCH),,--no-design-bench) --out $(RTL_CHECKS_BUILD) \
		$(CHECK_RTL_CHECKS) $(KIT_MODELS)
	test -s $(RTL_CHECKS_BUILD)/runs.txt
	status=0; while read -r top args; do \
		log=$(RTL_CHECKS_BUILD)/$$(echo $$top $$args | tr -c 'a-z0-9=\n' '_').log; \
		$(call simulate,$(RTL_CHECKS_BUILD)/files_$$top.f,$$top,$$args) > $$log 2>&1 < /dev/null; \
		bound=$$(grep -c "BENCH RTL check" $$log); \
		if [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] && [ $$bound -ge $(RTL_CHECKS_BOUND) ]; then \
			echo "ok    $$top $$args ($$bound checks bound)"; \
		else echo "FAIL  $$top $$args: see $$log"; status=1; fi; \
	done < $(RTL_CHECKS_BUILD)/runs.txt; \
	if [ $$status -eq 0 ]; then echo "RTL CHECKS PASS"; else echo "RTL CHECKS FAIL"; fi; exit $$status

# The stream bench's runs of the sign-off configuration at four lanes, and its runs of the row case again at eight.
# Each log must end in BENCH PASS with no error line.
STREAM_BUILD := $(CHECKS_BUILD)/stream
STREAM_WIDE_RUNS := +rowcase=
.PHONY: stream-tests
stream-tests: | $(BUILD)
	mkdir -p $(STREAM_BUILD)
	python3 scripts/rtl_check_runs.py --design $(CHECK_DESIGN) --config $(CHECK_CONFIG) --benches stream_tb \
		--no-design-bench --out $(STREAM_BUILD) $(KIT_MODELS)
	sed 's/^stream_tb /4 /' $(STREAM_BUILD)/runs.txt > $(STREAM_BUILD)/lanes.txt
	grep -e ' $(STREAM_WIDE_RUNS)' $(STREAM_BUILD)/runs.txt | sed 's/^stream_tb /8 /' >> $(STREAM_BUILD)/lanes.txt
	cp $(STREAM_BUILD)/files_stream_tb.f $(STREAM_BUILD)/files_4.f
	{ echo "+define+STREAM_LANES=8"; cat $(STREAM_BUILD)/files_stream_tb.f; } > $(STREAM_BUILD)/files_8.f
	status=0; while read -r lanes args; do \
		log=$(STREAM_BUILD)/lanes$$lanes$$(echo " $$args" | tr -c 'a-z0-9=\n' '_').log; \
		$(call simulate,$(STREAM_BUILD)/files_$$lanes.f,stream_tb,$$args) > $$log 2>&1 < /dev/null; run=$$?; \
		if [ $$run -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -q "BENCH FAIL" $$log && ! grep -Eq '$(simulate_errors)' $$log; then \
			echo "ok    LANES=$$lanes $$args"; \
		else echo "FAIL  LANES=$$lanes $$args: see $$log"; status=1; fi; \
	done < $(STREAM_BUILD)/lanes.txt; \
	if [ $$status -eq 0 ]; then echo "STREAM RUNS PASS"; else echo "STREAM RUNS FAIL"; fi; exit $$status

# The layout as handed over, with its metal fill: sign-off's extraction leaves the floating fill out, and this check
# stands in for the fill's share. The router extracts the layout with and without the fill, both from the DEF so that
# every via keeps the kit's resistance, and the filled one must meet setup and hold in both modes at both corners.
FILL_DEF ?= $(FINAL)/$(TOP).def
check-fill-timing: | $(BUILD)
	python3 scripts/fill_timing.py --def $(FILL_DEF) --sdc $(CHECK_MODES) --out $(CHECKS_BUILD)/fill_timing \
		--run '$(call check_timing,{script})'

# The same timing at the slow corner with every wire at the technology LEF's sheet resistance, the kit's maximum (17%
# over the target on Metal2 to Metal5). Its slack is recorded and gates nothing.
fill-timing-max-resistance: | $(BUILD)
	python3 scripts/fill_timing.py --def $(FILL_DEF) --sdc $(CHECK_MODES) --corners slow --variants filled \
		--max-resistance --out $(CHECKS_BUILD)/fill_timing_max_resistance --run '$(call check_timing,{script})'

# Reset crossings: no register that one reset pin clears asynchronously may reach through logic a register that the
# pin does not clear, but for the first flop of a synchronizer fed directly. The netlist defaults to the synthesized one;
# every path is written to resets_paths.txt.
RESETS_NETLIST ?= $(SYNTH_NETLIST)
RESETS_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
check-resets: $(RESETS_NETLIST) | $(BUILD)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_resets.py $(RESETS_NETLIST) --liberty $(RESETS_LIBERTY) --rtl $(CHECK_RTL) --top $(TOP) \
		--paths $(CHECKS_BUILD)/resets_paths.txt

# The fixture's answer flag, cleared by both resets, reaches the waiting flag and an unreset opcode through logic, and a
# flop of the other clock feeds a synchronizer directly. The copy whose flag only the ring reset clears must pass.
RESETS_FIXTURE := scripts/fixtures/resets_handshake.v
RESETS_FIXTURE_ARGS := --liberty $(RESETS_LIBERTY) --rtl rtl/sync_bit.v rtl/reset_sync.v \
	scripts/fixtures/resets_handshake_rtl.v --top resets_fixture
check-resets-selftest: | $(BUILD)
	mkdir -p $(SELFTEST)
	python3 scripts/check_resets.py $(RESETS_FIXTURE) $(RESETS_FIXTURE_ARGS) > $(SELFTEST)/resets.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  rst_n: done_reg {ring_rst_n rst_n} -> waiting_reg {ring_rst_n}, 1 logic cell$$" $(SELFTEST)/resets.log
	grep -q "^FAIL  rst_n: done_reg {ring_rst_n rst_n} -> op_reg {ring_rst_n} by clock ring_clk, 1 logic cell$$" \
		$(SELFTEST)/resets.log
	grep -q "^ok    rst_n: toggle_reg {rst_n} -> u_ack_sync.stage1_reg {ring_rst_n}, a synchronizer fed directly$$" \
		$(SELFTEST)/resets.log
	grep -q "^FAIL  2 register pairs " $(SELFTEST)/resets.log
	sed 's/RESET_B(end_rst_n)/RESET_B(ring_rst_n)/' $(RESETS_FIXTURE) > $(SELFTEST)/resets_mended.v
	python3 scripts/check_resets.py $(SELFTEST)/resets_mended.v $(RESETS_FIXTURE_ARGS) > $(SELFTEST)/resets_mended.log 2>&1 \
		|| { cat $(SELFTEST)/resets_mended.log; exit 1; }
	@echo "the reset check refuses the flag that both resets clear and passes it cleared by the ring reset alone"

check-own: $(OWN_CHECKS)

# Each check must fail on its bad fixture, and for the reason that the fixture was made for.
SELFTEST := $(CHECKS_BUILD)/selftest
check-own-selftest: check-resets-selftest | $(BUILD)
	mkdir -p $(SELFTEST)
	python3 scripts/sim_scan.py --netlist scripts/fixtures/scan_inverted_chain.v --cells $(CHECK_CELLS) \
		--models $(CHECK_MODELS) --out $(SELFTEST)/scan --simulate '$(call check_simulate,{files},{top})' \
		> $(SELFTEST)/scan.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  chain 4: the pattern never comes out intact" $(SELFTEST)/scan.log
	python3 scripts/sim_xprop.py --name fixture --out $(SELFTEST)/xprop --simulate '$(call check_simulate,{files},{top})' \
		scripts/sim_xprop_tb.sv scripts/fixtures/xprop_unreset_ready.v $(KIT_MODELS) > $(SELFTEST)/xprop.log 2>&1; test $$? -eq 1
	grep -q "unknown: det_ready x" $(SELFTEST)/xprop.log
	python3 scripts/check_clocks.py --def scripts/fixtures/clocks_late_sram.def --sdc func=scripts/fixtures/clocks_late_sram.sdc \
		--out $(SELFTEST)/clocks --run '$(call check_timing,{script})' > $(SELFTEST)/clocks.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  func slow: u_sram/A_CLK leads its registers by -" $(SELFTEST)/clocks.log
	grep -q "^FAIL  func slow: clock pin slew at most 0.001 ns" $(SELFTEST)/clocks.log
	python3 scripts/check_ports.py --netlist scripts/fixtures/ports_logic_input.v --top ports_fixture \
		--doc scripts/fixtures/ports_logic_input.rst --out $(SELFTEST)/ports --run '$(call check_timing,{script})' \
		> $(SELFTEST)/ports.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  det_data: 1 logic cells before the first registers, the document allows 0" $(SELFTEST)/ports.log
	python3 scripts/fill_timing.py --def $(FILL_DEF) --sdc func=constraints/func.sdc --corners slow --variants filled \
		--cut 1.0 --out $(SELFTEST)/fill_timing --run '$(call check_timing,{script})' > $(SELFTEST)/fill_timing.log 2>&1; \
		test $$? -eq 1
	grep -q "^FAIL  func slow setup slack with fill -" $(SELFTEST)/fill_timing.log
	@echo "every own check fails on its bad fixture, as it should"

# HAND-OFF VIEWS
# The chip's views of the block, from the final layout: GDS, LEF abstract, netlists, parasitics, stand-alone
# constraints and timing models. Each timing session holds one mode and one corner.
.PHONY: handoff handoff-readback pin-table
HANDOFF := $(abspath $(BUILD))/handoff
# The final layout handed over
HANDOFF_FROM := $(FINAL)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_LAYOUT := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pg.v
HANDOFF_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(HANDOFF)/$(TOP)_$(corner).spef)
# The stand-alone constraints come for both grades: func_CORNER.sdc at 8.5 ns and func_133_CORNER.sdc at 7.5 ns.
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(mode)_$(corner).sdc \
	$(HANDOFF)/$(mode)_$(GRADE)_$(corner).sdc))
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))

$(HANDOFF_LAYOUT) &: $(HANDOFF_FROM)/final.odb flow/handoff.tcl scripts/handoff_lef.py
	mkdir -p $(HANDOFF)/work
	FLOW_BUILD=$(dir $(HANDOFF_FROM)) HANDOFF_DIR=$(HANDOFF) $(call layout_stage,flow/handoff.tcl) > $(HANDOFF)/work/views.log 2>&1 \
		|| { tail -20 $(HANDOFF)/work/views.log; exit 1; }
	python3 scripts/handoff_lef.py $(HANDOFF)/work/$(TOP).abstract.lef $(HANDOFF)/$(TOP).lef

# PARASITICS
# The views carry sign-off's own parasitics of the final layout, so that they time the block as sign-off did, and
# need a whole sign-off run of the same layout. The router's extraction differs in capacitance (the record "Hand-off
# parasitics against sign-off's").
HANDOFF_PARASITICS := $(SIGNOFF_PARASITICS)
HANDOFF_SPEF_FILES := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(HANDOFF_PARASITICS)/$(corner).spef)
$(HANDOFF_SPEF_FILES) &: $(HANDOFF_FROM)/$(TOP).gds
	$(MAKE) signoff-base
$(HANDOFF_SPEF): $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_PARASITICS)/%.spef
	mkdir -p $(HANDOFF)
	cp $< $@

# STAND-ALONE CONSTRAINTS AND MODELS
# The mean clock arrivals are measured at each corner on its own parasitics and folded into that corner's SDC, from
# which its model is built.
# $(1) mode, $(2) corner, $(3) step, $(4) output, $(5) constraints
handoff_session = HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_STEP=$(3) HANDOFF_OUT=$(4) \
	HANDOFF_SDC=$(5) $(call layout_stage,flow/handoff_timing.tcl) > $(HANDOFF)/work/$(notdir $(basename $(4))).log 2>&1 \
	|| { tail -20 $(HANDOFF)/work/$(notdir $(basename $(4))).log; exit 1; }
define handoff_rule
$(HANDOFF)/work/arrival_$(1)_$(2).txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef constraints/$(1).sdc \
		flow/handoff_timing.tcl
	$$(call handoff_session,$(1),$(2),arrival,$$@,constraints/$(1).sdc)
$(HANDOFF)/$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF)/work/arrival_$(1)_$(2).txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc constraints/$(1).sdc --corner $(2) --arrival $(HANDOFF)/work/arrival_$(1)_$(2).txt \
		--period 8.5 --out $$@
$(HANDOFF)/$(1)_$(GRADE)_$(2).sdc: constraints/$(1).sdc $(HANDOFF)/work/arrival_$(1)_$(2).txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc constraints/$(1).sdc --corner $(2) --arrival $(HANDOFF)/work/arrival_$(1)_$(2).txt \
		--period $(FLOW_PERIOD_NS) --out $$@
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF)/$(1)_$(2).sdc \
		flow/handoff_timing.tcl
	$$(call handoff_session,$(1),$(2),model,$$@,$(HANDOFF)/$(1)_$(2).sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rule,$(mode),$(corner)))))

$(HANDOFF)/$(TOP).gds: $(HANDOFF_FROM)/$(TOP).gds
	mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS) $(HANDOFF)/$(TOP).gds
	@ls -l $^

# Each view read back as the chip would read it, and the model's port arcs set against a sign-off run's
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_GRADE_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_$(GRADE)
handoff-readback: handoff handoff-readback-supply handoff-readback-typical
	python3 scripts/handoff_readback.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF)/readback \
		--run '$(call layout_stage,{script})'
	python3 scripts/handoff_readback.py --handoff $(HANDOFF) --signoff $(HANDOFF_GRADE_SIGNOFF) --grade $(GRADE) \
		--out $(HANDOFF)/readback_$(GRADE) --run '$(call layout_stage,{script})'

# The netlist with supplies linked against the kit's LEF, and the block timed at the typical corner on its own
# parasitics with the working constraints
.PHONY: handoff-readback-supply handoff-readback-typical handoff-readback-selftest
READBACK_PG_NETLIST ?= $(HANDOFF)/$(TOP)_pg.v
READBACK_NETLIST ?= $(HANDOFF)/$(TOP).v
READBACK_TYPICAL_SPEF ?= $(HANDOFF)/$(TOP)_typ_1p20V_25C.spef
READBACK_SDC ?= $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$(mode).sdc)
READBACK_BAD := $(HANDOFF)/readback/bad
handoff-readback-supply: $(READBACK_PG_NETLIST) $(READBACK_NETLIST) flow/handoff_supply.tcl
	python3 scripts/handoff_supply.py --pg-netlist $(READBACK_PG_NETLIST) --netlist $(READBACK_NETLIST) \
		--out $(HANDOFF)/readback/supply --run '$(call layout_stage,{script})'
handoff-readback-typical: $(READBACK_NETLIST) $(READBACK_TYPICAL_SPEF) flow/handoff_typical.tcl
	python3 scripts/handoff_typical.py --netlist $(READBACK_NETLIST) --spef $(READBACK_TYPICAL_SPEF) --sdc $(READBACK_SDC) \
		--out $(HANDOFF)/readback/typical --run '$(call layout_stage,{script})'

# Each of the two read-backs refuses views spoilt in one place
handoff-readback-selftest: $(READBACK_PG_NETLIST) $(READBACK_NETLIST) $(READBACK_TYPICAL_SPEF)
	python3 scripts/handoff_bad_views.py --pg-netlist $(READBACK_PG_NETLIST) --spef $(READBACK_TYPICAL_SPEF) \
		--sdc constraints/func.sdc --out $(READBACK_BAD)
	for bad in pg_open_vdd pg_array_on_vss pg_missing_cell; do \
		python3 scripts/handoff_supply.py --pg-netlist $(READBACK_BAD)/$$bad.v --netlist $(READBACK_NETLIST) \
			--out $(READBACK_BAD)/$$bad --run '$(call layout_stage,{script})' > $(READBACK_BAD)/$$bad.log 2>&1; \
		test $$? -eq 1 || exit 1; \
	done
	grep -q "^FAIL  supply pins unconnected: 1 (.*/VDD)" $(READBACK_BAD)/pg_open_vdd.log
	grep -q "^FAIL  supply pins on the wrong net: 1 (.*/VDDARRAY! on VSS)" $(READBACK_BAD)/pg_array_on_vss.log
	grep -q "^FAIL  instances: .*, missing " $(READBACK_BAD)/pg_missing_cell.log
	python3 scripts/handoff_typical.py --netlist $(READBACK_NETLIST) --spef $(READBACK_BAD)/missing_net.spef \
		--sdc func=constraints/func.sdc --out $(READBACK_BAD)/missing_net --run '$(call layout_stage,{script})' \
		> $(READBACK_BAD)/missing_net.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  func: drivers with loads and without full parasitics: 1 " $(READBACK_BAD)/missing_net.log
	for bad in no_match tight_clock; do \
		python3 scripts/handoff_typical.py --netlist $(READBACK_NETLIST) --spef $(READBACK_TYPICAL_SPEF) \
			--sdc func=$(READBACK_BAD)/$$bad.sdc --out $(READBACK_BAD)/$$bad --run '$(call layout_stage,{script})' \
			> $(READBACK_BAD)/$$bad.log 2>&1; \
		test $$? -eq 1 || exit 1; \
	done
	grep -q "SDC query get_cells u_no_such_unit.\* matches nothing" $(READBACK_BAD)/no_match.log
	grep -q "^FAIL  func: worst setup slack -" $(READBACK_BAD)/tight_clock.log
	@echo "both read-backs refuse each spoilt view, as they should"

# The integration notes' pin table, written from the hand-off LEF
pin-table: $(HANDOFF)/$(TOP).lef
	python3 scripts/pin_table.py --lef $< --doc doc/integration.rst
