# LINK AND REGISTER FAULT RUNS
# Two benches of the top that the sign-off's list of runs has no room for.
# link_pair_tb joins ports 0 and 1 back to back through transmit PCS models,
# with correctable line errors into port 1, a crossbar at port 0 that feeds
# slowly, at full rate or at random, and a crossbar at port 1 that returns
# credits at once or holds them while a packet is open. axi_reset_tb watches
# the AXI outputs across short and long cfg resets with a master in flight.
# A run passes when the simulator exits with 0 and the log's last line is
# BENCH PASS. LINK_FAULT_RTL_DIR names another folder of RTL with the same
# files. Each run takes a few seconds; make -j2 keeps within four cores.
LINK_FAULT_DIR := $(SIM_DIR)/link_faults
LINK_FAULT_RTL_DIR ?= rtl
LINK_FAULT_RUNS := pair_slow pair_slow_held pair_random pair_random_held pair_full pair_full_held32 \
  pair_full_held20 pair_full_held20_s2 pair_full_held20_s3 axi_long axi_short

LINK_FAULT_BENCH_pair := link_pair_tb
LINK_FAULT_SUPPORT_pair := tb/tb_pkg.sv tb/axi_master.sv tb/line_model.sv tb/xbar_end.sv
LINK_FAULT_BENCH_axi := axi_reset_tb
LINK_FAULT_SUPPORT_axi := tb/tb_pkg.sv

LINK_FAULT_ARGS_pair_slow := +feed=slow
LINK_FAULT_ARGS_pair_slow_held := +feed=slow +credits=held +seed=2
LINK_FAULT_ARGS_pair_random := +feed=random +seed=3
LINK_FAULT_ARGS_pair_random_held := +feed=random +credits=held +seed=4
LINK_FAULT_ARGS_pair_full := +feed=full
LINK_FAULT_ARGS_pair_full_held := +feed=full +credits=held
LINK_FAULT_ARGS_pair_full_held32 := +feed=full +credits=held +grant=32
LINK_FAULT_ARGS_pair_full_held20 := +feed=full +credits=held +grant=20
LINK_FAULT_ARGS_pair_full_held20_s2 := +feed=full +credits=held +grant=20 +seed=2
LINK_FAULT_ARGS_pair_full_held20_s3 := +feed=full +credits=held +grant=20 +seed=3
LINK_FAULT_ARGS_axi_long := +pulses=long +trials=500
LINK_FAULT_ARGS_axi_short := +pulses=short +trials=500

link_fault_bench = $(firstword $(subst _, ,$(1)))

$(LINK_FAULT_DIR)/%.log: $(CELL_MODEL_DIR)/asap7_R.v FORCE
	@mkdir -p $(LINK_FAULT_DIR)
	@printf '%s\n' $(patsubst rtl/%,$(LINK_FAULT_RTL_DIR)/%,$(RTL)) $(SIM_MACROS) $(CELL_MODEL_DIR)/asap7_R.v \
	  $(LINK_FAULT_SUPPORT_$(call link_fault_bench,$*)) > $(LINK_FAULT_DIR)/$*.f
	@$(call unit_simulation,$(LINK_FAULT_DIR)/$*.f,tb/$(LINK_FAULT_BENCH_$(call link_fault_bench,$*)).sv,$(LINK_FAULT_BENCH_$(call link_fault_bench,$*)),$(LINK_FAULT_ARGS_$*),$@.run)
	@mv $@.run $@

