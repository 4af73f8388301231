# Synthesis hook ahead of the flow's own passes (SYNTH_CANONICALIZE_TCL): the top's arrays become
# flip-flops word by word, as written, before Yosys's memory passes can merge their ports and
# widen their words, which renames every bit (an array of eight 8-bit words became two of 32).
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
