# Global route of the repaired netlist

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
