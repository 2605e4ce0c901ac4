BUILD := build
THREADS := 8
SYNTH_EFFORT := medium
SDC_HELPER_DIR := /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

include flow/platform.mk
include tools/flow.mk
-include model/model.mk

.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow floorplan-check final-floorplan-check
FORCE:

# SOURCES
RTL_PACKAGES := rtl/ananke_pkg.sv $(filter-out rtl/ananke_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
# The partition reads its own units only, so that a change at the top alone
# leaves its layout standing.
TOP_ONLY_RTL := rtl/ananke_pcs.sv rtl/axi_slave.sv rtl/clock_ctrl.sv rtl/gbn_tx.sv rtl/sram_256x128_1rw.sv
rx_port_SOURCES := $(filter-out $(TOP_ONLY_RTL),$(RTL))
ananke_pcs_SOURCES := $(RTL)

# BLOCKS
BLOCKS := rx_port ananke_pcs
LANE_CLOCKS = $(foreach lane,$(shell seq 0 $(1)),rx_lane_clk[$(lane)])
rx_port_BLACKBOXES :=
rx_port_CLOCKS := core_clk cfg_clk $(call LANE_CLOCKS,3) scan_clk
rx_port_RESETS := core_rst_n cfg_rst_n $(subst clk,rst_n,$(call LANE_CLOCKS,3))
ananke_pcs_BLACKBOXES := rx_port
ananke_pcs_CLOCKS := core_clk $(call LANE_CLOCKS,15) scan_clk
ananke_pcs_RESETS := core_rst_n cfg_rst_n $(subst clk,rst_n,$(call LANE_CLOCKS,15))
VIEW_DIR := $(BUILD)/ananke_pcs/abstract
ananke_pcs_VIEWS := $(VIEW_DIR)/rx_port.lef $(foreach corner,slow typical fast,$(VIEW_DIR)/rx_port_$(corner).lib) $(VIEW_DIR)/rx_port_slow.arrival.tcl
ananke_pcs_BLOCK_LAYOUTS := $(BUILD)/rx_port/final.gds

# Timing models of the hardened blocks at a corner
rx_port_BLOCK_LIBS =
ananke_pcs_BLOCK_LIBS = $(VIEW_DIR)/rx_port_$(1).lib

# CLOCK REPORTS
# The partition's from its own database. The top's arrivals are flat, one
# session a corner, and each level's own table names every pin's region.
FLAT_DIR := $(BUILD)/ananke_pcs/flat
rx_port_CLOCK_TABLES := $(BUILD)/rx_port/clock_arrivals.tsv
rx_port_CLOCK_REPORT_ARGS := $(BUILD)/rx_port/clock_arrivals.tsv
ananke_pcs_CLOCK_TABLES := $(BUILD)/ananke_pcs/clock_arrivals.tsv $(BUILD)/rx_port/clock_arrivals.tsv \
  $(FLAT_DIR)/clock_slow.tsv $(FLAT_DIR)/clock_fast.tsv
ananke_pcs_CLOCK_REPORT_ARGS := --top $(FLAT_DIR)/clock_slow.tsv $(FLAT_DIR)/clock_fast.tsv \
  --top-regions $(BUILD)/ananke_pcs/clock_arrivals.tsv --partition-regions $(BUILD)/rx_port/clock_arrivals.tsv
FLOW_SCRIPTS := flow/platform.mk $(wildcard flow/common/*.tcl flow/scan/*.tcl)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so a stage reruns when its inputs' content changes
# and never for a date alone.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# STAGES
define block_rules
$(1)_FLOW_SDC := constraints/$(1)/flow.sdc
$(1)_CONSTRAINTS = $$(sort $$(wildcard constraints/$(1)/*.sdc))

$(1)_RTL = $$(addprefix $(BUILD)/$(1)/rtl/,$$(notdir $$($(1)_SOURCES)))

# Synthesis and the equivalence reference read one copy of the sources,
# taken with the stamp, so that edits in rtl/ during a run cannot part them.
$(BUILD)/$(1)/synth.stamp: FORCE
	@rm -rf $(BUILD)/$(1)/rtl.next && mkdir -p $(BUILD)/$(1)/rtl.next && cp $$($(1)_SOURCES) $(BUILD)/$(1)/rtl.next/
	$$(call stamp,$$@,$(BUILD)/$(1)/rtl.next/*.sv $$($(1)_CONSTRAINTS) tools/synth.tcl tools/flow.mk,$$($(1)_SOURCES) $$(SLOW_CELL_LIBS) $$(SRAM_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT) $$($(1)_BLACKBOXES))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	rm -rf $(BUILD)/$(1)/rtl && mv $(BUILD)/$(1)/rtl.next $(BUILD)/$(1)/rtl
	$$(call run_synthesis,$(1),$(1),$$($(1)_RTL),$$($(1)_FLOW_SDC),$$($(1)_BLACKBOXES),$(BUILD)/$(1))
	$(PYTHON) scripts/unit_cells.py $$@ --lef $$(TECH_LEF) $$(CELL_LEFS) $$(SRAM_LEFS) > $(BUILD)/$(1)/reports/units.txt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $$($(1)_VIEWS) FORCE
	$$(call stamp,$$@,$$< flow/floorplan.tcl $$(FLOW_SCRIPTS) $$(wildcard flow/$(1)/*.tcl) $$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$(LAYOUT_DONT_USE) $$(THREADS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run_layout,$(1),floorplan,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/floorplan.odb $$($(1)_VIEWS) FORCE
	$$(call stamp,$$@,$$< flow/place.tcl $$(FLOW_SCRIPTS) flow/$(1)/setup.tcl $$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$(LAYOUT_DONT_USE) $$(THREADS))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run_layout,$(1),place,$(BUILD)/$(1)/place.log)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$(1)/place.def PICTURE=$$@ PICTURE_LEFS='$$(filter %.lef,$$($(1)_VIEWS))' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1) equivalence-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
picture-$(1): $(BUILD)/$(1)/place.png

equivalence-$(1): $(BUILD)/$(1)/place.odb
	$$(call run_equivalence,$(1),$(1),$$($(1)_RTL),$$($(1)_BLACKBOXES),$$($(1)_CLOCKS),$$($(1)_RESETS))
endef
$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# BACK END
# Clock trees, routing and the final database of a hardened block. Each
# stage starts from the database of the one before, so a change reruns the
# flow from the stage that it touches. The clock tree stage builds the trees
# and reads the constraints again in one session, then repairs timing in a
# second session with both corners.
BACK_END_BLOCKS := rx_port ananke_pcs
# The final stage of the top starts from its ECO stage.
rx_port_FINAL_SOURCE := route
ananke_pcs_FINAL_SOURCE := eco

define back_end_rules
$(1)_ROUTE_BUDGETS := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/$(1)/route.$(mode).$(corner).sdc))
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$$@,$$< flow/clock_tree.tcl flow/cts.tcl $$(FLOW_SCRIPTS) flow/$(1)/setup.tcl $$(wildcard flow/$(1)/clock.tcl flow/$(1)/balance.tcl) $$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$(LAYOUT_DONT_USE) $$(THREADS))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run_layout,$(1),clock_tree,$(BUILD)/$(1)/clock_tree.log)
	$$(call run_layout,$(1),cts,$(BUILD)/$(1)/cts.log)

$(BUILD)/$(1)/global_route.stamp: $(BUILD)/$(1)/cts.odb FORCE
	$$(call stamp,$$@,$$< flow/global_route.tcl $$(FLOW_SCRIPTS) flow/$(1)/setup.tcl,$$(LAYOUT_DONT_USE) $$(THREADS))

$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.stamp
	$$(call run_layout,$(1),global_route,$(BUILD)/$(1)/global_route.log)

# The routed wires are extracted as the sign-off extracts them, and the port
# budgets are read again on them from each mode's constraints, one mode and
# corner in a session.
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/global_route.odb FORCE
	$$(call stamp,$$@,$$< flow/route.tcl flow/extract.tcl flow/budgets.tcl $$(FLOW_SCRIPTS) flow/$(1)/setup.tcl $$($(1)_CONSTRAINTS),$$(THREADS))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$$(call run_layout,$(1),route,$(BUILD)/$(1)/route.log)
	pids=; $$(foreach mode,func shift,$$(foreach corner,slow fast,\
	  ( BUDGET_STAGE=route BUDGET_MODE=$$(mode) BUDGET_CORNER=$$(corner) BUDGET_BLOCK_LIBS='$$(call $(1)_BLOCK_LIBS,$$(corner))' \
	  $$(call run_layout_command,$(1),budgets,$(BUILD)/$(1)/budgets_$$(mode)_$$(corner).log) ) & pids="$$$$pids $$$$!";)) \
	for pid in $$$$pids; do wait $$$$pid || exit 1; done
	@for log in $(BUILD)/$(1)/budgets_*.log; do \
	  if grep -E '$$(LAYOUT_SDC_FAULTS)' $$$$log; then echo "$$$$log: a constraint names nothing"; exit 1; fi; done

# The ECO stage repairs, on the routed database, what extraction of its
# wires shows, and routes the touched nets again.
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_ROUTE_BUDGETS) flow/eco.tcl flow/extract.tcl $$(FLOW_SCRIPTS) flow/$(1)/setup.tcl $$($(1)_VIEWS),$$(THREADS))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call run_layout,$(1),eco,$(BUILD)/$(1)/eco.log)

# A hardened block's merged layout stands in for its abstract in the GDS.
$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/$$($(1)_FINAL_SOURCE).odb $$($(1)_BLOCK_LAYOUTS) FORCE
	$$(call stamp,$$@,$$< $$($(1)_ROUTE_BUDGETS) flow/final.tcl flow/extract.tcl scripts/gds_merge.py $$(FLOW_SCRIPTS) flow/$(1)/setup.tcl $$($(1)_VIEWS) $$($(1)_BLOCK_LAYOUTS),$$(CELL_GDS) $$(KLAYOUT_TECH) $$(THREADS))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	FINAL_SOURCE=$$($(1)_FINAL_SOURCE) $$(call run_layout,$(1),final,$(BUILD)/$(1)/final.log)
	$(PYTHON) scripts/gds_merge.py $(BUILD)/$(1)/final.def --tech $$(KLAYOUT_TECH) --lef $$(TECH_LEF) $$(CELL_LEFS) $$(SRAM_LEFS) \
	  $$(filter %.lef,$$($(1)_VIEWS)) --gds $$(CELL_GDS) $$(if $$($(1)_BLOCK_LAYOUTS),--blocks $$($(1)_BLOCK_LAYOUTS)) \
	  --allow-empty '$$(EMPTY_LAYOUTS)' --out $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb
	@test -f $$@

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	PICTURE_DEF=$$< PICTURE=$$@ PICTURE_LEFS='$$(filter %.lef,$$($(1)_VIEWS))' PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1

# The table of arrivals and regions comes from the layout tool, the figures
# against the targets from the script, which fails on a missed one.
$(BUILD)/$(1)/clock_arrivals.tsv: $(BUILD)/$(1)/final.odb flow/clock_report.tcl
	CLOCK_ARRIVALS=$$@ $$(call run_layout,$(1),clock_report,$(BUILD)/$(1)/clock_report.log)

$(BUILD)/$(1)/clock_report.txt: $$($(1)_CLOCK_TABLES) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $$($(1)_CLOCK_REPORT_ARGS) > $$@.run || { cat $$@.run; exit 1; }
	mv $$@.run $$@ && cat $$@

.PHONY: cts-$(1) global-route-$(1) route-$(1) eco-$(1) final-$(1) final-picture-$(1) clock-report-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
global-route-$(1): $(BUILD)/$(1)/global_route.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
final-picture-$(1): $(BUILD)/$(1)/final.png
clock-report-$(1): $(BUILD)/$(1)/clock_report.txt
endef
$(foreach block,$(BACK_END_BLOCKS),$(eval $(call back_end_rules,$(block))))

# FINAL TIMING BY MODE
# Each mode at each corner in a session of its own, on the final layout's
# extracted wires, in OpenROAD, so that the figures compare with the
# sign-off's.
TIMING_THREADS := 2
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))

define timing_rules
$(BUILD)/$(1)/timing/%.txt: $(BUILD)/$(1)/final.odb flow/mode_timing.tcl flow/common/views.tcl $$($(1)_CONSTRAINTS)
	@mkdir -p $(BUILD)/$(1)/timing
	BLOCK_DIR=$(BUILD)/$(1) SDC_HELPER_DIR=$(SDC_HELPER_DIR) TIMING_THREADS=$(TIMING_THREADS) \
	  TIMING_MODE=$$(firstword $$(subst _, ,$$*)) TIMING_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  TIMING_SDC=constraints/$(1)/$$(firstword $$(subst _, ,$$*)).sdc \
	  TIMING_BLOCK_LEFS='$$(filter %.lef,$$($(1)_VIEWS))' \
	  TIMING_BLOCK_LIBS='$$(call $(1)_BLOCK_LIBS,$$(lastword $$(subst _, ,$$*)))' \
	  $(OPENROAD) -no_init -no_splash -exit flow/mode_timing.tcl > $(BUILD)/$(1)/timing/$$*.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/timing/$$*.log; exit 1; }

.PHONY: timing-$(1)
timing-$(1): $$(addprefix $(BUILD)/$(1)/timing/,$$(addsuffix .txt,$$(TIMING_RUNS)))
	@cat $$^; ! grep -q misses $$^
endef
$(foreach block,$(BACK_END_BLOCKS),$(eval $(call timing_rules,$(block))))

# PARTITION VIEWS AT THE TOP
# The abstract and one timing model per corner, each corner in a session of
# its own, from the routed partition, with its clock latencies. View
# sessions take VIEW_THREADS, a private setting, because the flow's stamps
# hold THREADS and would rerun the flow under another value.
VIEW_THREADS := 4
VIEW_CORNERS := slow typical fast

$(VIEW_DIR)/rx_port_%.lib: $(BUILD)/rx_port/final.odb flow/abstract.tcl flow/common/views.tcl $(rx_port_CONSTRAINTS)
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_BLOCK_LEFS= VIEW_BLOCK_LIBS= VIEW_LATENCIES=1 \
	  $(call run_layout,rx_port,abstract,$(VIEW_DIR)/$*.log)
$(VIEW_DIR)/%: private override THREADS = $(VIEW_THREADS)

$(VIEW_DIR)/rx_port.lef $(VIEW_DIR)/rx_port_slow.arrival.tcl: $(VIEW_DIR)/rx_port_slow.lib
	@test -f $@

$(VIEW_DIR)/rx_port_%.latency.tsv: $(VIEW_DIR)/rx_port_%.lib
	@test -f $@

.PHONY: views-ananke_pcs views-rx_port
views-ananke_pcs: $(ananke_pcs_VIEWS)
views-rx_port: $(ananke_pcs_VIEWS)

# FLAT TIMING
# The top with each partition's netlist and extracted wires, every mode at
# both corners, one session each, in OpenROAD, whose timer the sign-off
# uses: the layout tool's timer takes another arrival of a port delay's
# reference pin. A session's log is kept whatever it finds, and the target
# fails when any session missed timing. FLAT_SDC_DIR names another folder of
# constraints with the same files.
FLAT_SDC_DIR ?= constraints/ananke_pcs
FLAT_THREADS := 4
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(BUILD)/rx_port/final.v $(BUILD)/rx_port/final.spef $(BUILD)/ananke_pcs/final.v $(BUILD)/ananke_pcs/final.spef
FLAT_ENV := FLAT_NETLISTS='$(BUILD)/rx_port/final.v $(BUILD)/ananke_pcs/final.v' FLAT_TOP=ananke_pcs \
  FLAT_SPEF=$(BUILD)/ananke_pcs/final.spef FLAT_BLOCK=rx_port FLAT_BLOCK_SPEF=$(BUILD)/rx_port/final.spef

$(FLAT_DIR)/%.log: $(FLAT_INPUTS) flow/flat_timing.tcl flow/flat_netlists.tcl flow/common/views.tcl $(wildcard $(FLAT_SDC_DIR)/*.sdc)
	@mkdir -p $(FLAT_DIR)
	$(FLAT_ENV) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/$(firstword $(subst _, ,$*)).sdc FLAT_REPORT=$(FLAT_DIR)/$* \
	  $(TOOL_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $@.run 2>&1; \
	  echo "Exit: $$?" >> $@.run
	mv $@.run $@

.PHONY: flat-timing
flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_RUNS)))
	@status=0; for log in $^; do grep -h '^Flat: .* WNS' $$log || { echo "$$log: no result"; status=1; }; \
	  grep -q '^Exit: 0$$' $$log || status=1; done; exit $$status

# SHIFT CAPTURE
# Every end that the crossbar and TX PCS inputs reach through both levels is
# the D pin of a scan flop whose scan enable comes from scan_en, so no
# register captures them in shift. The sign-off keeps a clocked port's hold
# check all the same, so this stands as a fact about the design and waives
# nothing.
.PHONY: shift-capture-check
shift-capture-check: $(FLAT_INPUTS) flow/shift_capture_check.tcl flow/flat_netlists.tcl flow/common/views.tcl
	$(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=slow $(TOOL_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) \
	  -exit flow/shift_capture_check.tcl > $(FLAT_DIR)/shift_capture.log 2>&1 || { tail -20 $(FLAT_DIR)/shift_capture.log; exit 1; }
	grep '^Shift capture' $(FLAT_DIR)/shift_capture.log

# FLAT CLOCK ARRIVALS
$(FLAT_DIR)/clock_%.tsv: $(FLAT_INPUTS) flow/clock_arrivals_flat.tcl flow/flat_netlists.tcl flow/common/views.tcl $(ananke_pcs_CONSTRAINTS)
	@mkdir -p $(FLAT_DIR)
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=$* FLAT_SDC=constraints/ananke_pcs/func.sdc CLOCK_ARRIVALS=$@.run \
	  $(call run_timing,flow/clock_arrivals_flat.tcl) > $(FLAT_DIR)/clock_$*.log 2>&1 || { tail -20 $(FLAT_DIR)/clock_$*.log; exit 1; }
	mv $@.run $@

# CLOCK TRUNK AT PLACEMENT
$(BUILD)/ananke_pcs/trunk.txt: $(BUILD)/ananke_pcs/place.odb flow/ananke_pcs/trunk_report.tcl
	TRUNK_STAGE=place TRUNK_SDC=constraints/ananke_pcs/func.sdc TRUNK_REPORT=$@ \
	  $(call run_layout,ananke_pcs,ananke_pcs/trunk_report,$(BUILD)/ananke_pcs/trunk.log)

.PHONY: trunk-ananke_pcs
trunk-ananke_pcs: $(BUILD)/ananke_pcs/trunk.txt

# POWER FEED POINTS
# The sign-off configurations take the feed points that the floorplan stage
# writes (flow/common/power.tcl) from a committed copy, so that they read
# without a build. make power-sources renews the copies.
signoff/%.sources.toml: $(BUILD)/%/floorplan.odb
	{ echo '# Generated by make power-sources from the floorplan (flow/common/power.tcl); do not edit.'; \
	  echo '[power]'; cat $(BUILD)/$*/power_sources.toml; } > $@

.PHONY: power-sources
power-sources: $(foreach block,$(BLOCKS),signoff/$(block).sources.toml)

# HAND-OFF
# What chip integration takes of each level, in build/handoff/LEVEL: the
# GDS with its dates cleared, the abstract, a timing model and the SPEF at
# each corner, the final netlist, and each mode's constraints at each corner
# as read on the final layout. The platform has one set of extraction rules,
# so a level's three SPEF files are copies of one extraction. The partition
# hands over the abstract and models that the top was built on, and its
# latency tables. SHA256SUMS lists every file, to compare two builds.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOG := $(HANDOFF_DIR)/log
HANDOFF_MODES := func shift
HANDOFF_LEVELS := rx_port ananke_pcs

handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc))
rx_port_HANDOFF := $(call handoff_files,rx_port) $(foreach corner,$(VIEW_CORNERS),rx_port_$(corner).latency.tsv)
ananke_pcs_HANDOFF := $(call handoff_files,ananke_pcs)

