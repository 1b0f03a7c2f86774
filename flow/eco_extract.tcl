# Extraction of a routed database for the hold and sizing ECO (flow/eco.tcl), in a process of its own
#
# extract_parasitics drops the router's minimum-area patches from the wires it reads. Run in the
# router's session, it left the route of commit b264213 with 9,492 minimum-area markers in the
# routing check and 69,020 in DRC. The ECO therefore writes the routed database, this script
# extracts it in a separate process, and the router's session only reads the SPEF back.
read_db $::env(UPWELL_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(UPWELL_EXTRACT_SPEF)
