/* Compact slow view whose cell keeps the release's name */
library (ldpc_decoder_compact_1000_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  cell ("ldpc_decoder") {
    pin("clk") {
      direction : input;
      clock : true;
    }
  }
}
