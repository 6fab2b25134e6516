# Top power grid: M1/M2 rails, M5 and M6 straps between the macros, M7 to M9 straps over
# everything. The lanes bring their grid up on M6, the SRAMs on M4, the sensor on M6.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# pdngen's default vias break the V6 and V8 spacing rules, so those connections get a cut pitch.
# The subsystem's own supply pins are its M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry the lanes' current from the bumps. pdngen allows 2 um at most on these layers,
# so the pairs of 2 um straps stand as close as their spacing allows. At 10.8 um the hub's north
# edge, 35 um from the last row of bumps, dropped 3.04%.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 pins meet the top's M7 straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells re_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Staging SRAMs: M4 pins under the M5 straps
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid staging -layers {M4 M5}

# Sensor: straps of its own on M7 over its M6 pins, tied into M8 and M9 over the sensor column,
# where the sensor's feed point sits. Its halo keeps the core grid's M5 and M6 away.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells thermal_sensor \
  -halo [lrepeat 4 $::env(TOP_SENSOR_HALO)]
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.544 -pitch 4.8 -offset 1.0
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
