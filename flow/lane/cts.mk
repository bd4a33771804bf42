# Lane clock tree and repair settings

# Each memory's clock pin gets a chain of buffers before the tree is built,
# which the tree builder counts into its insertion delay. Cut short after
# the tree, the chain leaves the memory clocked about 60 ps ahead of the
# registers that write it. A stage is worth about 18 ps at the slow corner.
# Four stages led by 45 ps on the placed estimate and 51 to 53 ps once
# routed; five led by 67 and 74 ps for 20 ps more insertion delay and 18%
# more hold buffers.
export LANE_MEMORY_COUNT = 4
export LANE_MEMORY_CLOCK_LEAD = 60
export LANE_MEMORY_CLOCK_STAGES = 4
export LANE_MEMORY_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export LANE_MEMORY_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export PRE_CTS_TCL = $(LANE_SETTINGS)/cts_prepare.tcl

# Tree of buffers alone, so that every branch keeps the clock upright.
# Slew is aimed at 60 ps against the 80 ps limit, which leaves room for the
# routed wires, and skew is bounded, since the builder would otherwise
# spend it on the data paths.
export CTS_ARGS = -no_inverters -max_slew 60 -max_skew 25

# Repair after the tree runs in the hook, once the memory chains are cut
# and the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_SETTINGS)/cts_finish.tcl
export LANE_FLOW_SDC = $(SDC_FILE)

# Hold is repaired at both corners with 10 ps in hand, since hold inside a
# block reads a few ps worse in flat timing with the top
export HOLD_SLACK_MARGIN = 10
