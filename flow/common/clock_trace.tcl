# Clock path to chosen sinks, stage by stage: the late arrival without the derates at one corner

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(TRACE_CORNER)
suppress_msg 1212 1010
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(TRACE_MACRO_LIBS) {
  read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
}
read_verilog $::env(TRACE_NETLIST)
link_design $::env(TRACE_DESIGN)
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
unset_timing_derate

# For each sink, the late path of the rising edge that a data pin of its cell sees at capture, from a hold check
set out [open $::env(TRACE_OUT) w]
foreach {sink data} $::env(TRACE_SINKS) {
  puts $out "begin trace $sink"
  sta::redirect_string_begin
  report_checks -to $data -path_delay min -format full_clock_expanded -fields {fanout cap slew input_pin net} -digits 1
  puts $out [sta::redirect_string_end]
  puts $out "end trace"
}
close $out
puts "clock_trace: [expr {[llength $::env(TRACE_SINKS)] / 2}] sinks traced"
