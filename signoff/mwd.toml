include = ["signoff/mwd.limits.toml", "signoff/mwd_common.toml"]
design = "design.json"

# the flow variant under build/flow, as the Makefile's FLOW_VARIANT
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mwd/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mwd/$variant/6_final.odb"
gds = "build/flow/results/asap7/mwd/$variant/6_final.gds"
