# Repair settings of the blend-mode ECO

# The router's own pricing stops setup repair when a percent of the period costs more than 1.2 percent of
# area. The block is at 46% utilisation, so area is cheap here and repair may go further on the new cones.
set_opt_config -area_per_period 20
