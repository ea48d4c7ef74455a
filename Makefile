# Singaraja-ZFE build: synthesis with ORFS, then the project's own openroad stages per level

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

PROJECT_ROOT := $(CURDIR)
BUILD := build
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/setup.tcl

.DELETE_ON_ERROR:
.PHONY: all ci slice-ci bench early check check-ci pictures slice slice-place top top-place clean FORCE

all: slice-place top-place

# Content stamps
# A stamp holds a hash of its prerequisites' content and of the given text, and is rewritten only
# when that hash changes, so a stage reruns on changed content and never on a touched date. Each
# stage's stamp takes the previous stamp, or the netlist and views that it reads.
define content_stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo '$(1)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# One openroad stage: level, script, log name, environment
define run_stage
	@echo "$(1): $(2) $(4)"
	@LEVEL=$(1) $(4) /usr/bin/time -f "$(1) $(2) $(4): %e s, %M KB" -a -o $(BUILD)/$(1)/times.log \
	  $(OPENROAD) flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# Synthesis
# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin,
# which leaves DFFHQNx* as the only flops; the top keeps DFFASRHQNx1 for the phase counter.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SLICE_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
TOP_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4* DFFLQ* DHLx* DLLx*

# $(call synthesize,level,dont_use,sdc)
define synthesize
	@echo "$(1): synthesis"
	@rm -rf $(BUILD)/$(1)/orfs
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1).mk PROJECT_ROOT=$(PROJECT_ROOT) \
	  WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/$(1)/orfs SYNTH_SDC=$(PROJECT_ROOT)/$(3) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(2)" do-yosys-canonicalize do-yosys \
	  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -40 $(BUILD)/$(1)/synth.log; exit 1; }
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef

# Slice
S := $(BUILD)/zfe_slice
SLICE_SDC := constraints/zfe_slice.sdc
SLICE_FLOW := $(FLOW_COMMON) flow/zfe_slice.tcl

$(S)/stamp/synth: $(RTL) flow/zfe_slice.mk $(SLICE_SDC) FORCE
	@if [ -L $(S) ]; then echo "$(S) is release 1.2's slice (make slice-link); its flow does not run here"; exit 1; fi
	$(call content_stamp,$(SLICE_DONT_USE))
$(S)/synth.v: $(S)/stamp/synth
	$(call synthesize,zfe_slice,$(SLICE_DONT_USE),$(SLICE_SDC))

$(S)/stamp/floorplan: $(S)/synth.v $(SLICE_FLOW) flow/slice_floorplan.tcl FORCE
	$(call content_stamp)
$(S)/floorplan.odb: $(S)/stamp/floorplan
	$(call run_stage,zfe_slice,slice_floorplan,floorplan)

$(S)/stamp/macros: $(S)/stamp/floorplan flow/slice_macros.tcl FORCE
	$(call content_stamp)
$(S)/macros.odb: $(S)/stamp/macros | $(S)/floorplan.odb
	$(call run_stage,zfe_slice,slice_macros,macros)

$(S)/stamp/taps: $(S)/stamp/macros flow/taps.tcl FORCE
	$(call content_stamp)
$(S)/taps.odb: $(S)/stamp/taps | $(S)/macros.odb
	$(call run_stage,zfe_slice,taps,taps)

$(S)/stamp/scan: $(S)/stamp/taps flow/scan_swap.tcl FORCE
	$(call content_stamp)
$(S)/scan.odb: $(S)/stamp/scan | $(S)/taps.odb
	$(call run_stage,zfe_slice,scan_swap,scan)

$(S)/stamp/global_place: $(S)/stamp/scan flow/global_place.tcl FORCE
	$(call content_stamp)
$(S)/global_place.odb: $(S)/stamp/global_place | $(S)/scan.odb
	$(call run_stage,zfe_slice,global_place,global_place)

$(S)/stamp/stitched: $(S)/stamp/global_place flow/scan_stitch.tcl FORCE
	$(call content_stamp)
