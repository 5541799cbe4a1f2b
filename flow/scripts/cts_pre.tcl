# sram clock pins off the register tree
# The tree builder would put the macros on a macro tree of their own, clocked far ahead of the
# registers. They are hung on the register tree again after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/clk is unconnected before the tree"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
