# Lane clock tree and repair settings

# Hold is repaired at both corners with 10 ps in hand, since hold inside a
# block reads a few ps worse in flat timing with the top
export HOLD_SLACK_MARGIN = 10
