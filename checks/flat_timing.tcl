set report_lines {}
set failures 0

proc say {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    say "ok    $text"
  } else {
    say "FAIL  $text"
    incr failures
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# run a command and return what it printed
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

# a driver without a net, or whose net reaches no load, has nothing to annotate
proc drives_nothing {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 0
  }

  # a pin without a net comes back as NULL
  if {$net in {{} NULL}} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {![llength $loads] && ![llength $outputs]}]
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
}

set started [clock milliseconds]
set lap $started
proc lap {what} {
  global lap
  set now [clock milliseconds]
  say [format "time  %-28s %6.1f s" $what [expr {($now - $lap) / 1000.0}]]
  set lap $now
}

set corner [setting FLAT_CORNER slow]
set sdc [setting FLAT_SDC constraints/gondola_sdm/func.sdc]
set design [setting FLAT_DESIGN gondola_sdm]
set mode [file rootname [file tail $sdc]]
set report_file [setting FLAT_REPORT build/layout_checks/flat_${design}_${mode}_${corner}.rpt]
set paths_file [file rootname $report_file]_paths.rpt

proc run_analysis {} {
  global corner sdc design mode paths_file

  set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set library_dir [setting FLAT_LIB_DIR build/gondola_sdm/lib]
  set unpacked_dir [setting FLAT_UNPACK_DIR build/layout_checks/lib]
  set netlists [setting FLAT_NETLISTS "build/gondola_sdm/final.v build/sdm_tile/final.v"]
  set top_spef [setting FLAT_TOP_SPEF build/gondola_sdm/final.spef]
  set skip_top_spef [expr {[setting FLAT_NO_TOP_SPEF 0] eq "1"}]
  set tile_cell [setting FLAT_TILE_CELL sdm_tile]
  set tile_spef [setting FLAT_TILE_SPEF build/sdm_tile/final.spef]
  set vts [setting FLAT_VT "LVT RVT SLVT"]
  set macro_libs [setting FLAT_MACRO_LIBS "$platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_32x46.lib"]
  set untimed_modes [setting FLAT_UNTIMED_MODES ""]

  set code [dict get {slow SS fast FF typical TT} $corner]
  say "flat timing of $design, mode $mode ($sdc), corner $corner ($code)"

  # standard cells of the corner, gunzipped where the flow has not done it already
  suppress_msg 1212
  set libraries {}
  foreach vt $vts {
    foreach name [list AO_${vt}_${code}_nldm_211120 INVBUF_${vt}_${code}_nldm_220122 OA_${vt}_${code}_nldm_211120 \
        SIMPLE_${vt}_${code}_nldm_211120 SEQ_${vt}_${code}_nldm_220123] {
      set file asap7sc7p5t_$name.lib
      set found ""
      foreach candidate [list $library_dir/$file $platform/lib/NLDM/$file $unpacked_dir/$file] {
        if {[file readable $candidate]} {
          set found $candidate
          break
        }
      }
      if {$found eq ""} {
        need_file $platform/lib/NLDM/$file.gz
        file mkdir $unpacked_dir
        exec gunzip -c $platform/lib/NLDM/$file.gz > $unpacked_dir/$file
        set found $unpacked_dir/$file
      }
      lappend libraries $found
    }
  }
  foreach library $libraries {
    read_liberty [need_file $library]
  }

  # the memories have a single typical view, read into every corner
  foreach library $macro_libs {
    read_liberty [need_file $library]
  }
  say "libraries: [llength $libraries] standard-cell files for $code ([join $vts {, }]), memories [join [lmap library $macro_libs {file tail $library}] {, }], their only view"
  lap libraries

  foreach netlist $netlists {
    read_verilog [need_file $netlist]
  }
  capture [list link_design $design]
  lap link

  # physical-only cells have no timing view and no pins, anything else without a view is a black box
  set physical 0
  set boxes {}
  set leaves 0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    incr leaves
    if {[get_property $inst liberty_cell] ne "NULL"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $inst ref_name]] && ![llength [get_pins -quiet -of_objects $inst]]} {
      incr physical
    } else {
      lappend boxes "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  set tiles {}
  foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] eq $tile_cell} {
      lappend tiles [get_full_name $inst]
    }
  }
  set tiles [lsort -dictionary $tiles]
  say "netlists: [join $netlists {, }], $leaves leaf cells, [llength $tiles] instances of $tile_cell flattened: [join $tiles { }]"
  verdict [expr {![llength $boxes]}] "link leaves no black box ([llength $boxes]; $physical fill, decap and tap cells without pins not counted) [lrange $boxes 0 9]"
  if {$design ne $tile_cell} {
    verdict [expr {[llength $tiles] > 0}] "$tile_cell instances found in $design"
  }
  lap "black box scan"

  # parasitics: the top once, the tile's into each of its instances
  set spef_problems {}
  if {$skip_top_spef} {
    say "info  no SPEF read for $design itself (FLAT_NO_TOP_SPEF=1), its own nets are unannotated"
  } else {
    set log [capture [list read_spef [need_file $top_spef]]]
    lappend spef_problems {*}[warnings_in $log]
    say "spef: $top_spef"
  }
  foreach tile $tiles {
    set log [capture [list read_spef -path $tile [need_file $tile_spef]]]
    lappend spef_problems {*}[warnings_in $log]
  }
  if {[llength $tiles]} {
    say "spef: $tile_spef into [llength $tiles] instances"
  }
  verdict [expr {![llength $spef_problems]}] "spef read without warnings ([llength $spef_problems]) [lrange $spef_problems 0 4]"
  lap "spef"

  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation not understood:\n[string range $annotation 0 400]"
  }

  # drivers listed under the unannotated and the partially unannotated headings
  set section ""
  set open_drivers 0
  set top_drivers 0
  set missing {}
  set partly {}
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {Found \d+ partially} $line]} {
      set section partial
      continue
    }
    set pin [string trim $line]
    if {$pin eq "" || $section eq ""} continue

    # a partially annotated driver is followed by its unannotated loads, indented one step further
    if {$section eq "partial"} {
      if {[string match "  *" $line]} continue
      if {!$skip_top_spef || [regexp "^([join $tiles |])/" $pin]} {
        lappend partly $pin
      } else {
        incr top_drivers
      }
      continue
    }
    if {[drives_nothing $pin]} {
      incr open_drivers
    } elseif {$skip_top_spef && ![regexp "^([join $tiles |])/" $pin]} {
      incr top_drivers
    } else {
      lappend missing $pin
    }
  }
  say "parasitic annotation: $unannotated drivers unannotated, $partial partially; $open_drivers of them drive no load (clock tree dummy loads, unused inputs)[expr {$skip_top_spef ? ", $top_drivers in the top without its SPEF" : ""}]"
  verdict [expr {![llength $missing] && ![llength $partly]}] \
    "every driven net annotated: [llength $missing] unannotated [lrange $missing 0 4], [llength $partly] partially [lrange $partly 0 4]"
  lap "annotation"

  # the budgets in the constraints count from the clock arrival of the built tree
  set ::clock_tree_built 1
  set log [capture [list read_sdc [need_file $sdc]]]
  set problems [warnings_in $log]
  verdict [expr {![llength $problems]}] "constraints read without warnings ([llength $problems]) [lrange $problems 0 4]"
  set_propagated_clock [all_clocks]
  say "clocks: [join [lmap clock [all_clocks] {format "%s %.1f ps" [get_full_name $clock] [get_property $clock period]}] {, }], propagated"

  set log [capture {check_setup -verbose}]
  lap "constraints and update"
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> unconstrained
  set other [lsearch -all -inline -not -regexp [warnings_in $log] {unconstrained endpoint}]
  if {$sdc in $untimed_modes} {
    say "info  $unconstrained unconstrained endpoints accepted in this mode (FLAT_UNTIMED_MODES): OpenSTA passes no clock edge through a clock gate that test_mode holds open"
  } else {
    verdict [expr {$unconstrained == 0}] "no unconstrained endpoints ($unconstrained)"
  }
  verdict [expr {![llength $other]}] "timing setup otherwise clean: no unclocked register, loop or clock conflict [lrange $other 0 4]"

  # slack of the mode at this corner
  set figures {}
  foreach {name command} {
    setup_wns {worst_slack -max} setup_tns {total_negative_slack -max}
    hold_wns {worst_slack -min} hold_tns {total_negative_slack -min}} {
    set value [eval $command]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      error "$command gave '$value'"
    }
    dict set figures $name $value
  }
  dict with figures {
    verdict [expr {$setup_wns >= 0}] [format "setup wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
    verdict [expr {$hold_wns >= 0}] [format "hold wns %.1f ps, tns %.1f ps" $hold_wns $hold_tns]
  }

  # paths that cross a tile boundary, both ways
  if {[llength $tiles]} {
    foreach {what pins} [list "into the tiles" [get_pins -quiet [lmap tile $tiles {format %s/west_* $tile}]] \
        "out of the tiles" [get_pins -quiet [lmap tile $tiles {format %s/east_* $tile}]]] {
      set text $what
      if {![llength $pins]} {
        say "info  across the boundary $what, no tile pins found"
        continue
      }
      foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $ends] ? [format "%.1f ps" [get_property [lindex $ends 0] slack]] : "no path"}]
        append text ", [dict get {max setup min hold} $delay] $slack"
      }
      say "info  across the boundary $text"
    }
  }
  lap "slack"

  # worst endpoints and paths
  set file [open $paths_file w]
  puts $file "flat timing of $design, mode $mode, corner $corner"
  close $file
  foreach delay {max min} {
    report_checks -path_delay $delay -format end -group_path_count 20 >> $paths_file
    report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file
  }
  set worst {}
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
      lappend worst [format "%-5s %8.1f ps  %s" [dict get {max setup min hold} $delay] \
        [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  say "worst endpoints:"
  foreach line $worst {
    say "  $line"
  }
  say "paths: $paths_file"
  lap "reports"
}

if {[catch run_analysis message]} {
  say "FAIL  analysis could not run: $message"
  incr failures
}
say [format "%s, %.1f s in all" [expr {$failures ? "$failures checks failed" : "all checks passed"}] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[catch {
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file [join $report_lines \n]
  close $file
} message]} {
  puts stderr "FAIL  report not written: $message"
  exit 1
}
puts "report $report_file"
exit [expr {$failures ? 1 : 0}]
