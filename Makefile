SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/teaberry.toml

.PHONY: all cases model-test bench ci picture signoff views ir_offsets stamps_commit

all: place

include flow/flow.mk

cases:
	$(PYTHON) tests/cases/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

bench: kit
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci:
	bash scripts/ci.sh

# layout picture for the README, from the placed database
PICTURE_ODB ?= build/teaberry/results/asap7/teaberry/base/3_place.odb
picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_PNG=build/layout_full.png \
	  openroad -gui -no_splash -exit scripts/layout_picture.tcl
	convert build/layout_full.png -resize 800x -colors 64 -strip runs/layout.png

# hand-off views of a routed results folder (this build's unless named)
# and their arcs beside the block's own STA
FINAL_DIR := $(TEABERRY_BUILD)/results/asap7/teaberry/base
VIEWS_DB  ?= $(FINAL_DIR)
VIEWS_DIR ?= build/views

views: $(VIEWS_DB)/6_final.odb
	VIEWS_ORFS="$(TEABERRY_ORFS)" bash scripts/views.sh $(VIEWS_DB) $(VIEWS_DIR)

# IR drop at every bump offset across one pitch on the routed database, with
# each instance at the power of its sign-off run and the SRAMs at 4 mW
# (TEABERRY_IR_SRAM=fixed) or as sign-off takes them (signoff)
TEABERRY_IR_SRAM ?= fixed
export TEABERRY_IR_SRAM
IR_OUT ?= build/ir_offsets/teaberry_$(TEABERRY_IR_SRAM)

ir_offsets:
	bash scripts/ir_offsets.sh $(FINAL_DIR)/6_final.odb build/signoff/teaberry $(IR_OUT)

# Each part of make signoff leaves a stamp once it has passed, so a second
# make signoff on the same build folder redoes only the parts without one.
# A build folder stamped at another commit is refused.
STAMPS        = build/stamps
RELEASE      ?= 0
SIGNOFF_PART ?= bash scripts/signoff.sh
STAMP         = env NUM_CORES=$(NUM_CORES) RELEASE=$(RELEASE) bash scripts/stamp.sh

signoff: $(STAMPS)/checks.txt $(STAMPS)/own_checks.txt
	@cat build/record.txt

stamps_commit:
	@env RELEASE=$(RELEASE) bash scripts/stamp.sh check $(STAMPS)

$(STAMPS)/signoff.txt $(STAMPS)/own_checks.txt: $(STAMPS)/flow.txt
$(STAMPS)/checks.txt: $(STAMPS)/signoff.txt

$(STAMPS)/%.txt: | stamps_commit
	$(STAMP) $@ $(SIGNOFF_PART) $*
