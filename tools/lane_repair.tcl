# Repair settings of the lane that only laypnr takes. Its repair stopped short of the clock with a quarter of
# the core free, at a price of 2.9% of area for 1% of the period, so the lane is given a price of 20.
set_opt_config -area_per_period 20
