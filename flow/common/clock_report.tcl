# Clock tree, clock power and hold cells of a level

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set parts $::env(CLOCK_PARTS)
set out $::env(CLOCK_OUT)
set clock_name $::env(CLOCK_NAME)
set hold_prefix $::env(CLOCK_HOLD_PREFIX)
file mkdir [file dirname $out]

# Copy the flip-flop libraries without the condition on the clock gates' output arc, as the crosstalk bound does.
# Sessions of one corner run side by side, so each copy is written under a name of its own and renamed into place.
set copies [file dirname $out]/liberty_$corner
file mkdir $copies
foreach flavour {RVT LVT SLVT} {
  set source [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]] 0]
  set file [open $source]
  set text [read $file]
  close $file
  if {[regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text] == 0} {
    error "clock_report: no clock gate condition in $source"
  }
  set target $copies/[file tail $source]
  set file [open $target.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $target.[pid] $target
  set library($flavour) $target
}

# Read the cells of the corner and the views of the blocks inside
suppress_msg 1212 1010
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty $library($flavour)
}
foreach lib $::env(CLOCK_MACRO_LIBS) {
  read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
}

# Link the netlist and read its wires, early and late
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_DESIGN)
if {$::env(CLOCK_SPEF_EARLY) eq $::env(CLOCK_SPEF_LATE)} {
  read_spef $::env(CLOCK_SPEF_EARLY)
} else {
  read_spef -min $::env(CLOCK_SPEF_EARLY)
  read_spef -max $::env(CLOCK_SPEF_LATE)
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Stop on a net with loads but without wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $said]} {
  error "clock_report: no annotation report"
}
set unannotated {}
foreach line [lrange [split $said \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "clock_report: drivers without parasitics: [lrange $unannotated 0 9]"
}

set report [open $out.txt w]
puts $report "session $::env(CLOCK_DESIGN) $corner $parts"

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# Time the worst hold path through every hold cell. The worst few paths of each endpoint hold most of them, and
# the vertex slack of the cell's output tells whether the path found is its worst; the others are timed one by one
proc hold_paths {report} {
  puts $report "begin hold"
  set outputs {}
  foreach cell [get_cells -quiet $::hold_prefix*] {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
      error "clock_report: hold cell $name has [llength $output] outputs"
    }
    dict set outputs [get_full_name $output] $name
    set master($name) [get_property $cell ref_name]
    set vertex($name) [get_property $output slack_min]
  }
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 4 \
                 -unique_paths_to_endpoint -slack_max 1e30] {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      if {[dict exists $outputs $pin]} {
        set name [dict get $outputs $pin]
        if {![info exists best($name)] || $slack < [lindex $best($name) 0]} {
          set best($name) [list $slack [get_full_name $start] [owner $start] [get_full_name $finish] [owner $finish] listed]
        }
      }
    }
  }
  dict for {pin name} $outputs {
    if {[info exists best($name)] && [string is double -strict $vertex($name)]
        && abs([lindex $best($name) 0] - $vertex($name)) < 0.001} {
      continue
    }
    set found {}
    foreach end [find_timing_paths -path_delay min -through [get_pins $pin]] {
      set slack [get_property $end slack]
      if {![llength $found] || $slack < [lindex $found 0]} {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set found [list $slack [get_full_name $start] [owner $start] [get_full_name $finish] [owner $finish] through]
      }
    }
    if {[llength $found]} {
      set best($name) $found
    }
  }
  dict for {pin name} $outputs {
    if {[info exists best($name)]} {
      puts $report [format "hold %s %s %s %.3f %s %s %s %s %s" $name $master($name) $pin {*}$best($name)]
    } else {
      puts $report [format "hold %s %s %s none" $name $master($name) $pin]
    }
  }
  puts $report "end hold"
}

# Report again the paths that the class tables name, from the start through the hold cell to the end
proc follow_paths {report reading} {
  set source [open $::env(CLOCK_FOLLOW)]
  set lines [split [read $source] \n]
  close $source
  foreach line $lines {
    if {[lindex $line 0] ne "path"} {
      continue
    }
    lassign $line - index start through finish
    set from [expr {[llength [get_ports -quiet $start]] ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    set to [expr {[llength [get_ports -quiet $finish]] ? [get_ports $finish] : [get_pins $finish]}]
    sta::redirect_string_begin
    report_checks -path_delay min {*}$from -through [get_pins $through] -to $to -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    puts $report "begin path $index $reading"
    puts $report [string trim $text \n]
    puts $report "end path $index"
  }
}

# Report the power of each group at the default toggle rate of the data inputs
proc power_groups {report} {
  set_power_activity -input -activity $::env(CLOCK_TOGGLE_RATE) -duty 0.5
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  puts $report "begin power"
  puts $report [string trim $text \n]
  puts $report "end power"
}

# Write the arrival of the clock at the root driver's output and at every sink, without the derates
proc tree_arrivals {report} {
  unset_timing_derate
  set clock [get_clocks $::clock_name]
  set source [get_property $clock sources]
  if {[llength $source] != 1} {
    error "clock_report: clock $::clock_name has [llength $source] sources"
  }
  set net [[$source term] net]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "clock_report: clock port $::clock_name drives [llength $loads] pins, not one root driver"
  }
  set root [get_pins -of_objects [[lindex $loads 0] instance] -filter "direction == output"]
  puts $report "begin tree"
  puts $report [format "root %s %s %.3f" [get_full_name $root] [owner $root] [get_property $root arrival_max_rise]]
  set sinks [all_registers -clock $clock -clock_pins]
  if {$::env(CLOCK_BLOCK_MASTER) ne ""} {
    foreach block [get_cells -quiet -filter "ref_name == $::env(CLOCK_BLOCK_MASTER)" *] {
      lappend sinks {*}[get_pins [get_full_name $block]/$::clock_name]
    }
  }
  # Keep the block pins of this clock alone, since the blocks count as registers of every clock they take
  set seen {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
    if {[dict exists $seen $name] || $::clock_name ni $clocks} {
      continue
    }
    dict set seen $name 1
    puts $report [format "sink %s %s %s %s" $name [owner $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  puts $report "end tree"
}

foreach part $parts {
  switch -- $part {
    hold { hold_paths $report }
    follow { follow_paths $report derated }
    underated {
      unset_timing_derate
      follow_paths $report underated
    }
    power { power_groups $report }
    tree { tree_arrivals $report }
    default { error "clock_report: unknown part $part" }
  }
  flush $report
}
puts $report "done"
close $report
puts "clock_report: $::env(CLOCK_DESIGN) $corner $parts written to $out.txt"
