# Top clock tree and repair settings

# The memories' clock pins are taken off the clock for the tree and hung on
# it afterwards, straight or through a buffer beside the pin and delay
# stages before it (each about 18 ps at the slow corner), from the net that
# clocks the memory nearest 60 ps before the registers that write it, at a
# slew within 70 ps. The nets tried are driven within 150 um of the pin. A
# memory's clock pin takes 25 fF, so the buffer beside it is a large one.
export TOP_MEMORY_COUNT = 2
export TOP_MEMORY_CLOCK_LEAD = 60
export TOP_MEMORY_CLOCK_REACH = 150
# At the 1,250 MHz grade, with the result buffer's strip beside it, the
# eight nets nearest the aim for the candidate memory all arrived within
# 27 ps of it, too late once the wire to the pin was added, so 20 are tried
ifeq ($(SPEED_GRADE),1250)
export TOP_MEMORY_CLOCK_TRIES = 20
else
export TOP_MEMORY_CLOCK_TRIES = 8
endif
export TOP_MEMORY_CLOCK_STAGES = 4
export TOP_MEMORY_CLOCK_SLEW = 70
export TOP_MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_MEMORY_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_SETTINGS)/cts_prepare.tcl

# Tree of buffers alone. The lanes' clock pins are sinks whose timing views
# give their insertion delay, which the builder balances against the top's
# registers. The binding slew limit is sign-off's 60 ps at TT (the
# specification's 80 ps holds at SS). Routed leaves come out about a fifth
# slower than the builder's estimate, so slew is aimed at 45 ps. The spine's
# registers stand in thin rows along it, and with clusters filled to the
# builder's count a leaf spanned up to 67 um and reached 74 ps at TT at
# width 6, so a leaf drives at most 16 registers within 20 um, and no wire
# of the tree runs over 40 um without a buffer (92 ps at 240 um, 72 ps at
# 92 um, once routed). Skew is bounded, since the builder would otherwise
# spend it on the data paths.
export CTS_ARGS = -no_inverters -max_slew 45 -max_skew 25 -distance_between_buffers 40 \
  -sink_clustering_max_diameter 20 -sink_clustering_size 16

# The builder left some leaf buffers up to 60 um from their registers, so a
# leaf buffer more than 10 um from the middle of its registers is moved
# there before the tree is sized
export TOP_CLOCK_LEAF_REACH = 10

# The builder aims its slew at register pins alone, so every net between
# its own buffers (8 loads at most) whose slew at a load is over 45 ps at
# the slow corner gets a larger driver, which leaves room for the routed
# wires under sign-off's 60 ps at TT
export TOP_CLOCK_SLEW = 45
export TOP_CLOCK_TRUNK_LOADS = 8
export TOP_CLOCK_SIZES = BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24

# Repair after the tree runs in the hook, once the memory chains are cut
# and the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SETTINGS)/cts_finish.tcl
export TOP_FLOW_SDC = $(SDC_FILE)

# Hold is repaired at both corners here with 5 ps in hand, on the
# estimates of placed wires, and again with 10 ps on the extracted wires
# after routing (route.mk), where the tree's arrivals are known best. With
# 10 ps here too, hold buffers took 5.9% of the top's cell area, over the
# specification's 5%; most of them lie on the input ports, whose hold
# counts from the tree's mean arrival. With no margin here, 4.1% instead
# of 4.4%, but setup slack fell by 25 ps.
export HOLD_SLACK_MARGIN = 5
