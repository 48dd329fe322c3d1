DESIGN = ludlow_dpd
THREADS = 8
PACKAGE = rtl/ludlow_dpd_pkg.sv
RTL_LIST := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A memory depth other than the committed one builds from a copy of the package, in a build folder of its own, and so
# does a speed grade, from the patched copies in its folder (make fast-src).
MEMORY_DEPTH ?=
GRADE ?=
ifneq ($(GRADE),)
BUILD ?= build/$(DESIGN)_$(GRADE)
RTL = $(addprefix $(BUILD)/src/,$(RTL_LIST))
else ifeq ($(MEMORY_DEPTH),)
BUILD ?= build/$(DESIGN)
RTL = $(RTL_LIST)
else
BUILD ?= build/$(DESIGN)_m$(MEMORY_DEPTH)
RTL = $(patsubst $(PACKAGE),$(BUILD)/ludlow_dpd_pkg.sv,$(RTL_LIST))
endif

# A speed grade other than the release's (GRADE=fast) takes its settings from flow/grade_$(GRADE).tcl and its
# constraints from constraints/$(GRADE)/; GRADE unset builds the release grade.
ifeq ($(GRADE),)
SDC_DIR = constraints
GRADE_FILES =
else
SDC_DIR = constraints/$(GRADE)
GRADE_FILES = flow/grade_$(GRADE).tcl constraints/scan_shift.sdc
endif

export BUILD_DIR = $(BUILD)
export RTL_FILES = $(RTL)
export GRADE
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
RUN = flow/stage.sh
COMMON = flow/settings.tcl flow/load.tcl $(GRADE_FILES)
SDC = $(SDC_DIR)/func.sdc $(SDC_DIR)/scan_shift.sdc constraints/environment.sdc
SIGNOFF = signoff run -j $(THREADS) signoff/$(DESIGN).toml

.PHONY: all synth floorplan slices place repair report paths image checks ci-flow ci early cells clean \
  scan cts global_route route eco final gds clocks crossings slices-final spares image-final layout views views-check signoff \
  views-commit scan-shift reset-x slvt-final scan-shift-cut reset-x-lost-reset clocks-late-sram

all: report image

synth:
ifneq ($(MEMORY_DEPTH),)
	@mkdir -p $(BUILD)
	@sed 's/localparam int MEMORY_DEPTH = [0-9]*;/localparam int MEMORY_DEPTH = $(MEMORY_DEPTH);/' $(PACKAGE) > $(BUILD)/ludlow_dpd_pkg.sv
endif
	@$(RUN) synth "$(RTL) flow/synth.tcl flow/settings.tcl $(GRADE_FILES)" "$(BUILD)/synth.v" yosys -c flow/synth.tcl

floorplan: synth
	@$(RUN) floorplan "$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(COMMON)" "$(BUILD)/floorplan.odb" \
	  $(OPENROAD) flow/floorplan.tcl

slices: floorplan
	@$(RUN) slices "$(BUILD)/floorplan.odb flow/slices.tcl $(COMMON)" "$(BUILD)/slices.odb $(BUILD)/slices.txt" \
	  $(OPENROAD) flow/slices.tcl

place: slices
	@$(RUN) place "$(BUILD)/slices.odb flow/place.tcl flow/spares.tcl $(SDC) $(COMMON)" "$(BUILD)/place.odb $(BUILD)/spare_clusters.txt" $(OPENROAD) flow/place.tcl

repair: place
	@$(RUN) repair "$(BUILD)/place.odb flow/repair.tcl $(SDC) $(COMMON)" "$(BUILD)/repair.odb" $(OPENROAD) flow/repair.tcl

report: repair
	@$(RUN) report "$(BUILD)/repair.odb $(BUILD)/slices.txt flow/report.tcl $(SDC) $(COMMON)" "$(BUILD)/repair_summary.txt" \
	  env REPORT_STAGE=repair $(OPENROAD) flow/report.tcl
	@$(RUN) displacement "$(BUILD)/repair.odb $(BUILD)/slices.txt flow/displacement.tcl" "$(BUILD)/repair_displacement.txt" \
	  env DATABASE=$(BUILD)/repair.odb $(OPENROAD) flow/displacement.tcl
	@cat $(BUILD)/repair_summary.txt $(BUILD)/repair_displacement.txt

