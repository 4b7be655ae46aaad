include = "signoff/vdec_chip.toml"
name = "vdec_chip"

# METAL-ONLY ECO
# Held against release 1.2's database, rebuilt by make base. Every cell, fill included, stays where it
# was, and so do the pins and the outline. Only wires and vias may change.
[frozen]
start = "build/base/build/vdec_chip/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells and leaves the base layers of the release"
