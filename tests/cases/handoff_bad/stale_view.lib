library (ulc_pol_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
}