$(HANDOFF_DIR)/%: private override THREADS = $(VIEW_THREADS)

$(addprefix $(HANDOFF_DIR)/rx_port/,rx_port.lef $(foreach corner,$(VIEW_CORNERS),rx_port_$(corner).lib rx_port_$(corner).latency.tsv)): \
  $(HANDOFF_DIR)/rx_port/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ananke_pcs/ananke_pcs_%.lib: $(BUILD)/ananke_pcs/final.odb flow/abstract.tcl flow/common/views.tcl $(ananke_pcs_CONSTRAINTS) $(ananke_pcs_VIEWS)
	@mkdir -p $(@D) $(HANDOFF_LOG)
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_BLOCK_LEFS=$(VIEW_DIR)/rx_port.lef VIEW_BLOCK_LIBS=$(VIEW_DIR)/rx_port_$*.lib VIEW_LATENCIES=0 \
	  $(call run_layout,ananke_pcs,abstract,$(HANDOFF_LOG)/ananke_pcs_$*.log)

$(HANDOFF_DIR)/ananke_pcs/ananke_pcs.lef: $(HANDOFF_DIR)/ananke_pcs/ananke_pcs_slow.lib
	@test -f $@

# $(call handoff_sdc_rules,LEVEL,MODE)
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_%.sdc: $(BUILD)/$(1)/final.odb flow/handoff_sdc.tcl flow/common/views.tcl $$($(1)_CONSTRAINTS) $$($(1)_VIEWS)
	@mkdir -p $$(@D) $(HANDOFF_LOG)
	VIEW_CORNER=$$* HANDOFF_MODE=$(2) VIEW_DIR=$$(@D) VIEW_BLOCK_LEFS='$$(filter %.lef,$$($(1)_VIEWS))' \
	  VIEW_BLOCK_LIBS='$$(filter %_$$*.lib,$$($(1)_VIEWS))' \
	  $$(call run_layout,$(1),handoff_sdc,$(HANDOFF_LOG)/$(1)_$(2)_$$*.log)
