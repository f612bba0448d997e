# ==============================================================================
# floorplan.tcl : partition outline, pins, clock root and taps
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/plan.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_kit_lefs
read_kit_liberty SS
read_verilog $results_dir/1_synth.v
link_design $design_name
read_constraints
set_wire_values

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set margin $partition_core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $partition_width $partition_height] \
  -core_area [list $margin $margin \
                [expr {$partition_width - $margin}] [expr {$partition_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------

# Subcarrier k takes ch_data[32k+31:32k] in its own span, in ascending order.
for {set subcarrier 0} {$subcarrier < 16} {incr subcarrier} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "ch_data\[[expr {32 * $subcarrier + $bit}]\]"
  }
  set_io_pin_constraint -pin_names $names -group -order \
    -region [format "bottom:%.3f-%.3f" {*}[subcarrier_span $subcarrier]]
}

set centre_x [expr {$partition_width / 2.0}]
set centre_pins [get_ports {ch_valid clk_pf clk_ph rst_port_n rate_sel}]
set_io_pin_constraint -pin_names $centre_pins \
  -region [format "bottom:%.3f-%.3f" \
             [expr {$centre_x - $centre_column_width / 2.0}] \
             [expr {$centre_x + $centre_column_width / 2.0}]]

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------

# Window word bits of buffer j sit under column j mod 4 of the buffer group
# that the top places straight above the partition.
for {set column 0} {$column < 4} {incr column} {
  set left [lindex $buffer_column_x $column]
  set names {}
  foreach buffer [list $column [expr {$column + 4}]] {
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names "win_data\[[expr {64 * $buffer + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $names -group -order \
    -region [format "top:%.3f-%.3f" $left [expr {$left + $buffer_width}]]
}

# Chain i is stitched in the i-th strip from the west, so its scan ports
# take the i-th sixteenth of the north edge.
set chain_span [expr {$partition_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set left [expr {$chain * $chain_span}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "top:%.3f-%.3f" $left [expr {$left + $chain_span}]]
}

set north_pins [get_ports {win_valid win_first win_last win_grant win_alive
  sched_* cfg_* ring_alive stat_event* clk_core clk_scan rst_core_n
  scan_mode scan_en}]
set_io_pin_constraint -pin_names $north_pins -region top:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# ------------------------------------------------------------------------------
# Port clock root
# ------------------------------------------------------------------------------

# The port clock mux is fenced into a small box at the centre, so that the
# tree reaches the south input flops and the north FIFO alike.
set root [get_cells -filter "ref_name == OR3x4_ASAP7_75t_L" *u_clock_or]
if {[llength $root] != 1} {
  error "floorplan: expected one port clock mux output cell, found [llength $root]"
}
set mux_prefix [string range [get_full_name $root] 0 end-[string length ".u_clock_or"]]
set centre_y [expr {$partition_height / 2.0}]
set count [fence port_clock_mux \
  [list [list [expr {$centre_x - $clock_mux_box_half}] [expr {$centre_y - $clock_mux_box_half}] \
              [expr {$centre_x + $clock_mux_box_half}] [expr {$centre_y + $clock_mux_box_half}]]] \
  [get_cells $mux_prefix.*]]
puts "floorplan: $count port clock mux cells fenced at the centre"

# ------------------------------------------------------------------------------
# Data-flow guides
# ------------------------------------------------------------------------------

# Fences named guide_* steer the first, wire-driven global placement only and
# are removed before the timing-driven one, because the placer closes every
# fence to cells of no group, repair and clock buffers among them.

# Input flops take a band along the south edge, under the pins that feed them.
set core_left   $partition_core_margin
set core_right  [expr {$partition_width - $partition_core_margin}]
set core_bottom $partition_core_margin
set core_top    [expr {$partition_height - $partition_core_margin}]
set input_top   [expr {$core_bottom + $input_band_height}]
set north_bottom [expr {$core_top - $north_band_height}]

set count [fence guide_port_input \
  [list [list $core_left $core_bottom $core_right $input_top]] \
  [get_cells u_port_input.*]]
puts "floorplan: $count input cells fenced along the south edge"

# The window FIFO, the schedule FIFO and the other clk_core logic take a band
# along the north edge, under the window and schedule pins.
set north_cells [get_cells {u_window_fifo.* u_schedule_fifo.* u_port_config.*
  u_grant_receiver.* u_partition_reset.* u_core_clock_mux.*}]
set count [fence guide_north_band \
  [list [list $core_left $north_bottom $core_right $core_top]] $north_cells]
puts "floorplan: $count FIFO and clk_core cells fenced along the north edge"

# Correlator and detector k fill the strip above the span of subcarrier k.
for {set subcarrier 0} {$subcarrier < 16} {incr subcarrier} {
  lassign [subcarrier_span $subcarrier] left right
  if {$subcarrier == 0} {
    set left $core_left
  }
  if {$subcarrier == 15} {
    set right $core_right
  }
  set cells [get_cells "g_subcarrier\\\[$subcarrier\\\].*"]
  set count [fence guide_subcarrier_$subcarrier [list [list $left $input_top $right $north_bottom]] $cells]
  puts "floorplan: subcarrier $subcarrier strip holds $count cells"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

save_stage 2_floorplan
