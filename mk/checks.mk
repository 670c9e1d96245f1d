# ============================================================================
# checks.mk : the project's own checks beside sign-off, and their faults
# ============================================================================

SHELL            := /bin/bash
CHECKS           := build/checks
CHECKS_THREADS   := 4
CHECKS_OPENROAD  := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_ODB       := openroad -python -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_VERILATOR := verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style -Itests/gate
CHECKS_ICARUS    := iverilog -g2012 -Itests/gate
CHECKS_VERDICT   := bash scripts/sim_verdict.sh

# Flow outputs the checks read. Each is copied into build/checks first, so a
# flow run that rewrites its folder cannot change a check half way.
CHECKS_BANK_SYNTH     ?= build/rpc_bank/1_synth.v
CHECKS_TOP_SYNTH      ?= build/rpc_top/1_synth.v
CHECKS_BANK_FLOORPLAN ?= build/rpc_bank/2_1_floorplan.odb
CHECKS_BANK_PLACED    ?= build/rpc_bank/3_2_place.odb
CHECKS_TOP_PLACED     ?= build/rpc_top/3_2_place.odb

# Chain settings of each level, as the flow will stitch them
CHECKS_BANK_DOMAINS := clk:0,1
CHECKS_TOP_DOMAINS  := clk:16,17,18 ring_clk:19
CHECKS_END_GUARD    := u_sync_

CHECKS_MACROS   := sim/fakeram_256x128.v sim/fakeram7_256x32.v sim/fakeram7_64x28.v
CHECKS_TOP_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_BANK_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rpc_bank.json"))["files"]))')
CHECKS_SHELL_RTL = $(filter-out $(CHECKS_BANK_RTL),$(CHECKS_TOP_RTL))

# The ring's request toggle has no reset, so the four-state runs start it
# from both values (xstate_tb.sv). Its path differs between RTL and netlist.
CHECKS_TOGGLE_RTL := dut.u_ring_regs.request_q
CHECKS_TOGGLE_NET := dut.request_toggle.IQN

.PHONY: check-all check-scan-bank check-scan-top check-xstate check-power-cycle check-mbist \
        check-slvt check-cells check-utilization check-faults \
        check-fault-scan check-fault-xstate check-fault-power check-fault-mbist \
        check-fault-slvt check-fault-cells check-fault-utilization

check-all: check-scan-bank check-scan-top check-xstate check-power-cycle check-mbist \
           check-slvt check-cells check-utilization check-faults

# ----------------------------------------------------------------------------
# Copies of the flow's outputs
# ----------------------------------------------------------------------------

$(CHECKS)/bank/1_synth.v: $(CHECKS_BANK_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

$(CHECKS)/top/1_synth.v: $(CHECKS_TOP_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

$(CHECKS)/bank/2_1_floorplan.odb: $(CHECKS_BANK_FLOORPLAN)
	@mkdir -p $(@D)
	cp $< $@

$(CHECKS)/bank/3_2_place.odb: $(CHECKS_BANK_PLACED)
	@mkdir -p $(@D)
	cp $< $@

$(CHECKS)/top/3_2_place.odb: $(CHECKS_TOP_PLACED)
	@mkdir -p $(@D)
	cp $< $@

# Netlist of any database here
$(CHECKS)/%.v: $(CHECKS)/%.odb scripts/write_netlist.tcl
	IN=$< OUT=$@ $(CHECKS_OPENROAD) -log $(CHECKS)/$*.netlist.log scripts/write_netlist.tcl

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

$(CHECKS)/bank/3_3_scan.odb: $(CHECKS)/bank/3_2_place.odb flow/scan_stitch.py
	IN=$< OUT=$@ SCAN_RECORD=$(CHECKS)/bank/scan_chains.json SCAN_ENABLE=scan_en \
	    SCAN_DOMAINS="$(CHECKS_BANK_DOMAINS)" SCAN_END_GUARD="$(CHECKS_END_GUARD)" \
	    $(CHECKS_ODB) flow/scan_stitch.py | tee $(CHECKS)/bank/scan_stitch.log
	test -s $(CHECKS)/bank/scan_chains.json

$(CHECKS)/top/3_3_scan.odb: $(CHECKS)/top/3_2_place.odb $(CHECKS)/bank/3_3_scan.odb flow/scan_stitch.py
	IN=$< OUT=$@ SCAN_RECORD=$(CHECKS)/top/scan_chains.json SCAN_ENABLE=scan_en \
	    SCAN_DOMAINS="$(CHECKS_TOP_DOMAINS)" SCAN_END_GUARD="$(CHECKS_END_GUARD)" \
	    SCAN_THROUGH="rpc_bank=$(CHECKS)/bank/scan_chains.json" \
	    $(CHECKS_ODB) flow/scan_stitch.py | tee $(CHECKS)/top/scan_stitch.log
	test -s $(CHECKS)/top/scan_chains.json

# Shift cycles: the longest chain and the marker with margin
scan_cycles = $$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]) + 160)' $(1))

