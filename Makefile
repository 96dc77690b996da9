# fpe implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW ?= build/flow
KIT_UPDATE := build/kit_update
export FLOW_DIR := $(FLOW)
LOGS := $(FLOW)/logs
DESIGN_JSON ?= design.json
export DESIGN_JSON
FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
CONFIG := flow/config.tcl flow/libraries.tcl
LAYOUT_CONFIG := $(CONFIG) flow/layout_config.tcl
RTL := $(wildcard rtl/*.sv)

.PHONY: synth floorplan scan pdn global_place stitch place report check-floorplan test-check-floorplan ci-place clean-flow \
  cts global_route route_detailed route repair antennas finish gds views final-report signoff

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
global_place: $(FLOW)/global_place.odb
stitch: $(FLOW)/stitch.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
global_route: $(FLOW)/global_route.odb
route_detailed: $(FLOW)/route_detailed.odb
route: $(FLOW)/route.odb
repair: $(FLOW)/repair.odb
antennas: $(FLOW)/antennas.odb
finish: $(FLOW)/final.odb

# Input sums
# Every stage depends on a file of its inputs' sums, and that file is rewritten only when a sum
# changes. A touched file or a new checkout over existing results then redoes nothing, while a
# changed input redoes its stage and each later stage whose input then differs. Sums that are
# first taken beside an existing result are dated at the epoch, so that the result stays valid,
# unless a checkpoint that it was built from is newer.
# The sums are also taken under make -n, which therefore lists the first stage that would run
# but not the stages after it.
SUMS := $(FLOW)/sums
.PHONY: FORCE
FORCE:

$(SUMS)/%.sum: FORCE
	+@scripts/stage_sums.sh $@ $(FLOW)/$* $(filter-out FORCE,$^)

$(SUMS)/views/%.sum: FORCE
	+@scripts/stage_sums.sh $@ $(VIEWS)/$* $(filter-out FORCE,$^)

# Synthesis
$(SUMS)/synth.v.sum: flow/synth.tcl $(CONFIG) $(RTL) $(DESIGN_JSON)
$(FLOW)/synth.v: $(SUMS)/synth.v.sum
	mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	grep -E '^synth:' $(LOGS)/synth.log

# Layout stages, each from the previous checkpoint
$(SUMS)/floorplan.odb.sum: flow/floorplan.tcl $(FLOW)/synth.v constraints/fpe_func.sdc $(CONFIG)
$(SUMS)/scan.odb.sum: flow/scan.tcl $(FLOW)/floorplan.odb constraints/fpe_func.sdc $(CONFIG)
$(SUMS)/pdn.odb.sum: flow/pdn.tcl $(FLOW)/scan.odb constraints/fpe_func.sdc $(CONFIG)
$(SUMS)/global_place.odb.sum: flow/global_place.tcl flow/parasitics.tcl $(FLOW)/pdn.odb constraints/fpe_func.sdc $(CONFIG)
$(SUMS)/stitch.odb.sum: flow/stitch.tcl flow/scan_trace.tcl $(FLOW)/global_place.odb $(CONFIG)
$(SUMS)/place.odb.sum: flow/place.tcl flow/parasitics.tcl $(FLOW)/stitch.odb constraints/fpe_func.sdc $(CONFIG)

$(SUMS)/cts.odb.sum: flow/cts.tcl flow/clock_report.tcl flow/scan_trace.tcl flow/parasitics.tcl $(FLOW)/place.odb \
  constraints/fpe_func.sdc $(LAYOUT_CONFIG)
# In the ECO's folder the routed database is the frozen one with the banned cells replaced and
# their nets routed again, then repaired at the new capacitance, and every later stage runs
# on the updated kit (make eco)
ifdef ECO_INPUT
$(SUMS)/eco_routed.odb.sum: eco/route_eco.tcl eco/swap_cells.tcl eco/guides_eco.tcl eco/clock_wires.tcl $(KIT_UPDATE)/replacements.tcl $(ECO_INPUT) \
  flow/route_config.tcl $(LAYOUT_CONFIG)
$(FLOW)/eco_routed.odb: $(SUMS)/eco_routed.odb.sum
	mkdir -p $(LOGS)
	/usr/bin/time -f 'eco_route %e s' -o $(LOGS)/eco_route.time $(OPENROAD) eco/route_eco.tcl 2>&1 | tee $(LOGS)/eco_route.log \
	  | grep -E '^(eco|swap|clock_wires):|ERROR'
	cat $(LOGS)/eco_route.time
$(SUMS)/route.odb.sum: eco/repair_eco.tcl eco/eco_session.tcl eco/clock_wires.tcl $(KIT_UPDATE)/replacements.tcl \
  $(FLOW)/eco_routed.odb flow/route_config.tcl flow/route_repair.tcl flow/clock_report.tcl flow/parasitics.tcl constraints/fpe_func.sdc \
  $(LAYOUT_CONFIG)
$(FLOW)/route.odb: $(SUMS)/route.odb.sum
	mkdir -p $(LOGS)
	/usr/bin/time -f 'eco_repair %e s' -o $(LOGS)/route.time $(OPENROAD) eco/repair_eco.tcl 2>&1 | tee $(LOGS)/route.log \
	  | grep -E '^(eco|clock_wires|repair)[a-z_0-9]*:|ERROR'
	cat $(LOGS)/route.time
else
$(SUMS)/global_route.odb.sum: flow/global_route.tcl flow/route_config.tcl flow/route_repair.tcl flow/clock_report.tcl flow/parasitics.tcl \
  $(FLOW)/cts.odb constraints/fpe_func.sdc $(LAYOUT_CONFIG)
$(SUMS)/route_detailed.odb.sum: flow/route_detailed.tcl flow/macro_diodes.tcl flow/route_config.tcl flow/route_repair.tcl flow/clock_report.tcl \
  flow/parasitics.tcl $(FLOW)/global_route.odb constraints/fpe_func.sdc $(LAYOUT_CONFIG)
$(SUMS)/route.odb.sum: flow/route.tcl flow/route_config.tcl flow/route_repair.tcl flow/clock_report.tcl flow/parasitics.tcl $(FLOW)/route_detailed.odb \
  constraints/fpe_func.sdc $(LAYOUT_CONFIG)
endif

$(SUMS)/repair.odb.sum: flow/repair.tcl flow/route_config.tcl flow/route_repair.tcl flow/clock_report.tcl $(FLOW)/route.odb constraints/fpe_func.sdc $(LAYOUT_CONFIG)
$(SUMS)/antennas.odb.sum: flow/antennas.tcl flow/route_config.tcl flow/route_repair.tcl flow/clock_report.tcl $(FLOW)/repair.odb constraints/fpe_func.sdc $(LAYOUT_CONFIG)

$(FLOW)/%.odb: $(SUMS)/%.odb.sum
	mkdir -p $(LOGS)
	/usr/bin/time -f '$* %e s' -o $(LOGS)/$*.time $(OPENROAD) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log \
	  | { grep -E '^($*|route|repair)[a-z_]*:|ERROR' || true; }
	cat $(LOGS)/$*.time

# Fill, final database and DEF
$(SUMS)/final.odb.sum: flow/finish.tcl $(FLOW)/antennas.odb $(LAYOUT_CONFIG)
$(FLOW)/final.odb: $(SUMS)/final.odb.sum
	mkdir -p $(LOGS)
	/usr/bin/time -f 'finish %e s' -o $(LOGS)/finish.time $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log | grep -E '^finish:|ERROR'
	cat $(LOGS)/finish.time
	$(PYTHON_EXE) flow/layout_image.py final

# Reports and checks of the placed design
report: $(FLOW)/place.odb
	MODE=func $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report_func.log | grep -E '^report:|ERROR'
	MODE=shift $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report_shift.log | grep -E '^report:|ERROR'
	$(PYTHON_EXE) flow/layout_image.py place

check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^check_floorplan:|ERROR'

# Show that the check fails on a corrupted copy of the placed design
test-check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/corrupt_floorplan.tcl 2>&1 | tee $(LOGS)/corrupt_floorplan.log | grep -E '^corrupt:|ERROR'
	if CHECK_ODB=$(FLOW)/corrupt.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_corrupt.log 2>&1; then \
	  echo "test-check-floorplan: FAIL, the check passed a corrupted design"; exit 1; \
	fi
	grep -E '^check_floorplan: FAIL' $(LOGS)/check_corrupt.log
	grep -qE '^check_floorplan: FAIL .* um above .*, under' $(LOGS)/check_corrupt.log
	echo "test-check-floorplan: PASS, the check failed on the corrupted design"

ci-place: report check-floorplan test-check-floorplan

# Hand-off views
# The default flow keeps its views in build/views, where the sign-off configuration reads the
# GDS. Any other flow folder keeps its own, so that a trial never replaces them.
VIEWS ?= $(if $(filter build/flow,$(FLOW)),build/views,$(FLOW)/views)
export VIEWS_DIR := $(VIEWS)
CORNERS := slow typ fast
MODES := func shift
gds: $(VIEWS)/fpe.gds
views: $(VIEWS)/fpe.gds $(VIEWS)/fpe.lef $(VIEWS)/fpe.v $(CORNERS:%=$(VIEWS)/fpe_%.lib) $(CORNERS:%=$(VIEWS)/fpe_%.spef) \
  $(MODES:%=$(VIEWS)/fpe_%.sdc)

# GDS
$(SUMS)/views/fpe.gds.sum: flow/gds.py $(FLOW)/final.odb flow/config.tcl
$(VIEWS)/fpe.gds: $(SUMS)/views/fpe.gds.sum
	mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/gds.py $@ 2>&1 | tee $(LOGS)/gds.log

# Netlists and abstract
$(SUMS)/views/fpe.v.sum: flow/views.tcl $(FLOW)/final.odb $(LAYOUT_CONFIG)
$(VIEWS)/fpe.v $(VIEWS)/fpe_power.v &: $(SUMS)/views/fpe.v.sum
	mkdir -p $(LOGS)
	VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_netlist.log | grep -E '^views:|ERROR'

$(SUMS)/views/fpe.lef.sum: flow/views.tcl $(FLOW)/final.odb $(LAYOUT_CONFIG)
$(VIEWS)/fpe.lef: $(SUMS)/views/fpe.lef.sum
	mkdir -p $(LOGS)
	VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_lef.log | grep -E '^views:|ERROR'

# Parasitics of every corner from one extraction
$(SUMS)/views/fpe_typ.spef.sum: flow/views.tcl $(FLOW)/final.odb $(LAYOUT_CONFIG)
$(CORNERS:%=$(VIEWS)/fpe_%.spef) &: $(SUMS)/views/fpe_typ.spef.sum
	mkdir -p $(LOGS)
	VIEW=spef $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_spef.log | grep -E '^views:|ERROR'

# Constraints of each mode, with reference pins taken at the slow and fast corners
$(MODES:%=$(SUMS)/views/fpe_%.sdc.sum): $(SUMS)/views/fpe_%.sdc.sum: flow/views.tcl $(FLOW)/final.odb constraints/fpe_%.sdc \
  $(VIEWS)/fpe_slow.spef $(VIEWS)/fpe_fast.spef $(LAYOUT_CONFIG)
$(VIEWS)/fpe_%.sdc: $(SUMS)/views/fpe_%.sdc.sum
	mkdir -p $(LOGS)
	VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log | grep -E '^views:|ERROR'

# Timing model of each corner
$(CORNERS:%=$(SUMS)/views/fpe_%.lib.sum): $(SUMS)/views/fpe_%.lib.sum: flow/views.tcl $(FLOW)/final.odb constraints/fpe_func.sdc \
  $(VIEWS)/fpe_%.spef $(LAYOUT_CONFIG)
$(VIEWS)/fpe_%.lib: $(SUMS)/views/fpe_%.lib.sum
	mkdir -p $(LOGS)
	VIEW=liberty CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_liberty_$*.log | grep -E '^views:|ERROR'

# Timing of the routed design on the extracted parasitics
final-report: $(FLOW)/final.odb $(VIEWS)/fpe_slow.spef $(VIEWS)/fpe_fast.spef flow/final_report.tcl
	$(OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOGS)/final_report.log | grep -E '^final:|ERROR'

# Sign-off from the checkout: build every stage to GDS and views, the kit-update ECO too, then run
# the sign-off command and the project's own checks on both. The frozen block is judged before
# the ECO starts, and each part runs to its end whatever the other gave.
SIGNOFF_JOBS ?= 5
.PHONY: signoff-frozen signoff-eco
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-frozen: views
	status=0; \
	signoff run signoff/fpe.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DB=$(FLOW)/final.odb OWN_GDS=$(VIEWS)/fpe.gds || status=1; \
	exit $$status

signoff-eco: eco-views
	status=0; \
	signoff run signoff/fpe_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_DB=$(ECO)/final.odb OWN_GDS=$(ECO)/views/fpe.gds OWN_SPEF=$(ECO)/views/fpe_slow.spef \
	  OWN_CHECK_DIR=build/checks_eco || status=1; \
	$(MAKE) --no-print-directory eco-banned || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW)

# Late kit update: updated kit views in the build folder, and the ECO on the frozen database.
# The ECO folder takes the frozen routed database through the cell replacement and then the
# flow's own repair, fill and view stages, with PDK_ROOT leading to the updated kit.
ECO := build/eco
.PHONY: kit-update kit-update-test eco eco-views
kit-update: $(KIT_UPDATE)/replacements.tcl
$(KIT_UPDATE)/sums/replacements.tcl.sum: FORCE
	+@scripts/stage_sums.sh $@ $(KIT_UPDATE)/replacements.tcl eco/kit_update.py
$(KIT_UPDATE)/replacements.tcl: $(KIT_UPDATE)/sums/replacements.tcl.sum
	$(PYTHON_EXE) eco/kit_update.py --out $(KIT_UPDATE)

kit-update-test:
	PYTHON=$(PYTHON_EXE) eco/test_kit_update.sh build/kit_update_test

# The synthesized netlist with the same replacements, for the ECO's sign-off (size, equiv)
$(ECO)/synth.v: $(FLOW)/synth.v $(KIT_UPDATE)/replacements.tcl eco/map_netlist.py
	mkdir -p $(ECO)
	$(PYTHON_EXE) eco/map_netlist.py $(KIT_UPDATE)/replacements.tcl $(FLOW)/synth.v $@

eco: $(FLOW)/final.odb $(KIT_UPDATE)/replacements.tcl $(ECO)/synth.v
	PDK_ROOT=$(abspath $(KIT_UPDATE))/pdk INSTALLED_PDK_ROOT=$(PDK_ROOT) $(MAKE) --no-print-directory finish FLOW=$(ECO) ECO_INPUT=$(FLOW)/final.odb

eco-views: eco
	PDK_ROOT=$(abspath $(KIT_UPDATE))/pdk INSTALLED_PDK_ROOT=$(PDK_ROOT) $(MAKE) --no-print-directory views FLOW=$(ECO) ECO_INPUT=$(FLOW)/final.odb

# No banned instance in the ECO's final database and netlist. The test runs the same check on
# the frozen database and netlist, where it must fail.
.PHONY: eco-banned test-eco-banned eco-clock-wires
eco-banned:
	mkdir -p $(ECO)/logs
	CHECK_DB=$(ECO)/final.odb CHECK_NETLIST=$(ECO)/views/fpe.v KIT_UPDATE_DIR=$(KIT_UPDATE) \
	  $(OPENROAD) eco/check_banned.tcl 2>&1 | tee $(ECO)/logs/check_banned.log | grep -E '^check_banned:|Error'

test-eco-banned:
	mkdir -p $(ECO)/logs
	if CHECK_DB=$(FLOW)/final.odb CHECK_NETLIST=$(VIEWS)/fpe.v KIT_UPDATE_DIR=$(KIT_UPDATE) \
	    $(OPENROAD) eco/check_banned.tcl > $(ECO)/logs/check_banned_frozen.log 2>&1; then \
	  echo "test-eco-banned: FAIL, the check passed the frozen design"; exit 1; \
	fi
	grep -E '^check_banned:' $(ECO)/logs/check_banned_frozen.log
	grep -qE '^check_banned: FAIL .*final.odb holds [0-9]+ sg13g2_a21oi_1' $(ECO)/logs/check_banned_frozen.log
	grep -qE '^check_banned: FAIL .*fpe.v holds [0-9]+ sg13g2_a21oi_1' $(ECO)/logs/check_banned_frozen.log
	echo "test-eco-banned: PASS, the check failed on the frozen design"

# Clock cells and wires of the ECO's final database against the signed-off ones, which the
# ECO's route stage recorded
eco-clock-wires:
	mkdir -p $(ECO)/logs
	CLOCK_WIRES_DB=$(ECO)/final.odb CLOCK_WIRES_DIR=$(ECO)/reports \
	  $(OPENROAD) eco/compare_clock_wires.tcl 2>&1 | tee $(ECO)/logs/clock_wires.log | grep -E '^clock_wires:|Error'

# The project's own checks beside the sign-off command
include flow/own_checks.mk

# Continuous-integration checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh
