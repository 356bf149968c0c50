# Flow setup

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
file mkdir $build_dir/reports

# Set threads
set_thread_count $::env(FLOW_THREADS)

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the timing of one corner, SS unless named, in every flavour
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $lib]
}
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/common/database.tcl