.PHONY: fault-tests-link
fault-tests-link: $(addprefix $(LINK_FAULT_DIR)/,$(addsuffix .log,$(LINK_FAULT_RUNS)))
	@passed=0; failed=0; \
	for run in $(LINK_FAULT_RUNS); do \
	  log=$(LINK_FAULT_DIR)/$$run.log; \
	  figures=$$(grep -h '^FIGURE' $$log | grep -v 'FIGURE cycles' | cut -d' ' -f2- | paste -sd, -); \
	  if $(call unit_passed,$$log); then passed=$$((passed + 1)); echo "pass $$run ($$figures)"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run ($$figures; log $$log)"; \
	    grep -h -E '^ERROR|^check ' $$log | cut -c1-200 | head -8 | sed 's/^/  /'; fi; \
	done; \
	echo "fault-tests-link: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# A crossbar at port 1 that grants 16 credits and holds them while a packet
# is open, with port 0 feeding at full rate. Path A gives up no head while
# path B's copy of it is still arriving, but it gives up heads of which it
# holds the only copy while it waits for the crossbar's credits, and the
# sender replays them, so this run fails (signoff/pending). It stays out of
# fault-tests-link.
.PHONY: fault-test-held16
fault-test-held16: $(LINK_FAULT_DIR)/pair_full_held.log
	@grep -h -E '^ERROR|^FIGURE' $< | head -8
	@$(call unit_passed,$<) || { echo "FAIL pair_full_held (log $<)"; exit 1; }


# A sweep of the link pair over the receiving crossbar's credits (16, 20, 24
# or 32 held while a packet is open, or 48 returned within 3 cycles), the
# sending crossbar's feed (full, random, slow) and three seeds. It prints one
# line a run with its replays and path A's give-ups, those made while path
# B's copy of the same packet was still arriving among them, and fails if any
# run did not reach its end. Replays are expected where 16 credits are held.
# Outside CI; make -j6 takes about two minutes.
LINK_SWEEP_DIR := $(SIM_DIR)/link_sweep
LINK_SWEEP_RUNS := $(foreach g,16 20 24 32 quick,$(foreach f,full random slow,$(foreach s,1 2 3,sweep_$(g)_$(f)_$(s))))
link_sweep_args = +feed=$(word 3,$(subst _, ,$(1))) +seed=$(word 4,$(subst _, ,$(1))) \
  $(if $(filter quick,$(word 2,$(subst _, ,$(1)))),,+credits=held +grant=$(word 2,$(subst _, ,$(1))))

$(LINK_SWEEP_DIR)/%.log: $(CELL_MODEL_DIR)/asap7_R.v FORCE
	@mkdir -p $(LINK_SWEEP_DIR)
	@printf '%s\n' $(patsubst rtl/%,$(LINK_FAULT_RTL_DIR)/%,$(RTL)) $(SIM_MACROS) $(CELL_MODEL_DIR)/asap7_R.v \
	  $(LINK_FAULT_SUPPORT_pair) > $(LINK_SWEEP_DIR)/$*.f
	@$(call unit_simulation,$(LINK_SWEEP_DIR)/$*.f,tb/link_pair_tb.sv,link_pair_tb,$(call link_sweep_args,$*),$@.run)
	@mv $@.run $@

.PHONY: fault-sweep-link
fault-sweep-link: $(addprefix $(LINK_SWEEP_DIR)/,$(addsuffix .log,$(LINK_SWEEP_RUNS)))
	@unfinished=0; \
	for run in $(LINK_SWEEP_RUNS); do \
	  log=$(LINK_SWEEP_DIR)/$$run.log; \
	  grep -q '^FIGURE give_ups_while_b_arrives' $$log || unfinished=$$((unfinished + 1)); \
	  printf '%-22s replays %-3s give-ups %-3s while path B arrives %-3s %s\n' $$run \
	    "$$(sed -n 's/^FIGURE replays //p' $$log)" "$$(sed -n 's/^FIGURE give_ups //p' $$log)" \
	    "$$(sed -n 's/^FIGURE give_ups_while_b_arrives //p' $$log)" "$$(tail -n 2 $$log | head -n 1)"; \
	done; \
	echo "fault-sweep-link: $(words $(LINK_SWEEP_RUNS)) runs, $$unfinished without their figures"; [ $$unfinished -eq 0 ]
