# ============================================================================
# signoff.mk : flat timing and the full sign-off of both levels
# ============================================================================

SHELL             := /bin/bash

# Kit views, when no level's flow has read them already
ifeq ($(KIT_DIR),)
include flow/asap7.mk
endif

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT              := build/flat
FLAT_STA          := sta -no_init -no_splash -exit
FLAT_MODES        := func shift
FLAT_CORNERS      := ss ff
FLAT_CLOCK        := clk

# The specification's insertion delay and skew over top and banks
FLAT_INSERTION_PS := 595
FLAT_SKEW_PS      := 100

FLAT_TOP_NETLIST  ?= build/rpc_top/6_final.v
FLAT_TOP_SPEF     ?= build/rpc_top/6_final.spef
FLAT_BANK_NETLIST ?= build/rpc_bank/6_final.v
FLAT_BANK_SPEF    ?= build/rpc_bank/6_final.spef
# Other parasitics for single copies, as u_bank7=FILE
FLAT_BANK_SPEFS   ?=

# Placed variant: the top's latest database before routing, with estimated
# parasitics
FLAT_TOP_STAGES   := 3_3_stitch 4_1_cts 4_2_repair
FLAT_TOP_ODB      ?= $(lastword $(wildcard $(foreach stage,$(FLAT_TOP_STAGES),build/rpc_top/$(stage).odb)))
FLAT_BANK_LIB     ?= build/rpc_bank/abstract/rpc_bank_ss.lib
FLAT_PLACED       ?= $(FLAT)/placed

# The kit's clock gates pass no rising edge to OpenSTA with their test
# enable held high, so that in shift mode no gated register would have a
# clock: flat timing reads the SEQ files mended as for the hand-off
# (flat_libs: CORNER).
flat_libs = $(foreach lib,$(KIT_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib)))
FLAT_MENDED := $(call handoff_mended,ss) $(call handoff_mended,ff)

# flat_run: OUT_DIR, TOP_NETLIST, TOP_SPEF, BANK_SPEFS, MODES, CORNERS.
# The two corners of a mode run side by side, one thread each, since a
# session holds exactly one corner.
define flat_run
	@mkdir -p $(1)
	@for mode in $(5); do \
	    for corner in $(6); do \
	        rm -f $(1)/$${mode}_$$corner.txt; \
	        CORNER=$$corner MODE=$$mode MODE_SDC=constraints/rpc_top.$$mode.sdc CLOCK=$(FLAT_CLOCK) \
	            OUT=$(1)/$${mode}_$$corner.txt TOP_NETLIST=$(2) TOP_SPEF=$(3) \
	            BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) BANK_SPEFS="$(4)" \
	            KIT_LIBS_ss="$(call flat_libs,ss)" KIT_LIBS_ff="$(call flat_libs,ff)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	            $(FLAT_STA) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 & \
	    done; \
	    wait; \
	done
	python3 scripts/flat_summary.py $(1) $(FLAT_INSERTION_PS) $(FLAT_SKEW_PS) \
	    $(foreach mode,$(5),$(foreach corner,$(6),$(mode)_$(corner))) | tee $(1)/summary.txt; \
	    exit $${PIPESTATUS[0]}
endef

.PHONY: flat-timing flat-timing-placed check-fault-flat check-fault-flat-limit

# Final netlists and extracted parasitics of both levels: the measure of
# insertion delay and skew
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) $(FLAT_MENDED)
	$(call flat_run,$(FLAT)/final,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEFS),$(FLAT_MODES),$(FLAT_CORNERS))

# A final view that no flow run has written fails with its name, as in
# checks.mk
$(filter-out $(CHECKS_FINAL_VIEWS),$(sort $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF))):
	@echo "no $@: the level's flow has not reached its final stage"; exit 1

# The top's latest database before routing, with estimated parasitics, and
# the routed banks. It tries the script and measures neither target.
$(FLAT_PLACED)/top.v $(FLAT_PLACED)/top.spef &: $(FLAT_TOP_ODB) $(FLAT_BANK_LIB) scripts/flat_views.tcl
	@mkdir -p $(FLAT_PLACED)
	IN=$(FLAT_TOP_ODB) NETLIST=$(FLAT_PLACED)/top.v SPEF=$(FLAT_PLACED)/top.spef BANK_LIB=$(FLAT_BANK_LIB) \
	    MODE_SDC=constraints/rpc_top.func.sdc KIT_LIBS_ss="$(KIT_LIBS_ss)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	    KIT_RC=$(KIT_RC) openroad -no_init -no_splash -threads 1 -exit -log $(FLAT_PLACED)/views.log scripts/flat_views.tcl

