# GRID CHECK
# Every supply pin of a macro sits on a supply net, and every shape of each supply net, rails, straps
# and the macros' pins, joins the grid. A break stops the flow here rather than at sign-off.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "grid check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
