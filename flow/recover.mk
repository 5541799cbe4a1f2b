RECOVER_VARIANT ?= recovered
RECOVER_RESULTS = $(FLOW_WORK)/results/asap7/csid/$(RECOVER_VARIANT)
RECOVER_REPORTS = $(FLOW_WORK)/reports/asap7/csid/$(RECOVER_VARIANT)
RECOVER_ORFS = $(ORFS) FLOW_VARIANT=$(RECOVER_VARIANT)

# the start is csid's final database, with the parasitics that its final stage extracted
RECOVER_INPUT ?= $(RESULTS)/6_final.odb
RECOVER_INPUT_SDC ?= $(RESULTS)/6_final.sdc
RECOVER_SPEF_SLOW ?= $(RESULTS)/6_final.spef
RECOVER_SPEF_FAST ?= $(RESULTS)/6_final.spef
RECOVER_RVT_TARGET ?= 31
# registers of loops whose cells keep their flavour (vt_recover.tcl); empty for releases 1.2 and 1.3
RECOVER_KEEP_LOOPS ?=
# the sign-off configuration of the recovered copy, and the name of the main database's sign-off run
# whose workload activity the leakage report takes (release 1.3: make lp-signoff sets both)
RECOVER_CONFIG ?= signoff/csid_recovered.toml
SIGNOFF_NAME ?= csid
RECOVER_ACTIVITY ?= build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl

.PHONY: recover recover-swap recover-finish recover-views recover-vt-mix recover-vt-mix-fails leakage-report signoff-recovered recover-build signoff-recovered-run

recover:
	$(MAKE) recover-swap
	$(MAKE) recover-finish

# Vt swaps on a copy of the final database, written as the recovered variant's routed database
recover-swap:
	mkdir -p $(RECOVER_RESULTS)
	RECOVER_INPUT=$(abspath $(RECOVER_INPUT)) RECOVER_OUTPUT=$(abspath $(RECOVER_RESULTS))/5_route.odb \
	RECOVER_SPEF_SLOW=$(abspath $(RECOVER_SPEF_SLOW)) RECOVER_SPEF_FAST=$(abspath $(RECOVER_SPEF_FAST)) \
	RECOVER_RVT_TARGET=$(RECOVER_RVT_TARGET) RECOVER_KEEP_LOOPS='$(RECOVER_KEEP_LOOPS)' \
		$(RECOVER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_recover.tcl RUN_LOG_NAME_STEM=5_6_vt_recover
	cp $(RECOVER_INPUT_SDC) $(RECOVER_RESULTS)/5_route.sdc

# The swaps keep every cell's place, pins and wires, so the recovered copy takes the main flow's
# finishing stage as it is: final database, DEF, netlist, SPEF and the merged GDS.
recover-finish:
	$(RECOVER_ORFS) do-finish
	$(RECOVER_ORFS) do-gds

recover-views:
	$(MAKE) views FLOW_VARIANT=$(RECOVER_VARIANT)

recover-vt-mix:
	$(PYTHON) scripts/vt_mix.py $(RECOVER_RESULTS)/6_final.odb --min-rvt 30

# no RVT cell among four must fail the RVT floor
recover-vt-mix-fails:
	! $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_bad.def --max-slvt 100 --min-rvt 30

# Vt mix, leakage and power before and after recovery, from the bench's workload activity
leakage-report:
	$(PYTHON) scripts/leakage_report.py --activity $(RECOVER_ACTIVITY) \
		--before $(RECOVER_INPUT) $(RECOVER_SPEF_SLOW) \
		--after $(RECOVER_RESULTS)/6_final.odb $(RECOVER_RESULTS)/6_final.spef \
		--out $(RECOVER_REPORTS)/leakage

# after csid's own sign-off run, whose workload activity the leakage report takes
signoff-recovered:
	$(MAKE) recover-build
	$(MAKE) signoff-recovered-run

recover-build:
	$(MAKE) recover
	$(MAKE) recover-views

# The scan shift and the Vt mix run on the delivered database too. The floorplan check reads the
# placed database, whose chains have no hold buffers yet; the recovery's frozen table holds the
# outline, pins and placement to it.
signoff-recovered-run:
	signoff run $(RECOVER_CONFIG) $(SIGNOFF_RECORD)
	$(MAKE) scan-shift PLACED_ODB=$(RECOVER_RESULTS)/6_final.odb
	$(MAKE) recover-vt-mix recover-vt-mix-fails leakage-report
