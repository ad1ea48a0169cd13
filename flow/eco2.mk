# RELEASE 2.1 ECO
# The frozen RTL and testbench are copied and patched under build/eco2/src, and the copy is synthesized with the
# frozen synthesis script for the equivalence proof. The change itself is a metal-only edit of release 2.0's final
# database with spare cells alone, written by hand in eco/eco2_edits.txt. The finish stage then runs on the result
# in a build folder of its own. No file that release 2.0's stages read is changed.
ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_FLOW := $(ECO2_BUILD)/txp
ECO2_IHP := $(ECO2_BUILD)/ihp
ECO2_CHECKS := $(ECO2_BUILD)/checks
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_DESIGN := designs/txp_eco2.json

.PHONY: eco2-source eco2-synth eco2 eco2-views eco2-bench eco2-checks eco2-ihp

# The frozen stages run on the ECO's folders through make itself, with FLOW_BUILD and IHP_BUILD set to them. Those
# runs take the frozen rules alone, or a rule below would call itself.
ifneq ($(FLOW_BUILD),$(ECO2_FLOW))
ECO2_IHP_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
ECO2_MAKE = $(MAKE) FLOW_BUILD=$(ECO2_FLOW) IHP_BUILD=$(ECO2_IHP) IHP_RTL="$(ECO2_IHP_RTL)"

