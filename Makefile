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
RTL := $(wildcard rtl/*.sv)

.PHONY: synth floorplan scan pdn global_place stitch place report check-floorplan test-check-floorplan ci-place clean-flow

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
global_place: $(FLOW)/global_place.odb
stitch: $(FLOW)/stitch.odb
place: $(FLOW)/place.odb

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

$(FLOW)/%.odb:
	mkdir -p $(LOGS)
	/usr/bin/time -f '$* %e s' -o $(LOGS)/$*.time $(OPENROAD) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log | grep -E '^$*:|ERROR'
	cat $(LOGS)/$*.time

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

clean-flow:
	rm -rf $(FLOW)

# Continuous-integration checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh
