# Router settings

# Both settings are kept in the database, so the later steps take them too.

# Leave out the crosstalk cures, which no limit asks for
set_signoff_parts -noise_cures 0

# Price period higher in area. The default of 1.2 ended setup repair after
# placement 27 ps short on the lane, whose core has room.
set_opt_config -area_per_period 10
