THREADS ?= 8
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FEC_THREADS := $(THREADS)
export PYTHON_EXE FLOW_HOME FEC_THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# every tool runs from the project root, because the constraints source their parts by relative path
BUILD := build/fec_slice
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
PLATFORM_DIGEST := $(PLATFORM_DIR)/.source_digest
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.PHONY: all layout-picture setup synth synth-report check-constraints check-constraints-fails check-256x64-fails \
        floorplan macros pins pdn scan place cts route eco reroute final global-place check-floorplan check-insertion \
        views signoff ci clean-synth FORCE

all: synth

# a stamp holds a digest of its inputs and is rewritten only when that changes,
# so the stages below are redone on a change of content, not of date
define write_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# platform copy without the withdrawn macro

setup: $(PLATFORM_DIGEST)

$(PLATFORM_DIGEST): FORCE
	$(PYTHON_EXE) flow/setup_platform.py --source $(FLOW_HOME)/platforms/asap7 --target $(PLATFORM_DIR)

# synthesis (OpenROAD-flow-scripts)

SYNTH_WORK := $(CURDIR)/build/synth
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/fec_slice/base
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) flow/config.mk flow/synth_keep.tcl

# the platform sets its own list, so DFFHQx4 (no scan twin) is barred here on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        PLATFORM_DIR=$(PLATFORM_DIR) \
        WORK_HOME=$(SYNTH_WORK) \
        FLOW_VARIANT=base \
        NUM_CORES=$(THREADS) \
        DONT_USE_CELLS='$(DONT_USE_CELLS)'

synth: $(BUILD)/1_synth.v $(SYNTH_WORK)/flow_sdc.ok

# the platform copy comes first, because its digest is one of the inputs
$(SYNTH_WORK)/inputs.stamp: FORCE | $(PLATFORM_DIGEST)
	$(call write_stamp,$(SYNTH_INPUTS) $(PLATFORM_DIGEST),$(DONT_USE_CELLS))

