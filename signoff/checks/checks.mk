# OWN CHECKS
# They judge the flow's final outputs. Another database or netlist is given on make's command line, for example
# make check-scan-shift FINAL_NETLIST=build/checks/netlist/final.v SCAN_CHAINS=build/dev/scan_chains.txt
FLOW_BUILD ?= build/txp
KIT_DIR ?= build/kit
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3
FINAL_DB ?= $(FLOW_BUILD)/final.odb
FINAL_NETLIST ?= $(FLOW_BUILD)/views/txp.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_ORDER ?= $(FLOW_BUILD)/scan_order.txt
XPROP_NETLIST ?= $(FINAL_NETLIST)
TRACES_SKY130_NETLIST ?= $(FINAL_NETLIST)
TRACES_IHP_NETLIST ?= build/ihp/txp_ihp.v
SRAM_LATCH_DB ?= $(FINAL_DB)
SRAM_LATCH_PLACED ?= 0
POWER_SOURCES ?= signoff/txp_power.toml
CLOCK_LATENCY_DB ?= $(FINAL_DB)
CLOCK_LATENCY_SPEF_SS ?= $(FLOW_BUILD)/views/txp_ss_100C_1v60.spef
CLOCK_LATENCY_SPEF_TT ?= $(FLOW_BUILD)/views/txp_tt_025C_1v80.spef
CLOCK_LATENCY_SPEF_FF ?= $(FLOW_BUILD)/views/txp_ff_n40C_1v95.spef

export CHECKS_BUILD

.PHONY: own-checks check-xprop check-traces check-sram-latch check-scan-shift check-layout-targets outline \
	power-sources final-netlist clock-latency check-antenna-diodes check-antenna-gds

# Every own check on the final layout. Each runs even when another fails, and the target then fails.
own-checks:
	$(MAKE) -k check-xprop check-traces check-sram-latch check-scan-shift check-layout-targets ihp-timing clock-latency \
		check-antenna-diodes check-antenna-gds prove-desc-queue

# No control output unknown after reset, on the RTL and on a netlist
check-xprop: $(XPROP_NETLIST)
	signoff/checks/xprop.sh
	signoff/checks/xprop.sh $(XPROP_NETLIST)

# Ring-out and drop traces of the workload run, sky130 against IHP
check-traces: $(TRACES_SKY130_NETLIST) $(TRACES_IHP_NETLIST)
	TRACES_JOBS=$(CHECKS_THREADS) signoff/checks/traces.sh $(TRACES_SKY130_NETLIST) $(TRACES_IHP_NETLIST)

# SRAM read latches closed before clk1 rises, at every corner. SRAM_LATCH_PLACED=1 accepts an unrouted
# database with wire estimates, as a trial before routing.
check-sram-latch: $(SRAM_LATCH_DB)
	SRAM_LATCH_DB=$(SRAM_LATCH_DB) SRAM_LATCH_PLACED=$(SRAM_LATCH_PLACED) \
		openroad -no_init -no_splash -exit signoff/checks/sram_latch.tcl

# A known sequence shifted through all eight chains at once, each seen at scan_out after its own length
check-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_ORDER)
	SCAN_JOBS=$(CHECKS_THREADS) signoff/checks/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_ORDER)

# Floorplan and scan targets on the routed database: the plan's checks, then the north row, the chains as
# wired and the routing in the keep-out. Both parts run before the target fails.
check-layout-targets: $(FINAL_DB) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_BUILD)/layout_targets
	status=0; \
	FLOW_DIR=flow KIT_DIR=$(KIT_DIR) THREADS=$(CHECKS_THREADS) FLOW_BUILD=$(CHECKS_BUILD)/layout_targets \
		CHECK_DB=$(FINAL_DB) CHECK_REPORTS=$(SCAN_CHAINS) \
		timeout 1800 openroad -no_init -no_splash -exit flow/check_plan.tcl || status=1; \
	LAYOUT_DB=$(FINAL_DB) LAYOUT_CHAINS=$(SCAN_CHAINS) LAYOUT_REPORT=$(CHECKS_BUILD)/layout_targets/layout_targets.rpt \
		timeout 1800 openroad -python -no_splash -exit -threads $(CHECKS_THREADS) \
		signoff/checks/layout_targets.py \
		|| status=1; \
	exit $$status