endef

define handoff_rules
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(1),$(mode))))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds scripts/gds_clear_dates.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/gds_clear_dates.py $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/SHA256SUMS: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$($(1)_HANDOFF))
	cd $$(@D) && sha256sum $$(notdir $$^) > SHA256SUMS.run && mv SHA256SUMS.run SHA256SUMS

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/SHA256SUMS
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# The views read back as the chip would read them, in the open OpenROAD:
# both levels' LEF and Liberty at each corner against the netlists, the GDS
# against the LEF outline, and each mode's constraints on the netlist with
# its SPEF at each corner. Any error, any warning but the kit's own, a
# constraint that names nothing or a loaded net without parasitics fails.
.PHONY: handoff handoff-check
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# HANDOFF_CHECK_ARGS may add, for example, --sdc LEVEL:MODE:CORNER=FILE to
# read another SDC in one session.
HANDOFF_CHECK_ARGS ?=

handoff-check: handoff
	$(PYTHON) scripts/handoff_check.py --views $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check --levels $(HANDOFF_LEVELS) \
	  --holds ananke_pcs=rx_port --corners $(VIEW_CORNERS) --modes $(HANDOFF_MODES) --openroad $(OPENROAD) \
	  --jobs 2 --threads 2 $(HANDOFF_CHECK_ARGS) > $(HANDOFF_DIR)/check.txt; status=$$?; cat $(HANDOFF_DIR)/check.txt; exit $$status

