# ============================================================================
# pdn.tcl  Top-level power grid up to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and channel cells, M7 joints, M8 and M9 mesh
# ----------------------------------------------------------------------------

# The M9 straps are the supply pins, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.92  -spacing 1.08  -pitch 6.0  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.92  -spacing 1.08  -pitch 6.0  -offset 2.0

# The kit's default via arrays break the cut spacing on V6 and V8, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and miss-list macros
# ----------------------------------------------------------------------------

# Each partition draws about 31 mW through its M6 straps, so the M7 straps
# over it stand four times as dense as over the spine.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
    -orient {R0 MX MY R180} -halo [lrepeat 4 $partition_halo]
add_pdn_stripe  -grid partition -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_master \
    -orient {R0 MX MY R180} -halo [lrepeat 4 $memory_halo]
add_pdn_connect -grid memory -layers {M4 M5}

# ----------------------------------------------------------------------------
# M8 and M9 resistance
# ----------------------------------------------------------------------------

# The platform gives the two top layers no resistance, which stops the drop
# analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
