# Tree settings of the narrow outline, passed to each of its stages and hashed into its tree stage
# - UPWELL_CTS_FAR_REGISTER = 500: a register further than 500 um from its leaf's driver moves onto a
#   nearer leaf of the same start of the tree (flow/cts.tcl)
# The freeze outline keeps the tree with which it was signed off.
#
# A trial also moved tree buffers by the sum of their loads' distances, in place of the farthest load
# (flow/cts_relocate.tcl): on the narrow outline the builder leaves level-5 and level-7 buffers of
# clk_core's register tree stacked in the channel east of line2, 450 to 770 um from their leaves in
# the pocket between fifo, line2 and a0. It moved 95 buffers of 782, but global routing then read
# -0.637 ns after its repairs where the tree without it read -0.479 ns, and it was left out. The last
# ECO moves the leaves that end late (flow/eco_final.tcl).
NARROW_CTS_SETTINGS = UPWELL_CTS_FAR_REGISTER=500