# CHECKS
# The partition's placed layout (utilization projected to the final layout by
# the measured growth) with the top's floorplan, and the partition's final
# layout on its own.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/common/outline.tcl flow/rx_port/setup.tcl \
  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(VIEW_DIR)/rx_port.lef

floorplan-check: $(BUILD)/rx_port/place.odb $(BUILD)/ananke_pcs/floorplan.odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/rx_port/place.def --top-def $(BUILD)/ananke_pcs/floorplan.def \
	  --top-settings flow/common/outline.tcl flow/ananke_pcs/setup.tcl

final-floorplan-check: $(BUILD)/rx_port/final.odb
	$(FLOORPLAN_CHECK) --stage final --def $(BUILD)/rx_port/final.def

ci-flow: place-rx_port floorplan-check

# SCAN SHIFT AND RESET SIMULATIONS
# Netlists run on copies of the kit's cell models made at run time. The scan
# shift run takes SCAN_STAGE's netlist of each level (place or final) and
# fails unless every chain matches the chain list that the flow wrote. The
# reset run takes the RTL from RESET_RTL_DIR (the top and the partition) and
# the partition's netlist, and fails if any control output is unknown after
# the release. Each run's log stays in $(SIM_DIR).
SIM_DIR := $(BUILD)/sim
CELL_MODEL_DIR := $(SIM_DIR)/cells
CELL_MODELS := $(foreach vt,$(VT_FLAVOURS),$(CELL_MODEL_DIR)/asap7_$(call vt_tag,$(vt)).v)
SIM_MACROS := $(foreach m,$(SRAM_MASTERS),sim/macros/$(m).sv)
SCAN_STAGE ?= place
RESET_STAGE ?= place
RESET_RTL_DIR ?= rtl

$(CELL_MODELS) &: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(CELL_MODEL_DIR) \
	  --flavors $(foreach vt,$(VT_FLAVOURS),$(call vt_tag,$(vt)))

