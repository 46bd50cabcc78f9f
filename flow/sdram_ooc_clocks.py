ctx.addClock("sdram_clock", 133)
ctx.addClock("sdram_clock_shifted", 133)
ctx.addClock("system_clock", 80)
ctx.addClock("ethernet_clock", 166)
