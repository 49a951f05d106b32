# ============================================================================
# setup.tcl  Functional ECO 1 on the released narrow revision
# ============================================================================

# The ECO revision keeps every setting of the revision it is cut from, and
# starts from that revision's released final database
source flow/hoorn_tag_narrow/setup.tcl

set eco_base         hoorn_tag_narrow
