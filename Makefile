# fpe implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
DESIGN_JSON ?= design.json
export DESIGN_JSON
OPENROAD := openroad -exit -no_init -threads 8
CONFIG := flow/config.tcl flow/libraries.tcl
LAYOUT_CONFIG := $(CONFIG) flow/layout_config.tcl
RTL := $(wildcard rtl/*.sv)

.PHONY: synth floorplan scan pdn global_place stitch place report check-floorplan test-check-floorplan ci-place clean-flow \
  cts route finish gds views signoff

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
global_place: $(FLOW)/global_place.odb
stitch: $(FLOW)/stitch.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
finish: $(FLOW)/final.odb

# Synthesis
$(FLOW)/synth.v: flow/synth.tcl $(CONFIG) $(RTL) $(DESIGN_JSON)
	mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	grep -E '^synth:' $(LOGS)/synth.log

# Layout stages, each from the previous checkpoint
$(FLOW)/floorplan.odb: flow/floorplan.tcl $(FLOW)/synth.v constraints/fpe_func.sdc $(CONFIG)
$(FLOW)/scan.odb: flow/scan.tcl $(FLOW)/floorplan.odb
$(FLOW)/pdn.odb: flow/pdn.tcl $(FLOW)/scan.odb
$(FLOW)/global_place.odb: flow/global_place.tcl flow/parasitics.tcl $(FLOW)/pdn.odb
$(FLOW)/stitch.odb: flow/stitch.tcl flow/scan_trace.tcl $(FLOW)/global_place.odb
$(FLOW)/place.odb: flow/place.tcl flow/parasitics.tcl $(FLOW)/stitch.odb

$(FLOW)/cts.odb: flow/cts.tcl flow/clock_report.tcl flow/scan_trace.tcl flow/parasitics.tcl $(FLOW)/place.odb constraints/fpe_func.sdc \
  $(LAYOUT_CONFIG)
$(FLOW)/route.odb: flow/route.tcl flow/clock_report.tcl flow/parasitics.tcl $(FLOW)/cts.odb $(LAYOUT_CONFIG)

$(FLOW)/%.odb:
	mkdir -p $(LOGS)
	/usr/bin/time -f '$* %e s' -o $(LOGS)/$*.time $(OPENROAD) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log | grep -E '^$*[a-z_]*:|ERROR'
	cat $(LOGS)/$*.time

# Fill, final database and DEF
$(FLOW)/final.odb: flow/finish.tcl $(FLOW)/route.odb $(LAYOUT_CONFIG)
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
	echo "test-check-floorplan: PASS, the check failed on the corrupted design"

ci-place: report check-floorplan test-check-floorplan

# Hand-off views
VIEWS := build/views
CORNERS := slow fast typ
MODES := func shift
gds: $(VIEWS)/fpe.gds
views: $(VIEWS)/fpe.gds $(VIEWS)/fpe.v $(MODES:%=$(VIEWS)/fpe_%.sdc) $(CORNERS:%=$(VIEWS)/fpe_%.lib)

$(VIEWS)/fpe.gds: flow/gds.py $(FLOW)/final.odb $(CONFIG)
	mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/gds.py $@ 2>&1 | tee $(LOGS)/gds.log

$(VIEWS)/fpe.v: flow/views.tcl $(FLOW)/final.odb $(LAYOUT_CONFIG)
	mkdir -p $(LOGS)
	VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_netlist.log | grep -E '^views:|ERROR'

$(VIEWS)/fpe_%.sdc: flow/views.tcl $(VIEWS)/fpe.v constraints/fpe_%.sdc
	VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log | grep -E '^views:|ERROR'

$(VIEWS)/fpe_%.lib: flow/views.tcl $(VIEWS)/fpe.v constraints/fpe_func.sdc
	VIEW=liberty CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_liberty_$*.log | grep -E '^views:|ERROR'

# Sign-off from the checkout: build every stage to GDS and views, then run the sign-off
# command and the project's own checks
signoff: views
	signoff run signoff/fpe.toml
	if $(MAKE) -n own-checks > /dev/null 2>&1; then $(MAKE) own-checks OWN_DB=$(FLOW)/final.odb OWN_GDS=$(VIEWS)/fpe.gds; \
	else echo "signoff: FAIL, no own-checks target"; exit 1; fi

clean-flow:
	rm -rf $(FLOW)

# The project's own checks beside the sign-off command
include flow/own_checks.mk

# Continuous-integration checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh
