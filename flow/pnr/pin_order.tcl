# Pin order of both levels, west to east and south to north

proc bits {port width element} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[[expr {$width * $element + $bit}]\]"
  }
  return $names
}

proc range_bits {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Dispatch lanes of one cluster
# An operation lane is followed by the copy lane of the same number, so a
# tile's outputs and the top's pins below it run in the same order.
proc dispatch_order {cluster} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set element [expr {4 * $cluster + $lane}]
    foreach {port width} {
      disp_op_valid 1 disp_op_slot 3 disp_op_src1_tag 6 disp_op_src2_tag 6
      disp_op_dst_valid 1 disp_op_dst_tag 6 disp_op_old_map 8
      disp_op_ckpt_valid 1 disp_op_ckpt_id 5
      disp_cpy_valid 1 disp_cpy_recv 1 disp_cpy_tag 6 disp_cpy_slot 3
    } {
      lappend names {*}[bits $port $width $element]
    }
  }
  return $names
}

# Tile south edge
# The group broadcast goes slot by slot, so each slot's fields sit under the
# spine wires of that slot. Clocks, resets and test ports follow at the
# centre of the edge, then the copy list, checkpoint, free count and the
# dispatch outputs.
proc tile_south_order {} {
  set names {}
  for {set slot 0} {$slot < 8} {incr slot} {
    foreach {port width} {
      grp_valid 1 grp_cluster 3 grp_dst 5 grp_old_map 8 grp_old_prod 4
      grp_src1 5 grp_src1_sel 5 grp_src2 5 grp_src2_sel 5
    } {
      lappend names {*}[bits $port $width $slot]
    }
  }

  lappend names {*}[range_bits scan_in 0 9] {*}[range_bits cluster_id 0 2]
  lappend names rst_n ring_rst_n ring_clk clk shift_clk test_mode scan_en
  lappend names {*}[range_bits scan_out 0 9]

  for {set copy 0} {$copy < 4} {incr copy} {
    foreach {port width} {
      cpy_valid 1 cpy_reg 5 cpy_home 3 cpy_dest 3 cpy_prod 4 cpy_slot 3
    } {
      lappend names {*}[bits $port $width $copy]
    }
  }

  lappend names {*}[range_bits ckpt_take_branch 0 7] {*}[range_bits ckpt_take_id 0 4]
  lappend names ckpt_restore_valid {*}[range_bits ckpt_restore_id 0 6]
  lappend names {*}[range_bits free_count 0 2]

  lappend names {*}[dispatch_order 0]
  return $names
}

# Tile side edges
# Both edges use one order, so the ring runs straight across a channel.
proc tile_west_order {} {
  return [list ring_in_start {*}[range_bits ring_in_data 0 7]]
}

proc tile_east_order {} {
  return [list ring_out_start {*}[range_bits ring_out_data 0 7]]
}

# Top centre group, under tiles 3 and 4
# The clocks sit near the middle of the die, where the core tree starts.
proc top_centre_order {} {
  set names {}
  lappend names dec_valid dec_ready
  for {set slot 0} {$slot < 8} {incr slot} {
    foreach {port width} {
      dec_slot_valid 1 dec_branch 1 dec_cluster 3 dec_dst 5 dec_src1 5 dec_src2 5
    } {
      lappend names {*}[bits $port $width $slot]
    }
  }
  lappend names restore_valid {*}[range_bits restore_id 0 7]
  for {set port 0} {$port < 4} {incr port} {
    lappend names {*}[bits release_valid 1 $port] {*}[bits release_id 8 $port]
  }

  lappend names rst_n ring_rst_n ring_clk clk test_clk test_mode scan_en scan_run

  lappend names {*}[range_bits scan_in 0 93]
  lappend names {*}[range_bits scan_clk 0 3]
  lappend names {*}[range_bits scan_out 0 93]
  lappend names ring_in_start {*}[range_bits ring_in_data 0 7]
  lappend names ring_out_start {*}[range_bits ring_out_data 0 7]
  return $names
}

# Top cluster group, under its own tile
proc top_cluster_order {cluster} {
  return [list {*}[bits cmt_count 3 $cluster] {*}[dispatch_order $cluster]]
}
