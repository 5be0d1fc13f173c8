# clock tree, routing and finishing
# Only these stages see both corners, so placement results stay as they were.
# The top lists its partitions' fast views in FAST_ADDITIONAL_LIBS.
backend_goals = cts route finish do-cts do-route do-finish do-4_1_cts do-5_1_grt do-5_2_route do-5_3_fillcell do-6_report
ifneq ($(filter $(backend_goals),$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(or $(FAST_ADDITIONAL_LIBS),$(ADDITIONAL_LIBS))

# Detailed routing takes most of the time, so these stages get more threads.
# Results depend on the thread count, which stays fixed here.
export NUM_CORES = 6
endif

# clock tree
# The constraints are read again once the tree is built, so that the port
# budgets count from the registers' propagated mean arrival. Shift mode's
# constraints follow for a hold repair of the chains.
export LEVEL_SDC = $(SDC_FILE)
export LEVEL_SHIFT_SDC = $(subst .func.sdc,.shift.sdc,$(SDC_FILE))
export SKIP_CTS_REPAIR_TIMING = 1

# Gated branches start a level or more below the root and get as many
# buffer levels as the free ones, which keeps their registers within the
# skew limit of the free tree's.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export PRE_CTS_TCL ?= flow/lib/cts_detach.tcl
export POST_CTS_TCL ?= flow/lib/cts_repair.tcl

# Flat timing across the levels reads hold inside a partition a few ps worse
# than the partition alone, so hold is repaired with 8 ps to spare.
export HOLD_SLACK_MARGIN = 8
# SRAM and register file inputs: the constraints' 8 ps of hold uncertainty
# and 15 more at their clock pins (flow/lib/cts_repair.tcl)
export MACRO_HOLD_UNCERTAINTY = 23
export SETUP_SLACK_MARGIN = 10

# routing
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(wildcard flow/$(DESIGN_NAME)/route_prepare.tcl)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
