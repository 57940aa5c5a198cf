TEABERRY_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

TEABERRY_CONFIG ?= $(TEABERRY_FLOW_DIR)/config.mk
TEABERRY_BUILD  ?= build/teaberry

# The thread count is fixed because global placement and timing repair give
# different results on different counts.
NUM_CORES ?= 8

TEABERRY_ORFS = $(if $(FLOW_HOME),,$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TEABERRY_CONFIG)) \
  WORK_HOME=$(abspath $(TEABERRY_BUILD)) \
  NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan ir_estimate ir_offsets gpl place cts grt route route_fix finish

synth:
	$(TEABERRY_ORFS) synth

floorplan:
	$(TEABERRY_ORFS) floorplan

ir_estimate: floorplan
	$(TEABERRY_ORFS) run RUN_SCRIPT=$(TEABERRY_FLOW_DIR)/ir_estimate.tcl RUN_LOG_NAME_STEM=2_5_ir_estimate

# IR drop at every bump offset across one pitch, on the routed database,
# with the SRAMs at 4 mW (TEABERRY_IR_SRAM=fixed) or at their Liberty power
# where that is higher (liberty)
TEABERRY_IR_SRAM ?= fixed
export TEABERRY_IR_SRAM
ir_offsets:
	$(TEABERRY_ORFS) TEABERRY_IR_STAGE=6_final run RUN_SCRIPT=$(TEABERRY_FLOW_DIR)/ir_offsets.tcl \
	  RUN_LOG_NAME_STEM=6_2_ir_offsets_$(TEABERRY_IR_SRAM)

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
