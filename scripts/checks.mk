# Own checks of Kutchel-TC

CHECKS_DIR ?= build/checks
CHECKS_FLOW ?= build/flow
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_RUN = $(PNR) -exit -no_splash

# Name this file again in calls of make from here while the top Makefile does not include it.
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
              $(if $(shell grep -s 'scripts/checks.mk' $(firstword $(MAKEFILE_LIST))),,-f scripts/checks.mk)

.PHONY: check-views check-views-revision check-selftest-views flow-gate check-selftest-gate checks check-clock check-clock-trial check-tm2 check-tm2-sample check-xcheck check-scan \
        check-reset-flops check-selftest-reset-flops check-selftest check-selftest-clock check-selftest-tm2 check-selftest-xcheck check-selftest-scan

checks: check-clock check-tm2 check-xcheck check-scan check-reset-flops

# clock tree: both modes at both corners, on the final database
CLOCK_DB ?= $(CHECKS_FLOW)/6_final.odb
CLOCK_MODES = func shift
CLOCK_CORNERS = slow fast
# On the final database the flow's extraction is read at each corner with the capacitance that sign-off
# takes there, as the final stage writes it; earlier databases are estimated.
CLOCK_FINAL = $(findstring final,$(CLOCK_DB))
CLOCK_SPEF_slow ?= $(if $(CLOCK_FINAL),$(CHECKS_FLOW)/6_final_slow.spef)
CLOCK_SPEF_fast ?= $(if $(CLOCK_FINAL),$(CHECKS_FLOW)/6_final_fast.spef)

