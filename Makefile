# =============================================================================
# Makefile : srio_bridge build
# =============================================================================

DESIGN    := srio_bridge
OUT       ?= build/$(DESIGN)
SETUP     := flow/$(DESIGN)/setup.tcl
OPENROAD  := openroad -exit -no_splash

# RTL in design.json order, else the package first and then the rest of rtl/
RTL ?= $(shell if [ -f design.json ]; then \
           python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
       else \
           echo rtl/$(DESIGN)_pkg.sv $$(ls rtl/*.sv | grep -v rtl/$(DESIGN)_pkg.sv); \
       fi)

export BLOCK_SETUP := $(SETUP)
export OUT
export RTL

LIB          := flow/lib
SYNTH_IN     := $(RTL) $(LIB)/synth.tcl $(SETUP)
VIEWS_IN     := $(LIB)/macro_views.tcl $(SETUP)
FLOORPLAN_IN := $(LIB)/common.tcl $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(LIB)/pins.tcl \
                flow/$(DESIGN)/floorplan.tcl $(SETUP) constraints/$(DESIGN)_func.sdc
PLACE_IN     := $(LIB)/common.tcl $(LIB)/place.tcl $(LIB)/scan.tcl $(LIB)/pins.tcl \
                $(SETUP) constraints/$(DESIGN)_func.sdc

.PHONY: all synth floorplan place check-floorplan check-floorplan-case clean-flow FORCE
all: place

synth:     $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place:     $(OUT)/3_place.odb

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------
# A hash file is rewritten only when the content or the list of a stage's
# committed inputs changes, so its date moves only then.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/1_synth.hash:     $(SYNTH_IN) FORCE     ; $(hash_inputs)
$(OUT)/views.hash:       $(VIEWS_IN) FORCE     ; $(hash_inputs)
$(OUT)/2_floorplan.hash: $(FLOORPLAN_IN) FORCE ; $(hash_inputs)
$(OUT)/3_place.hash:     $(PLACE_IN) FORCE     ; $(hash_inputs)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(OUT)/1_synth.v: $(OUT)/1_synth.hash
	yosys -c $(LIB)/synth.tcl > $(OUT)/1_synth.log 2>&1 || (tail -20 $(OUT)/1_synth.log; exit 1)
	grep -A3 "Chip area" $(OUT)/1_synth.stat

$(OUT)/views/done: $(OUT)/views.hash
	tclsh $(LIB)/macro_views.tcl
	touch $@

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(OUT)/views/done $(OUT)/2_floorplan.hash
	$(OPENROAD) $(LIB)/floorplan.tcl > $(OUT)/2_floorplan.log 2>&1 || (tail -20 $(OUT)/2_floorplan.log; exit 1)
	grep -E "^(outline|floorplan|scan):" $(OUT)/2_floorplan.log

$(OUT)/3_place.odb: $(OUT)/2_floorplan.odb $(OUT)/3_place.hash
	$(OPENROAD) $(LIB)/place.tcl > $(OUT)/3_place.log 2>&1 || (tail -20 $(OUT)/3_place.log; exit 1)
	sed -n '/^clock /,/^$$/p' $(OUT)/3_place.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-floorplan: $(OUT)/3_place.odb
	python3 scripts/check_floorplan.py --setup $(SETUP) \
	    --floorplan $(OUT)/2_floorplan.odb --placed $(OUT)/3_place.odb

# The check must fail on settings that put the PCS pins on the north edge
check-floorplan-case: $(OUT)/2_floorplan.odb
	! python3 scripts/check_floorplan.py --setup tests/cases/floorplan_wrong_side/setup.tcl \
	    --floorplan $(OUT)/2_floorplan.odb

clean-flow:
	rm -rf $(OUT)

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
.PHONY: check-scan check-scan-case check-reset-x check-reset-x-case

check-scan: $(OUT)/3_place.odb
	python3 scripts/scan_shift_sim.py --odb $(OUT)/3_place.odb

# Each must fail with exit 1 on its broken copy
check-scan-case: $(OUT)/3_place.odb
	python3 scripts/scan_shift_sim.py --odb $(OUT)/3_place.odb --break cut --out build/checks/scan_cut; test $$? -eq 1
	python3 scripts/scan_shift_sim.py --odb $(OUT)/3_place.odb --break swap --out build/checks/scan_swap; test $$? -eq 1

check-reset-x:
	python3 scripts/four_state_check.py

check-reset-x-case:
	python3 scripts/four_state_check.py --drop-reset rtl/csr_apb.sv:apb_pslverr --out build/checks/four_state_case; test $$? -eq 1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Function and mutants, the model, the port-trace signatures, the flow through
# placement, the early sign-off run and the floorplan targets. About 40 minutes.
.PHONY: ci ci-function ci-model ci-signatures ci-placed

ci: ci-function ci-model ci-signatures ci-placed

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/ci/function

ci-model:
	python3 -m pytest -q model

ci-signatures:
	python3 scripts/bench_signatures.py

ci-placed: $(OUT)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/3_place.odb --out build/ci/early
	signoff run signoff/$(DESIGN).toml -D stage=3_place --only placement,macros,grid --out build/ci/placed
	$(MAKE) check-floorplan check-floorplan-case

# -----------------------------------------------------------------------------
# Protocol models (outside CI; needs the rumur package)
# -----------------------------------------------------------------------------
include model/Makefile.model
