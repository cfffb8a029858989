include = ["signoff/mwd_eco1.limits.toml", "signoff/mwd_common.toml"]
design = "eco/mwd_eco1.json"

# the ECO's flow variant under build/flow: functional ECO 1 on release 1.0's final database
[vars]
variant = "base_eco_vt_eco1"

[files]
synth = "build/flow/results/asap7/mwd/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/mwd/$variant/6_final.odb"
gds = "build/flow/results/asap7/mwd/$variant/6_final.gds"
