s/^set_input_delay {\*}\$clk_edge -max \$clk_outside \$tone_in$/set_input_delay {*}$clk_edge -max 100 $tone_in/
