set design $::env(READBACK_DESIGN)
set lef $::env(READBACK_LEF)

read_lef $::env(READBACK_TECH_LEF)
tee -variable log -quiet [list read_lef $lef]
puts $log
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    puts "problem $line"
  }
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "problem no macro $design in $lef"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
lassign [$master getOrigin] x y
puts [format "macro %s class %s size %.3f %.3f origin %.3f %.3f" $design [$master getType] $width $height \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# each pin shape, with the edge it touches
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      set side inside
      if {$x0 <= 0} {
        set side west
      } elseif {$x1 >= $width} {
        set side east
      } elseif {$y0 <= 0} {
        set side south
      } elseif {$y1 >= $height} {
        set side north
      }
      puts [format "pin %s %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        $side $layer $x0 $y0 $x1 $y1]
    }
  }
}

set layers {}
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
puts "obstructions $layers"