$(S)/stitched.odb: $(S)/stamp/stitched | $(S)/global_place.odb
	$(call run_stage,zfe_slice,scan_stitch,stitched)

$(S)/stamp/placed: $(S)/stamp/stitched flow/detail_place.tcl FORCE
	$(call content_stamp)
$(S)/placed.odb: $(S)/stamp/placed | $(S)/stitched.odb
	$(call run_stage,zfe_slice,detail_place,placed)

# Figures of the placed slice
$(S)/stamp/report: $(S)/stamp/placed flow/report_timing.tcl FORCE
	$(call content_stamp)
$(S)/reports/placed.metrics: $(S)/stamp/report | $(S)/placed.odb
	@mkdir -p $(@D)
	$(call run_stage,zfe_slice,report_timing,reports/placed,STAGE=placed)
	@cat $@

# Release 1.2, built by the files of its own commit in a folder of its own. Its slice is the slice
# of every later release.
RELEASE_1_2 := 414fb11c4bfb91d27958ee8b9efb5679126a2193
R12 := $(BUILD)/release_1.2
R12_SLICE := $(R12)/build/zfe_slice
R12_TOP := $(R12)/build/zfe_top
R12_SLICE_SDCS := $(foreach mode,func shift capture,build/zfe_slice/zfe_slice_$(mode).sdc)
R12_SLICE_LATENCY := $(foreach corner,SS FF,build/zfe_slice/zfe_slice_$(corner).latency)

$(R12)/Makefile:
	@rm -rf $(R12)
	@mkdir -p $(R12)
	git archive $(RELEASE_1_2) | tar -x -C $(R12)

.PHONY: release-1.2 release-1.2-slice slice-link
release-1.2: $(R12)/Makefile
	@echo "release 1.2: both levels to GDS, the slice's views and mode constraints"
	@$(MAKE) --no-print-directory -C $(R12) NUM_CORES=$(NUM_CORES) slice-final slice-views top-final \
	  $(R12_SLICE_SDCS)

release-1.2-slice: $(R12)/Makefile
	@echo "release 1.2: the slice to GDS, its views, clock latencies and mode constraints"
	@$(MAKE) --no-print-directory -C $(R12) NUM_CORES=$(NUM_CORES) slice-final slice-views $(R12_SLICE_SDCS) \
	  $(R12_SLICE_LATENCY)

# build/zfe_slice becomes release 1.2's slice, which every step after it reads
slice-link: release-1.2-slice
	@if [ ! -L $(S) ]; then rm -rf $(S); fi
	@ln -sfn release_1.2/build/zfe_slice $(S)

SLICE_VIEWS := $(R12_SLICE)/zfe_slice.lef $(R12_SLICE)/zfe_slice_SS.lib $(R12_SLICE)/zfe_slice_TT.lib \
  $(R12_SLICE)/zfe_slice_FF.lib
SLICE_LATENCY := $(R12_SLICE)/zfe_slice_SS.latency $(R12_SLICE)/zfe_slice_FF.latency
$(SLICE_VIEWS) $(SLICE_LATENCY) $(R12_SLICE)/final.gds:
	@$(MAKE) --no-print-directory release-1.2-slice
$(R12_TOP)/final.odb $(R12_TOP)/final.def $(R12_TOP)/final.v $(R12_TOP)/synth.v:
	@$(MAKE) --no-print-directory release-1.2

slice: $(S)/synth.v
slice-place: $(S)/reports/placed.metrics

# Top, with the slice by its abstract and timing models
T := $(BUILD)/zfe_top
TOP_SDC := constraints/zfe_top.sdc
TOP_FLOW := $(FLOW_COMMON) flow/zfe_top.tcl

$(T)/stamp/synth: $(RTL) flow/zfe_top.mk flow/top_canonicalize.tcl $(TOP_SDC) FORCE
	$(call content_stamp,$(TOP_DONT_USE))