# ----------------------------------------------------------------------------
# 1 Scan shift simulation
# ----------------------------------------------------------------------------

check-scan-bank: $(CHECKS)/bank/3_3_scan.v
	@mkdir -p $(CHECKS)/scan_bank
	python3 scripts/cell_models.py $(CHECKS)/scan_bank/cells.v $(CHECKS_MACROS) -- $<
	$(CHECKS_VERILATOR) --top-module scan_bank_tb --Mdir $(CHECKS)/scan_bank/obj -o scan_bank_tb \
	    tests/gate/scan_bank_tb.sv $< $(CHECKS)/scan_bank/cells.v $(CHECKS_MACROS) > $(CHECKS)/scan_bank/build.log 2>&1
	$(CHECKS)/scan_bank/obj/scan_bank_tb +cycles=$(call scan_cycles,$(CHECKS)/bank/scan_chains.json) > $(CHECKS)/scan_bank/run.log
	python3 scripts/scan_check.py $(CHECKS)/bank/scan_chains.json $(CHECKS)/scan_bank/run.log

check-scan-top: $(CHECKS)/top/3_3_scan.v $(CHECKS)/bank/3_3_scan.v
	@mkdir -p $(CHECKS)/scan_top
	python3 scripts/cell_models.py $(CHECKS)/scan_top/cells.v $(CHECKS_MACROS) -- $^
	$(CHECKS_VERILATOR) --top-module scan_top_tb --Mdir $(CHECKS)/scan_top/obj -o scan_top_tb \
	    tests/gate/scan_top_tb.sv $^ $(CHECKS)/scan_top/cells.v $(CHECKS_MACROS) > $(CHECKS)/scan_top/build.log 2>&1
	$(CHECKS)/scan_top/obj/scan_top_tb +cycles=$(call scan_cycles,$(CHECKS)/top/scan_chains.json) > $(CHECKS)/scan_top/run.log
	python3 scripts/scan_check.py $(CHECKS)/top/scan_chains.json $(CHECKS)/scan_top/run.log

# ----------------------------------------------------------------------------
# 2 Four-state run after reset, on RTL and on the netlists
# ----------------------------------------------------------------------------

$(CHECKS)/rtl/rpc_top_elab.v: scripts/elaborate_top.tcl $(CHECKS_SHELL_RTL)
	@mkdir -p $(@D)
	RTL_FILES="$(CHECKS_TOP_RTL)" OUT=$@ yosys -q -l $(CHECKS)/rtl/elaborate.log -c scripts/elaborate_top.tcl

check-xstate: $(CHECKS)/rtl/rpc_top_elab.v $(CHECKS)/top/1_synth.v $(CHECKS)/bank/1_synth.v
	@mkdir -p $(CHECKS)/xstate
	python3 scripts/cell_models.py $(CHECKS)/xstate/cells.v $(CHECKS_MACROS) -- $^
	$(CHECKS_ICARUS) -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_RTL) -s xstate_tb -o $(CHECKS)/xstate/rtl.vvp \
	    tests/gate/xstate_tb.sv tests/gate/l2_memory.sv $(CHECKS)/rtl/rpc_top_elab.v $(CHECKS_BANK_RTL) \
	    $(CHECKS_MACROS) $(CHECKS)/xstate/cells.v > $(CHECKS)/xstate/rtl_build.log 2>&1
	$(CHECKS_ICARUS) -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_NET) -s xstate_tb -o $(CHECKS)/xstate/netlist.vvp \
	    tests/gate/xstate_tb.sv tests/gate/l2_memory.sv $(CHECKS)/top/1_synth.v $(CHECKS)/bank/1_synth.v \
	    $(CHECKS_MACROS) $(CHECKS)/xstate/cells.v > $(CHECKS)/xstate/netlist_build.log 2>&1
	@status=0; for form in rtl netlist; do for toggle in 0 1; do \
	    log=$(CHECKS)/xstate/$${form}_toggle$$toggle.log; \
	    vvp -n $(CHECKS)/xstate/$$form.vvp +toggle=$$toggle > $$log 2>&1; \
	    echo "$$form, request toggle $$toggle:"; \
	    grep -E '^(ready|checked|STATUS)' $$log; \
	    $(CHECKS_VERDICT) $$log XSTATE || status=1; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# 3 Four-state power cycle, top netlist with the banks' RTL