rx_port_SCAN_NETLISTS = $(BUILD)/rx_port/$(SCAN_STAGE).v
rx_port_SCAN_CHAINS = rx_port=$(BUILD)/rx_port/scan_chains.txt
rx_port_SCAN_DEFINES :=
ananke_pcs_SCAN_NETLISTS = $(BUILD)/rx_port/$(SCAN_STAGE).v $(BUILD)/ananke_pcs/$(SCAN_STAGE).v
ananke_pcs_SCAN_CHAINS = rx_port=$(BUILD)/rx_port/scan_chains.txt ananke_pcs=$(BUILD)/ananke_pcs/scan_chains.txt
ananke_pcs_SCAN_DEFINES := SCAN_TOP

define scan_shift_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$(patsubst %.v,%.odb,$$($(1)_SCAN_NETLISTS)) $$(CELL_MODELS)
	@mkdir -p $(SIM_DIR)/scan_$(1)
	printf '%s\n' $$(abspath $$(CELL_MODELS) $$(SIM_MACROS) $$($(1)_SCAN_NETLISTS) tests/scan/scan_shift_tb.sv) \
	  > $(SIM_DIR)/scan_$(1)/files.f
	$(PYTHON) scripts/scan_shift_check.py --cycles --chains $$($(1)_SCAN_CHAINS) > $(SIM_DIR)/scan_$(1)/cycles.txt
	$$(call netlist_simulation,$(SIM_DIR)/scan_$(1)/files.f,scan_shift_tb,$$($(1)_SCAN_DEFINES),+cycles=$$$$(cat $(SIM_DIR)/scan_$(1)/cycles.txt) +trace=$(SIM_DIR)/scan_$(1)/trace.txt,$(SIM_DIR)/scan_$(1)/simulation.log) \
	  || { tail -20 $(SIM_DIR)/scan_$(1)/simulation.log; exit 1; }
	$(PYTHON) scripts/scan_shift_check.py --netlist $$($(1)_SCAN_NETLISTS) --top $(1) --chains $$($(1)_SCAN_CHAINS) \
	  --trace $(SIM_DIR)/scan_$(1)/trace.txt > $(SIM_DIR)/scan_$(1)/report.txt; \
	  status=$$$$?; cat $(SIM_DIR)/scan_$(1)/report.txt; exit $$$$status
endef
$(foreach block,$(BLOCKS),$(eval $(call scan_shift_rules,$(block))))

# Three runs: the top's RTL and the partition's RTL with unknown lane data,
# and the partition's RESET_STAGE netlist (place or final) with the lanes at
# zero (see the harness). All three run before the target passes or fails.
RESET_DIR := $(SIM_DIR)/reset
RESET_RUNS := ananke_pcs_rtl rx_port_rtl rx_port_netlist
RESET_BENCH := tests/reset/control_watch.sv tests/reset/reset_run.sv

.PHONY: reset-four-state
reset-four-state: $(CELL_MODELS) $(BUILD)/rx_port/$(RESET_STAGE).odb
	@mkdir -p $(RESET_DIR)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json \
	  | sed 's#^rtl/#$(RESET_RTL_DIR)/#' > $(RESET_DIR)/rtl.f
	for level in ananke_pcs rx_port; do \
	  { cat $(RESET_DIR)/rtl.f; printf '%s\n' $(SIM_MACROS) $(CELL_MODELS) $(RESET_BENCH) tests/reset/$${level}_reset_tb.sv; } \
	    > $(RESET_DIR)/$${level}_rtl.f; \
	done
	printf '%s\n' $(CELL_MODELS) $(SIM_MACROS) $(BUILD)/rx_port/$(RESET_STAGE).v $(RESET_BENCH) \
	  tests/reset/rx_port_reset_tb.sv > $(RESET_DIR)/rx_port_netlist.f
	status=0; \
	$(call four_state_simulation,$(RESET_DIR)/ananke_pcs_rtl.f,ananke_pcs_reset_tb,,$(RESET_DIR)/ananke_pcs_rtl.log); \
	$(call four_state_simulation,$(RESET_DIR)/rx_port_rtl.f,rx_port_reset_tb,+unknown_lanes,$(RESET_DIR)/rx_port_rtl.log); \
	$(call netlist_simulation,$(RESET_DIR)/rx_port_netlist.f,rx_port_reset_tb,,,$(RESET_DIR)/rx_port_netlist.log); \
	for run in $(RESET_RUNS); do \
	  echo "$$run:"; grep -E '^  [^ ]|^Reset four-state' $(RESET_DIR)/$$run.log | grep -v ': known'; \
	  grep -q '^Reset four-state: pass' $(RESET_DIR)/$$run.log || { echo "$$run: FAIL (log $(RESET_DIR)/$$run.log)"; status=1; }; \
	done; exit $$status

# LANE FIFO WRITE CLOCK
# The lane FIFO bench drives the memory's pins as timing lets them move and
# runs on the RTL and on a copy with the write clock inverted, the top's
# surviving mutant at sram_32x46_2clk.sv:13. It must pass on the first and
# fail with read mismatches on the second, at three write clock phases.
LANE_FIFO_DIR := $(SIM_DIR)/lane_fifo
LANE_FIFO_PHASES := 13 37 77

.PHONY: lane-fifo-mutant
lane-fifo-mutant:
	@mkdir -p $(LANE_FIFO_DIR)/mutant
	sed 's/(write_clk)/(~write_clk)/' rtl/sram_32x46_2clk.sv > $(LANE_FIFO_DIR)/mutant/sram_32x46_2clk.sv
	test "$$(diff rtl/sram_32x46_2clk.sv $(LANE_FIFO_DIR)/mutant/sram_32x46_2clk.sv | grep -c '^>')" = 1
	grep -q '^ *\.wclk *(~write_clk)' $(LANE_FIFO_DIR)/mutant/sram_32x46_2clk.sv
	printf '%s\n' sim/macros/fakeregfile_32x46.sv rtl/sram_32x46_2clk.sv tests/unit/lane_fifo_tb.sv > $(LANE_FIFO_DIR)/rtl.f
	printf '%s\n' sim/macros/fakeregfile_32x46.sv $(LANE_FIFO_DIR)/mutant/sram_32x46_2clk.sv tests/unit/lane_fifo_tb.sv \
	  > $(LANE_FIFO_DIR)/mutant.f
	@status=0; for phase in $(LANE_FIFO_PHASES); do \
	  $(call run_simulation,$(LANE_FIFO_DIR)/rtl.f,lane_fifo_tb,1) +phase=$$phase > $(LANE_FIFO_DIR)/rtl_$$phase.log 2>&1; \
	  if tail -1 $(LANE_FIFO_DIR)/rtl_$$phase.log | grep -q '^BENCH PASS'; then echo "RTL, phase $$phase%: pass"; \
	  else echo "RTL, phase $$phase%: FAIL (log $(LANE_FIFO_DIR)/rtl_$$phase.log)"; status=1; fi; \
	  $(call run_simulation,$(LANE_FIFO_DIR)/mutant.f,lane_fifo_tb,1) +phase=$$phase > $(LANE_FIFO_DIR)/mutant_$$phase.log 2>&1; \
	  if tail -1 $(LANE_FIFO_DIR)/mutant_$$phase.log | grep -q '^BENCH FAIL' && grep -q '^ERROR at .* read ' $(LANE_FIFO_DIR)/mutant_$$phase.log; \
	  then echo "mutant, phase $$phase%: caught, $$(grep -o '[0-9]* errors' $(LANE_FIFO_DIR)/mutant_$$phase.log)"; \
	  else echo "mutant, phase $$phase%: NOT CAUGHT (log $(LANE_FIFO_DIR)/mutant_$$phase.log)"; status=1; fi; \
	done; exit $$status

