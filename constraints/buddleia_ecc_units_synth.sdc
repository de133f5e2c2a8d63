# ============================================================================
# buddleia_ecc_units_synth.sdc   synthesis additions for the kept units
# ============================================================================

# Read after the grade's flow constraints by the unit-kept synthesis only.
# Each kept unit is built once against the times at its ports. With
# scan_mode free, the reset bypass times scan_mode to every synchronous
# reset pin through the unbuffered reset nets, which put the units' reset
# ports six to eight nanoseconds late. Every unit was then built for a clock
# that it could not meet, synthesis missed the clock by 402 ps, and the
# error log's counters came out as chains of OR gates. The functional mode
# holds scan_mode at 0, as here. The layout's constraints leave it free,
# and sign-off times both modes.
set_case_analysis 0 [get_ports scan_mode]
