# SETTINGS
THREADS ?= 8
GROUP_ENTRIES ?= 32
SIGNOFF_OUT ?= build/signoff

.PHONY: ci bench bench-ihp early early-ihp model signoff clean

include flow/flow.mk
include flow/backend.mk
include flow/ihp/ihp.mk
include signoff/checks/checks.mk
include formal/formal.mk

# CONTINUOUS INTEGRATION
# Each step fails the target on its own, so the order below is the order of the report.
ci: bench bench-ihp prove-desc-queue flow-ci early ihp-timing early-ihp

bench:
	signoff run signoff/txp.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/txp.bench

bench-ihp: $(IHP_BUILD)/txp_ihp.v
	signoff run signoff/txp_ihp.toml --only lock,design,bench,size --out $(SIGNOFF_OUT)/txp_ihp.bench

early: flow-ci
	signoff run signoff/txp.toml --early $(FLOW_BUILD)/ci/global_place.odb --out $(SIGNOFF_OUT)/txp.early

early-ihp: $(IHP_BUILD)/txp_ihp.v
	signoff run signoff/txp_ihp.toml --early $(IHP_BUILD)/txp_ihp.v --out $(SIGNOFF_OUT)/txp_ihp.early

# SIGN-OFF
# Every result is rebuilt from the committed files, then the block is judged in full. The IHP build is a
# synthesized reference with no layout, so its level is judged on the netlist alone, with the early checks of its
# constraints. The own checks run even when a sign-off run fails, and the target fails if any does.
signoff: views $(IHP_BUILD)/txp_ihp.v
	status=0; \
	signoff run signoff/txp.toml --out $(SIGNOFF_OUT)/txp || status=1; \
	signoff run signoff/txp_ihp.toml --only lock,design,bench,size --out $(SIGNOFF_OUT)/txp_ihp || status=1; \
	signoff run signoff/txp_ihp.toml --early $(IHP_BUILD)/txp_ihp.v --out $(SIGNOFF_OUT)/txp_ihp.early || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# PROTOCOL MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