# Every antenna diode on a net with a driver or another pin
check-antenna-diodes: $(FINAL_DB)
	DIODES_DB=$(FINAL_DB) timeout 1800 openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
		signoff/checks/antenna_diodes.tcl

# Partial antenna ratios on the final GDS, with the metal and gates inside the SRAMs and cells, against the
# technology LEF's rules. Sign-off's antenna check reads the database, which knows a cell or an SRAM only by the
# antenna areas of its LEF.
FINAL_GDS ?= $(FLOW_BUILD)/final.gds
KIT_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
check-antenna-gds: $(FINAL_GDS)
	mkdir -p $(CHECKS_BUILD)/antenna_gds
	timeout 3600 $(PYTHON_EXE) signoff/checks/antenna_gds.py $(FINAL_GDS) txp $(KIT_TECH_LEF) \
		$(CHECKS_BUILD)/antenna_gds/antenna_gds.rpt --threads $(CHECKS_THREADS)

# The die that gives the target utilization for the routed cell area, to freeze the outline with
outline: $(FINAL_DB)
	OUTLINE_DB=$(FINAL_DB) timeout 1800 openroad -no_init -no_splash -exit signoff/checks/outline.tcl

# Clock insertion delay and skew on the routed layout at ss, tt and ff, one session for each corner. The join
# holds the ring_clk registers at ss to release 2.0's targets.
CLOCK_LATENCY_MAX ?= 3.50
CLOCK_SKEW_MAX ?= 0.50
CLOCK_LATENCY = env CLOCK_LATENCY_DB=$(CLOCK_LATENCY_DB) KIT_DIR=$(KIT_DIR) THREADS=$(CHECKS_THREADS) \
	CLOCK_LATENCY_MAX=$(CLOCK_LATENCY_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	timeout 1800 openroad -no_init -no_splash -exit signoff/checks/clock_latency.tcl
clock-latency: $(CLOCK_LATENCY_DB) $(CLOCK_LATENCY_SPEF_SS) $(CLOCK_LATENCY_SPEF_TT) $(CLOCK_LATENCY_SPEF_FF)
	mkdir -p $(CHECKS_BUILD)/clock_latency
	rm -f $(CHECKS_BUILD)/clock_latency/*.tsv
	CLOCK_LATENCY_CORNER=ss CLOCK_LATENCY_SPEF=$(CLOCK_LATENCY_SPEF_SS) $(CLOCK_LATENCY)
	CLOCK_LATENCY_CORNER=tt CLOCK_LATENCY_SPEF=$(CLOCK_LATENCY_SPEF_TT) $(CLOCK_LATENCY)
	CLOCK_LATENCY_CORNER=ff CLOCK_LATENCY_SPEF=$(CLOCK_LATENCY_SPEF_FF) $(CLOCK_LATENCY)
	$(CLOCK_LATENCY)

# Feed points of the met5 straps for the IR analysis, written for signoff/txp.toml to include
power-sources: $(FINAL_DB)
	POWER_DB=$(FINAL_DB) POWER_OUT=$(POWER_SOURCES) \
		timeout 1800 openroad -no_init -no_splash -exit signoff/checks/power_sources.tcl

# A netlist without fill and taps, from a database that has no views
final-netlist: $(CHECKS_BUILD)/netlist/final.v
$(CHECKS_BUILD)/netlist/final.v: $(FINAL_DB) signoff/checks/final_netlist.tcl
	NETLIST_DB=$(FINAL_DB) NETLIST_OUT=$@ \
		timeout 1800 openroad -no_init -no_splash -exit signoff/checks/final_netlist.tcl
