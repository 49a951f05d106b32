# ============================================================================
# router.tcl  Narrow top detailed-router bound
# ============================================================================

# The detailed router stops after 16 iterations, and the ECO rounds route
# again the nets that it leaves with a violation. In the release build the
# router reached 6 violations at its 16th iteration and 2 at its 46th, and
# its 53rd iteration alone ran for over 20 minutes on those two.
set detailed_route_options {-droute_end_iter 16}
