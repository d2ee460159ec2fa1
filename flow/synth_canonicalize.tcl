# ARRAYS
# Arrays are mapped to one flop per word before synthesis, which would otherwise merge their write
# ports into wider words (u_parser.header became 32-bit words 3 to 18). Every register bit then
# keeps its RTL name, header[40][3] being bit 3 of byte 40, and the equivalence checks can pair
# flops by name.
yosys proc
memory_collect
memory_map
opt_clean
