# ==============================================================================
# repair_design.tcl : layout tool repair with case-held ports
# ==============================================================================

# Scan ports are held by case analysis in the functional modes, and the
# repair would otherwise leave their nets unbuffered. -case_ports gives
# scan_en its buffer tree.
repair_design -case_ports
