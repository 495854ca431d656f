# Clock targets for the pyramid macro timed out of context, a third above the running clocks
ctx.addClock("clock", 67)
ctx.addClock("sdram_clock", 133)
ctx.addClock("sdram_shift_clock", 133)
