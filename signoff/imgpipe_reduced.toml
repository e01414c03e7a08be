# imgpipe, reduced for CI; -D stage=r0|stock|fin picks the layout that is judged
include = "signoff/imgpipe_reduced.limits.toml"
design = "designs/imgpipe_reduced.json"

[vars]
stage = "r0"
pix_period = "6.2"

[files]
synth = "build/imgpipe-reduced/$stage/1_synth.v"
odb = "build/imgpipe-reduced/$stage/6_final.odb"
gds = "build/imgpipe-reduced/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imgpipe_reduced_func.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

[[mode]]
name = "pixout"
sdc = ["constraints/imgpipe_reduced_pixout.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
density = true
extra_rules = true
