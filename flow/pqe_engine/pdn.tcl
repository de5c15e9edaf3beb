add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# VDD and VSS each reach the engine at bumps 50 um apart. M8 and M9 repeat at
# an eighth of that, so three straps of each rail run under a 16 um pad.
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 8}]

# engine grid
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 3.2
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 3.2
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# default V6 arrays break the cut spacing rule, V8 arrays the wire rules
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# slices
# The slices bring their supply up to M5 straps, 5.4 um apart, which are their
# pins. The IR analysis draws a slice's whole current from the midpoints of
# those straps, 70.2 um above the slice's lower edge, so a VDD and VSS pair of
# M6 straps straddles that line and each M7 strap runs 0.3 um beside the pin of
# its rail. The pins sit 1.38 (VSS) and 1.572 um (VDD) from the slice's left
# edge, and mirrored slices need their own M7 offsets.
define_pdn_grid -macro -cells pqe_slice -orient {R0 MX} -name slices -voltage_domains CORE
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.888
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.076 \
  -starts_with GROUND
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

define_pdn_grid -macro -cells pqe_slice -orient {MY R180} -name slices_mirrored -voltage_domains CORE
add_pdn_stripe -grid slices_mirrored -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.888
add_pdn_stripe -grid slices_mirrored -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.444 \
  -starts_with POWER
add_pdn_connect -grid slices_mirrored -layers {M5 M6}
add_pdn_connect -grid slices_mirrored -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices_mirrored -layers {M7 M8}
