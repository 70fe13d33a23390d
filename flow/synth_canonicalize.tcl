# ------------------------------------------------------------------
# synth_canonicalize.tcl
# Map inferred arrays to flip-flops right after reading
# ------------------------------------------------------------------

# read_slang turns unpacked arrays into memories. Left to synth, the
# memory passes fold a pipeline array into one wide word, and its
# flip-flops lose their stage index (remainder[0][k] for remainder[s][b]).
# Mapping them here keeps the word index of the RTL in every register
# name, so the netlist can be compared with the RTL register by register.
memory_collect
memory_map
