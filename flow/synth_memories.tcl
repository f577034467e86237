# ============================================================================
# synth_memories.tcl -- array registers mapped to named flip-flops
# ============================================================================

# Map unpacked arrays to flip-flops before synthesis sees them as memories.
# Left as memories, their words are widened and merged, so the flip-flops
# lose the element names that the comparison against the RTL pairs by.
memory_collect
memory_map

# Fold the constant word selects here. Left in, they make the checkpoint
# 17 times larger and synthesis three minutes longer.
opt_expr
opt_clean
