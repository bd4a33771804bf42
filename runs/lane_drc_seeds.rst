Lane DRC on further draws of windows
====================================

Sign-off's DRC deck runs on 36 of the lane's 180 windows of 10 um, drawn
anew with ``--seed``. After the grid fix of ``lane_signoff_2`` the DRC check
alone was run on the same layout with five more draws:

::

    signoff run signoff/axinite_lane.toml --only drc --seed N -j 4
        --out build/signoff/lane_drc_seedN        (N = 2 to 6)

Each gave ``PASS drc 3 of 3 items passed`` (280 to 335 s), with 0
violations and 64,392 to 64,617 markers in the rules that stock blocks
break too. Counted by the extent of the via-1 shapes in each window's
clip, the six draws (with the whole run's) covered 72 distinct windows of
the 180; windows over the memories, which hold no via 1, count as one, so
the true count is somewhat higher. The remaining windows were not checked.

A run of the flow's own deck over the whole lane in one piece was also
started, and stopped after 40 minutes (it was still on the front-end
layers' rules and had grown to 14 GB): it gave no result.
