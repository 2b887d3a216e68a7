# Constraints of the ECO's module, synthesized apart (times in ps, from the launching flop's clock pin).
# The inputs are register outputs of the base, at 200 ps, but for three groups read in the base's routed layout at
# the slow corner: the SA state memory's read data arrive at about 330 ps (668 ps of setup slack at state_read),
# and the stream's active AN, behind a 16-way select, at about 430 ps. The outputs feed three or four levels of the
# base's logic ahead of a register; lookup_final and the candidate AN feed the EXHAUSTED set and the lookup's issue,
# whose base paths are the longest of the SA context unit.
create_clock -name clk -period 1000
set_input_delay 200 -clock clk [all_inputs]
set_input_delay 400 -clock clk [get_ports {read_pn[*]}]
set_input_delay 450 -clock clk [get_ports {active_an[*]}]
set_output_delay 300 -clock clk [all_outputs]
set_output_delay 350 -clock clk [get_ports {lookup_final lookup_final_n candidate_an[*]}]
