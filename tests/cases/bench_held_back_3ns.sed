# Hold the pulse back with the window of release 1.2, scan_en high again 3.1 ns after it falls at any PLL period
s/^\( *\)window_capture(mem, HELD_BACK_CYCLES, held_phase, pulses, expected);$/\1window_capture(mem, 3.1 \/ (mem ? MEM_PERIOD : core_period), held_phase, pulses, expected);/
s/^\( *\)HELD_BACK_CYCLES, held_phase));$/\13.1 \/ (mem ? MEM_PERIOD : core_period), held_phase));/
