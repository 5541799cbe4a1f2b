.PHONY: r5-requant-equiv r5-requant-equiv-fails

R5_GOLD_RTL := ../../build/lp/rtl
R5_RTL := ../../build/1250/rtl
R5_BUILD := ../../build/1250_unit/r5
R5_CYCLES := 16000000
R5_SEED := 1
R5_VERILATOR := verilator --binary --timing --assert -j 3 -O3 --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# the clock gate wrapper holds an _L cell, and the kit models only the _R one
$(R5_BUILD)/icg_cells.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' $< > $@
	grep -q 'module ICGx1_ASAP7_75t_L' $@

# the old lane is compiled against the new package and clock gate, so both must match release 1.3
$(R5_BUILD)/gold/csid_requant_lane_gold.sv: $(R5_GOLD_RTL)/csid_requant_lane.sv $(R5_GOLD_RTL)/csid_pkg.sv $(R5_RTL)/csid_pkg.sv \
  $(R5_GOLD_RTL)/csid_clock_gate.sv $(R5_RTL)/csid_clock_gate.sv
	mkdir -p $(@D)
	cmp $(R5_GOLD_RTL)/csid_pkg.sv $(R5_RTL)/csid_pkg.sv
	cmp $(R5_GOLD_RTL)/csid_clock_gate.sv $(R5_RTL)/csid_clock_gate.sv
	sed 's/^module csid_requant_lane (/module csid_requant_lane_gold (/' $< > $@
	grep -q '^module csid_requant_lane_gold (' $@

# broken copies of the new lane: no tie to even, and an int8 limit one bit late
R5_BREAK_tie := s/shifted\[0\] & ~tie/shifted[0]/
R5_BREAK_limit := s/{1'b1, kept}/{kept, 1'b0}/

define r5_broken
$(R5_BUILD)/broken_$(1)/csid_requant_lane.sv: $(R5_RTL)/csid_requant_lane.sv
	mkdir -p $$(@D)
	sed "$(R5_BREAK_$(1))" $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach break,tie limit,$(eval $(call r5_broken,$(break))))

R5_COMMON := $(R5_RTL)/csid_pkg.sv $(R5_RTL)/csid_clock_gate.sv $(R5_BUILD)/icg_cells.v $(R5_BUILD)/gold/csid_requant_lane_gold.sv

define r5_bench
$(R5_BUILD)/$(1)/Vcsid_requant_lane_equiv_tb: csid_requant_lane_equiv_tb.sv $(R5_COMMON) $(2)
	mkdir -p $$(@D)
	$(R5_VERILATOR) --Mdir $$(@D) --top-module csid_requant_lane_equiv_tb $(R5_COMMON) $(2) $$< > $$(@D).build.log 2>&1 \
	  || (tail -30 $$(@D).build.log; false)
endef
$(eval $(call r5_bench,equiv,$(R5_RTL)/csid_requant_lane.sv))
$(foreach break,tie limit,$(eval $(call r5_bench,equiv_$(break),$(R5_BUILD)/broken_$(break)/csid_requant_lane.sv)))

# a run passes on exit status 0 and its PASS line, with no failure printed
define r5_run
	$(1) +cycles=$(R5_CYCLES) +verilator+seed+$(R5_SEED) +verilator+rand+reset+2 > $(R5_BUILD)/$(2).log 2>&1; \
	status=$$?; grep -e '^PASS' -e '^FAIL' -e '%Error' $(R5_BUILD)/$(2).log | tail -4; \
	test $$status -eq 0 && grep -q '^PASS.* 0 errors$$' $(R5_BUILD)/$(2).log && ! grep -q -e '^FAIL' -e '%Error' $(R5_BUILD)/$(2).log
endef

r5-requant-equiv: $(R5_BUILD)/equiv/Vcsid_requant_lane_equiv_tb
	$(call r5_run,$<,requant_equiv)

# each broken copy must fail the bench
define r5_fails
	if ( $(call r5_run,$(R5_BUILD)/equiv_$(1)/Vcsid_requant_lane_equiv_tb,requant_equiv_$(1)) ); then \
	  echo "r5-requant-equiv-fails: broken copy $(1) passed"; false; else echo "r5-requant-equiv-fails: broken copy $(1) caught"; fi
endef

r5-requant-equiv-fails: $(R5_BUILD)/equiv_tie/Vcsid_requant_lane_equiv_tb $(R5_BUILD)/equiv_limit/Vcsid_requant_lane_equiv_tb
	$(call r5_fails,tie)
	$(call r5_fails,limit)