$(BUILD)/1_synth.v: $(SYNTH_WORK)/inputs.stamp $(PLATFORM_DIGEST)
	$(ORFS) clean_synth > $(SYNTH_WORK)/orfs.log 2>&1
	$(ORFS) synth >> $(SYNTH_WORK)/orfs.log 2>&1 || { tail -30 $(SYNTH_WORK)/orfs.log; exit 1; }
	$(PYTHON_EXE) scripts/check_no_256x64 $(SYNTH_RESULTS)/1_2_yosys.v
	mkdir -p $(BUILD)
	cp $(SYNTH_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(SYNTH_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v

clean-synth:
	$(ORFS) clean_synth
	rm -f $(SYNTH_WORK)/inputs.stamp $(SYNTH_WORK)/flow_sdc.ok $(BUILD)/1_synth.v $(BUILD)/1_synth.odb

# reports and checks on the synthesized netlist

SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(LIB_DIR)/fakeram7_128x64.lib \
             $(LIB_DIR)/fakeram7_64x28.lib \
             $(LIB_DIR)/fakeregfile_64x64.lib
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*/*.sdc))
# the physical stages read the flow SDC, which takes the functional mode's files
FLOW_CONSTRAINTS := constraints/flow.sdc $(sort $(wildcard constraints/common/*.sdc constraints/func/*.sdc))

# $(1) database, $(2) SDC
define check_sdc
mkdir -p $(SYNTH_WORK)/checks; \
DESIGN_DB=$(1) SDC=$(2) LIBERTY='$(SLOW_LIBS)' \
  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_constraints.tcl \
  > $(SYNTH_WORK)/checks/$(notdir $(1)).$(notdir $(2)).log 2>&1; \
  status=$$?; grep '^check_constraints' $(SYNTH_WORK)/checks/$(notdir $(1)).$(notdir $(2)).log; exit $$status
endef

$(SYNTH_WORK)/constraints.stamp: FORCE
	$(call write_stamp,$(CONSTRAINTS) scripts/report_synth.tcl scripts/check_constraints.tcl)

# the flow SDC must match the netlist before any later stage reads it
$(SYNTH_WORK)/flow_sdc.ok: $(BUILD)/1_synth.v $(SYNTH_WORK)/constraints.stamp
	@$(call check_sdc,$(BUILD)/1_synth.odb,constraints/flow.sdc)
	touch $@

synth-report: $(SYNTH_WORK)/synth_report.txt

$(SYNTH_WORK)/synth_report.txt: $(BUILD)/1_synth.v $(SYNTH_WORK)/constraints.stamp
	DESIGN_DB=$(BUILD)/1_synth.odb SDC=constraints/func.sdc LIBERTY='$(SLOW_LIBS)' \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/report_synth.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -v -e '^read_liberty' -e 'STA-1212' -e 'ODB-0' $@.log > $@
	rm $@.log
	sed -n '/^cells/,/^slowest/p' $@

# any database against the flow SDC and the functional mode; MODES=shift is left out by default
# because OpenSTA passes no edge through an ICG whose test enable is held high, so the gated
# registers and all they feed show as unconstrained there (sign-off times them)
DESIGN_DB ?= $(BUILD)/1_synth.odb
MODES ?= flow func

check-constraints: $(DESIGN_DB)
	@$(foreach mode,$(MODES),($(call check_sdc,$(DESIGN_DB),constraints/$(mode).sdc)) &&) true

# a flow SDC that leaves out the register port and names a missing port and a missing path must fail
check-constraints-fails: $(DESIGN_DB)
	mkdir -p $(SYNTH_WORK)/bad
	grep -v register_port constraints/flow.sdc > $(SYNTH_WORK)/bad/flow.sdc
	echo 'set_output_delay -clock clk -max 450 [get_ports pay_dta]' >> $(SYNTH_WORK)/bad/flow.sdc
	echo 'set_max_delay 1000 -from [get_ports reg_req] -to [get_ports pay_valid]' >> $(SYNTH_WORK)/bad/flow.sdc
	@! ($(call check_sdc,$(DESIGN_DB),$(SYNTH_WORK)/bad/flow.sdc))

# builds a netlist and a GDS that each hold the withdrawn macro, and passes only if the check rejects both
check-256x64-fails:
	$(PYTHON_EXE) tests/cases/withdrawn_256x64/generate.py $(SYNTH_WORK)/withdrawn
	! $(PYTHON_EXE) scripts/check_no_256x64 $(SYNTH_WORK)/withdrawn/fec_slice.v
	! $(PYTHON_EXE) scripts/check_no_256x64 $(SYNTH_WORK)/withdrawn/fec_slice.gds

# SLVT share of the latest netlist; a copy with every RVT cell renamed to SLVT must fail
SLVT_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/1_synth.v)
XCHECK_WORK := build/xcheck

.PHONY: check-slvt check-slvt-fails check-reset-x check-reset-x-fails

check-slvt: $(SLVT_NETLIST)
	$(PYTHON_EXE) scripts/check_slvt $(SLVT_NETLIST)

check-slvt-fails: $(SLVT_NETLIST)
	mkdir -p $(XCHECK_WORK)
	sed -E 's/^(\s*\w+_ASAP7_75t_)R /\1SL /' $(SLVT_NETLIST) > $(XCHECK_WORK)/slvt_heavy.v
	! $(PYTHON_EXE) scripts/check_slvt $(XCHECK_WORK)/slvt_heavy.v

# four-state run after both resets; a copy of the RTL without the pay_valid reset must fail
check-reset-x:
	scripts/check_reset_x rtl $(XCHECK_WORK)

check-reset-x-fails:
	rm -rf $(XCHECK_WORK)/no_valid_reset
	mkdir -p $(XCHECK_WORK)/no_valid_reset/rtl
	cp rtl/*.v $(XCHECK_WORK)/no_valid_reset/rtl/
	sed -i "/main_valid <= 1'b0;/d" $(XCHECK_WORK)/no_valid_reset/rtl/payload_out.v
	! cmp -s rtl/payload_out.v $(XCHECK_WORK)/no_valid_reset/rtl/payload_out.v
	! scripts/check_reset_x $(XCHECK_WORK)/no_valid_reset/rtl $(XCHECK_WORK)/no_valid_reset

# scan shift through every chain of the final netlist; a copy with one flop's SI tied low must
# fail in the simulation itself, not on a missing input
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
SCAN_WORK := build/scan_shift

.PHONY: scan-shift scan-shift-fails

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(SCAN_WORK)

scan-shift-fails:
	mkdir -p $(SCAN_WORK)_bad
	sed -E "0,/\.SI\(/s/\.SI\([^)]*\)/.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_WORK)_bad/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_WORK)_bad/netlist.v
	! $(PYTHON_EXE) scripts/scan_shift $(SCAN_WORK)_bad/netlist.v $(SCAN_CHAINS) --work $(SCAN_WORK)_bad
	grep -q '^chain .* FAIL' $(SCAN_WORK)_bad/scan_shift.rpt

# proofs of the counter clear and of the mutants that no bench case can catch, and a differential
# simulation of each mutant against the RTL (runs/mutant_survivors.rst); a negative job must fail
# on its counterexample
FORMAL_JOBS ?= 3

.PHONY: formal formal-fails differential differential-fails hold-split

formal:
	FORMAL_BUILD=build/formal FORMAL_JOBS=$(FORMAL_JOBS) tests/formal/run

# an observable mutant given to the runner as a proof job must fail it
formal-fails:
	mkdir -p build/formal/bad
	cp tests/formal/negative_18.sby build/formal/bad/observable_18.sby
	! FORMAL_BUILD=build/formal/bad tests/formal/run build/formal/bad/observable_18.sby
	grep -q '^FAIL' build/formal/bad/observable_18/status

differential:
	DIFFERENTIAL_BUILD=build/differential tests/differential/run

# a run too short for the observable mutant to reach a port must fail
differential-fails:
	! DIFFERENTIAL_BUILD=build/differential_bad DIFFERENTIAL_SEEDS=1 DIFFERENTIAL_CYCLES=300 tests/differential/run observable_18

# hold buffers of a database by class, unit and pair of tree leaves
HOLD_DB ?= 6_final

hold-split:
	FEC_CHECK_DB=$(HOLD_DB) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/hold_split.tcl \
	  | grep '^hold_split' | tee $(BUILD)/reports/hold_split_$(HOLD_DB).rpt

# physical stages, one openroad session each; a stage reads the previous database and
# is redone when that database, its own script, flow/common.tcl or the constraints change

# $(1) script in flow/, $(2) database or netlist it reads, $(3) database it writes,
# $(4) other scripts that it sources
# the detailed routes of the route and ECO stages run at 12 threads, the other stages at
# THREADS; a run repeats exactly only at the same count, so the count is part of the stamp
STAGE_THREADS_route := 12
STAGE_THREADS_eco := 12
STAGE_THREADS_reroute := 12
stage_threads = $(or $(STAGE_THREADS_$(1)),$(THREADS))

# shift chains of one clock gate kept on one gate copy (runs/hold_buffers.rst), off by default
# because the layout built with it missed setup at SS on the output-slot gate enables
SHIFT_UNITS ?= 0
export FEC_SHIFT_UNITS := $(SHIFT_UNITS)
STAGE_OPTIONS_cts = shift_units $(SHIFT_UNITS)

define stage
$(1): $(BUILD)/$(3).odb

$(BUILD)/stamps/$(1).stamp: FORCE
	$$(call write_stamp,flow/$(1).tcl flow/common.tcl $(4) $(FLOW_CONSTRAINTS),$$(strip threads $$(call stage_threads,$(1)) $$(STAGE_OPTIONS_$(1))))

$(BUILD)/$(3).odb: $(BUILD)/$(2) $(BUILD)/stamps/$(1).stamp
	FEC_THREADS=$$(call stage_threads,$(1)) $(OPENROAD) -exit -no_splash -threads $$(call stage_threads,$(1)) flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1).log
endef

$(eval $(call stage,floorplan,1_synth.v,2_1_floorplan))
$(eval $(call stage,macros,2_1_floorplan.odb,2_2_macros))
$(eval $(call stage,pins,2_2_macros.odb,2_3_pins))
$(eval $(call stage,pdn,2_3_pins.odb,2_4_pdn))
$(eval $(call stage,scan,2_4_pdn.odb,3_1_scan))
$(eval $(call stage,place,3_1_scan.odb,3_3_detail_place,flow/stitch.tcl))
$(eval $(call stage,cts,3_3_detail_place.odb,4_cts,flow/restitch.tcl))
$(eval $(call stage,route,4_cts.odb,5_route))
$(eval $(call stage,eco,5_route.odb,5_2_eco))
$(eval $(call stage,reroute,5_2_eco.odb,5_3_reroute))
# FINAL_INPUT=5_route leaves the ECO stages out
FINAL_INPUT ?= 5_3_reroute
export FEC_FINAL_INPUT := $(FINAL_INPUT)
$(eval $(call stage,final,$(FINAL_INPUT).odb,6_final))

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.v

# global placement alone, for CI
global-place: $(BUILD)/3_2_global_place.odb

$(BUILD)/3_2_global_place.odb: $(BUILD)/3_1_scan.odb $(BUILD)/stamps/place.stamp
	FEC_PLACE_STOP=global $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/place.tcl 2>&1 | tee $(BUILD)/global_place.log

check-floorplan: $(BUILD)/3_2_global_place.odb
	FEC_CHECK_DB=3_2_global_place $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

check-insertion: $(BUILD)/4_cts.odb
	FEC_CHECK_DB=4_cts $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_insertion.tcl

# feed points of the sign-off's IR analysis under the chip's bump pads, from the built grid into
# signoff/fec_slice.bumps.toml, and a check that the committed file is that of the built grid
.PHONY: bump-sources check-bump-sources check-bump-sources-fails ir-split ir-split-fails scan-enable-timing \
        scan-enable-timing-fails

bump-sources: $(BUILD)/2_4_pdn.odb
	$(OPENROAD) -exit -no_splash scripts/bump_sources.tcl

BUMP_SOURCES ?= signoff/fec_slice.bumps.toml

check-bump-sources: $(BUILD)/2_4_pdn.odb
	FEC_BUMP_OUT=build/bump_sources.toml $(OPENROAD) -exit -no_splash scripts/bump_sources.tcl
	cmp build/bump_sources.toml $(BUMP_SOURCES) || \
	  { echo "check-bump-sources: $(BUMP_SOURCES) is not that of the built grid; run make bump-sources"; exit 1; }

# a copy with one feed point moved by 100 um must fail
check-bump-sources-fails: $(BUILD)/2_4_pdn.odb
	sed '0,/\["M9", /s//["M9", 1/' signoff/fec_slice.bumps.toml > build/bump_sources_moved.toml
	! $(MAKE) --no-print-directory check-bump-sources BUMP_SOURCES=build/bump_sources_moved.toml

# split of the static drop between the bump feed and the grid below M8, at the sign-off's
# workload power (fec_slice specification, Power grid and IR drop)
IR_POWER := build/signoff-full/power/instances.tsv

ir-split:
	$(PYTHON_EXE) scripts/ir_split --odb $(BUILD)/6_final.odb --power $(IR_POWER) --work build/ir_split

# twice the workload's power must break the split
ir-split-fails:
	! $(PYTHON_EXE) scripts/ir_split --odb $(BUILD)/6_final.odb --power $(IR_POWER) --work build/ir_split_bad --scale 2

# setup at SS and hold at FF from scan_en in shift mode, with the extracted wires
scan-enable-timing:
	FEC_CHECK_DB=6_final FEC_SPEF=$(BUILD)/6_final_%corner%.spef \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/scan_enable_timing.tcl

# scan_en arriving 9.9 ns after the mean clk arrival must miss setup
scan-enable-timing-fails:
	{ cat constraints/shift.sdc; echo 'set_input_delay {*}[at_mean_arrival clk] -max 9900 [get_ports scan_en]'; } > build/scan_enable_late.sdc
	! FEC_CHECK_DB=6_final FEC_SPEF=$(BUILD)/6_final_%corner%.spef FEC_SDC=build/scan_enable_late.sdc \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/scan_enable_timing.tcl

# hand-off views: abstract, timing view per corner (one corner a session, so the fast view
# keeps its own delays), netlist, GDS, SPEF and the flattened constraints of each mode; the
# corners are sessions of their own and can run side by side (make -j3 views)
VIEWS := $(BUILD)/views

views: $(VIEWS)/fec_slice_slow.lib $(VIEWS)/fec_slice_fast.lib $(VIEWS)/fec_slice_typical.lib

$(VIEWS)/fec_slice_%.lib: $(BUILD)/6_final.odb flow/views.tcl $(CONSTRAINTS)
	FEC_CORNERS=$* FEC_SDC=constraints/func.sdc $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log
	FEC_CORNERS=$* FEC_SDC=constraints/shift.sdc FEC_VIEW_SDC_ONLY=1 $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/views.tcl 2>&1 | tee $(BUILD)/views_shift_$*.log

# read each hand-off view back with a tool; reads the views that exist and builds none
VIEWS_READBACK := build/views_readback

.PHONY: views-readback views-readback-fails pin-order

views-readback:
	scripts/read_views --views $(VIEWS) --work $(VIEWS_READBACK)/views

# pin order of the final database, written into the integration notes' table
pin-order:
	$(OPENROAD) -exit -no_splash scripts/pin_order.tcl

# doc/layout.png from the final database
layout-picture:
	FEC_CHECK_DB=6_final $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.tsv doc/layout.png

# a LEF with pay_valid moved to the west edge, a slow Liberty whose time unit reads 10 ps,
# a slow SPEF whose capacitance unit reads 2 pF and the view writer's own slow Liberty
# (nominal check arcs, supplies as plain pins) must each fail for that reason
views-readback-fails:
	rm -rf $(VIEWS_READBACK)/bad_lef $(VIEWS_READBACK)/bad_liberty $(VIEWS_READBACK)/bad_spef $(VIEWS_READBACK)/writer_liberty
	for case in bad_lef bad_liberty bad_spef writer_liberty; do mkdir -p $(VIEWS_READBACK)/$$case && ln -s $(CURDIR)/$(VIEWS)/* $(VIEWS_READBACK)/$$case/; done
	rm $(VIEWS_READBACK)/writer_liberty/fec_slice_slow.lib
	cp $(BUILD)/views_work/func_slow/fec_slice_slow.lib $(VIEWS_READBACK)/writer_liberty/fec_slice_slow.lib
	! scripts/read_views --views $(VIEWS_READBACK)/writer_liberty --work $(VIEWS_READBACK)/writer_liberty/readback --only "netlist liberty" --corners slow
	grep -q '^FAIL supply VDD' $(VIEWS_READBACK)/writer_liberty/readback/liberty_slow.log
	grep -q 'payload_ready setup [0-9.]* ps optimistic' $(VIEWS_READBACK)/writer_liberty/readback/liberty_slow.log
	rm $(VIEWS_READBACK)/bad_lef/fec_slice.lef
	sed '/^  PIN pay_valid$$/,/^  END pay_valid$$/s/RECT .*/RECT  0 60.8 0.07 60.832 ;/' $(VIEWS)/fec_slice.lef > $(VIEWS_READBACK)/bad_lef/fec_slice.lef
	! cmp -s $(VIEWS)/fec_slice.lef $(VIEWS_READBACK)/bad_lef/fec_slice.lef
	! scripts/read_views --views $(VIEWS_READBACK)/bad_lef --work $(VIEWS_READBACK)/bad_lef/readback --only lef
	grep -q '^FAIL pin_sides .*pay_valid west' $(VIEWS_READBACK)/bad_lef/readback/lef.log
	rm $(VIEWS_READBACK)/bad_liberty/fec_slice_slow.lib
	sed 's/time_unit *: "1ps"/time_unit : "10ps"/' $(VIEWS)/fec_slice_slow.lib > $(VIEWS_READBACK)/bad_liberty/fec_slice_slow.lib
	! cmp -s $(VIEWS)/fec_slice_slow.lib $(VIEWS_READBACK)/bad_liberty/fec_slice_slow.lib
	! scripts/read_views --views $(VIEWS_READBACK)/bad_liberty --work $(VIEWS_READBACK)/bad_liberty/readback --only "netlist liberty" --corners slow
	grep -q '^FAIL payload ' $(VIEWS_READBACK)/bad_liberty/readback/liberty_slow.log
	rm $(VIEWS_READBACK)/bad_spef/fec_slice_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 2 PF/' $(VIEWS)/fec_slice_slow.spef > $(VIEWS_READBACK)/bad_spef/fec_slice_slow.spef
	! cmp -s $(VIEWS)/fec_slice_slow.spef $(VIEWS_READBACK)/bad_spef/fec_slice_slow.spef
	! scripts/read_views --views $(VIEWS_READBACK)/bad_spef --work $(VIEWS_READBACK)/bad_spef/readback --only netlist --corners slow
	grep -q '^FAIL setup ' $(VIEWS_READBACK)/bad_spef/readback/netlist_slow.log

# RTL and the final netlist side by side on random legal traffic of both clocks; a copy with one
# gate in the reg_rdata cone swapped for its dual must fail on a mismatch
LOCKSTEP_NETLIST ?= $(BUILD)/6_final.v
LOCKSTEP_WORK := build/lockstep

.PHONY: lockstep lockstep-fails

lockstep:
	$(PYTHON_EXE) tests/lockstep/run $(LOCKSTEP_NETLIST) --work $(LOCKSTEP_WORK)

lockstep-fails:
	$(PYTHON_EXE) tests/lockstep/run $(LOCKSTEP_NETLIST) --work $(LOCKSTEP_WORK) --bad

# the proofs read only the RTL, so they start first and run beside the layout stages; the full
# sign-off runs in the background once the views are written, with the other project checks beside
# it; the view read-back compares with the sign-off's slack, so it comes last; every check runs,
# and the target fails if any of them failed
signoff:
	status=0; \
	mkdir -p build; \
	rm -f build/formal.log build/formal.status; \
	{ $(MAKE) --no-print-directory formal > build/formal.log 2>&1; echo $$? > build/formal.status; } & \
	formal_job=$$!; \
	$(MAKE) --no-print-directory $(BUILD)/6_final.odb && $(MAKE) --no-print-directory -j3 views || \
	  { echo "make signoff: the layout or the views failed"; wait $$formal_job; cat build/formal.log; exit 1; }; \
	rm -f build/signoff-full.log build/signoff-full.status; \
	{ signoff run $(SIGNOFF_CONFIG) --out build/signoff-full -j $(THREADS) --record > build/signoff-full.log 2>&1; \
	  echo $$? > build/signoff-full.status; } & \
	signoff_job=$$!; \
	FEC_CHECK_DB=6_final $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-bump-sources || status=1; \
	$(MAKE) --no-print-directory scan-enable-timing || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory lockstep || status=1; \
	FEC_CHECK_DB=6_final FEC_SPEF=$(BUILD)/6_final_%corner%.spef \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_insertion.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_no_256x64 $(BUILD)/6_final.v $(BUILD)/6_final.gds || status=1; \
	$(PYTHON_EXE) scripts/check_slvt $(BUILD)/6_final.v || status=1; \
	scripts/check_reset_x rtl $(XCHECK_WORK) || status=1; \
	$(MAKE) --no-print-directory differential || status=1; \
	wait $$formal_job; \
	cat build/formal.log; \
	test "$$(cat build/formal.status 2>/dev/null)" = 0 || status=1; \
	wait $$signoff_job; \
	cat build/signoff-full.log; \
	test "$$(cat build/signoff-full.status 2>/dev/null)" = 0 || { echo "make signoff: the sign-off run failed or left no status"; status=1; }; \
	$(MAKE) --no-print-directory views-readback || status=1; \
	$(MAKE) --no-print-directory ir-split || status=1; \
	exit $$status

# continuous integration: function checks, the flow through global placement with its own
# checks, the floorplan and scan targets, and the early sign-off on the placed database

SIGNOFF_CONFIG := signoff/fec_slice.toml

# the counter clear's proofs, which take seconds
CLEAR_PROOFS := $(sort $(wildcard tests/formal/*clear*.sby))

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	FORMAL_BUILD=build/formal_ci FORMAL_JOBS=$(FORMAL_JOBS) tests/formal/run $(CLEAR_PROOFS)
	$(MAKE) --no-print-directory setup
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-bump-sources
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_2_global_place.odb --out build/signoff/ci-early

FORCE:
