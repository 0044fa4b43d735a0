# DESIGN
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(OUT_DIR)/final.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, and the platform's values are not the kit's.
# Each cut takes the kit's value in ohms, as in sign-off and flow/extract.tcl.
set tech [[ord::get_db] getTech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One corner a session, with the kit's rules for that corner as sign-off takes them.
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(VIEW_SPEF)
