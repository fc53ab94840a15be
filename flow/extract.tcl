# ====================================================================
# extract.tcl   extraction of a routed database in a session of its own
# ====================================================================
#
# extract_parasitics drops the detailed router's patches (the min-area
# and end-of-line shapes) from the database that it reads. A stage that
# goes on with its database after an extraction, as eco_wire does from
# one round to the next and at its save, extracts a written copy in this
# session instead, and reads back only the SPEF, so that its own
# database keeps every patch. Inputs: EXTRACT_DB, EXTRACT_SPEF,
# RCX_RULES.

source [file join [file dirname [info script]] lib common.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
log_elapsed "extracted $::env(EXTRACT_DB)"
