# Register arrays are mapped to flops one element at a time. Left to synth, memory_share merges
# elements read at constant addresses into wide words, and the flops are named by the wide word,
# so entry[1] of the netlist holds what entry[4] is in the RTL.
yosys proc
memory_collect
memory_map
opt_clean
