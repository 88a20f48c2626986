# WIRE ESTIMATE OF THE ECO STAGE'S CLOCK EDITS
# Run by the ECO stage in a session of its own on the database as edited, before legalization. It
# writes a placement estimate (a Steiner tree of each net's pins at the platform's wire RC) of
# every net as SPEF. The ECO stage keeps from it only the clock nets that its clock edits made or
# changed, in place of their extraction from before the edit. The estimate cannot run in the ECO
# session itself: there the estimator has no block until a repair command runs, and an estimate
# of the whole design there makes setup repair build its trees from global routes (RSZ-0074).
# The wire RC is the same at each corner, so one corner is loaded.
source flow/settings.tcl
source flow/settings_route.tcl

read_db $::env(ECO_ESTIMATE_DB)
set lib_corners {SS}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $::env(ECO_ESTIMATE_SPEF)
if {![file exists $::env(ECO_ESTIMATE_SPEF)] || [file size $::env(ECO_ESTIMATE_SPEF)] == 0} {
  error "eco: no estimate written to $::env(ECO_ESTIMATE_SPEF)"
}
puts "eco: clock edits estimated"
