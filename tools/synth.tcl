# Synthesis of one level: gatesyn tools/synth.tcl LEVEL FILE_LIST NETLIST

lassign $argv level file_list netlist
if {$netlist eq ""} {
  error "usage: gatesyn tools/synth.tcl LEVEL FILE_LIST NETLIST"
}
set report_base [file rootname $netlist]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# Libraries at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt [setting SYNTH_VT "RVT LVT SLVT"] {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "synth: expected one $group $vt library at SS, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Cells that synthesis may not choose
# Scan flops and lockup latches come only from the layout's scan step.
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the layout can
# swap it for SDFH. DFFASRHQNx1 stays usable because the shift divider and
# the reset synchronizers need an asynchronous reset. Clock gates are not
# barred, so that the RTL's own stay legal, but no new one is inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DHL* DLL*
  DFFHQx4* DFFLQx4* DFFLQN*
}
set_clock_gating -off

# Sources
set list_channel [open $file_list]
set files [split [string trim [read $list_channel]] \n]
close $list_channel
if {![llength $files]} {
  error "synth: $file_list names no source"
}

# The top keeps each tile as an instance of its own hardened block.
set rtl_options [list -top $level]
foreach box [setting SYNTH_BLACKBOX ""] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files

# Registers as written
# Keeping constant and equal registers lets the netlist pair one to one
# with the RTL in the sign-off checks, for about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Wrapper cells
# The clock gates, clock muxes and clock buffers of rtl/common stay as
# placed, always-enabled gates included, so that the constraints find the
# generated clocks on their pins.
set placed_cells [get_cells -quiet {*u_icg *u_mux *u_select_inv *u_buffer}]
puts "synth: $level keeps [llength $placed_cells] wrapper cells"
if {[llength $placed_cells]} {
  set_dont_touch $placed_cells
}

read_sdc -read_dir /opt/signoff flow/constraints/$level.sdc

# Port budgets count from the mean clock arrival at the registers, as
# sign-off reads them, so the estimated tree must not shorten them.
set_clock_latency 0 [all_clocks]

synthesize -effort [setting SYNTH_EFFORT medium]

# Reports
report_results
report_results > $report_base.results
report_cell_usage > $report_base.cells
report_checks -path_count 4 > $report_base.paths
report_estimate > $report_base.estimate

write_netlist $netlist
