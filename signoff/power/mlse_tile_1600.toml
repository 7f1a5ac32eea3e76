# Power of one bench run over the interval that it prints, at the 1.60 GHz
# grade's period, for that grade's power ratios.
include = "signoff/mlse_tile_1600.toml"

[vars]
power_run = "test=workload,seed=1"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
# The bench runs clk at design.json's 680 ps unless a plusarg sets the period,
# and sign-off holds the power run to the mode's 625 ps.
workload = "$power_run +period_ns=0.625"
from_ns = "$power_from"
to_ns = "$power_to"
