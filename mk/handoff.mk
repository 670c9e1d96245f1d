# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

SHELL             := /bin/bash

# Kit views, when no level's flow has read them already
ifeq ($(KIT_DIR),)
include flow/asap7.mk
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Final databases and sign-off runs of both levels. Each can be named on the
# command line, with the run's name for the manifest, for example
# HANDOFF_TOP=/path/rpc_top_c HANDOFF_TOP_RUN=top-7c.
HANDOFF_BANK         ?= build/rpc_bank
HANDOFF_TOP          ?= build/rpc_top
HANDOFF_BANK_SIGNOFF ?= build/signoff/rpc_bank
HANDOFF_TOP_SIGNOFF  ?= build/signoff/rpc_top
HANDOFF_BANK_RUN     ?=
HANDOFF_TOP_RUN      ?=

HANDOFF              ?= build/handoff
HANDOFF_WORK         ?= build/handoff_work
HANDOFF_JOBS         ?= 3
HANDOFF_CORNERS      := ss tt ff
HANDOFF_MODES        := func shift
HANDOFF_OPENROAD     := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA          := sta -no_init -no_splash -exit

# Rails of each level, and the drop shown red: the level's share of the limit
HANDOFF_BANK_RAILS   := VDD_BANK VSS
HANDOFF_TOP_RAILS    := VDD VDD_BANK VSS
HANDOFF_BANK_SCALE   := 0.8
HANDOFF_TOP_SCALE    := 1.6

HANDOFF_BANK_VIEWS   := $(HANDOFF_WORK)/rpc_bank/rpc_bank.lef \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rpc_bank/rpc_bank_$(corner).lib)
HANDOFF_TOP_VIEWS    := $(HANDOFF_WORK)/rpc_top/rpc_top.lef \
                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rpc_top/rpc_top_$(corner).lib)
HANDOFF_SDC_CHECKS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_WORK)/rpc_top/check.$(mode).$(corner).txt))
HANDOFF_MAPS         := $(foreach rail,$(HANDOFF_BANK_RAILS),$(HANDOFF_WORK)/rpc_bank/rpc_bank.$(rail).png) \
                        $(foreach rail,$(HANDOFF_TOP_RAILS),$(HANDOFF_WORK)/rpc_top/rpc_top.$(rail).png)

handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Libraries of the timing sessions at one corner: the kit's, with its SEQ
# files mended, the SRAMs and the bank's model (handoff_libs: CORNER)
HANDOFF_KIT          := $(HANDOFF_WORK)/kit
handoff_mended        = $(foreach lib,$(KIT_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_KIT)/$(notdir $(lib))))
handoff_libs          = $(foreach lib,$(KIT_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib))) \
                        $(KIT_MACRO_LIBS) $(HANDOFF_WORK)/rpc_bank/rpc_bank_$(1).lib

.PHONY: handoff handoff-views handoff-always check-fault-handoff-sdc

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

# The sessions run side by side, one thread each
handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	python3 scripts/handoff.py $(HANDOFF) $(HANDOFF_WORK) --bank $(HANDOFF_BANK) --top $(HANDOFF_TOP) \
	    --bank-signoff $(HANDOFF_BANK_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	    --bank-run "$(HANDOFF_BANK_RUN)" --top-run "$(HANDOFF_TOP_RUN)" \
	    --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	    --bank-rails "$(HANDOFF_BANK_RAILS)" --top-rails "$(HANDOFF_TOP_RAILS)" \
	    --bank-scale $(HANDOFF_BANK_SCALE) --top-scale $(HANDOFF_TOP_SCALE)

handoff-views: $(HANDOFF_BANK_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDC_CHECKS) $(HANDOFF_MAPS)

# ----------------------------------------------------------------------------
# Source records
# ----------------------------------------------------------------------------

# A record changes when its folder or the files in it do, newer or older,
# and every view made from it is made again.
handoff-always:

# handoff_record: RECORD, FILES
define handoff_record
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@for file in $(2); do test -s $$file || { echo "HANDOFF FAIL no $$file"; exit 1; }; done
	@for file in $(2); do echo "$$(realpath $$file) $$(stat -L -c '%s %Y' $$file)"; done > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(HANDOFF_WORK)/rpc_bank/database.txt: handoff-always
	$(call handoff_record,$@,$(HANDOFF_BANK)/6_final.odb $(HANDOFF_BANK)/6_final.spef)

$(HANDOFF_WORK)/rpc_top/database.txt: handoff-always
	$(call handoff_record,$@,$(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP)/6_final.v)

$(HANDOFF_WORK)/rpc_bank/signoff.txt: handoff-always
	$(call handoff_record,$@,$(foreach rail,$(HANDOFF_BANK_RAILS),$(HANDOFF_BANK_SIGNOFF)/ir/$(rail).voltage.csv))

$(HANDOFF_WORK)/rpc_top/signoff.txt: handoff-always
	$(call handoff_record,$@,$(foreach rail,$(HANDOFF_TOP_RAILS),$(HANDOFF_TOP_SIGNOFF)/ir/$(rail).voltage.csv) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_TOP_SIGNOFF)/timing/$(mode)/$(call handoff_upper,$(corner))/effective.sdc)))