# ----------------------------------------------------------------------------

check-power-cycle: $(CHECKS)/top/1_synth.v
	@mkdir -p $(CHECKS)/power
	python3 scripts/flop_refs.py $< rpc_top $(CHECKS)/power/top_flops.svh
	python3 scripts/cell_models.py $(CHECKS)/power/cells.v $(CHECKS_MACROS) -- $<
	$(CHECKS_ICARUS) -I$(CHECKS)/power -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_NET) -s power_cycle_tb \
	    -o $(CHECKS)/power/power.vvp tests/gate/power_cycle_tb.sv tests/gate/l2_memory.sv $< \
	    $(CHECKS_BANK_RTL) $(CHECKS_MACROS) $(CHECKS)/power/cells.v > $(CHECKS)/power/build.log 2>&1
	vvp -n $(CHECKS)/power/power.vvp > $(CHECKS)/power/run.log 2>&1
	@grep -E '^(ready|pwr_off_ack|known|banks off|[0-9]+ flops)' $(CHECKS)/power/run.log
	$(CHECKS_VERDICT) $(CHECKS)/power/run.log POWER

# ----------------------------------------------------------------------------
# 4 MBIST from the ring, top RTL with the bank netlist
# ----------------------------------------------------------------------------

# mbist_build: OUT_DIR, MACRO_MODELS
define mbist_build
	python3 scripts/cell_models.py $(1)/cells.v $(2) -- $(CHECKS)/bank/1_synth.v
	$(CHECKS_VERILATOR) --top-module mbist_tb --Mdir $(1)/obj -o mbist_tb tests/gate/mbist_tb.sv \
	    tests/gate/l2_memory.sv $(CHECKS_SHELL_RTL) $(CHECKS)/bank/1_synth.v $(1)/cells.v $(2) > $(1)/build.log 2>&1
endef

check-mbist: $(CHECKS)/bank/1_synth.v
	@mkdir -p $(CHECKS)/mbist
	$(call mbist_build,$(CHECKS)/mbist,$(CHECKS_MACROS))
	$(CHECKS)/mbist/obj/mbist_tb > $(CHECKS)/mbist/run.log 2>&1
	@grep -E '^bank' $(CHECKS)/mbist/run.log
	$(CHECKS_VERDICT) $(CHECKS)/mbist/run.log MBIST

# ----------------------------------------------------------------------------
# 5 to 7 SLVT share, cell count and utilization
# ----------------------------------------------------------------------------

check-slvt: $(CHECKS)/bank/1_synth.v $(CHECKS)/top/1_synth.v $(CHECKS)/bank/3_2_place.v $(CHECKS)/top/3_2_place.v
	python3 scripts/slvt_share.py $(CHECKS)/bank/1_synth.v $(CHECKS)/top/1_synth.v
	python3 scripts/slvt_share.py $(CHECKS)/bank/3_2_place.v $(CHECKS)/top/3_2_place.v

check-cells: $(CHECKS)/bank/1_synth.v $(CHECKS)/top/1_synth.v $(CHECKS)/bank/3_2_place.v $(CHECKS)/top/3_2_place.v
	python3 scripts/cell_ceiling.py rpc_bank $(CHECKS)/bank/1_synth.v rpc_bank $(CHECKS)/bank/3_2_place.v \
	    rpc_top $(CHECKS)/top/1_synth.v rpc_top $(CHECKS)/top/3_2_place.v

