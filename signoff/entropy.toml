# entropy, full size; -D stage=r0|stock|fin picks the layout that is judged
include = "signoff/entropy.limits.toml"
design = "designs/entropy.json"

[vars]
stage = "r0"
build = "build/entropy-full"
core_period = "9.45"

[files]
synth = "$build/$stage/1_synth.v"
odb = "$build/$stage/6_final.odb"
gds = "$build/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/entropy_func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "div"
sdc = ["constraints/entropy_div.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[decks]
density = true
extra_rules = true
