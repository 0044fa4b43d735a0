# DESIGN
set out_dir $::env(OUT_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $out_dir/final.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, and the platform's values are not the kit's
# (via3 0.38 ohm against 3.41). Each cut takes the kit's value in ohms, as in sign-off.
set tech [[ord::get_db] getTech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/final_$corner.spef
}
