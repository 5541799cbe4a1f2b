.PHONY: r3 r3-formatter r3-loader r3-csr r3-control

all: r3

r3: r3-formatter r3-loader r3-csr r3-control

R3_BUILD := ../../build/r3/unit
R3_RTL := ../../rtl
R3_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# The clock gate wrapper holds an _L cell, and the kit models only the _R one.
$(R3_BUILD)/icg_cells.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' $< > $@
	grep -q 'module ICGx1_ASAP7_75t_L' $@

R3_GATE := $(R3_RTL)/csid_clock_gate.sv $(R3_BUILD)/icg_cells.v
R3_FORMATTER := $(R3_RTL)/csid_pkg.sv $(R3_RTL)/csid_skid.sv $(R3_RTL)/csid_formatter.sv
R3_LOADER := $(R3_RTL)/csid_pkg.sv $(R3_RTL)/csid_skid.sv $(R3_RTL)/csid_model_loader.sv $(R3_RTL)/csid_config.sv $(R3_GATE)
R3_CSR := $(R3_RTL)/csid_pkg.sv $(R3_RTL)/csid_csr.sv
R3_CONTROL := $(R3_LOADER) $(R3_RTL)/csid_report_in.sv $(R3_RTL)/csid_core_ctrl.sv $(R3_RTL)/csid_formatter.sv \
  $(R3_RTL)/csid_csr.sv

define r3_bench
$(R3_BUILD)/$(1)/V$(2): $(2).sv $(3)
	mkdir -p $$(@D)
	$(R3_VERILATOR) --Mdir $$(@D) --top-module $(2) $(3) $$< > $$(@D).build.log 2>&1 || (tail -30 $$(@D).build.log; false)
endef
$(eval $(call r3_bench,formatter,csid_formatter_tb,$(R3_FORMATTER)))
$(eval $(call r3_bench,loader,csid_loader_tb,$(R3_LOADER)))
$(eval $(call r3_bench,csr,csid_csr_tb,$(R3_CSR)))
$(eval $(call r3_bench,control,csid_control_tb,$(R3_CONTROL)))

# a run passes on its exit status and its PASS line, with no failure printed
define r3_run
	$(1) $(2) > $(R3_BUILD)/$(3).log 2>&1; status=$$?; grep -v '^- ' $(R3_BUILD)/$(3).log | tail -2; \
	test $$status -eq 0 && grep -q '^PASS' $(R3_BUILD)/$(3).log && ! grep -q -e '^FAIL' -e '%Error' $(R3_BUILD)/$(3).log
endef

r3-formatter: $(R3_BUILD)/formatter/Vcsid_formatter_tb
	$(call r3_run,$<,+verilator+seed+1 +mode=high,formatter_high)
	$(call r3_run,$<,+verilator+seed+2 +mode=even,formatter_even)
	$(call r3_run,$<,+verilator+seed+3 +mode=odd,formatter_odd)
	$(call r3_run,$<,+verilator+seed+4 +mode=random +jobs=60,formatter_random)
	$(call r3_run,$<,+verilator+seed+5 +mode=slow,formatter_slow)

r3-loader: $(R3_BUILD)/loader/Vcsid_loader_tb
	$(call r3_run,$<,+verilator+seed+1,loader)

r3-csr: $(R3_BUILD)/csr/Vcsid_csr_tb
	$(call r3_run,$<,+verilator+seed+1,csr)

r3-control: $(R3_BUILD)/control/Vcsid_control_tb
	$(call r3_run,$<,+verilator+seed+1,control)
