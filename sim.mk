SIGNOFF_CONFIG ?= signoff/csid.toml

.PHONY: cases model-test unit bench mutants coverage xcheck xcheck-fails ci ci-function ci-tests ci-layout ci-early ci-floorplan grade-unit csr-equiv csr-equiv-fails

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

unit:
	$(MAKE) -C tests/unit all

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage

# the RTL of DESIGN_JSON: the released one, or a variant's copy (make lp-xcheck)
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

xcheck:
	scripts/xcheck.sh build/xcheck "$(RTL_FILES)"

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# The function checks and the flow through placement run side by side, the flow on FLOW_CPUS and
# the checks on the cores that are left.
CI_CORES ?= $(shell n=$$(nproc); echo $$(( n > 10 ? n - 8 : 2 )))

# CI checks release 2.0, the 1.25 GHz grade: release 1.3's RTL (the released RTL with eco/lp_power.patch)
# with grade/speed_1250.patch applied, made once by make grade-rtl before the branches start. The
# function group and the four-state reset simulation take that RTL, and the four-state reset
# simulation takes release 1.2's and release 1.3's RTL too. The unit benches test the released RTL's
# units and the units that release 2.0 changes. The flow through global placement, the early sign-off
# run and the floorplan check are release 2.0's at 800 ps. The sign-off command's function group
# starts at once, since its mutant analysis takes most of the branch; the model's checks, the unit
# benches and the four-state reset simulations run beside it.
CI_CONFIG ?= signoff/csid_1250.toml
ci:
	$(MAKE) grade-rtl
	$(MAKE) -j3 ci-function ci-tests ci-layout

ci-tests: model-check unit xcheck
	$(MAKE) xcheck DESIGN_JSON=$(LP_JSON)
	$(MAKE) xcheck DESIGN_JSON=$(GRADE_JSON)
	$(MAKE) grade-unit
	$(MAKE) csr-equiv csr-equiv-fails
	$(MAKE) turnaround-check

# the unit benches of the units that release 2.0 changes, and the engine's, on its RTL, with its
# requantizer lane against release 1.3's
grade-unit:
	$(MAKE) -C tests/unit r1 r2 r3-csr r5-requant-equiv r5-requant-equiv-fails R1_RTL=../../$(GRADE_SRC)/rtl R1_BUILD=../../build/1250_unit/r1 R1_SOFTMAX_STAGE=6 \
		R2_RTL=../../$(GRADE_SRC)/rtl R2_BUILD=../../build/1250_unit/r2 R3_RTL=../../$(GRADE_SRC)/rtl R3_BUILD=../../build/1250_unit/r3

# Release 2.0's status counters against release 1.3's, by sequential equivalence (Yosys); a copy that
# drops a frame counted in the cycle of a clearing write must fail it
csr-equiv:
	scripts/unit_equiv.sh csid_csr $(LP_SRC)/rtl/csid_csr.sv $(GRADE_SRC)/rtl/csid_csr.sv build/equiv/csr

csr-equiv-fails:
	mkdir -p build/equiv/csr_bad
	sed "s/clear_errors ? {31'd0, frame_sent_error}/clear_errors ? 32'd0/" $(GRADE_SRC)/rtl/csid_csr.sv > build/equiv/csr_bad/csid_csr.sv
	grep -q "clear_errors ? 32'd0 :" build/equiv/csr_bad/csid_csr.sv
	if scripts/unit_equiv.sh csid_csr $(LP_SRC)/rtl/csid_csr.sv build/equiv/csr_bad/csid_csr.sv build/equiv/csr_bad; then \
		echo "csr-equiv-fails: not caught"; exit 1; else echo "csr-equiv-fails: caught"; fi

ci-function:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES)

# CI takes the flow through global placement, where the scan chains are stitched. The early sign-off
# run reads that database; the floorplan check needs legal rows, so it reads the same placement
# legalized without the flow's repair, beside the early run. Release 2.0's second global placement,
# which undoes the PE clusters, is left out, since it would double the branch's time.
ci-layout:
	$(MAKE) 1250-place-gp PLACE_REFINE=0
	$(MAKE) -j2 1250-ci-early 1250-ci-floorplan

ci-early:
	$(MAKE) early EARLY_ODB=$(RESULTS)/3_3_place_gp.odb

ci-floorplan:
	$(MAKE) legalize-gp
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(RESULTS)/3_8_legalized_gp.odb

PLACED_ODB ?= $(RESULTS)/3_place.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt

scan-shift:
	scripts/scan_shift.sh $(PLACED_ODB) $(SCAN_CHAINS) build/scan

# a chain list with one flop left out must fail the shift
scan-shift-fails: scan-shift
	mkdir -p build/scan_bad
	awk '!/^0 0 / || done++' $(SCAN_CHAINS) > build/scan_bad/chains.txt
	lengths=$$(awk '!/^#/ {count[$$1]++} END {for (chain = 0; chain < 9; chain++) printf "+length%d=%d ", chain, count[chain]}' build/scan_bad/chains.txt); \
	if build/scan/obj/Vcsid_scan_tb $$lengths | grep -q '^SCAN FAIL'; then echo "scan-shift-fails: caught"; else echo "scan-shift-fails: not caught"; exit 1; fi

# a skid buffer whose valid keeps its state through reset must fail the check
xcheck-fails:
	mkdir -p build/xcheck_bad
	sed 's/^      out_valid <= 1.b0;/      out_valid <= out_valid;/' $(filter %/csid_skid.sv,$(RTL_FILES)) > build/xcheck_bad/csid_skid.sv
	grep -q 'out_valid <= out_valid;' build/xcheck_bad/csid_skid.sv
	files="$(patsubst %/csid_skid.sv,build/xcheck_bad/csid_skid.sv,$(RTL_FILES))"; \
	if scripts/xcheck.sh build/xcheck_bad "$$files"; then echo "xcheck-fails: not caught"; exit 1; else echo "xcheck-fails: caught"; fi

# Each patch adds one register on the layer turnaround chain of a copy of release 2.0's RTL, and a
# turnaround assertion must then fail while the bench's answers still pass. The operand stage is not
# caught, because the assertion adds the operand path's delay as a constant, so this target fails
# until the assertion measures that path. Only the mixed network's run catches the write stage, since
# elsewhere the last tile of a layer ends in a padded column, which the assertion counts from.
TURNAROUND_PATCHES = operand_stage write_stage

.PHONY: turnaround-margin
turnaround-margin:
	tests/turnaround/margin.sh $(GRADE_JSON) $(GRADE_SRC) build/turnaround $(TURNAROUND_PATCHES)

# The turnaround monitor, bound into csid_engine with the locked bench, measures every layer boundary
# of the bench's runs on release 2.0's and release 1.3's RTL, and must flag each turnaround-margin
# patch on a copy of release 2.0's RTL.
TURNAROUND_CHECK_DIR ?= build/turnaround_check

.PHONY: turnaround-check
turnaround-check:
	tests/turnaround/check.sh "release 2.0" $(GRADE_JSON) $(GRADE_SRC) $(TURNAROUND_CHECK_DIR)/grade $(TURNAROUND_PATCHES)
	tests/turnaround/check.sh "release 1.3" $(LP_JSON) $(LP_SRC) $(TURNAROUND_CHECK_DIR)/lp