# ----------------------------------------------------------------------------
# Abstracts, one corner a session
# ----------------------------------------------------------------------------

# The ss session also writes the LEF
$(HANDOFF_WORK)/rpc_bank/rpc_bank_%.lib: $(HANDOFF_WORK)/rpc_bank/database.txt flow/abstract.tcl constraints/rpc_bank.func.sdc
	IN=$(HANDOFF_BANK)/6_final.odb SPEF=$(HANDOFF_BANK)/6_final.spef CORNER=$* OUT=$@ \
	    $(if $(filter ss,$*),LEF=$(@D)/rpc_bank.lef) LEVEL=rpc_bank FLOW_SDC=constraints/rpc_bank.func.sdc ABSTRACT_SLEWS="$(ABSTRACT_SLEWS)" \
	    ABSTRACT_CLOCK=$(ABSTRACT_CLOCK) ABSTRACT_CLOCK_SLEW_$*=$(BANK_CLOCK_SLEW_$*) \
	    KIT_LIBS_$*="$(KIT_LIBS_$*)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	    $(HANDOFF_OPENROAD) flow/abstract.tcl > $(HANDOFF_WORK)/logs/rpc_bank_$*.log 2>&1

# The top reads each bank through the bank's model of the same corner
$(HANDOFF_WORK)/rpc_top/rpc_top_%.lib: $(HANDOFF_WORK)/rpc_top/database.txt $(HANDOFF_WORK)/rpc_bank/rpc_bank_%.lib \
                                       flow/abstract.tcl constraints/rpc_top.func.sdc
	IN=$(HANDOFF_TOP)/6_final.odb SPEF=$(HANDOFF_TOP)/6_final.spef CORNER=$* OUT=$@ \
	    $(if $(filter ss,$*),LEF=$(@D)/rpc_top.lef) LEVEL=rpc_top FLOW_SDC=constraints/rpc_top.func.sdc ABSTRACT_SLEWS="$(ABSTRACT_SLEWS)" \
	    ABSTRACT_CLOCK=$(ABSTRACT_CLOCK) \
	    KIT_LIBS_$*="$(KIT_LIBS_$*)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS) $(HANDOFF_WORK)/rpc_bank/rpc_bank_$*.lib" \
	    $(HANDOFF_OPENROAD) flow/abstract.tcl > $(HANDOFF_WORK)/logs/rpc_top_$*.log 2>&1

$(HANDOFF_WORK)/rpc_bank/rpc_bank.lef: $(HANDOFF_WORK)/rpc_bank/rpc_bank_ss.lib
	test -s $@

$(HANDOFF_WORK)/rpc_top/rpc_top.lef: $(HANDOFF_WORK)/rpc_top/rpc_top_ss.lib
	test -s $@

# ----------------------------------------------------------------------------
# Stand-alone SDC of the top, one mode and corner a session
# ----------------------------------------------------------------------------

# In shift mode the kit's clock gates pass no rising edge to OpenSTA, so
# the timing sessions read copies with that arc mended, as sign-off does.
$(HANDOFF_KIT)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/mend_icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/mend_icg_liberty.py $< $@

# The source SDC's port delays count from registers that the sign-off
# helper picks in the session. The written SDC holds their arrivals as
# numbers, and must give every port the same slack on the final netlist.
# handoff_sdc: MODE, CORNER
define handoff_sdc
$(HANDOFF_WORK)/rpc_top/arrivals.$(1).$(2).tsv: $(HANDOFF_WORK)/rpc_top/database.txt $(HANDOFF_WORK)/rpc_bank/rpc_bank_$(2).lib \
                                                $(call handoff_mended,$(2)) constraints/rpc_top.$(1).sdc scripts/handoff_arrivals.tcl
	IN=$(HANDOFF_TOP)/6_final.odb SPEF=$(HANDOFF_TOP)/6_final.spef MODE_SDC=constraints/rpc_top.$(1).sdc \
	    LIBS="$(call handoff_libs,$(2))" \
	    OUT=$$@ SLACKS=$(HANDOFF_WORK)/rpc_top/slacks.$(1).$(2).tsv \
	    $(HANDOFF_OPENROAD) scripts/handoff_arrivals.tcl > $(HANDOFF_WORK)/logs/arrivals.$(1).$(2).log 2>&1

