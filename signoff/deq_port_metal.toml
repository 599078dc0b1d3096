include = "signoff/deq_port.toml"
name = "deq_port_metal"

# A metal-only trial on the final partition (make metal-trial-port): a spare buffer spliced into
# one wire, judged against the final database that it started from.
[vars]
start = "build/deq_port/results/ihp-sg13g2/deq_port/eco/6_final.odb"

[frozen]
start = "$start"
keep = ["logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a change in metal only: the spares are placed in the base layers and only their wiring may change"
