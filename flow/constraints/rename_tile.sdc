# rename_tile constraints, in ps and fF

# Mode
# Sign-off sets SIGNOFF_MODE. Without it (the layout flow) test_mode and
# scan_en stay free and every clock is defined, so that shift paths are
# repaired as well as functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture flow}} {
  error "rename_tile.sdc: unknown mode $mode"
}
set functional [expr {$mode in {func capture flow}}]
set shifting [expr {$mode in {shift flow}}]

switch $mode {
  func {
    # Functional mode: the clock muxes select clk and ring_clk
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Capture: functional clocks, test mode held
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift: the muxes select shift_clk for the core and ring registers
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The shift protocol parks clk and ring_clk low for the whole shift.
    set_case_analysis 0 [get_ports clk]
    set_case_analysis 0 [get_ports ring_clk]
  }
}

# Clocks
if {$functional} {
  create_clock -name clk -period 952 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
if {$shifting} {
  # One phase of the top's divider: high for one test_clk period in four
  create_clock -name shift_clk -period 5000 -waveform {0 1250} [get_ports shift_clk]
}
if {$mode eq "flow"} {
  # The muxes pass either the functional clocks or shift_clk, never both,
  # because the shift protocol stops one side before it starts the other.
  set_clock_groups -physically_exclusive -group {clk ring_clk} -group {shift_clk}
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc budget {reference way latest ports {earliest 0} {options {}}} {
  set_${way}_delay {*}$reference -max $latest {*}$options $ports
  set_${way}_delay {*}$reference -min $earliest {*}$options $ports
}

# In the layout flow a port can carry a functional and a shift budget, so
# the second one is added to the first.
set second [expr {$mode eq "flow" ? "-add_delay" : ""}]

set spine [get_ports {grp_* cpy_* ckpt_* free_count rst_n}]
set dispatch [get_ports disp_*]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]

# Spine inputs and dispatch outputs
# The top's RN2 register in the spine's centre reaches the farthest tile
# over about 300 um of buffered wire, so the top keeps 450 ps of the cycle
# and the RN3 registers at the tile's south edge get the rest. Of the
# 450 ps between a dispatch register and the top's pin the tile keeps
# 200 ps, and the top's share and the 380 ps outside leave 720 ps.
# The spine inputs change no sooner than 40 ps after the edge, which is the
# clock-to-output of the top's RN2 register and its first spine buffer at
# the fast corner. The top's own hold repair keeps to that, where one delay
# cell serves all eight tiles, and the flat timing run checks it.
if {$functional} {
  set core [at_mean_arrival clk]
  budget $core input 450 $spine 40
  budget $core output 720 $dispatch
}

# Cluster number
# The top ties cluster_id to a constant, so it only needs a bound, which
# is one core period, and no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports cluster_id]
set_false_path -hold -from [get_ports cluster_id]

# Register ring
# ring_rst_n comes from a ring_clk register in the top.
if {$functional} {
  set ring [at_mean_arrival ring_clk]
  budget $ring input 5000 $ring_inputs
  budget $ring output 5000 $ring_outputs
}

# Crossings between ring_clk and clk
# Every signal between the two domains passes a two-flop synchronizer or is
# held stable while the request is pending. Bound the skew among them to one
# core period instead of timing them as synchronous.
if {$functional} {
  set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Scan
# The top gives its scan ports 2 ns and keeps 500 ps for the wires to the
# tile.
if {$shifting} {
  set shift [at_mean_arrival shift_clk]
  budget $shift input 2500 [get_ports scan_in]
  budget $shift output 2500 [get_ports scan_out]
}

# Scan ports in func and capture
# The tester holds scan_in and ignores scan_out outside shift, but the scan
# flops' unconditional setup and hold arcs still time them. The top treats
# its scan ports as static there, with a 2 ns bound and no hold check, so
# this budget is tighter than the top needs and only keeps the tile's
# paths to them short.
if {$functional} {
  budget $core input 300 [get_ports scan_in] 0 $second
  budget $core output 300 [get_ports scan_out] 0 $second
}

# Functional ports in shift
# The scan enable masks functional data, but the flops' unconditional setup
# and hold arcs still time it, so these ports take the scan budget too. The
# spine is driven by the top's RN2 registers in shift as well, so it keeps
# its 40 ps.
if {$shifting} {
  budget $shift input 2500 $spine 40 $second
  budget $shift input 2500 $ring_inputs 0 $second
  budget $shift output 2500 [concat $dispatch $ring_outputs] 0 $second
}

# Test controls in the layout flow
# test_mode and scan_en are constant in every sign-off mode by case
# analysis. In the layout flow they stay free so that both the functional
# and the scan inputs of the flops are timed, but their own paths are not:
# the shift protocol changes them only while every clock rests low. Their
# fanout still gets a buffer tree from the slew and fanout repair.
if {$mode eq "flow"} {
  set_false_path -from [get_ports {test_mode scan_en}]
}