$(T)/synth.v: $(T)/stamp/synth
	$(call synthesize,zfe_top,$(TOP_DONT_USE),$(TOP_SDC))

$(T)/stamp/floorplan: $(T)/synth.v $(SLICE_VIEWS) $(TOP_FLOW) flow/top_floorplan.tcl FORCE | slice-link
	$(call content_stamp)
$(T)/floorplan.odb: $(T)/stamp/floorplan
	$(call run_stage,zfe_top,top_floorplan,floorplan)

$(T)/stamp/macros: $(T)/stamp/floorplan flow/top_macros.tcl FORCE
	$(call content_stamp)
$(T)/macros.odb: $(T)/stamp/macros | $(T)/floorplan.odb
	$(call run_stage,zfe_top,top_macros,macros)

$(T)/stamp/taps: $(T)/stamp/macros flow/taps.tcl FORCE
	$(call content_stamp)
$(T)/taps.odb: $(T)/stamp/taps | $(T)/macros.odb
	$(call run_stage,zfe_top,taps,taps)

$(T)/stamp/scan: $(T)/stamp/taps flow/scan_swap.tcl FORCE
	$(call content_stamp)
$(T)/scan.odb: $(T)/stamp/scan | $(T)/taps.odb
	$(call run_stage,zfe_top,scan_swap,scan)

$(T)/stamp/global_place: $(T)/stamp/scan flow/global_place.tcl FORCE
	$(call content_stamp)
$(T)/global_place.odb: $(T)/stamp/global_place | $(T)/scan.odb
	$(call run_stage,zfe_top,global_place,global_place)

$(T)/stamp/stitched: $(T)/stamp/global_place flow/scan_stitch.tcl FORCE
	$(call content_stamp)
$(T)/stitched.odb: $(T)/stamp/stitched | $(T)/global_place.odb
	$(call run_stage,zfe_top,scan_stitch,stitched)

$(T)/stamp/placed: $(T)/stamp/stitched flow/detail_place.tcl FORCE
	$(call content_stamp)
$(T)/placed.odb: $(T)/stamp/placed | $(T)/stitched.odb
	$(call run_stage,zfe_top,detail_place,placed)

$(T)/stamp/report: $(T)/stamp/placed flow/report_timing.tcl FORCE
	$(call content_stamp)
$(T)/reports/placed.metrics: $(T)/stamp/report | $(T)/placed.odb
	@mkdir -p $(@D)
	$(call run_stage,zfe_top,report_timing,reports/placed,STAGE=placed)
	@cat $@

top: $(T)/synth.v
top-place: $(T)/reports/placed.metrics

# Flow checks for CI: the slice through global placement and stitching
$(S)/stamp/ci: $(S)/stamp/stitched flow/check_flow.tcl FORCE
	$(call content_stamp)
$(S)/reports/flow.checked: $(S)/stamp/ci | $(S)/stitched.odb
	@mkdir -p $(@D)
	$(call run_stage,zfe_slice,check_flow,reports/check_flow,STAGE=stitched)
	@touch $@

# Floorplan and scan targets, on the placed slice and on the database that CI places
check: $(S)/placed.odb $(T)/placed.odb
	@LEVEL=zfe_slice STAGE=placed $(OPENROAD) flow/check_floorplan.tcl
	@LEVEL=zfe_top STAGE=placed $(OPENROAD) flow/check_floorplan.tcl
	@LEVEL=zfe_slice DB=$(S)/placed.odb $(OPENROAD) scripts/targets/vt_share.tcl
	@LEVEL=zfe_top DB=$(T)/placed.odb $(OPENROAD) scripts/targets/vt_share.tcl

check-ci: $(S)/stitched.odb
	@LEVEL=zfe_slice STAGE=stitched $(OPENROAD) flow/check_floorplan.tcl

# Layout pictures for the run records
runs/%_placed.png: $(BUILD)/%/placed.odb flow/picture.tcl flow/picture.py
	@LEVEL=$* STAGE=placed PICTURE=$(PROJECT_ROOT)/$@ WIDTH=$(if $(filter zfe_top,$*),1400,600) \
	  HEIGHT=$(if $(filter zfe_top,$*),300,900) $(OPENROAD) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

