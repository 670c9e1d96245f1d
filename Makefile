# ============================================================================
# Makefile : build, test and sign-off entry points of Ancud-RPC
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

.PHONY: help ci

help:
	@echo "make ci        checks that run on every landing (see .ci/run)"
	@echo "make model     Murphi models of the protocol and the bank pipeline"
	@echo "make signoff   both levels from a clean checkout to GDS, then sign-off"

ci:
	bash scripts/ci_steps.sh
