# ============================================================================
# flow.mk : synthesis to GDS targets of both levels
# ============================================================================

SHELL           := /bin/bash
FLOW_MAKE       := $(MAKE) --no-print-directory -f mk/flow.mk
FLOW_THREADS    := 8
PICTURE_WIDTH   := 500

# Yosys's abc hangs with a long TMPDIR
export TMPDIR   := /tmp

OPENROAD        := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(FLOW_THREADS) -exit
YOSYS           := yosys -q

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

STAGES := synth floorplan macros pins power scan global place stitch cts repair groute route eco margin fill final gds \
          abstract checks report picture bumps feeds

.PHONY: $(addprefix bank-,$(STAGES)) $(addprefix top-,$(STAGES))

$(addprefix bank-,$(STAGES)): bank-%:
	@$(FLOW_MAKE) LEVEL=rpc_bank $*

$(addprefix top-,$(STAGES)): top-%:
	@$(FLOW_MAKE) LEVEL=rpc_top $*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-flow check-floorplan check-floorplan-fault ci-early-bank ci-early-top

# Bank through global placement, with the constraint and supply checks
ci-flow:
	@$(FLOW_MAKE) LEVEL=rpc_bank global checks

check-floorplan: ci-flow
	python3 scripts/check_floorplan.py build/rpc_bank/floorplan_facts.json

# Bad cases, a bank and a top, and the FAIL line that each fault they list
# must give
FLOORPLAN_BANK_FAULTS := 'g_way\[0\]\.u_data faces a logic channel' 'every signal pin is on the spine edge' \
                         'every flop has scan' 'signal routing ends at M6' 'sized for 53% utilization' \
                         'logic band between pins and arrays'
FLOORPLAN_TOP_FAULTS  := 'no row inside a macro keep-out' 'every macro is fixed' 'every scan flop.s enable' \
                         'every clock gate.s test enable' 'every flop has scan' '20 scan chains have their ports' \
                         'signal routing ends at M7' 'the power grid ends at M9' 'no signal wire or pin above M7' \
                         'near 2\.2:1' 'eight banks' 'two rows of four' 'lower row R0' 'upper row MX' \
                         'channel u_bank2 to u_bank3' 'sized for an 80 um spine' 'spine 80 um' 'west strip' \
                         'east strip' 'request, response and hint ports west' 'AXI4 ports east' 'ring ports north' \
                         'clk enters at the southwest corner'

# floorplan_fault: CASE, LOG, FAIL LINES
define floorplan_fault
	@if python3 scripts/check_floorplan.py $(1) > $(2); then \
	    cat $(2); echo "check_floorplan.py passed $(1)"; exit 1; \
	fi
	@grep FAIL $(2)
	@status=0; for line in $(3); do \
	    grep -q -E "^FAIL  .*$$line" $(2) || { echo "check_floorplan.py missed a fault of $(1): $$line"; status=1; }; \
	done; exit $$status
	@echo "check_floorplan.py caught every fault of $(1)"
endef

check-floorplan-fault:
	@mkdir -p build
	$(call floorplan_fault,tests/cases/floorplan_bad.json,build/check_floorplan_bad.log,$(FLOORPLAN_BANK_FAULTS))
	$(call floorplan_fault,tests/cases/floorplan_top_bad.json,build/check_floorplan_top_bad.log,$(FLOORPLAN_TOP_FAULTS))

ci-early-bank: ci-flow
	signoff run signoff/rpc_bank.toml --early build/rpc_bank/3_1_global.odb --out build/signoff/rpc_bank.early | tee build/rpc_bank/early.log
	grep -q '^SIGNOFF PARTIAL' build/rpc_bank/early.log

ci-early-top:
	@$(FLOW_MAKE) LEVEL=rpc_top synth
	signoff run signoff/rpc_top.toml --early build/rpc_top/1_synth.v --out build/signoff/rpc_top.early | tee build/rpc_top/early.log
	grep -q '^SIGNOFF PARTIAL' build/rpc_top/early.log

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

ifneq ($(LEVEL),)

include flow/asap7.mk
include flow/$(LEVEL).mk

BUILD           := build/$(LEVEL)
KIT_COPY        := build/kit
FLOW_SDC        := constraints/$(LEVEL).func.sdc

$(shell mkdir -p $(BUILD)/logs $(BUILD)/reports)

