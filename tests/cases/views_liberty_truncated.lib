library (wren_dce_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01");
    index_2("0,0.01");
  }
  cell (wren_dce) {
    pin("clk") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("13.11635");
        }
      }
    }
    pin("rx0_i[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-1.30205,-1.29774",\
