# Kolkwitzia-PSE asynchronous paths

# asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizer, so
# it has no hold relation to the clock. Its port budget keeps any timer from
# taking it for unconstrained, and a fixed bound of 1 ns or 5 ns, the same
# in every speed grade, takes the place of the setup check. The bound
# ignores clock latency while the budget counts from the registers' mean
# clock arrival, so a bound of one 833 ps period would leave no time at all
# after the 550 ps budget and a tree of 300 ps or more.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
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
