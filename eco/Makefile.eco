# =============================================================================
# Makefile.eco : ECO revision RTL copy, bench and cell count
# =============================================================================
# Used as "make -f eco/Makefile.eco TARGET" from the repository root.

ECO_BUILD := build/eco
ECO_RTL   := $(ECO_BUILD)/rtl

.PHONY: eco-rtl eco-bench eco-bench-case eco-base-signatures eco-cells eco-patch

# -----------------------------------------------------------------------------
# Patched copy of the RTL
# -----------------------------------------------------------------------------
$(ECO_RTL)/link_tx.sv: $(wildcard rtl/*.sv) eco/srio_bridge_eco.patch
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < eco/srio_bridge_eco.patch

eco-rtl: $(ECO_RTL)/link_tx.sv

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# The ECO runs against their own recorded signatures
eco-bench: eco-rtl
	python3 scripts/bench_signatures.py --design eco/design_eco.json \
	    --signatures eco/signatures_eco.txt --build build/bench/eco

# The base runs on the patched RTL must give the base revision's trace
eco-base-signatures: eco-rtl
	python3 scripts/bench_signatures.py --rtl $(ECO_RTL) --build build/bench/eco_base

# The reference count must reject the base RTL, which ignores the count
eco-bench-case:
	! python3 scripts/bench_signatures.py --design eco/design_eco.json --rtl rtl \
	    --signatures eco/signatures_eco.txt --build build/bench/eco_case > build/bench/eco_case.log
	grep "started with a count" build/bench/eco_case.log

# -----------------------------------------------------------------------------
# Cells of link_tx alone
# -----------------------------------------------------------------------------
eco-cells: eco-rtl
	mkdir -p $(ECO_BUILD)/cells_base $(ECO_BUILD)/cells_eco
	RTL_DIR=rtl OUT=$(ECO_BUILD)/cells_base yosys -c eco/link_tx_cells.tcl > $(ECO_BUILD)/cells_base/yosys.log
	RTL_DIR=$(ECO_RTL) OUT=$(ECO_BUILD)/cells_eco yosys -c eco/link_tx_cells.tcl > $(ECO_BUILD)/cells_eco/yosys.log
	grep -E "cells$$|Chip area" $(ECO_BUILD)/cells_base/link_tx.stat $(ECO_BUILD)/cells_eco/link_tx.stat

# -----------------------------------------------------------------------------
# Patch on the synthesized base
# -----------------------------------------------------------------------------
# The patch of flow/srio_bridge/eco.tcl, found and applied on the base's
# synthesized netlist, with the cell delay of the start decision and of the
# count loop before and after
BASE_OUT  ?= build/srio_bridge
ECO_SYNTH ?= build/srio_bridge_eco/1_synth.v
PATCH_OUT := $(ECO_BUILD)/patch

eco-patch: $(BASE_OUT)/1_synth.v $(BASE_OUT)/views/done $(ECO_SYNTH)
	mkdir -p $(PATCH_OUT)
	BLOCK_SETUP=flow/srio_bridge/setup.tcl BASE_SYNTH=$(BASE_OUT)/1_synth.v ECO_SYNTH=$(ECO_SYNTH) \
	    VIEWS=$(BASE_OUT)/views PATCH_OUT=$(PATCH_OUT) openroad -exit -no_splash eco/patch_synth.tcl \
	    > $(PATCH_OUT)/patch.log 2>&1 || (tail -20 $(PATCH_OUT)/patch.log; exit 1)
	grep -E "^(eco_patch|patch_synth):" $(PATCH_OUT)/patch.log