check-utilization: $(CHECKS)/bank/3_2_place.odb $(CHECKS)/bank/2_1_floorplan.odb $(CHECKS)/top/3_2_place.odb
	$(CHECKS_ODB) scripts/utilization.py rpc_bank $(CHECKS)/bank/3_2_place.odb $(CHECKS)/bank/2_1_floorplan.odb \
	    rpc_top $(CHECKS)/top/3_2_place.odb

# ----------------------------------------------------------------------------
# The same checks on the final netlists and databases
# ----------------------------------------------------------------------------

# Sign-off needs the checks on what is handed over: each level's final
# netlist, database and the chain records that its flow wrote. The targets
# above stay for CI, which stops at placement.
CHECKS_BANK_FINAL     ?= build/rpc_bank/6_final.v
CHECKS_TOP_FINAL      ?= build/rpc_top/6_final.v
CHECKS_BANK_FINAL_ODB ?= build/rpc_bank/6_final.odb
CHECKS_TOP_FINAL_ODB  ?= build/rpc_top/6_final.odb
CHECKS_BANK_CHAINS    ?= build/rpc_bank/scan_chains.json
CHECKS_TOP_CHAINS     ?= build/rpc_top/scan_chains.json
CHECKS_TOP_FLOORPLAN  ?= build/rpc_top/2_1_floorplan.odb

FINAL := $(CHECKS)/final

# A final view that no flow run has written fails with its name. Under
# make -n the checks that read it are still listed.
CHECKS_FINAL_VIEWS := $(sort $(CHECKS_BANK_FINAL) $(CHECKS_TOP_FINAL) $(CHECKS_BANK_FINAL_ODB) $(CHECKS_TOP_FINAL_ODB) \
                      $(CHECKS_BANK_CHAINS) $(CHECKS_TOP_CHAINS) $(CHECKS_TOP_FLOORPLAN))

$(CHECKS_FINAL_VIEWS):
	@echo "no $@: the level's flow has not reached its final stage"; exit 1

.PHONY: check-final check-scan-bank-final check-scan-top-final check-xstate-final check-power-cycle-final \
        check-mbist-final check-slvt-final check-cells-final check-utilization-final check-floorplan-top-final

check-final: check-scan-bank-final check-scan-top-final check-xstate-final check-power-cycle-final \
             check-mbist-final check-slvt-final check-cells-final check-utilization-final check-floorplan-top-final

# A copy is refreshed whenever its source differs, newer or older, since the
# inputs can be named on the command line.
.PHONY: final-copies-always
final-copies-always:

$(FINAL)/bank/6_final.v: $(CHECKS_BANK_FINAL) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FINAL)/top/6_final.v: $(CHECKS_TOP_FINAL) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FINAL)/bank/6_final.odb: $(CHECKS_BANK_FINAL_ODB) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FINAL)/top/6_final.odb: $(CHECKS_TOP_FINAL_ODB) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FINAL)/bank/scan_chains.json: $(CHECKS_BANK_CHAINS) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FINAL)/top/scan_chains.json: $(CHECKS_TOP_CHAINS) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FINAL)/top/2_1_floorplan.odb: $(CHECKS_TOP_FLOORPLAN) final-copies-always
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# Scan shift through the chains as the flow stitched them
check-scan-bank-final: $(FINAL)/bank/6_final.v $(FINAL)/bank/scan_chains.json
	@mkdir -p $(FINAL)/scan_bank
	python3 scripts/cell_models.py $(FINAL)/scan_bank/cells.v $(CHECKS_MACROS) -- $<
	$(CHECKS_VERILATOR) --top-module scan_bank_tb --Mdir $(FINAL)/scan_bank/obj -o scan_bank_tb \
	    tests/gate/scan_bank_tb.sv $< $(FINAL)/scan_bank/cells.v $(CHECKS_MACROS) > $(FINAL)/scan_bank/build.log 2>&1
	$(FINAL)/scan_bank/obj/scan_bank_tb +cycles=$(call scan_cycles,$(FINAL)/bank/scan_chains.json) > $(FINAL)/scan_bank/run.log
	python3 scripts/scan_check.py $(FINAL)/bank/scan_chains.json $(FINAL)/scan_bank/run.log

