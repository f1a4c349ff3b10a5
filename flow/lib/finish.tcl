open_stage finish
read_constraints

# fill and supplies
filler_placement $flow(fill_cells)
global_connect
check_placement

# database and DEF are written before extraction, which drops the router's patches.
save_stage finish
write_verilog -remove_cells $flow(fill_cells) [stage_file finish v]
extract_corners $flow(dir)/08_finish
report_stage finish
