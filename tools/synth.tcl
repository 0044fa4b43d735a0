lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top wren_dce

# LIBRARIES
# The slow corner comes first so that it sets the units; the macro view goes last.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set_thread_count $::env(THREADS)

# CELLS
# Enable flops have a slower scan twin (sedfxtp), so enables stay as a mux in front of a plain flop.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# STRUCTURE
# Units keep their names as prefixes, so that floorplan and placement find them by query, while
# logic is still optimised across their borders.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay as written, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort high -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