# Settings reach the scripts through the environment
FLOW_EXPORTS    := LEVEL BUILD FLOW_SDC SYNTH_LIBS FLOW_THREADS \
                   $(filter KIT_% SYNTH_% FLOOR_% MACRO_% PIN_% PDN_% SCAN_% PLACE_% CLONE_% LEVEL_% CTS_% REPAIR_% ROUTE_% ECO_% MARGIN_% ABSTRACT_%,$(.VARIABLES))
export $(FLOW_EXPORTS)

# Yosys reads Liberty uncompressed: a run-time copy outside the repository
SYNTH_LIBS      := $(addprefix $(KIT_COPY)/,$(patsubst %.gz,%,$(notdir $(KIT_LIBS_ss))))

$(KIT_COPY)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_COPY)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# A stage runs again only when the hash of its inputs and settings changes.
# The lists of a block's views are no setting: their files are inputs, and
# so are the placement step's scripts.
STAMP_UNHASHED := LEVEL_VIEWS LEVEL_VIEW_FILES PLACE_SCRIPT PLACE_LEVEL_SCRIPT PLACE_SCRIPTS
# stamp: FILES, SETTING PREFIXES
define stamp
	$(file >$@.settings,$(foreach v,$(sort $(filter-out $(STAMP_UNHASHED),$(filter $(2),$(.VARIABLES)))),$(v)=$($(v))))
	@cat $(1) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $(basename $(@F)): inputs changed"; fi
endef

.PHONY: FORCE $(STAGES)
FORCE:

LOG = $(BUILD)/logs/$(basename $(@F)).log

# Views of a hardened block that this level places, built with the block's
# own settings: none of this level's settings is passed on.
LEVEL_VIEWS := $(LEVEL_LEFS) $(LEVEL_LIBS_ss) $(LEVEL_LIBS_ff)

# Every stage that opens the design reads the block's views, so their
# content is hashed into its stamp. A run may set LEVEL_VIEWS empty so as
# not to build the block again; its stamps still cover the views.
LEVEL_VIEW_FILES := $(LEVEL_LEFS) $(LEVEL_LIBS_ss) $(LEVEL_LIBS_ff)
OPEN_INPUTS      := flow/open.tcl $(LEVEL_VIEW_FILES)
ifneq ($(strip $(LEVEL_VIEWS)),)
$(LEVEL_VIEWS) &: FORCE
	@env $(addprefix -u ,$(FLOW_EXPORTS)) MAKEFLAGS= $(FLOW_MAKE) LEVEL=$(LEVEL_BLOCK) abstract
endif

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: FORCE | $(SYNTH_LIBS)
	$(call stamp,flow/synth.tcl $(SYNTH_FILES) $(SYNTH_LIBS) $(KIT_MACRO_LIBS),KIT_% SYNTH_%)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(YOSYS) -l $(LOG) -c flow/synth.tcl
	python3 flow/cell_count.py $(BUILD)/reports/synth_stat.txt > $(BUILD)/reports/synth_cells.txt
	cat $(BUILD)/reports/synth_cells.txt

# Floorplan: die, rows, tracks
floorplan: $(BUILD)/2_1_floorplan.odb

$(BUILD)/2_1_floorplan.stamp: FORCE | $(BUILD)/1_synth.v $(LEVEL_VIEWS)
	$(call stamp,$(BUILD)/1_synth.v $(OPEN_INPUTS) flow/floorplan.tcl $(FLOW_SDC),KIT_% FLOOR_% LEVEL_%)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	IN=$(BUILD)/1_synth.v OUT=$@ $(OPENROAD) -log $(LOG) flow/floorplan.tcl

# Macro placement
macros: $(BUILD)/2_2_macros.odb

$(BUILD)/2_2_macros.stamp: FORCE | $(BUILD)/2_1_floorplan.odb
	$(call stamp,$(BUILD)/2_1_floorplan.odb flow/$(LEVEL)_macros.py,MACRO_%)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_2_macros.stamp
	IN=$(BUILD)/2_1_floorplan.odb OUT=$@ $(OPENROAD_PYTHON) -log $(LOG) flow/$(LEVEL)_macros.py

# Pin placement
pins: $(BUILD)/2_3_pins.odb

$(BUILD)/2_3_pins.stamp: FORCE | $(BUILD)/2_2_macros.odb
	$(call stamp,$(BUILD)/2_2_macros.odb flow/pins.py,PIN_%)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_3_pins.stamp
	IN=$(BUILD)/2_2_macros.odb OUT=$@ $(OPENROAD_PYTHON) -log $(LOG) flow/pins.py

