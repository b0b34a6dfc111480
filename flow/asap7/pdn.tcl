# Power grid: M1 rails, M2 follow-pins and vertical M9 straps stacked down to every follow-pin they cross.
# M3 to M7 stay free for signals.
# The plan's horizontal M8 straps are not built yet. The grid builder takes M8 for the layer above the
# follow-pins and stops on the gaps between M8 straps, since M8 runs parallel to the rails.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Connections
# The stack from M2 to M9 holds V6 and V8 cuts, whose spacing needs the wider cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
