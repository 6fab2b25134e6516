# On-chip variation, shared by every mode and level
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, and the sensor's three views rest on one set of stated
# figures, so their instances take 10%.
foreach name {fakeram7_128x64 fakeram_256x64 thermal_sensor} {
  set views [get_lib_cells -quiet */$name]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}
