# imgpipe drop revision, full size; -D stage=r0|stock picks the layout that is judged
include = "signoff/imgpipe.limits.toml"
design = "designs/imgpipe_drop.json"

[vars]
stage = "r0"
pix_period = "8.0"

[files]
synth = "build/imgpipe-drop/$stage/1_synth.v"
odb = "build/imgpipe-drop/$stage/6_final.odb"
gds = "build/imgpipe-drop/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imgpipe_func.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

[[mode]]
name = "pixout"
sdc = ["constraints/imgpipe_pixout.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[macro]]
name = "RM_IHPSG13_1P_256x8_c3_bm_bist"

[decks]
density = true
extra_rules = true
