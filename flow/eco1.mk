# RELEASE 1.2 ECO
# The frozen RTL and testbench are copied and patched under build/eco1/src, the copy is synthesized with the
# frozen synthesis script, and the change is made on release 1.1's final database. The frozen repair and finish
# stages then run on the result in a build folder of its own.
ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_FLOW := $(ECO1_BUILD)/txp
ECO1_IHP := $(ECO1_BUILD)/ihp
ECO1_CHECKS := $(ECO1_BUILD)/checks
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_DESIGN := designs/txp_eco1.json

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-bench eco1-checks

# The frozen stages run on the ECO's folders through make itself, with FLOW_BUILD and IHP_BUILD set to them. Those
# runs take the frozen rules alone, or a rule below would call itself.
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))
ECO1_IHP_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_MAKE = $(MAKE) FLOW_BUILD=$(ECO1_FLOW) IHP_BUILD=$(ECO1_IHP) IHP_RTL="$(ECO1_IHP_RTL)"

eco1-source: $(ECO1_SRC)/patched
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/sky130/*.sv rtl/ihp/*.sv tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: $(ECO1_FLOW)/synth.v
$(ECO1_FLOW)/synth.v: $(ECO1_SRC)/patched $(ECO1_DESIGN) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(KIT_DIR)/kit.tcl
	mkdir -p $(ECO1_FLOW)
	env FLOW_BUILD=$(ECO1_FLOW) DESIGN_JSON=$(ECO1_DESIGN) /usr/bin/time -f '%e s' -o $(ECO1_FLOW)/synth.time \
		yosys -c $(FLOW_DIR)/synth.tcl -q -l $(ECO1_FLOW)/synth.log \
		|| { tail -20 $(ECO1_FLOW)/synth.log; exit 1; }
	cat $(ECO1_FLOW)/synth_cells.txt

# COMPARISON WITH THE FROZEN NETLIST
$(ECO1_FLOW)/compare.txt: $(ECO1_FLOW)/synth.v $(FLOW_BUILD)/synth.v flow/eco1_compare.tcl flow/eco1_models.v
	env KIT_DIR=$(KIT_DIR) FLOW_DIR=flow ECO_OLD_NETLIST=$(FLOW_BUILD)/synth.v ECO_NETLIST=$(ECO1_FLOW)/synth.v \
		ECO_PROOF=$@ /usr/bin/time -f '%e s' -o $(ECO1_FLOW)/compare.time \
		timeout 3600 yosys -c flow/eco1_compare.tcl -q -l $(ECO1_FLOW)/compare.log \
		|| { tail -20 $(ECO1_FLOW)/compare.log; exit 1; }
	grep "Of those cells\|Equivalence successfully" $@

# ECO STAGE
# The functional change, placed and routed, is the route.odb of the ECO's build folder. The frozen repair stage
# (flow/eco.tcl, with its retries on a pin without access) then writes final.odb from it.
eco1: $(ECO1_FLOW)/final.odb
$(ECO1_FLOW)/route.odb $(ECO1_FLOW)/route.def &: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/synth.v $(ECO1_FLOW)/synth.v \
		$(ECO1_FLOW)/compare.txt $(FLOW_BUILD)/scan_order.txt flow/eco1.tcl $(BACKEND_COMMON) $(BACKEND_SDC)
	rm -f $(ECO1_FLOW)/eco1_no_access.txt
	for attempt in 1 2 3 4 5 6 7 8; do \
		if /usr/bin/time -f '%e s' -o $(ECO1_FLOW)/eco1.time \
			env THREADS=$(BACKEND_THREADS) FLOW_DIR=flow FLOW_BUILD=$(ECO1_FLOW) KIT_DIR=$(KIT_DIR) \
			SDC_FILE=$(BACKEND_SDC) ECO_START=$(FLOW_BUILD)/final.odb ECO_NETLIST=$(ECO1_FLOW)/synth.v \
			ECO_OLD_NETLIST=$(FLOW_BUILD)/synth.v ECO_PROOF=$(ECO1_FLOW)/compare.txt \
			ECO_SCAN_ORDER=$(FLOW_BUILD)/scan_order.txt \
			timeout $(BACKEND_TIMEOUT) openroad -no_init -exit flow/eco1.tcl > $(ECO1_FLOW)/eco1.log 2>&1; then break; fi; \
		pin=$$(grep -o 'Pin [^ ]* does not have access point' $(ECO1_FLOW)/eco1.log | tail -1 | cut -d' ' -f2); \
		if [ -z "$$pin" ] || [ $$attempt -eq 8 ]; then tail -20 $(ECO1_FLOW)/eco1.log; exit 1; fi; \
		echo "eco1: no access point on $$pin, attempt $$attempt"; \
		echo "$$pin" >> $(ECO1_FLOW)/eco1_no_access.txt; \
	done
	grep -h "^eco1:" $(ECO1_FLOW)/eco1.log

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/route.odb $(ECO1_FLOW)/route.def flow/eco.tcl
	$(ECO1_MAKE) eco -o $(ECO1_FLOW)/route.odb -o $(ECO1_FLOW)/route.def

# IHP REFERENCE OF THE PATCHED RTL
$(ECO1_IHP)/txp_ihp.v: $(ECO1_SRC)/patched $(IHP_WRAPPERS) flow/ihp/synth.tcl flow/ihp/repair.tcl $(IHP_SDC)
	$(ECO1_MAKE) ihp-synth

# HAND-OFF VIEWS
# Read back as for release 1.1. The LEF must keep release 1.1's pins and outline: the macro's lines from MACRO to
# the obstructions, comments and the DESIGN line aside, must be equal, and neither may be empty.
ECO1_LEF_PART = grep -v "^ *\(\#\|DESIGN\)" $(1) | sed -n '/^MACRO/,/^ *OBS/p' > $(2); \
	grep -q "^ *PIN " $(2) || { echo "eco1: no MACRO section with pins in $(1)"; exit 1; }

eco1-views: $(ECO1_FLOW)/final.odb $(ECO1_IHP)/txp_ihp.v
	$(ECO1_MAKE) views -o $(ECO1_FLOW)/final.odb -o $(ECO1_FLOW)/final.def -o $(ECO1_IHP)/txp_ihp.v
	$(call ECO1_LEF_PART,$(FLOW_BUILD)/views/txp.lef,$(ECO1_FLOW)/lef_release11.txt)
	$(call ECO1_LEF_PART,$(ECO1_FLOW)/views/txp.lef,$(ECO1_FLOW)/lef_release12.txt)
	diff $(ECO1_FLOW)/lef_release11.txt $(ECO1_FLOW)/lef_release12.txt > $(ECO1_FLOW)/lef.diff \
		|| { head -20 $(ECO1_FLOW)/lef.diff; echo "eco1: pins or outline of the LEF differ from release 1.1"; exit 1; }
	@echo "eco1: LEF pins and outline equal release 1.1's ($$(grep -c '^ *PIN ' $(ECO1_FLOW)/lef_release12.txt) pins)"

# BENCH, MUTANTS AND COVERAGE ON THE PATCHED COPY
eco1-bench: $(ECO1_SRC)/patched
	signoff run signoff/txp_eco1.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/txp_eco1.bench

# OWN CHECKS ON THE ECO'D LAYOUT
# The checks of own-checks, in one make whose -o options reach their prerequisites: make passes no -o to a make
# below it, and own-checks' own recursion made the frozen stages rebuild the ECO's folder from its synthesis.
eco1-checks: $(ECO1_IHP)/txp_ihp.v
	env XPROP_DESIGN=$(ECO1_DESIGN) TRACES_BENCH=$(ECO1_SRC)/tb \
		$(ECO1_MAKE) -k check-xprop check-traces check-sram-latch check-scan-shift check-layout-targets ihp-timing \
		clock-latency CHECKS_BUILD=$(ECO1_CHECKS) TRACES_IHP_NETLIST=$(ECO1_IHP)/txp_ihp.v \
		-o $(ECO1_FLOW)/final.odb -o $(ECO1_FLOW)/final.def -o $(ECO1_IHP)/txp_ihp.v
endif
