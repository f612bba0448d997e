# ==============================================================================
# floorplan.tcl : top die, partitions, SRAM field, fences and pins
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

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

set margin $top_core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# M6 and M7 carry the bus and the vertical top routes, and no supply straps.
set_routing_layers -signal M2-M7 -clock M2-M7

# ------------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------------

for {set port 0} {$port < 4} {incr port} {
  place_macro -macro_name u_port$port -orientation R0 -exact \
    -location [list [partition_x $port] $partition_y]
  [$block findInst u_port$port] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Burst buffer field
# ------------------------------------------------------------------------------

# Buffer j of port p stands in column j mod 4 and row j div 4 of the group
# straight above partition p, which brings its window pins up from below.
set buffers [get_cells -filter "ref_name == fakeram7_128x64" *]
if {[llength $buffers] != 32} {
  error "floorplan: [llength $buffers] burst buffers found, 32 expected"
}
foreach cell $buffers {
  set name [get_full_name $cell]
  if {![regexp {gen_port\[(\d)\]\.gen_buffer\[(\d)\]} $name -> port index]} {
    error "floorplan: no port and index in $name"
  }
  set column [buffer_column $index]
  set row [buffer_row $index]
  set x [snap [expr {[partition_x $port] + [lindex $buffer_column_x $column]}] 0.432]
  set y [snap [expr {$buffer_band_y + $buffer_halo + $row * ($buffer_height + $buffer_row_gap)}] 2.16]
  place_macro -macro_name $name -orientation [lindex $buffer_column_orient $column] -exact \
    -location [list $x $y]
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Estimate banks
# ------------------------------------------------------------------------------

# The two banks stand side by side at the centre of the estimator band, each
# with its pins turned outwards to the estimator logic around it.
set banks [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_64x256" *] {get_full_name $cell}]]
if {[llength $banks] != 2} {
  error "floorplan: [llength $banks] estimate banks found, 2 expected"
}
set bank_y [snap [expr {$estimator_band_y + ($estimator_band_height - $bank_height) / 2.0}] 2.16]
set bank_left [snap [expr {$die_width / 2.0 - $bank_gap / 2.0 - $bank_width}] 0.432]
set bank_right [snap [expr {$die_width / 2.0 + $bank_gap / 2.0}] 0.432]
place_macro -macro_name [lindex $banks 0] -orientation R0 -exact -location [list $bank_left $bank_y]
place_macro -macro_name [lindex $banks 1] -orientation MY -exact -location [list $bank_right $bank_y]
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# The bus is registered in the west strip, the middle channel and the east
# strip. Each stage is fenced in bands of 32 bits that face the pins of those
# bits, so that every bit runs straight across the partition row.
set row_bottom $partition_y
set row_top [expr {$partition_y + $partition_height}]
set halo 1.080
set m6_pitch 0.064
set m6_offset 0.016
set first_track [expr {int(ceil(($row_bottom + 1.0 - $m6_offset) / $m6_pitch))}]
proc bus_pin_y {bit} {
  return [expr {$::m6_offset + ($::first_track + 3 * $bit) * $::m6_pitch}]
}

set stage_columns [list \
  west   $margin [expr {$bus_strip_width - $halo}] \
  middle [expr {[partition_x 1] + $partition_width + $halo}] [expr {[partition_x 2] - $halo}] \
  east   [expr {[partition_x 3] + $partition_width + $halo}] [expr {$die_width - $margin}]]
set band_bits 32
foreach {stage left right} $stage_columns {
  set fenced 0
  for {set first 0} {$first < 1024} {incr first $band_bits} {
    set last [expr {$first + $band_bits - 1}]
    set cells {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend cells {*}[get_cells "u_bus.u_stage_$stage.q\\\[$bit\\\]*"]
    }

    # The fence shuts out every cell of no group, so the inverter that drives
    # each bus_out pin from the east stage joins its band. Left out, it was
    # placed in the channel between u_port2 and u_port3, 125 um from its pin.
    if {$stage eq "east"} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        set drivers [get_pins -quiet -of_objects [get_nets "bus_out\\\[$bit\\\]"] -filter "direction == output"]
        foreach driver $drivers {
          lappend cells {*}[get_cells -of_objects $driver]
        }
      }
    }

    set bottom [expr {max($row_bottom, [bus_pin_y $first] - 0.5)}]
    set top [expr {min($row_top, [bus_pin_y $last] + 0.5)}]
    incr fenced [fence bus_${stage}_$first [list [list $left $bottom $right $top]] $cells]
  }
  puts "floorplan: bus stage $stage fenced in [expr {1024 / $band_bits}] bands, $fenced cells"
}

# Each window writer takes the staging band above its own partition.
for {set port 0} {$port < 4} {incr port} {
  set count [fence writer_$port \
    [list [list [partition_x $port] $staging_band_y \
                [expr {[partition_x $port] + $partition_width}] $buffer_band_y]] \
    [get_cells "gen_port\\\[$port\\\].u_writer.*"]]
  puts "floorplan: window writer $port fenced, $count cells"
}

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------

# Channelizer pins of port p lie under partition p in subcarrier order, in
# the same spans as on the partition's own south edge.
for {set port 0} {$port < 4} {incr port} {
  set origin [partition_x $port]
  for {set subcarrier 0} {$subcarrier < 16} {incr subcarrier} {
    lassign [subcarrier_span $subcarrier] left right
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names "ch${port}_data\[[expr {32 * $subcarrier + $bit}]\]"
    }
    set_io_pin_constraint -pin_names $names -group -order \
      -region [format "bottom:%.3f-%.3f" [expr {$origin + $left}] [expr {$origin + $right}]]
  }
  set centre_x [expr {$origin + $partition_width / 2.0}]
  set_io_pin_constraint \
    -pin_names [list ch${port}_valid clk_pf$port clk_ph$port rst_port${port}_n "rate_sel\[$port\]"] \
    -region [format "bottom:%.3f-%.3f" \
               [expr {$centre_x - $centre_column_width / 2.0}] \
               [expr {$centre_x + $centre_column_width / 2.0}]]
}

# ------------------------------------------------------------------------------
# Bus pins
# ------------------------------------------------------------------------------

# The bus enters on the west edge and leaves on the east edge on M6, in bit
# order over the height of the partition row, one pin every third M6 track.
for {set bit 0} {$bit < 1024} {incr bit} {
  set y [bus_pin_y $bit]
  place_pin -pin_name "bus_in\[$bit\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "bus_out\[$bit\]" -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------

# Top chain i is stitched in the i-th strip from the west and takes the i-th
# eighth of the north edge. Partition chains keep the ports of their own
# partition above it.
set chain_span [expr {$die_width / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set left [expr {$chain * $chain_span}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "top:%.3f-%.3f" $left [expr {$left + $chain_span}]]
}
for {set port 0} {$port < 4} {incr port} {
  set names {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bit [expr {8 + 16 * $port + $chain}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "top:%.3f-%.3f" [partition_x $port] [expr {[partition_x $port] + $partition_width}]]
}

set north_pins [get_ports {sched_* est_* ring_in* ring_out* clk_core clk_ring clk_scan
  rst_core_n rst_ring_n scan_mode scan_en}]
set_io_pin_constraint -pin_names $north_pins -region top:*

place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 1.0

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_floorplan
