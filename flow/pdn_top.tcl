# Top power grid: rails on M1 and M2, straps on M5 to M7 for the top's own
# cells, and M8 and M9 from the bumps

source flow/libraries.tcl
source flow/pdn_rails.tcl
read_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# The bumps stand on a 50 um checkerboard, VDD and VSS alternating, so every
# bump row and column gets one strap of each net, 5 um either side of its
# centre line, and each bump lands on the strap of its own net. The straps run
# to the die's edges: trimmed to their last via, the VDD straps on M9 stopped
# short of the bottom bump row and the VSS straps short of the top one.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 50 -offset 19.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 50 -offset 19.2 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wire rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps are their supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpu_lane -halo {1.35 1.35 1.35 1.35}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# staging buffers: M4 bars across the macro, reached by M5 straps over it
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.35 0 1.35 0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# rails under the edge pins
# The pins along the north and south edges keep half the straps out of the
# outermost rows, which left up to 16 um of rail between via stacks there.
puts "rails joined to their straps by M3 risers: [join_outer_rails 1.1]"

check_power_grid -net VDD > $build/reports/2_pdn_vdd.txt
check_power_grid -net VSS > $build/reports/2_pdn_vss.txt

save_stage 2_pdn
