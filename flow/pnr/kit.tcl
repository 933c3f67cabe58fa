# ASAP7 views, wire values and threads shared by every layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(PNR_THREADS)

proc read_cell_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}

# Every threshold flavor is read so that a netlist with any mix links.
proc read_cell_liberty {} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_$::corner] $group]
    }
  }
}

# Repairs may resize scan flops, but add no clock gate, no falling-edge scan
# flop and no flop without a scan twin.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
}

# Nearest track of a layer to a coordinate in microns, along X or Y
proc on_track {layer axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count pitch
  set offset [expr {double($origin) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
