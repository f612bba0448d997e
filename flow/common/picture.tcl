# ==============================================================================
# picture.tcl : placement picture from a DEF
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The batch renderer takes no display controls, so the supply straps, which
# would hide the cells at this scale, are taken out of this copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
