# Hand-off read-back in a fresh timer

set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set faults {}

# Run one reading step, print what the timer said, and keep each warning or error as a fault
proc read_step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set said [string trim [sta::redirect_string_end]]
  if {$said ne ""} {
    puts $said
  }
  foreach line [split $said \n] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
      lappend ::faults "$name: [string trim $line]"
    }
  }
  if {$failed} {
    lappend ::faults "$name: $message"
  }
  puts "read-back: $name read"
}

# Copy the flip-flop libraries without the condition on the clock gates' output arc, as sign-off does,
# because the timer otherwise passes no clock through a gate whose SE is held at 1 and leaves scan shift untimed
set copies $::env(HANDOFF_WORK)/liberty
file mkdir $copies
foreach flavour {RVT LVT SLVT} {
  set source [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]] 0]
  set file [open $source]
  set text [read $file]
  close $file
  set gates [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
  if {$gates == 0} {
    error "no clock gate condition in $source"
  }
  set file [open $copies/[file tail $source] w]
  puts -nonewline $file $text
  close $file
  set library($flavour) $copies/[file tail $source]
}

# Read the cells of the corner, without the platform's known warning on its own Liberty
suppress_msg 1212
read_step cells {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty $library($flavour)
  }
}

# Read the hand-off views of the blocks inside
read_step views {
  foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
  }
}

# Link the hand-off netlist and read its parasitics
read_step netlist {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
}
read_step parasitics {
  read_spef $::env(HANDOFF_SPEF)
}

# Read the hand-off constraints, where any object not found or command not understood fails
read_step constraints {
  read_sdc $::env(HANDOFF_SDC)
}

# Collect the inputs that a set_max_delay bounds in place of an input delay, such as the asynchronous resets
set file [open $::env(HANDOFF_SDC)]
set commands [string map [list "\\\n" " "] [read $file]]
close $file
set bounded {}
foreach line [split $commands \n] {
  if {![string match "set_max_delay *-from *" $line]} {
    continue
  }
  set from [string range $line [string first " -from " $line] end]
  foreach option {" -to " " -through "} {
    set end [string first $option $from]
    if {$end > 0} {
      set from [string range $from 0 $end]
    }
  }
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
    dict set bounded $port 1
  }
}

# Check for unclocked registers, missing port delays, unconstrained endpoints and loops,
# leaving out pins that the mode's case analysis holds constant and the bounded inputs
sta::redirect_string_begin
check_setup -verbose
set said [sta::redirect_string_end]
set findings {}
set heading ""
foreach line [split $said \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    dict set findings $heading {0 0}
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $heading eq ""} {
    continue
  }
  lassign [dict get $findings $heading] listed exempt
  set pin [sta::find_pin $name]
  if {[dict exists $bounded $name] || ($pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1})} {
    incr exempt
  } elseif {$listed - $exempt < 10} {
    puts "read-back: $name: $heading"
  }
  dict set findings $heading [list [incr listed] $exempt]
}
dict for {heading counts} $findings {
  lassign $counts listed exempt
  if {$listed == 0 || $exempt < $listed} {
    lappend faults "setup: $heading"
  }
  puts "read-back: $heading $exempt of $listed held constant or bounded"
}

# Check that every net with a load carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
set unannotated none
if {![regexp {Found (\d+) unannotated drivers} $said -> unannotated]} {
  lappend faults "parasitics: no annotation report"
}
set loaded 0
foreach line [lrange [split [string trim $said] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend faults "parasitics: net [get_full_name $net] of $name unannotated"
    incr loaded
  }
}
puts "read-back: $unannotated drivers unannotated, $loaded of them with a load"

# Report the clocks and the slack of the corner
set report $::env(HANDOFF_REPORT)
set file [open $report w]
puts $file "$design, $mode mode, $corner, read back from [file tail $::env(HANDOFF_SDC)]"
foreach clock [all_clocks] {
  puts $file [format "clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
puts $file [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $file "faults [llength $faults]"
foreach fault $faults {
  puts $file "  $fault"
}
close $file
set file [open $report]
puts -nonewline [read $file]
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

if {[llength $faults] > 0} {
  puts "read-back of $design $mode $corner: FAIL, [llength $faults] faults"
  exit 1
}
puts "read-back of $design $mode $corner: PASS"
