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
	@echo "make ci           checks that run on every landing (see .ci/run)"
	@echo "make model        Murphi models of the protocol and the bank pipeline"
	@echo "make signoff      both levels from a clean checkout to GDS, own checks, flat timing, sign-off"
	@echo "make handoff      views in build/handoff from the final databases and sign-off runs"
	@echo "make check-final  own checks on the final netlists and databases"
	@echo "make flat-timing  both levels timed flat, with insertion delay and skew"

ci:
	bash scripts/ci_steps.sh
