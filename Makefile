# =============================================================================
# Makefile : srio_bridge build
# =============================================================================

DESIGN    := srio_bridge
OUT       ?= build/$(DESIGN)
SETUP     := flow/$(DESIGN)/setup.tcl
# Every stage runs with address-space randomization off, so that steps
# whose order follows object addresses repeat between builds
OPENROAD  := setarch $(shell uname -m) -R openroad -exit -no_splash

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
CTS_IN       := $(LIB)/common.tcl $(LIB)/cts.tcl $(LIB)/mirror.tcl flow/$(DESIGN)/clock.tcl \
                $(SETUP) constraints/$(DESIGN)_func.sdc
ROUTE_IN     := $(LIB)/common.tcl $(LIB)/route.tcl $(SETUP) constraints/$(DESIGN)_func.sdc
ECO_IN       := $(LIB)/common.tcl $(LIB)/eco.tcl $(LIB)/extract.tcl $(SETUP) constraints/$(DESIGN)_func.sdc
CLOSE_IN     := $(LIB)/common.tcl $(LIB)/eco_close.tcl $(LIB)/extract.tcl $(SETUP) constraints/$(DESIGN)_func.sdc
ALIGN_IN     := $(LIB)/common.tcl $(LIB)/align.tcl $(LIB)/extract.tcl flow/$(DESIGN)/align.tcl $(SETUP) \
                constraints/$(DESIGN)_func.sdc
FINAL_IN     := $(LIB)/common.tcl $(LIB)/finish.tcl $(SETUP) constraints/$(DESIGN)_func.sdc
HANDOFF_IN   := $(LIB)/views.tcl $(SETUP) constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
CORNERS      := slow typical fast

.PHONY: all synth floorplan place cts grt route eco close align final gds views check-floorplan check-floorplan-case ci-eco \
        check-clock check-clock-case clean-flow FORCE
all: place

synth:     $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place:     $(OUT)/3_place.odb
cts:       $(OUT)/4_cts.odb
grt:       $(OUT)/5_1_grt.odb
route:     $(OUT)/5_route.odb
eco:       $(OUT)/5_3_eco.odb
close:     $(OUT)/5_4_close.odb
align:     $(OUT)/5_5_align.odb
final:     $(OUT)/6_final.odb
gds:       $(OUT)/6_final.gds
views:     $(OUT)/handoff/done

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
$(OUT)/4_cts.hash:       $(CTS_IN) FORCE       ; $(hash_inputs)
$(OUT)/5_route.hash:     $(ROUTE_IN) FORCE     ; $(hash_inputs)
$(OUT)/5_3_eco.hash:     $(ECO_IN) FORCE       ; $(hash_inputs)
$(OUT)/5_4_close.hash:   $(CLOSE_IN) FORCE     ; $(hash_inputs)
$(OUT)/5_5_align.hash:   $(ALIGN_IN) FORCE     ; $(hash_inputs)
$(OUT)/6_final.hash:     $(FINAL_IN) FORCE     ; $(hash_inputs)
$(OUT)/handoff.hash:     $(HANDOFF_IN) FORCE   ; $(hash_inputs)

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

$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(OUT)/4_cts.hash
	$(OPENROAD) $(LIB)/cts.tcl > $(OUT)/4_cts_legal.log 2>&1 || (tail -20 $(OUT)/4_cts_legal.log; exit 1)
	grep -E "^(clock|cts):" $(OUT)/4_cts_legal.log
	$(OPENROAD) $(LIB)/mirror.tcl > $(OUT)/4_cts.log 2>&1 || (tail -20 $(OUT)/4_cts.log; exit 1)
	sed -n '/^clock /,/^$$/p' $(OUT)/4_cts.log

$(OUT)/5_1_grt.odb: $(OUT)/4_cts.odb $(OUT)/5_route.hash
	ROUTE_STEP=global $(OPENROAD) $(LIB)/route.tcl > $(OUT)/5_1_grt.log 2>&1 || (tail -20 $(OUT)/5_1_grt.log; exit 1)
	grep "^route:" $(OUT)/5_1_grt.log
	sed -n '/Final congestion report/,/^Total /p' $(OUT)/5_1_grt.log

