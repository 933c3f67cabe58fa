# Top views for chip integration: LEF abstract and one Liberty model per
# corner, each corner in a session of its own as for the tile

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl

set ::env(SDC) $::env(VIEW_SDC)
load_stage $::env(BUILD)/6_final.odb [list $corner] 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $::env(BUILD)/views
write_spef $::env(BUILD)/views/rename_top_$corner.spef
read_spef $::env(BUILD)/views/rename_top_$corner.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/rename_top.lef
}
set model $::env(BUILD)/views/rename_top_$corner.lib
write_timing_model -library_name rename_top_$corner $model

# Forwarded shift clocks
# The model writer gives no arc to an output that a generated clock
# reaches, so scan_clk[0] to scan_clk[3] come out bare. With the phase
# clocks deleted, the divider's flops launch the phases as data on
# test_clk, and a second model times each scan_clk from the rising edge of
# test_clk. Those arcs are copied into the first model.
foreach phase {0 1 2 3} {
  delete_generated_clock [get_clocks scan_clk_$phase]
  delete_generated_clock [get_clocks shift_clk_$phase]
}
set phases_as_data $::env(BUILD)/views/rename_top_${corner}_phases_as_data.lib
write_timing_model -library_name rename_top_$corner $phases_as_data

# Closing brace of the Liberty group that opens after index start
proc group_end {text start} {
  set at [string first "\{" $text $start]
  set depth 0
  while {[regexp -indices -start $at {[{}]} $text brace]} {
    set at [lindex $brace 0]
    if {[string index $text $at] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $at
    }
    incr at
  }
  error "group_end: no closing brace after $start"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set text [read_text $model]
set donor [read_text $phases_as_data]

# Arcs from test_clk, with their lookup templates renamed so that they
# cannot meet the model's own
set templates {}
foreach phase {0 1 2 3} {
  set pin "scan_clk\[$phase\]"
  set start [string first "pin(\"$pin\")" $donor]
  if {$start < 0} {
    error "$phases_as_data has no pin $pin"
  }
  set group [string range $donor $start [group_end $donor $start]]
  set arcs ""
  set at 0
  while {[set arc_start [string first "timing() \{" $group $at]] >= 0} {
    set arc_end [group_end $group $arc_start]
    set arc [string range $group $arc_start $arc_end]
    set at [expr {$arc_end + 1}]
    if {![regexp {related_pin : "test_clk";} $arc] || ![regexp {timing_type : rising_edge;} $arc]} {
      continue
    }
    foreach {reference name} [regexp -all -inline {\((template_\d+)\)} $arc] {
      if {$name ni $templates} {
        lappend templates $name
      }
    }
    regsub -all {\((template_\d+)\)} $arc {(forwarded_\1)} arc
    append arcs "      $arc\n"
  }
  if {$arcs eq ""} {
    error "$phases_as_data has no arc from test_clk to $pin"
  }

  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$model has no pin $pin"
  }
  set end [group_end $text $start]
  if {[string first "timing()" [string range $text $start $end]] >= 0} {
    error "$model already times $pin"
  }
  set line [expr {[string last "\n" $text $end] + 1}]
  set text "[string range $text 0 [expr {$line - 1}]]$arcs[string range $text $line end]"
  puts "forwarded arcs: $pin, [regexp -all {timing\(\)} $arcs] from test_clk"
}

set definitions ""
foreach name $templates {
  set start [string first "lu_table_template($name)" $donor]
  if {$start < 0} {
    error "$phases_as_data has no template $name"
  }
  set definition [string range $donor $start [group_end $donor $start]]
  append definitions "  [string map [list "($name)" "(forwarded_$name)"] $definition]\n"
}
set cell [string first "  cell (" $text]
if {$cell < 0} {
  error "$model has no cell"
}
set text "[string range $text 0 [expr {$cell - 1}]]$definitions[string range $text $cell end]"

set file [open $model w]
puts -nonewline $file $text
close $file
