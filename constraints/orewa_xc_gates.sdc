# Clock gate outputs of the top

# div2 and div4 leave kit clock gates, one pair for the top's own trees and
# one pair beside each partition's pins. The gates are found by cell and
# instance name, so the lines hold for a flat netlist whatever separator it
# uses for the hierarchy.
set div2_gate_out [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_clocking*div2_gate*] -filter "direction == output"]
set div4_gate_out [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_clocking*div4_gate*] -filter "direction == output"]
