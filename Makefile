# avellino_rfa build

SHELL      := /bin/bash
ROOT       := $(CURDIR)
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build/flow
THREADS    := 4

RTL        ?= $(sort $(wildcard rtl/*.sv))
NETLIST    := $(BUILD)/results/asap7/avellino_rfa/base/1_2_yosys.v
PLACED_DB  ?= $(BUILD)/3_place.odb
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD   := openroad -no_init -exit -threads $(THREADS)

# The platform sets DONT_USE_CELLS after the design's own file, so the list must come from here.
# DFFHQx4 is the only flop with a Q output and no scan twin. AO221, OA33, AO32 and AO33 put five or
# six input pins 54 nm apart on M1, and the first detailed-routing passes of run route-4 found 76 to
# 100% of their M2 markers inside such cells; without them the global route of run cells-1 kept
# +10.4 ps of setup for 1.3% more cell area.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
              AO221x*_ASAP7* OA33x*_ASAP7* AO32x*_ASAP7* AO33x*_ASAP7*
# The OpenROAD stages read the same list
export FLOW_DONT_USE := $(DONT_USE)

ORFS_ARGS  := -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) \
              FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
              VERILOG_FILES="$(abspath $(RTL))"

# Stage inputs
# Synthesis reads only the core period from the SDC, so only that line counts as its input.
SYNTH_INPUTS     := $(RTL) flow/config.mk
COMMON_INPUTS    := flow/settings.tcl flow/load.tcl constraints/avellino_rfa_func.sdc

.PHONY: all synth floorplan place timing image check-floorplan check-place model ci power-sources signoff clean-flow handshake check-views
.PHONY: stage-floorplan stage-macros stage-pins stage-tapcells stage-pdn
.PHONY: stage-global-place stage-resize stage-detail-place

all: place

# Run a stage only when the content of its inputs has changed.
# $(1) stage name, $(2) script, $(3) further inputs
define run_stage
	@mkdir -p $(BUILD)/hash $(BUILD)/logs $(BUILD)/reports
	@hash=$$( (sha256sum $(2) $(COMMON_INPUTS) $(3); echo "$(THREADS) $(DONT_USE)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1).odb ] && [ "$$hash" = "$$(cat $(BUILD)/hash/$(1) 2>/dev/null)" ]; then \
		echo "flow: $(1) is up to date"; \
	else \
		echo "flow: running $(1)"; \
		rm -f $(BUILD)/hash/$(1); \
		start=$$SECONDS; \
		FLOW_BUILD=$(BUILD) NETLIST=$(NETLIST) $(OPENROAD) $(2) > $(BUILD)/logs/$(1).log 2>&1; \
		status=$$?; \
		echo "flow: $(1) took $$((SECONDS - start)) s, log $(BUILD)/logs/$(1).log"; \
		if [ $$status -ne 0 ] || [ ! -f $(BUILD)/$(1).odb ]; then \
			tail -n 20 $(BUILD)/logs/$(1).log; echo "flow: $(1) FAILED"; exit 1; \
		fi; \
		echo $$hash > $(BUILD)/hash/$(1); \
	fi
endef

# Synthesis
synth:
	@mkdir -p $(BUILD)/hash
	@hash=$$( (sha256sum $(SYNTH_INPUTS); grep -m1 '^set clk_period' constraints/avellino_rfa_func.sdc; \
		echo "$(THREADS) $(DONT_USE)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(NETLIST) ] && [ "$$hash" = "$$(cat $(BUILD)/hash/synth 2>/dev/null)" ]; then \
		echo "flow: synth is up to date"; \
	else \
		echo "flow: running synth"; \
		rm -f $(BUILD)/hash/synth; \
		start=$$SECONDS; \
		$(MAKE) $(ORFS_ARGS) clean_synth > /dev/null && $(MAKE) $(ORFS_ARGS) synth || exit 1; \
		echo "flow: synth took $$((SECONDS - start)) s"; \
		echo $$hash > $(BUILD)/hash/synth; \
	fi

# Floorplan stages
stage-floorplan: synth
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl,flow/scan_replace.tcl $(NETLIST))

stage-macros: stage-floorplan
	$(call run_stage,2_2_macros,flow/macros.tcl,$(BUILD)/2_1_floorplan.odb)

stage-pins: stage-macros
	$(call run_stage,2_3_pins,flow/pins.tcl,$(BUILD)/2_2_macros.odb)

stage-tapcells: stage-pins
	$(call run_stage,2_4_tapcells,flow/tapcells.tcl,$(BUILD)/2_3_pins.odb)

stage-pdn: stage-tapcells
	$(call run_stage,2_5_pdn,flow/pdn.tcl,$(BUILD)/2_4_tapcells.odb)

floorplan: stage-pdn

# Placement stages
stage-global-place: stage-pdn
	$(call run_stage,3_3_place_gp,flow/global_place.tcl,flow/scan_stitch.tcl $(BUILD)/2_5_pdn.odb)

stage-resize: stage-global-place
	$(call run_stage,3_4_place_resized,flow/resize.tcl,$(BUILD)/3_3_place_gp.odb)

stage-detail-place: stage-resize
	$(call run_stage,3_place,flow/detail_place.tcl,$(BUILD)/3_4_place_resized.odb)

place: stage-detail-place timing

# Placed timing at the slow corner
timing: stage-detail-place
	@echo "flow: reporting placed timing"
	@FLOW_BUILD=$(BUILD) $(OPENROAD) flow/report_place.tcl > $(BUILD)/logs/3_report.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/3_report.log; exit 1; }
	@cat $(BUILD)/reports/3_place_summary.txt

# Layout picture
image: stage-detail-place
	@FLOW_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -gui -exit \
		flow/image.tcl > $(BUILD)/logs/3_image.log 2>&1 || { tail -n 20 $(BUILD)/logs/3_image.log; exit 1; }
	@echo "flow: wrote $(BUILD)/avellino_rfa_placed.png"

# Floorplan and scan targets on the placed database
check-floorplan:
	FLOW_BUILD=$(BUILD) PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Hand-off timing models held to the block that they were written from
VIEWS_FOLDER ?= $(BUILD)/eco/final

check-views:
	scripts/check_views.sh $(VIEWS_FOLDER)

# Register handshake checker bound into the RTL
handshake:
	scripts/handshake.sh

# Murphi models
model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(BUILD)

# Placement checks for CI: unconstrained endpoints, unmatched constraints, macros and supplies
check-place: stage-detail-place
	@echo "flow: checking the placement"
	@FLOW_BUILD=$(BUILD) $(OPENROAD) flow/check_place.tcl > $(BUILD)/logs/3_check.log 2>&1; status=$$?; \
	grep "check-place:" $(BUILD)/logs/3_check.log; \
	if grep -E "\[(WARNING|ERROR) STA-[0-9]+\]" $(BUILD)/logs/3_check.log; then \
		echo "check-place: FAIL the constraints name objects that do not exist"; exit 1; fi; \
	exit $$status

# Continuous integration: function checks, placement, early sign-off and floorplan targets
ci:
	scripts/run_ci.sh

# Bump feed points for the sign-off IR drop, from the power grid's M9 straps
power-sources: stage-pdn
	FLOW_BUILD=$(BUILD) BUMP_TOML=signoff/avellino_rfa.power.toml $(OPENROAD) flow/bumps.tcl

# Back-end stages: clock tree, routing, final database and hand-off views
include flow/backend.mk

# Every result from a clean checkout, the sign-off command and the project's own checks
signoff:
	scripts/run_signoff.sh
