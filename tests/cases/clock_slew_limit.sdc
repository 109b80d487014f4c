source constraints/func.sdc

# a clock-path slew limit that no tree meets, so the clock tree check must fail
set_max_transition 0.01 -clock_path [get_clocks core_clk]