pictures: runs/zfe_slice_placed.png runs/zfe_top_placed.png

# Continuous integration: the bench, the slice through global placement with its flow checks, the
# floorplan and scan checks, and the early sign-off of both levels
bench:
	signoff run signoff/zfe_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

early: $(S)/stitched.odb $(T)/synth.v
	signoff run signoff/zfe_slice.toml --early $(S)/stitched.odb --out $(BUILD)/signoff/early_slice
	signoff run signoff/zfe_top.toml --early $(T)/synth.v --out $(BUILD)/signoff/early_top

slice-ci: $(S)/reports/flow.checked

# Formal proofs: on the collector at the top's parameters, a slice is never owed while its delivery
# is taken, and closed windows are at least six cycles apart (the depth of the reduce's queue of
# totals rests on it); on the filter, LINE_COUNT's two halves equal a 32-bit count. Only a PASS from sby
# passes, so a failed, undecided or broken proof fails the target.
FORMAL := $(BUILD)/formal
FORMAL_BAD := $(BUILD)/formal_bad

.PHONY: formal formal-bad
formal:
	@rm -rf $(FORMAL)
	@mkdir -p $(FORMAL)
	@sby -d $(FORMAL)/collector_owed tests/formal/collector_owed.sby prove > $(FORMAL)/collector_owed.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL)/collector_owed.log; \
	  [ $$rc -eq 0 ] && grep -q '^PASS 0 ' $(FORMAL)/collector_owed/status \
	  || { tail -20 $(FORMAL)/collector_owed.log; echo "formal: no PASS (sby rc $$rc)"; exit 1; }
	@sby -d $(FORMAL)/line_count tests/formal/line_count.sby > $(FORMAL)/line_count.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL)/line_count.log; \
	  [ $$rc -eq 0 ] && grep -q '^PASS 0 ' $(FORMAL)/line_count/status \
	  || { tail -20 $(FORMAL)/line_count.log; echo "formal: no PASS (sby rc $$rc)"; exit 1; }
	@sby -d $(FORMAL)/window_spacing tests/formal/window_spacing.sby prove > $(FORMAL)/window_spacing.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL)/window_spacing.log; \
	  [ $$rc -eq 0 ] && grep -q '^PASS 0 ' $(FORMAL)/window_spacing/status \
	  || { tail -20 $(FORMAL)/window_spacing.log; echo "formal: no PASS (sby rc $$rc)"; exit 1; }