# worst setup paths by class (forward stage, SRAM, engine, register file, crossings, ports) with the scan flops in
PATHS_STAGE ?= scan
paths: scan
	@$(RUN) paths-$(PATHS_STAGE) "$(BUILD)/$(PATHS_STAGE).odb $(BUILD)/slices.txt flow/paths.tcl $(SDC) $(COMMON)" \
	  "$(BUILD)/$(PATHS_STAGE)_classes.txt" env REPORT_STAGE=$(PATHS_STAGE) $(OPENROAD) flow/paths.tcl
	@cat $(BUILD)/$(PATHS_STAGE)_classes.txt

image: repair
	@$(RUN) image "$(BUILD)/repair.odb flow/image.tcl" "$(BUILD)/repair.png" env DATABASE=$(BUILD)/repair.odb $(OPENROAD) flow/image.tcl

# back end: every stage starts from the database of the one before
BACKEND = $(COMMON) flow/backend.tcl

scan: repair
	@$(RUN) scan "$(BUILD)/repair.odb flow/scan.tcl flow/settings.tcl $(GRADE_FILES)" "$(BUILD)/scan.odb $(BUILD)/scan_chains.txt" \
	  env DATABASE=$(BUILD)/repair.odb $(OPENROAD) flow/scan.tcl

cts: scan
	@$(RUN) cts "$(BUILD)/scan.odb $(BUILD)/slices.txt flow/cts.tcl $(SDC) $(BACKEND)" "$(BUILD)/cts.odb" \
	  $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(RUN) global_route "$(BUILD)/cts.odb $(BUILD)/slices.txt flow/global_route.tcl $(SDC) $(BACKEND)" \
	  "$(BUILD)/global_route.odb" $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(RUN) route "$(BUILD)/global_route.odb flow/route.tcl $(BACKEND)" "$(BUILD)/route.odb $(BUILD)/route.spef" \
	  $(OPENROAD) flow/route.tcl

eco: route
	@$(RUN) eco "$(BUILD)/route.odb $(BUILD)/route.spef $(BUILD)/slices.txt flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl \
	  $(SDC) $(BACKEND)" "$(BUILD)/eco.odb" env ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) flow/eco.sh $(THREADS)

# the ECO's setup margin, where a level needs its own (flow/eco.tcl)
ECO_SETUP_MARGIN_PS ?=

# The final views come from the ECO's database; FINAL_FROM=route takes the routed one without the ECO.
FINAL_FROM ?= eco

final: $(FINAL_FROM)
	@$(RUN) final "$(BUILD)/$(FINAL_FROM).odb flow/final.tcl $(SDC) $(BACKEND)" \
	  "$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final_summary.txt" \
	  env FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/final.tcl
	@cat $(BUILD)/final_summary.txt

gds: final
	@$(RUN) gds "$(BUILD)/final.def flow/gds.py" "$(BUILD)/final.gds" $(PYTHON_EXE) flow/gds.py $(BUILD)

# clock report at each corner; fails on the plan's rules that sign-off does not measure (axi_clk to core_clk mean,
# SRAM clock lead at the fast corner)
clocks: final
	@status=0; \
	for corner in WC TC BC; do \
	  CORNER=$$corner DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(OPENROAD) flow/checks/clocks.tcl \
	    > $(BUILD)/final_clocks_$$corner.log 2>&1 || status=1; \
	  cat $(BUILD)/final_clocks_$$corner.txt || status=1; \
	done; \
	exit $$status