# PARTIAL LANE RESET RUN
# The top bench's partial run on the RTL, in four states: lanes of each port
# reset just before a periodic marker while the peer goes on sending. It
# spans three marker periods (about 0.7 million cycles), and the bench's list
# of runs in design.json is full, so it runs here and not in the sign-off's
# bench check. PARTIAL_RTL_DIR names another folder of RTL with the same
# files.
PARTIAL_DIR := $(SIM_DIR)/partial
PARTIAL_RTL_DIR ?= rtl

.PHONY: bench-partial
bench-partial: $(CELL_MODELS)
	@mkdir -p $(PARTIAL_DIR)
	{ printf '%s\n' $(SIM_MACROS) $(CELL_MODELS); \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' design.json \
	    | sed 's#^rtl/#$(PARTIAL_RTL_DIR)/#'; } > $(PARTIAL_DIR)/files.f
	$(call four_state_simulation,$(PARTIAL_DIR)/files.f,tb,+test=partial,$(PARTIAL_DIR)/partial.log); \
	  grep -E '^@[0-9]+: port .* reset for|^ERROR|^BENCH' $(PARTIAL_DIR)/partial.log; \
	  tail -1 $(PARTIAL_DIR)/partial.log | grep -q '^BENCH PASS'

# FAULT TESTS
# Top bench runs outside the sign-off's list for three faults. grant_N: the
# crossbar grants N credits (16 to 255) and the peer sends 20 packets, then
# the crossbar returns none while the grant must carry 15-flit packets.
# reenable and reenable_hold: a running port disabled and enabled again
# within the disable's 128-cycle hold (and, in reenable, around its end and
# after it), with grants from the cycle after the enabling write or 150
# cycles later. restart_enable and restart_reset: a port
# disabled at several distances after an enable or a core reset, within its
# start reset and after it, and enabled at several distances after that.
# backpressure_KIND_SEED: the peer sends 300 packets back to back on every
# port while the crossbar holds back its credit returns (KIND, described in
# the testbench, with grants and packet lengths drawn from SEED). No port may
# drop a codeword, count a CRC-H error on path A of a clean line or miss a
# corrected codeword, and a probe bound into the decoder prints the largest
# codeword buffer fill of each port.
# The crossbar model checks that every head leaves with 16 credits granted
# since the last enable, and every packet must be forwarded. A run passes
# when the simulator exits with 0 and the log's last line is BENCH PASS, and
# fault-tests runs them all before it passes or fails (fault-test-RUN runs
# one). FAULT_RTL_DIR names another folder of RTL with the same files; each
# folder's logs go to a folder of their own.
FAULT_RTL_DIR ?= rtl
FAULT_DIR ?= $(SIM_DIR)/faults/$(notdir $(abspath $(FAULT_RTL_DIR)))
FAULT_GRANTS := 16 64 100 128 255
FAULT_RUNS := $(addprefix grant_,$(FAULT_GRANTS)) reenable reenable_hold restart_enable restart_reset
$(foreach grant,$(FAULT_GRANTS),$(eval FAULT_ARGS_grant_$(grant) := +test=grant +grant=$(grant)))
FAULT_ARGS_reenable := +test=reenable
FAULT_ARGS_reenable_hold := +test=reenable_hold
FAULT_ARGS_restart_enable := +test=restart_enable
FAULT_ARGS_restart_reset := +test=restart_reset
BACKPRESSURE_RUNS := stall_1 stall_3 tail_3 clear_3 errors_2 errors_3 steady_2 steady_3
FAULT_RUNS += $(addprefix backpressure_,$(BACKPRESSURE_RUNS))
backpressure_args = +test=backpressure +seed=$(word 2,$(subst _, ,$(1))) \
  $(foreach port,0 1 2 3,+trial$(port)=$(word 1,$(subst _, ,$(1))))
$(foreach run,$(BACKPRESSURE_RUNS),$(eval FAULT_ARGS_backpressure_$(run) := $(call backpressure_args,$(run))))

# $(call fault_passed,RUN)
fault_passed = [ "$$(cat $(FAULT_DIR)/$(1).exit)" = 0 ] && [ "$$(tail -n 1 $(FAULT_DIR)/$(1).log)" = "BENCH PASS" ]

$(FAULT_DIR)/files.f: $(CELL_MODELS) FORCE
	@mkdir -p $(FAULT_DIR)
	@{ printf '%s\n' $(SIM_MACROS) $(CELL_MODELS); \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' design.json \
	    | sed 's#^rtl/#$(FAULT_RTL_DIR)/#'; echo tb/buffer_probe.sv; } > $@.new
	@for file in $$(grep '^$(FAULT_RTL_DIR)/' $@.new); do test -f $$file || { echo "$$file: missing"; exit 1; }; done
	@mv $@.new $@

$(FAULT_DIR)/%.log: $(FAULT_DIR)/files.f FORCE
	@$(call four_state_simulation,$<,tb,$(FAULT_ARGS_$*),$@.run); echo $$? > $(FAULT_DIR)/$*.exit
	@mv $@.run $@

.PHONY: fault-tests $(addprefix fault-test-,$(FAULT_RUNS))
$(addprefix fault-test-,$(FAULT_RUNS)): fault-test-%: $(FAULT_DIR)/%.log
	@grep -E '^ERROR' $< | head -10; grep -E '^TRIAL|^BENCH' $<
	@$(call fault_passed,$*) && echo "PASS $* ($(FAULT_RTL_DIR))" || { echo "FAIL $* ($(FAULT_RTL_DIR), log $<)"; exit 1; }

fault-tests: $(addprefix $(FAULT_DIR)/,$(addsuffix .log,$(FAULT_RUNS)))
	@passed=0; failed=0; \
	for run in $(FAULT_RUNS); do \
	  if $(call fault_passed,$$run); then passed=$$((passed + 1)); echo "PASS $$run"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run (exit $$(cat $(FAULT_DIR)/$$run.exit), log $(FAULT_DIR)/$$run.log)"; \
	    grep -E '^ERROR|^TRIAL FAIL' $(FAULT_DIR)/$$run.log | head -4 | sed 's/^/    /'; fi; \
	done; \
	echo "fault tests on $(FAULT_RTL_DIR): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# UNIT BENCHES
# A run is BENCH/NAME, with its plusargs in UNIT_ARGS_BENCH/NAME. Every bench
# reads the whole RTL with the SRAM models and the kit's RVT cell models. A run
# passes when the simulator exits with 0 and the bench's last line is BENCH
# PASS. unit-tests runs them all before it passes or fails.
UNIT_DIR := $(BUILD)/unit
UNIT_VECTORS := $(UNIT_DIR)/rs_vectors
UNIT_RUNS := axi_slave/all port_regs/all port_reset/all gbn_tx/all link/all \
  front_end/main front_end/overflow front_end/lockloss front_end/duplicate \
  rs_decoder/random rs_decoder/burst rs_decoder/back_to_back rs_decoder/full_rate rs_decoder/failures \
  rs_decoder/abort rs_decoder/overflow rs_decoder/clean rs_decoder/reference

UNIT_ARGS_front_end/main := +test=main
UNIT_ARGS_front_end/overflow := +test=overflow
UNIT_ARGS_front_end/lockloss := +test=lockloss
UNIT_ARGS_front_end/duplicate := +test=duplicate
rs_vectors = +vectors=$(UNIT_VECTORS)/$(1).hex
UNIT_ARGS_rs_decoder/random = $(call rs_vectors,random) +gap=24 +stall=8 +stall_run=6 +seed=1
UNIT_ARGS_rs_decoder/burst = $(call rs_vectors,burst) +idle=150
UNIT_ARGS_rs_decoder/back_to_back = $(call rs_vectors,b2b) +gap=24
UNIT_ARGS_rs_decoder/full_rate = $(call rs_vectors,b2b)
UNIT_ARGS_rs_decoder/failures = $(call rs_vectors,failures) +gap=24 +stall=5 +seed=2 +expect_root_flags=1
UNIT_ARGS_rs_decoder/abort = $(call rs_vectors,abort) +gap=20 +stall=5 +seed=3
UNIT_ARGS_rs_decoder/overflow = $(call rs_vectors,random) +gap=24 +stall=15 +stall_run=120 +expect_drops=1 +seed=4
UNIT_ARGS_rs_decoder/clean = $(call rs_vectors,clean) +gap=24 +expect_closed=1
UNIT_ARGS_rs_decoder/reference = +cases=tests/cases/decoder +gap=24 +stall=5 +seed=5 +expect_root_flags=1

UNIT_LOGS := $(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_RUNS)))
unit_bench = $(firstword $(subst /, ,$(1)))

