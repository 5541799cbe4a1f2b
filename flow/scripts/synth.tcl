source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays as flops, word by word
# synth's memory passes merge words and renumber their bits, so that the rtl check cannot pair the
# netlist's registers with the RTL's. The exponent tables have no public name and stay memories.
memory_collect
memory_map {t:$mem_v2} {*/\*} %i

# parallel-prefix carry chains and Booth multipliers, since ripple carries miss the core clock
set synth_args [concat $::env(SYNTH_ARGS) -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# coarse synthesis, keeping the units apart when asked
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  # The softmax lanes are mapped one module at a time and flattened afterwards. Keeping the PE and
  # the requantizer lanes apart as well took placed setup from -42.7 to -24.0 ps, but with 11% more
  # cells and 6.8% more area (runs/011_routable_placement.rst), so they are mapped flat. The PE's
  # operand copies are kept apart only so that they are not merged back into one register.
  setattr -mod -set keep_hierarchy 1 *csid_softmax_lane* *csid_operand_copy*
  # SYNTH_KEEP_UNITS maps more modules on their own. At 800 ps each PE and each requantizer lane is,
  # since ABC recovers area on every path of a flat netlist up to its worst one: the flat mapping put
  # the accumulate loop at -136.8 ps after placement and the PE's own at -12.6 ps, for 1.7% more area,
  # and a requantizer stage of about 370 ps of logic came out at 730 ps flat (runs/020_placement_swing.rst).
  if {[env_var_exists_and_non_empty SYNTH_KEEP_UNITS]} {
    setattr -mod -set keep_hierarchy 1 {*}$::env(SYNTH_KEEP_UNITS)
  }
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# registers keep their RTL names
renames -wire
opt -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# clock gates from register enables, ahead of flop mapping
# SE is tied low here and taken to scan_en by the scan script after floorplan.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
