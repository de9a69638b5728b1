# Engine clock hook for synthesis

# Synthesis traces clk through the clock mux, which it has yet to build, into the register file. Define the
# divided clock again on the pins behind the mux, where a clock stops that trace.
set mux_output [get_pins -of_objects [get_nets s_axil_aclk] -filter "direction == output"]
set behind_mux [get_pins -of_objects [get_nets -of_objects $mux_output] -filter "direction == input"]
create_generated_clock -name axil_clk_pins -source [get_ports clk] -edges {1 2 5} $behind_mux