check-scan-top-final: $(FINAL)/top/6_final.v $(FINAL)/bank/6_final.v $(FINAL)/top/scan_chains.json
	@mkdir -p $(FINAL)/scan_top
	python3 scripts/cell_models.py $(FINAL)/scan_top/cells.v $(CHECKS_MACROS) -- $(FINAL)/top/6_final.v $(FINAL)/bank/6_final.v
	$(CHECKS_VERILATOR) --top-module scan_top_tb --Mdir $(FINAL)/scan_top/obj -o scan_top_tb \
	    tests/gate/scan_top_tb.sv $(FINAL)/top/6_final.v $(FINAL)/bank/6_final.v $(FINAL)/scan_top/cells.v \
	    $(CHECKS_MACROS) > $(FINAL)/scan_top/build.log 2>&1
	$(FINAL)/scan_top/obj/scan_top_tb +cycles=$(call scan_cycles,$(FINAL)/top/scan_chains.json) > $(FINAL)/scan_top/run.log
	python3 scripts/scan_check.py $(FINAL)/top/scan_chains.json $(FINAL)/scan_top/run.log

# Four-state run after reset, both levels' final netlists
check-xstate-final: $(FINAL)/top/6_final.v $(FINAL)/bank/6_final.v
	@mkdir -p $(FINAL)/xstate
	python3 scripts/cell_models.py $(FINAL)/xstate/cells.v $(CHECKS_MACROS) -- $^
	$(CHECKS_ICARUS) -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_NET) -s xstate_tb -o $(FINAL)/xstate/netlist.vvp \
	    tests/gate/xstate_tb.sv tests/gate/l2_memory.sv $^ $(CHECKS_MACROS) $(FINAL)/xstate/cells.v \
	    > $(FINAL)/xstate/build.log 2>&1
	@status=0; for toggle in 0 1; do \
	    log=$(FINAL)/xstate/toggle$$toggle.log; \
	    vvp -n $(FINAL)/xstate/netlist.vvp +toggle=$$toggle > $$log 2>&1; \
	    echo "request toggle $$toggle:"; \
	    grep -E '^(ready|checked|STATUS)' $$log; \
	    $(CHECKS_VERDICT) $$log XSTATE || status=1; \
	done; exit $$status

# Power cycle with both levels' final netlists; the macro words are reached
# by their escaped names (BANK_NETLIST)
check-power-cycle-final: $(FINAL)/top/6_final.v $(FINAL)/bank/6_final.v
	@mkdir -p $(FINAL)/power
	python3 scripts/flop_refs.py $(FINAL)/top/6_final.v rpc_top $(FINAL)/power/top_flops.svh
	python3 scripts/cell_models.py $(FINAL)/power/cells.v $(CHECKS_MACROS) -- $^
	$(CHECKS_ICARUS) -I$(FINAL)/power -DBANK_NETLIST -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_NET) -s power_cycle_tb \
	    -o $(FINAL)/power/power.vvp tests/gate/power_cycle_tb.sv tests/gate/l2_memory.sv $^ \
	    $(CHECKS_MACROS) $(FINAL)/power/cells.v > $(FINAL)/power/build.log 2>&1
	vvp -n $(FINAL)/power/power.vvp > $(FINAL)/power/run.log 2>&1
	@grep -E '^(ready|pwr_off_ack|known|banks off|[0-9]+ flops)' $(FINAL)/power/run.log
	$(CHECKS_VERDICT) $(FINAL)/power/run.log POWER

# MBIST from the ring, both levels' final netlists
check-mbist-final: $(FINAL)/top/6_final.v $(FINAL)/bank/6_final.v
	@mkdir -p $(FINAL)/mbist
	python3 scripts/cell_models.py $(FINAL)/mbist/cells.v $(CHECKS_MACROS) -- $^
	$(CHECKS_VERILATOR) --top-module mbist_tb --Mdir $(FINAL)/mbist/obj -o mbist_tb tests/gate/mbist_tb.sv \
	    tests/gate/l2_memory.sv $^ $(FINAL)/mbist/cells.v $(CHECKS_MACROS) > $(FINAL)/mbist/build.log 2>&1
	$(FINAL)/mbist/obj/mbist_tb > $(FINAL)/mbist/run.log 2>&1
	@grep -E '^bank' $(FINAL)/mbist/run.log
	$(CHECKS_VERDICT) $(FINAL)/mbist/run.log MBIST

# SLVT share, the clock trees included
check-slvt-final: $(FINAL)/bank/6_final.v $(FINAL)/top/6_final.v
	python3 scripts/slvt_share.py $^

