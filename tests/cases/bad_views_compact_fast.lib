/* Compact fast view whose library keeps the release's name */
library (ldpc_decoder_1000_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;
  cell ("ldpc_decoder_compact") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("416.9");
        }
      }
    }
  }
}
