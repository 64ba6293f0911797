/* A Liberty file for the power stripper's failure test: the cell's pin group is never closed. */
library(broken_view) {
    time_unit : "1ns";
    leakage_power_unit : "1uW";
    cell(broken_cell) {
        area : 1.0;
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(scalar) {
                    values ("1.0");
                }
            }
        cell_leakage_power : 10.0;
    }
}
