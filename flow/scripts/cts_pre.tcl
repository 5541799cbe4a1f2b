# sram clock pins off the register tree
# The tree builder would put the macros on a macro tree of their own, clocked far ahead of the
# registers. They are hung on the register tree again after it is built.
# A macro behind a clock gate of its own (release 1.3) keeps its gate: the gate's clock pin is
# taken off instead, and the gate joins the tree beside the macro in place of the tap buffer.
proc macro_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/clk is unconnected before the tree"
  }
  set driver [macro_clock_driver $net]
  set driver_master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
  if {[string match ICG* $driver_master]} {
    if {[llength [$net getITerms]] != 2} {
      error "cts: the clock gate [$driver getName] of [$inst getName] drives more than the macro"
    }
    set gate_pin [$driver findITerm CLK]
    set root [$gate_pin getNet]
    if {$root eq "NULL"} {
      error "cts: [$driver getName]/CLK is unconnected before the tree"
    }
    lappend ::macro_clock_pins [list [$inst getName] [$root getName] [$driver getName]]
    $gate_pin disconnect
    continue
  }
  # a buffer between a gate and its macro would lose the gate below
  if {[string match BUF* $driver_master]} {
    set above [[$driver findITerm A] getNet]
    if {$above ne "NULL"} {
      set above_driver [macro_clock_driver $above]
      if {$above_driver ne "NULL" && [string match ICG* [[$above_driver getMaster] getName]]} {
        error "cts: [$inst getName]/clk is behind [$driver getName] below a clock gate"
      }
    }
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName] {}]
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
