# ECO revision of Kutchel-TC
#
# The base files with the patches of eco/ applied in a copy, synthesized with the base's script, and laid out
# as a metal-only ECO on the routed base design, which stays as make builds it: every new cell is rebuilt
# from the base layout's spare cells and no cell moves. The late copy is mapped from a netlist that carries
# it alone, and uplink precedence is made by hand (flow/eco_precedence.tcl), since a mapping rebuilds the
# scheduler around it. Sign-off compares the result with the synthesis of both patches, and the equivalence
# checker proves each ECO against its own RTL. ECO_METAL_ONLY=0 legalizes new cells instead, the all-layer
# form of release 1.1, which has no way to place the new registers in the scan chains.

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth
ECO_MAP_SRC = $(ECO_DIR)/map/src
ECO_MAP_SYNTH = $(ECO_DIR)/map/synth
ECO_SCAN = $(ECO_DIR)/scan
ECO_FLOW = $(ECO_DIR)/flow
ECO_BASE = build/flow
ECO_PATCHES = eco/late_copy.patch eco/uplink_precedence.patch eco/bench.patch
ECO_MAP_PATCHES = eco/late_copy.patch
ECO_HAND = flow/eco_precedence.tcl
ECO_METAL_ONLY ?= 1
ECO_COPIED = $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst model/*.py model/*.rst tests/cases/*) design.json
FLOW_ECO_MAP ?= tools/eco_map.tcl
ECO_RUN = FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_SCAN)/$(TOP).v FLOW_SDC=constraints/func.sdc \
          FLOW_REPAIR_SETTINGS=$(FLOW_REPAIR_SETTINGS) $(PNR) -exit -no_splash

.PHONY: eco eco-src eco-synth eco-layout eco-final eco-handoff eco-views eco-signoff eco-equiv eco-equiv-late \
        eco-equiv-final eco-flops eco-flops-selftest eco-checks eco-checks-selftest

eco: eco-final
	$(MAKE) --no-print-directory eco-equiv

# the patched copy, with design.json pointing into it
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --quiet < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)

# the RTL with the mapped patches alone
$(ECO_MAP_SRC)/stamp: $(ECO_MAP_PATCHES) $(RTL_FILES)
	rm -rf $(ECO_MAP_SRC)
	mkdir -p $(ECO_MAP_SRC)
	cp --parents $(RTL_FILES) $(ECO_MAP_SRC)/
	for patch in $(ECO_MAP_PATCHES); do patch -d $(ECO_MAP_SRC) -p1 --batch --quiet < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/design.json $(ECO_MAP_SRC)/stamp

# synthesis of both, like the base run
eco-synth: eco-src synth
	SYNTH_LIKE=$(SYNTH_DIR)/choices.txt $(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) \
	  RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"
	SYNTH_LIKE=$(SYNTH_DIR)/choices.txt $(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_MAP_SYNTH) \
	  RTL_FILES="$(addprefix $(ECO_MAP_SRC)/,$(RTL_FILES))"

# the base layout's scan chains, carried into the mapped netlist
$(ECO_SCAN)/chains.txt: $(ECO_BASE)/6_final.odb flow/eco_scan.tcl
	mkdir -p $(ECO_SCAN)
	ECO_SCAN_STEP=chains ECO_SCAN_BASE=$(ECO_BASE)/6_final.odb ECO_SCAN_CHAINS=$@ ECO_SCAN_SPARES=$(ECO_SCAN)/spares.txt \
	  $(ECO_RUN) -log $(ECO_SCAN)/chains.log flow/eco_scan.tcl

$(ECO_SCAN)/$(TOP).v: $(ECO_SCAN)/chains.txt $(ECO_MAP_SYNTH)/$(TOP).v flow/eco_scan.tcl
	ECO_SCAN_STEP=insert ECO_SCAN_CHAINS=$< ECO_SCAN_SPARES=$(ECO_SCAN)/spares.txt ECO_SCAN_NETLIST=$(ECO_MAP_SYNTH)/$(TOP).v ECO_SCAN_OUT=$@ \
	  $(ECO_RUN) -log $(ECO_SCAN)/insert.log flow/eco_scan.tcl

# the ECO on the routed base design and two repair rounds on its routes, then the base's final stage, GDS
# and views on the result
eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO_FLOW)/7_fix.odb

$(ECO_FLOW)/7_eco.odb: $(ECO_SCAN)/$(TOP).v flow/7_eco.tcl flow/eco_common.tcl flow/eco_spares.tcl $(ECO_HAND) $(FLOW_ECO_MAP) \
                       $(ECO_BASE)/6_final.odb
	mkdir -p $(ECO_FLOW)/logs
	ECO_BASE=$(ECO_BASE) ECO_NETLIST=$(ECO_SCAN)/$(TOP).v FLOW_ECO_MAP=$(FLOW_ECO_MAP) ECO_HAND="$(ECO_HAND)" \
	  ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
	  $(ECO_RUN) -log $(ECO_FLOW)/logs/7_eco.log flow/7_eco.tcl

$(ECO_FLOW)/7_repair.odb: $(ECO_FLOW)/7_eco.odb flow/7_repair.tcl flow/eco_common.tcl flow/eco_spares.tcl
	ECO_METAL_ONLY=$(ECO_METAL_ONLY) $(ECO_RUN) -log $(ECO_FLOW)/logs/7_repair.log flow/7_repair.tcl

# a second repair round on the first one's routes and extraction
$(ECO_FLOW)/7_fix.odb: $(ECO_FLOW)/7_repair.odb
	ECO_METAL_ONLY=$(ECO_METAL_ONLY) ECO_REPAIR_FROM=7_repair ECO_REPAIR_TO=7_fix \
	  $(ECO_RUN) -log $(ECO_FLOW)/logs/7_fix.log flow/7_repair.tcl

# Each ECO route writes its markers over those of the one before, so the report holds the last route's.
ECO_DRC_REPORTS = 7_eco_drc.rpt
ECO_FINAL_SETTINGS = FLOW_BUILD=$(ECO_FLOW) FLOW_ROUTED=7_fix FLOW_DRC_REPORTS="$(ECO_DRC_REPORTS)" FLOW_NETLIST=$(ECO_SCAN)/$(TOP).v

eco-final: eco-layout
	$(MAKE) --no-print-directory flow-gds flow-views $(ECO_FINAL_SETTINGS)

# Equivalence of the ECO layout's netlists, scan held off as in equiv-final: the netlist that the mapping
# leaves against the RTL with the late copy alone, and the final netlist against the RTL with both patches.
# A proof fails on any exit but 0, so a difference, an undecided proof and a crash all fail. Give another RTL
# (ECO_LATE_RTL, ECO_FINAL_RTL) or netlist (ECO_LATE_NETLIST, ECO_FINAL_NETLIST) to see a proof fail.
ECO_LATE_NETLIST ?= $(ECO_FLOW)/7_eco_mapped.v
ECO_FINAL_NETLIST ?= $(ECO_FLOW)/6_final.v
ECO_LATE_RTL ?= $(addprefix $(ECO_MAP_SRC)/,$(RTL_FILES))
ECO_FINAL_RTL ?= $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_EQUIV_LATE_DIR ?= $(ECO_DIR)/equiv_late
ECO_EQUIV_FINAL_DIR ?= $(ECO_DIR)/equiv_final

# one proof of netlist $(1) against RTL_FILES, guided by the synthesis stages $(2); the checker runs in the
# real folder with its inputs one folder below
define eco_prove
	@for file in $(1) $(RTL_FILES); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
	@test -d $(2) || { echo "$@: missing $(2)"; exit 1; }
	@echo "$@: $(1) against $(dir $(lastword $(RTL_FILES)))"
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	$(EQUIV_FINAL_REF_COMMAND)
	$(PYTHON) scripts/strip_netlist.py $(1) $(EQUIV_FINAL_DIR)/in/$(TOP).v --drop-output scan_out
	cp -r $(2) $(EQUIV_FINAL_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' $(EQUIV_JOB) > $(EQUIV_FINAL_DIR)/job.yaml
	@start=$$(date +%s); (cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIV_COMMAND)); status=$$?; \
	  echo "$@: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(EQUIV_FINAL_DIR)/status.txt; \
	  if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	  echo "$@: PASS"
endef

eco-equiv-late: EQUIV_FINAL_DIR := $(ECO_EQUIV_LATE_DIR)
eco-equiv-late: RTL_FILES := $(ECO_LATE_RTL)
eco-equiv-late:
	$(call eco_prove,$(ECO_LATE_NETLIST),$(ECO_MAP_SYNTH)/stages)

eco-equiv-final: EQUIV_FINAL_DIR := $(ECO_EQUIV_FINAL_DIR)
eco-equiv-final: RTL_FILES := $(ECO_FINAL_RTL)
eco-equiv-final:
	$(call eco_prove,$(ECO_FINAL_NETLIST),$(ECO_MAP_SYNTH)/stages)

# both proofs, the second also when the first fails
eco-equiv:
	@failed=0; \
	for proof in eco-equiv-late eco-equiv-final; do $(MAKE) --no-print-directory $$proof || failed=1; done; \
	test $$failed -eq 0

# Every ECO bench run again with the check that the registered uplink wait term equals the combinational form
# of release 1.1 in every cycle. The check reaches inside the design, which sign-off's bench refuses, so it
# runs here, and a run that compared no cycle fails.
ECO_UPLINK_BENCH = $(addprefix $(ECO_SRC)/tb/,tc_tb_pkg.sv tc_rx_driver.sv tc_tx_mac.sv tc_scoreboard.sv tc_tb.sv \
                     tc_uplink_check.sv)
ECO_UPLINK_SIM = $(ECO_DIR)/sim_uplink

.PHONY: eco-uplink-check
eco-uplink-check: eco-src
	@rm -rf $(ECO_UPLINK_SIM)
	$(MAKE) --no-print-directory sim DESIGN=$(ECO_SRC)/design.json SIM_DIR=$(ECO_UPLINK_SIM) BENCH_FILES="$(ECO_UPLINK_BENCH)"
	@runs=0; for log in $(ECO_UPLINK_SIM)/run*.log; do \
	  runs=$$((runs + 1)); \
	  grep -Eq '^uplink_waiting: equal to the form of release 1.1 in ([1-9][0-9]*) of \1 cycles' $$log \
	    || { echo "eco-uplink-check: $$log compared no cycle or found a difference"; exit 1; }; \
	done; \
	test $$runs -gt 0 || { echo "eco-uplink-check: no run"; exit 1; }; \
	echo "eco-uplink-check: PASS, $$runs runs, the wait term equal in every cycle compared"

# Spare cells that each ECO put to use, against the specification's 200 cells an ECO: spares that share a net
# belong to one ECO. ECO_SPARE_LIMIT lower shows the check fail.
ECO_SPARE_LIMIT ?= 200

.PHONY: eco-spares
eco-spares:
	$(PYTHON) scripts/spare_use.py $(ECO_SPARE_LIMIT) $(ECO_FLOW)/6_final.def \
	  $(addprefix $(ECO_FLOW)/reports/,7_eco_spares.rpt 7_repair_spares.rpt 7_fix_spares.rpt)

# Flops of the ECO layout: each one that the base layout lacks must hang on one of the base's clock leaves and
# sit in a scan chain. ECO_FLOPS_TEST adds two flops in memory, one of each kind.
ECO_FLOPS_LAYOUT ?= $(ECO_FLOW)/6_final.odb
ECO_CHECKS ?= build/checks/eco
ECO_FLOPS_LOG = $(ECO_CHECKS)/flops$(if $(ECO_FLOPS_TEST),_test).log

eco-flops:
	@mkdir -p $(ECO_CHECKS)
	@ECO_FLOPS_STEP=base ECO_FLOPS_BASE=$(ECO_BASE)/6_final.odb ECO_FLOPS_LIST=$(ECO_CHECKS)/base_flops.txt \
	  $(CHECKS_RUN) -log $(ECO_CHECKS)/base_flops.log scripts/eco_flops.tcl > /dev/null 2>&1 \
	  || { grep -i 'error' $(ECO_CHECKS)/base_flops.log | head -n 5; echo "eco-flops: FAIL"; exit 1; }
	@ECO_FLOPS_STEP=check ECO_FLOPS_LIST=$(ECO_CHECKS)/base_flops.txt ECO_FLOPS_LAYOUT=$(ECO_FLOPS_LAYOUT) \
	  ECO_FLOPS_TEST=$(ECO_FLOPS_TEST) $(CHECKS_RUN) -log $(ECO_FLOPS_LOG) scripts/eco_flops.tcl > /dev/null 2>&1; status=$$?; \
	  grep '^eco_flops:' $(ECO_FLOPS_LOG); \
	  if [ $$status -ne 0 ] || ! grep -qx 'eco_flops: PASS' $(ECO_FLOPS_LOG); then \
	    grep -i 'error' $(ECO_FLOPS_LOG) | head -n 5; echo "eco-flops: FAIL"; exit 1; fi
	@echo "eco-flops: PASS"

eco-flops-selftest:
	@if $(MAKE) --no-print-directory eco-flops ECO_FLOPS_TEST=1; then \
	  echo "eco-flops-selftest: FAIL, a flop off the tree and the chains passed"; exit 1; fi
	@grep -q '^eco_flops: added eco_test_chained .*, chain [0-9]*, position' $(ECO_CHECKS)/flops_test.log
	@! grep -q '^eco_flops: MISS eco_test_chained' $(ECO_CHECKS)/flops_test.log
	@grep -q '^eco_flops: MISS eco_test_unchained is not on a clock leaf' $(ECO_CHECKS)/flops_test.log
	@grep -q '^eco_flops: MISS eco_test_unchained is in no scan chain' $(ECO_CHECKS)/flops_test.log
	@grep -q '^eco_flops: MISS spare_[^ ]* is not on a clock leaf' $(ECO_CHECKS)/flops_test.log
	@grep -q '^eco_flops: MISS spare_[^ ]* has no reset from logic' $(ECO_CHECKS)/flops_test.log
	@echo "eco-flops-selftest: PASS, the spliced flop was placed, the loose one and the spare off its leaf and reset failed"

# The own checks on the ECO layout: its flops, the spares that each ECO uses, the scan shift through the final database's chains against the
# base's lengths, control outputs free of X after reset on the final netlist, and every register with a reset
# from logic in the base cleared by rst_n with the clock stopped. The netlist runs on the scan check's cell
# models, whose clock-to-Q delay keeps flops behind a clock gate from racing.
eco-checks:
	@failed=0; \
	$(MAKE) --no-print-directory eco-flops || failed=1; \
	$(MAKE) --no-print-directory eco-spares || failed=1; \
	$(CHECKS_MAKE) check-scan CHECKS_FLOW=$(ECO_FLOW) CHECKS_DIR=$(ECO_CHECKS) SCAN_DB=$(ECO_FLOW)/6_final.odb \
	  SCAN_FLOW_LOG=$(ECO_BASE)/logs/3_place.log || failed=1; \
	$(CHECKS_MAKE) $(ECO_CHECKS)/scan_cells.v check-xcheck CHECKS_DIR=$(ECO_CHECKS) RTL_FILES=$(ECO_FLOW)/6_final.v \
	  CELL_MODELS="$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO_CHECKS)/scan_cells.v" || failed=1; \
	$(CHECKS_MAKE) check-reset-flops $(ECO_RESET_FLOPS) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "eco-checks: FAIL"; exit 1; fi; \
	echo "eco-checks: PASS"

# The reset check of the ECO netlist takes its list of registers with a reset from logic from the base
# netlist, so that each spare flop in use must still take the block reset. Its self-test ties the reset of
# the spare flop that holds the uplink wait register, as the mapping report names it.
ECO_WAIT_FLOP = $(shell awk '$$3 == "eco_uplink_waiting" {print $$1}' $(ECO_FLOW)/reports/7_eco_spares.rpt 2>/dev/null)
ECO_RESET_FLOPS = CHECKS_DIR=$(ECO_CHECKS) RESET_FLOPS_LIST=$(ECO_BASE)/6_final.v RESET_FLOPS_NETLIST=$(ECO_FLOW)/6_final.v \
                  RESET_FLOPS_SELFTEST=$(ECO_WAIT_FLOP)

# the scan, X and reset checks' own self-tests on the ECO layout: a chain with one scan input moved, a run
# without reset, the wait register's spare flop with its reset tied
eco-checks-selftest:
	$(CHECKS_MAKE) check-selftest-reset-flops $(ECO_RESET_FLOPS)
	$(CHECKS_MAKE) check-selftest-scan CHECKS_FLOW=$(ECO_FLOW) CHECKS_DIR=$(ECO_CHECKS) SCAN_DB=$(ECO_FLOW)/6_final.odb
	$(CHECKS_MAKE) $(ECO_CHECKS)/scan_cells.v check-selftest-xcheck CHECKS_DIR=$(ECO_CHECKS) RTL_FILES=$(ECO_FLOW)/6_final.v \
	  CELL_MODELS="$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO_CHECKS)/scan_cells.v"

# the ECO revision's hand-off set, as the base's
ECO_HANDOFF = $(MAKE) --no-print-directory flow-handoff $(ECO_FINAL_SETTINGS) HANDOFF_REVISION=eco

eco-handoff: eco-final
	$(ECO_HANDOFF)

# The same from the ECO layout as it stands: make takes the repaired database as up to date, so that no
# stage of the ECO runs again, and only the final stage, GDS and views follow their inputs.
eco-views:
	@test -f $(ECO_FLOW)/7_fix.odb || { echo "eco-views: no ECO layout in $(ECO_FLOW), run make eco"; exit 1; }
	$(ECO_HANDOFF) -o $(ECO_FLOW)/7_fix.odb

# the ECO revision's sign-off
eco-signoff: eco-handoff
	$(SIGNOFF) run signoff/kutchel_tc_eco.toml $(SIGNOFF_FLAGS)
