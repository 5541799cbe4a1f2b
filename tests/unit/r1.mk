.PHONY: r1 r1-array r1-requant r1-softmax r1-vectors r1-array-c3 r1-array-c4 r1-array-c5 r1-array-c6

all: r1

r1: r1-array r1-requant r1-softmax

R1_BUILD := ../../build/r1/unit
R1_RTL := ../../rtl
R1_COLUMNS := 3 4 5 6
R1_PYTHON := python3
R1_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# the clock gate wrapper holds an _L cell, and the kit models only the _R one
$(R1_BUILD)/icg_cells.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' $< > $@
	grep -q 'module ICGx1_ASAP7_75t_L' $@

$(R1_BUILD)/vectors/stamp: gen_unit_vectors.py ../../model/csid_model.py
	$(R1_PYTHON) gen_unit_vectors.py $(@D)
	touch $@

r1-vectors: $(R1_BUILD)/vectors/stamp

R1_GATE := $(R1_RTL)/csid_clock_gate.sv $(R1_BUILD)/icg_cells.v
R1_ARRAY := $(R1_RTL)/csid_pkg.sv $(R1_RTL)/csid_pe.sv $(R1_RTL)/csid_operand_copy.sv $(R1_RTL)/csid_array.sv $(R1_GATE)
R1_REQUANT := $(R1_RTL)/csid_pkg.sv $(R1_RTL)/csid_requant_lane.sv $(R1_RTL)/csid_requant.sv $(R1_GATE)
R1_SOFTMAX := $(R1_RTL)/csid_pkg.sv $(R1_RTL)/csid_softmax_lane.sv $(R1_RTL)/csid_softmax.sv $(R1_GATE)

$(R1_BUILD)/requant/Vcsid_requant_tb: csid_requant_tb.sv $(R1_REQUANT)
	$(R1_VERILATOR) --Mdir $(@D) --top-module csid_requant_tb $(R1_REQUANT) $< > $(@D).build.log 2>&1 \
	  || (tail -30 $(@D).build.log; false)

R1_SOFTMAX_STAGE ?= 5
$(R1_BUILD)/softmax/Vcsid_softmax_tb: csid_softmax_tb.sv $(R1_SOFTMAX)
	$(R1_VERILATOR) -GSUM_STAGE=$(R1_SOFTMAX_STAGE) --Mdir $(@D) --top-module csid_softmax_tb $(R1_SOFTMAX) $< > $(@D).build.log 2>&1 \
	  || (tail -30 $(@D).build.log; false)

# a run passes on exit status 0 and a closing line with no errors
define r1_run
	$(1) +vectors=$(R1_BUILD)/vectors/$(2) > $(R1_BUILD)/$(3).log 2>&1; status=$$?; tail -3 $(R1_BUILD)/$(3).log; \
	test $$status -eq 0 && grep -q ' 0 errors$$' $(R1_BUILD)/$(3).log
endef

define r1_array
$(R1_BUILD)/array_c$(1)/Vcsid_array_tb: csid_array_tb.sv $(R1_ARRAY)
	$(R1_VERILATOR) -GCOLUMNS=$(1) --Mdir $$(@D) --top-module csid_array_tb $(R1_ARRAY) $$< > $$(@D).build.log 2>&1 \
	  || (tail -30 $$(@D).build.log; false)

r1-array-c$(1): $(R1_BUILD)/vectors/stamp $(R1_BUILD)/array_c$(1)/Vcsid_array_tb
	$$(call r1_run,$(R1_BUILD)/array_c$(1)/Vcsid_array_tb,array_c$(1).vec,array_c$(1))
endef
$(foreach columns,$(R1_COLUMNS),$(eval $(call r1_array,$(columns))))

r1-array: $(foreach columns,$(R1_COLUMNS),r1-array-c$(columns))

r1-requant: $(R1_BUILD)/vectors/stamp $(R1_BUILD)/requant/Vcsid_requant_tb
	$(call r1_run,$(R1_BUILD)/requant/Vcsid_requant_tb,requant.vec,requant)

r1-softmax: $(R1_BUILD)/vectors/stamp $(R1_BUILD)/softmax/Vcsid_softmax_tb
	$(call r1_run,$(R1_BUILD)/softmax/Vcsid_softmax_tb,softmax.vec,softmax)
