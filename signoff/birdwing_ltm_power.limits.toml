# Birdwing-LTM power recovery on the released layout: every limit of the block, and its power goal.
include = "signoff/birdwing_ltm.limits.toml"

# Power on the sign-off workload at ss, 1.60 V, 100 C: 3% under release 1.0's kit-update build (173.16 mW)
[[goal]]
figure = "power_mw"
max = 168.0
