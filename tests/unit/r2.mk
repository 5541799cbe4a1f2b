.PHONY: r2 r2-vectors r2-reference r2-saturation r2-interlock r2-c4 r2-c5 r2-c6

all: r2

r2: r2-reference r2-saturation r2-interlock r2-c4 r2-c5 r2-c6

R2_BUILD := ../../build/r2/unit
R2_RTL := ../../rtl
R2_KIT := $(FLOW_HOME)/platforms/asap7/verilog
R2_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# The kit's fakeram model ORs a write into the old word, and the clock gate wrapper holds an
# _L cell that the kit models only as _R: both are used as corrected copies.
$(R2_BUILD)/fakeram_256x64.v: $(R2_KIT)/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(R2_BUILD)/icg_cells.v: $(R2_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' $< > $@
	grep -q 'module ICGx1_ASAP7_75t_L' $@

$(R2_BUILD)/vectors/stamp: gen_engine_vectors.py ../../model/csid_model.py ../../model/reference_network.py
	python3 gen_engine_vectors.py $(@D)
	touch $@

r2-vectors: $(R2_BUILD)/vectors/stamp

R2_ENGINE := $(addprefix $(R2_RTL)/,csid_pkg.sv csid_clock_gate.sv csid_sram_256x64.sv csid_pe.sv csid_operand_copy.sv csid_array.sv \
  csid_requant_lane.sv csid_requant.sv csid_softmax_lane.sv csid_softmax.sv csid_sequencer.sv \
  csid_operand_router.sv csid_layer_writer.sv csid_engine.sv) $(R2_BUILD)/fakeram_256x64.v $(R2_BUILD)/icg_cells.v

define r2_engine
$(R2_BUILD)/engine_c$(1)/Vcsid_engine_tb: csid_engine_tb.sv $(R2_ENGINE)
	$(R2_VERILATOR) -GCOLUMNS=$(1) --Mdir $$(@D) --top-module csid_engine_tb $(R2_ENGINE) $$< > $$(@D).build.log 2>&1 \
	  || (tail -30 $$(@D).build.log; false)
endef
$(foreach columns,3 4 5 6,$(eval $(call r2_engine,$(columns))))

# a run passes on exit status 0 and its PASS line, with no FAIL line
define r2_run
	$(1) +vectors=$(R2_BUILD)/vectors/$(2) $(3) > $(R2_BUILD)/$(4).log 2>&1; status=$$?; grep -e '^report' -e '^PASS' -e '^FAIL' -e 'Assertion' $(R2_BUILD)/$(4).log | tail -6; \
	test $$status -eq 0 && grep -q '^PASS' $(R2_BUILD)/$(4).log && ! grep -q -e '^FAIL' -e '%Error' $(R2_BUILD)/$(4).log
endef

r2-reference: $(R2_BUILD)/vectors/stamp $(R2_BUILD)/engine_c3/Vcsid_engine_tb
	$(call r2_run,$(R2_BUILD)/engine_c3/Vcsid_engine_tb,engine_reference.vec,,engine_reference)

r2-saturation: $(R2_BUILD)/vectors/stamp $(R2_BUILD)/engine_c3/Vcsid_engine_tb
	$(call r2_run,$(R2_BUILD)/engine_c3/Vcsid_engine_tb,engine_saturation.vec,,engine_saturation)

r2-interlock: $(R2_BUILD)/vectors/stamp $(R2_BUILD)/engine_c3/Vcsid_engine_tb
	$(call r2_run,$(R2_BUILD)/engine_c3/Vcsid_engine_tb,engine_reference.vec,+interlock=300,engine_interlock)

define r2_columns
r2-c$(1): $(R2_BUILD)/vectors/stamp $(R2_BUILD)/engine_c$(1)/Vcsid_engine_tb
	$$(call r2_run,$(R2_BUILD)/engine_c$(1)/Vcsid_engine_tb,engine_reference.vec,,engine_c$(1))
endef
$(foreach columns,4 5 6,$(eval $(call r2_columns,$(columns))))
