# Divider clock-mux outputs of the top

# The clocking unit builds each divided clock from a divider flop and a
# kit-cell clock mux. The mux output pin is found by its cell, so the lines
# hold for a flat netlist whatever separator it uses for the hierarchy.
set div2_mux_out [get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" *u_clocking*div2*mux*] -filter "direction == output"]
set div4_mux_out [get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" *u_clocking*div4*mux*] -filter "direction == output"]
