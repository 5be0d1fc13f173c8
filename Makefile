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

synth_inputs = $(shell $(call orfs,$(1)) print-VERILOG_FILES print-SDC_FILE 2>/dev/null | sed -n 's/^[A-Z_]*: //p') \
	flow/common.mk flow/$(1)/config.mk
floorplan_inputs = flow/common.mk flow/$(1)/config.mk flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
	flow/lib/session.tcl flow/lib/procs.tcl flow/lib/outline.tcl flow/lib/pdn_partition.tcl scripts/scan_swap.tcl
place_inputs = scripts/scan_stitch.tcl flow/lib/place_repair.tcl flow/lib/report_timing.tcl

.PHONY: synth floorplan place clean test
synth: $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))

synth-%:
	$(call restart,$*,1,$(call synth_inputs,$*))
	$(call orfs,$*) synth

floorplan-%: synth-%
	$(call restart,$*,2,$(call floorplan_inputs,$*))
	$(call orfs,$*) floorplan

place-%: floorplan-%
	$(call restart,$*,3,$(place_inputs))
	$(call orfs,$*) place

cts-%: place-%
	$(call orfs,$*) cts

route-%: cts-%
	$(call orfs,$*) route

gds-%: route-%
	$(call orfs,$*) finish

abstract-%: gds-%
	$(call orfs,$*) generate_abstract

cells-%:
	$(call orfs,$*) run RUN_SCRIPT=scripts/count_cells.tcl ODB_FILE=$(call results,$*)/$(or $(STAGE),1_synth).odb COUNT_STAGE=$(or $(STAGE),1_synth)

signoff-%:
	signoff run signoff/$*.toml

clean-%:
	rm -rf build/$*

clean: $(addprefix clean-,$(LEVELS))

test:
	signoff run signoff/wge_top.toml --only lock,design,bench
