# Repair settings of the place-and-route tool

# Price 1% of the period at 20% of area: the core has room, and at the default price the setup repairs on
# the transmit crossbar stopped with the paths still failing (RSZ-9933).
set_opt_config -area_per_period 20