# $(call unit_passed,LOG)
unit_passed = grep -q '^Exit: 0$$' $(1) && [ "$$(tail -n 2 $(1) | head -n 1)" = "BENCH PASS" ]

$(UNIT_DIR)/rtl.f: $(RTL) $(SIM_MACROS) $(CELL_MODELS)
	@mkdir -p $(UNIT_DIR)
	printf '%s\n' $(RTL) $(SIM_MACROS) $(CELL_MODEL_DIR)/asap7_R.v > $@

$(UNIT_VECTORS)/random.hex: tests/unit/rs_vectors.py
	@mkdir -p $(UNIT_VECTORS)
	$(PYTHON) tests/unit/rs_vectors.py --out $(UNIT_VECTORS) --seed 1 > $(UNIT_DIR)/rs_vectors.log

$(filter $(UNIT_DIR)/rs_decoder/%,$(UNIT_LOGS)): $(UNIT_VECTORS)/random.hex

$(UNIT_DIR)/%.log: $(UNIT_DIR)/rtl.f FORCE
	@mkdir -p $(dir $@)
	@$(call unit_simulation,$<,tests/unit/$(call unit_bench,$*)_tb.sv,$(call unit_bench,$*)_tb,$(UNIT_ARGS_$*),$@.run)
	@mv $@.run $@

.PHONY: unit-tests
unit-tests: $(UNIT_LOGS)
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	  if $(call unit_passed,$(UNIT_DIR)/$$run.log); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$run (log $(UNIT_DIR)/$$run.log)"; fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# MUTANT CHECKS
# A survivor of the sign-off's mutant check is answered by a unit bench run
# that fails on a copy of the RTL with the mutant applied, or by a proof that
# it changes no output. Each kill has its patch in tests/cases/mutants/ and the
# run that must pass on the RTL and end in BENCH FAIL on the copy.
MUTANT_DIR := $(BUILD)/mutants
MUTANT_KILLS := link_merge_435 port_reset_70 link_merge_360 link_merge_754
MUTANT_RUN_link_merge_435 := link/all
MUTANT_RUN_link_merge_360 := link/all
MUTANT_RUN_link_merge_754 := link/all
MUTANT_RUN_port_reset_70 := port_reset/all

$(MUTANT_DIR)/%/rtl.f: tests/cases/mutants/%.patch $(UNIT_DIR)/rtl.f
	rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*/rtl
	cp $(RTL) $(MUTANT_DIR)/$*/rtl/
	patch -s -d $(MUTANT_DIR)/$* -p1 < $<
	sed 's#^rtl/#$(MUTANT_DIR)/$*/rtl/#' $(UNIT_DIR)/rtl.f > $@

define mutant_kill_rules
$(MUTANT_DIR)/$(1)/bench.log: $(MUTANT_DIR)/$(1)/rtl.f FORCE
	@$$(call unit_simulation,$$<,tests/unit/$$(call unit_bench,$(2))_tb.sv,$$(call unit_bench,$(2))_tb,$$(UNIT_ARGS_$(2)),$$@.run)
	@mv $$@.run $$@

