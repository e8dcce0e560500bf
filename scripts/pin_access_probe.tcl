# The router's pin access alone on a routed database, as a probe (run
# power-2, section "Time of the release run"): pin_access prints the count of
# standard-cell pins without an access point (#stdCellPinNoAp).
#
#   PA_ODB=build/band-profile/5_3_eco.odb openroad -no_init -threads 4 -exit scripts/pin_access_probe.tcl
read_db $::env(PA_ODB)
set_routing_layers -signal M2-M6 -clock M3-M6
pin_access -verbose 1
