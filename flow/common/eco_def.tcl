# DEF of an ECO stage's database (ECO_DEF_STAGE), written in a session of its
# own, as the final stage writes 6_final.def, for the GDS stream.
# The DEF that the ECO session wrote after its detailed route drew many
# wires in a compact form without the router's patches (RECT), and the GDS
# streamed from it lacked 57,508 wires, vias or pins of the database
# (sign-off of cluster-route-6's first ECO result, drc and lvs checks).
read_db $::env(RESULTS_DIR)/$::env(ECO_DEF_STAGE).odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/$::env(ECO_DEF_STAGE).def