check-cells-final: $(FINAL)/bank/6_final.v $(FINAL)/top/6_final.v
	python3 scripts/cell_ceiling.py rpc_bank $(FINAL)/bank/6_final.v rpc_top $(FINAL)/top/6_final.v

check-utilization-final: $(FINAL)/bank/6_final.odb $(FINAL)/top/6_final.odb
	$(CHECKS_ODB) scripts/utilization.py rpc_bank $(FINAL)/bank/6_final.odb rpc_top $(FINAL)/top/6_final.odb

# Floorplan and scan targets of the routed top. Its facts are written with
# the top's own flow settings, which only mk/flow.mk exports.
$(FINAL)/top/floorplan_facts.json: $(FINAL)/top/6_final.odb $(FINAL)/top/2_1_floorplan.odb flow/facts.py flow/rpc_top.mk
	$(MAKE) --no-print-directory -f mk/flow.mk LEVEL=rpc_top FLOW_THREADS=$(CHECKS_THREADS) facts \
	    FACTS_IN=$< FACTS_FLOORPLAN=$(FINAL)/top/2_1_floorplan.odb FACTS_OUT=$@

check-floorplan-top-final: $(FINAL)/top/floorplan_facts.json
	python3 scripts/check_floorplan.py $<

# ----------------------------------------------------------------------------
# Each check on its bad input, which it must fail
# ----------------------------------------------------------------------------

# must_fail: COMMAND, LOG, CHECK, EXPECTED LINE
define must_fail
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$(3) passed its bad input"; exit 1; fi
	@grep -E '$(4)' $(2) || { cat $(2); echo "$(3) failed, but not as expected"; exit 1; }
	@echo "$(3) failed on its bad input, as it must"
endef

FAULTS := $(CHECKS)/faults

check-faults: check-fault-scan check-fault-xstate check-fault-power check-fault-mbist \
              check-fault-slvt check-fault-cells check-fault-utilization
	@echo "every own check failed on its bad input"

# A chain that skips its middle flop
check-fault-scan: $(CHECKS)/bank/3_3_scan.v
	@mkdir -p $(FAULTS)/scan
	python3 tests/cases/break_scan_chain.py $(CHECKS)/bank/scan_chains.json $< $(FAULTS)/scan/rpc_bank.v 0
	python3 scripts/cell_models.py $(FAULTS)/scan/cells.v $(CHECKS_MACROS) -- $(FAULTS)/scan/rpc_bank.v
	$(CHECKS_VERILATOR) --top-module scan_bank_tb --Mdir $(FAULTS)/scan/obj -o scan_bank_tb \
	    tests/gate/scan_bank_tb.sv $(FAULTS)/scan/rpc_bank.v $(FAULTS)/scan/cells.v $(CHECKS_MACROS) > $(FAULTS)/scan/build.log 2>&1
	$(FAULTS)/scan/obj/scan_bank_tb +cycles=$(call scan_cycles,$(CHECKS)/bank/scan_chains.json) > $(FAULTS)/scan/run.log
	$(call must_fail,python3 scripts/scan_check.py $(CHECKS)/bank/scan_chains.json $(FAULTS)/scan/run.log,$(FAULTS)/scan/check.log,scan,^ +0 .*FAIL output shows length)

# Port 0's ready register without reset
check-fault-xstate: $(CHECKS)/top/1_synth.v $(CHECKS)/bank/1_synth.v
	@mkdir -p $(FAULTS)/xstate
	python3 tests/cases/netlist_fault.py $< $(FAULTS)/xstate/rpc_top.v hold u_port0.ready_q
	python3 scripts/cell_models.py $(FAULTS)/xstate/cells.v $(CHECKS_MACROS) -- $(FAULTS)/xstate/rpc_top.v $(CHECKS)/bank/1_synth.v
	$(CHECKS_ICARUS) -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_NET) -s xstate_tb -o $(FAULTS)/xstate/netlist.vvp \
	    tests/gate/xstate_tb.sv tests/gate/l2_memory.sv $(FAULTS)/xstate/rpc_top.v $(CHECKS)/bank/1_synth.v \
	    $(CHECKS_MACROS) $(FAULTS)/xstate/cells.v > $(FAULTS)/xstate/build.log 2>&1
	vvp -n $(FAULTS)/xstate/netlist.vvp > $(FAULTS)/xstate/run.log 2>&1
	$(call must_fail,$(CHECKS_VERDICT) $(FAULTS)/xstate/run.log XSTATE,$(FAULTS)/xstate/check.log,xstate,ready or valid .*unknown)

