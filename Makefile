DESIGN = ludlow_dpd
THREADS = 8
PACKAGE = rtl/ludlow_dpd_pkg.sv
RTL_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A memory depth other than the committed one builds from a copy of the package, in a build folder of its own.
MEMORY_DEPTH ?=
ifeq ($(MEMORY_DEPTH),)
BUILD ?= build/$(DESIGN)
RTL = $(RTL_LIST)
else
BUILD ?= build/$(DESIGN)_m$(MEMORY_DEPTH)
RTL = $(patsubst $(PACKAGE),$(BUILD)/ludlow_dpd_pkg.sv,$(RTL_LIST))
endif

export BUILD_DIR = $(BUILD)
export RTL_FILES = $(RTL)
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
RUN = flow/stage.sh
COMMON = flow/settings.tcl flow/load.tcl
SDC = constraints/func.sdc constraints/scan_shift.sdc constraints/environment.sdc
SIGNOFF = signoff run -j $(THREADS) signoff/$(DESIGN).toml

.PHONY: all synth floorplan slices place repair report image checks ci-flow ci early cells clean

all: report image

synth:
ifneq ($(MEMORY_DEPTH),)
	@mkdir -p $(BUILD)
	@sed 's/localparam int MEMORY_DEPTH = [0-9]*;/localparam int MEMORY_DEPTH = $(MEMORY_DEPTH);/' $(PACKAGE) > $(BUILD)/ludlow_dpd_pkg.sv
endif
	@$(RUN) synth "$(RTL) flow/synth.tcl flow/settings.tcl" "$(BUILD)/synth.v" yosys -c flow/synth.tcl

floorplan: synth
	@$(RUN) floorplan "$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(COMMON)" "$(BUILD)/floorplan.odb" \
	  $(OPENROAD) flow/floorplan.tcl

slices: floorplan
	@$(RUN) slices "$(BUILD)/floorplan.odb flow/slices.tcl $(COMMON)" "$(BUILD)/slices.odb $(BUILD)/slices.txt" \
	  $(OPENROAD) flow/slices.tcl

place: slices
	@$(RUN) place "$(BUILD)/slices.odb flow/place.tcl $(SDC) $(COMMON)" "$(BUILD)/place.odb" $(OPENROAD) flow/place.tcl

repair: place
	@$(RUN) repair "$(BUILD)/place.odb flow/repair.tcl $(SDC) $(COMMON)" "$(BUILD)/repair.odb" $(OPENROAD) flow/repair.tcl

report: repair
	@$(RUN) report "$(BUILD)/repair.odb $(BUILD)/slices.txt flow/report.tcl $(SDC) $(COMMON)" "$(BUILD)/repair_summary.txt" \
	  env REPORT_STAGE=repair $(OPENROAD) flow/report.tcl
	@$(RUN) displacement "$(BUILD)/repair.odb $(BUILD)/slices.txt flow/displacement.tcl" "$(BUILD)/repair_displacement.txt" \
	  env DATABASE=$(BUILD)/repair.odb $(OPENROAD) flow/displacement.tcl
	@cat $(BUILD)/repair_summary.txt $(BUILD)/repair_displacement.txt

image: repair
	@$(RUN) image "$(BUILD)/repair.odb flow/image.tcl" "$(BUILD)/repair.png" env DATABASE=$(BUILD)/repair.odb $(OPENROAD) flow/image.tcl

# own checks of the placed design against the targets
checks: place
	MODE=func LEGAL=0 DATABASE=$(BUILD)/place.odb $(OPENROAD) flow/checks/design.tcl
	MODE=scan_shift LEGAL=0 DATABASE=$(BUILD)/place.odb $(OPENROAD) flow/checks/design.tcl
	MODE=func LEGAL=1 DATABASE=$(BUILD)/floorplan.odb $(OPENROAD) flow/checks/design.tcl
	DATABASE=$(BUILD)/place.odb $(OPENROAD) flow/checks/slvt.tcl
	START=1 DATABASE=$(BUILD)/floorplan.odb $(OPENROAD) flow/checks/utilization.tcl
	START=0 DATABASE=$(BUILD)/place.odb $(OPENROAD) flow/checks/utilization.tcl
	DATABASE=$(BUILD)/place.odb $(OPENROAD) flow/checks/floorplan.tcl

early: place
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/$(DESIGN).early

ci-flow: checks early

ci: ci-flow
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).ci

# cell counts of the first synthesis at both memory depths
cells:
	$(MAKE) synth MEMORY_DEPTH=2
	$(MAKE) synth MEMORY_DEPTH=3
	@grep -H "cells$$" build/$(DESIGN)_m2/synth_stat.txt build/$(DESIGN)_m3/synth_stat.txt

clean:
	rm -rf $(BUILD)

-include model/model.mk