flat-timing-placed: $(FLAT_PLACED)/top.v $(FLAT_PLACED)/top.spef $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) $(FLAT_MENDED)
	$(call flat_run,$(FLAT_PLACED),$(FLAT_PLACED)/top.v,$(FLAT_PLACED)/top.spef,$(FLAT_BANK_SPEFS),$(FLAT_MODES),$(FLAT_CORNERS))

# Bad inputs. Every clock net of u_bank7 (its clock port's net and its
# tree) carries ten times its resistance and capacitance, which must break
# the skew limit at that bank.
$(FLAT)/faults/bank_slow_clock.spef: $(FLAT_BANK_SPEF) tests/cases/scale_spef_net.py
	@mkdir -p $(@D)
	python3 tests/cases/scale_spef_net.py $< $@ '^clk' 10

check-fault-flat: $(FLAT_PLACED)/top.v $(FLAT_PLACED)/top.spef $(FLAT)/faults/bank_slow_clock.spef
	@if $(MAKE) --no-print-directory flat-run-fault > $(FLAT)/faults/check.log 2>&1; then \
	    cat $(FLAT)/faults/check.log; echo "flat timing passed its bad input"; exit 1; fi
	@grep -E '^FLAT FAIL func_ss: skew .* to u_bank7/' $(FLAT)/faults/check.log || \
	    { cat $(FLAT)/faults/check.log; echo "flat timing failed, but not as expected"; exit 1; }
	@echo "flat timing failed on its bad input, as it must"

.PHONY: flat-run-fault
flat-run-fault:
	$(call flat_run,$(FLAT)/faults,$(FLAT_PLACED)/top.v,$(FLAT_PLACED)/top.spef,u_bank7=$(FLAT)/faults/bank_slow_clock.spef,func,ss)

# The placed reports against a skew limit of 1 ps
check-fault-flat-limit:
	@if python3 scripts/flat_summary.py $(FLAT_PLACED) $(FLAT_INSERTION_PS) 1 func_ss > $(FLAT_PLACED)/limit.log 2>&1; then \
	    cat $(FLAT_PLACED)/limit.log; echo "flat timing passed a skew limit of 1 ps"; exit 1; fi
	@grep -E '^FLAT FAIL func_ss: skew' $(FLAT_PLACED)/limit.log
	@echo "flat timing failed on its bad limit, as it must"

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

SIGNOFF_STEPS    := build/signoff/steps

# Each level's flow at a pinned thread count, so that the run repeats: the
# bank at four, as its signed-off runs bank-10 and bank-10r, and the top at
# twelve, since its stages run alone once the bank's sign-off run is done.
SIGNOFF_BANK_THREADS := 4
SIGNOFF_TOP_THREADS  := 12
# The bank's detailed route alone at eight threads: on run clean-9's global
# route database it wrote the same database, byte for byte, at eight threads
# (probe h_drt, 1 h 48 min) as at four (run clean-9, 3 h 12 min), with the
# same violations after every iteration (Clean-Build Runs, section 10).
# Every other stage of the bank runs at four. No stamp hashes the thread
# count, so a build routed at four keeps its route.
SIGNOFF_BANK_ROUTE_THREADS := 8
# Both sign-off runs apply the release bars, under which an open item fails,
# at a pinned number of jobs: the bank's at six beside the top's flow at
# twelve threads, the top's at ten beside the own checks at four threads
# (CHECKS_THREADS) and flat timing at one. The top's run top.9l2 at twelve
# jobs gave the figures of run top.9l at six in 71 minutes against 101
# (Runs top-9: Closure of the Top, section 25).
SIGNOFF_RUN_FLAGS     := --release -j 6
SIGNOFF_TOP_RUN_FLAGS := --release -j 10
# Steps side by side: the bank's sign-off run beside the top's flow, and the
# own checks and flat timing beside the top's sign-off run. Each flow runs
# its stages one at a time all the same.
SIGNOFF_JOBS         := 2
SIGNOFF_BANK_OUT := build/signoff/rpc_bank
SIGNOFF_TOP_OUT  := build/signoff/rpc_top

