# The macros' clock pins, read after the design's constraints (demod_lane.sdc at 80 MHz,
# demod_lane_85mhz.sdc at 85 MHz) by every sign-off configuration, the hand-off SDC views and the
# project's measurements.
#
# The design's constraints give these pins 0.15 ns of hold uncertainty (the macros have typical
# timing only, so their inputs keep 0.1 ns of hold beyond the clocks' 50 ps) and no setup figure.
# A pin's uncertainty replaces its clock's at that pin for both checks, so without this file every
# setup check into a macro input is timed with no uncertainty. Here each pin gets both figures.
# Only clk_lane reaches these pins in func, and scan_clk in shift, but the sign-off judges a pin's
# figure against every clock of the mode, so the pins take the largest setup figure among the
# mode's clocks in both grades' constraints: pclk's 1.2 ns in func, scan_clk's 1.5 ns in shift and
# in the flow's mode, which has all four clocks.
set macro_pin_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set macro_pin_mode $::env(SIGNOFF_MODE)
}
set macro_pin_setup [expr {$macro_pin_mode eq "func" ? 1.2 : 1.5}]
set macro_pin_hold 0.15
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set macro_clock_pins [get_pins [get_full_name $macro]/clk*]
  set_clock_uncertainty -setup $macro_pin_setup $macro_clock_pins
  set_clock_uncertainty -hold $macro_pin_hold $macro_clock_pins
}