# paths between the two clocks of each mode, per direction and check, at each corner; fails when it cannot read a
# clock pair, mode or corner (six runs side by side, two threads each)
CROSSING_THREADS = 2
REPORT_OPENROAD = openroad -no_init -no_splash -threads $(CROSSING_THREADS) -exit
crossings: final
	@status=0; pids=""; \
	for mode in func scan_shift; do for corner in WC TC BC; do \
	  rm -f $(BUILD)/final_crossings_$${mode}_$$corner.txt; \
	  env CORNER=$$corner MODE=$$mode DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef \
	    $(REPORT_OPENROAD) flow/checks/crossings.tcl > $(BUILD)/final_crossings_$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func scan_shift; do for corner in WC TC BC; do \
	  grep -h "crossings FAILED" $(BUILD)/final_crossings_$${mode}_$$corner.log; \
	  cat $(BUILD)/final_crossings_$${mode}_$$corner.txt || status=1; \
	done; done; \
	[ $$status = 0 ] || echo "crossings FAILED"; \
	exit $$status

# spare cells on the final database: by type and cluster, the largest distance from a standard cell to a cluster,
# ties, open outputs, scan chains and what lies within reach of each control unit; fails on a broken rule
spares: final
	DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/checks/spares.tcl

# fails when a scripted register lies farther from its site than the bound
slices-final: final
	@$(RUN) displacement-final "$(BUILD)/final.odb $(BUILD)/slices.txt flow/displacement.tcl" "$(BUILD)/final_displacement.txt" \
	  env DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/displacement.tcl
	@cat $(BUILD)/final_displacement.txt
	@head -1 $(BUILD)/final_displacement.txt | grep -q ', 0 over ' || { echo "slices-final: registers over the bound"; exit 1; }

image-final: final
	@$(RUN) image-final "$(BUILD)/final.odb flow/image.tcl flow/image_route.tcl" "$(BUILD)/final.png $(BUILD)/final_clock.png" \
	  env DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/image_route.tcl
	@$(RUN) image-spares "$(BUILD)/final.odb flow/image_spares.tcl" "$(BUILD)/final_spares.png" \
	  env DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/image_spares.tcl

layout: gds image-final

