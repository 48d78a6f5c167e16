include = "signoff/rfc.limits.toml"

# OUTLINE OF THE COMPACT DERIVATIVE
# The chip floorplan's slot for the derivative is 210.0 x 252.0 um, with the
# edges of the base. Every other limit and goal is the base's.
[[goal]]
figure = "die_area_um2"
max = 52920
