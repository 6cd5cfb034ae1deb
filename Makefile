# ============================================================================
# Makefile : synthesis and physical flow of srs_tile and srs_top
# ============================================================================

THREADS        ?= 4
BUILD          ?= build
RTL            ?= rtl
PACKAGE        ?= $(RTL)/srs_pkg.sv
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
YOSYS          ?= yosys
OPENROAD       ?= openroad
ENGINE_SWEEP   ?= 3 4 5

export TMPDIR := /tmp
export THREADS

SHELL := /bin/bash

.PHONY: all FORCE help tile tile-synth tile-floorplan tile-pdn tile-place tile-abstract \
        top top-synth top-floorplan top-pdn top-place cells check-floorplan check-floorplan-fault \
        clean-tile clean-top

all: tile-place

help:
	@echo "make tile-synth | tile-floorplan | tile-pdn | tile-place   search tile, stage by stage"
	@echo "make tile-abstract                                        LEF and Liberty of the placed tile"
	@echo "make top-synth | top-floorplan | top-pdn | top-place      spine with the tile as a macro"
	@echo "make check-floorplan                                      placed tile against its floorplan"
	@echo "make check-floorplan-fault                                the same check on a faulty tile"
	@echo "make cells                                                cell counts at ENGINES = $(ENGINE_SWEEP)"
	@echo "THREADS=$(THREADS) BUILD=$(BUILD)"

# ============================================================================
# Sources
# ============================================================================

