# Tool commands of Kutchel-TC

SYNTH ?= gatesyn
PNR ?= laypnr
FLOW_REPAIR_SETTINGS ?= tools/repair.tcl
SIM ?= poppy
EQUIV ?= eqcheck

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# synthesis: the script reads RTL_FILES from the environment
SYNTH_COMMAND = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)

# lint: the kit's models are trusted and not judged, and the kit cells that the RTL places stay boxes
KIT_CELLS = $(sort $(shell grep -ohE '\b(sg13g2_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+)\b' $(RTL_FILES)))
LINT_COMMAND = $(SYNTH) lint --rules chip --portable --no-latches --top $(TOP) --threads 4 \
               $(addprefix --ours ,$(CELL_MODELS) $(SRAM_MODELS)) $(addprefix --blackbox ,$(KIT_CELLS)) $(RTL_FILES)

# simulation of one bench run; the plusargs follow
SIM_COMMAND = $(SIM) sim --threads 4 -DFUNCTIONAL --top $(BENCH_TOP) --seed 1 \
              $(addprefix -I,$(BENCH_INC)) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES)

# equivalence of the synthesized netlist against the RTL
EQUIV_REF_COMMAND = $(SYNTH) ref --top $(TOP) --threads 4 --lib $(CELL_LIB) --lib $(SRAM_LIB) \
                    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_JOB = tools/equiv.yaml
EQUIV_COMMAND = $(EQUIV) --config job.yaml

# equivalence of the routed netlist: scan held off, its chain outputs taken off both sides
EQUIV_FINAL_REF_COMMAND = $(SYNTH) ref --top $(TOP) --threads 4 --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
                          --findings $(EQUIV_FINAL_DIR)/in/ref.findings -o $(EQUIV_FINAL_DIR)/in/ref.v $(RTL_FILES)
