# Kolkwitzia-PSE asynchronous paths

# asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, so
# it has no hold relation to the clock. Its port budget keeps any timer from
# taking it for unconstrained, and the mode's bound on the path takes the
# place of the setup check.
set_max_delay $main_reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $register_reset_bound -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossings
# The register image and the status words are held while the other side copies
# them, and each request or acknowledge toggle passes a two-flop synchronizer.
# The capturing side reads the held words two edges after the toggle at the
# earliest, so one period of the capturing clock bounds every crossing path.
# Hold between the two unrelated clocks is meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