# The clamp register stuck released
check-fault-power: $(CHECKS)/top/1_synth.v
	@mkdir -p $(FAULTS)/power
	python3 tests/cases/netlist_fault.py $< $(FAULTS)/power/rpc_top.v tie bank_clamp 1
	python3 scripts/flop_refs.py $(FAULTS)/power/rpc_top.v rpc_top $(FAULTS)/power/top_flops.svh
	python3 scripts/cell_models.py $(FAULTS)/power/cells.v $(CHECKS_MACROS) -- $(FAULTS)/power/rpc_top.v
	$(CHECKS_ICARUS) -I$(FAULTS)/power -DHANDSHAKE_TOGGLE=$(CHECKS_TOGGLE_NET) -s power_cycle_tb \
	    -o $(FAULTS)/power/power.vvp tests/gate/power_cycle_tb.sv tests/gate/l2_memory.sv $(FAULTS)/power/rpc_top.v \
	    $(CHECKS_BANK_RTL) $(CHECKS_MACROS) $(FAULTS)/power/cells.v > $(FAULTS)/power/build.log 2>&1
	vvp -n $(FAULTS)/power/power.vvp > $(FAULTS)/power/run.log 2>&1
	$(call must_fail,$(CHECKS_VERDICT) $(FAULTS)/power/run.log POWER,$(FAULTS)/power/check.log,power cycle,unknown with the banks off)

# Check macro model with read bit 17 stuck at 0: bits 1, 4, 7 and 10 fail
check-fault-mbist: $(CHECKS)/bank/1_synth.v
	@mkdir -p $(FAULTS)/mbist
	python3 tests/cases/stuck_macro.py sim/fakeram7_256x32.v $(FAULTS)/mbist/fakeram7_256x32.v 17
	$(call mbist_build,$(FAULTS)/mbist,sim/fakeram_256x128.v $(FAULTS)/mbist/fakeram7_256x32.v sim/fakeram7_64x28.v)
	$(FAULTS)/mbist/obj/mbist_tb +banks=2 > $(FAULTS)/mbist/run.log 2>&1
	$(call must_fail,$(CHECKS_VERDICT) $(FAULTS)/mbist/run.log MBIST,$(FAULTS)/mbist/check.log,mbist,failing macros 492)

# Every LVT and RVT cell of the bank swapped for SLVT
check-fault-slvt: $(CHECKS)/bank/1_synth.v $(CHECKS)/top/1_synth.v
	@mkdir -p $(FAULTS)/slvt
	python3 tests/cases/netlist_cells_fault.py $< $(FAULTS)/slvt/rpc_bank.v slvt
	$(call must_fail,python3 scripts/slvt_share.py $(FAULTS)/slvt/rpc_bank.v $(CHECKS)/top/1_synth.v,$(FAULTS)/slvt/check.log,slvt,^rpc_bank .*FAIL)

# Every cell of the bank doubled, just past the ceiling
check-fault-cells: $(CHECKS)/bank/1_synth.v
	@mkdir -p $(FAULTS)/cells
	python3 tests/cases/netlist_cells_fault.py $< $(FAULTS)/cells/rpc_bank.v double
	$(call must_fail,python3 scripts/cell_ceiling.py rpc_bank $(FAULTS)/cells/rpc_bank.v,$(FAULTS)/cells/check.log,cells,^rpc_bank .*FAIL)

# The bank's core a quarter shorter at the floorplan
check-fault-utilization: $(CHECKS)/bank/2_1_floorplan.odb $(CHECKS)/bank/3_2_place.odb
	@mkdir -p $(FAULTS)/utilization
	$(CHECKS_ODB) tests/cases/shrink_core.py $< $(FAULTS)/utilization/floorplan.odb
	$(call must_fail,$(CHECKS_ODB) scripts/utilization.py rpc_bank $(CHECKS)/bank/3_2_place.odb $(FAULTS)/utilization/floorplan.odb,$(FAULTS)/utilization/check.log,utilization,FAIL start)
