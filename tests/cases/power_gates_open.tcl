# Every clock gate held open: each gate output, every clock tree cell behind the
# gates and every register and macro clock pin toggles on each cycle, as if no
# enable ever closed. Sourced by the power sessions after the activity is read.
set gated_pins [get_pins -hierarchical */GCLK]
foreach pattern {clkbuf* clkload* *clk*buf*} {
  foreach instance [get_cells -hierarchical $pattern -quiet] {
    set gated_pins [concat $gated_pins [get_pins -of_objects $instance]]
  }
}
set gated_pins [concat $gated_pins [all_registers -clock_pins]]
foreach pin {rclk wclk} {
  set gated_pins [concat $gated_pins [get_pins -hierarchical */$pin -quiet]]
}
set_power_activity -pins $gated_pins -activity 2 -duty 0.5
puts "gates held open: [llength $gated_pins] clock pins at full rate"
