# Memory BIST mode of the 133 MHz grade: the release's constraints with the core clock
# at 7.5 ns. Every other clock, budget and exception is the release's; the
# crossing bound is one core period, so it follows the clock.
set core_clk_period 7.5
source [file join [file dirname [info script]] ../bist.sdc]
