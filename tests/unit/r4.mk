.PHONY: r4 r4-sram r4-fifo r4-ring r4-models

all: r4

r4: r4-sram r4-fifo r4-ring

R4_BUILD := ../../build/r4/unit
R4_RTL := ../../rtl
R4_KIT := $(FLOW_HOME)/platforms/asap7/verilog
R4_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps

# The kit's fakeram model ORs a write into the old word: use a corrected copy.
$(R4_BUILD)/fakeram_256x64.v: $(R4_KIT)/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

R4_SRAM := $(R4_RTL)/csid_pkg.sv $(R4_RTL)/csid_sram_256x64.sv
R4_FIFO := $(R4_RTL)/csid_pkg.sv $(R4_RTL)/csid_sync.sv $(R4_RTL)/csid_async_fifo.sv $(R4_RTL)/csid_reset_ctrl.sv
R4_RING := $(R4_FIFO) $(R4_RTL)/csid_ring.sv
R4_FIFO_LATE := $(filter-out %/csid_sync.sv,$(R4_FIFO)) csid_sync_random.sv
R4_RING_LATE := $(filter-out %/csid_sync.sv,$(R4_RING)) csid_sync_random.sv

$(R4_BUILD)/sram/Vcsid_sram_tb: csid_sram_tb.sv $(R4_SRAM) $(R4_BUILD)/fakeram_256x64.v
	$(R4_VERILATOR) --Mdir $(@D) --top-module csid_sram_tb $(R4_SRAM) $(R4_BUILD)/fakeram_256x64.v $< > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

$(R4_BUILD)/fifo/Vcsid_fifo_tb: csid_fifo_tb.sv $(R4_FIFO)
	$(R4_VERILATOR) --Mdir $(@D) --top-module csid_fifo_tb $(R4_FIFO) $< > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

$(R4_BUILD)/ring/Vcsid_ring_tb: csid_ring_tb.sv $(R4_RING)
	$(R4_VERILATOR) --Mdir $(@D) --top-module csid_ring_tb $(R4_RING) $< > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

# the same benches with synchronizers that resolve late at random
$(R4_BUILD)/fifo_late/Vcsid_fifo_tb: csid_fifo_tb.sv $(R4_FIFO_LATE)
	$(R4_VERILATOR) --Mdir $(@D) --top-module csid_fifo_tb $(R4_FIFO_LATE) $< > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

$(R4_BUILD)/ring_late/Vcsid_ring_tb: csid_ring_tb.sv $(R4_RING_LATE)
	$(R4_VERILATOR) --Mdir $(@D) --top-module csid_ring_tb $(R4_RING_LATE) $< > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

# a run passes on its exit status and its PASS line, with no failure printed
define r4_run
	$(1) $(2) > $(R4_BUILD)/$(3).log 2>&1; status=$$?; grep -v '^- ' $(R4_BUILD)/$(3).log | tail -5; \
	test $$status -eq 0 && grep -q '^PASS' $(R4_BUILD)/$(3).log && ! grep -q -e '^FAIL' -e '%Error' $(R4_BUILD)/$(3).log
endef

r4-sram: $(R4_BUILD)/sram/Vcsid_sram_tb
	$(call r4_run,$<,+verilator+seed+1,sram)

r4-fifo: $(R4_BUILD)/fifo/Vcsid_fifo_tb $(R4_BUILD)/fifo_late/Vcsid_fifo_tb
	$(call r4_run,$<,+verilator+seed+1,fifo_nominal)
	$(call r4_run,$<,+verilator+seed+2 +core_ps=1000 +ring_ps=2600,fifo_close)
	$(call r4_run,$<,+verilator+seed+3 +steps=1500,fifo_long)
	$(call r4_run,$(word 2,$^),+verilator+seed+4 +steps=1500,fifo_late)

r4-ring: $(R4_BUILD)/ring/Vcsid_ring_tb $(R4_BUILD)/ring_late/Vcsid_ring_tb
	$(call r4_run,$<,+verilator+seed+1,ring_nominal)
	$(call r4_run,$<,+verilator+seed+2 +slow,ring_slow)
	$(call r4_run,$<,+verilator+seed+3 +frames=6000,ring_long)
	$(call r4_run,$(word 2,$^),+verilator+seed+4 +frames=6000,ring_late)
