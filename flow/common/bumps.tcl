# ============================================================================
# bumps.tcl  Supply feed points of a level with bumps, from its floorplan
# ============================================================================

source flow/common/openroad.tcl

read_db $out_dir/floorplan.odb
source flow/$level/bumps.tcl
