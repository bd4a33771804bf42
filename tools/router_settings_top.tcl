# Router settings for the top's repairs

# The setting is kept in the database, so the later steps take it too.

# Close every end that can meet, also while others cannot. Some ends of
# the top cannot meet the flow's period whatever is done, such as the
# lanes' scan_en pins (300 ps of port budget, 400 um of wire and 334 ps
# of setup in the lane), and the repair would otherwise stop at them.
set_opt_config -close_reachable 1
