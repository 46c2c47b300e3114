# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count    12
set domains        {pclk clk}
set lockup_master  DLLx1_ASAP7_75t_R

# ------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------

# A clock net is followed back through buffers, inverters and clock gates
# to its port. Nets are few, so each answer is kept.
proc clock_domain {net} {
  global domain_of
  set start [$net getName]
  if {[info exists domain_of($start)]} {
    return $domain_of($start)
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net $start passes [$driver getName] ($master)"
    }
  }
  set domain_of($start) [[lindex [$net getBTerms] 0] getName]
  return $domain_of($start)
}

set flops {}
foreach domain $domains {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain ni $domains} {
    error "flop [$inst getName] is clocked from $domain"
  }
  set box [$inst getBBox]
  lappend members($domain) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend flops $inst
}
set flop_count [llength $flops]

# ------------------------------------------------------------------
# Chain lengths and their parts in each domain
# ------------------------------------------------------------------

# The domains are laid end to end, pclk first, and cut into chains
# balanced within one flop. Only the chain across the seam holds both.
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set seam  [llength $members([lindex $domains 0])]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set first  [expr {min(max($seam - $start, 0), $length)}]
  set parts($chain) [list $first [expr {$length - $first}]]
  incr start $length
}

# ------------------------------------------------------------------
# Regions and walks
# ------------------------------------------------------------------

# Cuts a set of flops across its longer side, again and again, into
# regions of the given sizes.
proc regions {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $flops]
  set half   [expr {[llength $sizes] / 2}]
  set cut    [tcl::mathop::+ 0 {*}[lrange $sizes 0 $half-1]]
  return [concat [regions [lrange $sorted 0 $cut-1] [lrange $sizes 0 $half-1]] \
                 [regions [lrange $sorted $cut end] [lrange $sizes $half end]]]
}

# Walks a region in horizontal bands, east and west by turns. Bands of
# sqrt(3 A / n) keep the walk shortest for n flops spread over an area A.
proc serpentine {flops} {
  global row_height
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set area   [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                    ([tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band   [expr {max($row_height, sqrt(3.0 * $area / [llength $flops]))}]
  set bands  [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
  }
  set walk {}
  set east 1
  foreach index [lsort -integer [dict keys $bands]] {
    set order [expr {$east ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -real $order -index 1 [dict get $bands $index]] {
      lappend walk [lindex $flop 0]
    }
    set east [expr {!$east}]
  }
  return $walk
}

foreach domain $domains side {0 1} {
  set sizes  {}
  set owners {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $parts($chain) $side] > 0} {
      lappend sizes  [lindex $parts($chain) $side]
      lappend owners $chain
    }
  }
  foreach region [regions $members($domain) $sizes] chain $owners {
    lappend segments($chain) [serpentine $region]
  }
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------

# sync_2ff and reset_sync both name their first stage meta. Such a flop
# may not end a chain or a domain's part of one, as its output would then
# leave the synchronizer, so the nearest other flop is moved behind it.
set first_stage {\.meta(\$|$)}
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set fixed {}
  foreach segment $segments($chain) {
    set last [expr {[llength $segment] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![regexp $first_stage [[lindex $segment $index] getName]]} break
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index < $last} {
      lappend segment [lindex $segment $index]
      set segment [lreplace $segment $index $index]
      incr moved
    }
    lappend fixed $segment
  }
  set segments($chain) $fixed
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Manhattan distance between two cells, for the report's wire estimate
proc distance {from to} {
  global dbu
  set a [$from getBBox]
  set b [$to getBBox]
  return [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
}

set latch_master [$db findMaster $lockup_master]
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %-46s %-46s %s" chain length wire_um head tail lockups]

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set latches  {}
  set index    0
  set wire     0.0
  set last     ""
  foreach segment $segments($chain) {

    # A lockup latch, open while its clock is low, holds the last flop of
    # the first domain for half a cycle, so that the first flop of the next
    # domain still takes the old value under any skew between the clocks.
    if {$index > 0} {
      set source [lindex $segments($chain) $index-1 end]
      set name   scan_lockup_$chain
      set latch  [odb::dbInst_create $block $latch_master $name]
      set net    [odb::dbNet_create $block ${name}_out]
      set box    [$source getBBox]
      $latch setLocation [$box xMax] [$box yMin]
      $latch setOrient [$source getOrient]
      $latch setPlacementStatus PLACED
      [$latch findITerm D]   connect $previous
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm Q]   connect $net
      set previous $net
      set wire     [expr {$wire + [distance $source $latch]}]
      set last     $latch
      lappend latches $name
      incr lockups
    }
    foreach flop $segment {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$last ne ""} {
        set wire [expr {$wire + [distance $last $flop]}]
      }
      set last $flop
    }
    incr index
  }

  # The tail's QN net takes the port. Synthesis tied scan_out low, in
  # this netlist through buffers, which are removed once they drive
  # nothing. A tie net that still has loads is left alone.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port connect $previous
  set loads [llength [$tied getBTerms]]
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set driving 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {!$driving} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tied
  }

  set head [lindex $segments($chain) 0 0]
  set tail [lindex $segments($chain) end end]
  set length [tcl::mathop::+ {*}[lmap segment $segments($chain) {llength $segment}]]
  puts $report [format "%-6d %7d %8.0f  %-46s %-46s %s" $chain $length $wire \
    [string map {\\ ""} [$head getName]] [string map {\\ ""} [$tail getName]] \
    [expr {$latches eq "" ? "-" : [join $latches]}]]
}

