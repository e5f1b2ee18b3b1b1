include = ["signoff/avm_bank.limits.toml", "signoff/avm_bank.power.toml", "signoff/avm_bank.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/avm_bank/1_synth.v"
odb = "build/avm_bank/6_final.odb"
gds = "build/avm_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/avm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avm_bank.shift.sdc"]
