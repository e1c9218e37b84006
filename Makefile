# Kutchel-TC

SHELL = /bin/bash
PYTHON ?= python3

include tools/tools.mk

# design facts from design.json; before it exists, the package first and then every other RTL file
DESIGN = design.json
design_query = $(PYTHON) -c 'import functools, json, sys; \
  value = functools.reduce(lambda node, key: None if node is None else node[int(key)] if isinstance(node, list) else node.get(key), \
                           sys.argv[1:], json.load(open("$(DESIGN)"))); \
  print("\n".join(value) if isinstance(value, list) else "" if value is None else value)'
ifneq ($(wildcard $(DESIGN)),)
TOP := $(shell $(design_query) top)
RTL_FILES := $(shell $(design_query) files)
BENCH_TOP := $(shell $(design_query) bench top)
BENCH_FILES := $(shell $(design_query) bench files)
BENCH_INC := $(shell $(design_query) bench inc)
PERIOD_NS := $(shell $(design_query) clocks 0 period_ns)
else
TOP := kutchel_tc
RTL_FILES := rtl/tc_pkg.sv $(filter-out rtl/tc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PERIOD_NS := 8.0
endif
export RTL_FILES

SYNTH_DIR ?= build/synth
SIM_DIR ?= $(SYNTH_DIR)/sim
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_FINAL_DIR ?= build/equiv_final

.PHONY: all synth sim lint equiv equiv-final clean-synth
.DELETE_ON_ERROR:

all: lint synth

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

# Stages follow the content of their inputs, not their dates: the digest file is rewritten only when a
# digest changes, so a fresh checkout of the same files redoes nothing.
.PHONY: FORCE
FORCE:
digest = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call digest,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	cat $(SYNTH_DIR)/cell_count.txt

# lint
lint:
	$(LINT_COMMAND)

# every bench run of design.json; a run passes when the simulator exits 0 and its last line is BENCH PASS
sim:
	@test -f $(DESIGN) || { echo "sim: no $(DESIGN), so there is no bench to run"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@runs=0; failed=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(SIM_DIR)/run$$runs.log; \
	  echo "sim: run $$runs: $$plusargs"; \
	  if $(SIM_COMMAND) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "sim: run $$runs passed"; \
	  else \
	    echo "sim: run $$runs FAILED, see $$log"; tail -n 5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done < <($(design_query) bench plusargs); \
	echo "sim: $$runs runs, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# equivalence of the synthesized netlist against the RTL; the checker runs in the real folder, inputs one below
equiv: $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF_COMMAND)
	cp $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_COMMAND)

clean-synth:
	rm -rf $(SYNTH_DIR)

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# equivalence of the routed netlist against the RTL, without its filler cells and scan outputs
equiv-final: $(FLOW_BUILD)/6_final.v $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	$(EQUIV_FINAL_REF_COMMAND)
	$(PYTHON) scripts/strip_netlist.py $(FLOW_BUILD)/6_final.v $(EQUIV_FINAL_DIR)/in/$(TOP).v --drop-output scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' $(EQUIV_JOB) > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIV_COMMAND)

# hand-off sets of both revisions, the ECO revision's from its layout as it stands
.PHONY: handoff
handoff: flow-handoff
	$(MAKE) --no-print-directory eco-views

# The whole sign-off of both revisions: every stage rebuilt as its inputs changed, the ECO revision made on the
# base layout with its proofs, both hand-off sets, the own checks, and then the command for each revision. The
# sign-offs run last and one at a time, since each needs most of the machine's memory (38 to 44 GB), and at
# four jobs, since the base one at eight was once stopped by the kernel for want of memory on 47 GB. After a change that moves the main figures, run it with
# SIGNOFF_FLAGS=--record and commit runs/signoff.csv; a release takes SIGNOFF_FLAGS=--release.
SIGNOFF_JOBS_BASE ?= 4
SIGNOFF_JOBS_ECO ?= 4

.PHONY: signoff
signoff: synth flow flow-handoff
	@failed=""; \
	for step in checks eco eco-uplink-check eco-handoff "check-clock check-tm2 CHECKS_FLOW=$(ECO_FLOW) CHECKS_DIR=build/checks/eco" \
	            eco-checks check-views; do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed, $${step%% *}"; \
	done; \
	$(SIGNOFF) run signoff/kutchel_tc.toml -j $(SIGNOFF_JOBS_BASE) $(SIGNOFF_FLAGS) || failed="$$failed, base sign-off"; \
	$(SIGNOFF) run signoff/kutchel_tc_eco.toml -j $(SIGNOFF_JOBS_ECO) $(SIGNOFF_FLAGS) || failed="$$failed, ECO sign-off"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED: $${failed#, }"; exit 1; fi; \
	echo "signoff: every step passed"

# Continuous integration: every step runs, in two lanes side by side (the benches, and the layouts with their
# gates and proofs), and the summary line counts them.
SIGNOFF ?= signoff
CI_DIR ?= build/ci
CI_BENCH_STEPS = ci-lint ci-bench ci-eco-bench ci-eco-uplink ci-selftest
CI_FLOW_STEPS = ci-synth ci-flow ci-gate ci-equiv ci-early ci-floorplan ci-xcheck ci-eco ci-eco-gate ci-eco-equiv \
                ci-eco-reset
CI_STEPS = $(CI_BENCH_STEPS) $(CI_FLOW_STEPS)

.PHONY: ci ci-lane $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.verdict
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_BENCH_STEPS)" & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW_STEPS)" & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.verdict 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else echo "ci: $$step FAILED"; tail -n 30 $(CI_DIR)/$$step.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed, in $$((($$(date +%s) - start) / 60)) minutes"; \
	test $$failed -eq 0

# one lane's steps in order; a step that fails leaves the later ones to run
ci-lane:
	@for step in $(CI_LANE); do \
	  echo "ci: $$step started $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo passed > $(CI_DIR)/$$step.verdict; echo "ci: $$step passed $$(date +%T)"; \
	  else \
	    echo failed > $(CI_DIR)/$$step.verdict; echo "ci: $$step FAILED $$(date +%T)"; \
	  fi; \
	done

ci-lint: lint

ci-bench:
	$(SIGNOFF) run signoff/kutchel_tc.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_bench

ci-synth: synth

ci-flow: flow

ci-gate: flow-gate

ci-equiv: equiv-final

ci-selftest: check-selftest-gate check-selftest-tm2 check-selftest-xcheck

ci-early:
	$(SIGNOFF) run signoff/kutchel_tc.toml --early $(FLOW_BUILD)/3_place.def --out $(CI_DIR)/signoff_early

ci-floorplan: flow-check

ci-xcheck: check-xcheck

# the ECO revision: its bench on the patched copy, its layout on this run's base layout, the gate and the proofs
ci-eco-bench: eco-src
	$(SIGNOFF) run signoff/kutchel_tc_eco.toml --only lock,design,bench --out $(CI_DIR)/signoff_eco_bench

ci-eco-uplink: eco-uplink-check

ci-eco: eco-final

ci-eco-gate:
	$(MAKE) --no-print-directory flow-gate CHECKS_FLOW=$(ECO_FLOW) FLOW_DRC_REPORTS="$(ECO_DRC_REPORTS)"

ci-eco-equiv: eco-equiv

# every register with a reset from logic in the base layout cleared by rst_n in the ECO netlist, and the
# check seen to fail with the reset of the wait register's spare flop tied
ci-eco-reset:
	$(MAKE) --no-print-directory check-reset-flops $(ECO_RESET_FLOPS)
	$(MAKE) --no-print-directory check-selftest-reset-flops $(ECO_RESET_FLOPS)
