source flow/corners.tcl
set out $::env(OUT)
set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_db $out/final.odb
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/final.spef
}

# the budgets count from the built tree
set ::clock_tree_built 1
read_constraints constraints/$::env(LEVEL)/$mode.sdc

# the mode as the netlist reads it: the register nearest the mean clock arrival at every corner
# is written out as the reference pin, so the file stands without sign-off's SDC procedures
set full $handoff/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $full

# the mode as the timing views read it. The views carry the clock tree in their arcs and have
# no registers to refer to, so each budget is moved from the mean arrival at the registers to
# the clock pin, by that corner's mean. Exceptions on inner cells and the memories' derates are
# left out, since a view holds only the paths through its ports.
set source [open $full]
set lines [split [string map [list "\\\n" " "] [read $source]] \n]
close $source
foreach corner {slow fast} {
  set suffix [dict get {slow ss fast ff} $corner]
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name $corner]
  }

  set view [open $handoff/${design}_${suffix}_$mode.sdc w]
  puts $view "# $mode mode for the $suffix timing view of $design"
  dict for {name mean} $means {
    puts $view [format "# %s budgets moved by its mean arrival at the registers, %.1f ps" $name $mean]
  }
  foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
        $line -> command delay middle clock rest]} {
      set shift [dict get $means $clock]
      if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
      }
      puts $view [format "%s %.4f %s%s" $command [expr {$delay + $shift}] $middle $rest]
    } elseif {[regexp {^current_design|get_cells|get_pins|get_nets|get_lib_cells|get_lib_pins|-reference_pin} $line]} {
      continue
    } else {
      puts $view $line
    }
  }
  close $view
}