check-clock:
	@test -f "$(CLOCK_DB)" || { echo "check-clock: missing $(CLOCK_DB); give CLOCK_DB"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    spef=$$( [ $$corner = slow ] && echo "$(CLOCK_SPEF_slow)" || echo "$(CLOCK_SPEF_fast)" ); \
	    log=$(CHECKS_DIR)/clock/$${mode}_$$corner.log; \
	    echo "check-clock: $$mode at $$corner"; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/$$mode.sdc \
	      CLOCK_SPEF=$$spef CLOCK_REPORT=$(CHECKS_DIR)/clock/$${mode}_$$corner.rpt \
	      $(CHECKS_RUN) -log $$log scripts/clock_check.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    grep -E '^clock_check: (MISS|insertion|port registers|worst clock slew|PASS|FAIL)' $$log | head -n 30; \
	    if [ $$status -ne 0 ] || ! grep -qx 'clock_check: PASS' $$log; then failed=1; fi; \
	  done; \
	done; \
	cat $(CHECKS_DIR)/clock/*.rpt | grep -E '^[a-z_]+ [-0-9.]+$$' > $(CHECKS_DIR)/clock/keys.txt; \
	if [ $$failed -ne 0 ]; then echo "check-clock: FAIL"; exit 1; fi; \
	echo "check-clock: PASS"

# A trial tree on a copy of the placed database, only to try the clock check before the flow builds one.
# Flow files are never prerequisites here, so that no check remakes a stage of the flow.
check-clock-trial:
	@test -f $(CHECKS_FLOW)/3_place.odb || { echo "check-clock-trial: missing $(CHECKS_FLOW)/3_place.odb"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/trial
	@echo "check-clock-trial: building a trial tree on a copy of $(CHECKS_FLOW)/3_place.odb"
	@CHECKS_TRIAL_IN=$(CHECKS_FLOW)/3_place.odb CHECKS_TRIAL_OUT=$(CHECKS_DIR)/trial/clock_tree.odb \
	  $(CHECKS_RUN) -log $(CHECKS_DIR)/trial/clock_tree.log scripts/clock_tree_trial.tcl > /dev/null 2>&1 \
	  || { grep -i error $(CHECKS_DIR)/trial/clock_tree.log | head -n 5; exit 1; }
	@grep -E 'CTS-0901|CTS-0010' $(CHECKS_DIR)/trial/clock_tree.log
	@$(CHECKS_MAKE) check-clock CLOCK_DB=$(CHECKS_DIR)/trial/clock_tree.odb CHECKS_DIR=$(CHECKS_DIR)/trial

# TopMetal2 rule TM2.bR on every GDS of the flow
TM2_LAYOUT ?= $(wildcard $(CHECKS_FLOW)/*.gds)

check-tm2:
	@test -n "$(TM2_LAYOUT)" || { echo "check-tm2: no GDS in $(CHECKS_FLOW); give TM2_LAYOUT"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT) 2>&1 | grep -v '^Warning' | tee $(CHECKS_DIR)/tm2.log; \
	  test $${PIPESTATUS[0]} -eq 0

check-tm2-sample:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) scripts/tm2_spacing.py --make-sample $(CHECKS_DIR)/tm2_sample.gds

# control outputs free of X from reset on, on the RTL with the kit's models
check-xcheck: BENCH_TOP = xcheck_tb
check-xcheck: BENCH_FILES = scripts/xcheck_tb.sv
check-xcheck: BENCH_INC =
XCHECK_ARGS ?=

check-xcheck:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-xcheck: $(XCHECK_ARGS)"
	@$(SIM_COMMAND) $(XCHECK_ARGS) > $(CHECKS_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep '^xcheck:' $(CHECKS_DIR)/xcheck.log; \
	  if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(CHECKS_DIR)/xcheck.log; then echo "check-xcheck: PASS"; \
	  else grep -E "^(ERROR|XCHECK)" $(CHECKS_DIR)/xcheck.log | head -n 5; echo "check-xcheck: FAIL"; exit 1; fi

# Registers with a reset from logic, cleared by rst_n in test mode with the clock stopped, on a routed
# netlist. The list comes from RESET_FLOPS_LIST, the base layout's netlist, so that a reset tied or cut in
# the netlist under test (RESET_FLOPS_NETLIST) is found; RESET_FLOPS_BREAK names an instance whose reset is
# tied in a copy of that netlist, the bad input on which the check must fail.
RESET_FLOPS_LIST ?= $(CHECKS_FLOW)/6_final.v
RESET_FLOPS_NETLIST ?= $(CHECKS_FLOW)/6_final.v
RESET_FLOPS_DIR = $(CHECKS_DIR)/reset_flops$(if $(RESET_FLOPS_BREAK),_broken)
RESET_FLOPS_TESTED = $(if $(RESET_FLOPS_BREAK),$(RESET_FLOPS_DIR)/netlist.v,$(RESET_FLOPS_NETLIST))

check-reset-flops: BENCH_TOP = reset_flops_tb
check-reset-flops: BENCH_FILES = scripts/reset_flops_tb.sv
check-reset-flops: BENCH_INC = $(RESET_FLOPS_DIR)
check-reset-flops: CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_DIR)/scan_cells.v
check-reset-flops: RTL_FILES = $(RESET_FLOPS_TESTED)

check-reset-flops: $(CHECKS_DIR)/scan_cells.v
	@mkdir -p $(RESET_FLOPS_DIR)
	@$(CHECKS_PYTHON) scripts/reset_flops.py list $(RESET_FLOPS_LIST) $(RESET_FLOPS_DIR)/reset_flops.svh
	@$(if $(RESET_FLOPS_BREAK),$(CHECKS_PYTHON) scripts/reset_flops.py break $(RESET_FLOPS_NETLIST) \
	  $(RESET_FLOPS_DIR)/netlist.v $(RESET_FLOPS_BREAK),true)
	@$(SIM_COMMAND) > $(RESET_FLOPS_DIR)/reset_flops.log 2>&1; status=$$?; \
	  grep '^reset_flops:' $(RESET_FLOPS_DIR)/reset_flops.log; \
	  if [ $$status -eq 0 ] && grep -qx 'RESET_FLOPS PASS' $(RESET_FLOPS_DIR)/reset_flops.log; then \
	    echo "check-reset-flops: PASS"; \
	  else grep -E "^(ERROR|RESET_FLOPS)" $(RESET_FLOPS_DIR)/reset_flops.log | head -n 5; echo "check-reset-flops: FAIL"; exit 1; fi

# The self-test ties the reset of one register, by default spare flop 73 of the base. The ECO revision's
# self-test ties a spare flop that it uses.
RESET_FLOPS_SELFTEST ?= spare_73_sdfrbpq_1_0

check-selftest-reset-flops:
	@if $(CHECKS_MAKE) check-reset-flops RESET_FLOPS_BREAK=$(RESET_FLOPS_SELFTEST) \
	      RESET_FLOPS_LIST=$(RESET_FLOPS_LIST) RESET_FLOPS_NETLIST=$(RESET_FLOPS_NETLIST) CHECKS_DIR=$(CHECKS_DIR); then \
	  echo "check-selftest-reset-flops: FAIL, $(RESET_FLOPS_SELFTEST) with its reset tied passed"; exit 1; fi
	@grep -q '^reset_flops: MISS $(RESET_FLOPS_SELFTEST) ' $(CHECKS_DIR)/reset_flops_broken/reset_flops.log
	@echo "check-selftest-reset-flops: PASS, $(RESET_FLOPS_SELFTEST) with its reset tied failed"

# scan shift through the final netlist, with the repair and port buffers that it carries; the chain lengths
# are compared with those that the stitching reported
SCAN_DB ?= $(CHECKS_FLOW)/6_final.odb
SCAN_FLOW_LOG ?= $(CHECKS_FLOW)/logs/3_place.log
SCAN_DIR = $(CHECKS_DIR)/scan$(if $(SCAN_BREAK),_broken)

# The kit's flops switch in zero time, so a flop behind a clock gate would take the new value of the flop
# ahead of it. A run-time copy of the models gives every rising-edge clock-to-Q path 1 ns.
$(CHECKS_DIR)/scan_cells.v: $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -e '/posedge CLK => (Q/ s/= (0\.0,0\.0)/= (1.0,1.0)/' $< > $@
	@test $$(grep -c 'posedge CLK => (Q.*(1\.0,1\.0)' $@) -gt 0

check-scan: BENCH_TOP = scan_shift_tb
check-scan: BENCH_FILES = scripts/scan_shift_tb.sv
check-scan: BENCH_INC = $(SCAN_DIR)
check-scan: CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_DIR)/scan_cells.v
check-scan: RTL_FILES = $(SCAN_DIR)/scan_netlist.v

check-scan: $(CHECKS_DIR)/scan_cells.v
	@test -f $(SCAN_DB) || { echo "check-scan: missing $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "check-scan: netlist and chains from $(SCAN_DB)"
	@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/scan_netlist.v SCAN_CHAINS=$(SCAN_DIR)/scan_chains.svh \
	  SCAN_FLOW_LOG=$(SCAN_FLOW_LOG) SCAN_BREAK=$(SCAN_BREAK) \
	  $(CHECKS_RUN) -log $(SCAN_DIR)/scan_netlist.log scripts/scan_netlist.tcl > /dev/null 2>&1; status=$$?; \
	  grep '^scan_netlist:' $(SCAN_DIR)/scan_netlist.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan_netlist: wrote' $(SCAN_DIR)/scan_netlist.log; then \
	    grep -i 'error' $(SCAN_DIR)/scan_netlist.log | head -n 5; echo "check-scan: FAIL"; exit 1; fi
	@echo "check-scan: shifting"
	@$(SIM_COMMAND) > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep '^scan_shift:' $(SCAN_DIR)/scan_shift.log | grep -v ' edges$$'; \
	  if [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log; then echo "check-scan: PASS"; \
	  else tail -n 5 $(SCAN_DIR)/scan_shift.log; echo "check-scan: FAIL"; exit 1; fi

# Each check must fail on a bad input: a database without a tree, the sample with two pairs too close,
# a missing reset, a register with its reset tied, a chain with one scan input moved, a hand-off set with a pin moved and an abstract with
# TopMetal1 open.
check-selftest: check-selftest-clock check-selftest-tm2 check-selftest-xcheck check-selftest-scan check-selftest-gate \
                check-selftest-views check-selftest-reset-flops

check-selftest-clock:
	@if $(CHECKS_MAKE) check-clock CLOCK_DB=$(CHECKS_FLOW)/3_place.odb \
	      CHECKS_DIR=$(CHECKS_DIR)/selftest CLOCK_MODES=func CLOCK_CORNERS=slow; then \
	  echo "check-selftest-clock: FAIL, the placed database without a tree passed"; exit 1; fi
	@grep -q 'MISS no clock tree' $(CHECKS_DIR)/selftest/clock/func_slow.log
	@echo "check-selftest-clock: PASS, the database without a tree failed"

check-selftest-tm2: check-tm2-sample
	@if $(CHECKS_MAKE) check-tm2 TM2_LAYOUT=$(CHECKS_DIR)/tm2_sample.gds \
	      CHECKS_DIR=$(CHECKS_DIR)/selftest; then \
	  echo "check-selftest-tm2: FAIL, the sample passed"; exit 1; fi
	@grep -qx 'TM2_VIOLATIONS 2' $(CHECKS_DIR)/selftest/tm2.log
	@echo "check-selftest-tm2: PASS, the sample's two close pairs were found"

check-selftest-xcheck:
	@if $(CHECKS_MAKE) check-xcheck XCHECK_ARGS=+reset_cycles=0 CHECKS_DIR=$(CHECKS_DIR)/selftest; then \
	  echo "check-selftest-xcheck: FAIL, a run without reset passed"; exit 1; fi
	@grep -q '^xcheck: MISS' $(CHECKS_DIR)/selftest/xcheck.log
	@echo "check-selftest-xcheck: PASS, a run without reset failed"

check-selftest-scan:
	@if $(CHECKS_MAKE) check-scan SCAN_BREAK=5:100 SCAN_FLOW_LOG= CHECKS_DIR=$(CHECKS_DIR)/selftest; then \
	  echo "check-selftest-scan: FAIL, a broken chain passed"; exit 1; fi
	@grep -q 'MISS chain 5' $(CHECKS_DIR)/selftest/scan_broken/scan_shift.log
	@echo "check-selftest-scan: PASS, the broken chain failed"

# Router violations and slack of the final stage against the open items, the markers of the router reports
# behind it, and constraint names that matched nothing. The reports are those that the final stage counts.
GATE_PROGRESS ?= $(CHECKS_FLOW)/progress.txt
GATE_LOGS ?= $(CHECKS_FLOW)/logs
GATE_DRC ?= $(addprefix $(CHECKS_FLOW)/reports/,$(FLOW_DRC_REPORTS))
GATE_PENDING ?= signoff/pending
GATE_ELECTRICAL ?= $(CHECKS_FLOW)/reports/6_final_electrical.rpt

flow-gate:
	$(CHECKS_PYTHON) scripts/flow_gate.py --progress $(GATE_PROGRESS) --logs $(GATE_LOGS) --pending $(GATE_PENDING) \
	  $(addprefix --drc ,$(GATE_DRC)) --electrical $(GATE_ELECTRICAL)

# The gate must pass a clean stage and fail each bad one: negative slack with violations and an unmatched
# name, a final line with violations, a final line of DRC 0 beside a report with markers, a missing report,
# and an electrical report with a fanout violator.
GATE_SELFTEST = $(CHECKS_DIR)/selftest/gate
GATE_LINE = 2026-01-01 00:00:00  final        WNS  %s  TNS      %s  hold   0.010  overflow 0  DRC %s\n
GATE_MARKER = violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 10, 10 ) - ( 11, 11 ) on Layer Metal2\n

check-selftest-gate:
	@rm -rf $(GATE_SELFTEST)
	@mkdir -p $(GATE_SELFTEST)/logs $(GATE_SELFTEST)/bad_logs
	@printf '[INFO GRT-0001] clean stage.\n' > $(GATE_SELFTEST)/logs/1_floorplan.log
	@printf '[WARNING STA-0366] port '"'"'no_such_port'"'"' not found.\n' > $(GATE_SELFTEST)/bad_logs/1_floorplan.log
	@printf '' > $(GATE_SELFTEST)/clean_drc.rpt
	@printf '' > $(GATE_SELFTEST)/clean_electrical.rpt
	@printf 'max fanout\n\nPin  Limit Fanout  Slack\n_000001_/Y  8  11  -3 (VIOLATED)\n' > $(GATE_SELFTEST)/fanout_electrical.rpt
	@printf '' > $(GATE_SELFTEST)/pending
	@printf '$(GATE_MARKER)$(GATE_MARKER)$(GATE_MARKER)' > $(GATE_SELFTEST)/three_drc.rpt
	@printf '$(GATE_LINE)' ' 0.100' '0.00' 0 > $(GATE_SELFTEST)/clean.txt
	@printf '$(GATE_LINE)' '-0.100' '-1.00' 3 > $(GATE_SELFTEST)/bad.txt
	@printf '$(GATE_LINE)' ' 0.100' '0.00' 3 > $(GATE_SELFTEST)/violations.txt
	@echo "check-selftest-gate: a clean stage"
	@$(CHECKS_MAKE) flow-gate GATE_PENDING=$(GATE_SELFTEST)/pending GATE_PROGRESS=$(GATE_SELFTEST)/clean.txt \
	  GATE_LOGS=$(GATE_SELFTEST)/logs GATE_DRC=$(GATE_SELFTEST)/clean_drc.rpt \
	  GATE_ELECTRICAL=$(GATE_SELFTEST)/clean_electrical.rpt > $(GATE_SELFTEST)/clean.log 2>&1 \
	  || { cat $(GATE_SELFTEST)/clean.log; echo "check-selftest-gate: FAIL, the clean stage failed"; exit 1; }
	@set -e; \
	for case in bad:bad.txt:bad_logs:three_drc.rpt:clean_electrical.rpt violations:violations.txt:logs:clean_drc.rpt:clean_electrical.rpt \
	            markers:clean.txt:logs:three_drc.rpt:clean_electrical.rpt missing:clean.txt:logs:no_such_drc.rpt:clean_electrical.rpt \
	            fanout:clean.txt:logs:clean_drc.rpt:fanout_electrical.rpt; do \
	  name=$${case%%:*}; rest=$${case#*:}; progress=$${rest%%:*}; rest=$${rest#*:}; logs=$${rest%%:*}; rest=$${rest#*:}; \
	  report=$${rest%%:*}; electrical=$${rest#*:}; \
	  echo "check-selftest-gate: $$name stage, $$progress with $$report and $$electrical"; \
	  if $(CHECKS_MAKE) flow-gate GATE_PENDING=$(GATE_SELFTEST)/pending GATE_PROGRESS=$(GATE_SELFTEST)/$$progress \
	       GATE_LOGS=$(GATE_SELFTEST)/$$logs GATE_DRC=$(GATE_SELFTEST)/$$report \
	       GATE_ELECTRICAL=$(GATE_SELFTEST)/$$electrical > $(GATE_SELFTEST)/$$name.log 2>&1; then \
	    echo "check-selftest-gate: FAIL, the $$name stage passed"; exit 1; fi; \
	  grep 'MISS' $(GATE_SELFTEST)/$$name.log; \
	done
	@grep -q 'MISS 3 router violations' $(GATE_SELFTEST)/bad.log
	@grep -q 'MISS setup slack' $(GATE_SELFTEST)/bad.log
	@grep -q 'MISS 1 constraint names matched nothing' $(GATE_SELFTEST)/bad.log
	@grep -q 'MISS 3 router violations' $(GATE_SELFTEST)/violations.log
	@grep -q 'MISS 3 markers in the router reports' $(GATE_SELFTEST)/markers.log
	@grep -q 'MISS the final line counts 0 router violations, the reports hold 3' $(GATE_SELFTEST)/markers.log
	@grep -q 'MISS no router report .*no_such_drc.rpt' $(GATE_SELFTEST)/missing.log
	@grep -q 'MISS 1 electrical violators' $(GATE_SELFTEST)/fanout.log
	@echo "check-selftest-gate: PASS, the clean stage passed and each bad one failed"

# Hand-off views of both revisions, each read back by the router with a one-instance parent: the abstract
# against the routed DEF, then each timing model with its resolved constraints against the block's own
# timing, and each resolved SDC once more in OpenSTA alone.
VIEWS_REVISIONS ?= base:build/flow eco:build/eco/flow
VIEWS_SETS = $(foreach corner,slow typ fast,func:$(corner):kutchel_tc_$(corner)) \
             $(foreach corner,slow fast,shift:$(corner):kutchel_tc_shift_$(corner))
STA ?= sta

check-views:
	@failed=0; \
	for revision in $(VIEWS_REVISIONS); do \
	  $(CHECKS_MAKE) check-views-revision VIEWS_REVISION=$${revision%%:*} VIEWS_FLOW=$${revision##*:} || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"

VIEWS_FLOW ?= build/flow
VIEWS_REVISION ?= base
VIEWS_HANDOFF ?= $(VIEWS_FLOW)/handoff
VIEWS_WORK = $(CHECKS_DIR)/views/$(VIEWS_REVISION)

check-views-revision:
	@test -f $(VIEWS_HANDOFF)/manifest.txt || { echo "check-views: no hand-off set in $(VIEWS_HANDOFF)"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@echo "check-views: $(VIEWS_REVISION) revision, $(VIEWS_HANDOFF)"
	@failed=0; \
	VIEWS_STEP=lef VIEWS_HANDOFF=$(VIEWS_HANDOFF) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DEF=$(VIEWS_FLOW)/6_final.def \
	  $(CHECKS_RUN) -log $(VIEWS_WORK)/lef.log scripts/check_views.tcl > /dev/null 2>&1 || failed=1; \
	grep '^check_views:' $(VIEWS_WORK)/lef.log; \
	grep -qx 'check_views: PASS' $(VIEWS_WORK)/lef.log || { grep -iE '^error' $(VIEWS_WORK)/lef.log | head -n 3; failed=1; }; \
	for set in $(VIEWS_SETS); do \
	  mode=$$(echo $$set | cut -d: -f1); corner=$$(echo $$set | cut -d: -f2); name=$$(echo $$set | cut -d: -f3); \
	  log=$(VIEWS_WORK)/$${mode}_$$corner.log; \
	  echo "check-views: $$name.lib with kutchel_tc_$${mode}_$$corner.sdc"; \
	  VIEWS_STEP=lib VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_HANDOFF=$(VIEWS_HANDOFF) VIEWS_WORK=$(VIEWS_WORK) \
	    VIEWS_LIBRARY=$(VIEWS_HANDOFF)/$$name.lib VIEWS_SDC=$(VIEWS_HANDOFF)/kutchel_tc_$${mode}_$$corner.sdc \
	    VIEWS_TIMING=$(VIEWS_FLOW)/views/$$name.timing \
	    $(CHECKS_RUN) -log $$log scripts/check_views.tcl > /dev/null 2>&1 || failed=1; \
	  grep '^check_views:' $$log | grep -v 'check_views: PASS'; \
	  grep -qx 'check_views: PASS' $$log || { grep -iE '^error' $$log | head -n 3; failed=1; }; \
	  for sdc in constraints/$$mode.sdc $(VIEWS_HANDOFF)/kutchel_tc_$${mode}_$$corner.sdc; do \
	    label=$$( [ $$sdc = constraints/$$mode.sdc ] && echo own || echo resolved ); \
	    compare=$$( [ $$label = resolved ] && echo $(VIEWS_WORK)/slacks_$${mode}_$${corner}_own.txt ); \
	    VIEWS_STEP=block VIEWS_CORNER=$$corner VIEWS_HANDOFF=$(VIEWS_HANDOFF) VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC=$$sdc \
	      VIEWS_SLACKS=$(VIEWS_WORK)/slacks_$${mode}_$${corner}_$$label.txt \
	      VIEWS_COMPARE=$$compare FLOW_BUILD=$(VIEWS_FLOW) FLOW_NETLIST=$(VIEWS_FLOW)/6_final.v FLOW_SDC=$$sdc \
	      $(CHECKS_RUN) -log $(VIEWS_WORK)/block_$${mode}_$${corner}_$$label.log scripts/check_views.tcl \
	      > /dev/null 2>&1 || failed=1; \
	    grep '^check_views:' $(VIEWS_WORK)/block_$${mode}_$${corner}_$$label.log | grep -v 'check_views: PASS'; \
	    grep -qx 'check_views: PASS' $(VIEWS_WORK)/block_$${mode}_$${corner}_$$label.log \
	      || { grep -iE '^error' $(VIEWS_WORK)/block_$${mode}_$${corner}_$$label.log | head -n 3; failed=1; }; \
	  done; \
	  VIEWS_CORNER=$$corner VIEWS_LIBRARY=$(VIEWS_HANDOFF)/$$name.lib VIEWS_SDC=$(VIEWS_HANDOFF)/kutchel_tc_$${mode}_$$corner.sdc \
	    VIEWS_PARENT=$(VIEWS_WORK)/parent.v \
	    $(STA) -no_splash -exit scripts/read_handoff_sdc.tcl > $(VIEWS_WORK)/sta_$${mode}_$$corner.log 2>&1 \
	    || failed=1; \
	  if grep -qiE '^(warning|error)' $(VIEWS_WORK)/sta_$${mode}_$$corner.log \
	     || ! grep -q '^read_handoff_sdc: read' $(VIEWS_WORK)/sta_$${mode}_$$corner.log; then \
	    grep -iE '^(warning|error)' $(VIEWS_WORK)/sta_$${mode}_$$corner.log | head -n 5; \
	    echo "check_views: MISS the SDC does not read cleanly in OpenSTA alone"; failed=1; \
	  else grep '^read_handoff_sdc:' $(VIEWS_WORK)/sta_$${mode}_$$corner.log; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-views: $(VIEWS_REVISION) FAIL"; exit 1; fi; \
	echo "check-views: $(VIEWS_REVISION) PASS"

# The view check must fail on a bad set: the abstract with pin irq moved 1 um east, and the slow model
# replaced by the fast one. It must also fail on an abstract whose only fault is a 10 um strip of TopMetal1
# left open across the block, which the abstract step alone reads, so that set holds no models.
VIEWS_SELFTEST = $(CHECKS_DIR)/selftest/views_handoff
VIEWS_GAP = $(CHECKS_DIR)/selftest/views_gap

check-selftest-views:
	@test -f build/flow/handoff/manifest.txt || { echo "check-selftest-views: no hand-off set in build/flow/handoff"; exit 1; }
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)
	@cp build/flow/handoff/manifest.txt build/flow/handoff/*.lib build/flow/handoff/*.sdc $(VIEWS_SELFTEST)/
	@cp build/flow/handoff/kutchel_tc_fast.lib $(VIEWS_SELFTEST)/kutchel_tc_slow.lib
	@awk '/^  PIN irq$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 1; $$4 += 1; $$0 = "        " $$0; pin = 0 } { print }' \
	  build/flow/handoff/kutchel_tc.lef > $(VIEWS_SELFTEST)/kutchel_tc.lef
	@if $(CHECKS_MAKE) check-views-revision VIEWS_REVISION=selftest VIEWS_FLOW=build/flow VIEWS_HANDOFF=$(VIEWS_SELFTEST) \
	      CHECKS_DIR=$(CHECKS_DIR)/selftest > $(CHECKS_DIR)/selftest/views.log 2>&1; then \
	  echo "check-selftest-views: FAIL, the bad set passed"; exit 1; fi
	@grep 'MISS' $(CHECKS_DIR)/selftest/views.log | head -n 12
	@grep -q 'MISS pin irq' $(CHECKS_DIR)/selftest/views.log
	@grep -q 'MISS slow setup' $(CHECKS_DIR)/selftest/views.log
	@echo "check-selftest-views: the moved pin and the wrong corner's model failed"
	@rm -rf $(VIEWS_GAP)
	@mkdir -p $(VIEWS_GAP)
	@cp build/flow/handoff/manifest.txt $(VIEWS_GAP)/
	@awk '/^  OBS$$/ { obs = 1 } obs && /^ *LAYER / { layer = $$2 } \
	  obs && layer == "TopMetal1" && /^ *RECT / { middle = ($$2 + $$4) / 2; \
	    printf "     RECT  %s %s %.3f %s ;\n     RECT  %.3f %s %s %s ;\n", $$2, $$3, middle - 5, $$5, middle + 5, $$3, $$4, $$5; \
	    next } { print }' build/flow/handoff/kutchel_tc.lef > $(VIEWS_GAP)/kutchel_tc.lef
	@if $(CHECKS_MAKE) check-views-revision VIEWS_REVISION=selftest_gap VIEWS_FLOW=build/flow VIEWS_HANDOFF=$(VIEWS_GAP) \
	      VIEWS_SETS= CHECKS_DIR=$(CHECKS_DIR)/selftest > $(CHECKS_DIR)/selftest/views_gap.log 2>&1; then \
	  echo "check-selftest-views: FAIL, the abstract with TopMetal1 open passed"; exit 1; fi
	@grep 'MISS' $(CHECKS_DIR)/selftest/views_gap.log
	@grep -q 'MISS TopMetal1 open over the block' $(CHECKS_DIR)/selftest/views_gap.log
	@if grep 'MISS' $(CHECKS_DIR)/selftest/views_gap.log | grep -qv 'MISS TopMetal1'; then \
	  echo "check-selftest-views: FAIL, the abstract with TopMetal1 open failed for another reason"; exit 1; fi
	@echo "check-selftest-views: PASS, the moved pin, the wrong corner's model and TopMetal1 open failed"
