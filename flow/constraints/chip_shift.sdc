# Shift mode of a chip that holds rename_top as its Liberty view, in ps and fF

# The chip sets rename_instance to the block's instance before it reads this
# file. The chip's ports are taken to carry the block's port names.
if {![info exists rename_instance]} {
  set rename_instance u_rename
}

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports ring_clk]

# Clocks
# The block divides test_clk into four phases and forwards phase p on
# scan_clk[p], high from rising edge p to rising edge p + 1 of every four.
# The view's arcs from test_clk to scan_clk[p] give each forwarded clock
# its latency.
create_clock -name test_clk -period 1250 [get_ports test_clk]
foreach phase {0 1 2 3} {
  set first [expr {1 + 2 * $phase}]
  create_generated_clock -name scan_clk_$phase -source [get_ports test_clk] \
    -edges [list $first [expr {$first + 2}] [expr {$first + 8}]] \
    [get_pins "$rename_instance/scan_clk\[$phase\]"]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates, drivers and loads of the block's own constraints
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan ports
# Chains 0 to 13 are the top's own, on phase 0. Chains 14 + 10k to 23 + 10k
# belong to tile k, on phase k mod 4. The tester drives and samples each
# chain against scan_clk of its phase.
foreach phase {0 1 2 3} {
  set chains($phase) {}
}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend chains(0) $chain
}
for {set tile 0} {$tile < 8} {incr tile} {
  for {set chain [expr {14 + 10 * $tile}]} {$chain < 24 + 10 * $tile} {incr chain} {
    lappend chains([expr {$tile % 4}]) $chain
  }
}
foreach phase {0 1 2 3} {
  set scan_inputs [lmap chain $chains($phase) {get_ports "scan_in\[$chain\]"}]
  set scan_outputs [lmap chain $chains($phase) {get_ports "scan_out\[$chain\]"}]
  set_input_delay -clock scan_clk_$phase -max 2000 $scan_inputs
  set_input_delay -clock scan_clk_$phase -min 0 $scan_inputs
  set_output_delay -clock scan_clk_$phase -max 2000 $scan_outputs
  set_output_delay -clock scan_clk_$phase -min 0 $scan_outputs
}

# Phase cycles counted in test_clk
# The view relates the block's registers to test_clk, whose rising edges
# come four times a phase period. A shift takes one full phase period from
# the edge that coincides with the phase's own, so setup counts four
# test_clk periods and hold returns to that edge.
foreach phase {0 1 2 3} {
  set_multicycle_path -setup -end 4 -from [get_clocks scan_clk_$phase] -to [get_clocks test_clk]
  set_multicycle_path -hold -end 3 -from [get_clocks scan_clk_$phase] -to [get_clocks test_clk]
  set_multicycle_path -setup -start 4 -from [get_clocks test_clk] -to [get_clocks scan_clk_$phase]
  set_multicycle_path -hold -start 3 -from [get_clocks test_clk] -to [get_clocks scan_clk_$phase]
}