# Taps and power grid
power: $(BUILD)/2_4_power.odb

$(BUILD)/2_4_power.stamp: FORCE | $(BUILD)/2_3_pins.odb
	$(call stamp,$(BUILD)/2_3_pins.odb flow/$(LEVEL)_power.tcl,KIT_% MACRO_% PDN_%)

$(BUILD)/2_4_power.odb: $(BUILD)/2_4_power.stamp
	IN=$(BUILD)/2_3_pins.odb OUT=$@ $(OPENROAD) -log $(LOG) flow/$(LEVEL)_power.tcl

# Scan replacement
scan: $(BUILD)/2_5_scan.odb

$(BUILD)/2_5_scan.stamp: FORCE | $(BUILD)/2_4_power.odb
	$(call stamp,$(BUILD)/2_4_power.odb flow/scan.py,SCAN_%)

$(BUILD)/2_5_scan.odb: $(BUILD)/2_5_scan.stamp
	IN=$(BUILD)/2_4_power.odb OUT=$@ $(OPENROAD_PYTHON) -log $(LOG) flow/scan.py

# Global placement
global: $(BUILD)/3_1_global.odb

$(BUILD)/3_1_global.stamp: FORCE | $(BUILD)/2_5_scan.odb
	$(call stamp,$(BUILD)/2_5_scan.odb $(OPEN_INPUTS) flow/global.tcl flow/test_pins.tcl $(FLOW_SDC),KIT_% PLACE_% LEVEL_%)

$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.stamp
	IN=$(BUILD)/2_5_scan.odb OUT=$@ $(OPENROAD) -log $(LOG) flow/global.tcl

# Repair and detailed placement, with the placed timing report. A level may
# name its own script in PLACE_LEVEL_SCRIPT, and the scripts it sources in
# PLACE_SCRIPTS.
place: $(BUILD)/3_2_place.odb

PLACE_SCRIPT    = $(or $(PLACE_LEVEL_SCRIPT),flow/place.tcl)

$(BUILD)/3_2_place.stamp: FORCE | $(BUILD)/3_1_global.odb
	$(call stamp,$(BUILD)/3_1_global.odb $(OPEN_INPUTS) $(PLACE_SCRIPT) $(PLACE_SCRIPTS) flow/mirror.tcl flow/test_pins.tcl flow/report.tcl $(FLOW_SDC),KIT_% PLACE_% CLONE_% LEVEL_%)

$(BUILD)/3_2_place.odb: $(BUILD)/3_2_place.stamp
	IN=$(BUILD)/3_1_global.odb OUT=$@ $(OPENROAD) -log $(LOG) $(PLACE_SCRIPT)
	IN=$@ $(OPENROAD) -log $(BUILD)/logs/report.log flow/report.tcl

# Scan chains, stitched by location on the placed level
stitch: $(BUILD)/3_3_stitch.odb

# A level that places hardened blocks reads their chain records too
STITCH_RECORDS  := $(foreach record,$(SCAN_THROUGH),$(lastword $(subst =, ,$(record))))

$(BUILD)/3_3_stitch.stamp: FORCE | $(BUILD)/3_2_place.odb
	$(call stamp,$(BUILD)/3_2_place.odb flow/scan_stitch.py $(STITCH_RECORDS),SCAN_%)

$(BUILD)/3_3_stitch.odb: $(BUILD)/3_3_stitch.stamp
	IN=$(BUILD)/3_2_place.odb OUT=$@ SCAN_RECORD=$(BUILD)/scan_chains.json \
	    $(OPENROAD_PYTHON) -log $(LOG) flow/scan_stitch.py

# Clock tree, with its insertion delay and slew at three corners. A level
# that places hardened blocks takes their clock gates off the clock before
# the tree and builds their trunk after it, with the script in CTS_TRUNK.
cts: $(BUILD)/4_1_cts.odb

$(BUILD)/4_1_cts.stamp: FORCE | $(BUILD)/3_3_stitch.odb
	$(call stamp,$(BUILD)/3_3_stitch.odb $(OPEN_INPUTS) flow/cts.tcl flow/clocks.tcl flow/test_pins.tcl $(FLOW_SDC) $(CTS_TRUNK),KIT_% PLACE_% CTS_% LEVEL_%)