.PHONY: signoff signoff-verdict signoff-checkout signoff-bank-gds signoff-top-gds signoff-own-checks \
        signoff-flat-timing signoff-bank-run signoff-top-run signoff-handoff

# Hours long and outside CI. Under -k every step whose inputs were made still
# runs after another step fails, so one run shows every miss, and make
# fails all the same.
signoff:
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-verdict

# signoff_step: NAME, COMMAND. The output goes to the terminal and to the
# step's own log.
define signoff_step
	@echo "=== $(1): $(2)"
	mkdir -p $(SIGNOFF_STEPS); set -o pipefail; $(2) 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log
endef

# The run stands for one commit only when no tracked file differs from it
signoff-checkout:
	git rev-parse HEAD
	git status --porcelain --untracked-files=no
	test -z "$$(git status --porcelain --untracked-files=no)"

# The bank first: the top is floorplanned on its abstract and timed on its
# Liberty views. Each level's ECO is a stage of its flow.
# The flow is called here by $(MAKE) itself, so that make -n lists its
# stages as well.
signoff-bank-gds: signoff-checkout
	$(call signoff_step,bank_groute,$(MAKE) --no-print-directory -j 1 -f mk/flow.mk LEVEL=rpc_bank FLOW_THREADS=$(SIGNOFF_BANK_THREADS) groute)
	$(call signoff_step,bank_route,$(MAKE) --no-print-directory -j 1 -f mk/flow.mk LEVEL=rpc_bank FLOW_THREADS=$(SIGNOFF_BANK_ROUTE_THREADS) route)
	$(call signoff_step,bank_gds,$(MAKE) --no-print-directory -j 1 -f mk/flow.mk LEVEL=rpc_bank FLOW_THREADS=$(SIGNOFF_BANK_THREADS) gds)
	$(call signoff_step,bank_views,$(MAKE) --no-print-directory -j 1 -f mk/flow.mk LEVEL=rpc_bank FLOW_THREADS=$(SIGNOFF_BANK_THREADS) abstract)

signoff-top-gds: signoff-bank-gds
	$(call signoff_step,top_gds,$(MAKE) --no-print-directory -j 1 -f mk/flow.mk LEVEL=rpc_top FLOW_THREADS=$(SIGNOFF_TOP_THREADS) gds)

# Own checks on the final netlists and databases of both levels, every one
# of them run even after a failure
signoff-own-checks: signoff-top-gds
	$(call signoff_step,own_checks,$(MAKE) --no-print-directory -j 1 -k check-final)

signoff-flat-timing: signoff-top-gds
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory -j 1 flat-timing)

# A sign-off run that ends in PASS or OPEN has written its reports, which
# the top's levels check and the hand-off read; the verdict is judged last.
signoff-bank-run: signoff-bank-gds
	$(call signoff_step,signoff_bank,signoff run signoff/rpc_bank.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_BANK_OUT))

signoff-top-run: signoff-top-gds signoff-bank-run
	$(call signoff_step,signoff_top,signoff run signoff/rpc_top.toml $(SIGNOFF_TOP_RUN_FLAGS) --out $(SIGNOFF_TOP_OUT))

signoff-handoff: signoff-bank-run signoff-top-run
	$(call signoff_step,handoff,$(MAKE) --no-print-directory -j 1 handoff HANDOFF_BANK_SIGNOFF=$(SIGNOFF_BANK_OUT) \
	    HANDOFF_TOP_SIGNOFF=$(SIGNOFF_TOP_OUT))

# Only SIGNOFF PASS counts: OPEN exits 0 with misses still pending
signoff-verdict: signoff-own-checks signoff-flat-timing signoff-handoff
	@status=0; for step in signoff_bank signoff_top; do \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_STEPS)/$$step.log | tail -n 1 | cut -d ' ' -f 1-2); \
	    echo "$$step: $${verdict:-no verdict}"; \
	    [[ $$verdict == "SIGNOFF PASS" ]] || status=1; \
	done; \
	if [[ $$status == 0 ]]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; exit $$status
