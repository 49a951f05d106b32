# ============================================================================
# setup.tcl  Functional ECO 2 on the released wide revision
# ============================================================================

# The ECO revision keeps every setting of the revision it is cut from, and
# starts from that revision's released final database
source flow/hoorn_tag/setup.tcl

set eco_base         hoorn_tag
set eco_name         eco2
