SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/teaberry.toml

.PHONY: all cases model-test bench ci picture signoff views fix fix_ir_offsets stamps_commit

all: place

include flow/flow.mk

cases:
	$(PYTHON) tests/cases/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci:
	bash scripts/ci.sh

# layout picture for the README, from the placed database
PICTURE_ODB ?= build/teaberry/results/asap7/teaberry/base/3_place.odb
picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_PNG=build/layout_full.png \
	  openroad -gui -no_splash -exit scripts/layout_picture.tcl
	convert build/layout_full.png -resize 800x -colors 64 -strip runs/layout.png

# hand-off views of a routed results folder (the frozen build's unless named,
# e.g. VIEWS_DB=$(FIX_RESULTS)) and their arcs beside the block's own STA
FINAL_DIR := $(TEABERRY_BUILD)/results/asap7/teaberry/base
VIEWS_DB  ?= $(FINAL_DIR)
VIEWS_DIR ?= build/views/frozen

views: $(VIEWS_DB)/6_final.odb
	VIEWS_ORFS="$(TEABERRY_ORFS)" bash scripts/views.sh $(VIEWS_DB) $(VIEWS_DIR)

# Release 1.1 is a functional ECO on release 1.0's kit-update database, which
# is built by release 1.0's own files in build/rel1.0, or taken from a kept
# build of run 12 with REL10_BUILD=FOLDER. Run 12 built it with NUM_CORES=14,
# and the flow's results follow the thread count.
STAMPS         = build/stamps
REL10_STAMPED := $(shell sed -n 's/^folder *//p' $(STAMPS)/rel1.0.txt 2>/dev/null)
REL10_BUILD   ?= $(or $(REL10_STAMPED),build/rel1.0/build)
FIX_START     ?= $(REL10_BUILD)/eco/results/asap7/teaberry/eco/6_final.odb
FIX_KIT       ?= $(REL10_BUILD)/eco/kit
FIX_CHAINS    ?= $(REL10_BUILD)/teaberry/results/asap7/teaberry/base/scan_chains.txt
FIX_BUILD     ?= build/fix
FIX_RESULTS    = $(FIX_BUILD)/results/asap7/teaberry/fix

fix:
	NUM_CORES=$(NUM_CORES) bash eco/fix.sh $(FIX_START) $(FIX_KIT) $(FIX_CHAINS) $(FIX_BUILD)

# IR drop at every bump offset across one pitch on the fix database, with
# each instance at the power of its sign-off run and the SRAMs at 4 mW
# (TEABERRY_IR_SRAM=fixed) or as sign-off takes them (signoff)
TEABERRY_IR_SRAM ?= fixed
export TEABERRY_IR_SRAM
FIX_IR_OUT ?= build/ir_offsets/fix_$(TEABERRY_IR_SRAM)

fix_ir_offsets:
	bash scripts/ir_offsets.sh $(FIX_RESULTS)/6_final.odb build/signoff/fix $(FIX_IR_OUT)

# Each part of make signoff leaves a stamp once it has passed, so a second
# make signoff on the same build folder redoes only the parts without one.
# A build folder stamped at another commit is refused.
RELEASE      ?= 0
SIGNOFF_PART ?= bash scripts/signoff.sh
STAMP         = env NUM_CORES=$(NUM_CORES) RELEASE=$(RELEASE) REL10_BUILD=$(REL10_BUILD) bash scripts/stamp.sh

signoff: $(STAMPS)/identity.txt $(STAMPS)/fix_synth.txt $(STAMPS)/fix_own_checks.txt $(STAMPS)/fix_checks.txt
	@cat build/record.txt

stamps_commit:
	@env RELEASE=$(RELEASE) bash scripts/stamp.sh check $(STAMPS) $(REL10_BUILD)

$(STAMPS)/identity.txt: $(STAMPS)/rel1.0.txt
$(STAMPS)/fix.txt: $(STAMPS)/identity.txt
$(STAMPS)/fix_signoff.txt: $(STAMPS)/fix.txt $(STAMPS)/fix_synth.txt
$(STAMPS)/fix_own_checks.txt: $(STAMPS)/fix.txt
$(STAMPS)/fix_checks.txt: $(STAMPS)/fix_signoff.txt

$(STAMPS)/%.txt: | stamps_commit
	$(STAMP) $@ $(SIGNOFF_PART) $*