# The proof on a copy of the collector that takes a late start and keeps the slice owed through it,
# which must not pass, and a bounded check from reset that must find the failing trace (about 130
# cycles, 30 s). Dropping ~owed from take alone keeps the property, because the late start clears
# owed in the same cycle. Then the LINE_COUNT proof on a filter whose low_full rises one count
# early (at 0xFFFD), which must not pass. Then the window spacing proof on a collector that keeps
# done through a complete window, which must not pass, and a bounded check of the spacing alone
# that must find two window_valid pulses closer than six cycles (about 3 s).
formal-bad:
	@rm -rf $(FORMAL_BAD)
	@mkdir -p $(FORMAL_BAD)
	@sed -e 's/^\(  *assign take\[k\] .*\) & ~owed\[k\]/\1/' -e 's/owed\[k\] & ~late\[k\] & /owed[k] \& /' \
	  rtl/zfe_top_collector.sv > $(FORMAL_BAD)/zfe_top_collector.sv
	@sed 's|^rtl/zfe_top_collector.sv$$|$(FORMAL_BAD)/zfe_top_collector.sv|' tests/formal/collector_owed.sby \
	  > $(FORMAL_BAD)/collector_owed.sby
	@[ $$(diff rtl/zfe_top_collector.sv $(FORMAL_BAD)/zfe_top_collector.sv | grep -c '^>') -eq 2 ] \
	  && grep -qx '$(FORMAL_BAD)/zfe_top_collector.sv' $(FORMAL_BAD)/collector_owed.sby \
	  || { echo "formal-bad: the edits no longer match the collector"; exit 1; }
	@diff rtl/zfe_top_collector.sv $(FORMAL_BAD)/zfe_top_collector.sv | grep '^>'
	@sby -d $(FORMAL_BAD)/prove $(FORMAL_BAD)/collector_owed.sby prove > $(FORMAL_BAD)/prove.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL_BAD)/prove.log; \
	  [ $$rc -ne 0 ] && [ -f $(FORMAL_BAD)/prove/status ] && ! grep -q '^PASS' $(FORMAL_BAD)/prove/status \
	  || { echo "formal-bad: the proof passed or did not run (sby rc $$rc)"; exit 1; }
	@sby -d $(FORMAL_BAD)/bmc $(FORMAL_BAD)/collector_owed.sby bmc > $(FORMAL_BAD)/bmc.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL_BAD)/bmc.log; \
	  [ $$rc -eq 2 ] && grep -q '^FAIL' $(FORMAL_BAD)/bmc/status \
	  || { echo "formal-bad: no failing trace from reset (sby rc $$rc)"; exit 1; }
	@sed "s/== 16'hFFFE)/== 16'hFFFD)/" rtl/zfe_top_filter.sv > $(FORMAL_BAD)/zfe_top_filter.sv
	@sed 's|^rtl/zfe_top_filter.sv$$|$(FORMAL_BAD)/zfe_top_filter.sv|' tests/formal/line_count.sby \
	  > $(FORMAL_BAD)/line_count.sby
	@[ $$(diff rtl/zfe_top_filter.sv $(FORMAL_BAD)/zfe_top_filter.sv | grep -c '^>') -eq 1 ] \
	  && grep -qx '$(FORMAL_BAD)/zfe_top_filter.sv' $(FORMAL_BAD)/line_count.sby \
	  || { echo "formal-bad: the edit no longer matches the filter"; exit 1; }
	@diff rtl/zfe_top_filter.sv $(FORMAL_BAD)/zfe_top_filter.sv | grep '^>'
	@sby -d $(FORMAL_BAD)/line_count $(FORMAL_BAD)/line_count.sby > $(FORMAL_BAD)/line_count.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL_BAD)/line_count.log; \
	  [ $$rc -ne 0 ] && [ -f $(FORMAL_BAD)/line_count/status ] && ! grep -q '^PASS' $(FORMAL_BAD)/line_count/status \
	  || { echo "formal-bad: the LINE_COUNT proof passed or did not run (sby rc $$rc)"; exit 1; }
	@mkdir -p $(FORMAL_BAD)/spacing
	@sed 's/done\[k\] <= complete ? 1.b0 : done_next\[k\];/done[k] <= done_next[k];/' \
	  rtl/zfe_top_collector.sv > $(FORMAL_BAD)/spacing/zfe_top_collector.sv
	@sed 's|^rtl/zfe_top_collector.sv$$|$(FORMAL_BAD)/spacing/zfe_top_collector.sv|' tests/formal/window_spacing.sby \
	  > $(FORMAL_BAD)/spacing/window_spacing.sby
	@[ $$(diff rtl/zfe_top_collector.sv $(FORMAL_BAD)/spacing/zfe_top_collector.sv | grep -c '^>') -eq 1 ] \
	  && grep -qx '$(FORMAL_BAD)/spacing/zfe_top_collector.sv' $(FORMAL_BAD)/spacing/window_spacing.sby \
	  || { echo "formal-bad: the edit no longer matches the collector"; exit 1; }
	@diff rtl/zfe_top_collector.sv $(FORMAL_BAD)/spacing/zfe_top_collector.sv | grep '^>'
	@sby -d $(FORMAL_BAD)/spacing/prove $(FORMAL_BAD)/spacing/window_spacing.sby prove > $(FORMAL_BAD)/spacing/prove.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL_BAD)/spacing/prove.log; \
	  [ $$rc -ne 0 ] && [ -f $(FORMAL_BAD)/spacing/prove/status ] && ! grep -q '^PASS' $(FORMAL_BAD)/spacing/prove/status \
	  || { echo "formal-bad: the spacing proof passed or did not run (sby rc $$rc)"; exit 1; }
	@sby -d $(FORMAL_BAD)/spacing/bmc $(FORMAL_BAD)/spacing/window_spacing.sby bmc > $(FORMAL_BAD)/spacing/bmc.log 2>&1; \
	  rc=$$?; grep -E 'summary|DONE' $(FORMAL_BAD)/spacing/bmc.log; \
	  [ $$rc -eq 2 ] && grep -q '^FAIL' $(FORMAL_BAD)/spacing/bmc/status \
	  || { echo "formal-bad: no spacing failure from reset (sby rc $$rc)"; exit 1; }

