# Hand-off constraints of one mode

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read all three corners, so that each port delay counts from the register nearest the mean arrival at every corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $lib]
  }
}

# Load the final layout and its sign-off parasitics
read_db $build_dir/final.odb
read_spef $::env(HANDOFF_SPEF)

# Build the timing graph first, so that the libraries' own warnings come out ahead of the constraints
sta::worst_slack -max

# Read the mode's constraints after the tree, and stop on any warning, because write_sdc leaves out what a failed command names
set ::clock_tree_built 1
with_output_to_variable said [list read_sdc $::env(HANDOFF_MODE_SDC)]
puts -nonewline $said
set warnings [regexp -all -nocase -line {^\s*\[?(warning|error)} $said]
if {$warnings > 0} {
  error "$warnings warnings in reading $::env(HANDOFF_MODE_SDC)"
}

# Write them out as the timer holds them
set sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $sdc.raw
set file [open $sdc.raw]
set text [read $file]
close $file
file delete $sdc.raw

# Drop the library name from the port drivers, because it names the SS library and would fail at other corners
set drivers [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
if {[regexp -line {^set_driving_cell .*-library } $text]} {
  error "a port driver still names its library"
}
set file [open $sdc w]
puts $file "# $::env(DESIGN_NAME) $::env(HANDOFF_MODE) mode, after the clock tree"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "saved the $::env(HANDOFF_MODE) constraints in $sdc, $drivers port drivers without a library"

# Report how far each reference register lies from the mean clock arrival
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $pin $clock
}
dict for {pin clock} $references {
  foreach corner $corners {
    with_output_to_variable arrival [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "no rising arrival of $clock at $pin"
    }
    set mean [mean_clock_arrival $clock $corner]
    puts [format "reference %s of %s at %s: %.1f ps, mean of the registers %.1f ps, apart %+.1f ps" \
      $pin $clock $corner [expr {($early + $late) / 2}] $mean [expr {($early + $late) / 2 - $mean}]]
  }
}
