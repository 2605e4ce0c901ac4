# How each step of the flow calls its tool. The Makefile names steps only.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck
TOOL_ENV := TMPDIR=/tmp THREADS=$(THREADS) SDC_HELPER_DIR=$(SDC_HELPER_DIR)

# Messages that mean a constraint named nothing: gatesyn's SDC-002, and
# OpenSTA's "not found" and empty-list warnings in laypnr.
SYNTHESIS_SDC_FAULTS := \[SDC-002\]
LAYOUT_SDC_FAULTS := \[WARNING STA-(0349|0351|0354|0355|0361|0363|0366|0471)\]

# $(call check_log,LOG,PATTERN)
define check_log
if grep -E '$(2)' $(1); then echo "$(1): a constraint names nothing"; exit 1; fi
endef

# SYNTHESIS
# $(call run_synthesis,BLOCK,TOP,RTL,SDC,BLACKBOXES,OUT)
define run_synthesis
rm -rf $(6)/stages && mkdir -p $(6)
$(TOOL_ENV) SYNTH_TOP=$(2) SYNTH_RTL='$(3)' SYNTH_SDC=$(4) SYNTH_BLACKBOXES='$(5)' SYNTH_OUT=$(6) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTHESIS_TOOL) --run-record $(6)/synth.run.json tools/synth.tcl > $(6)/synth.log 2>&1 \
  || { tail -20 $(6)/synth.log; exit 1; }
@$(call check_log,$(6)/synth.log,$(SYNTHESIS_SDC_FAULTS))
grep -E 'FLOW-040|PROOF-001' $(6)/synth.log
endef

# LAYOUT
# $(call run_layout,BLOCK,STAGE,LOG)
define run_layout
$(TOOL_ENV) BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v FLOW_SDC=$($(1)_FLOW_SDC) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/$(2).tcl > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }
@$(call check_log,$(3),$(LAYOUT_SDC_FAULTS))
endef

# One layout session as a single shell command, for use inside a loop
# $(call run_layout_command,BLOCK,STAGE,LOG)
run_layout_command = $(TOOL_ENV) BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v FLOW_SDC=$($(1)_FLOW_SDC) \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/$(2).tcl > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }

# TIMING
# Flat timing across the hierarchy runs in the layout tool, which reads the
# netlists and the blocks' wires in about two minutes a session.
# $(call run_timing,SCRIPT)
run_timing = $(TOOL_ENV) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# SIMULATION
# $(call run_simulation,FILELIST,TOP,SEED)
run_simulation = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed $(3)

# A unit bench run on one thread, so that make can run several side by side.
# The log ends with the simulator's exit status.
# $(call unit_simulation,FILELIST,BENCH,TOP,ARGUMENTS,LOG)
unit_simulation = $(SIMULATION_TOOL) sim -f $(1) $(2) --top $(3) --seed 1 --threads 1 $(4) > $(5) 2>&1; \
  echo "Exit: $$?" >> $(5)

# Four-state runs of a harness, the log kept whatever the result. A netlist
# runs on the kit's cell models with path delays and timing checks off, so
# its flops start unknown.
# $(call four_state_simulation,FILELIST,TOP,ARGUMENTS,LOG)
four_state_simulation = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(3) > $(4) 2>&1
# $(call netlist_simulation,FILELIST,TOP,DEFINES,ARGUMENTS,LOG)
netlist_simulation = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) -nospecify \
  $(addprefix -D,$(3)) $(4) > $(5) 2>&1

# EQUIVALENCE
# The checker refuses inputs behind a symbolic link and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one
# folder down. The placed netlist loses its scan outputs, as the reference
# does; scan_en is held at 0, which leaves the chains unobserved, and the
# resets are held low for the first cycles.
# $(call run_equivalence,BLOCK,TOP,RTL,BLACKBOXES,CLOCKS,RESETS)
define run_equivalence
rm -rf $(BUILD)/$(1)/equivalence && mkdir -p $(BUILD)/$(1)/equivalence/in
cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equivalence/in/stages
$(SYNTHESIS_TOOL) ref --top $(2) $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
  --findings $(BUILD)/$(1)/equivalence/in/reference.found -o $(BUILD)/$(1)/equivalence/in/reference.v $(3) \
  > $(BUILD)/$(1)/equivalence/reference.log 2>&1 || { tail -20 $(BUILD)/$(1)/equivalence/reference.log; exit 1; }
$(TOOL_ENV) BLOCK_DIR=$(BUILD)/$(1) EQUIVALENCE_NETLIST=$(BUILD)/$(1)/equivalence/in/netlist.v \
  $(LAYOUT_TOOL) -no_init -no_splash -exit tools/equivalence_netlist.tcl > $(BUILD)/$(1)/equivalence/netlist.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/equivalence/netlist.log; exit 1; }
tools/equivalence_job.sh $(2) '$(5)' '$(6)' $(BUILD)/$(1)/equivalence/in/reference.found \
  $(SLOW_CELL_LIBS) $(SRAM_LIBS) > $(BUILD)/$(1)/equivalence/job.yaml
cd $$(realpath $(BUILD)/$(1)/equivalence) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1 \
  || { tail -30 equivalence.log; exit 1; }
tail -5 $(BUILD)/$(1)/equivalence/equivalence.log
endef

# TOOLS ON THE PATH
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