$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.stamp
	$(if $(CTS_TRUNK),IN=$(BUILD)/3_3_stitch.odb OUT=$(BUILD)/4_0_detach.odb TRUNK_STEP=detach \
	    $(OPENROAD) -log $(BUILD)/logs/4_0_detach.log $(CTS_TRUNK))
	IN=$(if $(CTS_TRUNK),$(BUILD)/4_0_detach.odb,$(BUILD)/3_3_stitch.odb) OUT=$(if $(CTS_TRUNK),$(BUILD)/4_0_tree.odb,$@) \
	    $(OPENROAD) -log $(LOG) flow/cts.tcl
	$(if $(CTS_TRUNK),IN=$(BUILD)/4_0_tree.odb OUT=$@ TRUNK_STEP=build \
	    $(OPENROAD) -log $(BUILD)/logs/4_1_trunk.log $(CTS_TRUNK))
	for corner in ss tt ff; do \
	    IN=$@ CORNER=$$corner OUT=$(BUILD)/reports/cts_clocks_$$corner.txt \
	        $(OPENROAD) -log $(BUILD)/logs/cts_clocks_$$corner.log flow/clocks.tcl > /dev/null || exit 1; \
	done
	cat $(BUILD)/reports/cts_clocks_ss.txt

# Timing repair on the built tree. A level may name its own script in
# REPAIR_LEVEL_SCRIPT.
TREE_REPAIR_SCRIPT = $(or $(REPAIR_LEVEL_SCRIPT),flow/repair.tcl)

repair: $(BUILD)/4_2_repair.odb

$(BUILD)/4_2_repair.stamp: FORCE | $(BUILD)/4_1_cts.odb
	$(call stamp,$(BUILD)/4_1_cts.odb $(OPEN_INPUTS) $(TREE_REPAIR_SCRIPT) $(REPAIR_SCRIPTS) flow/mirror.tcl flow/test_pins.tcl $(FLOW_SDC),KIT_% PLACE_% CTS_% REPAIR_% LEVEL_%)

$(BUILD)/4_2_repair.odb: $(BUILD)/4_2_repair.stamp
	IN=$(BUILD)/4_1_cts.odb OUT=$@ $(OPENROAD) -log $(LOG) $(TREE_REPAIR_SCRIPT)

# Global route; overflow fails it. A level may name its own script in
# ROUTE_GLOBAL_SCRIPT.
GROUTE_SCRIPT   = $(or $(ROUTE_GLOBAL_SCRIPT),flow/groute.tcl)

groute: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.stamp: FORCE | $(BUILD)/4_2_repair.odb
	$(call stamp,$(BUILD)/4_2_repair.odb $(OPEN_INPUTS) $(GROUTE_SCRIPT) flow/test_pins.tcl $(FLOW_SDC),KIT_% CTS_% REPAIR_% ROUTE_% LEVEL_%)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	IN=$(BUILD)/4_2_repair.odb OUT=$@ $(OPENROAD) -log $(LOG) $(GROUTE_SCRIPT)

# Detailed route and antennas
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.stamp: FORCE | $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb $(OPEN_INPUTS) flow/route.tcl $(FLOW_SDC),KIT_% CTS_% ROUTE_% LEVEL_%)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	IN=$(BUILD)/5_1_grt.odb OUT=$@ $(OPENROAD) -log $(LOG) flow/route.tcl

# Repair on the routed level's own extraction, for a level that sets
# ECO_ROUTED = 1 and has its own flow/LEVEL_eco.tcl, LEVEL_extract.tcl and
# LEVEL_apply.tcl; fill then takes its database
eco: $(BUILD)/5_2_eco.odb

$(BUILD)/5_2_eco.stamp: FORCE | $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(OPEN_INPUTS) flow/$(LEVEL)_eco.tcl flow/$(LEVEL)_extract.tcl $(wildcard flow/$(LEVEL)_apply.tcl) flow/test_pins.tcl $(FLOW_SDC) $(REPAIR_SHIFT_SDC),KIT_% CTS_% REPAIR_% ROUTE_% ECO_% LEVEL_% MACRO_% PDN_%)

$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.stamp
	IN=$(BUILD)/5_2_route.odb OUT=$@ $(OPENROAD) -log $(LOG) flow/$(LEVEL)_eco.tcl

# Threshold swaps for a setup margin at chosen clock pins, on the eco's
# routed database, for a level that sets MARGIN_UNCERTAINTY and has its own
# flow/LEVEL_margin.tcl. Its settings are not ECO_ ones, so that the eco
# stage's stamp does not depend on them.
margin: $(BUILD)/5_2_margin.odb

