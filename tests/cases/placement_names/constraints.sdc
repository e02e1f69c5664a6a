source constraints/vireo_flow.sdc
set_false_path -to [get_pins u_core/u_seg_queue/no_such_flop/D]
