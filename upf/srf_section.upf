# The OpenROAD reader knows domains and strategies but no supply commands, so
# the supply statements below are read only by tools that define them.
set full_upf [expr {[llength [info commands create_supply_net]] > 0}]

if {$full_upf} {
  upf_version 2.1
}

# DOMAINS
create_power_domain PD_SW -elements {.}
create_power_domain PD_AON -elements {u_aon}

# SUPPLIES
if {$full_upf} {
  create_supply_port VDD_SW -direction in
  create_supply_port VDD_AON -direction in
  create_supply_port VSS -direction in

  create_supply_net VDD_SW
  create_supply_net VDD_AON
  create_supply_net VSS
  connect_supply_net VDD_SW -ports VDD_SW
  connect_supply_net VDD_AON -ports VDD_AON
  connect_supply_net VSS -ports VSS

  create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}
  create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
  create_power_domain PD_SW -update -supply {primary SS_SW}
  create_power_domain PD_AON -update -supply {primary SS_AON}
}

# POWER STATES
# VDD_SW is switched by the board regulator while VDD_AON stays up
if {$full_upf} {
  add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
  add_port_state VDD_AON -state {ON 0.7}
  create_pst section_pst -supplies {VDD_AON VDD_SW}
  add_pst_state FABRIC_ON -pst section_pst -state {ON ON}
  add_pst_state FABRIC_OFF -pst section_pst -state {ON OFF}
}

# CLAMPS
# The wb_out clamps are AND2 cells instantiated in the RTL inside u_aon, and
# this strategy describes them. Isolation insertion must stay off in the flow,
# or every path gets a second clamp.
if {$full_upf} {
  set_isolation clamp_wb -domain PD_SW -applies_to outputs -sink SS_AON \
    -clamp_value 0 -isolation_signal u_aon/clamp_enable -isolation_sense high \
    -isolation_supply SS_AON -location fanout
} else {
  set_isolation clamp_wb -domain PD_SW -applies_to outputs \
    -clamp_value 0 -isolation_signal u_aon/clamp_enable -isolation_sense high \
    -location fanout
}