# hand-off views: GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode
VIEWS = $(BUILD)/views
VIEW_INPUTS = $(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl flow/views_liberty.py $(SDC_DIR)/views.sdc $(SDC) \
  $(BACKEND)
views: gds
	@for corner in SS TT FF; do \
	  $(RUN) views-$$corner "$(VIEW_INPUTS)" "$(VIEWS)/$(DESIGN)_$$corner.lib" \
	    env VIEW=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	@$(RUN) views-func "$(VIEW_INPUTS)" "$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc" \
	  env VIEW=func $(OPENROAD) flow/views.tcl
	@$(RUN) views-scan_shift "$(VIEW_INPUTS)" "$(VIEWS)/$(DESIGN)_scan_shift.sdc" \
	  env VIEW=scan_shift $(OPENROAD) flow/views.tcl
	@cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	@cp $(BUILD)/final.v $(VIEWS)/$(DESIGN).v
	@cp $(BUILD)/final.spef $(VIEWS)/$(DESIGN).spef
	@ls -l $(VIEWS)

# own gate-level checks on the final netlist
scan-shift: final
	scripts/scan_shift.sh $(BUILD)/final.odb $(BUILD)/scan_chains.txt

reset-x: synth final
	scripts/reset_x.sh $(BUILD)/synth.v
	scripts/reset_x.sh $(BUILD)/final.odb

slvt-final: final
	DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/checks/slvt.tcl

# the router's own check over the die, with the tiles as stored and moved by half a tile; fails on a marker outside
# the allowed tile-edge classes
.PHONY: router-drc router-drc-near-wires
router-drc: final
	DATABASE=$(BUILD)/final.odb $(OPENROAD) flow/checks/router_drc.tcl

# the own scan, reset and clock checks must fail on these broken inputs
scan-shift-cut: scan
	@mkdir -p build/dft
	env DATABASE=$(BUILD)/scan.odb OUTPUT=build/dft/scan_cut.odb $(OPENROAD) tests/cases/scan_cut.tcl
	! scripts/scan_shift.sh build/dft/scan_cut.odb $(BUILD)/scan_chains.txt

clocks-late-sram: final
	@mkdir -p build/dft
	env DATABASE=$(BUILD)/final.odb OUTPUT=build/dft/late_sram_clock.odb $(OPENROAD) tests/cases/late_sram_clock.tcl
	! env CORNER=BC DATABASE=build/dft/late_sram_clock.odb $(OPENROAD) flow/checks/clocks.tcl

router-drc-near-wires: final
	@mkdir -p build/dft
	env DATABASE=$(BUILD)/final.odb OUTPUT=build/dft/near_wires.odb $(OPENROAD) tests/cases/near_wires.tcl
	! env BUILD_DIR=build/dft DATABASE=build/dft/near_wires.odb $(OPENROAD) flow/checks/router_drc.tcl
	grep -q '^router drc FAILED: confirmed marker, .*Metal Spacing on M4 .*net:near_wire_a net:near_wire_b' build/dft/final_router_drc.txt

reset-x-lost-reset: synth
	@mkdir -p build/dft
	tclsh tests/cases/lost_reset.tcl $(BUILD)/synth.v build/dft/lost_reset.v
	! scripts/reset_x.sh build/dft/lost_reset.v

# each Liberty view against the flat timing of the final database at its corner
views-check: views
	@status=0; \
	for corner in SS TT FF; do THREADS=$(THREADS) scripts/views_check.sh $$corner || status=1; done; \
	exit $$status

# The LEF and Liberty views are committed under views/, each with the generator's first line that make views writes.
views-commit: views
	@mkdir -p views
	@for file in $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_TT.lib $(VIEWS)/$(DESIGN)_FF.lib; do \
	  head -1 $$file | grep -q 'generated by flow/views.tcl' || \
	    { echo "views-commit: $$file lacks the generator line"; exit 1; }; \
	  cp $$file views/ || exit 1; \
	done
	@ls -l views

# The own checks (clock rules, crossing report, slice report, spare cells, scan shift, four-state reset, SLVT share,
# Liberty views against the flat timing) and the sign-off command all run at each level, and the target fails at the
# end if any of them failed. The grade fast builds and signs off beside the release's two levels, at its own thread
# count, with its output in build/ludlow_dpd_fast.signoff.log.
signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory fast-signoff > build/$(FAST).signoff.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory release-signoff || status=1; \
	wait $$fast || { echo "signoff: $(FAST) failed"; status=1; }; \
	echo "signoff: $(FAST), from build/$(FAST).signoff.log"; cat build/$(FAST).signoff.log; \
	exit $$status

# SIGNOFF_FLAGS=--release holds every level's sign-off to the release bars in the same run
SIGNOFF_FLAGS ?=

# own checks at each level
LEVEL_CHECKS = clocks crossings slices-final spares scan-shift reset-x slvt-final views-check router-drc dropin

release-signoff: layout views bench-src
	@status=0; \
	for check in $(LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	exit $$status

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

ci: ci-flow bench-src fast-src
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).ci
	signoff run -j $(THREADS) signoff/$(DESIGN)_fast.toml --only lock,design,bench --out build/signoff/$(DESIGN)_fast.ci

# cell counts of the first synthesis at both memory depths
cells:
	$(MAKE) synth MEMORY_DEPTH=2
	$(MAKE) synth MEMORY_DEPTH=3
	@grep -H "cells$$" build/$(DESIGN)_m2/synth_stat.txt build/$(DESIGN)_m3/synth_stat.txt

clean:
	rm -rf $(BUILD)

-include model/model.mk

# ---------------------------------------------------------------------------------------------------------------
# The bench is the locked tb/ with the project's patches in tests/bench/, applied to copies in a build folder's src/.
BENCH_PATCHES = tests/bench/clip.patch tests/bench/reset_scan.patch

# Copies of rtl/ and tb/ with a list of patches, in a build folder's src/; rewritten only when their content differs.
# $(call patched_sources,TARGET,BUILD,PATCHES)
define patched_sources
	@rm -rf $(2)/src.new && mkdir -p $(2)/src.new
	@cp -r rtl tb $(2)/src.new/
	@cd $(2)/src.new && for patch in $(3); do \
	  patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || { echo "$(1): $$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(2)/src ] && diff -r -q $(2)/src $(2)/src.new >/dev/null; then \
	  rm -rf $(2)/src.new; echo "$(1): up to date"; \
	else rm -rf $(2)/src && mv $(2)/src.new $(2)/src && echo "$(1): patched copies in $(2)/src"; fi
endef

.PHONY: bench-src dropin

# copies of rtl/ and tb/ with the bench's patches, which design.json names
bench-src:
	$(call patched_sources,bench-src,build/$(DESIGN),$(BENCH_PATCHES))

# the abstract against release 1.4's: same size, symmetry and pins, so that the chip takes the block in the same slot
dropin: views
	python3 scripts/lef_dropin.py views/eco1/$(DESIGN).lef $(VIEWS)/$(DESIGN).lef

# ---------------------------------------------------------------------------------------------------------------
# Level ludlow_dpd_fast: the speed grade fast at 1351.68 MHz (specification, section Speed grade fast), a new build
# from synthesis of the release's RTL (with the grade's own patches in grades/fast/, where there are any) in the
# release's outline and pins. Its bench is the release's; the grade's design file sets only +period_ns. It builds at a
# thread count of its own (flow/grade_fast.tcl), beside the release's level.
FAST = $(DESIGN)_fast
FAST_BUILD = build/$(FAST)
FAST_SRC = $(FAST_BUILD)/src
FAST_RTL = $(addprefix $(FAST_SRC)/,$(RTL_LIST))
FAST_PATCHES = $(BENCH_PATCHES) $(sort $(wildcard grades/fast/*.patch))
FAST_THREADS = 6
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL="$(FAST_RTL)" GRADE=fast THREADS=$(FAST_THREADS) \
  CROSSING_THREADS=1 ECO_SETUP_MARGIN_PS=16
FAST_SIGNOFF = signoff run -j $(FAST_THREADS) signoff/$(FAST).toml

.PHONY: fast-src fast-synth fast-place fast-global-route fast fast-dropin fast-checks fast-signoff fast-views-commit release-signoff

fast-src:
	$(call patched_sources,fast-src,$(FAST_BUILD),$(FAST_PATCHES))

fast-synth: fast-src
	@$(FAST_MAKE) synth

# the placed and repaired design, its report and picture, where the grade's ideas are judged
fast-place: fast-src
	@$(FAST_MAKE) report paths image

# the clock tree and global route, where the routed timing is first judged
fast-global-route: fast-src
	@$(FAST_MAKE) global_route

# the level's layout and views
fast: fast-src
	@$(FAST_MAKE) layout views

# the grade's abstract against release 1.4's
fast-dropin: fast
	python3 scripts/lef_dropin.py views/eco1/$(DESIGN).lef $(FAST_BUILD)/views/$(DESIGN).lef

# the own checks at the level
fast-checks: fast
	@status=0; \
	for check in $(filter-out dropin,$(LEVEL_CHECKS)); do \
	  $(FAST_MAKE) $$check || { echo "signoff: $(FAST) $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory fast-dropin || status=1; \
	exit $$status

# the level's own checks and its sign-off
fast-signoff: fast
	@status=0; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(FAST_SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(FAST) || status=1; \
	exit $$status

fast-views-commit: fast
	@mkdir -p views/fast
	@for file in $(FAST_BUILD)/views/$(DESIGN).lef $(FAST_BUILD)/views/$(DESIGN)_SS.lib $(FAST_BUILD)/views/$(DESIGN)_TT.lib \
	  $(FAST_BUILD)/views/$(DESIGN)_FF.lib; do \
	  head -1 $$file | grep -q 'generated by flow/views.tcl' || \
	    { echo "fast-views-commit: $$file lacks the generator line"; exit 1; }; \
	  cp $$file views/fast/ || exit 1; \
	done
	@ls -l views/fast
