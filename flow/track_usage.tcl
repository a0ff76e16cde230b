set out $::env(OUT)
read_db $out/global_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# box of the min-reduction network: the middle nine tenths of its registers in each direction
set xs {}
set ys {}
foreach inst [$block getInsts] {
  foreach pattern $::env(USAGE_REGION_CELLS) {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
}
if {![llength $xs]} {
  error "no register matches USAGE_REGION_CELLS"
}
proc percentile {values fraction} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set left [percentile $xs 0.05]
set right [percentile $xs 0.95]
set bottom [percentile $ys 0.05]
set top [percentile $ys 0.95]

# global-route wire length inside the box, each layer's segments clipped to it; the routes are
# taken from the database when first asked for
if {![grt::have_routes]} {
  error "$out/global_route.odb holds no global routes"
}
grt::write_segments $out/reports/global_route_segments.txt
set length {}
set file [open $out/reports/global_route_segments.txt]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} continue
  lassign $line x1 y1 layer x2 y2 layer2
  if {$layer ne $layer2} continue
  if {$y1 == $y2 && $y1 >= $bottom && $y1 <= $top} {
    set inside [expr {min(max($x1, $x2), $right) - max(min($x1, $x2), $left)}]
  } elseif {$x1 == $x2 && $x1 >= $left && $x1 <= $right} {
    set inside [expr {min(max($y1, $y2), $top) - max(min($y1, $y2), $bottom)}]
  } else {
    continue
  }
  if {$inside > 0} {
    dict incr length $layer $inside
  }
}
close $file

# usage: that length over the length of the tracks that cross the box
set report [open $out/reports/track_usage.rpt w]
puts $report [format "min-reduction network, %d registers, box %.1f %.1f %.1f %.1f um" [llength $xs] \
  {*}[lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]]
puts $report [format "%-6s %-10s %7s %12s %12s %7s" layer direction tracks "wire um" "track um" usage]
lassign [lmap name [split $::env(ROUTING_LAYERS) -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [llength [lmap y [$grid getGridY] {expr {$y >= $bottom && $y <= $top ? $y : [continue]}}]]
    set available [expr {$tracks * ($right - $left)}]
  } else {
    set tracks [llength [lmap x [$grid getGridX] {expr {$x >= $left && $x <= $right ? $x : [continue]}}]]
    set available [expr {$tracks * ($top - $bottom)}]
  }
  set wire [expr {[dict exists $length [$layer getName]] ? [dict get $length [$layer getName]] : 0}]
  puts $report [format "%-6s %-10s %7d %12.1f %12.1f %6.1f%%" [$layer getName] [string tolower [$layer getDirection]] \
    $tracks [ord::dbu_to_microns $wire] [ord::dbu_to_microns $available] [expr {100.0 * $wire / $available}]]
}
close $report
puts [exec cat $out/reports/track_usage.rpt]
