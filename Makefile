FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PARTITIONS = wge_tile wge_dequant
LEVELS = $(PARTITIONS) wge_top

# ORFS runs from the project root, so every path in the flow is relative to it.
# Its stages are not safe to run in parallel, so each level gets -j1 even under make -j2.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk
results = build/$(1)/results/asap7/$(1)/base

# Keeps or removes a stage's results by the content of its inputs, not their dates
restart = @sh scripts/keep_stage.sh $(call results,$(1)) $(2) $(3)

synth_inputs = $(shell $(call orfs,$(1)) print-VERILOG_FILES print-SDC_FILE print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS \
	print-SYNTH_CANONICALIZE_TCL 2>/dev/null | sed -n 's/^[A-Z_]*: //p') flow/common.mk flow/$(1)/config.mk
floorplan_inputs = flow/common.mk flow/$(1)/config.mk $(filter-out $(wildcard flow/$(1)/cts_*.tcl flow/$(1)/route_*.tcl flow/$(1)/finish_*.tcl flow/$(1)/eco*.tcl flow/$(1)/hold*.tcl),$(wildcard flow/$(1)/*.tcl)) \
	flow/lib/session.tcl flow/lib/procs.tcl flow/lib/outline.tcl flow/lib/pdn_partition.tcl scripts/scan_swap.tcl
place_inputs = scripts/scan_stitch.tcl flow/lib/port_buffers.tcl flow/lib/place_repair.tcl flow/lib/report_timing.tcl
cts_inputs = flow/backend.mk $(wildcard flow/lib/cts_*.tcl flow/$(1)/cts_*.tcl constraints/$(1).*.sdc) \
	$(if $(filter wge_top,$(1)),flow/lib/clock_latency.tcl)
route_inputs = flow/backend.mk $(wildcard flow/lib/route_*.tcl flow/$(1)/route_*.tcl)
finish_inputs = flow/backend.mk $(wildcard flow/lib/finish_*.tcl flow/$(1)/finish_*.tcl)
abstract_inputs = flow/lib/abstract.tcl flow/lib/clock_latency.tcl

.PHONY: synth floorplan place clean test handoff signoff power-sources

# stage targets name no files, and make must not treat them as intermediate
.SECONDARY:
synth: $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))

synth-%:
	$(call restart,$*,1,$(call synth_inputs,$*))
	$(call orfs,$*) synth

# The top reads each partition as its abstract. Its netlist alone can be
# built without them, with the partitions blackboxed from their RTL.
synth-wge_top: $(addprefix abstract-,$(PARTITIONS))

netlist-%:
	$(call restart,$*,1,$(call synth_inputs,$*))
	$(call orfs,$*) $(call results,$*)/1_2_yosys.v

floorplan-%: synth-%
	$(call restart,$*,2,$(call floorplan_inputs,$*))
	$(call orfs,$*) floorplan

place-%: floorplan-%
	$(call restart,$*,3,$(place_inputs))
	$(call orfs,$*) place

cts-%: place-%
	$(call restart,$*,4,$(call cts_inputs,$*))
	$(call orfs,$*) cts

route-%: cts-%
	$(call restart,$*,5,$(call route_inputs,$*))
	$(call orfs,$*) route

# ORFS merges the GDS again on every call (its klayout check is phony), which
# would change a kept level's GDS under its sign-off report, so the finish
# runs only when its results were removed.
gds-%: route-%
	$(call restart,$*,6,$(call finish_inputs,$*))
	@test -f $(call results,$*)/6_final.gds || $(call orfs,$*) finish

# The top's ECO on its routed database (flow/wge_top/eco.tcl): clock
# drivers sized against clock slew at TT, the clock leaves' delay chains set
# again (flow/wge_top/eco_balance.tcl), then hold repaired in both modes
# (shift mode in a session of its own, flow/wge_top/eco_shift.tcl; eco.tcl
# starts both) with the parasitics extracted from the routing, and every
# signal net routed again.
eco_inputs = $(wildcard flow/wge_top/eco*.tcl) flow/wge_top/cts_hold_legalize.tcl flow/lib/open_gate.tcl
eco_results = $(call results,wge_top)
eco-wge_top: route-wge_top
	$(call restart,wge_top,eco,$(eco_inputs))
	@test -f $(eco_results)/5_4_eco.odb || { \
		$(call orfs,wge_top) run RUN_SCRIPT=flow/wge_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
		$(call orfs,wge_top) run RUN_SCRIPT=flow/wge_top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock CORNER=TC && \
		$(call orfs,wge_top) run RUN_SCRIPT=flow/wge_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO=1; }
	@test -f $(eco_results)/5_4_eco.odb

# Hold after the ECO (flow/wge_top/hold*.tcl): the ECO's routing extracted,
# and signal slew and hold repaired on it in both modes by threshold-voltage
# swaps alone, which leave the placement and the routing as they are. Its
# result replaces the route stage's database for the finish.
hold_inputs = $(wildcard flow/wge_top/hold*.tcl) flow/lib/open_gate.tcl
hold-wge_top: eco-wge_top
	$(call restart,wge_top,hold,$(hold_inputs))
	@test -f $(eco_results)/5_5_hold.odb || { \
		$(call orfs,wge_top) run RUN_SCRIPT=flow/wge_top/hold_extract.tcl RUN_LOG_NAME_STEM=5_5_hold_extract && \
		$(call orfs,wge_top) run RUN_SCRIPT=flow/wge_top/hold.tcl RUN_LOG_NAME_STEM=5_5_hold ECO=1 && \
		$(call orfs,wge_top) run RUN_SCRIPT=flow/wge_top/hold_shift.tcl RUN_LOG_NAME_STEM=5_5_hold_shift ECO=1; }
	@test -f $(eco_results)/5_5_hold.odb
	@cmp -s $(eco_results)/5_5_hold.odb $(eco_results)/5_route.odb || cp $(eco_results)/5_5_hold.odb $(eco_results)/5_route.odb
gds-wge_top: hold-wge_top

# Partition abstracts come from the routed database, with its extracted
# parasitics. Each corner's timing model is written in a session of its own.
abstract-%: gds-%
	$(call restart,$*,abstract,$(abstract_inputs))
	@test -f $(call results,$*)/$*_ss.lib -a -f $(call results,$*)/$*_ss.clock -a -f $(call results,$*)/$*.lef || \
		$(call orfs,$*) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_ss CORNER=WC
	@test -f $(call results,$*)/$*_ff.lib || \
		$(call orfs,$*) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_ff CORNER=BC
	@test -f $(call results,$*)/$*_tt.lib || \
		$(call orfs,$*) run RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_tt CORNER=TC
	@ls $(addprefix $(call results,$*)/$*,.lef _ss.lib _tt.lib _ff.lib _ss.clock) > /dev/null

cells-%:
	$(call orfs,$*) run RUN_SCRIPT=scripts/count_cells.tcl ODB_FILE=$(call results,$*)/$(or $(STAGE),1_synth).odb COUNT_STAGE=$(or $(STAGE),1_synth)

layout_lefs = $(shell $(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

picture-placed-%: place-%
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(call results,$*)/3_place.odb doc/figures/$*_placed.png $(call layout_lefs,$*)

picture-%: gds-%
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(call results,$*)/6_final.odb doc/figures/$*_routed.png $(call layout_lefs,$*)

# Pictures of the top's design and clock tree (scripts/design_dump.py and
# design_picture.py). They are drawn from the final databases as they stand
# and never start the flow, and PICTURE_BUILD can point at another run's
# build folder. RUN names that run in the titles.
PICTURE_BUILD ?= build
picture_results = $(PICTURE_BUILD)/$(1)/results/asap7/$(1)/base
picture_inputs = $(addprefix $(call picture_results,wge_top)/6_final.,odb sdc spef) \
	$(call picture_results,wge_tile)/6_final.odb $(call picture_results,wge_dequant)/6_final.odb \
	ip/npu_pll/npu_pll_ss.lib $(call picture_results,wge_tile)/wge_tile_ss.lib $(call picture_results,wge_dequant)/wge_dequant_ss.lib
picture_cell_libs = $(shell $(call orfs,wge_top) print-WC_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^[A-Z_]*: //p')

.PHONY: picture-design picture-clock
picture-design: $(picture_inputs)
	@test -n "$(RUN)" || { echo "picture-design: RUN must name the run that is drawn (RUN=f1)"; exit 1; }
	@test -n "$(picture_cell_libs)" || { echo "picture-design: the flow names no SS cell Liberty"; exit 1; }
	@mkdir -p build/pictures
	openroad -python -no_splash -exit -threads 2 scripts/design_dump.py $(call picture_results,wge_top) \
		$(call picture_results,wge_tile) $(call picture_results,wge_dequant) build/pictures/wge_top.json \
		$(picture_cell_libs) $(filter %.lib,$(picture_inputs))
	$(or $(PYTHON_EXE),python3) scripts/design_picture.py build/pictures/wge_top.json \
		doc/figures/wge_top_design.png doc/figures/wge_top_clock.png $(RUN)

# Without a recipe of its own, picture-% would take clock for a level.
picture-clock: picture-design
	@:

# Hand-off views for chip integration, taken from the results that sign-off
# read. The target builds nothing of the flow, since a rebuild would give
# views that were never signed off. check-handoff compares every view with
# the file that sign-off read, or with the flow's result where sign-off read
# none, and the planted twin must report a partition LEF changed in a copy.
.PHONY: check-handoff check-handoff-planted
handoff:
	scripts/handoff.sh

check-handoff:
	python3 scripts/handoff_compare.py

check-handoff-planted:
	HANDOFF_PLANT=1 python3 scripts/handoff_compare.py; test $$? -eq 1
	grep -q '^FAIL wge_tile/wge_tile.lef: sha256' build/checks/handoff_planted.rpt

# sign-off of every level, then the project's own checks
signoff-wge_top: $(addprefix signoff-,$(PARTITIONS))

# each level's figures go to runs/signoff.csv
signoff-%: gds-%
	signoff run signoff/$*.toml --record

# The top's bump feed points are committed for signoff, and must be the ones
# that its floorplan drew.
signoff-wge_top: power-sources
power-sources: floorplan-wge_top
	grep -v '^#' signoff/wge_top.power.toml > build/power_sources.committed
	grep -v '^#' $(call results,wge_top)/power_sources.toml > build/power_sources.drawn
	cmp build/power_sources.committed build/power_sources.drawn

checks = scan-shift four-state flat-timing flat-timing-planted clock-latency clock-latency-planted pll-halo pll-halo-planted \
	area-report vdda-drop ir-spread ir-spread-planted scan-isolation scan-isolation-planted
.PHONY: checks $(addprefix check-,$(checks))
checks: $(addprefix check-,$(checks))

check-scan-shift check-flat-timing check-flat-timing-planted check-clock-latency check-clock-latency-planted check-pll-halo \
	check-pll-halo-planted check-area-report check-vdda-drop check-ir-spread check-ir-spread-planted check-scan-isolation \
	check-scan-isolation-planted: gds-wge_top

check-scan-shift:
	scripts/scan_shift.sh

check-four-state:
	scripts/four_state.sh

check-flat-timing:
	scripts/flat_timing.sh

check-clock-latency:
	scripts/clock_latency.sh

# One shift-mode session of each flat check again, with the clock pins of a
# flop and an SRAM disconnected, must count exactly those two as unclocked
# and fail (exit 1, not a stop).
flat_planted = FLAT_PLANT=1 FLAT_MODE=shift FLAT_CORNER=SS SIGNOFF_CORNER=SS CHECK_OUT=build/checks/planted \
	FLAT_CELL_LIBS="$$($(call orfs,wge_top) print-WC_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^WC_NLDM_LIB_FILES: //p')" \
	sta -no_init -no_splash -exit -threads 1

check-flat-timing-planted check-clock-latency-planted: check-%-planted:
	rm -f build/checks/planted/$(subst -,_,$*)/shift.SS.rpt
	$(flat_planted) scripts/$(subst -,_,$*).tcl; test $$? -eq 1
	grep -q '^  without an arrival of test_clk: 2 register clock pins' build/checks/planted/$(subst -,_,$*)/shift.SS.rpt

check-pll-halo check-area-report check-vdda-drop: check-%:
	openroad -no_init -threads 2 -exit scripts/$(subst -,_,$*).tcl

# The halo check runs again on a copy with faults planted in the halo, and
# passes only if it reports each of them.
check-pll-halo-planted:
	PLL_HALO_PLANT=1 openroad -no_init -threads 2 -exit scripts/pll_halo.tcl

# The top's drop with each partition's current spread along its M6 supply
# pins (scripts/ir_spread.tcl), on the slow corner's cell libraries.
ir_spread = IR_CELL_LIBS="$$($(call orfs,wge_top) print-WC_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^WC_NLDM_LIB_FILES: //p')" \
	openroad -no_init -threads 2 -exit scripts/ir_spread.tcl

check-ir-spread:
	$(ir_spread)

# The same check fed from one bump in four must fail the limit (exit 1, not
# a stop).
check-ir-spread-planted:
	IR_PLANT=1 $(ir_spread); test $$? -eq 1
	grep -q '^FAIL ir_spread_planted: worst drop' build/checks/ir_spread_planted.rpt

# The functional mode's false paths from the scan ports' retiming flops,
# proved on the final netlists of every level linked as one design
# (scripts/scan_isolation.tcl).
scan_isolation = FLAT_CELL_LIBS="$$($(call orfs,wge_top) print-WC_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^WC_NLDM_LIB_FILES: //p')" \
	timeout 900 sta -no_init -no_splash -exit -threads 1 scripts/scan_isolation.tcl
scan_isolation_planted = $(or $(CHECK_OUT),build/checks)/scan_isolation_planted.rpt

check-scan-isolation:
	$(scan_isolation)

# A D pin on the net behind a scan input's retiming flop, an inverter on one
# SE pin and D and SI swapped in one master's next state must each be
# reported (exit 1, not a stop).
check-scan-isolation-planted:
	SCAN_ISOLATION_PLANT=1 $(scan_isolation); test $$? -eq 1
	grep -q '^fault: scan_in\[0\] reaches .*/D (' $(scan_isolation_planted)
	grep -q '^fault: u_tile1/.*/SE is driven by u_tile1/scan_isolation_inverter/Y' $(scan_isolation_planted)
	grep -q '^fault: SDFH[^:]*: the next state with SE = 0 is not D alone' $(scan_isolation_planted)

signoff: signoff-wge_top checks

clean-%:
	rm -rf build/$*

clean: $(addprefix clean-,$(LEVELS))

test:
	signoff run signoff/wge_top.toml --only lock,design,bench,coverage,mutants -j 6