$(HANDOFF_WORK)/rpc_top/rpc_top.$(1).$(2).sdc: $(HANDOFF_WORK)/rpc_top/arrivals.$(1).$(2).tsv \
                                               $(HANDOFF_WORK)/rpc_top/signoff.txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py write constraints/rpc_top.$(1).sdc $$< $$@ --corner $(2) \
	    --database $(HANDOFF_TOP)/6_final.odb --run "$(HANDOFF_TOP_RUN)" \
	    --stamp "$$$$(cat $(HANDOFF_TOP)/6_final.stamp 2> /dev/null)" \
	    --reference $(HANDOFF_TOP_SIGNOFF)/timing/$(1)/$(call handoff_upper,$(2))/effective.sdc

$(HANDOFF_WORK)/rpc_top/check.$(1).$(2).txt: $(HANDOFF_WORK)/rpc_top/rpc_top.$(1).$(2).sdc scripts/handoff_sdc_check.tcl
	$$(call handoff_sdc_check,$$<,$(2),$(HANDOFF_WORK)/rpc_top/slacks.$(1).$(2).tsv,$(HANDOFF_WORK)/rpc_top/check.$(1).$(2))
endef

# handoff_sdc_check: SDC, CORNER, SOURCE SLACKS, OUTPUT STEM. Fails unless
# OpenSTA reads the SDC with no message and every port slack is the same.
define handoff_sdc_check
	rm -f $(4).txt
	LIBS="$(call handoff_libs,$(2))" \
	    NETLIST=$(HANDOFF_TOP)/6_final.v TOP=rpc_top SPEF=$(HANDOFF_TOP)/6_final.spef SDC=$(1) \
	    SOURCE_SLACKS=$(3) SLACKS=$(4).tsv $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(4).log 2>&1 || true
	python3 scripts/handoff_sdc.py judge $(4).log $(3) $(4).tsv $(notdir $(1)) > $(4).judged; \
	    status=$$?; cat $(4).judged; test $$status = 0 && mv $(4).judged $(4).txt
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Bad input: the func SDC at SS with a port that the top does not have
check-fault-handoff-sdc: $(HANDOFF_WORK)/rpc_top/check.func.ss.txt tests/cases/sdc_missing_port.py
	@mkdir -p $(HANDOFF_WORK)/faults
	python3 tests/cases/sdc_missing_port.py $(HANDOFF_WORK)/rpc_top/rpc_top.func.ss.sdc $(HANDOFF_WORK)/faults/rpc_top.func.ss.sdc
	$(call must_fail,$(MAKE) --no-print-directory handoff-fault-sdc,$(HANDOFF_WORK)/faults/check.log,hand-off SDC check,HANDOFF SDC FAIL .*not found)

.PHONY: handoff-fault-sdc
handoff-fault-sdc:
	$(call handoff_sdc_check,$(HANDOFF_WORK)/faults/rpc_top.func.ss.sdc,ss,$(HANDOFF_WORK)/rpc_top/slacks.func.ss.tsv,$(HANDOFF_WORK)/faults/check)

# ----------------------------------------------------------------------------
# IR drop maps from the sign-off runs
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/rpc_bank/rpc_bank.%.png: $(HANDOFF_WORK)/rpc_bank/signoff.txt scripts/ir_map.py
	python3 scripts/ir_map.py $(HANDOFF_BANK_SIGNOFF)/ir/$*.voltage.csv $@ --scale $(HANDOFF_BANK_SCALE) > $@.txt; \
	    status=$$?; cat $@.txt; exit $$status

$(HANDOFF_WORK)/rpc_top/rpc_top.%.png: $(HANDOFF_WORK)/rpc_top/signoff.txt scripts/ir_map.py
	python3 scripts/ir_map.py $(HANDOFF_TOP_SIGNOFF)/ir/$*.voltage.csv $@ --scale $(HANDOFF_TOP_SCALE) > $@.txt; \
	    status=$$?; cat $@.txt; exit $$status
