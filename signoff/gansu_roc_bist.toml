include = ["signoff/gansu_roc.limits.toml", "signoff/gansu_roc.power.toml", "signoff/gansu_roc.common.toml"]

# power and static drop over the memory BIST of the bist run
[power]
workload = "+test=bist"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