$(BUILD)/5_2_margin.stamp: FORCE | $(BUILD)/5_2_eco.odb
	$(call stamp,$(BUILD)/5_2_eco.odb $(OPEN_INPUTS) flow/$(LEVEL)_margin.tcl $(wildcard flow/$(LEVEL)_trim.tcl) flow/$(LEVEL)_eco.tcl flow/$(LEVEL)_extract.tcl $(FLOW_SDC) $(REPAIR_SHIFT_SDC),KIT_% CTS_% REPAIR_% ROUTE_% ECO_% MARGIN_% LEVEL_% MACRO_% PDN_%)

$(BUILD)/5_2_margin.odb: $(BUILD)/5_2_margin.stamp
	IN=$(BUILD)/5_2_eco.odb OUT=$@ $(OPENROAD) -log $(LOG) flow/$(LEVEL)_margin.tcl

ROUTED          = $(BUILD)/$(if $(MARGIN_UNCERTAINTY),5_2_margin,$(if $(filter 1,$(ECO_ROUTED)),5_2_eco,5_2_route)).odb

# Filler cells
fill: $(BUILD)/5_3_fill.odb

$(BUILD)/5_3_fill.stamp: FORCE | $(ROUTED)
	$(call stamp,$(ROUTED) flow/fill.tcl,KIT_%)

$(BUILD)/5_3_fill.odb: $(BUILD)/5_3_fill.stamp
	IN=$(ROUTED) OUT=$@ $(OPENROAD) -log $(LOG) flow/fill.tcl

# Final database, DEF, netlist, parasitics, timing and clocks
final: $(BUILD)/6_final.odb

$(BUILD)/6_final.stamp: FORCE | $(BUILD)/5_3_fill.odb
	$(call stamp,$(BUILD)/5_3_fill.odb $(OPEN_INPUTS) flow/final.tcl flow/clocks.tcl $(FLOW_SDC),KIT_% CTS_% LEVEL_%)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	IN=$(BUILD)/5_3_fill.odb $(OPENROAD) -log $(LOG) flow/final.tcl
	for corner in ss tt ff; do \
	    IN=$@ SPEF=$(BUILD)/6_final.spef CORNER=$$corner OUT=$(BUILD)/reports/final_clocks_$$corner.txt \
	        $(OPENROAD) -log $(BUILD)/logs/final_clocks_$$corner.log flow/clocks.tcl > /dev/null || exit 1; \
	done
	cat $(BUILD)/reports/final_clocks_ss.txt

# GDS: the DEF streamed by KLayout with the platform's layer map, and the
# kit's cells and the hardened blocks' layouts (BLOCK_GDS) merged in. The
# fakeram macros have no layout.
gds: $(BUILD)/6_final.gds

$(BUILD)/klayout.lyt: $(KIT_LAYOUT_TECH)
	python3 $(KIT_LAYOUT_TECH_WRITER) --template $< --output $@ --reference-dir $(BUILD) \
	    --lef-files $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(LEVEL_LEFS)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(SYNTH_TOP) -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(KIT_GDS) $(BLOCK_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map="" -r $(KIT_STREAM) 2>&1 | tee $(BUILD)/logs/6_gds.log
	@if grep -q '^\[ERROR\]' $(BUILD)/logs/6_gds.log; then rm -f $@; exit 1; fi

# Insertion delay and slew of any stage's tree, e.g. make LEVEL=rpc_bank -f mk/flow.mk clocks-4_2_repair
clocks-%: $(BUILD)/%.odb
	for corner in ss tt ff; do \
	    IN=$< CORNER=$$corner OUT=$(BUILD)/reports/$*_clocks_$$corner.txt \
	        $(OPENROAD) -log $(BUILD)/logs/$*_clocks_$$corner.log flow/clocks.tcl > /dev/null || exit 1; \
	done
	cat $(BUILD)/reports/$*_clocks_ss.txt

# Feed points of a hardened level under its parent's straps, for the
# sign-off configuration's [power] table
feeds: $(BUILD)/2_4_power.odb
	@IN=$< PARENT=$(FEED_PARENT) INSTANCE=$(FEED_INSTANCE) PIN_LAYER=$(PDN_TOP_LAYER) STRAP_LAYER=$(FEED_LAYER) \
	    RAILS="$(PDN_RAILS)" $(OPENROAD_PYTHON) flow/feeds.py 2> /dev/null | grep -v -E '^\[|^OpenROAD|^Features|license|memory leak'

# A small picture of any stage's database, e.g. make LEVEL=rpc_bank -f mk/flow.mk picture-6_final
picture-%: $(BUILD)/%.odb
	IN=$< OUT=$(BUILD)/reports/$*.png PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD_PYTHON) flow/picture.py

