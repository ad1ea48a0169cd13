# SETTINGS
THREADS ?= 8
GROUP_ENTRIES ?= 32
SIGNOFF_OUT ?= build/signoff

.PHONY: ci bench bench-ihp early early-ihp model signoff signoff-eco1 clean

include flow/flow.mk
include flow/backend.mk
include flow/ihp/ihp.mk
include signoff/checks/checks.mk
include flow/eco1.mk

# CONTINUOUS INTEGRATION
# Each step fails the target on its own, so the order below is the order of the report.
ci: bench bench-ihp eco1-bench flow-ci early ihp-timing early-ihp

bench:
	signoff run signoff/txp.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/txp.bench

bench-ihp: $(IHP_BUILD)/txp_ihp.v
	signoff run signoff/txp_ihp.toml --only lock,design,bench,size --out $(SIGNOFF_OUT)/txp_ihp.bench

early: flow-ci
	signoff run signoff/txp.toml --early $(FLOW_BUILD)/ci/global_place.odb --out $(SIGNOFF_OUT)/txp.early

early-ihp: $(IHP_BUILD)/txp_ihp.v
	signoff run signoff/txp_ihp.toml --early $(IHP_BUILD)/txp_ihp.v --out $(SIGNOFF_OUT)/txp_ihp.early

# SIGN-OFF
# Every result is rebuilt from the committed files, then the block is judged in full: release 1.1 and, beside it,
# the release 1.2 ECO on release 1.1's database. Release 1.1's sign-off runs while the ECO is built. The IHP build
# is a synthesized reference with no layout, so its level is judged on the netlist alone, with the early checks of
# its constraints. The own checks run even when a sign-off run fails, and the target fails if any does.
signoff: views $(IHP_BUILD)/txp_ihp.v
	status=0; \
	signoff run signoff/txp.toml --out $(SIGNOFF_OUT)/txp > $(SIGNOFF_OUT).txp.log 2>&1 & release=$$!; \
	$(MAKE) signoff-eco1 || status=1; \
	wait $$release || status=1; \
	cat $(SIGNOFF_OUT).txp.log; \
	signoff run signoff/txp_ihp.toml --only lock,design,bench,size --out $(SIGNOFF_OUT)/txp_ihp || status=1; \
	signoff run signoff/txp_ihp.toml --early $(IHP_BUILD)/txp_ihp.v --out $(SIGNOFF_OUT)/txp_ihp.early || status=1; \
	signoff run signoff/txp_ihp_eco1.toml --only lock,design,bench,size --out $(SIGNOFF_OUT)/txp_ihp_eco1 || status=1; \
	signoff run signoff/txp_ihp_eco1.toml --early $(ECO1_IHP)/txp_ihp.v --out $(SIGNOFF_OUT)/txp_ihp_eco1.early \
		|| status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

signoff-eco1: eco1-views
	signoff run signoff/txp_eco1.toml --out $(SIGNOFF_OUT)/txp_eco1

# PROTOCOL MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