$(OUT)/5_route.odb: $(OUT)/5_1_grt.odb
	ROUTE_STEP=detailed $(OPENROAD) $(LIB)/route.tcl > $(OUT)/5_route.log 2>&1 || (tail -20 $(OUT)/5_route.log; exit 1)
	grep -E "DRT-0199|Number of violations" $(OUT)/5_route.log | tail -2

# Timing repair on extracted parasitics of the routed database
$(OUT)/5_3_eco.odb: $(OUT)/5_route.odb $(OUT)/5_3_eco.hash
	$(OPENROAD) $(LIB)/eco.tcl > $(OUT)/5_3_eco.log 2>&1 || (tail -20 $(OUT)/5_3_eco.log; exit 1)
	grep "^eco:" $(OUT)/5_3_eco.log

# Closing round: slew and setup by sizing, on extracted parasitics of the
# timing ECO stage's routed database
$(OUT)/5_4_close.odb: $(OUT)/5_3_eco.odb $(OUT)/5_4_close.hash
	$(OPENROAD) $(LIB)/eco_close.tcl > $(OUT)/5_4_close.log 2>&1 || (tail -20 $(OUT)/5_4_close.log; exit 1)
	grep "^close:" $(OUT)/5_4_close.log

# Clock tap alignment on the closing round's extraction, and useful skew
# at tap level
$(OUT)/5_5_align.odb: $(OUT)/5_4_close.odb $(OUT)/5_5_align.hash
	$(OPENROAD) $(LIB)/align.tcl > $(OUT)/5_5_align.log 2>&1 || (tail -20 $(OUT)/5_5_align.log; exit 1)
	grep "^align:" $(OUT)/5_5_align.log

# The final database and its GDS come from one session
$(OUT)/6_final.odb $(OUT)/6_final.gds &: $(OUT)/5_5_align.odb $(OUT)/6_final.hash
	$(OPENROAD) $(LIB)/finish.tcl > $(OUT)/6_final.log 2>&1 || (tail -20 $(OUT)/6_final.log; exit 1)
	grep -E "^(stage|finish):" $(OUT)/6_final.log

# Each corner's timing model is written in a session of its own
$(OUT)/handoff/done: $(OUT)/6_final.odb $(OUT)/handoff.hash
	@mkdir -p $(@D)
	for corner in $(CORNERS); do \
	    VIEW_CORNER=$$corner $(OPENROAD) $(LIB)/views.tcl > $(OUT)/handoff/views_$$corner.log 2>&1 \
	        || { tail -20 $(OUT)/handoff/views_$$corner.log; exit 1; }; \
	done
	touch $@
	ls $(@D)