# Bump feed points for the sign-off configuration's [power] table
bumps: $(BUILD)/2_4_power.odb
	@IN=$< RAILS="$(PDN_RAILS)" $(OPENROAD_PYTHON) flow/bumps.py 2> /dev/null | grep -v -E '^\[|^OpenROAD|^Features|license|memory leak'

# A small picture of the placed level
picture: $(BUILD)/reports/place.png

$(BUILD)/reports/place.png: $(BUILD)/3_2_place.stamp | $(BUILD)/3_2_place.odb
	IN=$(BUILD)/3_2_place.odb OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD_PYTHON) flow/picture.py

report: $(BUILD)/3_2_place.odb
	IN=$< $(OPENROAD) -log $(BUILD)/logs/report.log flow/report.tcl

# Timing of any stage's database, e.g. make LEVEL=rpc_top -f mk/flow.mk report-3_1_global
report-%: $(BUILD)/%.odb
	IN=$< $(OPENROAD) -log $(BUILD)/logs/report_$*.log flow/report.tcl

# Checks on the globally placed design: constraints, supplies, macros.
# A constraint that matches nothing shows as a "not found" warning of OpenSTA.
checks: $(BUILD)/checks.ok

$(BUILD)/checks.stamp: FORCE | $(BUILD)/3_1_global.odb
	$(call stamp,$(BUILD)/3_1_global.odb flow/checks.tcl flow/facts.py $(wildcard constraints/$(LEVEL).*.sdc),KIT_% MACRO_% PDN_% PIN_% SCAN_% PLACE_%)

$(BUILD)/checks.ok: $(BUILD)/checks.stamp
	@rm -f $@
	for mode in func shift; do \
	    IN=$(BUILD)/3_1_global.odb MODE=$$mode MODE_SDC=constraints/$(LEVEL).$$mode.sdc \
	        $(OPENROAD) -log $(BUILD)/logs/checks_$$mode.log flow/checks.tcl || exit 1; \
	    if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/logs/checks_$$mode.log; then \
	        echo "$$mode: a constraint matches nothing"; exit 1; \
	    fi; \
	done
	IN=$(BUILD)/3_1_global.odb FLOORPLAN=$(BUILD)/2_1_floorplan.odb OUT=$(BUILD)/floorplan_facts.json \
	    $(OPENROAD_PYTHON) -log $(BUILD)/logs/facts.log flow/facts.py
	touch $@

# Floorplan facts of any database of the level, for the own checks:
# FACTS_IN, FACTS_FLOORPLAN, FACTS_OUT
.PHONY: facts
facts:
	IN=$(FACTS_IN) FLOORPLAN=$(FACTS_FLOORPLAN) OUT=$(FACTS_OUT) \
	    $(OPENROAD_PYTHON) -log $(basename $(FACTS_OUT)).log flow/facts.py

# Abstract views of the final level, one corner a session
abstract: $(BUILD)/abstract/$(LEVEL)_ss.lib $(BUILD)/abstract/$(LEVEL)_ff.lib $(BUILD)/abstract/$(LEVEL)_tt.lib

ABSTRACT_SCRIPTS := flow/abstract.tcl flow/liberty_slews.py

# The views are written again when the final database, its extraction, the
# scripts or the settings change in content (a new clone's dates do not).
$(BUILD)/abstract.stamp: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ABSTRACT_SCRIPTS) $(FLOW_SDC),KIT_% ABSTRACT_% LEVEL_%)

$(BUILD)/abstract/$(LEVEL)_ss.lib: $(BUILD)/abstract.stamp | $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=ss OUT=$@ LEF=$(BUILD)/abstract/$(LEVEL).lef \
	    $(OPENROAD) -log $(BUILD)/logs/abstract_ss.log flow/abstract.tcl

$(BUILD)/abstract/$(LEVEL)_%.lib: $(BUILD)/abstract.stamp | $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$* OUT=$@ \
	    $(OPENROAD) -log $(BUILD)/logs/abstract_$*.log flow/abstract.tcl

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/abstract/$(LEVEL)_ss.lib

endif