# The test command: every step runs, and the last line counts the passes and failures
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/zfe_slice $(BUILD)/zfe_top

# The slice after placement is release 1.2's: its clock tree, routing, fill and GDS come from
# flow/slice_cts.tcl, flow/slice_route.tcl and flow/slice_finish.tcl as that release's commit
# holds them, built under $(R12).
runs/zfe_slice_routed.png: $(R12_SLICE)/final.gds flow/picture.tcl flow/picture.py
	@LEVEL=zfe_slice STAGE=final PICTURE=$(PROJECT_ROOT)/$@ WIDTH=600 HEIGHT=900 \
	  $(OPENROAD) flow/picture.tcl > $(BUILD)/picture_slice.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_slice.log; exit 1; }

# Top after placement: trees, their balance to the slices, repair at both corners, routing, fill
# and the GDS with the slices
$(T)/stamp/tree: $(T)/stamp/placed flow/top_cts.tcl FORCE
	$(call content_stamp)
$(T)/tree.odb: $(T)/stamp/tree | $(T)/placed.odb
	$(call run_stage,zfe_top,top_cts,tree)

$(T)/stamp/local: $(T)/stamp/tree flow/top_local.tcl flow/leaf_split.tcl FORCE
	$(call content_stamp)
$(T)/local.odb: $(T)/stamp/local | $(T)/tree.odb
	$(call run_stage,zfe_top,top_local,local)

$(T)/stamp/balanced: $(T)/stamp/local $(SLICE_LATENCY) flow/top_balance.tcl FORCE
	$(call content_stamp)
$(T)/balanced.odb: $(T)/stamp/balanced | $(T)/local.odb
	$(call run_stage,zfe_top,top_balance,balance)

$(T)/stamp/cts: $(T)/stamp/balanced flow/top_repair.tcl flow/clock_network.tcl FORCE
	$(call content_stamp)
$(T)/cts.odb: $(T)/stamp/cts | $(T)/balanced.odb
	@mkdir -p $(T)/reports
	$(call run_stage,zfe_top,top_repair,cts)

$(T)/stamp/route: $(T)/stamp/cts flow/top_route.tcl flow/clock_network.tcl FORCE
	$(call content_stamp)
$(T)/routed.odb: $(T)/stamp/route | $(T)/cts.odb
	$(call run_stage,zfe_top,top_route,route)

# Hold ECO on the routed top, on its extracted parasitics, within the hold-cell area allowed
# (after a clock trim and useful skew at a register's clock)
$(T)/stamp/hold_eco: $(T)/stamp/route $(SLICE_LATENCY) flow/top_hold_eco.tcl flow/clock_trim.tcl \
  flow/useful_skew.tcl flow/port_skew.tcl flow/clock_network.tcl FORCE
	$(call content_stamp)
$(T)/routed_eco.odb: $(T)/stamp/hold_eco | $(T)/routed.odb
	$(call run_stage,zfe_top,top_hold_eco,hold_eco)

