# =============================================================================
# extract.tcl  Parasitics of a routed database
# =============================================================================

source flow/common.tcl
read_db $::env(EXTRACT_DB)

# The session ends after the SPEF is written, because extraction leaves the
# router's patches out of the database that it has read
extract_routed $::env(EXTRACT_SPEF)