# -----------------------------------------------------------------------------
# ECO revision
# -----------------------------------------------------------------------------
# The patched RTL is synthesized by the base's own script, and the ECO is a
# script on the base's final database (flow/srio_bridge/eco.tcl).
ECO_OUT      := build/$(DESIGN)_eco
ECO_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_eco.json"))["files"]))')
ECO_SYNTH_IN := $(wildcard rtl/*.sv) eco/srio_bridge_eco.patch eco/design_eco.json $(LIB)/synth.tcl $(SETUP)
ECO_FINAL_IN := $(LIB)/common.tcl $(LIB)/scan.tcl $(LIB)/extract.tcl flow/$(DESIGN)/eco.tcl \
                flow/$(DESIGN)/eco_patch.tcl flow/$(DESIGN)/eco_finish.tcl flow/$(DESIGN)/eco_timing.tcl \
                scripts/eco_patch.py $(SETUP) constraints/$(DESIGN)_func.sdc

.PHONY: eco-synth eco-final
eco-synth: $(ECO_OUT)/1_synth.v
eco-final: $(ECO_OUT)/6_final.odb

$(ECO_OUT)/1_synth.hash: $(ECO_SYNTH_IN) FORCE ; $(hash_inputs)
$(ECO_OUT)/6_final.hash: $(ECO_FINAL_IN) FORCE ; $(hash_inputs)

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.hash
	$(MAKE) -f eco/Makefile.eco eco-rtl
	OUT=$(ECO_OUT) RTL="$(ECO_RTL)" yosys -c $(LIB)/synth.tcl > $(ECO_OUT)/1_synth.log 2>&1 \
	    || (tail -20 $(ECO_OUT)/1_synth.log; exit 1)
	grep -A3 "Chip area" $(ECO_OUT)/1_synth.stat

$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.gds &: $(OUT)/6_final.odb $(OUT)/views/done $(ECO_OUT)/1_synth.v \
                                                $(ECO_OUT)/6_final.hash
	rm -rf $(ECO_OUT)/views
	cp -r $(OUT)/views $(ECO_OUT)/views
	BASE_OUT=$(OUT) OUT=$(ECO_OUT) $(OPENROAD) flow/$(DESIGN)/eco.tcl > $(ECO_OUT)/6_eco_route.log 2>&1 \
	    || (tail -30 $(ECO_OUT)/6_eco_route.log; exit 1)
	grep -E "^(eco|eco_patch|stage):" $(ECO_OUT)/6_eco_route.log
	OUT=$(ECO_OUT) $(OPENROAD) flow/$(DESIGN)/eco_finish.tcl > $(ECO_OUT)/6_final.log 2>&1 \
	    || (tail -30 $(ECO_OUT)/6_final.log; exit 1)
	grep -E "^(eco|stage):" $(ECO_OUT)/6_final.log

# Cells added, removed, resized and moved by the ECO, at most 300 added or
# moved
.PHONY: check-eco-cells check-eco-cells-case
check-eco-cells: $(OUT)/6_final.odb $(ECO_OUT)/6_final.odb
	LISTING_DB=$(OUT)/6_final.odb LISTING_OUT=$(ECO_OUT)/cells_base.txt $(OPENROAD) scripts/cell_listing.tcl \
	    > $(ECO_OUT)/cells_base.log 2>&1 || (tail -5 $(ECO_OUT)/cells_base.log; exit 1)
	LISTING_DB=$(ECO_OUT)/6_final.odb LISTING_OUT=$(ECO_OUT)/cells_eco.txt $(OPENROAD) scripts/cell_listing.tcl \
	    > $(ECO_OUT)/cells_eco.log 2>&1 || (tail -5 $(ECO_OUT)/cells_eco.log; exit 1)
	python3 scripts/eco_cells.py --base $(ECO_OUT)/cells_base.txt --eco $(ECO_OUT)/cells_eco.txt

# The check must fail, with its own message, on 301 moved cells
check-eco-cells-case:
	@mkdir -p build/checks
	! python3 scripts/eco_cells.py --base tests/cases/eco_cells_moved/base.txt \
	    --eco tests/cases/eco_cells_moved/eco.txt > build/checks/eco_cells_case.log 2>&1
	grep "over the limit of 300" build/checks/eco_cells_case.log

# Hand-off views of the ECO revision, as for the base
.PHONY: views-eco
views-eco: $(ECO_OUT)/handoff/done

$(ECO_OUT)/handoff/done: $(ECO_OUT)/6_final.odb $(OUT)/handoff.hash
	@mkdir -p $(@D)
	for corner in $(CORNERS); do \
	    OUT=$(ECO_OUT) VIEW_CORNER=$$corner $(OPENROAD) $(LIB)/views.tcl > $(ECO_OUT)/handoff/views_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_OUT)/handoff/views_$$corner.log; exit 1; }; \
	done
	touch $@
	ls $(@D)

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

# Link clock insertion delay and skew at ss against the specification's limits
check-clock: $(OUT)/4_cts.odb
	CLOCK_DB=$(OUT)/4_cts.odb $(OPENROAD) scripts/clock_report.tcl > $(OUT)/clock_report.log 2>&1; \
	    status=$$?; grep "^clock_report:" $(OUT)/clock_report.log; exit $$status

# The check must fail when the limits are tighter than any tree can meet
check-clock-case: $(OUT)/4_cts.odb
	! CLOCK_DB=$(OUT)/4_cts.odb MAX_INSERTION=0.1 MAX_SKEW=0.1 $(OPENROAD) scripts/clock_report.tcl \
	    > $(OUT)/clock_report_case.log 2>&1

clean-flow:
	rm -rf $(OUT)

# Start-decision cell delay without wires on the placed netlist, against
# the logic budget of plan section 12.2
.PHONY: start-logic
start-logic: $(OUT)/3_place.odb
	LOGIC_DB=$(OUT)/3_place.odb $(OPENROAD) scripts/start_logic.tcl > $(OUT)/start_logic.log 2>&1; \
	    status=$$?; grep "^start_logic:" $(OUT)/start_logic.log; exit $$status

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

ci: ci-function ci-model ci-signatures ci-eco ci-placed

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-model:
	python3 -m pytest -q model

ci-signatures:
	python3 scripts/bench_signatures.py

# ECO revision: its own runs, the base runs on its RTL, and the reference
# count seen to reject the base RTL
ci-eco:
	$(MAKE) -f eco/Makefile.eco eco-bench eco-base-signatures eco-bench-case

ci-placed: $(OUT)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/3_place.odb --out build/ci/early
	signoff run signoff/$(DESIGN).toml -D stage=3_place --only placement,macros,grid --out build/ci/placed
	$(MAKE) check-floorplan check-floorplan-case

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Rebuilds the block from its sources to GDS, then runs the sign-off command
# and the project's own checks on that build. Takes hours, outside CI. The
# own checks run even when the command fails, and either failing fails the
# target.
SIGNOFF_OUT := build/signoff/$(DESIGN)
# Extra arguments of the sign-off run, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
SIGNOFF_ECO_OUT  := build/signoff/$(DESIGN)_eco
SIGNOFF_ECO_SPEF := $(SIGNOFF_ECO_OUT)/parasitics/ss_100C_1v60.spef

.PHONY: signoff signoff-own check-scan-final check-clock-final check-start-final check-start-case
.PHONY: signoff-own-eco check-scan-eco check-clock-eco check-start-eco

signoff: $(OUT)/6_final.gds $(ECO_OUT)/6_final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k signoff-own signoff-own-eco || status=1; \
	exit $$status

signoff-own: check-scan-final check-scan-case check-reset-x check-reset-x-case check-clock-final \
             check-clock-case check-start-final check-start-case check-bounds-final check-floorplan \
             check-floorplan-case ci-signatures

# The ECO revision's own checks, on its final database and its sign-off
# run's slow parasitics
signoff-own-eco: check-scan-eco check-eco-cells check-eco-cells-case check-clock-eco check-start-eco check-bounds-eco

check-scan-eco: $(ECO_OUT)/6_final.odb
	python3 scripts/scan_shift_sim.py --odb $(ECO_OUT)/6_final.odb --out build/checks/scan_eco

check-clock-eco: $(ECO_OUT)/6_final.odb
	@test -f $(SIGNOFF_ECO_SPEF) || { echo "check-clock-eco: $(SIGNOFF_ECO_SPEF) is missing"; exit 1; }
	CLOCK_DB=$(ECO_OUT)/6_final.odb CLOCK_SPEF=$(SIGNOFF_ECO_SPEF) $(OPENROAD) scripts/clock_report.tcl \
	    > $(ECO_OUT)/clock_report_final.log 2>&1; status=$$?; grep "^clock_report:" $(ECO_OUT)/clock_report_final.log; exit $$status

check-start-eco: $(ECO_OUT)/6_final.odb
	@test -f $(SIGNOFF_ECO_SPEF) || { echo "check-start-eco: $(SIGNOFF_ECO_SPEF) is missing"; exit 1; }
	START_DB=$(ECO_OUT)/6_final.odb START_SPEF=$(SIGNOFF_ECO_SPEF) $(OPENROAD) scripts/start_decision.tcl \
	    > $(ECO_OUT)/start_decision_final.log 2>&1; status=$$?; grep "^start_decision:" $(ECO_OUT)/start_decision_final.log; exit $$status

# Start decision on the final database against the ECO reserve, with the
# sign-off run's slow parasitics
check-start-final: $(OUT)/6_final.odb
	@test -f $(SIGNOFF_SPEF) || { echo "check-start-final: $(SIGNOFF_SPEF) is missing"; exit 1; }
	START_DB=$(OUT)/6_final.odb START_SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/start_decision.tcl \
	    > $(OUT)/start_decision_final.log 2>&1; status=$$?; grep "^start_decision:" $(OUT)/start_decision_final.log; exit $$status

# No launch register matches, which must fail
check-start-case: $(OUT)/6_final.odb
	! START_DB=$(OUT)/6_final.odb START_SPEF=$(SIGNOFF_SPEF) START_LAUNCH=u_no_such_unit.* \
	    $(OPENROAD) scripts/start_decision.tcl > $(OUT)/start_decision_case.log 2>&1
	grep "no launch register matches" $(OUT)/start_decision_case.log

# -----------------------------------------------------------------------------
# Bounds of the layout before the RTL mends
# -----------------------------------------------------------------------------
# Where clock insertion, skew and the start decision still miss their
# targets, each is held at least at the figure that the block gave before
# the RTL mends: the base's run r42, and the ECO revision's runs r34 (clock)
# and r43 (start decision). A store path passes at its target or at that
# figure, whichever is lower. Same scripts and parasitics as the checks
# against the targets.
BOUND_CLOCK       := MAX_INSERTION=3.614 MAX_SKEW=0.792
BOUND_CLOCK_ECO   := MAX_INSERTION=3.598 MAX_SKEW=0.806
BOUND_START       := START_RESERVE_RETRY=0.6 START_RESERVE_OUTBOUND=-0.093
BOUND_START_ECO   := START_RESERVE_RETRY=0.6 START_RESERVE_OUTBOUND=-0.130

.PHONY: check-bounds-final check-bounds-eco
check-bounds-final: $(OUT)/6_final.odb
	@test -f $(SIGNOFF_SPEF) || { echo "check-bounds-final: $(SIGNOFF_SPEF) is missing"; exit 1; }
	status=0; \
	CLOCK_DB=$(OUT)/6_final.odb CLOCK_SPEF=$(SIGNOFF_SPEF) $(BOUND_CLOCK) $(OPENROAD) scripts/clock_report.tcl \
	    > $(OUT)/clock_bound_final.log 2>&1 || status=1; grep "^clock_report:" $(OUT)/clock_bound_final.log; \
	START_DB=$(OUT)/6_final.odb START_SPEF=$(SIGNOFF_SPEF) $(BOUND_START) $(OPENROAD) scripts/start_decision.tcl \
	    > $(OUT)/start_bound_final.log 2>&1 || status=1; grep "^start_decision:" $(OUT)/start_bound_final.log; \
	exit $$status

check-bounds-eco: $(ECO_OUT)/6_final.odb
	@test -f $(SIGNOFF_ECO_SPEF) || { echo "check-bounds-eco: $(SIGNOFF_ECO_SPEF) is missing"; exit 1; }
	status=0; \
	CLOCK_DB=$(ECO_OUT)/6_final.odb CLOCK_SPEF=$(SIGNOFF_ECO_SPEF) $(BOUND_CLOCK_ECO) $(OPENROAD) scripts/clock_report.tcl \
	    > $(ECO_OUT)/clock_bound_final.log 2>&1 || status=1; grep "^clock_report:" $(ECO_OUT)/clock_bound_final.log; \
	START_DB=$(ECO_OUT)/6_final.odb START_SPEF=$(SIGNOFF_ECO_SPEF) $(BOUND_START_ECO) $(OPENROAD) scripts/start_decision.tcl \
	    > $(ECO_OUT)/start_bound_final.log 2>&1 || status=1; grep "^start_decision:" $(ECO_OUT)/start_bound_final.log; \
	exit $$status

check-scan-final: $(OUT)/6_final.odb
	python3 scripts/scan_shift_sim.py --odb $(OUT)/6_final.odb --out build/checks/scan_final

# On the final database, with the sign-off run's slow parasitics, which
# must be there
check-clock-final: $(OUT)/6_final.odb
	@test -f $(SIGNOFF_SPEF) || { echo "check-clock-final: $(SIGNOFF_SPEF) is missing"; exit 1; }
	CLOCK_DB=$(OUT)/6_final.odb CLOCK_SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/clock_report.tcl \
	    > $(OUT)/clock_report_final.log 2>&1; status=$$?; grep "^clock_report:" $(OUT)/clock_report_final.log; exit $$status

# -----------------------------------------------------------------------------
# Protocol models (outside CI; needs the rumur package)
# -----------------------------------------------------------------------------
include model/Makefile.model
