# ==============================================================================
# hold_scope.tcl : top paths left out of the flow's hold repair
# ==============================================================================

# The channelizer inputs run straight to the partition pins. Their minimum
# input delay counts from the top's clk_pf<p> port, while the partition view
# asks for hold against its own registers some 300 ps down its tree, so the
# repair would string about 15 buffers on each of 2,052 feedthroughs. The
# partition closes that hold against its own budget, and the top repair
# leaves these paths alone.
set_false_path -hold -from [get_ports {ch*_data[*] ch*_valid}]
