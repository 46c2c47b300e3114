# ------------------------------------------------------------------
# clock_nets.tcl
# Leaf and trunk nets of both clock trees
# ------------------------------------------------------------------

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# Nets of both trees, split into leaf nets, which reach a register or
# SRAM clock pin, and the trunk nets above them
proc clock_nets {} {
  global block
  set leaves {}
  set trunks {}
  set queue  [list [$block findNet clk] [$block findNet pclk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_sink $iterm]} {
        set leaf 1
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $leaves $trunks]
}
