set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

proc net_of {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# removes a net that drives nothing any more, with the tie cell or buffers behind it
proc prune_driver {net} {
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], not by a tie cell or a buffer"
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune_driver $input
  }
}

# chains of equal length side by side from west to east
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  # each chain is a serpentine over an even number of columns, so that it starts and ends
  # at the south edge, and the columns are about as wide as the mean spacing of its flops
  set xs [lmap flop $members {lindex $flop 1}]
  set ys [lmap flop $members {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set pitch [expr {sqrt(2.0 * $width * $height / [llength $members])}]
  set columns [expr {max(2, 2 * round($width / (2.0 * $pitch)))}]
  set left [tcl::mathfunc::min {*}$xs]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set cells {}
    foreach flop $members {
      if {min($columns - 1, int(([lindex $flop 1] - $left) * $columns / $width)) == $column} {
        lappend cells $flop
      }
    }
    lappend order {*}[lsort -integer -index 2 {*}[expr {$column % 2 ? "-decreasing" : ""}] $cells]
  }

  # scan_in, SI to QN along the order, scan_out
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set net [net_of $block $scan_in "$::env(SCAN_IN)\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # the rtl ties scan_out low: its tie cell and buffers go, the last QN drives the port
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    prune_driver $tied
  }
  $scan_out connect $net
  puts "chain $chain: [llength $order] flops in $columns columns"
}
