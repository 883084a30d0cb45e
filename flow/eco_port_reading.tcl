# The ECO stage's reading of the worst input-port setup path at SS, taken on a database of the flow (by default
# the finished block, 6_final.odb): the stage's own session set-up (flow/eco_common.tcl, or the file named by
# DPE_ECO_COMMON) and its extraction, then the same path search as the stage's last report. The flow test
# scripts/eco_port_check.py compares it with sign-off's reading of the same block.

set eco_db [expr {[info exists ::env(DPE_ECO_DB)] ? $::env(DPE_ECO_DB) : "6_final.odb"}]
set common [expr {[info exists ::env(DPE_ECO_COMMON)] ? $::env(DPE_ECO_COMMON) : "$::env(DPE_ROOT)/flow/eco_common.tcl"}]
puts "eco_port_reading: $eco_db with $common"
source $common
source $::env(DPE_ROOT)/flow/port_budgets.tcl
extract_both eco_port_reading
lassign [dpe_worst_input_port_setup slow] slack start end
puts [format "eco: worst input-port setup path at SS on %s: %.1f ps, %s to %s" $eco_db $slack $start $end]
