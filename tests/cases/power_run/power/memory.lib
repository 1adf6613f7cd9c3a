library(small_memory) {
    cell(fakeram7_256x32) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) {
                    values ("1.345, 1.345")
                }
            }
        }
        pin(ce_in) {
            direction : input;
        }
    }
}