# Threshold-flavor trim on the routed top: swaps only, which top_finish applies (trim_swaps.txt)
$(T)/stamp/trim_eco: $(T)/stamp/hold_eco flow/top_trim_eco.tcl flow/port_skew.tcl flow/clock_network.tcl \
  FORCE
	$(call content_stamp)
$(T)/trim_swaps.txt: $(T)/stamp/trim_eco | $(T)/routed_eco.odb
	$(call run_stage,zfe_top,top_trim_eco,trim_eco)

$(T)/stamp/final: $(T)/stamp/trim_eco $(R12_SLICE)/final.gds flow/top_finish.tcl flow/wire_ends.tcl \
  flow/clock_network.tcl FORCE
	$(call content_stamp)
$(T)/final.odb $(T)/final.gds &: $(T)/stamp/final | $(T)/routed_eco.odb $(T)/trim_swaps.txt
	$(call run_stage,zfe_top,top_finish,final)

runs/zfe_top_routed.png: $(T)/final.odb flow/picture.tcl flow/picture.py
	@LEVEL=zfe_top STAGE=final PICTURE=$(PROJECT_ROOT)/$@ WIDTH=1400 HEIGHT=300 \
	  $(OPENROAD) flow/picture.tcl > $(T)/picture_final.log 2>&1 \
	  || { tail -20 $(T)/picture_final.log; exit 1; }

# Overview of the top for the README: slices, regions and the clock trunks, without fill and taps
runs/zfe_top_overview.png: $(T)/final.odb flow/overview.py
	@openroad -python -no_init -threads 2 flow/overview.py $< $@ > $(T)/overview.log 2>&1 \
	  || { tail -20 $(T)/overview.log; exit 1; }

# Hold and setup ECO on the routed top, kept out of top-final: on run top_eco_1 it took hold from
# -113.6 to -51.3 ps, but its hold cells reached 13.5 % of the cell area and two of its M2 shapes
# went missing from the GDS. make top-eco writes build/zfe_top/eco.odb for study.
$(T)/stamp/eco: $(T)/stamp/route flow/top_eco.tcl flow/clock_network.tcl FORCE
	$(call content_stamp)
$(T)/eco.odb: $(T)/stamp/eco | $(T)/routed.odb
	$(call run_stage,zfe_top,top_eco,eco)
top-eco: $(T)/eco.odb

.PHONY: top-cts top-route top-final top-eco
top-cts: $(T)/cts.odb
top-route: $(T)/routed.odb
top-final: $(T)/final.odb $(T)/final.gds

# Sign-off: both levels to GDS, signoff at each level and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Hand-off views of the top: abstract and one timing model per corner, each in a session of its own
TOP_VIEWS := $(T)/zfe_top.lef $(T)/zfe_top_SS.lib $(T)/zfe_top_TT.lib $(T)/zfe_top_FF.lib
$(T)/stamp/views: $(T)/stamp/final flow/views.tcl FORCE
	$(call content_stamp)
$(T)/zfe_top.lef: $(T)/stamp/views | $(T)/final.odb
	$(call run_stage,zfe_top,views,views_lef,VIEW=lef)
$(T)/zfe_top_%.lib: $(T)/stamp/views | $(T)/final.odb
	$(call run_stage,zfe_top,views,views_$*,VIEW=lib CORNER=$*)

# Every hand-off view of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
# Constraints of each mode, one file a level and mode
MODES := func shift capture
MODE_SDCS := $(foreach mode,$(MODES),$(T)/zfe_top_$(mode).sdc)
$(T)/zfe_top_%.sdc: $(T)/stamp/final flow/mode_sdc.tcl $(TOP_SDC) | $(T)/final.odb
	$(call run_stage,zfe_top,mode_sdc,sdc_$*,MODE=$*)

.PHONY: top-views views mode-sdcs
mode-sdcs: $(MODE_SDCS)
top-views: $(TOP_VIEWS)
views: slice-link top-final top-views mode-sdcs