puts $report ""
puts $report [format "%-24s %8d" "flops stitched" $flop_count]
foreach domain $domains {
  puts $report [format "%-24s %8d" "flops on $domain" [llength $members($domain)]]
}
puts $report [format "%-24s %8d" "lockup latches" $lockups]
puts $report [format "%-24s %8d" "first stages moved" $moved]
close $report

# ------------------------------------------------------------------
# Scan enable tree by region
# ------------------------------------------------------------------

# Scan replacement grouped the scan enable pins by name, before there was
# a placement, so a group could lie across its unit. On R16's layout such
# a net in the dispatcher's storage was routed 187 um for a 51 um span and
# missed the slew limit. The tree is rebuilt by location: the pins are cut
# into regions of scan_enable_region pins, each fed by a buffer at its
# centre, and the leaf buffers in the same way by trunk buffers.
proc region_sizes {count limit} {
  set parts [expr {($count + $limit - 1) / $limit}]
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$count / $parts + ($part < $count % $parts)}]
  }
  return $sizes
}

proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc feed_regions {pins prefix} {
  global block db dbu scan_enable_buffer scan_enable_region
  set master [$db findMaster $scan_enable_buffer]
  set inputs {}
  foreach region [regions $pins [region_sizes [llength $pins] $scan_enable_region]] {
    set xs [lmap pin $region {lindex $pin 1}]
    set ys [lmap pin $region {lindex $pin 2}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name   ${prefix}_[llength $inputs]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach pin $region {
      [lindex $pin 0] connect $net
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [pin_place [$buffer findITerm A]]
  }
  return $inputs
}

set enable_pins {}
foreach flop $flops {
  lappend enable_pins [pin_place [$flop findITerm SE]]
}
set old_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(leaf|trunk)_[0-9]+$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr old_buffers
  }
}
foreach pin $enable_pins {
  if {[[lindex $pin 0] getNet] ne "NULL"} {
    error "scan enable pin of [[[lindex $pin 0] getInst] getName] still has a net"
  }
}

set scan_net     [$block findNet scan_en]
set leaf_inputs  [feed_regions $enable_pins scan_enable_leaf]
set trunk_inputs [feed_regions $leaf_inputs scan_enable_trunk]
foreach pin $trunk_inputs {
  [lindex $pin 0] connect $scan_net
}

set spans {}
foreach inst [$block getInsts] {
  if {![string match scan_enable_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_place $iterm] pin x y
    lappend xs $x
    lappend ys $y
  }
  lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set spans [lsort -real $spans]

set report [open $build_dir/reports/scan_enable.txt w]
puts $report [format "%-32s %8d" "name-grouped buffers removed" $old_buffers]
puts $report [format "%-32s %8d" "scan enable pins" [llength $enable_pins]]
puts $report [format "%-32s %8d" "leaf buffers" [llength $leaf_inputs]]
puts $report [format "%-32s %8d" "trunk buffers" [llength $trunk_inputs]]
puts $report [format "%-32s %8.1f um" "leaf net span, median" [lindex $spans [expr {[llength $spans] / 2}]]]
puts $report [format "%-32s %8.1f um" "leaf net span, worst" [lindex $spans end]]
close $report

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# Verilog keeps nets and instances in one name space, and scan
# replacement named each scan enable net after its buffer. Such nets are
# renamed, so that the netlist written below can be read back.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "scan_stitch: $renamed nets renamed apart from instances"

global_connect

write_db      $build_dir/3_2_scan_stitch.odb
write_def     $build_dir/3_2_scan_stitch.def
write_verilog $build_dir/3_2_scan_stitch.v
