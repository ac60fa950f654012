# release 1.1, the functional ECO of release 1.0, run in the patched copy (make eco-signoff, make eco-release)
include = ["signoff/gansu_roc.toml"]
name = "gansu_roc"

# Synthesis starts afresh from the patched RTL, so only what the floorplan fixed can be held: the die and core
# outline, the ports and the pad pins with their order on each edge.
[frozen]
start = "build/frozen/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 keeps the outline, pad ring and pinout of release 1.0, whose floorplan is the start"
