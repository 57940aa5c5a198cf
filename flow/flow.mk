TEABERRY_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

TEABERRY_CONFIG ?= $(TEABERRY_FLOW_DIR)/config.mk
TEABERRY_BUILD  ?= build/teaberry

# The thread count is fixed because global placement and timing repair give
# different results on different counts; the release is built with 14.
NUM_CORES ?= 14

TEABERRY_ORFS = $(if $(FLOW_HOME),,$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TEABERRY_CONFIG)) \
  WORK_HOME=$(abspath $(TEABERRY_BUILD)) \
  NUM_CORES=$(NUM_CORES)

.PHONY: kit synth floorplan ir_estimate gpl place cts grt route route_fix finish

# run-time copies of the kit files that the kit update changes
kit:
	python3 $(TEABERRY_FLOW_DIR)/kit_update.py --out $(abspath $(TEABERRY_FLOW_DIR)/../build/kit)

synth floorplan ir_estimate gpl place cts grt route route_fix finish: kit

synth:
	$(TEABERRY_ORFS) synth

floorplan:
	$(TEABERRY_ORFS) floorplan

ir_estimate: floorplan
	$(TEABERRY_ORFS) run RUN_SCRIPT=$(TEABERRY_FLOW_DIR)/ir_estimate.tcl RUN_LOG_NAME_STEM=2_5_ir_estimate

gpl:
	$(TEABERRY_ORFS) 3_3_place_gp

place:
	$(TEABERRY_ORFS) place

cts:
	$(TEABERRY_ORFS) cts

grt:
	$(TEABERRY_ORFS) grt

route:
	$(TEABERRY_ORFS) route

# the last markers of a routed database cleared in a session of their own
route_fix:
	$(TEABERRY_ORFS) run RUN_SCRIPT=$(TEABERRY_FLOW_DIR)/route_fix_stage.tcl RUN_LOG_NAME_STEM=5_2_route_fix

finish:
	$(TEABERRY_ORFS) finish
