# The clock leaf of one read-data capture register of the macro that CAPTURE_CASE_MACRO names runs
# through four delay cells, while the macro keeps its own tap on the tree, so its registers clock
# after clk0.
set sram [get_cells $::env(CAPTURE_CASE_MACRO)]
set read_data [get_pins -of_objects $sram -filter "lib_pin_name =~ dout0*"]
foreach capture [get_fanout -from $read_data -endpoints_only -only_cells] {
    if {[llength [get_pins -quiet -of_objects $capture -filter "lib_pin_name == CLK"]]} break
}
set leaf [get_nets -of_objects [get_pins -of_objects $capture -filter "lib_pin_name == CLK"]]
set sinks {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
    if {![string match *_clock_drive* [get_full_name [$pin instance]]]} { lappend sinks [get_full_name $pin] }
}
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $sinks \
        -buffer_name late_capture -net_name late_capture
}
puts "case: [get_full_name $leaf] delayed at [llength $sinks] sinks, [get_full_name $capture] among them"
