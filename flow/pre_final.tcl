# Final report: M8 and M9 carry no resistance in the platform, which stops the grid analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Routing-free timing ECO (threshold swaps in place) on extracted wires, at global level: ORFS sources
# this hook inside a procedure
uplevel #0 {source flow/final_eco.tcl}
