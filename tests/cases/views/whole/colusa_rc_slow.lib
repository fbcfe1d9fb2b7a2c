library (colusa_rc_slow) {
  nom_voltage : 0.63;
  nom_temperature : 100.0;
}