KIT_LEF    := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS  := $(foreach tag,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
BANK_LEF   := $(KIT_LEF)/fakeram_256x64.lef

COMMON_RTL := $(sort $(wildcard $(RTL)/common/*.sv))
TILE_RTL   := $(sort $(wildcard $(RTL)/tile/*.sv))
TOP_RTL    := $(sort $(wildcard $(RTL)/top/*.sv))

srs_tile_RTL := $(PACKAGE) $(COMMON_RTL) $(TILE_RTL)
srs_top_RTL  := $(PACKAGE) $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL)

srs_tile_SETTINGS := flow/common.tcl flow/srs_tile.cfg.tcl
srs_top_SETTINGS  := flow/common.tcl flow/srs_top.cfg.tcl
srs_tile_SDC      := constraints/srs_tile.sdc constraints/srs_tile.shift.sdc
srs_top_SDC       := constraints/srs_top.sdc constraints/srs_top.shift.sdc

# The top is placed against the placed tile's abstract.
TILE_ABSTRACT  := $(BUILD)/srs_tile/abstract/srs_tile.lef $(BUILD)/srs_tile/abstract/srs_tile.lib
srs_tile_MACROS :=
srs_top_MACROS  := $(TILE_ABSTRACT)
srs_tile_LEFS   := $(CELL_LEFS)
srs_top_LEFS    := $(CELL_LEFS) $(BANK_LEF) $(BUILD)/srs_tile/abstract/srs_tile.lef

# ============================================================================
# Stages
# ============================================================================

# Each stage reads the checkpoint of the one before. Its stamp holds the hash of
# every input, and is rewritten only when that changes, so a stage reruns on
# content rather than on dates. Later stages (cts, route, final, views) follow
# the same pattern.

# $(1) level, $(2) stage, $(3) inputs, $(4) output, $(5) command
define stage
$(BUILD)/$(1)/$(2).stamp: FORCE | $(filter $(BUILD)/%,$(3))
	@$(PYTHON) scripts/stamp.py $$@ $(3) --set LEVEL=$(1)

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).stamp
	@echo "$(1) $(2): running, log in $(BUILD)/$(1)/$(2).log"
	@start=$$$$SECONDS; \
	if LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$($(1)_RTL)" $(5) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	    echo "$(1) $(2): done in $$$$((SECONDS - start)) s"; \
	else \
	    tail -n 25 $(BUILD)/$(1)/$(2).log; echo "$(1) $(2): FAILED, see $(BUILD)/$(1)/$(2).log"; exit 1; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -exit -no_init

define level
$(call stage,$(1),synth,flow/synth.tcl $($(1)_SETTINGS) $($(1)_RTL),synth.v,$(YOSYS) -c flow/synth.tcl)
$(call stage,$(1),floorplan,$(BUILD)/$(1)/synth.v flow/floorplan.tcl scripts/scan.tcl $($(1)_SETTINGS) $($(1)_SDC) $($(1)_MACROS),floorplan.odb,$(OPENROAD_RUN) flow/floorplan.tcl)
$(call stage,$(1),pdn,$(BUILD)/$(1)/floorplan.odb flow/pdn.tcl $($(1)_SETTINGS) $($(1)_MACROS),pdn.odb,$(OPENROAD_RUN) flow/pdn.tcl)
$(call stage,$(1),place,$(BUILD)/$(1)/pdn.odb flow/place.tcl scripts/scan.tcl $($(1)_SETTINGS) $($(1)_SDC) $($(1)_MACROS),place.odb,$(OPENROAD_RUN) flow/place.tcl)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb scripts/layout_image.py
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/$(1)/place.def $$@ $($(1)_LEFS) 2> $(BUILD)/$(1)/place.png.log
endef

$(eval $(call level,srs_tile))
$(eval $(call level,srs_top))

tile-synth:     $(BUILD)/srs_tile/synth.v
tile-floorplan: $(BUILD)/srs_tile/floorplan.odb
tile-pdn:       $(BUILD)/srs_tile/pdn.odb
tile-place:     $(BUILD)/srs_tile/place.odb $(BUILD)/srs_tile/place.png
tile:           tile-place

top-synth:      $(BUILD)/srs_top/synth.v
top-floorplan:  $(BUILD)/srs_top/floorplan.odb
top-pdn:        $(BUILD)/srs_top/pdn.odb
top-place:      $(BUILD)/srs_top/place.odb $(BUILD)/srs_top/place.png
top:            top-place

# ============================================================================
# Tile abstract
# ============================================================================

$(eval $(call stage,srs_tile,abstract,$(BUILD)/srs_tile/place.odb flow/abstract.tcl $(srs_tile_SETTINGS),abstract/srs_tile.lib,$(OPENROAD_RUN) flow/abstract.tcl))
$(BUILD)/srs_tile/abstract/srs_tile.lef: $(BUILD)/srs_tile/abstract/srs_tile.lib

tile-abstract: $(TILE_ABSTRACT)

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(BUILD)/srs_tile/place.odb
	CHECK_ODB=$(BUILD)/srs_tile/place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a tile whose pins are out of order.
check-floorplan-fault: $(BUILD)/srs_tile/place.odb
	BUILD_DIR=$(BUILD)/srs_tile $(OPENROAD) -exit -no_init scripts/floorplan_fault.tcl > $(BUILD)/srs_tile/fault.log 2>&1
	if CHECK_ODB=$(BUILD)/srs_tile/fault.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/srs_tile/fault.check.txt 2>&1; then \
	    echo "check-floorplan-fault: the check passed a tile with swapped pins"; exit 1; \
	fi
	grep -E '^FAIL  pin .* is ctl_row_valid, the interface has ctl_row_test' $(BUILD)/srs_tile/fault.check.txt
	@echo "check-floorplan-fault: the check failed on the swapped pins, as it must"

# ============================================================================
# Cell count sweep
# ============================================================================

# A scratch copy of the package per value; the committed package is never edited.
.PRECIOUS: $(BUILD)/cells/E%/srs_pkg.sv

$(BUILD)/cells/E%/srs_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(localparam int ENGINES[[:space:]]*=[[:space:]]*)[0-9]+;/\1$*;/' $< > $@
	grep -Eq 'localparam int ENGINES[[:space:]]*=[[:space:]]*$*;' $@

$(BUILD)/cells/E%/srs_tile/synth.v: $(BUILD)/cells/E%/srs_pkg.sv FORCE
	@$(MAKE) --no-print-directory BUILD=$(BUILD)/cells/E$* PACKAGE=$(BUILD)/cells/E$*/srs_pkg.sv tile-synth

$(BUILD)/cells/E%/srs_top/synth.v: $(BUILD)/cells/E%/srs_pkg.sv FORCE
	@$(MAKE) --no-print-directory BUILD=$(BUILD)/cells/E$* PACKAGE=$(BUILD)/cells/E$*/srs_pkg.sv top-synth

cells: $(foreach engines,$(ENGINE_SWEEP),$(BUILD)/cells/E$(engines)/srs_tile/synth.v $(BUILD)/cells/E$(engines)/srs_top/synth.v)
	$(PYTHON) scripts/count_cells.py $(BUILD)/cells $(ENGINE_SWEEP) | tee $(BUILD)/cells/summary.txt

# ============================================================================
# Cleaning
# ============================================================================

clean-tile:
	rm -rf $(BUILD)/srs_tile

clean-top:
	rm -rf $(BUILD)/srs_top

# ============================================================================
# Back end, checks and CI
# ============================================================================

include $(sort $(wildcard mk/*.mk))
