# rename_top constraints, in ps and fF

# Mode
# Sign-off sets SIGNOFF_MODE. Without it (the layout flow) test_mode and
# scan_en stay free and every clock is defined, so that shift paths are
# repaired as well as functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture flow}} {
  error "rename_top.sdc: unknown mode $mode"
}
set functional [expr {$mode in {func capture flow}}]
set shifting [expr {$mode in {shift flow}}]

# Outputs of the shift divider's phase buffers
set divider u_shift_divider
foreach phase {0 1 2 3} {
  set phase_pin($phase) [get_pins "$divider.g_phase\\\[$phase\\\].u_phase_buffer.u_buffer/Y"]
}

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
    # Shift: the muxes select the divider's phases
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The shift protocol parks clk and ring_clk low for the whole shift.
    set_case_analysis 0 [get_ports clk]
    set_case_analysis 0 [get_ports ring_clk]
  }
}
if {$mode in {func capture}} {
  # test_clk runs in shift alone and rests low otherwise.
  set_case_analysis 0 [get_ports test_clk]
  # The divider is held in reset outside shift, so every phase rests low.
  foreach phase {0 1 2 3} {
    set_case_analysis 0 $phase_pin($phase)
  }
}

# Clocks
if {$functional} {
  create_clock -name clk -period 952 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
if {$shifting} {
  create_clock -name test_clk -period 1250 [get_ports test_clk]
  # A token passes the divider's four flops once every four test_clk
  # periods, so phase p is high from rising edge p to rising edge p + 1.
  foreach phase {0 1 2 3} {
    set first [expr {1 + 2 * $phase}]
    create_generated_clock -name shift_clk_$phase -source [get_ports test_clk] \
      -edges [list $first [expr {$first + 2}] [expr {$first + 8}]] $phase_pin($phase)
    # Forwarded to the tester on scan_clk[p]
    create_generated_clock -name scan_clk_$phase -source $phase_pin($phase) -divide_by 1 \
      [get_ports "scan_clk\[$phase\]"]
  }
}
if {$mode eq "flow"} {
  # The muxes pass either the functional clocks or a shift phase, never
  # both, because the shift protocol stops one side before it starts the
  # other.
  set_clock_groups -physically_exclusive -group {clk ring_clk} \
    -group {test_clk shift_clk_0 shift_clk_1 shift_clk_2 shift_clk_3 scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3}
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

proc budget {reference way latest ports {options {}}} {
  set_${way}_delay {*}$reference -max $latest {*}$options $ports
  set_${way}_delay {*}$reference -min 0 {*}$options $ports
}

# In the layout flow a port can carry a functional and a shift budget, so
# the second one is added to the first.
set second [expr {$mode eq "flow" ? "-add_delay" : ""}]

set decode [get_ports {dec_valid dec_slot_valid dec_src1 dec_src2 dec_dst dec_cluster dec_branch}]
set retire [get_ports {cmt_* restore_* release_*}]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set functional_inputs [concat $decode $retire $ring_inputs]
set functional_outputs [concat [get_ports {dec_ready disp_*}] $ring_outputs]

# Decode, dispatch, commit, restore and release
if {$functional} {
  set core [at_mean_arrival clk]
  budget $core input 430 $decode
  budget $core output 430 [get_ports dec_ready]
  budget $core output 380 [get_ports disp_*]
  budget $core input 500 $retire
}

# Register ring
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

# Resets
# rst_n and ring_rst_n are asynchronous and enter through reset
# synchronizers, so they get a bound of one period of their domain and no
# hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Shift run
# scan_run is asynchronous and passes the divider's two-flop synchronizer on
# test_clk, so it is bounded by one test_clk period with no hold check.
if {$shifting} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_run]
  set_false_path -hold -from [get_ports scan_run]
}

# Scan chains
# Chains 0 to 13 are the top's own, on phase 0. Chains 14 + 10k to 23 + 10k
# belong to tile k, on phase k mod 4. The tester drives and samples each
# chain against scan_clk[p], its phase as it leaves the block, so the
# budgets count from that pin. The clock tree stage delays each scan_clk
# output to the middle of its phase's registers to keep both ends in hold.
if {$shifting} {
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
    set reference [list -clock scan_clk_$phase]
    set scan_inputs [lmap chain $chains($phase) {get_ports "scan_in\[$chain\]"}]
    set scan_outputs [lmap chain $chains($phase) {get_ports "scan_out\[$chain\]"}]
    budget $reference input 2000 $scan_inputs
    budget $reference output 2000 $scan_outputs
  }
}

# Scan ports in func and capture
# The tester holds scan_in and ignores scan_out outside shift, so outside
# shift they are static ports, bounded by the 2 ns of their shift budget
# and with no hold check. The layout flow times them in shift alone, where
# the bound would count the shift budget against it.
if {$mode in {func capture}} {
  set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in]
  set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out]
  set_false_path -hold -from [get_ports scan_in]
  set_false_path -hold -to [get_ports scan_out]
}

# Functional ports in shift
# The scan enable masks functional data, but the flops' unconditional setup
# arc still times it, so these ports take the scan budget on phase 0, which
# clocks the top's own registers.
if {$shifting} {
  set shift [at_mean_arrival shift_clk_0]
  budget $shift input 2000 $functional_inputs $second
  budget $shift output 2000 [concat [get_ports dec_ready] $ring_outputs] $second
}

# Dispatch outputs in shift
# Cluster k's dispatch outputs come from tile k, which shifts on phase
# k mod 4, and through the top's restore gate from phase 0, while the tester
# ignores them in shift. They are bounded by one shift period and have no
# hold check.
if {$mode eq "shift"} {
  set_max_delay 5000 -ignore_clock_latency -to [get_ports disp_*]
  set_false_path -hold -to [get_ports disp_*]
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

# Paths between shift phases in the layout flow
# Every chain lies within one partition and so within one phase, and in
# shift every flop takes its scan input. A path from one phase to another
# therefore carries functional data that shift never captures. Sign-off's
# shift mode holds scan_en at 1 and needs no such exception.
if {$mode eq "flow"} {
  foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
      if {$launch != $capture} {
        set_false_path -from [get_clocks shift_clk_$launch] -to [get_clocks shift_clk_$capture]
      }
    }
  }
}