# PATCHED SOURCES
eco2-source: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO2_PATCHES) $(wildcard rtl/*.sv rtl/sky130/*.sv rtl/ihp/*.sv tb/*.sv)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco2-synth: $(ECO2_FLOW)/synth.v
$(ECO2_FLOW)/synth.v: $(ECO2_SRC)/patched $(ECO2_DESIGN) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(KIT_DIR)/kit.tcl
	mkdir -p $(ECO2_FLOW)
	env FLOW_BUILD=$(ECO2_FLOW) DESIGN_JSON=$(ECO2_DESIGN) /usr/bin/time -f '%e s' -o $(ECO2_FLOW)/synth.time \
		yosys -c $(FLOW_DIR)/synth.tcl -q -l $(ECO2_FLOW)/synth.log \
		|| { tail -20 $(ECO2_FLOW)/synth.log; exit 1; }
	cat $(ECO2_FLOW)/synth_cells.txt

# IHP REFERENCE OF THE PATCHED RTL
eco2-ihp: $(ECO2_IHP)/txp_ihp.v
$(ECO2_IHP)/txp_ihp.v: $(ECO2_SRC)/patched $(IHP_WRAPPERS) flow/ihp/synth.tcl flow/ihp/repair.tcl $(IHP_SDC)
	$(ECO2_MAKE) ihp-synth

# BENCH, MUTANTS AND COVERAGE ON THE PATCHED COPY
eco2-bench: $(ECO2_SRC)/patched
	signoff run signoff/txp_eco2.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/txp_eco2.bench

# ECO STAGE
# The edit list is applied by name to release 2.0's final database, and the changed nets alone are routed. The
# stage writes the chain lists again with the used spare flop in its chain.
ECO2_OUTPUTS := $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/scan_chains.txt $(ECO2_FLOW)/scan_order.txt
eco2: $(ECO2_FLOW)/final.odb
$(ECO2_OUTPUTS) &: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_order.txt eco/eco2_edits.txt flow/eco2.tcl \
		$(BACKEND_COMMON) $(BACKEND_SDC) constraints/txp_scan_off.sdc constraints/txp_shift.sdc
	mkdir -p $(ECO2_FLOW)
	rm -f $(ECO2_FLOW)/eco2_no_access.txt
	for attempt in 1 2 3 4 5 6 7 8; do \
		if /usr/bin/time -f '%e s' -o $(ECO2_FLOW)/eco2.time \
			env THREADS=$(BACKEND_THREADS) FLOW_DIR=flow FLOW_BUILD=$(ECO2_FLOW) KIT_DIR=$(KIT_DIR) \
			SDC_FILE=$(BACKEND_SDC) ECO_START=$(FLOW_BUILD)/final.odb ECO_SCAN_ORDER=$(FLOW_BUILD)/scan_order.txt \
			ECO2_EDITS=eco/eco2_edits.txt \
			timeout $(BACKEND_TIMEOUT) openroad -no_init -exit flow/eco2.tcl > $(ECO2_FLOW)/eco2.log 2>&1; then break; fi; \
		pin=$$(grep -o 'Pin [^ ]* does not have access point' $(ECO2_FLOW)/eco2.log | tail -1 | cut -d' ' -f2); \
		if [ -z "$$pin" ] || [ $$attempt -eq 8 ]; then tail -20 $(ECO2_FLOW)/eco2.log; exit 1; fi; \
		echo "eco2: no access point on $$pin, attempt $$attempt"; \
		echo "$$pin" >> $(ECO2_FLOW)/eco2_no_access.txt; \
	done
	grep -h "^eco2:" $(ECO2_FLOW)/eco2.log

# HAND-OFF VIEWS
# Built by the frozen finish stage and read back as for release 2.0. The LEF must keep release 2.0's pins and
# outline: the macro's lines from MACRO to the obstructions, comments and the DESIGN line aside, must be equal,
# and neither may be empty.
ECO2_LEF_PART = grep -v "^ *\(\#\|DESIGN\)" $(1) | sed -n '/^MACRO/,/^ *OBS/p' > $(2); \
	grep -q "^ *PIN " $(2) || { echo "eco2: no MACRO section with pins in $(1)"; exit 1; }

eco2-views: $(ECO2_FLOW)/final.odb $(ECO2_IHP)/txp_ihp.v
	$(ECO2_MAKE) views -o $(ECO2_FLOW)/final.odb -o $(ECO2_FLOW)/final.def -o $(ECO2_IHP)/txp_ihp.v
	$(call ECO2_LEF_PART,$(FLOW_BUILD)/views/txp.lef,$(ECO2_FLOW)/lef_release20.txt)
	$(call ECO2_LEF_PART,$(ECO2_FLOW)/views/txp.lef,$(ECO2_FLOW)/lef_release21.txt)
	diff $(ECO2_FLOW)/lef_release20.txt $(ECO2_FLOW)/lef_release21.txt > $(ECO2_FLOW)/lef.diff \
		|| { head -20 $(ECO2_FLOW)/lef.diff; echo "eco2: pins or outline of the LEF differ from release 2.0"; exit 1; }
	@echo "eco2: LEF pins and outline equal release 2.0's ($$(grep -c '^ *PIN ' $(ECO2_FLOW)/lef_release21.txt) pins)"

# CHANGED NETS AND MASKS
# Slew of every net that the ECO made or changed, held to 80% of the limit at ss, and the change's paths at ss and
# ff in both modes, from the release's own views. Then the shapes of each GDS layer against release 2.0's.
ECO2_TIMING_RUNS := func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95
eco2-timing: $(ECO2_FLOW)/final.odb
	mkdir -p $(ECO2_FLOW)/eco2_timing
	for run in $(ECO2_TIMING_RUNS); do \
		mode=$${run%%_*}; corner=$${run#*_}; log=$(ECO2_FLOW)/eco2_timing/$$run.log; \
		env KIT_DIR=$(KIT_DIR) FLOW_BUILD=$(ECO2_FLOW) ECO2_MODE=$$mode ECO2_CORNER=$$corner \
			ECO2_REPORT=$(ECO2_FLOW)/eco2.rpt ECO2_OUT=$(ECO2_FLOW)/eco2_timing/$$run.txt \
			timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/eco2_timing.tcl > $$log 2>&1; \
		grep -qx "eco2_timing: $$mode $$corner passed" $$log || { tail -5 $$log; exit 1; }; \
	done
	cat $(addprefix $(ECO2_FLOW)/eco2_timing/,$(addsuffix .txt,$(ECO2_TIMING_RUNS)))

eco2-masks: $(ECO2_FLOW)/final.gds $(FLOW_BUILD)/final.gds
	$(PYTHON_EXE) flow/eco2_masks.py $(FLOW_BUILD)/final.gds $(ECO2_FLOW)/final.gds > $(ECO2_FLOW)/masks.txt \
		|| { cat $(ECO2_FLOW)/masks.txt; exit 1; }
	cat $(ECO2_FLOW)/masks.txt

# OWN CHECKS ON THE ECO'S LAYOUT
# In one make whose -o options reach their prerequisites, as make passes no -o to a make below it.
eco2-checks: $(ECO2_IHP)/txp_ihp.v
	status=0; \
	env XPROP_DESIGN=$(ECO2_DESIGN) TRACES_BENCH=$(ECO2_SRC)/tb \
		$(ECO2_MAKE) -k check-xprop check-traces check-sram-latch check-scan-shift check-layout-targets ihp-timing \
		clock-latency check-antenna-diodes CHECKS_BUILD=$(ECO2_CHECKS) TRACES_IHP_NETLIST=$(ECO2_IHP)/txp_ihp.v \
		-o $(ECO2_FLOW)/final.odb -o $(ECO2_FLOW)/final.def -o $(ECO2_IHP)/txp_ihp.v || status=1; \
	$(MAKE) eco2-timing eco2-masks -o $(ECO2_FLOW)/final.odb -o $(ECO2_FLOW)/final.gds -o $(FLOW_BUILD)/final.gds \
		|| status=1; \
	exit $$status

signoff-eco2: eco2-views
	signoff run signoff/txp_eco2.toml --out $(SIGNOFF_OUT)/txp_eco2
endif
