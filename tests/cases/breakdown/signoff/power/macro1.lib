library (fakeregfile_64x64) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell (fakeregfile_64x64) {
        pin (rclk) {
            direction : input;
            clock : true;
            internal_power () {
                rise_power (scalar) { values ("0.8"); }
                fall_power (scalar) { values ("0.8"); }
            }
        }
        pin (wclk) {
            direction : input;
            clock : true;
            internal_power () {
                rise_power (scalar) { values ("0.9"); }
                fall_power (scalar) { values ("0.7"); }
            }
        }
    }
}
