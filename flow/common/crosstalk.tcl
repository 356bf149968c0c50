# Timing on the crosstalk bound

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(XTALK_CORNER)
set mode $::env(XTALK_MODE)
set out $::env(XTALK_OUT)
file mkdir [file dirname $out]

# Copy the flip-flop libraries without the condition on the clock gates' output arc, as sign-off does,
# because the timer otherwise passes no clock through a gate whose SE is held at 1 and leaves scan shift untimed
set copies [file dirname $out]/liberty_$corner
file mkdir $copies
foreach flavour {RVT LVT SLVT} {
  set source [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]] 0]
  set file [open $source]
  set text [read $file]
  close $file
  if {[regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text] == 0} {
    error "crosstalk: no clock gate condition in $source"
  }
  set file [open $copies/[file tail $source] w]
  puts -nonewline $file $text
  close $file
  set library($flavour) $copies/[file tail $source]
}

# Read the cells of the corner and the views of the blocks inside
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
  read_liberty $library($flavour)
}
foreach lib $::env(XTALK_MACRO_LIBS) {
  read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
}

# Link the netlists
foreach netlist $::env(XTALK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(XTALK_DESIGN)

# Read the level's wires, early and late, then each block's own wires into its copies for flat timing
proc read_wires {early late {path ""}} {
  set scope [expr {$path eq "" ? {} : [list -path $path]}]
  if {$early eq $late} {
    read_spef {*}$scope $early
  } else {
    read_spef {*}$scope -min $early
    read_spef {*}$scope -max $late
  }
}
read_wires $::env(XTALK_SPEF_EARLY) $::env(XTALK_SPEF_LATE)
set blocks {}
if {$::env(XTALK_BLOCK_MASTER) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(XTALK_BLOCK_MASTER)" *]
  if {![llength $blocks]} {
    error "crosstalk: no instance of $::env(XTALK_BLOCK_MASTER)"
  }
  foreach block $blocks {
    read_wires $::env(XTALK_BLOCK_SPEF_EARLY) $::env(XTALK_BLOCK_SPEF_LATE) [get_full_name $block]
  }
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)

# Stop on a net with loads but without wires, which would time as if it had none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $said]} {
  error "crosstalk: no annotation report"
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
  error "crosstalk: drivers without parasitics: [lrange $unannotated 0 9]"
}

# Report the worst paths
set from [expr {[llength $blocks] ? [list -from [all_registers]] : {}}]
report_checks {*}$from -path_delay max -group_path_count 10 -format full_clock_expanded -fields {cap slew net} -digits 1 > $out.setup.rpt
report_checks {*}$from -path_delay min -group_path_count 10 -format full_clock_expanded -fields {cap slew net} -digits 1 > $out.hold.rpt

# Write each stage of the worst paths, the pin, its net and its arrival, for comparing two readings of the wires
proc write_points {file side count} {
  set index 0
  foreach end [find_timing_paths {*}$::from -path_delay $side -group_path_count $count -sort_by_slack] {
    set points [get_property $end points]
    puts $file [format "path %s %d %.3f %s %s" $side $index [get_property $end slack] \
      [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
    foreach point $points {
      set pin [get_property $point pin]
      set net "-"
      if {![$pin is_top_level_port]} {
        set net [get_full_name [$pin net]]
      }
      puts $file [format "point %s %.3f %s" [get_full_name $pin] [get_property $point arrival] $net]
    }
    incr index
  }
}
set file [open $out.points w]
write_points $file max 20
write_points $file min 20
close $file

# Time the paths of another reading of the wires again, through the same pins
if {[info exists ::env(XTALK_FOLLOW)] && $::env(XTALK_FOLLOW) ne ""} {
  set source [open $::env(XTALK_FOLLOW)]
  set paths {}
  foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
      path { lappend paths [list [lindex $line 1] [lindex $line 2] {}] }
      point {
        set last [lindex $paths end]
        lset paths end 2 [concat [lindex $last 2] [list [lindex $line 1]]]
      }
    }
  }
  close $source
  set file [open $out.follow w]
  foreach path $paths {
    lassign $path side index pins
    set through {}
    set start [lindex $pins 0]
    set from [expr {[llength [get_ports -quiet $start]] ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    foreach pin [lrange $pins 1 end-1] {
      lappend through -through [get_pins $pin]
    }
    set finish [lindex $pins end]
    set to [expr {[llength [get_ports -quiet $finish]] ? [get_ports $finish] : [get_pins $finish]}]
    set ends [find_timing_paths -path_delay $side {*}$from {*}$through -to $to]
    if {![llength $ends]} {
      error "crosstalk: path $side $index not found again"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    puts $file [format "path %s %d %.3f %s %s" $side $index [get_property $end slack] $start $finish]
    foreach point $points {
      set pin [get_property $point pin]
      puts $file [format "point %s %.3f -" [get_full_name $pin] [get_property $point arrival]]
    }
  }
  close $file
}

# Sum the slacks of paths between registers, in ps, since flat timing takes the mean clock arrival of the top's
# ports over the tiles' registers too, while the top's own timing, which judges those ports, takes its own
proc register_slacks {side} {
  set worst 1e30
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -from [all_registers] -group_path_count 1000000 -endpoint_path_count 1] {
    if {[[$end pin] is_top_level_port]} {
      continue
    }
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Summarize, slacks in ps
set summary [open $out.summary w]
if {[llength $blocks]} {
  set slacks [concat [register_slacks max] [register_slacks min]]
} else {
  set slacks [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
puts $summary [format "%s %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $::env(XTALK_NAME) $mode $corner {*}$slacks]

# Report hold through each input of the blocks, where flat timing reads the paths that the block's budgets stand for
foreach port $::env(XTALK_BLOCK_INPUTS) {
  set pins [get_pins -quiet [lmap block $blocks { string cat [get_full_name $block] /$port* }]]
  if {![llength $pins]} {
    error "crosstalk: no block pin $port"
  }
  set ends [find_timing_paths -path_delay min -from [all_registers] -through $pins -group_path_count 1]
  if {![llength $ends]} {
    puts $summary [format "block input %s hold none" $port]
    continue
  }
  puts $summary [format "block input %s hold %.1f" $port [get_property [lindex $ends 0] slack]]
}
close $summary
puts "crosstalk: [string trim [exec head -1 $out.summary]]"