.PHONY: mutant-kill-$(1)
mutant-kill-$(1): $(MUTANT_DIR)/$(1)/bench.log $(UNIT_DIR)/$(2).log
	@$$(call unit_passed,$(UNIT_DIR)/$(2).log) || { echo "$(1): $(2) fails on the RTL (log $(UNIT_DIR)/$(2).log)"; exit 1; }
	@if grep -q '^BENCH PASS' $(MUTANT_DIR)/$(1)/bench.log; then echo "$(1): survives $(2) (log $(MUTANT_DIR)/$(1)/bench.log)"; exit 1; fi
	@grep -q '^BENCH FAIL' $(MUTANT_DIR)/$(1)/bench.log || { echo "$(1): $(2) did not run to its end (log $(MUTANT_DIR)/$(1)/bench.log)"; exit 1; }
	@grep -E '^TEST .* FAIL|^BENCH FAIL' $(MUTANT_DIR)/$(1)/bench.log; echo "$(1): killed by $(2)"
endef
$(foreach mutant,$(MUTANT_KILLS),$(eval $(call mutant_kill_rules,$(mutant),$(MUTANT_RUN_$(mutant)))))

.PHONY: mutant-kills
mutant-kills: $(addprefix mutant-kill-,$(MUTANT_KILLS))

# The read enable of the decoder's low codeword buffer macro held at 1 must
# change no output of rs_correct. The same miter with the pin held at 0 must
# differ, so that a miter that can no longer fail is seen. Only the prover's
# own verdict passes or fails, and a time-out or an undecided proof fails.
FORMAL_DIR := $(BUILD)/formal
YOSYS ?= yosys
ABC ?= yosys-abc
READ_ENABLE_SOURCES := tests/formal/rs_correct_read_enable.tcl tests/formal/rs_correct_read_miter.sv rtl/ananke_pkg.sv \
  rtl/rs_gf_pkg.sv rtl/reset_seen.sv rtl/sram_128x64_1r1w.sv rtl/rs_correct.sv sim/macros/fakeregfile_128x64.sv

.SECONDARY: $(FORMAL_DIR)/read_enable_held_0.aig $(FORMAL_DIR)/read_enable_held_1.aig

$(FORMAL_DIR)/read_enable_held_%.aig: $(READ_ENABLE_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	HELD_READ_ENABLE=$* MITER_AIGER=$@ $(YOSYS) -c tests/formal/rs_correct_read_enable.tcl > $(FORMAL_DIR)/read_enable_held_$*.yosys.log 2>&1 \
	  || { tail -20 $(FORMAL_DIR)/read_enable_held_$*.yosys.log; exit 1; }

$(FORMAL_DIR)/read_enable_held_%.log: $(FORMAL_DIR)/read_enable_held_%.aig
	timeout 900 $(ABC) -c "read_aiger $<; print_stats; dprove -A 60" > $@.run 2>&1; echo "Exit: $$?" >> $@.run
	mv $@.run $@

.PHONY: mutant-proofs
mutant-proofs: $(FORMAL_DIR)/read_enable_held_1.log $(FORMAL_DIR)/read_enable_held_0.log
	@grep -q '^Networks are equivalent\.' $(FORMAL_DIR)/read_enable_held_1.log \
	  || { tail -5 $(FORMAL_DIR)/read_enable_held_1.log; echo "read enable held at 1: not proved"; exit 1; }
	@grep -qi '^Networks are not equivalent\.' $(FORMAL_DIR)/read_enable_held_0.log \
	  || { tail -5 $(FORMAL_DIR)/read_enable_held_0.log; echo "read enable held at 0: no difference found, the miter is broken"; exit 1; }
	@echo "read enable held at 1: $$(grep '^Networks are' $(FORMAL_DIR)/read_enable_held_1.log)"
	@echo "read enable held at 0: $$(grep '^Networks are' $(FORMAL_DIR)/read_enable_held_0.log) $$(grep '^Output 0' $(FORMAL_DIR)/read_enable_held_0.log)"

.PHONY: mutant-checks
mutant-checks: mutant-kills mutant-proofs

# CONTINUOUS INTEGRATION
# The README's test command. Function checks of both levels, the unit
# benches and mutant checks, the partition's flow through placement with its
# equivalence proof and floorplan check, and the early sign-off of each level
# on what the flow placed or synthesized.
SIGNOFF ?= signoff
CI_LEVELS := ananke_pcs rx_port

.PHONY: ci ci-model ci-function ci-early $(addprefix ci-function-,$(CI_LEVELS))
ci: ci-model unit-tests fault-tests fault-tests-link mutant-checks ci-function ci-flow equivalence-rx_port ci-early

ci-model:
	$(PYTHON) -m pytest -q tests/model

# The bench passes and the RTL is frozen, so the function checks include
# the mutants and coverage. Each level runs in a make job of its own.
ci-function: $(addprefix ci-function-,$(CI_LEVELS))

$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_$*

ci-early: place-rx_port synth-ananke_pcs views-ananke_pcs
	$(SIGNOFF) run signoff/rx_port.toml --early $(BUILD)/rx_port/place.def --out $(BUILD)/signoff/early_rx_port
	$(SIGNOFF) run signoff/ananke_pcs.toml --early $(BUILD)/ananke_pcs/synth.v --out $(BUILD)/signoff/early_ananke_pcs

# SIGN-OFF
# Every level to GDS, the project's own checks on the routed layouts, then
# the sign-off command on the partition and on the top, whose levels check
# reads the partition's run. make -k goes on past a failed check, so that
# every result is seen in one run.
OWN_CHECKS := clock-report-rx_port clock-report-ananke_pcs flat-timing floorplan-check final-floorplan-check \
  timing-rx_port timing-ananke_pcs \
  scan-shift-rx_port scan-shift-ananke_pcs reset-four-state

.PHONY: signoff own-checks signoff-rx_port signoff-ananke_pcs
signoff: own-checks signoff-rx_port signoff-ananke_pcs

own-checks: SCAN_STAGE = final
own-checks: RESET_STAGE = final
own-checks: $(OWN_CHECKS)

signoff-rx_port: final-rx_port
	$(SIGNOFF) run signoff/rx_port.toml

signoff-ananke_pcs: final-ananke_pcs signoff-rx_port
	$(SIGNOFF) run signoff/ananke_pcs.toml

# RUNS OF THE LINK PAIR AND AXI RESET BENCHES
include tb/fault_runs.mk
