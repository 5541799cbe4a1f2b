DESIGN_JSON ?= design.json
FLOW_VARIANT ?= base
FLOW_WORK ?= build/flow
FLOW_CPUS ?= 0-7
NUM_CORES ?= 8
# The ECO's detailed route runs to convergence on 12 threads; the router repeats itself exactly only at
# a fixed thread count, so the count is pinned here (run 014)
ROUTE_CPUS ?= 0-11
ROUTE_CORES ?= 12
PYTHON ?= python3

RESULTS = $(FLOW_WORK)/results/asap7/csid/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/asap7/csid/$(FLOW_VARIANT)
LOGS = $(FLOW_WORK)/logs/asap7/csid/$(FLOW_VARIANT)

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place eco-place place-gp place-gp-steps legalize-gp place-report cts cts-closure cts-report route route-first signoff-csid grt grt-report eco eco-route eco-route-run eco-route-resume eco-swap final finish gds views signoff signoff-1.2 release-signoff early check-floorplan check-floorplan-fails bumps vt-mix vt-mix-fails flow-clean port-skew-report

# The flops are swapped to scan flops before the SDC is first read, because OpenSTA drops the
# exceptions of every instance that is destroyed and created again.
# ORFS remakes synthesis only when a source file is newer, so the content of every
# input, settings included, is hashed and a change clears the old results
SYNTH_INPUTS = $(DESIGN_JSON) $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)) \
	flow/config.mk flow/flow.mk flow/scripts/synth.tcl flow/scripts/scan_swap.tcl $(wildcard flow/sdc/*.sdc)

synth:
	mkdir -p $(RESULTS)
	cat $(SYNTH_INPUTS) | sha1sum > $(RESULTS)/synth_inputs.new
	cmp -s $(RESULTS)/synth_inputs.new $(RESULTS)/synth_inputs.sha1 || rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	SDC_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_sdc.tcl RUN_LOG_NAME_STEM=1_4_check_sdc_func
	SDC_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_sdc.tcl RUN_LOG_NAME_STEM=1_4_check_sdc_shift
	mv $(RESULTS)/synth_inputs.new $(RESULTS)/synth_inputs.sha1

# ORFS would remake the synthesized database behind the scan swap, so the later stages run unconditionally
floorplan: synth
	$(ORFS) do-floorplan

# A variant made as an ECO (ECO_FROM names the variant that it starts from) takes that variant's
# placed database through flow/scripts/eco_power.tcl and eco_report_order.tcl, as the plan's RTL freeze
# asks of a change to the function; its own synthesis, of its patched RTL, is the sign-off's reference
# netlist.
ECO_FROM ?=
ECO_RESULTS = $(FLOW_WORK)/results/asap7/csid/$(ECO_FROM)

ifeq ($(ECO_FROM),)
place: floorplan
	$(MAKE) place-gp-steps
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) place-report
else
place:
	$(MAKE) place FLOW_VARIANT=$(ECO_FROM) DESIGN_JSON=design.json ECO_FROM=
	$(MAKE) synth
	$(MAKE) eco-place
	$(MAKE) place-report
endif

eco-place:
	mkdir -p $(RESULTS)
	ECO_INPUT=$(abspath $(ECO_RESULTS))/3_place.odb ECO_OUTPUT=$(abspath $(RESULTS))/3_place.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_power.tcl RUN_LOG_NAME_STEM=3_9_eco_power
	ECO_INPUT=$(abspath $(RESULTS))/3_place.odb ECO_OUTPUT=$(abspath $(RESULTS))/3_place.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_report_order.tcl RUN_LOG_NAME_STEM=3_9_eco_report_order
	cp $(ECO_RESULTS)/3_place.sdc $(ECO_RESULTS)/scan_chains.txt $(RESULTS)/

# the flow through global placement alone, with the scan chains stitched (CI)
# one ORFS call a step, since under make -j the steps of one call would run at once
# With PLACE_LOOP_CLUSTERS set (release 2.0), global placement moves each cluster of loop cells as one
# object, and a second global placement without the clusters starts from where the first left them.
# PLACE_REFINE=0 leaves the second one out (CI, where it would double the layout branch).
PLACE_LOOP_CLUSTERS ?=
PLACE_REFINE ?= 1
place-gp: floorplan
	$(MAKE) place-gp-steps

place-gp-steps:
	$(ORFS) do-3_1_place_gp_skip_io
	$(ORFS) do-3_2_place_iop
	$(ORFS) do-3_3_place_gp
	if [ -n "$(PLACE_LOOP_CLUSTERS)" ] && [ "$(PLACE_REFINE)" != 0 ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_refine.tcl RUN_LOG_NAME_STEM=3_3_place_refine; fi

legalize-gp:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/legalize_gp.tcl RUN_LOG_NAME_STEM=3_8_legalize_gp

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed

# the tree, then useful skew, sizing and hold repair on it as a stage of its own
cts: place
	$(ORFS) do-4_1_cts
	$(MAKE) cts-closure

cts-closure:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_closure.tcl RUN_LOG_NAME_STEM=4_3_cts_closure
	cp $(RESULTS)/4_3_cts_closure.odb $(RESULTS)/4_cts.odb
	$(MAKE) cts-report

cts-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_cts.tcl RUN_LOG_NAME_STEM=4_2_report_cts

# The first detailed route only gives the ECO its extracted parasitics: the ECO's route removes its
# wires and routes again from the guides. Its first pass already routes every net (its violations
# are spacing and short misses between wires in place), so it stops there, on the route's threads;
# run 013's two passes on 8 threads took 97 minutes, 39 of them the first pass
route: cts
	$(MAKE) grt
	$(MAKE) route-first FLOW_CPUS=$(ROUTE_CPUS) NUM_CORES=$(ROUTE_CORES)
	$(MAKE) eco

route-first:
	$(ORFS) do-5_2_route do-5_3_fillcell DETAILED_ROUTE_END_ITERATION=0

grt:
	$(ORFS) do-5_1_grt
	$(MAKE) grt-report

grt-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_grt.tcl RUN_LOG_NAME_STEM=5_1_report_grt

# setup and hold repair on the routed database, whose result the later stages take as the route's
# ECO_LATE_LEAF_HOIST=1 lets the ECO take up plain clock leaves behind late port registers too
ECO_LATE_LEAF_HOIST ?= 0
eco:
	LATE_LEAF_HOIST=$(ECO_LATE_LEAF_HOIST) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) eco-route

eco-route:
	$(MAKE) eco-route-run FLOW_CPUS=$(ROUTE_CPUS) NUM_CORES=$(ROUTE_CORES)
	$(MAKE) eco-swap

eco-route-run:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route

# a route stopped with ROUTE_SNAPSHOTS=1 set goes on from the newest pass that the router wrote;
# on csid the router then found pins without access points (flow/scripts/eco_route.tcl)
eco-route-resume:
	ECO_ROUTE_RESUME=1 ROUTE_SNAPSHOTS=1 $(MAKE) eco-route

# Vt swaps within the footprints for what the routed parasitics still miss, up to 10 ps of setup and
# 5 ps of hold slack: on run 014 the stage mended only the misses at first and left +1.7 ps and
# +0.6 ps, which the sign-off read as +0.1 and +0.6 ps
SWAP_SETUP_TARGET ?= 10
SWAP_HOLD_TARGET ?= 5
# release 1.3 also takes port registers later than this after the mean (ps) earlier by faster clock
# buffers; empty for release 1.2
SWAP_PORT_TARGET ?=
# "slow fast" reads the port registers at FF as well (release 2.0); empty reads SS alone
SWAP_PORT_CORNERS ?=
eco-swap:
	EXTRACT_INPUT=5_5_eco_route.odb EXTRACT_OUTPUT=5_6_eco_route.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_spef.tcl RUN_LOG_NAME_STEM=5_6_extract
	SWAP_SETUP_TARGET=$(SWAP_SETUP_TARGET) SWAP_HOLD_TARGET=$(SWAP_HOLD_TARGET) SWAP_PORT_TARGET=$(SWAP_PORT_TARGET) \
	SWAP_PORT_CORNERS="$(SWAP_PORT_CORNERS)" \
	SWAP_INPUT=5_5_eco_route.odb SWAP_OUTPUT=5_7_setup_swap.odb SWAP_SPEF=$(abspath $(RESULTS))/5_6_eco_route.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/setup_swap.tcl RUN_LOG_NAME_STEM=5_7_setup_swap
	cp $(RESULTS)/5_7_setup_swap.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# port-register clock arrivals about the mean at SS and FF on the final database (a report; the
# sign-off command's clocks check judges them)
port-skew-report:
	PORT_SKEW_INPUT=6_final.odb PORT_SKEW_SPEF=$(abspath $(RESULTS))/6_final.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_port_skew.tcl RUN_LOG_NAME_STEM=6_4_port_skew

final: route
	$(MAKE) finish

finish:
	$(ORFS) do-finish
	$(ORFS) do-gds

gds: final

# hand-off views: GDS, netlist, SPEF and SDC come from the final stage; LEF and Liberty
# are written here, one corner a session, since with both corners loaded the fast view
# takes the slow clock-to-output. The Liberty views are timed from a copy of the final SDC
# without set_driving_cell (6_views.*), since the timing model counts the clock port's
# driving cell into every arc; lef_outline.py then cuts the abstract's obstructions to
# the L, and each mode's SDC is written
views:
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $(RESULTS)/6_views.sdc
	! grep -q 'set_driving_cell' $(RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(RESULTS)/6_views.odb
	ln -sf 6_final.spef $(RESULTS)/6_views.spef
	$(ORFS) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=6_views
	$(ORFS) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=6_views
	$(PYTHON) scripts/lef_outline.py $(RESULTS)/csid.lef $(RESULTS)/6_final.def
	SDC_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=6_3_mode_sdc_func
	SDC_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=6_3_mode_sdc_shift
	ls -l $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/csid_func.sdc \
		$(RESULTS)/csid_shift.sdc $(RESULTS)/csid.lef $(RESULTS)/csid_slow.lib $(RESULTS)/csid_fast.lib

EARLY_ODB ?= $(RESULTS)/3_place.odb
FLOORPLAN_ODB ?= $(RESULTS)/3_place.odb

early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) --out build/signoff/csid_early

FLOORPLAN_ARGS ?=
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN_ODB) \
		--synth $(RESULTS)/1_synth.odb --chains $(RESULTS)/scan_chains.txt $(FLOORPLAN_ARGS)

# the check must reject a rectangular die with misplaced pins and a lone macro
check-floorplan-fails:
	! openroad -python -exit scripts/check_floorplan.py tests/cases/floorplan_bad.def

# the IR drop sources follow the outline, so they are written again from the floorplan whenever it changes
bumps:
	openroad -python -exit scripts/bump_sources.py $(RESULTS)/2_floorplan.odb signoff/csid_bumps.toml

vt-mix:
	$(PYTHON) scripts/vt_mix.py $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/vt_mix.py $(RESULTS)/3_place.odb

# three SLVT cells in four must fail the 35% bound
vt-mix-fails:
	! $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_bad.def

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/csid/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/csid/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/csid/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/csid/$(FLOW_VARIANT)

# the whole level from a clean checkout to GDS and the views, then the sign-off command and the
# project's own checks on the final database, with the leakage recovery built beside them; the
# recovered copy's sign-off follows, since two sign-off runs at once would share the memory
# that each of them needs. Both record their figures in runs/signoff.csv.
# make signoff builds and signs off release 1.3 (variant lp, an ECO on release 1.2's placement);
# make signoff-1.2 does the same for release 1.2 alone.
SIGNOFF_RECORD ?= --record
signoff: lp-release-signoff

signoff-1.2: release-signoff

# the same for any variant
release-signoff: final
	$(MAKE) views
	$(MAKE) -j2 signoff-csid recover-build
	$(MAKE) signoff-recovered-run

signoff-csid:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD)
	$(MAKE) scan-shift-fails PLACED_ODB=$(RESULTS)/6_final.odb
	$(MAKE) xcheck xcheck-fails check-floorplan check-floorplan-fails vt-mix-fails
	$(PYTHON) scripts/vt_mix.py $(RESULTS)/6_final.odb

# one stage alone, restarted from the saved database of the stage before it
stage-%:
	$(ORFS) do-$*

# Release 1.3, the low-power variant: the released RTL with eco/lp_power.patch and eco/report_order.patch
# applied to a copy in build/lp/rtl, built as flow variant lp and recovered as lp_recovered, each with a
# sign-off configuration of its own, so that release 1.2 stays buildable beside it. Any target of this file
# runs on the variant as lp-TARGET, for example make lp-place or make lp-signoff.
LP_SRC = build/lp
LP_JSON = $(LP_SRC)/design.json
LP_ARGS = FLOW_VARIANT=lp ECO_FROM=base ECO_LATE_LEAF_HOIST=1 SWAP_PORT_TARGET=25 DESIGN_JSON=$(LP_JSON) SIGNOFF_CONFIG=signoff/csid_lp.toml \
	RECOVER_VARIANT=lp_recovered RECOVER_CONFIG=signoff/csid_lp_recovered.toml SIGNOFF_NAME=csid_lp

# the copies are rewritten only where their content changes, since ORFS remakes synthesis by date
lp-rtl:
	rm -rf $(LP_SRC)/patched
	mkdir -p $(LP_SRC)/patched $(LP_SRC)/rtl
	cp -r rtl $(LP_SRC)/patched/rtl
	patch -p1 -s -d $(LP_SRC)/patched < eco/lp_power.patch
	patch -p1 -s -d $(LP_SRC)/patched < eco/report_order.patch
	rsync -rc --delete $(LP_SRC)/patched/rtl/ $(LP_SRC)/rtl/
	$(PYTHON) scripts/variant_json.py design.json $(LP_SRC) > $(LP_JSON).new
	if cmp -s $(LP_JSON).new $(LP_JSON); then rm $(LP_JSON).new; else mv $(LP_JSON).new $(LP_JSON); fi

lp-%: lp-rtl
	$(MAKE) $* $(LP_ARGS)

# Release 2.0, the 1.25 GHz grade: release 1.3's RTL with grade/speed_1250.patch applied to a copy in
# build/1250/rtl, synthesized afresh at a core period of 800 ps as flow variant 1250 and recovered as
# 1250_recovered, in the 1.125 GHz grade's outline, pins and grid. Any target of this file runs on it
# as 1250-TARGET, for example make 1250-place. Each PE and each requantizer lane is mapped on its own,
# and the resizer's buffers that land outside the rows are pulled back before legalization
# (runs/020_placement_swing.rst). Each PE with its operand copies is placed as a cluster first
# (runs/022_torn_loop.rst). The recovery leaves the PE accumulate loop in its flavour. The
# outline is the 1.125 GHz grade's, so the floorplan check reports the netlist's utilization in it
# without judging it against the 54% that sized that outline.
GRADE_SRC = build/1250
GRADE_JSON = $(GRADE_SRC)/design.json
GRADE_PATCH = grade/speed_1250.patch
GRADE_PERIOD_NS = 0.8
GRADE_ARGS = FLOW_VARIANT=1250 CORE_PERIOD=800 DESIGN_JSON=$(GRADE_JSON) SYNTH_KEEP_UNITS='*csid_pe?csid* *csid_requant_lane?csid*' \
	PRE_RESIZE_TCL=$(CURDIR)/flow/scripts/rows_pull.tcl POST_RESIZE_TCL=$(CURDIR)/flow/scripts/rows_pull.tcl \
	PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/scripts/loop_clusters.tcl PLACE_LOOP_CLUSTERS='*.u_pe.* *.u_operand.*' \
	PLACE_CLUSTER_GROUP='^(.*\.g_pe\[[0-9]+\])\.' \
	ECO_LATE_LEAF_HOIST=1 SWAP_PORT_TARGET=25 SWAP_PORT_CORNERS="slow fast" FLOORPLAN_ARGS="--start-utilization 0" \
	SIGNOFF_CONFIG=signoff/csid_1250.toml RECOVER_VARIANT=1250_recovered RECOVER_CONFIG=signoff/csid_1250_recovered.toml \
	SIGNOFF_NAME=csid_1250 RECOVER_KEEP_LOOPS='*.u_pe.sum* *.u_pe.carry*'

# the copies are rewritten only where their content changes, since ORFS remakes synthesis by date
grade-rtl: lp-rtl
	rm -rf $(GRADE_SRC)/patched
	mkdir -p $(GRADE_SRC)/patched $(GRADE_SRC)/rtl
	cp -r $(LP_SRC)/rtl $(GRADE_SRC)/patched/rtl
	if [ -s $(GRADE_PATCH) ]; then patch -p1 -s -d $(GRADE_SRC)/patched < $(GRADE_PATCH); fi
	rsync -rc --delete $(GRADE_SRC)/patched/rtl/ $(GRADE_SRC)/rtl/
	$(PYTHON) scripts/variant_json.py design.json $(GRADE_SRC) clk=$(GRADE_PERIOD_NS) > $(GRADE_JSON).new
	if cmp -s $(GRADE_JSON).new $(GRADE_JSON); then rm $(GRADE_JSON).new; else mv $(GRADE_JSON).new $(GRADE_JSON); fi

1250-%: grade-rtl
	$(MAKE) $* $(GRADE_ARGS)
